// ----------------------------------------------------------------------------
// teak_link_tx.sv    Link transmitter, word queue and serializer
// ----------------------------------------------------------------------------

module teak_link_tx #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_tick,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic [3:0]  space,
  input  logic        credit_ok,
  input  logic        link_down,
  input  logic        link_disable,
  output logic        flit_sent,
  output logic        flit_waiting,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        busy
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [3:0]             queue_count;
  logic                   queue_full;
  logic                   high_half;
  logic                   drop_frame;
  logic                   drop_word;
  logic                   offered;
  logic                   push;
  logic                   send;
  logic                   pop;
  logic [31:0]            queue [QUEUE_DEPTH];

  // --------------------------------------------------------------------------
  // Input and frame drop
  // --------------------------------------------------------------------------

  // A frame is dropped or kept as a whole, decided by link_disable at its
  // header. After link_down every word is taken and dropped.
  assign offered    = in_valid & in_tick;
  assign queue_full = (queue_count == 4'(QUEUE_DEPTH));
  assign drop_word  = link_down | (in_first ? link_disable : drop_frame);
  assign in_ready   = drop_word | ~queue_full;
  assign push       = offered & ~drop_word & ~queue_full;
  assign space      = link_down ? 4'(QUEUE_DEPTH) : 4'(QUEUE_DEPTH) - queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_frame <= 1'b0;
    end else if (offered & in_first & in_ready) begin
      drop_frame <= link_disable;
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] stored;

    teak_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst | link_down) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
      high_half   <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (push & ~pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (pop & ~push) begin
        queue_count <= queue_count - 4'd1;
      end
      if (send) begin
        high_half <= ~high_half;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------

  logic data_clk;

  assign flit_waiting = (queue_count != 4'd0) & ~link_down;
  assign send         = flit_waiting & credit_ok & ~rst;
  assign pop          = send & high_half;
  assign flit_sent    = send;

  teak_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data <= high_half ? queue[read_index][31:16] : queue[read_index][15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  assign busy = (queue_count != 4'd0) | tx_valid;

endmodule
