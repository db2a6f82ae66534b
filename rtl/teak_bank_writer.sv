// ----------------------------------------------------------------------------
// teak_bank_writer.sv    Frame check, half ownership, bank write port
// ----------------------------------------------------------------------------

module teak_bank_writer #(
  parameter bit COLUMN = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            half_tick,

  input  logic            word_valid,
  input  logic            word_first,
  input  logic [31:0]     word_data,
  output logic            word_ready,

  input  logic            force_half,
  input  logic [1:0]      release_half,
  input  logic            force_close,
  input  logic            hold_drop,
  input  logic            frame_load,
  input  logic [15:0]     frame_value,

  output logic [1:0]      half_closed,
  output logic [1:0][8:0] half_count,
  output logic [1:0]      half_header,
  output logic [1:0][7:0] half_columns,
  output logic [1:0][3:0] half_late,

  output logic            write_select_n,
  output logic [8:0]      write_address,
  output logic [31:0]     write_data,

  output logic            drop_event,
  output logic            late_event,
  output logic            busy
);

  // --------------------------------------------------------------------------
  // Word acceptance
  // --------------------------------------------------------------------------

  logic        pending;
  logic        writing;
  localparam int HEADER_BITS = COLUMN ? 28 : 16;

  logic [HEADER_BITS-1:0] header;
  logic [15:0] expected;
  logic [1:0]  owner;

  logic        current_half;
  logic [8:0]  current_count;
  logic        accept;
  logic        header_accept;
  logic        payload_accept;
  logic        payload_write;
  logic        payload_drop;

  assign word_ready     = !pending && !rst;
  assign current_half   = expected[0];
  assign current_count  = half_count[current_half];
  assign accept         = word_valid && word_ready && half_tick;
  assign header_accept  = accept && word_first;
  assign payload_accept = accept && !word_first;
  assign payload_write  = payload_accept && writing;
  assign payload_drop   = payload_accept && !writing;

  // --------------------------------------------------------------------------
  // Frame check and close
  // --------------------------------------------------------------------------

  logic [15:0] expected_next;
  logic        current_free;
  logic        header_match;
  logic        header_early;
  logic        complete_close;
  logic        force_effective;
  logic        resolve;
  logic        open_frame;
  logic        early_close;
  logic        drop_frame;
  logic        drop_waiting;
  logic        close;

  assign expected_next   = expected + 16'd1;
  assign current_free    = !owner[current_half];
  assign header_match    = header[15:0] == expected;
  assign header_early    = header[15:0] == expected_next;
  assign complete_close  = payload_write && current_count == 9'd255;

  // Every close lands on the current half, because a half that the reader
  // waits for and the writer still owns is always the frame being written.
  assign force_effective = force_close && current_free && force_half == current_half;

  // A header for frame E that has waited too long on a half the reader holds
  // is dropped with its frame, so that the link gets credits again before the
  // neighbour's own timeout. A header for E + 1 is never dropped here,
  // because the writer would then stay two frames behind its source.
  assign drop_waiting    = pending && hold_drop && header_match && !current_free &&
                           !release_half[current_half];

  // A pending header waits while the force is applied, so that it is checked
  // against the advanced frame number.
  assign resolve         = pending && !force_effective;
  assign open_frame      = resolve && header_match && current_free;
  assign early_close     = resolve && header_early && current_free;
  assign drop_frame      = resolve && !header_match && !header_early;
  assign close           = complete_close || force_effective || early_close;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pending        <= 1'b0;
      writing        <= 1'b0;
      owner          <= 2'b00;
      write_select_n <= 1'b1;
      drop_event     <= 1'b0;
      late_event     <= 1'b0;
    end else begin
      if (header_accept) begin
        pending <= 1'b1;
      end else if (open_frame || drop_frame || drop_waiting) begin
        pending <= 1'b0;
      end

      if (open_frame) begin
        writing <= 1'b1;
      end else if (close || drop_frame) begin
        writing <= 1'b0;
      end

      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          owner[h] <= 1'b0;
        end else if (close && current_half == 1'(h)) begin
          owner[h] <= 1'b1;
        end
      end

      write_select_n <= !payload_write;
      drop_event     <= payload_drop;
      late_event     <= close && !complete_close;
    end
  end

  assign half_closed = owner;

  // A header offered at the input counts as well, so that a FRAME_NEXT write
  // in the cycle in which the header is taken is refused rather than loaded
  // behind the header's frame check.
  assign busy = (word_valid && word_first) || pending || writing || owner != 2'b00 ||
                half_count[0] != 9'd0 || half_count[1] != 9'd0;

  // --------------------------------------------------------------------------
  // Expected frame number
  // --------------------------------------------------------------------------

  logic clk_expected;

  teak_clock_gate u_gate_expected (
    .clk         (clk),
    .enable      (rst || frame_load || close),
    .test_enable (scan_en),
    .gated_clk   (clk_expected)
  );

  always_ff @(posedge clk_expected) begin
    if (rst) begin
      expected <= 16'd0;
    end else if (frame_load) begin
      expected <= frame_value;
    end else begin
      expected <= expected_next;
    end
  end

  // --------------------------------------------------------------------------
  // Header register
  // --------------------------------------------------------------------------

  logic clk_header;

  teak_clock_gate u_gate_header (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header <= word_data[HEADER_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Word counts
  // --------------------------------------------------------------------------

  logic clk_count;

  teak_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (rst || payload_write || release_half != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    for (int h = 0; h < 2; h++) begin
      if (rst || release_half[h]) begin
        half_count[h] <= 9'd0;
      end else if (payload_write && current_half == 1'(h)) begin
        half_count[h] <= half_count[h] + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column header tables
  // --------------------------------------------------------------------------

  logic [8:0] address_next;

  if (COLUMN) begin : g_column
    logic clk_table;

    teak_clock_gate u_gate_table (
      .clk         (clk),
      .enable      (open_frame),
      .test_enable (scan_en),
      .gated_clk   (clk_table)
    );

    always_ff @(posedge clk_table) begin
      half_columns[current_half] <= header[23:16];
      half_late[current_half]    <= header[27:24];
    end

    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        if (rst || release_half[h]) begin
          half_header[h] <= 1'b0;
        end else if (open_frame && current_half == 1'(h)) begin
          half_header[h] <= 1'b1;
        end
      end
    end

    // Payload word 64 g + i lands at the source column of segment g.
    logic [7:0] columns;
    logic [1:0] segment;

    assign columns      = half_columns[current_half];
    assign segment      = current_count[7:6];
    assign address_next = {current_half, columns[2 * segment +: 2], current_count[5:0]};
  end else begin : g_row
    assign half_columns = '0;
    assign half_late    = '0;
    assign half_header  = 2'b00;

    // Payload word 4 i + r' lands at {r', i}.
    assign address_next = {current_half, current_count[1:0], current_count[7:2]};
  end

  // --------------------------------------------------------------------------
  // SRAM write port
  // --------------------------------------------------------------------------

  logic clk_write;

  teak_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (payload_write),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_address <= address_next;
    write_data    <= word_data;
  end

endmodule
