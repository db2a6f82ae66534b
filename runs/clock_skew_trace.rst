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

7. rx64-r12 at the other corners and in shift mode
--------------------------------------------------

Release 1.2 was traced again at tt and ff in func mode and at ss, tt and ff
in shift mode (scan_clk), in the same way as section 6. ``6_final.odb`` was
timed on sign-off's SPEF of each corner and ``4_cts.odb`` on the placement
estimate, one session for each corner and mode, both loaded as the clock
check loads them. The routed arrivals agree with the clock check's report to
the last digit in every domain. For the slews below ``5_1_grt.odb`` was also
timed on its global-route estimate in func mode.

7.1 Clock pins over the slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the two u_packer taps of section 6, four clock pins exceed the 0.5
ns limit at ss, the same four in func and in shift mode, and three of them
sit on one net. Their slews are given below, routed at ss against the
global-route and the placement estimates, and routed at tt and ff. No clock
pin of rx64-r12 exceeds the limit at tt or ff.

==========================================  =========  ======================  =============
Pin                                         Cell       ss routed / global      tt / ff
                                                       route / placement (ns)  routed (ns)
==========================================  =========  ======================  =============
u_row_writer0/leaf11048660/A                clkbuf_16  0.532 / 0.342 / 0.248   0.348 / 0.247
u_row_rx0/leaf6338189/A                     clkbuf_16  0.514 / 0.470 / 0.343   0.298 / 0.205
u_row_rx0/leaf6348190/A                     clkbuf_16  0.510 / 0.469 / 0.343   0.295 / 0.203
u_row_rx0/gen_entry[30].u_gate/u_cell/GCLK  sdlclkp_4  0.510 / 0.469 / 0.343   0.295 / 0.203
==========================================  =========  ======================  =============

The nets behind these pins are listed below, with the neighbouring gate net
gen_entry[29] and the two u_packer relay nets for comparison. The
global-route length is the sum over the net's guides in ``5_1_grt.odb`` of
the longer side of each guide less one gcell (6.9 um). The routed length is
read from the routed DEF, the capacitance is the wire capacitance of
sign-off's ss SPEF without pins, and the wire delay is taken to the far load
at ss, routed against the placement estimate.

=================================  ===========================  ======  ====  ==========  ====================  ========  =============
Net                                Driver                       Fanout  HPWL  Global      Routed met1 / met2 /  Wire      Wire delay
                                                                        (um)  route (um)  met3 / met4 (um)      cap (fF)  (ns)
=================================  ===========================  ======  ====  ==========  ====================  ========  =============
u_row_writer0/leaf11138660         relay leaf11138669 (buf_16)  1       662   1,118       387 / 713 / 0 / 0     212       0.227 / 0.011
u_row_rx0/gen_entry[30].entry_clk  gate (sdlclkp_4)             2       255   531         101 / 284 / 71 / 67   94        0.036 / 0.003
u_row_rx0/gen_entry[29].entry_clk  gate (sdlclkp_4)             2       247   248         7 / 90 / 154 / 0      57        0.012 / 0.003
u_packer/leaf5388085               relay leaf5388094 (buf_16)   1       678   1,539       720 / 777 / 14 / 0    231       0.323 / 0.013
u_packer/leaf5638110               relay leaf5638119 (buf_16)   1       599   1,497       689 / 772 / 0 / 0     230       0.310 / 0.010
=================================  ===========================  ======  ====  ==========  ====================  ========  =============

u_row_writer0/leaf11138660 is a relay net with the fault of section 6. The
gate u_gate_write sits at (1,193, 1,345) um below u_row_bank1, and one of
its regions is a single leaf buffer (leaf11048660, eleven write_data
registers) at (788, 1,851) um above the bank. The region tap leaf11148670
stands beside the gate and drives the relay leaf11138669. By the region tap
rule the relay was aimed 500 um from the leaf buffer toward the gate, at
about (1,010, 1,573) um, inside the bank. The legal spot moved it 154 um
south to the bank's lower edge (1,017, 1,419 um), and the 662 um from there
to the leaf buffer was never measured.

Both L-shaped paths from the relay to the leaf buffer cross u_row_bank1. The
route runs west below the bank, dips about 130 um further south into the
cell rows between x 770 and 1,000 um, climbs the 60 um gap between
u_row_bank0 and u_row_bank1 and turns east along the bank's upper edge. A
path that kept to the bank's edge would need about 840 um, against 1,118 um
of global route and 1,100 um of met1 and met2 wire. The relay leaves 0.320
ns of slew at its output and the wire brings it to 0.532 ns at the leaf
buffer, which loses another 0.13 ns of cell delay to it (0.501 against 0.372
ns). The eleven registers sat 0.30 ns below the latest of clk_half on the
estimate, so the rise of 0.23 ns leaves them at 5.41 ns, ranks 93 to 113 of
1,549, and the net does not set the skew. The global-route estimate gave the
pin 0.342 ns, so sign-off's extraction is the first view that shows it over
the limit.

u_row_rx0/gen_entry[30].entry_clk is a leaf gate net. The sdlclkp_4 at (869,
1,285) um drives one leaf buffer 70 um north (leaf6348190, six registers)
and one 174 um west and 81 um north (leaf6338189, ten registers), so its
half-perimeter is just over the 250 um gate span. The branch to the west
leaf buffer was routed 100 um south of the gate, west along y 1,180 um and
back north on met2 at x 690 um, which doubles the net to 531 um of guides
and 523 um of wire on all four layers. The neighbouring gen_entry[29], with
nearly the same pins, took the direct row on met3 and reached 0.354 ns. The
u_row_rx0 registers lie in one of the most used areas of the final
congestion map, but the global route reported no overflow there. Its final
overflow was zero, and the 29 gcells of its congestion report lie above
u_row_bank2 and u_row_bank3 and, for one, below the gap between u_row_bank1
and u_row_bank2. The detour is therefore the router's choice in a busy area
and not a blocked path.

The extra 37 fF of wire is driven by the gate itself, so the gate output and
both leaf buffer inputs reach 0.510 to 0.514 ns, and the gate's own delay
rises by 0.12 ns (0.665 against 0.547 ns on the estimate). The sixteen
registers end at 5.31 to 5.39 ns, ranks 722 to 2,032 of 9,945 in clk_root,
so this net does not set the skew either. The global-route estimate already
showed 0.469 ns.

The route shape rule of the clock net check in ``flow/clock_nets.tcl`` (no
crossing of an SRAM, at most 1.5 times the half-perimeter on the global
route) flags both nets on ``5_1_grt.odb``. It reports nine faults on six
nets there. The two u_packer relays and u_row_writer0/leaf11138660 cross a
bank and exceed the length, the gate nets of gen_entry[30] in u_row_rx0 and
gen_entry[44] in u_row_rx2 exceed the length, and u_scheduler/leaf11698716
crosses u_row_bank1 by the L-path test although it is routed in 533 um with
0.154 ns of slew.

7.2 Skew by corner and mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock check's figures at each corner and mode are given below, with the
skew of the same domain on the placement estimate and the routed skew
without the 66 sinks behind the two u_packer relay nets. Only ss exceeds the
specification's limits of 0.6 ns of skew and 3.5 ns of insertion.

=====  ======  ===========  ======  ========  =========  =====  =============  ============
Mode   Corner  Clock        Sinks   Earliest  Insertion  Skew   Skew on        Skew without
                                    (ns)      (ns)       (ns)   estimate (ns)  relays (ns)
=====  ======  ===========  ======  ========  =========  =====  =============  ============
func   ss      clk_root     9,945   4.998     5.536      0.538  0.391          0.538
func   ss      clk_half     1,549   4.992     5.840      0.847  0.385          0.429
func   ss      clk_quarter  129     5.092     5.358      0.267  0.184          0.267
func   tt      clk_root     9,945   2.716     3.074      0.358  0.275          0.358
func   tt      clk_half     1,549   2.739     3.222      0.483  0.245          0.265
func   tt      clk_quarter  129     2.814     2.936      0.123  0.092          0.123
func   ff      clk_root     9,945   1.774     1.984      0.209  0.203          0.209
func   ff      clk_half     1,549   1.805     2.096      0.291  0.184          0.152
func   ff      clk_quarter  129     1.841     1.912      0.071  0.064          0.071
shift  ss      scan_clk     11,623  5.001     5.849      0.847  0.405          0.544
shift  tt      scan_clk     11,623  2.722     3.227      0.506  0.275          0.358
shift  ff      scan_clk     11,623  1.778     2.099      0.322  0.203          0.209
=====  ======  ===========  ======  ========  =========  =====  =============  ============

The same two u_packer relay nets set the late end of clk_half at every
corner and of scan_clk at every corner of shift mode. The 66 sinks behind
them are the 66 latest of the domain in all six sessions. Their wire delay
follows the corner (0.323 and 0.310 ns at ss, 0.227 and 0.215 ns at tt,
0.160 and 0.154 ns at ff), and the slew at their taps stays under the limit
at tt (0.469 and 0.449 ns) and ff (0.332 and 0.321 ns). They add 0.42, 0.22
and 0.14 ns to the skew of clk_half at ss, tt and ff, and 0.30, 0.15 and
0.11 ns to that of scan_clk. Neither net lies on a path of clk_root or
clk_quarter.

The latest and earliest register groups of each domain are listed below,
each arrival routed against the estimate.

=====  ======  ===========  =========================  =============  ==============================  =============
Mode   Corner  Clock        Latest                     Arrival (ns)   Earliest                        Arrival (ns)
=====  ======  ===========  =========================  =============  ==============================  =============
func   ss      clk_root     u_row_rx2 gen_entry[44]    5.536 / 5.378  u_row_rx0 gen_entry[11]         4.998 / 5.132
func   ss      clk_half     u_packer read_address[10]  5.840 / 5.458  u_col_bank0 SRAM clk1           4.992 / 5.234
func   ss      clk_quarter  u_packer bf_valid          5.358 / 5.278  u_packer bf_data[64]            5.092 / 5.168
func   tt      clk_root     u_row_rx2 gen_entry[38]    3.074 / 2.993  u_row_rx0 gen_entry[11]         2.716 / 2.837
func   tt      clk_half     u_packer read_address[10]  3.222 / 3.064  u_col_bank0 SRAM clk1           2.739 / 2.905
func   tt      clk_quarter  u_packer bf_valid          2.936 / 2.932  u_packer bf_data[64]            2.814 / 2.901
func   ff      clk_root     u_row_rx2 gen_entry[38]    1.984 / 2.023  u_row_rx0 gen_entry[11]         1.774 / 1.901
func   ff      clk_half     u_packer read_address[10]  2.096 / 2.073  u_row_writer1 write_address[3]  1.805 / 1.916
func   ff      clk_quarter  u_packer bf_valid          1.912 / 1.974  u_packer bf_data[64]            1.841 / 1.969
shift  ss      scan_clk     u_packer read_address[10]  5.849 / 5.458  u_col_bank0 SRAM clk1           5.001 / 5.234
shift  tt      scan_clk     u_packer read_address[10]  3.227 / 3.065  u_row_rx0 gen_entry[11]         2.722 / 2.837
shift  ff      scan_clk     u_packer read_address[10]  2.099 / 2.073  u_row_rx0 gen_entry[11]         1.778 / 1.901
=====  ======  ===========  =========================  =============  ==============================  =============

The rise from the estimate of the 10 latest and the 10 earliest sinks is
given below, split by the kind of stage as in section 6. The tap columns
hold the region taps, the relays and the leaf buffers, so the relay nets of
u_packer fall under tap wire.

========  ========  ===========  ======  ========  ======  ======  =========  =========  ========  ========  ==========
Mode and  Clock     Sinks        Routed  Estimate  Rise    Root    Line wire  Line cell  Tap wire  Tap cell  Gate and
corner                           (ns)    (ns)      (ns)    (ns)    (ns)       (ns)       (ns)      (ns)      delay (ns)
========  ========  ===========  ======  ========  ======  ======  =========  =========  ========  ========  ==========
func ss   clk_root  latest 10    5.535   5.375     +0.160  -0.065  +0.400     -0.277     +0.003    +0.023    +0.076
func ss   clk_root  earliest 10  5.001   5.138     -0.137  -0.062  +0.165     -0.191     +0.002    -0.018    -0.033
func tt   clk_root  latest 10    3.070   2.991     +0.079  -0.048  +0.272     -0.178     +0.058    -0.021    -0.004
func tt   clk_root  earliest 10  2.718   2.839     -0.121  -0.043  +0.093     -0.113     0.000     -0.021    -0.038
func tt   clk_half  latest 10    3.183   3.016     +0.167  -0.051  +0.139     -0.109     +0.222    -0.016    -0.017
func tt   clk_half  earliest 10  2.746   2.866     -0.120  -0.051  +0.075     -0.103     +0.007    -0.024    -0.024
func ff   clk_root  latest 10    1.982   2.028     -0.046  -0.040  +0.171     -0.173     +0.033    -0.031    -0.006
func ff   clk_root  earliest 10  1.776   1.902     -0.126  -0.036  +0.059     -0.094     0.000     -0.021    -0.035
func ff   clk_half  latest 10    2.074   2.043     +0.031  -0.042  +0.088     -0.099     +0.154    -0.054    -0.016
func ff   clk_half  earliest 10  1.806   1.916     -0.110  -0.040  +0.064     -0.097     +0.001    -0.018    -0.020
shift ss  scan_clk  latest 10    5.777   5.377     +0.400  -0.060  +0.206     -0.139     +0.324    +0.084    -0.015
shift ss  scan_clk  earliest 10  5.008   5.146     -0.138  -0.053  +0.144     -0.173     +0.002    -0.019    -0.037
shift tt  scan_clk  latest 10    3.189   3.016     +0.173  -0.046  +0.139     -0.109     +0.222    -0.016    -0.017
shift tt  scan_clk  earliest 10  2.724   2.839     -0.116  -0.038  +0.093     -0.113     0.000     -0.021    -0.038
shift ff  scan_clk  latest 10    2.077   2.043     +0.034  -0.038  +0.088     -0.099     +0.154    -0.054    -0.016
shift ff  scan_clk  earliest 10  1.779   1.902     -0.123  -0.033  +0.059     -0.094     0.000     -0.021    -0.035
========  ========  ===========  ======  ========  ======  ======  =========  =========  ========  ========  ==========

In clk_half the tap wire makes the spread at every corner. The latest sinks
gain 0.32, 0.22 and 0.15 ns of tap wire at ss, tt and ff on the relay nets,
where the earliest gain at most 0.011 ns. The lines add a further 0.10, 0.06
and 0.02 ns of difference at ss, tt and ff. The tap behind each relay gains
0.12 to 0.14 ns of cell delay from the slew at ss, 0.03 ns at tt and none at
ff, while each relay cell loses 0.03 to 0.05 ns against the resistive load
of its long wire at every corner. So at ff the latest sinks rise by only
0.03 ns while the domain as a whole falls by 0.085 ns. The earliest clk_half
sinks (the u_col_bank0 SRAM clock at ss and tt, the write_address registers
of u_row_writer1 at ff) fall because their line buffers lose more cell delay
than their wires gain.

In clk_root the lines make the spread. The latest groups are entries of
u_row_rx2 in the channel above u_row_bank2 and u_row_bank3, at the far end
of long lines (six buf_16 on clk_gated_line4 for gen_entry[44], five on the
line of gen_entry[38]). Their line wire rises by 0.40, 0.27 and 0.17 ns at
ss, tt and ff, against 0.17, 0.09 and 0.06 ns on the earliest group
(u_row_rx0 gen_entry[11] at every corner), and the loss of line cell delay
makes up only part of the difference. At ss gen_entry[44] also carries the
over-length gate net of section 7.1 (318 um routed against 209 um of
half-perimeter, in the congested channel), which adds 0.10 ns in its gate
and tap. So it leads at ss but falls to 16th at tt and 30th at ff, where
gen_entry[38] leads, with gen_entry[21] of u_row_rx2 and gen_entry[19] of
u_col_rx2 within 0.03 ns at every corner. At ff the routed skew of clk_root
(0.209 ns) is barely above the estimate's (0.203 ns).

clk_quarter rises almost uniformly, and its spread beyond the estimate comes
from one register. bf_valid hangs on a line of its own from the domain gate
(clk_quarter_line1, four buf_16), whose wire rose by 0.34 ns at ss, so it
rose 0.15 to 0.18 ns more than the bf_data registers. Without it the skew of
clk_quarter would be 0.157 ns at ss.

In shift mode scan_clk reaches all 11,623 sinks through the scan input of
the test mux, 0.003 to 0.009 ns later than in func mode, so its arrivals are
those of func mode with that offset. Its skew is the spread over the three
functional trees. It takes its late end from the u_packer relays and its
early end from the earliest of clk_root and clk_half (the u_col_bank0 SRAM
clock at ss, u_row_rx0 gen_entry[11] at tt and ff). Without the relay sinks
the late end would pass to the u_row_rx2 entries of clk_root, and the skew
would be 0.544, 0.358 and 0.209 ns, so at ss clk_half and scan_clk would
both come within the 0.6 ns limit. The insertion of the functional clocks at
ss would still be 1.9 to 2.0 ns over its limit.

7.3 Not checked
~~~~~~~~~~~~~~~

The congestion of the u_row_rx0 area was read from the flow's final
congestion map and overflow report. The global-route estimate was timed in
func mode only. The crossings and the hold of the port registers at tt and
ff were not traced.

8. Relays through the bank gaps and clock-net spacing
-----------------------------------------------------

The region taps of ``flow/clock_tree.tcl`` now aim each relay along the way
to the gate through the nearest bank gap, measure the reach from the
relay's legal spot to the group it drives again, with the detour through a
gap, and bring the relay back toward its group until it reaches 500 um or
less, adding relays as needed. The per-stage clock net check fails a clock
net that crosses an SRAM or whose global route is more than 1.5 times its
half-perimeter. Nets of more than two loads are measured against their
rectilinear spanning tree, since 466 leaf cluster nets of rx64-r12 route
at 1.5 to 2 times their half-perimeter without a detour. On the databases
of rx64-r12 the check failed as listed below.

===============  ======  =========================================================
Database         Faults  Nets
===============  ======  =========================================================
``4_cts.odb``    4       the two u_packer relays, u_row_writer0/leaf11138660 and
                         u_scheduler/leaf11698716 cross a bank
``5_1_grt.odb``  9       the same four cross a bank; the first three and the
                         gate nets of gen_entry[30] (u_row_rx0) and gen_entry[44]
                         (u_row_rx2) exceed 1.5 times their half-perimeter
``6_final.odb``  9       as on ``5_1_grt.odb``
===============  ======  =========================================================

On the same placement (``3_place.odb`` of rx64-r12, which release 1.2.1
reproduces bit for bit) the new tree added two relays (1,241 buffers
against 1,239), and the check passed on its ``4_cts.odb``. A plain global
route of it in a session of its own (``global_route -congestion_iterations
50``, the flow's layer settings) had no overflow and no fault. The flow run
of release 1.2.1 gives the routed figures.

The coupling of the rx64-r11 ECO trial was traced with
``flow/clock_neighbours.py`` on the trial's routed database
(``routed_plain.odb``, 268 nets routed again). It sums the parallel run of
rerouted signal wires within 0.6 um of a clock wire on the same layer.
Of 3,654 clock nets, 404 had such neighbours, 335 of them without a rule,
and the largest runs were beside leaf nets and gate nets of the row and
column receivers (``u_row_rx2/leaf7627293`` 99 um, ``u_row_rx2/gen_entry[58].entry_clk``
61 um, ``u_row_rx0/gen_entry[58].entry_clk`` 45 um). The run by layer is
given below.

============  =====  ==============
Rule          Layer  Parallel run
                     (um)
============  =====  ==============
none          met1   844
none          met2   672
none          met3   878
clock_trunk   met1   382
clock_trunk   met2   248
clock_trunk   met3   0
clock_trunk   met4   0
============  =====  ==============

The trunk rule kept every new wire off met3 and met4, so the shift came
from unspaced clock wire, 41% of it on met1, where a rule would also bind
the register pins. A rule of double spacing on met2 to met4 for every
clock net below the trunks (``clock_leaf``, 3,709 nets) was run in the
first attempt at release 1.2.1 (commit afed818). Its global route had no
overflow (usage 15.17% against 15.03%), but the slew repair after global
routing took about 270 s for every 1,000 nets, against 35 s on rx64-r12,
and would have taken about three hours. Stack samples of the process lay
in the global router's search for congested nets after each change
(``FastRouteCore::getCongestionNets`` under ``updateDirtyRoutes``). The run
was stopped after 12,000 of 40,600 nets, and the rule was taken out again
(commit 4076333). The ECO's router holds the clock wires as special shapes
(``flow/eco_hold.py``), which is where new wires can be kept a spacing
further off on every layer without a cost to the flow.
