// ----------------------------------------------------------------------------
// teak_idle.sv    Traffic monitor and clock stop request
// ----------------------------------------------------------------------------

module teak_idle (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] idle_count,
  input  logic        ingress_activity,
  input  logic [5:0]  link_activity,
  input  logic        ingress_busy,
  input  logic        splitter_busy,
  input  logic [5:0]  tx_busy,
  input  logic [5:0]  rx_busy,
  input  logic [5:0]  flit_sent,
  input  logic [5:0]  credits_settled,
  input  logic [7:0]  writer_busy,
  input  logic        scheduler_busy,
  input  logic        packer_busy,
  input  logic        config_busy,

  output logic        idle_stop
);

  // --------------------------------------------------------------------------
  // Quiet condition
  // --------------------------------------------------------------------------

  // Idle also waits for every receiver to return its initial credits, since
  // a neighbour without credits could never send the flit that wakes us.
  logic activity;
  logic quiet;
  logic quiet_last;

  assign activity = ingress_activity || link_activity != 6'd0;

  assign quiet = !activity && !ingress_busy && !splitter_busy &&
                 tx_busy == 6'd0 && rx_busy == 6'd0 && flit_sent == 6'd0 &&
                 credits_settled == 6'h3f && writer_busy == 8'd0 &&
                 !scheduler_busy && !packer_busy && !config_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_last <= 1'b0;
    end else begin
      quiet_last <= quiet;
    end
  end

  // --------------------------------------------------------------------------
  // Quiet-cycle count
  // --------------------------------------------------------------------------

  // The count is loaded from IDLE_COUNT whenever traffic is seen, so a value
  // of 0 never stops the clocks. Activity clears the stop at the next edge.
  logic        clk_count;
  logic        reload;
  logic [15:0] remaining;

  assign reload = rst || activity || !quiet_last;

  teak_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (reload || remaining > 16'd1),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (reload) begin
      remaining <= idle_count;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      idle_stop <= 1'b0;
    end else if (remaining == 16'd1) begin
      idle_stop <= 1'b1;
    end
  end

endmodule
