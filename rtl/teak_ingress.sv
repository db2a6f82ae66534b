// ----------------------------------------------------------------------------
// teak_ingress.sv    Ingress input register, skid buffer and parser
// ----------------------------------------------------------------------------

module teak_ingress (
  input  logic        clk_free,
  input  logic        clk_gated,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        frame_valid,
  output logic        frame_first,
  output logic [31:0] frame_data,
  input  logic        frame_ready,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ready,
  output logic        err_unknown,
  output logic        activity,
  output logic        busy
);

  localparam int SKID_DEPTH = 4;
  localparam int LAST_PAYLOAD = 1023;

  localparam logic [3:0] TYPE_DATA   = 4'h1;
  localparam logic [3:0] TYPE_WRITE  = 4'h2;
  localparam logic [3:0] TYPE_READ   = 4'h3;

  typedef enum logic [2:0] {
    PACKET_START,
    DATA_HEADER,
    DATA_PAYLOAD,
    CONFIG_BODY,
    SKIP_QUAD
  } parse_state_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [31:0] input_data;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid & in_ready;
    end
  end

  logic input_clk;

  teak_clock_gate u_gate_input (
    .clk         (clk_free),
    .enable      (in_valid & in_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  assign activity = input_valid;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  occupancy;
  logic        head_valid;
  logic [31:0] head;
  logic [31:0] skid [SKID_DEPTH];

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] stored;

    teak_clock_gate u_gate (
      .clk         (clk_gated),
      .enable      (input_valid & (write_pointer[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= input_data;
    end

    assign skid[entry] = stored;
  end

  assign occupancy  = write_pointer - read_pointer;
  assign head_valid = (occupancy != 3'd0);
  assign head       = skid[read_pointer[1:0]];

  always_ff @(posedge clk_gated) begin
    if (~rst & input_valid) begin
      no_overflow : assert (occupancy != 3'(SKID_DEPTH));
    end
  end

  // Ready is registered, so it allows for the word in the input register and
  // one more transfer before the new value is seen. A read that will find
  // the response queue full drops ready as soon as the parser has taken its
  // first word. The rest of the read still gets in, but the packet behind it
  // waits outside the skid buffer and resumes at full rate.
  logic read_held;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ((occupancy + {2'd0, input_valid}) <= 3'(SKID_DEPTH - 2)) && !read_held;
    end
  end

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  parse_state_t state;
  logic [1:0]   quad_index;
  logic [9:0]   payload_count;
  logic [3:0]   head_type;
  logic         is_data;
  logic         is_config;
  logic         output_space;
  logic         start_blocked;
  logic         take;
  logic         pop;
  logic         load_frame;
  logic         load_address;
  logic         load_wdata;

  assign head_type     = head[31:28];
  assign is_data       = (head_type == TYPE_DATA);
  assign is_config     = (head_type == TYPE_WRITE) | (head_type == TYPE_READ);
  assign output_space  = ~frame_valid | frame_ready;
  assign start_blocked = cfg_valid & ~cfg_ready;
  assign read_held     = ~cfg_ready & (cfg_valid | (state == CONFIG_BODY));

  always_comb begin
    case (state)
      PACKET_START: take = ~start_blocked & (~is_data | output_space);
      DATA_PAYLOAD: take = output_space;
      default:      take = 1'b1;
    endcase
  end

  assign pop          = head_valid & take;
  assign load_frame   = pop & (((state == PACKET_START) & is_data) | (state == DATA_PAYLOAD));
  assign load_address = pop & (state == PACKET_START) & is_config;
  assign load_wdata   = pop & (state == CONFIG_BODY) & (quad_index == 2'd1);

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      state         <= PACKET_START;
      quad_index    <= '0;
      payload_count <= '0;
      err_unknown   <= 1'b0;
    end else begin
      err_unknown <= pop & (state == PACKET_START) & ~is_data & ~is_config;
      if (pop) begin
        if (state != DATA_PAYLOAD) begin
          quad_index <= quad_index + 2'd1;
        end
        case (state)
          PACKET_START: begin
            if (is_data) begin
              state <= DATA_HEADER;
            end else if (is_config) begin
              state <= CONFIG_BODY;
            end else begin
              state <= SKIP_QUAD;
            end
          end
          DATA_HEADER: begin
            payload_count <= '0;
            if (quad_index == 2'd3) begin
              state <= DATA_PAYLOAD;
            end
          end
          DATA_PAYLOAD: begin
            payload_count <= payload_count + 10'd1;
            if (payload_count == 10'(LAST_PAYLOAD)) begin
              state <= PACKET_START;
            end
          end
          default: begin
            if (quad_index == 2'd3) begin
              state <= PACKET_START;
            end
          end
        endcase
      end
    end
  end

  assign busy = head_valid | (state != PACKET_START) | frame_valid | cfg_valid;

  // --------------------------------------------------------------------------
  // Frame output
  // --------------------------------------------------------------------------

  logic frame_clk;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
    end else if (load_frame) begin
      frame_valid <= 1'b1;
      frame_first <= (state == PACKET_START);
    end else if (frame_ready) begin
      frame_valid <= 1'b0;
    end
  end

  teak_clock_gate u_gate_frame (
    .clk         (clk_gated),
    .enable      (load_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_data <= head;
  end

  // --------------------------------------------------------------------------
  // Configuration request
  // --------------------------------------------------------------------------

  logic address_clk;
  logic wdata_clk;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (pop & (state == CONFIG_BODY) & (quad_index == 2'd3)) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ready) begin
      cfg_valid <= 1'b0;
    end
  end

  teak_clock_gate u_gate_address (
    .clk         (clk_gated),
    .enable      (load_address | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
    end else begin
      cfg_write <= (head_type == TYPE_WRITE);
      cfg_addr  <= head[7:0];
    end
  end

  teak_clock_gate u_gate_wdata (
    .clk         (clk_gated),
    .enable      (load_wdata),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata <= head;
  end

endmodule
