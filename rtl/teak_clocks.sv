// ----------------------------------------------------------------------------
// teak_clocks.sv    Root clock gates, divide counter and resets
// ----------------------------------------------------------------------------

module teak_clocks (
  input  logic       clk_root,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       idle_stop,
  input  logic [6:0] port_valid,
  output logic       clk_free,
  output logic       clk_gated,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       bf_clk,
  output logic       half_tick,
  output logic       quarter_tick,
  output logic       rst_root,
  output logic       rst_half,
  output logic       rst_quarter
);

  localparam int RESET_HOLD_CYCLES = 8;

  logic       clk_tree;
  logic       rst_n_sync;
  logic       reset_sync;
  logic [1:0] phase;
  logic [2:0] hold_count;
  logic       reset_hold;
  logic       reset_hold_next;
  logic       awake;
  logic       root_enable;
  logic       wake;
  logic       root_gate_enable;
  logic       bf_enable;
  logic [1:0] bf_recent;

  // --------------------------------------------------------------------------
  // Test mux and free branch
  // --------------------------------------------------------------------------

  teak_clock_mux u_test_mux (
    .clk0   (clk_root),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (clk_tree)
  );

  teak_clock_gate u_gate_free (
    .clk         (clk_tree),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_free)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizer and staging
  // --------------------------------------------------------------------------

  teak_sync u_reset_sync (
    .clk (clk_free),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset_sync = ~rst_n_sync;

  // Domain resets stay asserted for RESET_HOLD_CYCLES after the synchronizer
  // releases, which covers two clk_quarter periods of the restarted divider.
  assign reset_hold_next = reset_sync | (reset_hold & (hold_count != 3'(RESET_HOLD_CYCLES - 1)));

  always_ff @(posedge clk_free) begin
    if (reset_sync) begin
      hold_count <= '0;
    end else if (reset_hold) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  always_ff @(posedge clk_free) begin
    reset_hold  <= reset_hold_next;
    rst_root    <= reset_hold_next;
    rst_half    <= reset_hold_next;
    rst_quarter <= reset_hold_next;
  end

  // --------------------------------------------------------------------------
  // Divide counter and gate enables
  // --------------------------------------------------------------------------

  // Phase 0 is held during reset so that the divided gates open on every
  // clk_root edge until the domain resets have been seen.
  always_ff @(posedge clk_free) begin
    if (reset_sync) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign awake = ~idle_stop | reset_hold | reset_sync;
  assign wake  = |port_valid;

  // Each enable is registered one cycle ahead of the edge it opens, so
  // half_tick and quarter_tick mark the cycle that ends on a divided edge.
  // bf_enable also waits for three cycles without a pulse, because at
  // power-up the phase and the enable are unknown until the synchronizer
  // has run, and bf_clk must never run faster than clk_quarter.
  always_ff @(posedge clk_free) begin
    root_enable  <= awake | wake;
    half_tick    <= reset_sync | (phase[0] & awake);
    quarter_tick <= reset_sync | ((phase == 2'd3) & awake);
    bf_enable    <= (phase == 2'd3) & ~reset_hold_next & ~bf_enable & ~|bf_recent;
    bf_recent    <= {bf_recent[0], bf_enable};
  end

  // --------------------------------------------------------------------------
  // Root gates
  // --------------------------------------------------------------------------

  // The root gate also opens on wake, without a register, so that a word or
  // flit captured while idle is written at the next edge. The OR stays in
  // this unit so that it is placed in the root cluster, and the path from
  // the valid bits is timed as a gating check.
  assign root_gate_enable = root_enable | wake;

  teak_clock_gate u_gate_root (
    .clk         (clk_tree),
    .enable      (root_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  teak_clock_gate u_gate_half (
    .clk         (clk_tree),
    .enable      (half_tick),
    .test_enable (scan_en),
    .gated_clk   (clk_half)
  );

  teak_clock_gate u_gate_quarter (
    .clk         (clk_tree),
    .enable      (quarter_tick),
    .test_enable (scan_en),
    .gated_clk   (clk_quarter)
  );

  // bf_clk ignores idle and stays low until the clk_quarter domain leaves
  // reset. Its enable is registered on clk_root alone, so rst_n never
  // changes it near an edge.
  teak_clock_gate u_gate_bf (
    .clk         (clk_tree),
    .enable      (bf_enable),
    .test_enable (scan_en),
    .gated_clk   (bf_clk)
  );

endmodule
