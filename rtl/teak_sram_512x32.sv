// ----------------------------------------------------------------------------
// teak_sram_512x32.sv    Bank SRAM, port 0 writes, port 1 reads
// ----------------------------------------------------------------------------

module teak_sram_512x32 (
  input  logic        clk,
  input  logic        write_select_n,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 is write only, so its read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
