// ----------------------------------------------------------------------------
// netlist.v    a clk_root branch behind six delay cells
// ----------------------------------------------------------------------------

module clocks_bad (clk_root, clk_half, d, q);
  input clk_root;
  input clk_half;
  input d;
  output q;

  wire [5:0] delayed;
  wire early_q;
  wire late_q;

  sky130_fd_sc_hd__dlygate4sd3_1 delay0 (.A(clk_root), .X(delayed[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay1 (.A(delayed[0]), .X(delayed[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay2 (.A(delayed[1]), .X(delayed[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay3 (.A(delayed[2]), .X(delayed[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay4 (.A(delayed[3]), .X(delayed[4]));
  sky130_fd_sc_hd__dlygate4sd3_1 delay5 (.A(delayed[4]), .X(delayed[5]));

  sky130_fd_sc_hd__dfxtp_1 early_root (.CLK(clk_root), .D(d), .Q(early_q));
  sky130_fd_sc_hd__dfxtp_1 late_root (.CLK(delayed[5]), .D(early_q), .Q(late_q));
  sky130_fd_sc_hd__dfxtp_1 half_capture (.CLK(clk_half), .D(late_q), .Q(q));
endmodule
