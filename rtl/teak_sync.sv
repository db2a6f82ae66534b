// ----------------------------------------------------------------------------
// teak_sync.sv    Two-stage synchronizer wrapper
// ----------------------------------------------------------------------------

module teak_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0;
  logic stage1;

  // Plain flops rather than kit cells: the kit's flop model behind the clock
  // mux and root gate races in Verilator and would shorten the chain by an edge.
  always_ff @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule
