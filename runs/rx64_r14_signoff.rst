.. ===========================================================================
.. rx64_r14_signoff.rst  Run record of the release 1.4 attempts
.. ===========================================================================

===============================================
Run record: release 1.4, cloned-gate clock tree
===============================================

1. Runs
-------

Release 1.4 replaces the flow's clock tree with the tree of cloned leaf
gates (plan, section 10) and keeps the RTL and the ID of release 1.2. Each
run below is a clean clone of one commit, built by ``make signoff
RUN=NAME`` with its build folder empty. The runs and what stopped them are
listed below.

==========  =======  =======  ===============================================
Run         Commit   Threads  Result
==========  =======  =======  ===============================================
rx64-r14    308d8d2  8        clock nets of no register on met3 and met4;
                              the balance stopped on GRT-0183
rx64-r14    4052c42  8        second start with the trunk rule taken off
                              delay nets; the clock net check after CTS
                              failed two lines that went round the die edge
rx64-r14a   f2953b5  6        routed and signed off: SIGNOFF FAIL (clocks,
                              record); own checks fail skew and clock-path
                              slew at ss
rx64-r14b   04aec83  8        clock nets of no register on met2 to met4;
                              stopped after global route to free the cores
rx64-r14c   9b6bf5b  8        clones held to 6 registers within 100 um;
                              stopped in placement for the balance change
rx64-r14d   47e75b1  8        balance on sign-off's wire figures; stopped
                              after the balance for the segment change
rx64-r14e   4136bbf  8        segments of at most 800 um (section 4)
==========  =======  =======  ===============================================

2. Lines on met3 and met4
-------------------------

The budget (run record "Clock insertion budget at ss", section 3) puts the
lines on met3 and met4, where the trunk rule doubles their width. The first
start of rx64-r14 held every clock net that clocks no register to those
layers, and its balance stopped in the first pass::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_clocks/balance_delay1468930
    [ERROR GRT-0183] Net u_row_writer1/u_gate_write/balance_delay10089792: heap underflow during 3D maze routing.

The delay cells of the balance had taken the trunk rule of the line they
were inserted on. With the rule taken off every clock net that no buf_16
or clkbuf_16 drives (4052c42), the balance ran all passes. The second
start then stopped at the clock net check after CTS::

    CLOCK NET FAULT u_col_rx2/clk_gated_line31_27921 routes 1428 um against 849 um
    CLOCK NET FAULT clk_half_line14_38080 routes 3802 um against 905 um

``clk_half_line14_38080`` runs from the centre band at (1483, 1312) to a
hub in the north channel at (1116, 1851). Its guides leave the bank gap
beside the driver, run west along the centre band, up the west edge and
back east above the row banks. The gap holds four 1.6 um met4 straps in
its 60 um, and other lines did cross it on met4, so why the router left it
was not found. The same database routed again with the range widened to
met2 to met4 gave no fault, with 131 mm of line on met3 and 58 mm on met2.
rx64-r14b was started with that range and stopped after global route, so
that its cores could go to the runs below. The lines on met3 and met4 were
therefore not routed or extracted.

3. Routed clone tree, rx64-r14a
-------------------------------

rx64-r14a kept every clock net on met1 to met4, as the clone tree's own
runs did, and ran to the end of the base level in 111 minutes. Detailed
routing ended with 0 violations and the ECO stage repaired one hold
endpoint with one cell (clock check PASS). Sign-off failed two checks::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 156.44 ps (at most 150), u_col_rx1/gen_entry[18].stored[2]$_DFF_P_/CLK; 7 of 11607 pins over
    FAIL  record       18 of 23 items passed
    SIGNOFF FAIL teak_ct (not signed off): 27 passed; failed: clocks, record

The seven pins hang on one clone of ``u_col_rx1/gen_entry[18]``, which
drives seven registers over 140 um of half-perimeter. The grouping lets a
small group join its neighbour up to a third over the limits of 6
registers and 100 um, so clones are now held to the limits themselves
(9b6bf5b). The record check failed because the tree moved the figures by
more than 2% from release 1.2.1 (cell area 633,005 to 657,441 um2, power
96.67 to 102.33 mW).

``make check-clocks`` on sign-off's extraction gave the figures below.

===================================  ===============  ===============
Figure at ss                         rx64-r121        rx64-r14a
                                     (release 1.2.1)
===================================  ===============  ===============
insertion, clk_root (ns)             5.567            4.460
insertion, clk_half / clk_quarter    5.393 / 5.350    4.302 / 4.261
skew, clk_root and scan_clk (ns)     0.564            0.674
skew, clk_half (ns)                  0.360            0.485
worst crossing difference (ns)       0.343            0.386
clock pins over 0.5 ns               0                13
===================================  ===============  ===============

Insertion came 1.107 ns earlier than release 1.2.1, within 0.02 ns of the
budget's projection of 4.48 ns. The spread of 0.307 ns after the balance
became 0.674 ns, because the balance read the lines on the platform's
0.893 ohm/um and sign-off's extraction gives them 1.8. The earliest
registers (``u_row_tx0``, 3.786 ns) sit at the west end, and the latest
(``u_row_rx2``, 4.460 ns) behind the longest lines, which rose by about
0.31 ns. The balance now reads its arrivals on sign-off's figures per
layer (47e75b1). The thirteen pins over 0.5 ns are line repeater inputs,
most at the end of the first segment out of the root cluster (worst
``clk_gated_line6_27849/A`` at 0.660 ns), where every line leaves on met1
and met2. Rerun with the balance on sign-off's figures (rx64-r14d), the
same segments still read 0.45 to 0.50 ns on the estimate, so segments are
now cut at 800 um (4136bbf).

The other own checks passed on rx64-r14a: no unknown control output,
99.7% of flops gated, 52.00% final utilization, no unconstrained crossing
path, 8 chains over 11,607 flops, and idle power 2.84 mW against 82.27 mW
at load (3.4%). The final layout holds 1,093 hold cells against 1,810 in
release 1.2.1, 2,297 clones and 1,388 balance delay cells. Setup at ss
was +1.282 ns and hold +0.0001 ns at ff in shift.

4. Release 1.4, rx64-r14e
-------------------------

rx64-r14e is a clean clone of 4136bbf, built by one uninterrupted ``make
signoff RUN=rx64-r14e FLOW_THREADS=8``. Against rx64-r14a it holds each
clone to 6 registers within 100 um, balances on sign-off's wire figures and
cuts the lines at 800 um. The flow's own lines for the clock steps are given
below.

::

    4_1 tree       Leaf gate clones: 2431; Clone enables: 427 nets buffered with 680 buffers
                   Domain clk_gated: 2577 gate drivers, 29 leaf buffers, 220 hubs, 42 lines, 4 root buffers
    4_2 balance    Tree on global routes: 11623 sinks from 2.032 to 4.728 ns at ss
                   Sizing round 2: 11623 sinks from 4.460 to 4.767 ns at ss
                   Balance at ss: 2241 delay cells; Clock pins over 0.45 ns at ss: 0
    4_3 finish     bf_clk pin 4.674 ns, bf registers 4.379 ns, all registers 4.423 ns at ss
                   Inserted 1118 hold buffers.
    5_1 grt        Total  3057449  486660  15.92%  0 / 0 / 0   (overflow)
                   Inserted 104 hold buffers.
    5_2 route      Number of violations = 0.
    check          CLOCK NETS PASS at 4_1_tree, 4_cts, 5_1_grt, 5_route and 6_final
    5_4 eco        ECO cells added or resized: 0, nets changed: 0

The sign-off of the run passed 28 checks and failed only record, because
the tree moved the figures beyond 2% of release 1.2.1's row::

    fail cell_area_um2: 6.6869e+05, recorded as 6.33e+05 (within 1.27e+04)
    fail power_mw: 107.17, recorded as 96.635 (within 1.93)
    fail timed_endpoints: 53937, recorded as 49075 (within 982)
    fail wire_length_um: 3.4696e+06, recorded as 3.2657e+06 (within 6.53e+04)
    SIGNOFF FAIL teak_ct (not signed off): 28 passed; failed: record

``signoff run signoff/teak_ct.toml --record`` in the run's clone then gave
SIGNOFF PASS with 28 checks and wrote the row of runs/signoff.csv (11d0d07),
and ``signoff run signoff/teak_ct.toml --release`` on the same build in a
clone of 11d0d07 gave SIGNOFF PASS with 29 checks, record included.
The adoption gates of the tree are listed below against release 1.2.1, each
on sign-off's extraction of the routed result.

=======================================  ===============  ===============  ======
Gate                                     rx64-r121        rx64-r14e        Met
=======================================  ===============  ===============  ======
sign-off in func and shift               PASS (29)        PASS (28, the    yes
                                                          record run)
insertion at ss, at most 5.067 ns        5.567            4.698            yes
skew at ss, clk_root / clk_half          0.564 / 0.360    0.471 / 0.461    yes
skew at ss, clk_quarter / scan_clk       0.280 / 0.564    0.260 / 0.487    yes
worst crossing difference at ss          0.343            0.314            yes
clock pins over 0.5 ns, every corner     0                0 (worst 0.470)  yes
idle power against load                  3.0%             3.5%             yes
flops behind clock gates                 99.7%            99.7%            yes
hold cells in the final layout           1,810            1,222            yes
global-route overflow                    0                0                yes
equivalence (sign-off equiv, rtl)        PASS             PASS             yes
scan chains, ``make check-scan``         8, 11,607 flops  8, 11,607 flops  yes
=======================================  ===============  ===============  ======

At tt and ff every skew is at most 0.325 ns and every insertion at most
2.623 ns. Insertion at ss is 0.869 ns earlier than release 1.2.1 and still
1.198 ns over the specification's 3.5 ns, which stays pending. The 800 um
segments cost about 0.24 ns against rx64-r14a's 4.460 ns. The tree added
134 clones and 853 balance delay cells against rx64-r14a, and power rose
from 96.6 mW (release 1.2.1) to 107.2 mW, of which 35.1 mW is clock power.
Setup at ss is +1.050 ns and hold +0.018 ns at ff. The own checks passed
except check-clocks, which misses only insertion at ss (4.698, 4.672 and
4.502 ns for clk_root, clk_half and clk_quarter): no unknown control
output, 99.7% of flops gated, 52.19% final utilization, no unconstrained
crossing path, 8 chains and idle power 3.10 mW against 87.45 mW at load.

5. Release 1.3's change on the release 1.4 database
---------------------------------------------------

``make signoff`` then built release 1.3's change on rx64-r14e's database
(``make eco1``). The patch step copied in 628 gates and 9 registers, and two
clock nets gained the new registers (``u_ingress/clk_gated_leaf_267598`` and
``u_ingress/clk_gated_leaf_287600``). Both passes routed to 0 violations.
The slew rise of the second pass had a median of 1.000, a p95 of 1.112 and
a maximum of 1.423 on 628 nets, and one net ended over the limit::

    net                                       result  repair   ratio  view        pin
    eco1_net_22                                0.774   0.679   1.139  extraction  eco1_26/A

The sign-off of that level fails electrical on its 7 pins::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 7 pins over; worst eco1_24/A3 0.7738 ns (at most 0.75), eco1_26/A 0.7738 ns (at most 0.75)

The second pass repairs with a slew margin of 20% on the first pass's
extraction. The net read 0.581 ns there, under the margin; the pass then
made one of its loads an a32oi_4, which raised it to 0.679 ns, and its
new routes took it to 0.774 ns. The trace and the fix (ca406f8) are in
runs/rx64_r15_signoff.rst. The sign-off of the level passed 28 checks and failed
electrical and record, whose row is release 1.3's on release 1.2.1
(cell area 641,075 to 676,720 um2, power 96.7 to 107.3 mW)::

    SIGNOFF FAIL teak_ct_eco1 (not signed off): 28 passed; failed: electrical, record

Its clock-effect check fails as release 1.3's did, with 1,800 sinks over
10 ps at ss in func (worst +65.9 ps at ``u_ingress/payload_count[3]``, on a
leaf net that gains new registers) and 25 at ff. Skew and insertion moved
by 5 ps at most (scan_clk skew 0.487 to 0.492 ns, insertion 4.698 to
4.700 ns). The level's own checks (``eco1-checks``) were still running
when this record was written, and their results are not given here.
The same change on rx64-r14a's database failed electrical (7 pins at
0.780 ns), hold by 26 fs at ff and the bf_clk output hold in shift by
0.6 ps, besides the clone slew that rx64-r14e removed.

6. Open
-------

* Release 1.3's change on the release 1.4 database was not signed off in
  this run (section 5). It is signed off after the fix of ca406f8, in the
  runs of runs/rx64_r15_signoff.rst.
* Insertion at ss, 4.698 ns against 3.5 ns, stays in ``signoff/pending``.
  Lines on met3 and met4 at double width were not routed (section 2).
* The per-um wire figures that the balance reads were measured once, on
  rx64-r121 at ss.
