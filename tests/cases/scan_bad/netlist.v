// ----------------------------------------------------------------------------
// netlist.v    three scan chains, two of them broken
// ----------------------------------------------------------------------------

module scan_bad (scan_clk, test_mode, scan_en, scan_in, scan_out, d);
  input scan_clk;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d;

  wire tied_high;
  wire tied_low;
  wire chain0_mid;
  wire chain1_mid;
  wire chain2_mid;
  wire spare_q;

  sky130_fd_sc_hd__conb_1 tie (.HI(tied_high), .LO(tied_low));

  // Chain 0 is whole.
  sky130_fd_sc_hd__sdfxtp_1 chain0_first (.CLK(scan_clk), .D(d), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_mid));
  sky130_fd_sc_hd__sdfxtp_1 chain0_last (.CLK(scan_clk), .D(d), .SCD(chain0_mid), .SCE(scan_en), .Q(scan_out[0]));

  // Chain 1 is cut: its last flop shifts in a tie instead of the first.
  sky130_fd_sc_hd__sdfxtp_1 chain1_first (.CLK(scan_clk), .D(d), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_mid));
  sky130_fd_sc_hd__sdfxtp_1 chain1_last (.CLK(scan_clk), .D(d), .SCD(tied_low), .SCE(scan_en), .Q(scan_out[1]));

  // Chain 2 is stitched, but its last flop has no clock.
  sky130_fd_sc_hd__sdfxtp_1 chain2_first (.CLK(scan_clk), .D(d), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_mid));
  sky130_fd_sc_hd__sdfxtp_1 chain2_last (.CLK(tied_low), .D(d), .SCD(chain2_mid), .SCE(scan_en), .Q(scan_out[2]));

  // A flop on no chain
  sky130_fd_sc_hd__sdfxtp_1 spare (.CLK(scan_clk), .D(d), .SCD(tied_low), .SCE(scan_en), .Q(spare_q));
endmodule
