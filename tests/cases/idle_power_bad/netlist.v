// ----------------------------------------------------------------------------
// netlist.v    one flop and an inverter on a free clock
// ----------------------------------------------------------------------------

module idle_power_bad (clk, d, q);
  input clk;
  input d;
  output q;

  wire d_inverted;

  sky130_fd_sc_hd__inv_2 invert (.A(d), .Y(d_inverted));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(d_inverted), .Q(q));
endmodule
