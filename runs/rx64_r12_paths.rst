.. ===========================================================================
.. rx64_r12_paths.rst  Worst setup and hold paths of release 1.2
.. ===========================================================================

=================================================
Worst setup and hold paths of run rx64-r12
=================================================

The paths below are copied from sign-off's timing reports of run rx64-r12
(``build/signoff/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
``make signoff RUN=rx64-r12``), the worst of the three corners for each mode
and check, on sign-off's extraction with 5% OCV.

1. Func setup, worst at ss_100C_1v60: slack 0.9746 ns
-----------------------------------------------------

::

    Startpoint: scan_in[7] (input port clocked by clk_root)
    Endpoint: u_packer/bf_data[62]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_quarter)
    Path Group: clk_quarter
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                 39.9990   39.9990   clock clk_root (rise edge)
                                  0.0000   39.9990   clock source latency
         2    8.3281    0.0630    0.0395    0.0395 ^ clk_root (in)
         5   28.8906    0.2605    0.4653    0.5048 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   85.1817    0.4052    0.6641    1.1690 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  129.9726    0.2184    0.4507    1.6197 ^ clk_gated_root9132/X (sky130_fd_sc_hd__buf_16)
         1  112.6152    0.1924    0.3331    1.9528 ^ clk_gated_line17_18999/X (sky130_fd_sc_hd__buf_16)
         1  139.0656    0.2267    0.4011    2.3539 ^ clk_gated_line17_28998/X (sky130_fd_sc_hd__buf_16)
         1  128.1531    0.2145    0.4484    2.8023 ^ clk_gated_line17_38997/X (sky130_fd_sc_hd__buf_16)
         1   82.8477    0.1477    0.3969    3.1993 ^ clk_gated_line17_48996/X (sky130_fd_sc_hd__buf_16)
        10  127.1756    0.2135    0.3897    3.5890 ^ clk_gated_line17_end8995/X (sky130_fd_sc_hd__buf_16)
         1   64.8528    0.3208    0.5872    4.1762 ^ u_row_rx1/gen_entry[37].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         2   36.7400    0.0871    0.3308    4.5070 ^ u_row_rx1/leaf7408296/X (sky130_fd_sc_hd__buf_16)
         1    2.7928    0.0470    0.1845    4.6915 ^ u_row_rx1/leaf_delay72410019/X (sky130_fd_sc_hd__clkbuf_2)
         1    9.5454    0.0977    0.2096    4.9011 ^ u_row_rx1/leaf_delay72310018/X (sky130_fd_sc_hd__clkbuf_2)
        11   89.4776    0.1613    0.3311    5.2322 ^ u_row_rx1/leaf7388294/X (sky130_fd_sc_hd__clkbuf_16)
                        0.1617    0.0057    5.2379 ^ u_row_rx1/gen_entry[37].stored[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  6.6670   51.9039 v input external delay
         1    3.4842    0.0415    0.0167   51.9206 v scan_in[7] (in)
         1    5.4801    0.1331    1.2078   53.1284 v hold12519/X (sky130_fd_sc_hd__dlygate4sd3_1)
         1   44.4579    0.0902    0.2991   53.4275 v input205/X (sky130_fd_sc_hd__buf_6)
         1   47.6103    0.0948    0.2936   53.7212 v u_packer/wire6709/X (sky130_fd_sc_hd__buf_6)
         1   51.2089    0.0724    0.2869   54.0081 v u_packer/wire3975/X (sky130_fd_sc_hd__buf_16)
         1   25.2334    0.0669    0.2614   54.2694 v u_packer/wire6567/X (sky130_fd_sc_hd__buf_6)
         1   32.9863    0.0743    0.2595   54.5290 v u_packer/wire6566/X (sky130_fd_sc_hd__buf_6)
         1   49.2722    0.0975    0.2828   54.8117 v u_packer/repeater7181/X (sky130_fd_sc_hd__buf_6)
                        0.1022    0.0173   54.8291 v u_packer/bf_data[62]$_SDFF_PP0_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           54.8291   data arrival time

                                 53.3320   53.3320   clock clk_quarter (rise edge)
                                  0.0000   53.3320   clock source latency
         2    8.3281    0.0630    0.0358   53.3678 ^ clk_root (in)
         5   28.8906    0.2571    0.4210   53.7887 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         2   27.3896    0.1606    0.4244   54.2131 ^ u_clocks/u_gate_quarter/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         1  123.2014    0.1894    0.2610   54.4742 ^ u_packer/u_gate_output/clk_quarter_line2_19291/X (sky130_fd_sc_hd__buf_16)
         1  121.7017    0.2039    0.4139   54.8881 ^ u_packer/u_gate_output/clk_quarter_line2_29290/X (sky130_fd_sc_hd__buf_16)
         1  128.3918    0.2126    0.3830   55.2710 ^ u_packer/u_gate_output/clk_quarter_line2_39289/X (sky130_fd_sc_hd__buf_16)
         1  104.3717    0.1749    0.3704   55.6415 ^ u_packer/u_gate_output/clk_quarter_line2_49288/X (sky130_fd_sc_hd__buf_16)
         2   20.0240    0.1326    0.4519   56.0934 ^ u_packer/u_gate_output/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         1    4.8150    0.0619    0.1994   56.2928 ^ u_packer/leaf_delay128810583/X (sky130_fd_sc_hd__clkbuf_2)
         1   14.6486    0.1521    0.8959   57.1887 ^ u_packer/leaf_delay128710582/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
         1   47.5595    0.1018    0.2271   57.4158 ^ u_packer/leaf5858141/X (sky130_fd_sc_hd__buf_16)
         6   98.6385    0.1724    0.2725   57.6884 ^ u_packer/leaf5818137/X (sky130_fd_sc_hd__buf_16)
        11   30.6638    0.0814    0.2771   57.9655 ^ u_packer/leaf5708126/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0814    0.0017   57.9672 ^ u_packer/bf_data[62]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -1.6000   56.3672   clock uncertainty
                                  0.0000   56.3672   clock reconvergence pessimism
                                 -0.5635   55.8037   library setup time
                                           55.8037   data required time
    -------------------------------------------------------------------------------------
                                           55.8037   data required time
                                          -54.8291   data arrival time
    -------------------------------------------------------------------------------------
                                            0.9746   slack (MET)

2. Func hold, worst at ff_n40C_1v95: slack 0.0104 ns
----------------------------------------------------

::

    Startpoint: u_col_rx1/gen_entry[56].stored[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_root)
    Endpoint: u_col_rx1/write_index[3]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_root)
    Path Group: clk_root
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_root (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.5580    0.0254    0.0136    0.0136 ^ clk_root (in)
         5   29.4150    0.1195    0.1493    0.1630 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   84.6142    0.1879    0.2081    0.3711 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  125.5581    0.1126    0.1419    0.5130 ^ clk_gated_root9132/X (sky130_fd_sc_hd__buf_16)
         1  118.8947    0.0956    0.1104    0.6234 ^ clk_gated_line14_18985/X (sky130_fd_sc_hd__buf_16)
         1  117.5517    0.0970    0.1525    0.7760 ^ clk_gated_line14_28984/X (sky130_fd_sc_hd__buf_16)
         1  106.0468    0.0911    0.1543    0.9302 ^ clk_gated_line14_38983/X (sky130_fd_sc_hd__buf_16)
         9  118.0536    0.1063    0.1639    1.0941 ^ clk_gated_line14_end8982/X (sky130_fd_sc_hd__buf_16)
        11   45.2222    0.0494    0.1261    1.2202 ^ u_col_rx1/clk_gated_leaf13228906/X (sky130_fd_sc_hd__clkbuf_16)
         1    2.8014    0.0205    0.0618    1.2820 ^ u_col_rx1/gen_entry[56].u_gate/leaf_delay165910954/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.7019    0.0200    0.0524    1.3345 ^ u_col_rx1/gen_entry[56].u_gate/leaf_delay95510250/X (sky130_fd_sc_hd__clkbuf_2)
         1    4.8126    0.0277    0.0587    1.3932 ^ u_col_rx1/gen_entry[56].u_gate/leaf_delay95410249/X (sky130_fd_sc_hd__clkbuf_2)
         2   58.8422    0.1342    0.1565    1.5496 ^ u_col_rx1/gen_entry[56].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         8   47.6436    0.0516    0.1247    1.6743 ^ u_col_rx1/leaf2017757/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0516    0.0017    1.6760 ^ u_col_rx1/gen_entry[56].stored[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2   10.5151    0.0803    0.2173    1.8934 ^ u_col_rx1/gen_entry[56].stored[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0803    0.0003    1.8937 ^ u_col_rx1/write_index[3]$_SDFFE_PP0P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.8937   data arrival time

                                  0.0000    0.0000   clock clk_root (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.5580    0.0254    0.0151    0.0151 ^ clk_root (in)
         5   29.4150    0.1197    0.1650    0.1801 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   84.6142    0.1879    0.2301    0.4102 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  125.5581    0.1126    0.1568    0.5670 ^ clk_gated_root9132/X (sky130_fd_sc_hd__buf_16)
         1  113.6798    0.0912    0.1181    0.6851 ^ u_col_rx1/clk_gated_line16_18994/X (sky130_fd_sc_hd__buf_16)
         1  121.2341    0.1037    0.1726    0.8577 ^ u_col_rx1/clk_gated_line16_28993/X (sky130_fd_sc_hd__buf_16)
         1  115.1211    0.0975    0.1672    1.0249 ^ u_col_rx1/clk_gated_line16_38992/X (sky130_fd_sc_hd__buf_16)
         1   96.5845    0.0865    0.1641    1.1890 ^ u_col_rx1/clk_gated_line16_48991/X (sky130_fd_sc_hd__buf_16)
         9   88.0406    0.0828    0.1545    1.3434 ^ u_col_rx1/clk_gated_line16_end8990/X (sky130_fd_sc_hd__buf_16)
         1    3.3800    0.0236    0.0833    1.4267 ^ u_col_rx1/leaf_delay155810853/X (sky130_fd_sc_hd__clkbuf_2)
         1    3.1041    0.0215    0.0602    1.4869 ^ u_col_rx1/leaf_delay78710082/X (sky130_fd_sc_hd__clkbuf_2)
         1    8.5783    0.0452    0.3523    1.8392 ^ u_col_rx1/leaf_delay78610081/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
        13   49.4613    0.0519    0.1110    1.9502 ^ u_col_rx1/clk_gated_leaf12938877/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0522    0.0033    1.9535 ^ u_col_rx1/write_index[3]$_SDFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    2.0035   clock uncertainty
                                 -0.0540    1.9495   clock reconvergence pessimism
                                 -0.0662    1.8833   library hold time
                                            1.8833   data required time
    -------------------------------------------------------------------------------------
                                            1.8833   data required time
                                           -1.8937   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0104   slack (MET)

3. Shift setup, worst at ss_100C_1v60: slack 5.5349 ns
------------------------------------------------------

::

    Startpoint: rst_n (input port clocked by scan_clk)
    Endpoint: u_clocks/u_gate_bf/u_cell
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 v input external delay
         1    3.9919    0.0426    0.0187    0.0187 v rst_n (in)
         2   27.8369    0.0912    0.2935    0.3122 v input197/X (sky130_fd_sc_hd__buf_4)
         1   10.5041    0.1299    0.4139    0.7261 v u_clocks/_38_/X (sky130_fd_sc_hd__and2_1)
                        0.1299    0.0008    0.7269 v u_clocks/u_gate_bf/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                            0.7269   data arrival time

                                  6.6670    6.6670   max_delay
                                 -0.4052    6.2618   library setup time
                                            6.2618   data required time
    -------------------------------------------------------------------------------------
                                            6.2618   data required time
                                           -0.7269   data arrival time
    -------------------------------------------------------------------------------------
                                            5.5349   slack (MET)

4. Shift hold, worst at ff_n40C_1v95: slack 0.0104 ns
-----------------------------------------------------

::

    Startpoint: u_col_rx1/gen_entry[56].stored[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_col_rx1/write_index[3]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.8252    0.0276    0.0154    0.0154 ^ scan_clk (in)
         5   29.4150    0.1195    0.1503    0.1658 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   84.6142    0.1879    0.2081    0.3739 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  125.5581    0.1126    0.1419    0.5158 ^ clk_gated_root9132/X (sky130_fd_sc_hd__buf_16)
         1  118.8947    0.0956    0.1104    0.6263 ^ clk_gated_line14_18985/X (sky130_fd_sc_hd__buf_16)
         1  117.5517    0.0970    0.1525    0.7788 ^ clk_gated_line14_28984/X (sky130_fd_sc_hd__buf_16)
         1  106.0468    0.0911    0.1543    0.9330 ^ clk_gated_line14_38983/X (sky130_fd_sc_hd__buf_16)
         9  118.0536    0.1063    0.1639    1.0969 ^ clk_gated_line14_end8982/X (sky130_fd_sc_hd__buf_16)
        11   45.2222    0.0494    0.1261    1.2231 ^ u_col_rx1/clk_gated_leaf13228906/X (sky130_fd_sc_hd__clkbuf_16)
         1    2.8014    0.0205    0.0618    1.2848 ^ u_col_rx1/gen_entry[56].u_gate/leaf_delay165910954/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.7019    0.0200    0.0524    1.3373 ^ u_col_rx1/gen_entry[56].u_gate/leaf_delay95510250/X (sky130_fd_sc_hd__clkbuf_2)
         1    4.8126    0.0277    0.0587    1.3960 ^ u_col_rx1/gen_entry[56].u_gate/leaf_delay95410249/X (sky130_fd_sc_hd__clkbuf_2)
         2   58.8422    0.1342    0.1565    1.5524 ^ u_col_rx1/gen_entry[56].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         8   47.6436    0.0516    0.1247    1.6771 ^ u_col_rx1/leaf2017757/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0516    0.0017    1.6788 ^ u_col_rx1/gen_entry[56].stored[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2   10.5151    0.0803    0.2173    1.8962 ^ u_col_rx1/gen_entry[56].stored[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0803    0.0003    1.8965 ^ u_col_rx1/write_index[3]$_SDFFE_PP0P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.8965   data arrival time

                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.8252    0.0276    0.0171    0.0171 ^ scan_clk (in)
         5   29.4150    0.1197    0.1662    0.1832 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   84.6142    0.1879    0.2301    0.4133 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  125.5581    0.1126    0.1568    0.5701 ^ clk_gated_root9132/X (sky130_fd_sc_hd__buf_16)
         1  113.6798    0.0912    0.1181    0.6882 ^ u_col_rx1/clk_gated_line16_18994/X (sky130_fd_sc_hd__buf_16)
         1  121.2341    0.1037    0.1726    0.8608 ^ u_col_rx1/clk_gated_line16_28993/X (sky130_fd_sc_hd__buf_16)
         1  115.1211    0.0975    0.1672    1.0280 ^ u_col_rx1/clk_gated_line16_38992/X (sky130_fd_sc_hd__buf_16)
         1   96.5845    0.0865    0.1641    1.1921 ^ u_col_rx1/clk_gated_line16_48991/X (sky130_fd_sc_hd__buf_16)
         9   88.0406    0.0828    0.1545    1.3465 ^ u_col_rx1/clk_gated_line16_end8990/X (sky130_fd_sc_hd__buf_16)
         1    3.3800    0.0236    0.0833    1.4298 ^ u_col_rx1/leaf_delay155810853/X (sky130_fd_sc_hd__clkbuf_2)
         1    3.1041    0.0215    0.0602    1.4900 ^ u_col_rx1/leaf_delay78710082/X (sky130_fd_sc_hd__clkbuf_2)
         1    8.5783    0.0452    0.3523    1.8423 ^ u_col_rx1/leaf_delay78610081/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
        13   49.4613    0.0519    0.1110    1.9533 ^ u_col_rx1/clk_gated_leaf12938877/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0522    0.0033    1.9566 ^ u_col_rx1/write_index[3]$_SDFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    2.0066   clock uncertainty
                                 -0.0543    1.9523   clock reconvergence pessimism
                                 -0.0662    1.8862   library hold time
                                            1.8862   data required time
    -------------------------------------------------------------------------------------
                                            1.8862   data required time
                                           -1.8965   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0104   slack (MET)

