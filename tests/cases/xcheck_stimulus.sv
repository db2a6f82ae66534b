// ----------------------------------------------------------------------------
// xcheck_stimulus.sv    reset and short traffic for the X check
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef XCHECK_RESET_NS
`define XCHECK_RESET_NS 40.0
`endif

module xcheck_tb;

  localparam real PERIOD_NS   = 13.333;
  localparam int  SETTLE      = 12;
  localparam int  FRAME_WORDS = 1024;
  localparam int  CREDITS     = 32;

  logic         clk_root = 0;
  logic         rst_n    = 1;
  logic [31:0]  in_data  = 0;
  logic         in_valid = 0;
  logic [2:0]   row_tx_credit = 0;
  logic [2:0]   col_tx_credit = 0;

  logic         in_ready;
  logic [7:0]   scan_out;
  logic [2:0]   row_rx_credit;
  logic [47:0]  row_tx_data;
  logic [2:0]   row_tx_valid;
  logic [2:0]   col_rx_credit;
  logic [47:0]  col_tx_data;
  logic [2:0]   col_tx_valid;
  logic [127:0] bf_data;
  logic         bf_valid;
  logic         bf_clk;

  always #(PERIOD_NS / 2) clk_root = ~clk_root;

  teak_ct dut (
    .clk_root      (clk_root),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .row_rx_data   (48'd0),
    .row_rx_valid  (3'd0),
    .row_rx_credit (row_rx_credit),
    .row_tx_data   (row_tx_data),
    .row_tx_valid  (row_tx_valid),
    .row_tx_credit (row_tx_credit),
    .col_rx_data   (48'd0),
    .col_rx_valid  (3'd0),
    .col_rx_credit (col_rx_credit),
    .col_tx_data   (col_tx_data),
    .col_tx_valid  (col_tx_valid),
    .col_tx_credit (col_tx_credit),
    .bf_data       (bf_data),
    .bf_valid      (bf_valid),
    .bf_clk        (bf_clk)
  );

  // ==========================================================================
  //  Control outputs
  // ==========================================================================
  logic [14:0] control;
  assign control = {in_ready, row_rx_credit, col_rx_credit, row_tx_valid, col_tx_valid, bf_valid, bf_clk};

  string names [15] = '{"in_ready", "row_rx_credit[2]", "row_rx_credit[1]", "row_rx_credit[0]",
                        "col_rx_credit[2]", "col_rx_credit[1]", "col_rx_credit[0]",
                        "row_tx_valid[2]", "row_tx_valid[1]", "row_tx_valid[0]",
                        "col_tx_valid[2]", "col_tx_valid[1]", "col_tx_valid[0]",
                        "bf_valid", "bf_clk"};

  bit checking = 0;
  int cycles   = 0;
  int unknown  = 0;
  int active [15];

  // Sampled mid-cycle, away from every clk_root edge
  always @(negedge clk_root) begin
    if (checking) begin
      cycles++;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        logic value;
        value = control[14 - bit_index];
        if ($isunknown(value)) begin
          unknown++;
          if (unknown <= 20)
            $display("XCHECK unknown %0.3f %s %b", $realtime, names[bit_index], value);
        end else if (value) begin
          active[bit_index]++;
        end
      end
    end
  end

  // ==========================================================================
  //  Stimulus
  // ==========================================================================
  task automatic send(logic [31:0] word);
    in_data  <= word;
    in_valid <= 1;
    do @(posedge clk_root); while (!in_ready);
    in_valid <= 0;
  endtask

  task automatic send_quad(logic [31:0] first, logic [31:0] second);
    send(first);
    send(second);
    send(32'd0);
    send(32'd0);
  endtask

  initial begin
    // Every register starts unknown and runs a few cycles before reset.
    repeat (4) @(posedge clk_root);
    #3.1;
    if (`XCHECK_RESET_NS > 0) begin
      rst_n = 0;
      #(`XCHECK_RESET_NS);
      rst_n = 1;
    end
    repeat (SETTLE) @(posedge clk_root);
    checking = 1;

    // Neighbours' initial credits
    fork
      begin
        repeat (80) @(posedge clk_root);
        repeat (CREDITS) begin
          row_tx_credit <= 3'b111;
          col_tx_credit <= 3'b111;
          @(posedge clk_root);
        end
        row_tx_credit <= 0;
        col_tx_credit <= 0;
      end
    join_none

    send_quad({4'h2, 20'h0, 8'h07}, 32'd32);
    send_quad({4'h3, 20'h0, 8'h00}, 32'd0);
    send_quad({4'h1, 12'h000, 16'd0}, 32'd0);
    for (int word = 0; word < FRAME_WORDS; word++)
      send(32'h1000_0000 + word);

    repeat (600) @(posedge clk_root);
    $display("XCHECK cycles %0d unknown %0d", cycles, unknown);
    foreach (active[bit_index])
      $display("XCHECK high %s %0d", names[bit_index], active[bit_index]);
    $display("XCHECK end");
    $finish;
  end

endmodule
