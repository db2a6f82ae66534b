// ----------------------------------------------------------------------------
// netlist.v    four flops, one behind a live clock gate
// ----------------------------------------------------------------------------

module gating_bad (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [3:0] q;

  wire clk_buffered;
  wire clk_gated;
  wire clk_free;
  wire tied_high;
  wire tied_low;

  sky130_fd_sc_hd__conb_1 tie (.HI(tied_high), .LO(tied_low));
  sky130_fd_sc_hd__clkbuf_4 root_buffer (.A(clk), .X(clk_buffered));
  sky130_fd_sc_hd__sdlclkp_4 live_gate (.CLK(clk_buffered), .GATE(enable), .SCE(tied_low), .GCLK(clk_gated));
  sky130_fd_sc_hd__sdlclkp_4 free_gate (.CLK(clk_buffered), .GATE(tied_high), .SCE(tied_low), .GCLK(clk_free));

  sky130_fd_sc_hd__dfxtp_1 behind_live (.CLK(clk_gated), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 behind_free (.CLK(clk_free), .D(d), .Q(q[1]));
  sky130_fd_sc_hd__sdfxtp_1 buffered (.CLK(clk_buffered), .D(d), .SCD(d), .SCE(tied_low), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 direct (.CLK(clk), .D(d), .Q(q[3]));
endmodule
