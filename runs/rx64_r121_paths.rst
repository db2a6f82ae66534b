.. ===========================================================================
.. rx64_r121_paths.rst  Worst setup and hold paths of release 1.2.1
.. ===========================================================================

===========================================
Worst setup and hold paths of run rx64-r121
===========================================

The paths below are copied from sign-off's timing reports of run rx64-r121
(``build/signoff/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
``make signoff RUN=rx64-r121`` at commit 40d127a), the worst of the three
corners for each mode and check, on sign-off's extraction with 5% OCV.

1. Func setup, worst at ss_100C_1v60: slack 0.8980 ns
-----------------------------------------------------

::

    Startpoint: scan_in[6] (input port clocked by clk_root)
    Endpoint: u_packer/read_address[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_half)
    Path Group: clk_half
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                 13.3330   13.3330   clock clk_root (rise edge)
                                  0.0000   13.3330   clock source latency
         2    8.3318    0.0630    0.0395    0.0395 ^ clk_root (in)
         5   28.9148    0.2607    0.4654    0.5050 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   86.0068    0.4062    0.6673    1.1723 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  131.0676    0.2198    0.4515    1.6238 ^ clk_gated_root9134/X (sky130_fd_sc_hd__buf_16)
         1  158.5359    0.2398    0.3462    1.9700 ^ clk_gated_line14_18987/X (sky130_fd_sc_hd__buf_16)
         1  137.3105    0.2185    0.4981    2.4681 ^ clk_gated_line14_28986/X (sky130_fd_sc_hd__buf_16)
         1  133.2526    0.2184    0.4788    2.9469 ^ clk_gated_line14_38985/X (sky130_fd_sc_hd__buf_16)
         9  133.3253    0.2229    0.4800    3.4270 ^ clk_gated_line14_end8984/X (sky130_fd_sc_hd__buf_16)
        11   50.1978    0.1074    0.3700    3.7970 ^ u_col_rx1/clk_gated_leaf13248908/X (sky130_fd_sc_hd__clkbuf_16)
         1    3.3649    0.0511    0.1980    3.9949 ^ u_col_rx1/gen_entry[59].u_gate/leaf_delay165910956/X (sky130_fd_sc_hd__clkbuf_2)
         1    4.8104    0.0617    0.1810    4.1759 ^ u_col_rx1/gen_entry[59].u_gate/leaf_delay94910246/X (sky130_fd_sc_hd__clkbuf_2)
         1    4.6065    0.0602    0.1845    4.3604 ^ u_col_rx1/gen_entry[59].u_gate/leaf_delay94810245/X (sky130_fd_sc_hd__clkbuf_2)
         2   58.1977    0.2902    0.4964    4.8568 ^ u_col_rx1/gen_entry[59].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         8   51.6591    0.1104    0.3884    5.2452 ^ u_col_rx1/leaf2087764/X (sky130_fd_sc_hd__clkbuf_16)
                        0.1107    0.0050    5.2502 ^ u_col_rx1/gen_entry[59].stored[15]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  6.6670   25.2502 v input external delay
         1    3.3501    0.0412    0.0162   25.2663 v scan_in[6] (in)
         1    2.1856    0.1010    1.1557   26.4220 v hold13136/X (sky130_fd_sc_hd__dlygate4sd3_1)
         1    5.5132    0.1337    1.2366   27.6586 v hold12265/X (sky130_fd_sc_hd__dlygate4sd3_1)
         1   54.5135    0.1042    0.3090   27.9676 v input204/X (sky130_fd_sc_hd__buf_6)
         1   46.6952    0.0722    0.2929   28.2606 v u_packer/wire3976/X (sky130_fd_sc_hd__buf_16)
         1   35.0349    0.0774    0.2722   28.5328 v u_packer/wire6565/X (sky130_fd_sc_hd__buf_6)
         1   37.8295    0.0809    0.2748   28.8076 v u_packer/wire6564/X (sky130_fd_sc_hd__buf_6)
         1   34.3870    0.0763    0.2759   29.0835 v u_packer/repeater6901/X (sky130_fd_sc_hd__buf_6)
                        0.0781    0.0095   29.0929 v u_packer/read_address[0]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_4)
                                           29.0929   data arrival time

                                 26.6660   26.6660   clock clk_half (rise edge)
                                  0.0000   26.6660   clock source latency
         2    8.3318    0.0630    0.0358   26.7018 ^ clk_root (in)
         5   28.9148    0.2573    0.4211   27.1229 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         4   53.0710    0.2687    0.5051   27.6280 ^ u_clocks/u_gate_half/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        13  120.6720    0.2047    0.3472   27.9752 ^ clk_half_root9284/X (sky130_fd_sc_hd__buf_16)
         1   95.6341    0.1632    0.2745   28.2497 ^ u_packer/u_gate_address/clk_half_line26_19274/X (sky130_fd_sc_hd__buf_16)
         1  148.5785    0.2391    0.3517   28.6014 ^ u_packer/u_gate_address/clk_half_line26_29273/X (sky130_fd_sc_hd__buf_16)
         1  110.5619    0.1907    0.4257   29.0271 ^ u_packer/u_gate_address/clk_half_line26_39272/X (sky130_fd_sc_hd__buf_16)
         1   14.8018    0.1102    0.4221   29.4492 ^ u_packer/u_gate_address/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         4   27.3704    0.0726    0.1913   29.6405 ^ u_packer/leaf5458101/X (sky130_fd_sc_hd__buf_16)
         1    3.9620    0.0554    0.1675   29.8080 ^ u_packer/leaf_delay169310990/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.5165    0.0450    0.1496   29.9575 ^ u_packer/leaf_delay105510352/X (sky130_fd_sc_hd__clkbuf_2)
         1   15.3308    0.1431    0.2217   30.1792 ^ u_packer/leaf_delay105410351/X (sky130_fd_sc_hd__clkbuf_2)
         1   56.0700    0.1116    0.2357   30.4149 ^ u_packer/leaf5398095/X (sky130_fd_sc_hd__buf_16)
         1  111.5438    0.1812    0.2451   30.6600 ^ u_packer/leaf5388094/X (sky130_fd_sc_hd__buf_16)
         1   91.1962    0.1579    0.3551   31.0151 ^ u_packer/leaf5378093/X (sky130_fd_sc_hd__buf_16)
         4   36.7591    0.0899    0.3361   31.3512 ^ u_packer/leaf5298085/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0900    0.0017   31.3528 ^ u_packer/read_address[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                 -0.8000   30.5528   clock uncertainty
                                  0.0000   30.5528   clock reconvergence pessimism
                                 -0.5619   29.9909   library setup time
                                           29.9909   data required time
    -------------------------------------------------------------------------------------
                                           29.9909   data required time
                                          -29.0929   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8980   slack (MET)

2. Func hold, worst at ff_n40C_1v95: slack 0.0058 ns
----------------------------------------------------

::

    Startpoint: u_row_rx2/gen_entry[41].stored[11]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_root)
    Endpoint: u_row_rx2/gen_entry[32].stored[10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_root)
    Path Group: clk_root
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_root (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.5597    0.0254    0.0137    0.0137 ^ clk_root (in)
         5   29.4458    0.1196    0.1494    0.1630 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   85.3906    0.1895    0.2093    0.3724 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  126.5000    0.1133    0.1420    0.5144 ^ clk_gated_root9134/X (sky130_fd_sc_hd__buf_16)
         1   14.9576    0.0678    0.1123    0.6267 ^ u_row_rx2/gen_entry[41].u_gate/leaf_delay6749971/X (sky130_fd_sc_hd__clkbuf_2)
         1  116.8494    0.0962    0.0992    0.7259 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_19048/X (sky130_fd_sc_hd__buf_16)
         1  119.8004    0.1078    0.1733    0.8992 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_29047/X (sky130_fd_sc_hd__buf_16)
         1  125.7568    0.1044    0.1183    1.0175 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_39046/X (sky130_fd_sc_hd__buf_16)
         1   94.6801    0.0842    0.1498    1.1672 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_49045/X (sky130_fd_sc_hd__buf_16)
         1   85.6923    0.0726    0.1258    1.2931 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_59044/X (sky130_fd_sc_hd__buf_16)
         1   15.1530    0.0458    0.1444    1.4375 ^ u_row_rx2/gen_entry[41].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         1   66.3344    0.0656    0.0924    1.5299 ^ u_row_rx2/leaf9358491/X (sky130_fd_sc_hd__buf_16)
         2   36.9358    0.0443    0.0864    1.6163 ^ u_row_rx2/leaf9348490/X (sky130_fd_sc_hd__buf_16)
         8   48.7927    0.0514    0.1015    1.7178 ^ u_row_rx2/leaf9338489/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0515    0.0013    1.7191 ^ u_row_rx2/gen_entry[41].stored[11]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    7.8883    0.0629    0.2053    1.9244 ^ u_row_rx2/gen_entry[41].stored[11]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0629    0.0003    1.9247 ^ u_row_rx2/gen_entry[32].stored[10]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.9247   data arrival time

                                  0.0000    0.0000   clock clk_root (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.5597    0.0254    0.0151    0.0151 ^ clk_root (in)
         5   29.4458    0.1198    0.1651    0.1802 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   85.3906    0.1895    0.2314    0.4116 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        14  227.2548    0.1912    0.2080    0.6195 ^ clk_gated_root9133/X (sky130_fd_sc_hd__buf_16)
         1  118.6797    0.0960    0.1261    0.7457 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_19088/X (sky130_fd_sc_hd__buf_16)
         1  125.1365    0.1057    0.1800    0.9257 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_29087/X (sky130_fd_sc_hd__buf_16)
         1  120.5598    0.0991    0.1692    1.0949 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_39086/X (sky130_fd_sc_hd__buf_16)
         1   90.9805    0.0786    0.1640    1.2588 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_49085/X (sky130_fd_sc_hd__buf_16)
         1  118.9611    0.1062    0.1654    1.4242 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_59084/X (sky130_fd_sc_hd__buf_16)
         2   29.7067    0.0745    0.1770    1.6012 ^ u_row_rx2/gen_entry[32].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         1   19.0502    0.0317    0.0808    1.6820 ^ u_row_rx2/leaf8848440/X (sky130_fd_sc_hd__buf_16)
         1  100.7677    0.0845    0.0984    1.7803 ^ u_row_rx2/leaf8838439/X (sky130_fd_sc_hd__buf_16)
        13   78.0024    0.0732    0.1879    1.9682 ^ u_row_rx2/leaf8808436/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0735    0.0034    1.9716 ^ u_row_rx2/gen_entry[32].stored[10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    2.0216   clock uncertainty
                                 -0.0392    1.9823   clock reconvergence pessimism
                                 -0.0634    1.9189   library hold time
                                            1.9189   data required time
    -------------------------------------------------------------------------------------
                                            1.9189   data required time
                                           -1.9247   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0058   slack (MET)

3. Shift setup, worst at ss_100C_1v60: slack 5.5389 ns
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
         2   28.0035    0.0916    0.2938    0.3125 v input197/X (sky130_fd_sc_hd__buf_4)
         1   10.1144    0.1266    0.4108    0.7233 v u_clocks/_38_/X (sky130_fd_sc_hd__and2_1)
                        0.1266    0.0008    0.7241 v u_clocks/u_gate_bf/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                            0.7241   data arrival time

                                  6.6670    6.6670   max_delay
                                 -0.4040    6.2630   library setup time
                                            6.2630   data required time
    -------------------------------------------------------------------------------------
                                            6.2630   data required time
                                           -0.7241   data arrival time
    -------------------------------------------------------------------------------------
                                            5.5389   slack (MET)

4. Shift hold, worst at ff_n40C_1v95: slack 0.0058 ns
-----------------------------------------------------

::

    Startpoint: u_row_rx2/gen_entry[41].stored[11]$_DFF_P_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_row_rx2/gen_entry[32].stored[10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.8138    0.0276    0.0154    0.0154 ^ scan_clk (in)
         5   29.4458    0.1196    0.1504    0.1658 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   85.3906    0.1895    0.2093    0.3752 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        15  126.5000    0.1133    0.1420    0.5172 ^ clk_gated_root9134/X (sky130_fd_sc_hd__buf_16)
         1   14.9576    0.0678    0.1123    0.6295 ^ u_row_rx2/gen_entry[41].u_gate/leaf_delay6749971/X (sky130_fd_sc_hd__clkbuf_2)
         1  116.8494    0.0962    0.0992    0.7287 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_19048/X (sky130_fd_sc_hd__buf_16)
         1  119.8004    0.1078    0.1733    0.9019 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_29047/X (sky130_fd_sc_hd__buf_16)
         1  125.7568    0.1044    0.1183    1.0203 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_39046/X (sky130_fd_sc_hd__buf_16)
         1   94.6801    0.0842    0.1498    1.1700 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_49045/X (sky130_fd_sc_hd__buf_16)
         1   85.6923    0.0726    0.1258    1.2959 ^ u_row_rx2/gen_entry[41].u_gate/clk_gated_line27_59044/X (sky130_fd_sc_hd__buf_16)
         1   15.1530    0.0458    0.1444    1.4403 ^ u_row_rx2/gen_entry[41].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         1   66.3344    0.0656    0.0924    1.5327 ^ u_row_rx2/leaf9358491/X (sky130_fd_sc_hd__buf_16)
         2   36.9358    0.0443    0.0864    1.6191 ^ u_row_rx2/leaf9348490/X (sky130_fd_sc_hd__buf_16)
         8   48.7927    0.0514    0.1015    1.7206 ^ u_row_rx2/leaf9338489/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0515    0.0013    1.7219 ^ u_row_rx2/gen_entry[41].stored[11]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    7.8883    0.0629    0.2053    1.9272 ^ u_row_rx2/gen_entry[41].stored[11]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0629    0.0003    1.9275 ^ u_row_rx2/gen_entry[32].stored[10]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.9275   data arrival time

                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.8138    0.0276    0.0171    0.0171 ^ scan_clk (in)
         5   29.4458    0.1198    0.1662    0.1833 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
         5   85.3906    0.1895    0.2314    0.4147 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        14  227.2548    0.1912    0.2080    0.6226 ^ clk_gated_root9133/X (sky130_fd_sc_hd__buf_16)
         1  118.6797    0.0960    0.1261    0.7488 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_19088/X (sky130_fd_sc_hd__buf_16)
         1  125.1365    0.1057    0.1800    0.9287 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_29087/X (sky130_fd_sc_hd__buf_16)
         1  120.5598    0.0991    0.1692    1.0980 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_39086/X (sky130_fd_sc_hd__buf_16)
         1   90.9805    0.0786    0.1640    1.2619 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_49085/X (sky130_fd_sc_hd__buf_16)
         1  118.9611    0.1062    0.1654    1.4273 ^ u_row_rx2/gen_entry[32].u_gate/clk_gated_line35_59084/X (sky130_fd_sc_hd__buf_16)
         2   29.7067    0.0745    0.1770    1.6043 ^ u_row_rx2/gen_entry[32].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         1   19.0502    0.0317    0.0808    1.6851 ^ u_row_rx2/leaf8848440/X (sky130_fd_sc_hd__buf_16)
         1  100.7677    0.0845    0.0984    1.7834 ^ u_row_rx2/leaf8838439/X (sky130_fd_sc_hd__buf_16)
        13   78.0024    0.0732    0.1879    1.9713 ^ u_row_rx2/leaf8808436/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0735    0.0034    1.9747 ^ u_row_rx2/gen_entry[32].stored[10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    2.0247   clock uncertainty
                                 -0.0395    1.9851   clock reconvergence pessimism
                                 -0.0634    1.9217   library hold time
                                            1.9217   data required time
    -------------------------------------------------------------------------------------
                                            1.9217   data required time
                                           -1.9275   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0058   slack (MET)
