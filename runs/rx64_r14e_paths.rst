.. ===========================================================================
.. rx64_r14e_paths.rst  Worst setup and hold paths of release 1.4
.. ===========================================================================

===========================================
Worst setup and hold paths of run rx64-r14e
===========================================

The paths below are copied from sign-off's timing reports of run rx64-r14e
(``build/signoff/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
``make signoff RUN=rx64-r14e`` at commit 4136bbf), the worst of the three
corners for each mode and check, on sign-off's extraction with 5% OCV.

1. Func setup, worst at ss_100C_1v60: slack 1.0502 ns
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
         1   10.6260    0.0715    0.0481    0.0481 ^ clk_root (in)
         5   28.9887    0.1230    0.3417    0.3898 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
         4   64.7551    0.3179    0.5459    0.9357 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        11   97.2932    0.1715    0.3788    1.3145 ^ clk_gated_root_28017/X (sky130_fd_sc_hd__buf_16)
         1  168.9538    0.2559    0.3877    1.7022 ^ clk_gated_line11_17886/X (sky130_fd_sc_hd__clkbuf_16)
         1  144.4736    0.2363    0.5433    2.2455 ^ clk_gated_line11_27885/X (sky130_fd_sc_hd__buf_16)
         8  115.3546    0.1980    0.4726    2.7181 ^ clk_gated_line11_37884/X (sky130_fd_sc_hd__buf_16)
        12   70.3647    0.1347    0.3957    3.1138 ^ clk_gated_hub_1487729/X (sky130_fd_sc_hd__clkbuf_16)
         1    3.2502    0.0504    0.2114    3.3252 ^ u_col_tx0/gen_entry[7].u_gate/balance_delay150110379/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.6555    0.0460    0.1640    3.4892 ^ u_col_tx0/gen_entry[7].u_gate/balance_delay5329410/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.3852    0.0441    0.1598    3.6490 ^ u_col_tx0/gen_entry[7].u_gate/balance_delay5319409/X (sky130_fd_sc_hd__clkbuf_2)
         1    4.8870    0.0648    0.4930    4.1420 ^ u_col_tx0/gen_entry[7].u_gate/balance_delay5309408/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
         4   16.4287    0.1173    0.3524    4.4944 ^ u_col_tx0/gen_entry[7].u_gate/u_cell_r5/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.1173    0.0001    4.4945 ^ u_col_tx0/gen_entry[7].stored[22]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  6.6670   51.1605 v input external delay
         1    3.4759    0.0414    0.0167   51.1772 v scan_in[7] (in)
         1    5.4391    0.1327    1.2073   52.3845 v hold12781/X (sky130_fd_sc_hd__dlygate4sd3_1)
         1   47.0692    0.0938    0.3018   52.6863 v input205/X (sky130_fd_sc_hd__buf_6)
         1   50.0289    0.0981    0.2987   52.9851 v u_packer/wire6709/X (sky130_fd_sc_hd__buf_6)
         1   46.3203    0.0716    0.2849   53.2699 v u_packer/wire3975/X (sky130_fd_sc_hd__buf_16)
         1   25.3553    0.0671    0.2590   53.5289 v u_packer/wire6567/X (sky130_fd_sc_hd__buf_6)
         1   36.3686    0.0792    0.2628   53.7918 v u_packer/wire6566/X (sky130_fd_sc_hd__buf_6)
         1   42.9582    0.0881    0.2830   54.0747 v u_packer/repeater7181/X (sky130_fd_sc_hd__buf_6)
                        0.0907    0.0122   54.0870 v u_packer/bf_data[62]$_SDFF_PP0_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           54.0870   data arrival time
    
                                 53.3320   53.3320   clock clk_quarter (rise edge)
                                  0.0000   53.3320   clock source latency
         1   10.6260    0.0715    0.0435   53.3755 ^ clk_root (in)
         5   28.9887    0.1161    0.3092   53.6846 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
         1   23.8874    0.1464    0.3663   54.0509 ^ u_clocks/u_gate_quarter/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         2   11.6622    0.0524    0.1898   54.2408 ^ u_packer/clk_quarter_root_18191/X (sky130_fd_sc_hd__buf_16)
         1  108.7360    0.1810    0.2729   54.5137 ^ u_packer/clk_quarter_line1_18185/X (sky130_fd_sc_hd__clkbuf_16)
         1  159.2760    0.2490    0.3844   54.8981 ^ u_packer/clk_quarter_line1_28184/X (sky130_fd_sc_hd__buf_16)
         1  136.1369    0.2169    0.4620   55.3600 ^ u_packer/clk_quarter_line1_38183/X (sky130_fd_sc_hd__buf_16)
         2  105.4949    0.1815    0.4133   55.7734 ^ u_packer/clk_quarter_line1_48182/X (sky130_fd_sc_hd__buf_16)
         1    2.7944    0.0474    0.2734   56.0468 ^ u_packer/u_gate_output/balance_delay128610164/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.9836    0.0483    0.1494   56.1962 ^ u_packer/u_gate_output/balance_delay128510163/X (sky130_fd_sc_hd__clkbuf_2)
         1   14.5165    0.1361    0.5033   56.6995 ^ u_packer/u_gate_output/balance_delay128410162/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
         8   72.2283    0.1346    0.2489   56.9484 ^ u_packer/u_gate_output/clk_quarter_hub_3578177/X (sky130_fd_sc_hd__buf_16)
         5   14.4226    0.1088    0.3402   57.2886 ^ u_packer/u_gate_output/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.1088    0.0005   57.2891 ^ u_packer/bf_data[62]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -1.6000   55.6891   clock uncertainty
                                  0.0000   55.6891   clock reconvergence pessimism
                                 -0.5520   55.1371   library setup time
                                           55.1371   data required time
    -------------------------------------------------------------------------------------
                                           55.1371   data required time
                                          -54.0870   data arrival time
    -------------------------------------------------------------------------------------
                                            1.0502   slack (MET)

2. Func hold, worst at ff_n40C_1v95: slack 0.0184 ns
----------------------------------------------------

::

    Startpoint: u_col_rx0/gen_entry[53].stored[5]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_root)
    Endpoint: u_col_rx0/gen_entry[54].stored[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_root)
    Path Group: clk_root
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_root (rise edge)
                                  0.0000    0.0000   clock source latency
         1    9.8384    0.0294    0.0171    0.0171 ^ clk_root (in)
         5   29.4593    0.0522    0.1139    0.1310 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
         4   65.1054    0.1465    0.1711    0.3021 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        10   87.4568    0.0830    0.1176    0.4198 ^ clk_gated_root_18016/X (sky130_fd_sc_hd__buf_16)
         1  132.7801    0.0942    0.1239    0.5437 ^ clk_gated_line7_17874/X (sky130_fd_sc_hd__clkbuf_16)
         1  101.4943    0.0879    0.1692    0.7129 ^ clk_gated_line7_27873/X (sky130_fd_sc_hd__buf_16)
         9   93.4799    0.0873    0.1492    0.8620 ^ clk_gated_line7_37872/X (sky130_fd_sc_hd__buf_16)
         1    3.0396    0.0226    0.0776    0.9396 ^ balance_delay6799557/X (sky130_fd_sc_hd__clkbuf_2)
         1    3.2976    0.0221    0.0548    0.9944 ^ balance_delay6789556/X (sky130_fd_sc_hd__clkbuf_2)
         1    8.7417    0.0414    0.1655    1.1599 ^ balance_delay6779555/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
        14   90.0871    0.0817    0.1203    1.2802 ^ clk_gated_hub_1117692/X (sky130_fd_sc_hd__clkbuf_16)
         4   21.9883    0.0586    0.1200    1.4002 ^ u_col_rx0/gen_entry[53].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0586    0.0006    1.4008 ^ u_col_rx0/gen_entry[53].stored[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    6.2061    0.0517    0.1995    1.6002 ^ u_col_rx0/gen_entry[53].stored[5]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0517    0.0002    1.6004 ^ u_col_rx0/gen_entry[54].stored[12]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.6004   data arrival time
    
                                  0.0000    0.0000   clock clk_root (rise edge)
                                  0.0000    0.0000   clock source latency
         1    9.8384    0.0294    0.0189    0.0189 ^ clk_root (in)
         5   29.4593    0.0523    0.1259    0.1448 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
         4   65.1054    0.1465    0.1892    0.3340 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        10   87.4568    0.0830    0.1300    0.4640 ^ clk_gated_root_18016/X (sky130_fd_sc_hd__buf_16)
         1  127.7033    0.0896    0.1333    0.5973 ^ clk_gated_line9_17880/X (sky130_fd_sc_hd__clkbuf_16)
         1  154.2567    0.1246    0.2002    0.7974 ^ clk_gated_line9_27879/X (sky130_fd_sc_hd__buf_16)
         8   82.1571    0.0789    0.1906    0.9880 ^ clk_gated_line9_37878/X (sky130_fd_sc_hd__buf_16)
         1    3.2405    0.0231    0.0907    1.0787 ^ u_col_rx0/balance_delay6529530/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.4431    0.0191    0.0578    1.1366 ^ u_col_rx0/balance_delay6519529/X (sky130_fd_sc_hd__clkbuf_2)
         1    8.6471    0.0410    0.1817    1.3183 ^ u_col_rx0/balance_delay6509528/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
        15   63.9100    0.0622    0.1185    1.4368 ^ u_col_rx0/clk_gated_hub_1127693/X (sky130_fd_sc_hd__clkbuf_16)
         1    5.3088    0.0299    0.0801    1.5169 ^ u_col_rx0/gen_entry[54].u_gate/balance_delay191310791/X (sky130_fd_sc_hd__clkbuf_2)
         5   23.2487    0.0610    0.1204    1.6373 ^ u_col_rx0/gen_entry[54].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0610    0.0010    1.6382 ^ u_col_rx0/gen_entry[54].stored[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    1.6882   clock uncertainty
                                 -0.0442    1.6440   clock reconvergence pessimism
                                 -0.0620    1.5820   library hold time
                                            1.5820   data required time
    -------------------------------------------------------------------------------------
                                            1.5820   data required time
                                           -1.6004   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0184   slack (MET)

3. Shift setup, worst at ss_100C_1v60: slack 5.5053 ns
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
         2   29.1970    0.0938    0.2957    0.3144 v input197/X (sky130_fd_sc_hd__buf_4)
         1    9.8756    0.1245    0.4106    0.7250 v u_clocks/_38_/X (sky130_fd_sc_hd__and2_1)
                        0.1245    0.0004    0.7254 v u_clocks/u_gate_bf/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                            0.7254   data arrival time
    
                                  6.6670    6.6670   max_delay
                                 -0.4363    6.2307   library setup time
                                            6.2307   data required time
    -------------------------------------------------------------------------------------
                                            6.2307   data required time
                                           -0.7254   data arrival time
    -------------------------------------------------------------------------------------
                                            5.5053   slack (MET)

4. Shift hold, worst at ff_n40C_1v95: slack 0.0184 ns
-----------------------------------------------------

::

    Startpoint: u_col_rx0/gen_entry[53].stored[5]$_DFF_P_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_col_rx0/gen_entry[54].stored[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   10.3106    0.0303    0.0176    0.0176 ^ scan_clk (in)
         5   29.4593    0.0522    0.1135    0.1311 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
         4   65.1054    0.1465    0.1711    0.3022 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        10   87.4568    0.0830    0.1176    0.4198 ^ clk_gated_root_18016/X (sky130_fd_sc_hd__buf_16)
         1  132.7801    0.0942    0.1239    0.5437 ^ clk_gated_line7_17874/X (sky130_fd_sc_hd__clkbuf_16)
         1  101.4943    0.0879    0.1692    0.7129 ^ clk_gated_line7_27873/X (sky130_fd_sc_hd__buf_16)
         9   93.4799    0.0873    0.1492    0.8621 ^ clk_gated_line7_37872/X (sky130_fd_sc_hd__buf_16)
         1    3.0396    0.0226    0.0776    0.9397 ^ balance_delay6799557/X (sky130_fd_sc_hd__clkbuf_2)
         1    3.2976    0.0221    0.0548    0.9945 ^ balance_delay6789556/X (sky130_fd_sc_hd__clkbuf_2)
         1    8.7417    0.0414    0.1655    1.1599 ^ balance_delay6779555/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
        14   90.0871    0.0817    0.1203    1.2803 ^ clk_gated_hub_1117692/X (sky130_fd_sc_hd__clkbuf_16)
         4   21.9883    0.0586    0.1200    1.4002 ^ u_col_rx0/gen_entry[53].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0586    0.0006    1.4008 ^ u_col_rx0/gen_entry[53].stored[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    6.2061    0.0517    0.1995    1.6003 ^ u_col_rx0/gen_entry[53].stored[5]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0517    0.0002    1.6005 ^ u_col_rx0/gen_entry[54].stored[12]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.6005   data arrival time
    
                                  0.0000    0.0000   clock scan_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   10.3106    0.0303    0.0195    0.0195 ^ scan_clk (in)
         5   29.4593    0.0523    0.1254    0.1449 ^ u_clocks/u_test_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)
         4   65.1054    0.1465    0.1892    0.3341 ^ u_clocks/u_gate_root/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        10   87.4568    0.0830    0.1300    0.4641 ^ clk_gated_root_18016/X (sky130_fd_sc_hd__buf_16)
         1  127.7033    0.0896    0.1333    0.5973 ^ clk_gated_line9_17880/X (sky130_fd_sc_hd__clkbuf_16)
         1  154.2567    0.1246    0.2002    0.7975 ^ clk_gated_line9_27879/X (sky130_fd_sc_hd__buf_16)
         8   82.1571    0.0789    0.1906    0.9881 ^ clk_gated_line9_37878/X (sky130_fd_sc_hd__buf_16)
         1    3.2405    0.0231    0.0907    1.0788 ^ u_col_rx0/balance_delay6529530/X (sky130_fd_sc_hd__clkbuf_2)
         1    2.4431    0.0191    0.0578    1.1366 ^ u_col_rx0/balance_delay6519529/X (sky130_fd_sc_hd__clkbuf_2)
         1    8.6471    0.0410    0.1817    1.3184 ^ u_col_rx0/balance_delay6509528/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
        15   63.9100    0.0622    0.1185    1.4368 ^ u_col_rx0/clk_gated_hub_1127693/X (sky130_fd_sc_hd__clkbuf_16)
         1    5.3088    0.0299    0.0801    1.5169 ^ u_col_rx0/gen_entry[54].u_gate/balance_delay191310791/X (sky130_fd_sc_hd__clkbuf_2)
         5   23.2487    0.0610    0.1204    1.6373 ^ u_col_rx0/gen_entry[54].u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.0610    0.0010    1.6383 ^ u_col_rx0/gen_entry[54].stored[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    1.6883   clock uncertainty
                                 -0.0442    1.6441   clock reconvergence pessimism
                                 -0.0620    1.5821   library hold time
                                            1.5821   data required time
    -------------------------------------------------------------------------------------
                                            1.5821   data required time
                                           -1.6005   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0184   slack (MET)

