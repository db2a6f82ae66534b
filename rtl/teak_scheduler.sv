// ----------------------------------------------------------------------------
// teak_scheduler.sv    Diagonal row-bank reads into the column outputs
// ----------------------------------------------------------------------------

module teak_scheduler (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [3:0]           chip_pos,
  input  logic                 frame_load,
  input  logic [15:0]          frame_value,

  input  logic [3:0][1:0]      bank_closed,
  input  logic [3:0][1:0][8:0] bank_count,
  output logic [1:0]           release_half,
  output logic                 read_half,

  output logic [3:0]           read_select_n,
  output logic [3:0][8:0]      read_address,
  input  logic [3:0][31:0]     read_data,

  output logic                 out_valid,
  output logic                 out_first,
  output logic [3:0][31:0]     out_data,
  input  logic                 own_ready,
  input  logic [2:0][3:0]      link_space,
  input  logic [2:0]           link_down,

  output logic                 busy
);

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    SYNC  = 2'd1,
    READ  = 2'd2,
    DRAIN = 2'd3
  } state_t;

  state_t      state;
  logic [15:0] frame;
  logic [7:0]  step;
  logic [1:0]  chip_row;

  // Pipeline valid flags: address register, SRAM access, capture register.
  logic        issued;
  logic        accessed;
  logic        captured;

  assign read_half = frame[0];

  // --------------------------------------------------------------------------
  // Start and issue conditions
  // --------------------------------------------------------------------------

  logic [3:0] half_closed;
  logic [2:0] in_flight;
  logic [2:0] link_room;
  logic       start;
  logic       issue;
  logic       last_step;
  logic       drained;

  for (genvar j = 0; j < 4; j++) begin : g_closed
    assign half_closed[j] = bank_closed[j][frame[0]];
  end

  assign in_flight = 3'(issued) + 3'(accessed) + 3'(captured) + 3'(out_valid);

  // A live column link must have room for every word already in the
  // pipeline, because the SRAM read cannot be held once it is issued.
  for (genvar k = 0; k < 3; k++) begin : g_room
    assign link_room[k] = link_down[k] || link_space[k] > {1'b0, in_flight};
  end

  assign start     = state == WAIT && half_closed == 4'hf && own_ready && link_room == 3'h7 && !frame_load;
  assign issue     = state == READ && link_room == 3'h7;
  assign last_step = step == 8'hff;
  assign drained   = !issued && !accessed && !captured && !out_valid;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= WAIT;
      step         <= 8'd0;
      release_half <= 2'b00;
      issued       <= 1'b0;
      accessed     <= 1'b0;
      captured     <= 1'b0;
    end else begin
      release_half <= 2'b00;

      case (state)
        WAIT: begin
          if (start) begin
            state <= SYNC;
          end
        end
        // The own column writer holds its ready low while it checks the
        // header, so no payload read starts before it returns.
        SYNC: begin
          if (!out_valid && own_ready) begin
            state <= READ;
            step  <= 8'd0;
          end
        end
        READ: begin
          if (issue) begin
            step <= step + 8'd1;
            if (last_step) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (drained) begin
            state                  <= WAIT;
            release_half[frame[0]] <= 1'b1;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase

      issued   <= issue;
      accessed <= issued;
      captured <= accessed;
    end
  end

  assign busy = state != WAIT || out_valid;

  // --------------------------------------------------------------------------
  // Frame number and chip position
  // --------------------------------------------------------------------------

  logic clk_frame;

  teak_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (rst || frame_load || start || (state == DRAIN && drained)),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      frame    <= 16'd0;
      chip_row <= 2'd0;
    end else if (frame_load) begin
      frame <= frame_value;
    end else if (start) begin
      chip_row <= chip_pos[3:2];
    end else begin
      frame <= frame + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read addresses and zero fill
  // --------------------------------------------------------------------------

  // In phase p, bank j feeds output (j + p) mod 4 and reads destination row
  // (r + j + p) mod 4 of its frame.
  logic [1:0]      phase;
  logic [5:0]      group;
  logic [3:0][1:0] dest_row;
  logic [3:0]      written;
  logic [3:0]      bank_short;

  assign phase = step[7:6];
  assign group = step[5:0];

  for (genvar j = 0; j < 4; j++) begin : g_address
    logic [8:0] count;

    assign dest_row[j]   = chip_row + 2'(j) + phase;
    assign count         = bank_count[j][frame[0]];
    assign written[j]    = {1'b0, group, dest_row[j]} < count;
    assign bank_short[j] = !count[8];
  end

  logic clk_address;

  teak_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (clk_address)
  );

  logic [3:0] issued_written;
  logic [1:0] issued_phase;

  always_ff @(posedge clk_address) begin
    for (int j = 0; j < 4; j++) begin
      read_address[j] <= {frame[0], dest_row[j], group};
    end
    issued_written <= written;
    issued_phase   <= phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select_n <= 4'hf;
    end else begin
      read_select_n <= {4{!issue}};
    end
  end

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  // The macro drives dout1 only after a read, so the capture register loads
  // at the edge right after the access and no other.
  logic             clk_capture;
  logic [3:0][31:0] capture;
  logic [3:0]       accessed_written;
  logic [1:0]       accessed_phase;
  logic [3:0]       captured_written;
  logic [1:0]       captured_phase;

  logic clk_access;

  teak_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    accessed_written <= issued_written;
    accessed_phase   <= issued_phase;
  end

  teak_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (accessed),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture          <= read_data;
    captured_written <= accessed_written;
    captured_phase   <= accessed_phase;
  end

  // --------------------------------------------------------------------------
  // Column header
  // --------------------------------------------------------------------------

  // Segment p of output o comes from source column (c + o - p) mod 4. The
  // late flag of source column sc is set when its row bank closed short.
  logic [3:0]       row_late;
  logic [3:0][31:0] header;

  for (genvar column = 0; column < 4; column++) begin : g_late
    logic [1:0] bank;

    assign bank             = 2'(column) - chip_pos[1:0];
    assign row_late[column] = bank_short[bank];
  end

  for (genvar o = 0; o < 4; o++) begin : g_header
    logic [3:0][1:0] segment_column;

    for (genvar p = 0; p < 4; p++) begin : g_segment
      assign segment_column[p] = chip_pos[1:0] + 2'(o) - 2'(p);
    end

    assign header[o] = {4'h0, row_late, segment_column, frame};
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic             clk_crossbar;
  logic             load_header;
  logic [3:0][31:0] crossbar;

  assign load_header = start;

  for (genvar o = 0; o < 4; o++) begin : g_crossbar
    logic [1:0] bank;

    assign bank        = 2'(o) - captured_phase;
    assign crossbar[o] = captured_written[bank] ? capture[bank] : 32'd0;
  end

  teak_clock_gate u_gate_crossbar (
    .clk         (clk),
    .enable      (rst || load_header || captured),
    .test_enable (scan_en),
    .gated_clk   (clk_crossbar)
  );

  always_ff @(posedge clk_crossbar) begin
    if (rst) begin
      out_data <= '0;
    end else if (load_header) begin
      out_data <= header;
    end else begin
      out_data <= crossbar;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= load_header || captured;
      out_first <= load_header;
    end
  end

endmodule
