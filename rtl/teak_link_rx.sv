// ----------------------------------------------------------------------------
// teak_link_rx.sv    Link receiver, flit buffer and credit return
// ----------------------------------------------------------------------------

module teak_link_rx #(
  parameter int RX_DEPTH = 32
) (
  input  logic        clk_free,
  input  logic        clk_gated,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_credit,
  input  logic        half_tick,
  output logic        word_valid,
  output logic        word_first,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        activity,
  output logic        busy,
  output logic        credits_settled,
  output logic        credits_granted,
  output logic        credits_spent
);

  localparam int INDEX_WIDTH  = $clog2(RX_DEPTH);
  localparam int CREDIT_DELAY = 63;
  localparam int CREDIT_END   = CREDIT_DELAY + RX_DEPTH;
  localparam int COUNT_WIDTH  = $clog2(CREDIT_END + 1);
  localparam int FRAME_WORDS  = 257;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        flit_valid;
  logic [15:0] flit_data;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= rx_valid;
    end
  end

  logic flit_clk;

  teak_clock_gate u_gate_flit (
    .clk         (clk_free),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_data <= rx_data;
  end

  assign activity = flit_valid;

  // --------------------------------------------------------------------------
  // Flit buffer
  // --------------------------------------------------------------------------

  logic [INDEX_WIDTH-1:0] write_index;
  logic                   write_wrap;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_wrap;
  logic [15:0]            buffer [RX_DEPTH];
  logic                   buffer_empty;
  logic                   buffer_full;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      write_index <= '0;
      write_wrap  <= 1'b0;
    end else if (flit_valid) begin
      if (write_index == INDEX_WIDTH'(RX_DEPTH - 1)) begin
        write_index <= '0;
        write_wrap  <= ~write_wrap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < RX_DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [15:0] stored;

    teak_clock_gate u_gate (
      .clk         (clk_gated),
      .enable      (flit_valid & (write_index == INDEX_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= flit_data;
    end

    assign buffer[entry] = stored;
  end

  assign buffer_empty = (read_index == write_index) & (read_wrap == write_wrap);
  assign buffer_full  = (read_index == write_index) & (read_wrap != write_wrap);

  always_ff @(posedge clk_gated) begin
    if (~rst & flit_valid) begin
      no_overflow : assert (~buffer_full);
    end
  end

  // --------------------------------------------------------------------------
  // Flit pairing
  // --------------------------------------------------------------------------

  logic        low_valid;
  logic [15:0] low_data;
  logic [8:0]  word_count;
  logic        word_accept;
  logic        pop;
  logic        load_low;
  logic        load_word;
  logic        low_clk;
  logic        word_clk;

  assign word_accept = word_valid & word_ready & half_tick;
  assign pop         = ~buffer_empty & (~low_valid | ~word_valid | word_accept);
  assign load_low    = pop & ~low_valid;
  assign load_word   = pop & low_valid;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      read_index <= '0;
      read_wrap  <= 1'b0;
    end else if (pop) begin
      if (read_index == INDEX_WIDTH'(RX_DEPTH - 1)) begin
        read_index <= '0;
        read_wrap  <= ~read_wrap;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      low_valid  <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_count <= '0;
    end else begin
      if (pop) begin
        low_valid <= ~low_valid;
      end
      if (load_word) begin
        word_valid <= 1'b1;
        word_first <= (word_count == 9'd0);
        word_count <= (word_count == 9'(FRAME_WORDS - 1)) ? 9'd0 : word_count + 9'd1;
      end else if (word_accept) begin
        word_valid <= 1'b0;
      end
    end
  end

  teak_clock_gate u_gate_low (
    .clk         (clk_gated),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= buffer[read_index];
  end

  teak_clock_gate u_gate_word (
    .clk         (clk_gated),
    .enable      (load_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {buffer[read_index], low_data};
  end

  assign busy = ~buffer_empty | low_valid | word_valid;

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] credit_count;
  logic                   credit_initial;
  logic                   credit_owed;
  logic [INDEX_WIDTH-1:0] credited_index;
  logic                   credited_wrap;
  logic                   credit_clk;

  // Credits are owed for the read pointer, not for pop, because pop can be
  // high while clk_gated is stopped and would then be counted repeatedly.
  assign credit_initial = (credit_count >= COUNT_WIDTH'(CREDIT_DELAY)) & (credit_count != COUNT_WIDTH'(CREDIT_END));
  assign credit_owed    = (credited_index != read_index) | (credited_wrap != read_wrap);

  // The gate stays open through the wait before the initial credits, or the
  // count would never leave 0. It closes once the receiver has settled.
  teak_clock_gate u_gate_return (
    .clk         (clk_free),
    .enable      (rst | (credit_count != COUNT_WIDTH'(CREDIT_END)) | credit_owed | rx_credit),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credit_count <= '0;
    end else if (credit_count != COUNT_WIDTH'(CREDIT_END)) begin
      credit_count <= credit_count + 1'b1;
    end
  end

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credited_index <= '0;
      credited_wrap  <= 1'b0;
    end else if (credit_owed & ~credit_initial) begin
      if (credited_index == INDEX_WIDTH'(RX_DEPTH - 1)) begin
        credited_index <= '0;
        credited_wrap  <= ~credited_wrap;
      end else begin
        credited_index <= credited_index + 1'b1;
      end
    end
  end

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= credit_initial | credit_owed;
    end
  end

  assign credits_settled = (credit_count == COUNT_WIDTH'(CREDIT_END)) & ~credit_owed;

  // The count holds its end value from the last initial credit until reset,
  // so it marks the initial credits as returned whatever traffic follows.
  assign credits_granted = credit_count == COUNT_WIDTH'(CREDIT_END);

  // Every credit granted to the neighbour has come back as a flit: the
  // write pointer is one buffer ahead of the credited pointer, so the
  // neighbour's transmitter holds no credit, up to the link's delays.
  // Before the last initial credit both pointers are at 0 and the
  // output is low.
  assign credits_spent = (write_index == credited_index) & (write_wrap != credited_wrap);

endmodule
