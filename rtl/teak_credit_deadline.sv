// ----------------------------------------------------------------------------
// teak_credit_deadline.sv    Link credits, link timeout and bank deadlines
// ----------------------------------------------------------------------------

module teak_credit_deadline (
  input  logic                 clk_free,
  input  logic                 clk_gated,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [2:0]           row_tx_credit,
  input  logic [2:0]           col_tx_credit,
  input  logic [5:0]           flit_sent,
  input  logic [5:0]           flit_waiting,
  output logic [5:0]           credit_ok,
  output logic [5:0][7:0]      credit_count,

  input  logic [15:0]          link_timeout,
  input  logic [5:0]           link_disable,
  output logic [5:0]           link_down,
  input  logic [3:0]           col_ready,
  input  logic [2:0]           col_spent,
  output logic [3:0]           col_hold_drop,

  input  logic [15:0]          row_deadline,
  input  logic [15:0]          col_deadline,
  input  logic                 row_read_half,
  input  logic                 col_read_half,
  output logic                 row_force_half,
  output logic                 col_force_half,
  input  logic [3:0][1:0]      row_closed,
  input  logic [3:0][1:0]      col_closed,
  output logic [3:0]           row_force,
  output logic [3:0]           col_force
);

  // --------------------------------------------------------------------------
  // Credit inputs and counters (free branch)
  // --------------------------------------------------------------------------

  logic [5:0] credit_in;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      credit_in <= 6'd0;
    end else begin
      credit_in <= {col_tx_credit, row_tx_credit};
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_credit
    logic       clk_credit;
    logic [7:0] count;

    teak_clock_gate u_gate_credit (
      .clk         (clk_free),
      .enable      (rst || credit_in[k] || flit_sent[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_credit)
    );

    always_ff @(posedge clk_credit) begin
      if (rst) begin
        count <= 8'd0;
      end else if (credit_in[k] && !flit_sent[k]) begin
        count <= count + 8'd1;
      end else if (!credit_in[k] && flit_sent[k]) begin
        count <= count - 8'd1;
      end
    end

    assign credit_count[k] = count;
    assign credit_ok[k]    = count != 8'd0;
  end

  // --------------------------------------------------------------------------
  // Link timeout
  // --------------------------------------------------------------------------

  logic [5:0] stalled;
  logic [5:0] stalled_last;

  assign stalled = flit_waiting & ~credit_ok & ~link_down;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      stalled_last <= 6'd0;
    end else begin
      stalled_last <= stalled;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_timeout
    logic        clk_timeout;
    logic [15:0] remaining;
    logic        down;

    teak_clock_gate u_gate_timeout (
      .clk         (clk_gated),
      .enable      (rst || stalled[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_timeout)
    );

    // The limit is loaded when a stall begins, so a new LINK_TIMEOUT value
    // applies from the next stall on.
    always_ff @(posedge clk_timeout) begin
      if (rst) begin
        remaining <= 16'd0;
        down      <= 1'b0;
      end else if (!stalled_last[k]) begin
        remaining <= link_timeout;
      end else if (remaining != 16'd0) begin
        remaining <= remaining - 16'd1;
      end else begin
        down <= 1'b1;
      end
    end

    assign link_down[k] = down;
  end

  // --------------------------------------------------------------------------
  // Column writer hold limit
  // --------------------------------------------------------------------------

  // A linked column writer drops the frame it waits with once its
  // neighbour has waited LINK_TIMEOUT less HOLD_MARGIN cycles for credit.
  // The wait counted is the one that the neighbour's own timeout counts:
  // cycles in which the writer holds its input and the column link's
  // receive buffer has taken back every credit granted (col_spent), so
  // the neighbour's transmitter has none. The count starts again whenever
  // either ends, as the neighbour's does when a credit reaches it. The
  // margin covers the link's delays: a flit's way in, which starts this
  // count a few cycles after the neighbour's, and the credit's way back.
  localparam logic [15:0] HOLD_MARGIN = 16'd32;

  logic [15:0] hold_limit;
  logic [3:0]  held;
  logic [3:0]  held_last;

  assign hold_limit = link_timeout > HOLD_MARGIN ? link_timeout - HOLD_MARGIN : 16'd0;
  assign held       = {~col_ready[3:1] & col_spent, 1'b0};

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      held_last <= 4'd0;
    end else begin
      held_last <= held;
    end
  end

  assign col_hold_drop[0] = 1'b0;

  for (genvar j = 1; j < 4; j++) begin : g_hold
    logic        clk_hold;
    logic [15:0] remaining;

    teak_clock_gate u_gate_hold (
      .clk         (clk_gated),
      .enable      (rst || held[j]),
      .test_enable (scan_en),
      .gated_clk   (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
      if (rst) begin
        remaining <= 16'd0;
      end else if (!held_last[j]) begin
        remaining <= hold_limit;
      end else if (remaining != 16'd0) begin
        remaining <= remaining - 16'd1;
      end
    end

    assign col_hold_drop[j] = held[j] && held_last[j] && remaining == 16'd0;
  end

  // --------------------------------------------------------------------------
  // Deadlines (group 0 row banks, group 1 column banks)
  // --------------------------------------------------------------------------

  logic [1:0]           read_half;
  logic [1:0][15:0]     deadline;
  logic [1:0][3:0][1:0] closed;
  logic [1:0][3:0]      bank_down;
  logic [1:0][3:0]      force_close;
  logic [1:0]           force_half;

  assign read_half      = {col_read_half, row_read_half};
  assign deadline       = {col_deadline, row_deadline};
  assign closed         = {col_closed, row_closed};
  assign bank_down[0]   = {link_down[2:0] | link_disable[2:0], 1'b0};
  assign bank_down[1]   = {link_down[5:3] | link_disable[5:3], 1'b0};
  assign row_force      = force_close[0];
  assign col_force      = force_close[1];
  assign row_force_half = force_half[0];
  assign col_force_half = force_half[1];

  for (genvar group = 0; group < 2; group++) begin : g_deadline
    logic        clk_deadline;
    logic        read_half_last;
    logic        release_seen;
    logic        ahead;
    logic        ahead_now;
    logic        target_half;
    logic        target_half_last;
    logic        retarget;
    logic        running;
    logic [15:0] remaining;
    logic [3:0]  read_closed;
    logic [3:0]  target_closed;
    logic        start;
    logic        counting;
    logic        expired;

    for (genvar j = 0; j < 4; j++) begin : g_bank
      assign read_closed[j]   = closed[group][j][read_half[group]];
      assign target_closed[j] = closed[group][j][target_half];
    end

    // The count belongs to the oldest frame that is not closed in all four
    // banks. Once the reader's frame is closed everywhere the target moves to
    // the frame after it, whose half the reader has already released, so a
    // source is timed from the first close of its frame and not from the
    // reader's progress.
    assign release_seen = read_half[group] != read_half_last;
    assign ahead_now    = ahead && !release_seen;
    assign target_half  = read_half[group] ^ ahead_now;
    assign retarget     = target_half != target_half_last;
    assign start        = (!running || retarget) && target_closed != 4'd0;
    assign counting     = start || (running && !retarget);
    assign expired      = running && !retarget && remaining == 16'd0;

    always_ff @(posedge clk_gated) begin
      if (rst) begin
        read_half_last     <= 1'b0;
        target_half_last   <= 1'b0;
        ahead              <= 1'b0;
        running            <= 1'b0;
        force_close[group] <= 4'd0;
        force_half[group]  <= 1'b0;
      end else begin
        read_half_last    <= read_half[group];
        force_half[group] <= target_half;
        target_half_last  <= target_half;
        ahead             <= ahead_now || (!release_seen && read_closed == 4'hf);

        if (start) begin
          running <= 1'b1;
        end else if (retarget) begin
          running <= 1'b0;
        end

        for (int j = 0; j < 4; j++) begin
          force_close[group][j] <= counting && !target_closed[j] && (expired || bank_down[group][j]);
        end
      end
    end

    teak_clock_gate u_gate_deadline (
      .clk         (clk_gated),
      .enable      (rst || start || (running && remaining != 16'd0)),
      .test_enable (scan_en),
      .gated_clk   (clk_deadline)
    );

    always_ff @(posedge clk_deadline) begin
      if (rst) begin
        remaining <= 16'd0;
      end else if (start) begin
        remaining <= deadline[group];
      end else begin
        remaining <= remaining - 16'd1;
      end
    end
  end

endmodule
