============================================
Scan enable net and repair_design run time
============================================

1. Cause
========

At RX_DEPTH 64 with the speed synthesis (rx64-speed-synth), repair_design
passed 34,000 of its 48,119 drivers in under a minute and then stood
still for four minutes, after taking 717 s at RX_DEPTH 32. Stack samples
of the running process all showed one call chain::

    rsz::RepairDesign::repairNet
    est::EstimateParasitics::updateParasitics
    est::EstimateParasitics::estimateWireParasiticSteiner
    sta::ReduceToPiElmore::reduceElmoreDfs   (hundreds of frames deep)

The resizer estimates the whole net again after each buffer it adds. The
only net with more than 700 pins was the scan enable after its input
buffer, with 12,160 loads (the SCE pins of every scan flop and clock
gate), so each step walked a Steiner tree spanning the die. The run was
stopped.

2. Fix
======

flow/scan_enable_tree.tcl runs before the resize step estimates
parasitics. It groups the scan enable loads by location into 150 um tiles
of at most 40 loads, each behind a buf_4, and the leaf buffers into
600 um tiles of at most 16, each behind a buf_8. That gave 375 leaf and 33
region buffers in about a second. Built one stage earlier, after
parasitics had been estimated, the same tree took 149 s, because
insert_buffer updated them on every call.

The first run with the tree (rx64-scan-tree) left the tree unrepaired.
The func SDC holds scan_en at 0, and repair_design skips a constant net,
so the top net had 7.9 ns of slew and 10,805 pins broke the 0.75 ns
limit::

    scan_en_region_0827/A                   0.750    9.201   -8.451 (VIOLATED)

The hook now frees scan_en for repair_design, and place_repair.tcl holds
it at 0 again before setup repair, so setup repair is unchanged.

3. Results
==========

The table below gives the three runs at RX_DEPTH 64. The time is the
whole of make check-place early check-floorplan on 8 threads, from
synthesis on.

==============================  ===================  ==============  ============
Figure                          rx64-speed-synth     rx64-scan-tree  rx64-placed
==============================  ===================  ==============  ============
repair_design                   stopped after 280 s  23 s            24 s
Slew violations after place     not read             10,805          263
Worst slew slack (ns)           not read             -8.45           -0.30
Setup at ss, hold at ff (ns)    not read             3.34, 0.05      3.34, 0.05
End to end                      not read             4 min 59 s      4 min 52 s
==============================  ===================  ==============  ============

The stages of rx64-placed took the following times:

======================================  ==========
Stage                                   Time (s)
======================================  ==========
1_2_yosys                               27
Floorplan, all four steps               11
3_1_place_gp_skip_io                    39
3_3_place_gp                            44
3_4_place_resized                       34
3_5_place_dp                            17
check-place, early and check-floorplan  about 115
======================================  ==========

4. Open
=======

Of the 263 slew violations left at placement, 91 exceed 10 ps. They are
output ports (col_tx_data, row_tx_data, scan_out) and nets in the link
transmitters and receivers, and the worst is scan_out[3] at 1.05 ns. Five
SRAM dout1 pins sit at their 0.03 pF limit. Neither is judged by CI at
placement, and both are left to the repair after the clock tree and
global routing.
