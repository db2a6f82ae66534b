// ----------------------------------------------------------------------------
// teak_config.sv    Configuration registers, counters, response queue
// ----------------------------------------------------------------------------

module teak_config (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            half_tick,
  input  logic            quarter_tick,

  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            cfg_ready,

  input  logic            err_unknown,
  input  logic [7:0]      drop_event,
  input  logic [7:0]      late_event,
  input  logic            frame_done,
  input  logic [7:0]      writer_busy,
  input  logic            scheduler_busy,
  input  logic            packer_busy,
  input  logic [5:0]      credits_granted,
  input  logic [5:0]      link_down,
  input  logic [5:0][7:0] credit_count,
  input  logic [15:0]     next_frame,

  output logic [3:0]      chip_pos,
  output logic [5:0]      link_disable,
  output logic [15:0]     link_timeout,
  output logic [15:0]     row_deadline,
  output logic [15:0]     col_deadline,
  output logic [15:0]     idle_count,
  output logic            frame_load,
  output logic [15:0]     frame_value,

  output logic            response_valid,
  output logic [7:0]      response_address,
  output logic [31:0]     response_data,
  output logic            response_more,
  input  logic            response_take,

  output logic            busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CHIP_POS     = 8'h01;
  localparam logic [7:0]  ADDR_LINK_DISABLE = 8'h02;
  localparam logic [7:0]  ADDR_LINK_DOWN    = 8'h03;
  localparam logic [7:0]  ADDR_LINK_TIMEOUT = 8'h04;
  localparam logic [7:0]  ADDR_ROW_DEADLINE = 8'h05;
  localparam logic [7:0]  ADDR_COL_DEADLINE = 8'h06;
  localparam logic [7:0]  ADDR_IDLE_COUNT   = 8'h07;
  localparam logic [7:0]  ADDR_FRAME_NEXT   = 8'h08;
  localparam logic [7:0]  ADDR_STATUS       = 8'h09;
  localparam logic [7:0]  ADDR_FRAME_COUNT  = 8'h0a;
  localparam logic [7:0]  ADDR_DROP_COUNT   = 8'h0b;
  localparam logic [7:0]  ADDR_LATE_COUNT   = 8'h0c;
  localparam logic [7:0]  ADDR_ERR_COUNT    = 8'h0d;
  localparam logic [7:0]  ADDR_TX_CREDIT0   = 8'h10;

  localparam logic [31:0] ID_VALUE          = 32'h5443_0105;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  logic       queue_full;
  logic       accept;
  logic       write;
  logic       read;
  logic       frame_open;

  // A read waits while the response queue is full, and a write never does.
  assign cfg_ready  = !rst && (cfg_write || !queue_full);
  assign accept     = cfg_valid && cfg_ready;
  assign write      = accept && cfg_write;
  assign read       = accept && !cfg_write;
  assign frame_open = writer_busy != 8'd0 || scheduler_busy || packer_busy;

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  logic clk_link;
  logic clk_timeout;
  logic clk_row_deadline;
  logic clk_col_deadline;
  logic clk_idle;

  teak_clock_gate u_gate_link (
    .clk         (clk),
    .enable      (rst || (write && (cfg_addr == ADDR_CHIP_POS || cfg_addr == ADDR_LINK_DISABLE))),
    .test_enable (scan_en),
    .gated_clk   (clk_link)
  );

  always_ff @(posedge clk_link) begin
    if (rst) begin
      chip_pos     <= 4'd0;
      link_disable <= 6'd0;
    end else if (cfg_addr == ADDR_CHIP_POS) begin
      chip_pos <= cfg_wdata[3:0];
    end else begin
      link_disable <= cfg_wdata[5:0];
    end
  end

  teak_clock_gate u_gate_timeout (
    .clk         (clk),
    .enable      (rst || (write && cfg_addr == ADDR_LINK_TIMEOUT)),
    .test_enable (scan_en),
    .gated_clk   (clk_timeout)
  );

  always_ff @(posedge clk_timeout) begin
    if (rst) begin
      link_timeout <= 16'd1028;
    end else begin
      link_timeout <= cfg_wdata[15:0];
    end
  end

  teak_clock_gate u_gate_row_deadline (
    .clk         (clk),
    .enable      (rst || (write && cfg_addr == ADDR_ROW_DEADLINE)),
    .test_enable (scan_en),
    .gated_clk   (clk_row_deadline)
  );

  always_ff @(posedge clk_row_deadline) begin
    if (rst) begin
      row_deadline <= 16'd256;
    end else begin
      row_deadline <= cfg_wdata[15:0];
    end
  end

  teak_clock_gate u_gate_col_deadline (
    .clk         (clk),
    .enable      (rst || (write && cfg_addr == ADDR_COL_DEADLINE)),
    .test_enable (scan_en),
    .gated_clk   (clk_col_deadline)
  );

  always_ff @(posedge clk_col_deadline) begin
    if (rst) begin
      col_deadline <= 16'd1400;
    end else begin
      col_deadline <= cfg_wdata[15:0];
    end
  end

  teak_clock_gate u_gate_idle (
    .clk         (clk),
    .enable      (rst || (write && cfg_addr == ADDR_IDLE_COUNT)),
    .test_enable (scan_en),
    .gated_clk   (clk_idle)
  );

  always_ff @(posedge clk_idle) begin
    if (rst) begin
      idle_count <= 16'd256;
    end else begin
      idle_count <= cfg_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Frame number load
  // --------------------------------------------------------------------------

  // FRAME_NEXT is held for the bank writers, the scheduler and the packer
  // until the next clk_half edge, and a write while a frame is open is
  // refused and counted as an error.
  logic frame_write;
  logic frame_refused;
  logic clk_frame;

  assign frame_write   = write && cfg_addr == ADDR_FRAME_NEXT;
  assign frame_refused = frame_write && frame_open;

  teak_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (rst || (frame_write && !frame_open)),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      frame_value <= 16'd0;
    end else begin
      frame_value <= cfg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_load <= 1'b0;
    end else if (frame_write && !frame_open) begin
      frame_load <= 1'b1;
    end else if (half_tick) begin
      frame_load <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Bank events are clk_half pulses, so they are sampled on half_tick and
  // summed one cycle ahead of the counters.
  logic [3:0] drop_increment;
  logic [3:0] late_increment;
  logic       frame_increment;
  logic [1:0] err_increment;
  logic [3:0] drop_sum;
  logic [3:0] late_sum;

  always_comb begin
    drop_sum = 4'd0;
    late_sum = 4'd0;
    for (int b = 0; b < 8; b++) begin
      drop_sum = drop_sum + 4'(drop_event[b]);
      late_sum = late_sum + 4'(late_event[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_increment  <= 4'd0;
      late_increment  <= 4'd0;
      frame_increment <= 1'b0;
      err_increment   <= 2'd0;
    end else begin
      drop_increment  <= half_tick ? drop_sum : 4'd0;
      late_increment  <= half_tick ? late_sum : 4'd0;
      frame_increment <= half_tick && frame_done;
      err_increment   <= 2'(err_unknown) + 2'(frame_refused);
    end
  end

  logic [3:0][31:0] counter;
  logic [3:0][3:0]  increment;
  logic [3:0]       clear;

  assign increment[0] = 4'(frame_increment);
  assign increment[1] = drop_increment;
  assign increment[2] = late_increment;
  assign increment[3] = 4'(err_increment);

  // A clearing write wins over an increment in the same cycle.
  for (genvar n = 0; n < 4; n++) begin : g_counter
    logic clk_counter;

    assign clear[n] = write && cfg_addr == ADDR_FRAME_COUNT + 8'(n);

    teak_clock_gate u_gate_counter (
      .clk         (clk),
      .enable      (rst || clear[n] || increment[n] != 4'd0),
      .test_enable (scan_en),
      .gated_clk   (clk_counter)
    );

    // Only the low byte adds the increment. The upper bits toggle on a
    // lookahead of the byte's carry, because a 32-bit ripple carry misses
    // clk_root at the slow corner.
    logic [8:0]  low_sum;
    logic [23:0] high_toggle;

    assign low_sum        = {1'b0, counter[n][7:0]} + 9'(increment[n]);
    assign high_toggle[0] = low_sum[8];

    for (genvar i = 1; i < 24; i++) begin : g_lookahead
      assign high_toggle[i] = low_sum[8] && (&counter[n][8 +: i]);
    end

    always_ff @(posedge clk_counter) begin
      if (rst || clear[n]) begin
        counter[n] <= 32'd0;
      end else begin
        counter[n] <= {counter[n][31:8] ^ high_toggle, low_sum[7:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      ADDR_ID:                  read_value = ID_VALUE;
      ADDR_CHIP_POS:            read_value = {28'd0, chip_pos};
      ADDR_LINK_DISABLE:        read_value = {26'd0, link_disable};
      ADDR_LINK_DOWN:           read_value = {26'd0, link_down};
      ADDR_LINK_TIMEOUT:        read_value = {16'd0, link_timeout};
      ADDR_ROW_DEADLINE:        read_value = {16'd0, row_deadline};
      ADDR_COL_DEADLINE:        read_value = {16'd0, col_deadline};
      ADDR_IDLE_COUNT:          read_value = {16'd0, idle_count};
      ADDR_FRAME_NEXT:          read_value = {16'd0, next_frame};
      ADDR_STATUS:              read_value = {30'd0, credits_granted == 6'h3f, frame_open};
      ADDR_FRAME_COUNT:         read_value = counter[0];
      ADDR_DROP_COUNT:          read_value = counter[1];
      ADDR_LATE_COUNT:          read_value = counter[2];
      ADDR_ERR_COUNT:           read_value = counter[3];
      ADDR_TX_CREDIT0 + 8'd0:   read_value = {24'd0, credit_count[0]};
      ADDR_TX_CREDIT0 + 8'd1:   read_value = {24'd0, credit_count[1]};
      ADDR_TX_CREDIT0 + 8'd2:   read_value = {24'd0, credit_count[2]};
      ADDR_TX_CREDIT0 + 8'd3:   read_value = {24'd0, credit_count[3]};
      ADDR_TX_CREDIT0 + 8'd4:   read_value = {24'd0, credit_count[4]};
      ADDR_TX_CREDIT0 + 8'd5:   read_value = {24'd0, credit_count[5]};
      default:                  read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  // The packer holds response_take for a whole clk_quarter cycle and takes
  // the head entry at its end, so the pop is qualified by quarter_tick.
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       queue_count;
  logic             pop;
  logic [7:0][7:0]  entry_address;
  logic [7:0][31:0] entry_data;

  assign pop              = response_take && quarter_tick;
  assign queue_full       = queue_count[3];
  assign response_valid   = queue_count != 4'd0;
  assign response_more    = queue_count > 4'd1;
  assign response_address = entry_address[read_pointer];
  assign response_data    = entry_data[read_pointer];
  assign busy             = response_valid || frame_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queue_count   <= 4'd0;
    end else begin
      if (read) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(read) - 4'(pop);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        clk_entry;

    teak_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (read && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [7:0]  stored_address;
    logic [31:0] stored_data;

    always_ff @(posedge clk_entry) begin
      stored_address <= cfg_addr;
      stored_data    <= read_value;
    end

    assign entry_address[e] = stored_address;
    assign entry_data[e]    = stored_data;
  end

endmodule
