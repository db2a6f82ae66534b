// ----------------------------------------------------------------------------
// teak_splitter.sv    Routes ingress payload words by destination column
// ----------------------------------------------------------------------------

module teak_splitter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  chip_col,
  input  logic        frame_valid,
  input  logic        frame_first,
  input  logic [31:0] frame_data,
  output logic        frame_ready,
  output logic [2:0]  tx_valid,
  output logic [2:0]  tx_first,
  output logic [95:0] tx_data,
  input  logic [2:0]  tx_ready,
  output logic        local_valid,
  output logic        local_first,
  output logic [31:0] local_data,
  input  logic        local_ready,
  input  logic        half_tick,
  output logic        busy
);

  localparam int OUTPUTS      = 4;
  localparam int LOCAL        = 3;
  localparam int BUFFER_DEPTH = 3;

  logic                       accept;
  logic [1:0]                 relative_column;
  logic [31:0]                word;
  logic [OUTPUTS-1:0]         push;
  logic [OUTPUTS-1:0]         pop;
  logic [OUTPUTS-1:0]         ready;
  logic [OUTPUTS-1:0]         nearly_full;
  logic [OUTPUTS-1:0]         head_valid;
  logic [OUTPUTS-1:0]         head_first;
  logic [OUTPUTS-1:0][31:0]   head_data;

  // --------------------------------------------------------------------------
  // Routing
  // --------------------------------------------------------------------------

  // relative_column is the payload column minus chip_col, so 0 is the local
  // path and k + 1 is row link k.
  assign accept = frame_valid & frame_ready;
  assign word   = frame_first ? {16'h0000, frame_data[15:0]} : frame_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      relative_column <= '0;
    end else if (accept) begin
      if (frame_first) begin
        relative_column <= 2'd0 - chip_col;
      end else begin
        relative_column <= relative_column + 2'd1;
      end
    end
  end

  for (genvar row = 0; row < 3; row++) begin : gen_route
    assign push[row] = accept & (frame_first | (relative_column == 2'(row + 1)));
  end

  assign push[LOCAL] = accept & (frame_first | (relative_column == 2'd0));

  assign ready = {local_ready & half_tick, tx_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= ~|nearly_full;
    end
  end

  // --------------------------------------------------------------------------
  // Output buffers
  // --------------------------------------------------------------------------

  // Each buffer shifts toward entry 0, which is the output register.
  for (genvar port = 0; port < OUTPUTS; port++) begin : gen_output
    logic [BUFFER_DEPTH-1:0]        valid;
    logic [BUFFER_DEPTH-1:0]        valid_next;
    logic [BUFFER_DEPTH-1:0]        first;
    logic [BUFFER_DEPTH-1:0][31:0]  data;
    logic [BUFFER_DEPTH-1:0]        shift;
    logic [BUFFER_DEPTH-1:0]        fill;

    assign pop[port] = valid[0] & ready[port];

    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : gen_entry
      logic        entry_clk;
      logic        above_valid;
      logic        above_first;
      logic [31:0] above_data;
      logic        below_valid;

      if (entry == BUFFER_DEPTH - 1) begin : gen_top
        assign above_valid = 1'b0;
        assign above_first = 1'b0;
        assign above_data  = '0;
      end else begin : gen_inner
        assign above_valid = valid[entry + 1];
        assign above_first = first[entry + 1];
        assign above_data  = data[entry + 1];
      end

      if (entry == 0) begin : gen_bottom
        assign below_valid = 1'b1;
      end else begin : gen_upper
        assign below_valid = valid[entry - 1];
      end

      assign shift[entry] = pop[port] & above_valid;
      assign fill[entry]  = push[port] & (pop[port] ? (valid[entry] & ~above_valid) : (~valid[entry] & below_valid));

      assign valid_next[entry] = pop[port] ? (above_valid | (fill[entry])) : (valid[entry] | fill[entry]);

      teak_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift[entry] | fill[entry] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          first[entry] <= 1'b0;
        end else if (shift[entry]) begin
          first[entry] <= above_first;
        end else begin
          first[entry] <= frame_first;
        end
      end

      always_ff @(posedge entry_clk) begin
        if (shift[entry]) begin
          data[entry] <= above_data;
        end else begin
          data[entry] <= word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= valid_next;
      end
    end

    assign nearly_full[port] = valid_next[BUFFER_DEPTH-1];
    assign head_valid[port]  = valid[0];
    assign head_first[port]  = first[0];
    assign head_data[port]   = data[0];
  end

  assign tx_valid    = head_valid[2:0];
  assign tx_first    = head_first[2:0];
  assign tx_data     = {head_data[2], head_data[1], head_data[0]};
  assign local_valid = head_valid[LOCAL];
  assign local_first = head_first[LOCAL];
  assign local_data  = head_data[LOCAL];

  assign busy = |head_valid;

endmodule
