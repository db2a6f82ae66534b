// ----------------------------------------------------------------------------
// teak_ct.sv    block whose control registers ignore rst_n
// ----------------------------------------------------------------------------

module teak_ct (
  input  logic         clk_root,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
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

  logic [14:0] control;

  always_ff @(posedge clk_root)
    control <= control;

  assign {in_ready, row_rx_credit, col_rx_credit, row_tx_valid, col_tx_valid, bf_valid, bf_clk} = control;
  assign scan_out    = '0;
  assign row_tx_data = '0;
  assign col_tx_data = '0;
  assign bf_data     = '0;

endmodule
