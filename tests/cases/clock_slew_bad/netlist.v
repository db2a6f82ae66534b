// ----------------------------------------------------------------------------
// netlist.v    a clock gate behind a weak, heavily loaded buffer
// ----------------------------------------------------------------------------

module clock_slew_bad (clk_root, enable, d, q);
  input clk_root;
  input enable;
  input d;
  output q;

  wire weak_clk;
  wire gated_clk;
  wire leaf_clk;
  wire first_q;

  sky130_fd_sc_hd__clkbuf_1 weak (.A(clk_root), .X(weak_clk));
  sky130_fd_sc_hd__sdlclkp_4 gate (.CLK(weak_clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sky130_fd_sc_hd__clkbuf_16 leaf (.A(gated_clk), .X(leaf_clk));

  sky130_fd_sc_hd__dfxtp_1 first (.CLK(leaf_clk), .D(d), .Q(first_q));
  sky130_fd_sc_hd__dfxtp_1 second (.CLK(leaf_clk), .D(first_q), .Q(q));
endmodule
