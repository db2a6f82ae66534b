.. ===========================================================================
.. clock_skew_trace.rst  Clock skew of rx64-r11 traced stage by stage
.. ===========================================================================

=======================================================
Run record: clock skew of rx64-r11, traced by stage
=======================================================

1. Trace
--------

Release 1.1 (rx64-r11) was balanced at ss on placement estimates, which put
the registers 4.79 to 5.18 ns after the pin, and sign-off's extraction put
them 4.71 to 5.60 ns after it. The skew at ss was 0.66 ns for clk_root and
0.89 ns for clk_half and for scan_clk in shift. To find where the two
disagree, every clock path was taken stage by stage from ``6_final.odb``
on sign-off's ss SPEF and from ``4_cts.odb`` on the placement estimate, the
view of the balancing step, one session for each, in func mode. Both
sessions load the design as the clock check does. The 20 latest and the 20
earliest sinks of each domain were compared stage by stage.

The mean rise from the estimate to the routed arrival of each group is
given below, split by the kind of stage. A wire figure is the delay from a
driver's output to the next stage's input, and a cell figure the delay
through the stage.

===========  ===========  =======  ========  ======  =========  =========  ========  =========  =========
Domain       Sinks        Routed   Estimate  Rise    Line wire  Line cell  Tap wire  Tap cell   Delay
                          (ns)     (ns)      (ns)    (ns)       (ns)       (ns)      (ns)       cell (ns)
===========  ===========  =======  ========  ======  =========  =========  ========  =========  =========
clk_root     latest 20    5.328    5.044     +0.284  +0.282     -0.153     +0.029    +0.078     +0.080
clk_root     earliest 20  4.747    4.872     -0.125  +0.151     -0.211     0.000     -0.027     -0.008
clk_root     all 9,945    4.983    4.968     +0.015  +0.259     -0.214     0.000     0.000      -0.007
clk_half     latest 20    5.544    5.058     +0.485  +0.184     -0.147     +0.363    -0.044     +0.161
clk_half     earliest 20  4.743    4.935     -0.192  +0.176     -0.172     +0.038    -0.196     0.000
clk_half     all 1,549    4.994    4.998     -0.004  +0.221     -0.186     +0.031    -0.034     0.000
clk_quarter  latest 20    4.975    5.007     -0.031  +0.320     -0.249     +0.083    -0.144     -0.026
clk_quarter  earliest 20  4.816    4.914     -0.098  +0.321     -0.249     +0.018    -0.159     -0.012
===========  ===========  =======  ========  ======  =========  =========  ========  =========  =========

The root cluster (test mux, root gates and root buffers) rose by less than
0.02 ns on every path and is left out of the table.

The latest clk_half sink and the earliest one are shown below stage by
stage, each figure routed against the estimate. The last row gives the
register's arrival.

=============================================  ===============  ===============  ===============
Stage input (latest, u_row_writer1)            Cell (ns)        Wire (ns)        Slew (ns)
=============================================  ===============  ===============  ===============
line repeater clk_half_line24_1                0.297 / 0.365    0.095 / 0.009    0.194 / 0.201
line repeater clk_half_line24_2                0.347 / 0.368    0.065 / 0.008    0.271 / 0.217
line repeater clk_half_line24_3                0.307 / 0.354    0.043 / 0.007    0.229 / 0.211
gate u_gate_write                              0.385 / 0.399    0.001 / 0.001    0.163 / 0.194
tap leaf9567496 (buf_16)                       0.322 / 0.370    0.400 / 0.014    0.113 / 0.114
delay chain, first clkbuf_2                    0.462 / 0.273    0.000 / 0.000    0.837 / 0.280
arrival at write_data[31]                      5.592 / 5.062
=============================================  ===============  ===============  ===============

=============================================  ===============  ===============  ===============
Stage input (earliest, u_packer)               Cell (ns)        Wire (ns)        Slew (ns)
=============================================  ===============  ===============  ===============
line repeater clk_half_line27_1                0.303 / 0.363    0.063 / 0.009    0.194 / 0.201
line repeater clk_half_line27_2                0.324 / 0.373    0.068 / 0.009    0.214 / 0.214
line repeater clk_half_line27_3                0.318 / 0.364    0.056 / 0.008    0.231 / 0.220
gate u_gate_address                            0.393 / 0.396    0.000 / 0.001    0.199 / 0.203
tap leaf4787018 (buf_16)                       0.451 / 0.632    0.053 / 0.014    0.107 / 0.109
tap leaf4777017 (buf_16)                       0.414 / 0.471    0.009 / 0.002    0.489 / 0.648
arrival at read_address[30]                    4.705 / 4.952
=============================================  ===============  ===============  ===============

2. Cause
--------

The lines and taps are routed on met1 and met2, not on the double-width
met3 and met4 that the trunk rule was made for, because clock nets may use
met1 to met4 at global route. In the routed DEF the 980 nets with the trunk
rule (lines, taps and the delay nets that took the rule from the net they
were inserted on) hold 112 mm of met1, 47 mm of met2, 8.7 mm of met3 and
1.3 mm of met4. The estimate gives clock wires met3's figures (0.157 ohm/um,
0.215 fF/um), while met1 and met2 have 0.893 ohm/um and less capacitance.
So the routed lines add 0.15 to 0.32 ns of wire delay and their buffers
lose 0.15 to 0.25 ns of cell delay against lighter loads. The two nearly
cancel on the mean, but not path by path, because the share of met1 and
the detours differ from line to line.

The tap nets of the wide gates are the second cause, and the larger one on
the latest sinks. The tap of u_row_writer1 (leaf9567487, 783 um of
half-perimeter) was routed as 1,701 um of met1 and met2 around the banks.
It gave 0.40 ns of wire delay and 0.84 ns of slew, and the clkbuf_2 behind
it lost another 0.19 ns to that slew, so its registers are 18 of the 20
latest of clk_half. The top tap of u_scheduler (leaf9957526, 1,471 um, 2,481 um
routed) reached 0.88 ns, and the packer taps (1,428 and 1,431 um) 0.57 ns.
These four nets, the tap of u_row_writer0 (780 um, 0.50 ns) and three gate
nets of u_row_rx2 (a sdlclkp_4 driving 290 to 370 um) held every clock pin
over 0.45 ns at ss.

A uniform clock wire figure does not mend the estimate. With
``set_wire_rc -clock`` on met1 or met2 instead of met3, the spread of the
routed-minus-estimate difference over all sinks stayed at 0.087 ns and
rose to 0.112 ns (standard deviation, against 0.088 ns on met3). The
global-route estimate of ``5_1_grt.odb`` comes closer (0.078 ns), and its
clk_half range of that difference fell from 0.78 ns to 0.48 ns, because it
knows each segment's layer.

3. Changes
----------

The changes below are made where the trace shows the departure.

=============================  =================================================  ==========================================
Change                         Rule                                               File
=============================  =================================================  ==========================================
gate and tap spans             a gate net within 250 um and a tap net within      ``flow/clock_tree.tcl``
                               500 um of half-perimeter, driver included
wide gates                     taps split by region, one buf_16 beside the gate   ``flow/clock_tree.tcl``
                               a region, a relay first beyond 500 um
domain taps                    at most ten leaf clusters a tap (twelve gave       ``flow/clock_tree.tcl``
                               0.48 ns of slew at ss on placement estimates)
balance at placement           each pass legalized before it is measured          ``flow/clock_balance.tcl``
balance after global route     the same balance at ss on the global routes,       ``flow/clock_rebalance.tcl``
                               with the new cells routed incrementally (not
                               called by the flow, see section 5)
bf_clk pin                     port buffer and last clkbuf_2 sized down to        ``flow/clock_rebalance.tcl``
                               close the remaining gap, a few tens of ps a step
=============================  =================================================  ==========================================

The spans come from the routed r11 nets: a buf_16 stayed under 0.42 ns of
slew at ss up to 1,100 um of routed wire, detours doubled the
half-perimeter near the banks, and a sdlclkp_4 stayed under 0.41 ns up to
300 um of wire. A region tap beside the gate costs no stage, where a
buffer in the middle of the net would cost about 0.3 ns at ss.

4. Figures
----------

The stages were run from a copy of r11's ``3_place.odb`` with the changes
(``make cts`` with four threads, then one thread for the run with
legalized passes), and every database was timed in single-corner sessions
as the clock check loads it. The CTS rows are ``scripts/clocks.py`` on
placement estimates. The first new row is the tree and trim without
legalized balance passes, the second has them, and the final row also
relays region taps beyond 500 um instead of 700 um. The GRT rows are the
global-route estimate, the new one taken from the first new tree before
its balance after global route. Skew and insertion are at
ss, and slew is the worst clock pin at ss. The bf_clk figure is the pin's
late arrival less the mean late arrival of the registers in shift, less
the 0.05 ns hold uncertainty, which on r11's global routes (-0.001 ns tt,
-0.023 ns ff) came within 0.011 ns of sign-off's output hold (-0.012 ns,
-0.020 ns).

=====================  ========  ========  ========  ========  =========  ============  ======================
Stage                  clk_root  clk_half  clk_q.    scan_clk  Insertion  Slew ss       bf_clk tt / ff
                       skew      skew      skew      skew      (ns)       (ns)          (ns)
=====================  ========  ========  ========  ========  =========  ============  ======================
CTS, r11               0.377     0.460     0.164     0.492     5.296      0.741 (13)    +0.038 / +0.002
CTS, new tree          0.411     0.525     0.144     0.604     5.573      0.374 (0)     +0.121 / +0.060
CTS, legalized passes  0.305     0.255     0.140     0.305     5.282      0.374 (0)     +0.139 / +0.072
CTS, final             0.320     0.264     0.140     0.320     5.309      0.374 (0)     +0.154 / +0.085
GRT, r11               0.591     0.616     0.220     0.670     5.355      0.729 (11)    -0.001 / -0.023
GRT, new tree          0.591     0.682     0.173     0.829     5.665      0.574 (2)     +0.107 / +0.052
=====================  ========  ========  ========  ========  =========  ============  ======================

The count in brackets is the number of clock pins over the 0.5 ns limit.
At tt and ff no clock pin of the new trees at CTS comes near the limit
(0.236 ns and 0.176 ns at most). On the global routes of the first new
tree, the two pins over the limit are the inputs behind single region taps
of 612 and 626 um (u_row_writer0, u_row_rx1), which led to the 500 um
relay rule. Without legalized passes that tree also lost 0.3 ns of
insertion at CTS and reached 5.665 ns at global route, later than the
5.59 ns of r11's routed result.
The worst arrival difference at a crossing in the final row is 0.201 ns at
ss.

The balance after global route was first tried on r11's own
``5_1_grt.odb`` in a session without a global route of its own, so the
incremental routing was left out and the new delay nets, which lie beside
their pins, were unrouted for the estimate. On the global-route estimate
it brought the skew at ss from 0.591 to 0.340 ns for clk_root, from 0.616
to 0.402 ns for clk_half and from 0.220 to 0.151 ns for clk_quarter, with
670 cells and no later insertion (5.339 ns). In that session the bf_clk
trim was judged on placement estimates, because an unrouted net stops a
resize on global-route estimates with EST-0104.

5. Not checked
--------------

The final tree has been run through CTS only. Its global route, the
balance after global route inside the flow, detailed route and sign-off's
extraction have not been run, so the routed skew, insertion and bf_clk
output hold of the final tree are open. The balance after global route was
started inside the flow on the first new tree and had not finished its
first pass after 13 minutes, probably because every inserted cell is routed
incrementally as it is placed, so the run was stopped and the step is not
called by the flow. The func hold of the bf outputs against the later
bf_clk pin was not timed.

6. rx64-r12
-----------

Release 1.2 (rx64-r12) was traced in the same way. ``6_final.odb`` was
timed on sign-off's ss SPEF and ``4_cts.odb`` on the placement estimate,
one session each in func mode, loaded as the clock check loads them. On
sign-off's extraction clk_half spans 4.992 to 5.840 ns at ss, against
5.098 to 5.482 ns on the estimate. The rise from the estimate is given
below for the 10 latest and the 10 earliest clk_half sinks, split by the
kind of stage as in section 1. The root column holds the port, the test
mux, the domain gate and the root buffer, and the last column the leaf
gates and the delay cells.

===========  ===========  =======  ========  ======  ======  =========  =========  ========  ========  ==========
Domain       Sinks        Routed   Estimate  Rise    Root    Line wire  Line cell  Tap wire  Tap cell  Gate and
                          (ns)     (ns)      (ns)    (ns)    (ns)       (ns)       (ns)      (ns)      delay (ns)
===========  ===========  =======  ========  ======  ======  =========  =========  ========  ========  ==========
clk_half     latest 10    5.768    5.376     +0.392  -0.068  +0.206     -0.139     +0.324    +0.084    -0.015
clk_half     earliest 10  5.019    5.166     -0.147  -0.068  +0.114     -0.145     +0.011    -0.029    -0.030
clk_half     all 1,549    5.231    5.229     +0.002  -0.064  +0.226     -0.156     +0.029    -0.015    -0.018
===========  ===========  =======  ========  ======  ======  =========  =========  ========  ========  ==========

The lines behave as on rx64-r11 and nearly cancel on every group. The
latest sinks gained their 0.39 ns on the tap side, at two relay nets of
u_packer, which add 0.43 to 0.44 ns while the rest of each path loses
about 0.04 ns. The two nets are listed below, each figure routed against
the estimate. The 66 latest sinks of clk_half sit behind these two nets,
including the port register read_address[0].

=========================  ====  ================  ===============  ===============  ===============  ============
Net (relay to tap)         HPWL  Routed met1 /     Wire delay       Slew at tap      Tap cell         Sinks behind
                           (um)  met2 / met3 (um)  (ns)             (ns)             (ns)
=========================  ====  ================  ===============  ===============  ===============  ============
leaf5388085 (address)      678   720 / 777 / 14    0.323 / 0.013    0.688 / 0.262    0.453 / 0.332    4
leaf5638110 (capture)      599   689 / 772 / 0     0.310 / 0.010    0.668 / 0.236    0.452 / 0.317    62
=========================  ====  ================  ===============  ===============  ===============  ============

Both nets run from a relay at the north edge of u_col_bank1 (y 534 um) to
a tap south of it (y 108 um), so they cross the bank. The region tap code
aimed each relay 500 um from its tap toward the gate, which put the target
inside the bank (at y 366 and 435 um). The legal spot then moved it about
170 and 100 um north, and the span from the moved relay back to its tap
was never measured again. Routed around the 683 um wide bank on met1 and
met2, each net is 2.2 to 2.4 times its half-perimeter, which gives 0.31 to
0.32 ns of wire delay and 0.67 to 0.69 ns of slew, and the tap behind it
loses 0.12 to 0.14 ns more to that slew. The placement estimate sees a
straight met3 wire of 0.01 ns, so the balance at CTS could not allow for
it. The global-route estimate of ``5_1_grt.odb`` already shows the two
pins at 0.528 and 0.510 ns and the sinks at 5.72 and 5.59 ns.

Without these 66 sinks clk_half would span 4.992 to 5.422 ns (skew 0.429
ns). The fix this points to, not built, is in the region taps of
``flow/clock_tree.tcl``. Each relay should be aimed along the path through
the nearest bank gap, as the root lines are, and the span from the legal
spot back to the group it drives must be measured again, with another relay
added while it is over 500 um. No relay net would then cross a bank.

The earliest sinks fell by 0.15 ns because their line buffers lost more
cell delay against the lighter routed loads than their wires gained, most
of all on the SRAM clocks of u_col_bank0 and u_row_bank0 (-0.24 and -0.20
ns). The trace covered ss in func mode only. The other four clock pins
over 0.5 ns (0.510 to 0.532 ns, leaf buffers and a gate of u_row_writer0
and u_row_rx0), tt, ff and shift mode were not traced.
