// ----------------------------------------------------------------------------
// teak_packer.sv    Column-bank reads into the beamformer words
// ----------------------------------------------------------------------------

module teak_packer (
  input  logic                 clk_half,
  input  logic                 clk_quarter,
  input  logic                 rst_half,
  input  logic                 rst_quarter,
  input  logic                 scan_en,
  input  logic                 quarter_tick,

  input  logic [3:0]           chip_pos,
  input  logic                 frame_load,
  input  logic [15:0]          frame_value,

  input  logic [3:0][1:0]      bank_closed,
  input  logic [3:0][1:0][8:0] bank_count,
  input  logic [3:0][1:0]      bank_header,
  input  logic [3:0][1:0][7:0] bank_columns,
  input  logic [3:0][1:0][3:0] bank_late,
  output logic [1:0]           release_half,
  output logic                 read_half,

  output logic [3:0]           read_select_n,
  output logic [3:0][8:0]      read_address,
  input  logic [3:0][31:0]     read_data,

  input  logic                 response_valid,
  input  logic [7:0]           response_address,
  input  logic [31:0]          response_data,
  input  logic                 response_more,
  output logic                 response_take,

  output logic                 frame_done,
  output logic [15:0]          next_frame,
  output logic                 busy,
  output logic                 output_busy,

  output logic [127:0]         bf_data,
  output logic                 bf_valid
);

  typedef enum logic [1:0] {
    NONE     = 2'd0,
    HEADER   = 2'd1,
    DATA     = 2'd2,
    RESPONSE = 2'd3
  } slot_t;

  // The control runs on clk_half and moves one slot at every clk_half edge
  // that is also a clk_quarter edge (quarter_tick high).
  logic        slot_edge;
  logic        in_frame;
  logic [7:0]  word;
  logic [15:0] frame;
  slot_t       issued_kind;
  slot_t       captured_kind;
  logic        frame_word_out;

  assign slot_edge  = quarter_tick;
  assign read_half  = frame[0];
  assign next_frame = frame;

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  logic  frame_ready;
  logic  last_word;
  slot_t kind;

  assign frame_ready = bank_closed[0][frame[0]] && bank_closed[1][frame[0]] &&
                       bank_closed[2][frame[0]] && bank_closed[3][frame[0]] && !frame_load;
  assign last_word   = word == 8'hff;

  // A waiting response takes the slot after a frame's last word even when
  // the next frame is ready, because a packer that never runs short of
  // frames would otherwise hold it until the observation ends. A second
  // response follows a first only with two or more queued, because the
  // queue count seen here does not yet include the pop of the slot before.
  always_comb begin
    if (in_frame) begin
      kind = DATA;
    end else if (response_valid && issued_kind == DATA) begin
      kind = RESPONSE;
    end else if (frame_ready) begin
      kind = HEADER;
    end else if (response_valid && (issued_kind != RESPONSE || response_more)) begin
      kind = RESPONSE;
    end else begin
      kind = NONE;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      in_frame     <= 1'b0;
      word         <= 8'd0;
      issued_kind  <= NONE;
      release_half <= 2'b00;
      frame_done   <= 1'b0;
    end else begin
      release_half <= 2'b00;
      frame_done   <= 1'b0;

      if (slot_edge) begin
        issued_kind <= kind;

        if (kind == HEADER) begin
          in_frame <= 1'b1;
          word     <= 8'd0;
        end else if (kind == DATA) begin
          word <= word + 8'd1;
          if (last_word) begin
            in_frame               <= 1'b0;
            release_half[frame[0]] <= 1'b1;
            frame_done             <= 1'b1;
          end
        end
      end
    end
  end

  assign response_take = issued_kind == RESPONSE;

  // Response slots are left out of busy, because a read is no frame and must
  // not refuse the FRAME_NEXT write behind it. The idle count waits on
  // output_busy, which still covers them.
  assign busy        = in_frame || issued_kind == HEADER || issued_kind == DATA ||
                       captured_kind == HEADER || captured_kind == DATA || frame_word_out;
  assign output_busy = in_frame || issued_kind != NONE || captured_kind != NONE || bf_valid;

  // --------------------------------------------------------------------------
  // Frame number
  // --------------------------------------------------------------------------

  logic frame_advance;
  logic clk_frame;

  assign frame_advance = slot_edge && kind == DATA && last_word;

  teak_clock_gate u_gate_frame (
    .clk         (clk_half),
    .enable      (rst_half || frame_load || frame_advance),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    if (rst_half) begin
      frame <= 16'd0;
    end else if (frame_load) begin
      frame <= frame_value;
    end else begin
      frame <= frame + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Segment lookup per column bank
  // --------------------------------------------------------------------------

  // Data word t is {sc, i} = {t[7:6], t[5:0]} in every bank. It was written
  // when the bank header named source column sc in a segment g and the bank
  // took more than 64 g + i words.
  logic [1:0]       source_column;
  logic [5:0]       group;
  logic [3:0]       written;
  logic [3:0][3:0]  column_late;

  assign source_column = word[7:6];
  assign group         = word[5:0];

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [8:0]      count;
    logic [7:0]      columns;
    logic [3:0]      row_late;
    logic            header_seen;
    logic [3:0][1:0] segment_of;
    logic [3:0]      found;

    assign count       = bank_count[j][frame[0]];
    assign columns     = bank_columns[j][frame[0]];
    assign row_late    = bank_late[j][frame[0]];
    assign header_seen = bank_header[j][frame[0]];

    // Lowest segment that names each source column
    for (genvar sc = 0; sc < 4; sc++) begin : g_column
      always_comb begin
        found[sc]      = 1'b0;
        segment_of[sc] = 2'd0;
        for (int g = 3; g >= 0; g--) begin
          if (columns[2 * g +: 2] == 2'(sc)) begin
            found[sc]      = 1'b1;
            segment_of[sc] = 2'(g);
          end
        end
      end

      assign column_late[j][sc] = !header_seen || row_late[sc] ||
                                  !found[sc] || count < {3'(segment_of[sc]) + 3'd1, 6'd0};
    end

    assign written[j] = header_seen && found[source_column] &&
                        {1'b0, segment_of[source_column], group} < count;
  end

  // Lane j carries source row (r + j) mod 4, so flag 4 sr + sc comes from
  // bank (sr - r) mod 4.
  logic [15:0] late_flags;

  for (genvar sr = 0; sr < 4; sr++) begin : g_late
    logic [1:0] bank;

    assign bank                  = 2'(sr) - chip_pos[3:2];
    assign late_flags[4*sr +: 4] = column_late[bank];
  end

  // --------------------------------------------------------------------------
  // SRAM reads
  // --------------------------------------------------------------------------

  logic       read_issue;
  logic       clk_address;
  logic [3:0] issued_written;

  assign read_issue = slot_edge && kind == DATA;

  teak_clock_gate u_gate_address (
    .clk         (clk_half),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    for (int j = 0; j < 4; j++) begin
      read_address[j] <= {frame[0], word};
    end
    issued_written <= written;
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      read_select_n <= 4'hf;
    end else begin
      read_select_n <= {4{!read_issue}};
    end
  end

  // --------------------------------------------------------------------------
  // Capture, header and response
  // --------------------------------------------------------------------------

  // The read is taken by the macro at the clk_half edge after the issue, and
  // its data is captured at the following slot edge, right after the access.
  logic             clk_capture;
  logic             clk_side;
  logic [3:0][31:0] capture;
  logic [3:0]       captured_written;
  logic [7:0]       side_address;
  logic [31:0]      side_data;

  teak_clock_gate u_gate_capture (
    .clk         (clk_half),
    .enable      (slot_edge && issued_kind == DATA),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture          <= read_data;
    captured_written <= issued_written;
  end

  teak_clock_gate u_gate_side (
    .clk         (clk_half),
    .enable      (slot_edge && (issued_kind == HEADER || issued_kind == RESPONSE)),
    .test_enable (scan_en),
    .gated_clk   (clk_side)
  );

  always_ff @(posedge clk_side) begin
    if (issued_kind == HEADER) begin
      side_address  <= {4'h0, chip_pos};
      side_data     <= {late_flags, frame};
    end else begin
      side_address  <= response_address;
      side_data     <= response_data;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      captured_kind <= NONE;
    end else if (slot_edge) begin
      captured_kind <= issued_kind;
    end
  end

  // --------------------------------------------------------------------------
  // Output word (clk_quarter)
  // --------------------------------------------------------------------------

  logic [127:0] out_word;

  always_comb begin
    case (captured_kind)
      HEADER: begin
        out_word = {4'h1, side_address[3:0], 72'd0, side_data[31:16], 16'd0, side_data[15:0]};
      end
      RESPONSE: begin
        out_word = {4'h3, 84'd0, side_address, side_data};
      end
      default: begin
        for (int j = 0; j < 4; j++) begin
          out_word[32*j +: 32] = captured_written[j] ? capture[j] : 32'd0;
        end
      end
    endcase
  end

  logic clk_output;

  teak_clock_gate u_gate_output (
    .clk         (clk_quarter),
    .enable      (rst_quarter || captured_kind != NONE),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (rst_quarter) begin
      bf_data <= 128'd0;
    end else begin
      bf_data <= out_word;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      bf_valid       <= 1'b0;
      frame_word_out <= 1'b0;
    end else begin
      bf_valid       <= captured_kind != NONE;
      frame_word_out <= captured_kind == HEADER || captured_kind == DATA;
    end
  end

endmodule
