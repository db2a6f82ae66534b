// ----------------------------------------------------------------------------
// teak_ct.sv    Two-hop corner-turn engine, top level
// ----------------------------------------------------------------------------

module teak_ct #(
  parameter int RX_DEPTH = 64
) (
  input  logic         clk_root,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic [31:0]  in_data,
  input  logic         in_valid,
  output logic         in_ready,

  input  logic [47:0]  row_rx_data,
  input  logic [2:0]   row_rx_valid,
  output logic [2:0]   row_rx_credit,
  output logic [47:0]  row_tx_data,
  output logic [2:0]   row_tx_valid,
  input  logic [2:0]   row_tx_credit,

  input  logic [47:0]  col_rx_data,
  input  logic [2:0]   col_rx_valid,
  output logic [2:0]   col_rx_credit,
  output logic [47:0]  col_tx_data,
  output logic [2:0]   col_tx_valid,
  input  logic [2:0]   col_tx_credit,

  output logic [127:0] bf_data,
  output logic         bf_valid,
  output logic         bf_clk
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_free;
  logic       clk_gated;
  logic       clk_half;
  logic       clk_quarter;
  logic       half_tick;
  logic       quarter_tick;
  logic       rst_root;
  logic       rst_half;
  logic       rst_quarter;
  logic       idle_stop;
  logic [6:0] port_valid;

  teak_clocks u_clocks (
    .clk_root     (clk_root),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .idle_stop    (idle_stop),
    .port_valid   (port_valid),
    .clk_free     (clk_free),
    .clk_gated    (clk_gated),
    .clk_half     (clk_half),
    .clk_quarter  (clk_quarter),
    .bf_clk       (bf_clk),
    .half_tick    (half_tick),
    .quarter_tick (quarter_tick),
    .rst_root     (rst_root),
    .rst_half     (rst_half),
    .rst_quarter  (rst_quarter)
  );

  // --------------------------------------------------------------------------
  // Unit interconnect
  // --------------------------------------------------------------------------

  // configuration
  logic [3:0]            chip_pos;
  logic [5:0]            link_disable;
  logic [15:0]           link_timeout;
  logic [15:0]           row_deadline;
  logic [15:0]           col_deadline;
  logic [15:0]           idle_count;
  logic                  frame_load;
  logic [15:0]           frame_value;
  logic                  config_busy;

  // ingress and splitter
  logic                  frame_valid;
  logic                  frame_first;
  logic [31:0]           frame_data;
  logic                  frame_ready;
  logic                  cfg_valid;
  logic                  cfg_write;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ready;
  logic                  err_unknown;
  logic                  ingress_activity;
  logic                  ingress_busy;
  logic [2:0]            split_valid;
  logic [2:0]            split_first;
  logic [95:0]           split_data;
  logic [2:0]            split_ready;
  logic                  splitter_busy;

  // links, row 0 to 2 then column 0 to 2
  logic [5:0]            credit_ok;
  logic [5:0][7:0]       credit_count;
  logic [5:0]            link_down;
  logic [5:0]            flit_sent;
  logic [5:0]            flit_waiting;
  logic [5:0]            tx_busy;
  logic [5:0]            rx_activity;
  logic [5:0]            rx_busy;
  logic [5:0]            credits_settled;
  logic [5:0]            credits_granted;
  // Only the column links' copy is read: the hold limit serves the
  // column writers alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]            credits_spent;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][3:0]       col_space;

  // bank word streams, row banks then column banks
  logic [7:0]            bank_valid;
  logic [7:0]            bank_first;
  logic [7:0][31:0]      bank_data;
  logic [7:0]            bank_ready;

  // bank writers
  logic [7:0][1:0]       half_closed;
  logic [7:0][1:0][8:0]  half_count;
  logic [3:0][1:0]       half_header;
  logic [3:0][1:0][7:0]  half_columns;
  logic [3:0][1:0][3:0]  half_late;
  logic [7:0]            write_select_n;
  logic [7:0][8:0]       write_address;
  logic [7:0][31:0]      write_data;
  logic [7:0]            drop_event;
  logic [7:0]            late_event;
  logic [3:0]            col_hold_drop;
  logic [7:0]            writer_busy;
  logic [3:0]            row_force;
  logic [3:0]            col_force;

  // readers
  logic                  row_read_half;
  logic [1:0]            row_release;
  logic                  col_read_half;
  logic                  row_force_half;
  logic                  col_force_half;
  logic [1:0]            col_release;
  logic [7:0]            read_select_n;
  logic [7:0][8:0]       read_address;
  logic [7:0][31:0]      read_data;
  logic                  scheduler_busy;
  logic                  scheduler_valid;
  logic                  scheduler_first;
  logic [3:0][31:0]      scheduler_data;
  logic                  response_valid;
  logic [7:0]            response_address;
  logic [31:0]           response_data;
  logic                  response_take;
  logic                  response_more;
  logic                  frame_done;
  logic [15:0]           next_frame;
  logic                  packer_busy;
  logic                  packer_output_busy;

  // --------------------------------------------------------------------------
  // Ingress and splitter
  // --------------------------------------------------------------------------

  teak_ingress u_ingress (
    .clk_free    (clk_free),
    .clk_gated   (clk_gated),
    .rst         (rst_root),
    .scan_en     (scan_en),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .frame_valid (frame_valid),
    .frame_first (frame_first),
    .frame_data  (frame_data),
    .frame_ready (frame_ready),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready),
    .err_unknown (err_unknown),
    .activity    (ingress_activity),
    .busy        (ingress_busy)
  );

  teak_splitter u_splitter (
    .clk         (clk_gated),
    .rst         (rst_root),
    .scan_en     (scan_en),
    .chip_col    (chip_pos[1:0]),
    .frame_valid (frame_valid),
    .frame_first (frame_first),
    .frame_data  (frame_data),
    .frame_ready (frame_ready),
    .tx_valid    (split_valid),
    .tx_first    (split_first),
    .tx_data     (split_data),
    .tx_ready    (split_ready),
    .local_valid (bank_valid[0]),
    .local_first (bank_first[0]),
    .local_data  (bank_data[0]),
    .local_ready (bank_ready[0]),
    .half_tick   (half_tick),
    .busy        (splitter_busy)
  );

  // --------------------------------------------------------------------------
  // Row links
  // --------------------------------------------------------------------------

  // The splitter paces the row transmitters by in_ready alone.
  /* verilator lint_off PINCONNECTEMPTY */
  teak_link_tx u_row_tx0 (
    .clk          (clk_gated),
    .rst          (rst_root),
    .scan_en      (scan_en),
    .in_tick      (1'b1),
    .in_valid     (split_valid[0]),
    .in_first     (split_first[0]),
    .in_data      (split_data[31:0]),
    .in_ready     (split_ready[0]),
    .space        (),
    .credit_ok    (credit_ok[0]),
    .link_down    (link_down[0]),
    .link_disable (link_disable[0]),
    .flit_sent    (flit_sent[0]),
    .flit_waiting (flit_waiting[0]),
    .tx_data      (row_tx_data[15:0]),
    .tx_valid     (row_tx_valid[0]),
    .busy         (tx_busy[0])
  );

  teak_link_tx u_row_tx1 (
    .clk          (clk_gated),
    .rst          (rst_root),
    .scan_en      (scan_en),
    .in_tick      (1'b1),
    .in_valid     (split_valid[1]),
    .in_first     (split_first[1]),
    .in_data      (split_data[63:32]),
    .in_ready     (split_ready[1]),
    .space        (),
    .credit_ok    (credit_ok[1]),
    .link_down    (link_down[1]),
    .link_disable (link_disable[1]),
    .flit_sent    (flit_sent[1]),
    .flit_waiting (flit_waiting[1]),
    .tx_data      (row_tx_data[31:16]),
    .tx_valid     (row_tx_valid[1]),
    .busy         (tx_busy[1])
  );

  teak_link_tx u_row_tx2 (
    .clk          (clk_gated),
    .rst          (rst_root),
    .scan_en      (scan_en),
    .in_tick      (1'b1),
    .in_valid     (split_valid[2]),
    .in_first     (split_first[2]),
    .in_data      (split_data[95:64]),
    .in_ready     (split_ready[2]),
    .space        (),
    .credit_ok    (credit_ok[2]),
    .link_down    (link_down[2]),
    .link_disable (link_disable[2]),
    .flit_sent    (flit_sent[2]),
    .flit_waiting (flit_waiting[2]),
    .tx_data      (row_tx_data[47:32]),
    .tx_valid     (row_tx_valid[2]),
    .busy         (tx_busy[2])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  teak_link_rx #(
    .RX_DEPTH (RX_DEPTH)
  ) u_row_rx0 (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .rst             (rst_root),
    .scan_en         (scan_en),
    .rx_data         (row_rx_data[15:0]),
    .rx_valid        (row_rx_valid[0]),
    .rx_credit       (row_rx_credit[0]),
    .half_tick       (half_tick),
    .word_valid      (bank_valid[1]),
    .word_first      (bank_first[1]),
    .word_data       (bank_data[1]),
    .word_ready      (bank_ready[1]),
    .activity        (rx_activity[0]),
    .busy            (rx_busy[0]),
    .credits_settled (credits_settled[0]),
    .credits_granted (credits_granted[0]),
    .credits_spent   (credits_spent[0])
  );

  teak_link_rx #(
    .RX_DEPTH (RX_DEPTH)
  ) u_row_rx1 (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .rst             (rst_root),
    .scan_en         (scan_en),
    .rx_data         (row_rx_data[31:16]),
    .rx_valid        (row_rx_valid[1]),
    .rx_credit       (row_rx_credit[1]),
    .half_tick       (half_tick),
    .word_valid      (bank_valid[2]),
    .word_first      (bank_first[2]),
    .word_data       (bank_data[2]),
    .word_ready      (bank_ready[2]),
    .activity        (rx_activity[1]),
    .busy            (rx_busy[1]),
    .credits_settled (credits_settled[1]),
    .credits_granted (credits_granted[1]),
    .credits_spent   (credits_spent[1])
  );

  teak_link_rx #(
    .RX_DEPTH (RX_DEPTH)
  ) u_row_rx2 (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .rst             (rst_root),
    .scan_en         (scan_en),
    .rx_data         (row_rx_data[47:32]),
    .rx_valid        (row_rx_valid[2]),
    .rx_credit       (row_rx_credit[2]),
    .half_tick       (half_tick),
    .word_valid      (bank_valid[3]),
    .word_first      (bank_first[3]),
    .word_data       (bank_data[3]),
    .word_ready      (bank_ready[3]),
    .activity        (rx_activity[2]),
    .busy            (rx_busy[2]),
    .credits_settled (credits_settled[2]),
    .credits_granted (credits_granted[2]),
    .credits_spent   (credits_spent[2])
  );

  // --------------------------------------------------------------------------
  // Column links
  // --------------------------------------------------------------------------

  // The scheduler issues a word only when every live column transmitter has
  // room for it, so in_ready is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  teak_link_tx u_col_tx0 (
    .clk          (clk_gated),
    .rst          (rst_root),
    .scan_en      (scan_en),
    .in_tick      (half_tick),
    .in_valid     (scheduler_valid),
    .in_first     (scheduler_first),
    .in_data      (scheduler_data[1]),
    .in_ready     (),
    .space        (col_space[0]),
    .credit_ok    (credit_ok[3]),
    .link_down    (link_down[3]),
    .link_disable (link_disable[3]),
    .flit_sent    (flit_sent[3]),
    .flit_waiting (flit_waiting[3]),
    .tx_data      (col_tx_data[15:0]),
    .tx_valid     (col_tx_valid[0]),
    .busy         (tx_busy[3])
  );

  teak_link_tx u_col_tx1 (
    .clk          (clk_gated),
    .rst          (rst_root),
    .scan_en      (scan_en),
    .in_tick      (half_tick),
    .in_valid     (scheduler_valid),
    .in_first     (scheduler_first),
    .in_data      (scheduler_data[2]),
    .in_ready     (),
    .space        (col_space[1]),
    .credit_ok    (credit_ok[4]),
    .link_down    (link_down[4]),
    .link_disable (link_disable[4]),
    .flit_sent    (flit_sent[4]),
    .flit_waiting (flit_waiting[4]),
    .tx_data      (col_tx_data[31:16]),
    .tx_valid     (col_tx_valid[1]),
    .busy         (tx_busy[4])
  );

  teak_link_tx u_col_tx2 (
    .clk          (clk_gated),
    .rst          (rst_root),
    .scan_en      (scan_en),
    .in_tick      (half_tick),
    .in_valid     (scheduler_valid),
    .in_first     (scheduler_first),
    .in_data      (scheduler_data[3]),
    .in_ready     (),
    .space        (col_space[2]),
    .credit_ok    (credit_ok[5]),
    .link_down    (link_down[5]),
    .link_disable (link_disable[5]),
    .flit_sent    (flit_sent[5]),
    .flit_waiting (flit_waiting[5]),
    .tx_data      (col_tx_data[47:32]),
    .tx_valid     (col_tx_valid[2]),
    .busy         (tx_busy[5])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  teak_link_rx #(
    .RX_DEPTH (RX_DEPTH)
  ) u_col_rx0 (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .rst             (rst_root),
    .scan_en         (scan_en),
    .rx_data         (col_rx_data[15:0]),
    .rx_valid        (col_rx_valid[0]),
    .rx_credit       (col_rx_credit[0]),
    .half_tick       (half_tick),
    .word_valid      (bank_valid[5]),
    .word_first      (bank_first[5]),
    .word_data       (bank_data[5]),
    .word_ready      (bank_ready[5]),
    .activity        (rx_activity[3]),
    .busy            (rx_busy[3]),
    .credits_settled (credits_settled[3]),
    .credits_granted (credits_granted[3]),
    .credits_spent   (credits_spent[3])
  );

  teak_link_rx #(
    .RX_DEPTH (RX_DEPTH)
  ) u_col_rx1 (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .rst             (rst_root),
    .scan_en         (scan_en),
    .rx_data         (col_rx_data[31:16]),
    .rx_valid        (col_rx_valid[1]),
    .rx_credit       (col_rx_credit[1]),
    .half_tick       (half_tick),
    .word_valid      (bank_valid[6]),
    .word_first      (bank_first[6]),
    .word_data       (bank_data[6]),
    .word_ready      (bank_ready[6]),
    .activity        (rx_activity[4]),
    .busy            (rx_busy[4]),
    .credits_settled (credits_settled[4]),
    .credits_granted (credits_granted[4]),
    .credits_spent   (credits_spent[4])
  );

  teak_link_rx #(
    .RX_DEPTH (RX_DEPTH)
  ) u_col_rx2 (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .rst             (rst_root),
    .scan_en         (scan_en),
    .rx_data         (col_rx_data[47:32]),
    .rx_valid        (col_rx_valid[2]),
    .rx_credit       (col_rx_credit[2]),
    .half_tick       (half_tick),
    .word_valid      (bank_valid[7]),
    .word_first      (bank_first[7]),
    .word_data       (bank_data[7]),
    .word_ready      (bank_ready[7]),
    .activity        (rx_activity[5]),
    .busy            (rx_busy[5]),
    .credits_settled (credits_settled[5]),
    .credits_granted (credits_granted[5]),
    .credits_spent   (credits_spent[5])
  );

  // --------------------------------------------------------------------------
  // Bank writers and SRAMs
  // --------------------------------------------------------------------------

  // The own column path comes from scheduler output 0.
  assign bank_valid[4] = scheduler_valid;
  assign bank_first[4] = scheduler_first;
  assign bank_data[4]  = scheduler_data[0];

  // Row writers have no column header tables.
  /* verilator lint_off PINCONNECTEMPTY */
  teak_bank_writer #(
    .COLUMN (1'b0)
  ) u_row_writer0 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[0]),
    .word_first     (bank_first[0]),
    .word_data      (bank_data[0]),
    .word_ready     (bank_ready[0]),
    .force_half     (row_force_half),
    .release_half   (row_release),
    .force_close    (row_force[0]),
    .hold_drop      (1'b0),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[0]),
    .half_count     (half_count[0]),
    .half_header    (),
    .half_columns   (),
    .half_late      (),
    .write_select_n (write_select_n[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .drop_event     (drop_event[0]),
    .late_event     (late_event[0]),
    .busy           (writer_busy[0])
  );

  teak_sram_512x32 u_row_bank0 (
    .clk            (clk_half),
    .write_select_n (write_select_n[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .read_select_n  (read_select_n[0]),
    .read_address   (read_address[0]),
    .read_data      (read_data[0])
  );

  teak_bank_writer #(
    .COLUMN (1'b0)
  ) u_row_writer1 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[1]),
    .word_first     (bank_first[1]),
    .word_data      (bank_data[1]),
    .word_ready     (bank_ready[1]),
    .force_half     (row_force_half),
    .release_half   (row_release),
    .force_close    (row_force[1]),
    .hold_drop      (1'b0),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[1]),
    .half_count     (half_count[1]),
    .half_header    (),
    .half_columns   (),
    .half_late      (),
    .write_select_n (write_select_n[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .drop_event     (drop_event[1]),
    .late_event     (late_event[1]),
    .busy           (writer_busy[1])
  );

  teak_sram_512x32 u_row_bank1 (
    .clk            (clk_half),
    .write_select_n (write_select_n[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .read_select_n  (read_select_n[1]),
    .read_address   (read_address[1]),
    .read_data      (read_data[1])
  );

  teak_bank_writer #(
    .COLUMN (1'b0)
  ) u_row_writer2 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[2]),
    .word_first     (bank_first[2]),
    .word_data      (bank_data[2]),
    .word_ready     (bank_ready[2]),
    .force_half     (row_force_half),
    .release_half   (row_release),
    .force_close    (row_force[2]),
    .hold_drop      (1'b0),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[2]),
    .half_count     (half_count[2]),
    .half_header    (),
    .half_columns   (),
    .half_late      (),
    .write_select_n (write_select_n[2]),
    .write_address  (write_address[2]),
    .write_data     (write_data[2]),
    .drop_event     (drop_event[2]),
    .late_event     (late_event[2]),
    .busy           (writer_busy[2])
  );

  teak_sram_512x32 u_row_bank2 (
    .clk            (clk_half),
    .write_select_n (write_select_n[2]),
    .write_address  (write_address[2]),
    .write_data     (write_data[2]),
    .read_select_n  (read_select_n[2]),
    .read_address   (read_address[2]),
    .read_data      (read_data[2])
  );

  teak_bank_writer #(
    .COLUMN (1'b0)
  ) u_row_writer3 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[3]),
    .word_first     (bank_first[3]),
    .word_data      (bank_data[3]),
    .word_ready     (bank_ready[3]),
    .force_half     (row_force_half),
    .release_half   (row_release),
    .force_close    (row_force[3]),
    .hold_drop      (1'b0),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[3]),
    .half_count     (half_count[3]),
    .half_header    (),
    .half_columns   (),
    .half_late      (),
    .write_select_n (write_select_n[3]),
    .write_address  (write_address[3]),
    .write_data     (write_data[3]),
    .drop_event     (drop_event[3]),
    .late_event     (late_event[3]),
    .busy           (writer_busy[3])
  );

  teak_sram_512x32 u_row_bank3 (
    .clk            (clk_half),
    .write_select_n (write_select_n[3]),
    .write_address  (write_address[3]),
    .write_data     (write_data[3]),
    .read_select_n  (read_select_n[3]),
    .read_address   (read_address[3]),
    .read_data      (read_data[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  teak_bank_writer #(
    .COLUMN (1'b1)
  ) u_col_writer0 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[4]),
    .word_first     (bank_first[4]),
    .word_data      (bank_data[4]),
    .word_ready     (bank_ready[4]),
    .force_half     (col_force_half),
    .release_half   (col_release),
    .force_close    (col_force[0]),
    .hold_drop      (col_hold_drop[0]),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[4]),
    .half_count     (half_count[4]),
    .half_header    (half_header[0]),
    .half_columns   (half_columns[0]),
    .half_late      (half_late[0]),
    .write_select_n (write_select_n[4]),
    .write_address  (write_address[4]),
    .write_data     (write_data[4]),
    .drop_event     (drop_event[4]),
    .late_event     (late_event[4]),
    .busy           (writer_busy[4])
  );

  teak_sram_512x32 u_col_bank0 (
    .clk            (clk_half),
    .write_select_n (write_select_n[4]),
    .write_address  (write_address[4]),
    .write_data     (write_data[4]),
    .read_select_n  (read_select_n[4]),
    .read_address   (read_address[4]),
    .read_data      (read_data[4])
  );

  teak_bank_writer #(
    .COLUMN (1'b1)
  ) u_col_writer1 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[5]),
    .word_first     (bank_first[5]),
    .word_data      (bank_data[5]),
    .word_ready     (bank_ready[5]),
    .force_half     (col_force_half),
    .release_half   (col_release),
    .force_close    (col_force[1]),
    .hold_drop      (col_hold_drop[1]),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[5]),
    .half_count     (half_count[5]),
    .half_header    (half_header[1]),
    .half_columns   (half_columns[1]),
    .half_late      (half_late[1]),
    .write_select_n (write_select_n[5]),
    .write_address  (write_address[5]),
    .write_data     (write_data[5]),
    .drop_event     (drop_event[5]),
    .late_event     (late_event[5]),
    .busy           (writer_busy[5])
  );

  teak_sram_512x32 u_col_bank1 (
    .clk            (clk_half),
    .write_select_n (write_select_n[5]),
    .write_address  (write_address[5]),
    .write_data     (write_data[5]),
    .read_select_n  (read_select_n[5]),
    .read_address   (read_address[5]),
    .read_data      (read_data[5])
  );

  teak_bank_writer #(
    .COLUMN (1'b1)
  ) u_col_writer2 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[6]),
    .word_first     (bank_first[6]),
    .word_data      (bank_data[6]),
    .word_ready     (bank_ready[6]),
    .force_half     (col_force_half),
    .release_half   (col_release),
    .force_close    (col_force[2]),
    .hold_drop      (col_hold_drop[2]),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[6]),
    .half_count     (half_count[6]),
    .half_header    (half_header[2]),
    .half_columns   (half_columns[2]),
    .half_late      (half_late[2]),
    .write_select_n (write_select_n[6]),
    .write_address  (write_address[6]),
    .write_data     (write_data[6]),
    .drop_event     (drop_event[6]),
    .late_event     (late_event[6]),
    .busy           (writer_busy[6])
  );

  teak_sram_512x32 u_col_bank2 (
    .clk            (clk_half),
    .write_select_n (write_select_n[6]),
    .write_address  (write_address[6]),
    .write_data     (write_data[6]),
    .read_select_n  (read_select_n[6]),
    .read_address   (read_address[6]),
    .read_data      (read_data[6])
  );

  teak_bank_writer #(
    .COLUMN (1'b1)
  ) u_col_writer3 (
    .clk            (clk_half),
    .rst            (rst_half),
    .scan_en        (scan_en),
    .half_tick      (half_tick),
    .word_valid     (bank_valid[7]),
    .word_first     (bank_first[7]),
    .word_data      (bank_data[7]),
    .word_ready     (bank_ready[7]),
    .force_half     (col_force_half),
    .release_half   (col_release),
    .force_close    (col_force[3]),
    .hold_drop      (col_hold_drop[3]),
    .frame_load     (frame_load),
    .frame_value    (frame_value),
    .half_closed    (half_closed[7]),
    .half_count     (half_count[7]),
    .half_header    (half_header[3]),
    .half_columns   (half_columns[3]),
    .half_late      (half_late[3]),
    .write_select_n (write_select_n[7]),
    .write_address  (write_address[7]),
    .write_data     (write_data[7]),
    .drop_event     (drop_event[7]),
    .late_event     (late_event[7]),
    .busy           (writer_busy[7])
  );

  teak_sram_512x32 u_col_bank3 (
    .clk            (clk_half),
    .write_select_n (write_select_n[7]),
    .write_address  (write_address[7]),
    .write_data     (write_data[7]),
    .read_select_n  (read_select_n[7]),
    .read_address   (read_address[7]),
    .read_data      (read_data[7])
  );

  // --------------------------------------------------------------------------
  // Scheduler and packer
  // --------------------------------------------------------------------------

  teak_scheduler u_scheduler (
    .clk           (clk_half),
    .rst           (rst_half),
    .scan_en       (scan_en),
    .chip_pos      (chip_pos),
    .frame_load    (frame_load),
    .frame_value   (frame_value),
    .bank_closed   (half_closed[3:0]),
    .bank_count    (half_count[3:0]),
    .release_half  (row_release),
    .read_half     (row_read_half),
    .read_select_n (read_select_n[3:0]),
    .read_address  (read_address[3:0]),
    .read_data     (read_data[3:0]),
    .out_valid     (scheduler_valid),
    .out_first     (scheduler_first),
    .out_data      (scheduler_data),
    .own_ready     (bank_ready[4]),
    .link_space    (col_space),
    .link_down     (link_down[5:3]),
    .busy          (scheduler_busy)
  );

  teak_packer u_packer (
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst_half         (rst_half),
    .rst_quarter      (rst_quarter),
    .scan_en          (scan_en),
    .quarter_tick     (quarter_tick),
    .chip_pos         (chip_pos),
    .frame_load       (frame_load),
    .frame_value      (frame_value),
    .bank_closed      (half_closed[7:4]),
    .bank_count       (half_count[7:4]),
    .bank_header      (half_header),
    .bank_columns     (half_columns),
    .bank_late        (half_late),
    .release_half     (col_release),
    .read_half        (col_read_half),
    .read_select_n    (read_select_n[7:4]),
    .read_address     (read_address[7:4]),
    .read_data        (read_data[7:4]),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_more    (response_more),
    .response_take    (response_take),
    .frame_done       (frame_done),
    .next_frame       (next_frame),
    .busy             (packer_busy),
    .output_busy      (packer_output_busy),
    .bf_data          (bf_data),
    .bf_valid         (bf_valid)
  );

  // --------------------------------------------------------------------------
  // Credits and deadlines
  // --------------------------------------------------------------------------

  teak_credit_deadline u_credit_deadline (
    .clk_free       (clk_free),
    .clk_gated      (clk_gated),
    .rst            (rst_root),
    .scan_en        (scan_en),
    .row_tx_credit  (row_tx_credit),
    .col_tx_credit  (col_tx_credit),
    .flit_sent      (flit_sent),
    .flit_waiting   (flit_waiting),
    .credit_ok      (credit_ok),
    .credit_count   (credit_count),
    .link_timeout   (link_timeout),
    .link_disable   (link_disable),
    .link_down      (link_down),
    .col_ready      (bank_ready[7:4]),
    .col_spent      (credits_spent[5:3]),
    .col_hold_drop  (col_hold_drop),
    .row_deadline   (row_deadline),
    .col_deadline   (col_deadline),
    .row_read_half  (row_read_half),
    .col_read_half  (col_read_half),
    .row_force_half (row_force_half),
    .col_force_half (col_force_half),
    .row_closed     (half_closed[3:0]),
    .col_closed     (half_closed[7:4]),
    .row_force      (row_force),
    .col_force      (col_force)
  );

  // --------------------------------------------------------------------------
  // Configuration and idle
  // --------------------------------------------------------------------------

  teak_config u_config (
    .clk              (clk_gated),
    .rst              (rst_root),
    .scan_en          (scan_en),
    .half_tick        (half_tick),
    .quarter_tick     (quarter_tick),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .err_unknown      (err_unknown),
    .drop_event       (drop_event),
    .late_event       (late_event),
    .frame_done       (frame_done),
    .writer_busy      (writer_busy),
    .scheduler_busy   (scheduler_busy),
    .packer_busy      (packer_busy),
    .credits_granted  (credits_granted),
    .link_down        (link_down),
    .credit_count     (credit_count),
    .next_frame       (next_frame),
    .chip_pos         (chip_pos),
    .link_disable     (link_disable),
    .link_timeout     (link_timeout),
    .row_deadline     (row_deadline),
    .col_deadline     (col_deadline),
    .idle_count       (idle_count),
    .frame_load       (frame_load),
    .frame_value      (frame_value),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_more    (response_more),
    .response_take    (response_take),
    .busy             (config_busy)
  );

  assign port_valid = {rx_activity, ingress_activity};

  teak_idle u_idle (
    .clk              (clk_free),
    .rst              (rst_root),
    .scan_en          (scan_en),
    .idle_count       (idle_count),
    .ingress_activity (ingress_activity),
    .link_activity    (rx_activity),
    .ingress_busy     (ingress_busy),
    .splitter_busy    (splitter_busy),
    .tx_busy          (tx_busy),
    .rx_busy          (rx_busy),
    .flit_sent        (flit_sent),
    .credits_settled  (credits_settled),
    .writer_busy      (writer_busy),
    .scheduler_busy   (scheduler_busy),
    .packer_busy      (packer_output_busy),
    .config_busy      (config_busy),
    .idle_stop        (idle_stop)
  );

endmodule
