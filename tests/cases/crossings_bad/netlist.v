// ----------------------------------------------------------------------------
// netlist.v    two clocks with a cut and a slow crossing
// ----------------------------------------------------------------------------

module crossings_bad (clk_root, clk_half, d, q);
  input clk_root;
  input clk_half;
  input d;
  output q;

  wire root_q;
  wire half_q;
  wire slow_1;
  wire slow_2;

  sky130_fd_sc_hd__dfxtp_1 root_launch (.CLK(clk_root), .D(d), .Q(root_q));
  sky130_fd_sc_hd__dfxtp_1 half_capture (.CLK(clk_half), .D(root_q), .Q(half_q));
  sky130_fd_sc_hd__buf_1 slow_stage1 (.A(half_q), .X(slow_1));
  sky130_fd_sc_hd__buf_1 slow_stage2 (.A(slow_1), .X(slow_2));
  sky130_fd_sc_hd__dfxtp_1 root_capture (.CLK(clk_root), .D(slow_2), .Q(q));
endmodule
