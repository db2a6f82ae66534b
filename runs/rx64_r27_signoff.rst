===================================================================
Releases 1.5 and 1.6: hold limit repair and layout pass, rx64-r27
===================================================================

This pass builds the repaired column writer hold limit into releases 1.5
and 1.6, changes the clock tree's balance and first line segment, adds a
last slew repair to release 1.6's ECO, and lays both releases out again
in run rx64-r27.
Bench figures come from the sign-off's bench check on the working tree
unless a run is named.

1. Hold limit
=============

The limit of ``rtl/teak_credit_deadline.sv`` counted from the cycle in
which a column writer took a header (``held = ~col_ready``). The
neighbour's own LINK_TIMEOUT counts only while it has a flit and no
credit, which starts once the receive buffer behind the header is full,
up to RX_DEPTH flits later, so the limit fired about RX_DEPTH cycles
before the neighbour's wait came near LINK_TIMEOUT - 32. Each column
receiver now reports ``credits_spent``, set while its write pointer is
one buffer ahead of its credited pointer, and the limit counts the cycles
in which the writer holds and that flag is set (commit 2589bda).

The test ``hold_limit_live`` (in the ``late_sources`` run) plays ten
frames at full rate with column link 2 silent for frame 2 and column link
1 silent from frame 7, and needs every live frame written and sent.

=====================================  ==========================================  ==========================================
Figure                                 Count from the header (189a37c)             Count of the neighbour's wait
=====================================  ==========================================  ==========================================
hold_limit_live, frame 9 of link 0     dropped 941 cycles into the wait, lane 1    written and sent, longest wait 977
                                       zero with four flags
silent_neighbour run, live drops       six (release 1.5), four (release 1.6)       none (release 1.5), four (release 1.6)
column_stall runs, live drops          one each                                    none (release 1.5), one each (1.6)
drop at the limit                      not measured                                1,005 cycles of wait (round_trip 16)
bench, coverage, mutants               12 of 12 on 189a37c's bench                 12 of 12, 647 of 647 lines, 295 of 295
                                                                                   branches, 28 of 30 and 19 of 20
=====================================  ==========================================  ==========================================

Over draws 1 to 40 of the hold_limit_live traffic run to 14 frames, the
old count dropped frame 9 of a live neighbour early in 8. Run to 14
frames, frames 11 and 13 of the live neighbours wait 1,029 cycles with
the limit disabled, so the repaired limit drops them, as Specification
section 12.5 gives for a backed-up array; the test therefore stops after
frame 10. Three altered copies of the RTL, not kept, each fail the
seed-2 run: a drop two cycles late, two cycles early, and none.

2. Clock tree trials on one placement
=====================================

Synthesis, floorplan and placement of the repaired RTL ran once, in
rx64-r21 (commit 2589bda, 8 threads). The later runs took that placement
by its stage key and built the clock tree again. The figures are the
balance stage's, at ss on global routes.

=========  ============================================  ===============  ============  ========  =========================================
Run        Clock tree change                             Tree before      Window        Latest    Result
                                                         balance, latest  (ns)          after     
                                                         sink (ns)                      (ns)      
=========  ============================================  ===============  ============  ========  =========================================
rx64-r21   window fixed below the latest sink, 50 ps     4.916            4.666-4.866   4.979     5,359 delay cells; the clock net check
           of headroom; first line segment 700 um                                                 stopped the run: a 17 um delay-cell net
                                                                                                  routed over 62 um
rx64-r22a  as rx64-r21, clock nets on met2 to met4       5.060            -             -         stopped at the balance
rx64-r22b  as rx64-r21, first segment 800 um             5.003            -             -         stopped at the balance
rx64-r23   window below the 99.9th percentile of the     4.916            4.537-4.737   4.848     4,898 delay cells, clock net check
           arrivals (4.787 ns), 50 ps of headroom                                                 passes; carried on to GDS
rx64-r24   as rx64-r23, far lines with one hub each      -                -             -         stopped by the global router in the
                                                                                                  balance (GRT-0228, an edge over its
                                                                                                  limit)
rx64-r25   as rx64-r23 without headroom: the window      4.916            4.537-4.787   4.854     1,411 delay cells, clock net check
           top at the 99.9th percentile                                                           passes; the machine was shut down in
                                                                                                  its global route
rx64-r26   as rx64-r25, delay stages 10 um clear of      4.916            4.537-4.787   4.874     1,409 delay cells; shut down in its
           the SRAM edges (bd5370d)                                                               global route like rx64-r25
rx64-r27   clean clone of bd5370d on a new machine,      4.916            4.537-4.787   4.874     1,409 delay cells, as rx64-r26; routed
           from synthesis                                                                         and signed off (section 4)
=========  ============================================  ===============  ============  ========  =========================================

The latest sinks of every trial are four registers of
``u_scheduler/u_gate_address/u_cell_r12`` on clock line 14 of clk_half,
3,304 um from the root cluster with six line stages, whose last repeater
drives two hubs 480 um apart (hub input slew 0.37 ns). In rx64-r19 the
balance raised its window with every pass, from a latest sink of 4.785 ns
to 4.879 ns, and the balanced sinks set the insertion at sign-off
(4.784 ns). A window fixed from the tree stops that, but rx64-r21's tree
started 0.13 ns later than rx64-r19's, so no window below its latest sink
brings the insertion to the 4.698 ns at which the miss was listed.

3. Last slew repair of release 1.6, trial on rx64-r19
=====================================================

Release 1.6 on rx64-r19 failed sign-off on two nets. Both causes were
traced on sign-off's extraction at ss:

* ``u_col_writer1/_122_``, a released net, has the same two pins in both
  layouts, but the second pass's router laid it again with 0.021 pF of
  wire against 0.010 pF, and its o21ai_1 driver went from 0.446 ns to
  0.767 ns.
* ``eco1_net_12`` was 0.574 ns in the second pass's view. The sizing step
  judged every net once, before it sized ``eco1_17`` up from a32oi_1 to
  a32oi_2, whose B2 input then loaded ``eco1_net_12`` more.

Two changes follow (1a20ad2, a52607d). The second pass makes its sizing
plan again after each sizing, and frees released drivers over 90% of the
limit on its view (none in rx64-r19). make eco1 then repairs the second
pass's routed result in place (``make eco1-final``): each net over the
limit less 5% on sign-off's extraction at ss has its driver sized where
the larger master fits at its origin, or a buf_4 at its driver, and only
those nets are routed again with the clock wires held. repair_design
could not serve here: it judges a net on its own placement estimate, on
which none of these nets is over the limit, and with every other cell
held it changed nothing.

The trial on rx64-r19's release 1.6 (4 threads, 42 minutes) buffered four
nets, ``u_col_writer1/_122_`` (0.767 ns), ``eco1_net_12`` (0.774 ns),
``eco1_net_207`` (0.725 ns) and ``u_col_tx0/net13186`` (0.715 ns), none of
whose drivers had room for a larger master. The detailed router started
from 96 violations around the eight changed nets and reached none after
five iterations. The global route of the changed nets needed
``-allow_congestion``, because the fresh guides of the whole layout
overflowed on met2 (GRT-0116). Every clock net stayed as it was, and the
proof held for 1,348 register inputs. Sign-off's checks on the result,
run alone::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=13.333 setup_slack_ns=0.88913 hold_slack_ns=0.002814

The drc, lvs, antenna and other checks were not run on this trial.

4. Release 1.5 in rx64-r27
==========================

rx64-r27 is a clean clone of bd5370d on a new machine (``make finish``,
8 threads on CPUs 0 to 7): synthesis to GDS in 2 h 2 min, of which the
detailed route took 72 min (4,337 s, no violation left, antenna repair
included). Its clock balance gave rx64-r26's figures (section 2). Global
routing ended with no overflow and the clock net check passed after the
tree, after global routing and on the final database. The ECO stage
(``make eco``) found nothing to repair and passed the routed result
through.

Sign-off (``signoff run signoff/teak_ct.toml -j 4 --record``, 27 min)::

    SIGNOFF PASS teak_ct: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.880314 hold_slack_ns=0.024577 cell_area_um2=6.5943e+05 power_mw=103.32

The release run, ``signoff run signoff/teak_ct.toml`` in a clean clone of
d2e4a0c (which holds the recorded row) on rx64-r27's build, 23 min::

    SIGNOFF PASS teak_ct: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks (``make -k checks`` on the same build):

=====================  ========================================================
Check                  Result on rx64-r27
=====================  ========================================================
check-x                pass, 2,665 clk_root cycles after the reset sequence
check-gating           pass, 99.6% of flops behind clock gates
check-util             pass, 46.09% at the start, 50.08% placed, 52.03% final
check-crossings        pass
check-scan             pass, 11,661 of 11,661 flops on 8 chains
check-idle-power       pass, 3.4% (2.750 of 81.965 mW at tt)
check-clocks           fail on insertion at ss only: clk_root 4.732 ns,
                       scan_clk 4.737 ns, clk_half 4.673 ns, clk_quarter
                       4.537 ns against 3.5 ns; skew at most 0.476 ns
                       (scan_clk, ss); crossing arrivals within 0.268 ns;
                       no clock pin over 0.5 ns of slew (worst 0.445 ns at
                       ``u_col_rx2/clk_gated_line28_37681/A``)
=====================  ========================================================

Line 14 of clk_gated now leaves the root cluster on a segment of 629 um,
and its first buffer's slew, 0.505 ns in rx64-r19, is no longer the worst.

Insertion is 52 ps earlier than rx64-r19's 4.784 ns but 34 ps over the
4.698 ns of rx64-r14e at which the miss was listed. Of the 62 sinks over
4.698 ns at ss, every one is a clk_root register of ``u_row_rx1`` or
``u_row_rx2`` on a branch that the balance lifted with delay cells: two
balance stages on the clock path of 51 of them (a clkbuf_2 and a
clkdlybuf4s25_2 ahead of the hub, as for ``u_row_rx1/gen_entry[43]`` on
line 21 of clk_gated) and one on the other 11, read from the final
database by a script not kept. The latest natural sinks, the clk_half registers of line
14, read 4.874 ns on global routes but 4.673 ns on sign-off's extraction,
while the balanced branches, whose delay is mostly in cells, fell only
from 4.779 to 4.732 ns. The window's top (4.787 ns, the 99.9th
percentile on global routes) therefore lies about 60 ps above the
latest natural sink once extracted, and the balance itself sets the
insertion. A what-if in OpenSTA on the final database with sign-off's ss
extraction (a script not kept, with ``replace_cell`` and no new routes)
measured two remedies on the routed database. Swapping the five
clkdlybuf4s25_2 balance stages on those branches (0.56 ns each at ss) to
clkdlybuf4s18_2, of the same width, moves the latest sink to 4.711 ns;
the 30 sinks then over 4.690 ns all sit behind seven clkbuf_2 balance
stages between a hub of line 41 of clk_gated and a clock gate of
``u_row_rx2`` (0.23 ns each), which have no faster master of their width.
Taking those seven out, or sizing them up where the rows have room, with
their clock nets routed again, is the change that the what-if points to.
Neither that ECO nor a lower window top at the balance was built, and
hold at ff was not judged for either.

5. Release 1.6 on rx64-r27, stopped
===================================

``make eco1`` started on rx64-r27's database at 08:17 UTC (7 threads on
CPUs 8 to 14), after the base's ECO stage and views. Figures from its log:

* Plan: 52 register inputs rewired, the nine registers of the silent
  count added, 600 gates copied, 1,350 proofs held and 93 refuted; no
  released gate lost its last load, so none is removed. The except list
  written from this plan is the committed ``eco/eco1_frozen.toml``
  (nine names).
* First pass: 262 cells added and 151 resized (21 released drivers in
  place); setup +1.121 ns at ss and hold +0.047 ns at ff on the pass's
  views. Its detailed route (about 60 min) reached no violation in its
  28th iteration, and again after each of two antenna rounds; 2,054 nets
  changed, none of them a clock net, no open net; all 441,104 base cells
  in their places; the logic check proved 1,365 register inputs.
* Second pass, on the first pass's extraction: 46 slew violations on its
  view and setup +0.823 ns at ss before it, 6 after; 13 cells added and
  51 resized (2 released drivers); again no base cell moved. Its detailed
  route (from 09:35 UTC) held one violation from its 44th iteration on,
  while each iteration grew to over 13 minutes, and was stopped at
  12:44 UTC in its 56th of 64 allowed iterations as not converging. The
  same route, run again from the pass's placed database with its end set
  at iteration 45 (6 threads, 13:00 to 14:55 UTC, the same counts at
  every iteration), reported the violation: a met1 short between
  ``u_col_writer1/_051_`` and ``u_col_writer1/_122_`` at (1479.5, 607.4)
  um, where the new cell ``eco1_211`` (or3_1) abutted the released
  ``u_col_writer1/_395_`` (o21ai_1), the driver of ``_122_``, whose net
  gained loads in the patch, and ``_051_`` runs through on met1. Since
  7c92757 each new cell is legalized with one site free on either side.

The last slew repair, the frozen check, sign-off, the clock-effect check
and the own checks of release 1.6 did not run, so release 1.6 on rx64-r27
has no sign-off result.

6. Clock trim on the routed database, run rx64-r27t
===================================================

Section 4 traced the insertion miss to balance stages that global-route
arrivals had asked for. The clock trim stage (``flow/trim.mk``,
``flow/clock_trim.tcl``) makes those stages faster on sign-off's
extraction at ss, after the ECO stage: for each register later than
TRIM_TARGET (4.650 ns) the balance stage nearest to it on its clock path
is a clkdlybuf4s25_2, which becomes a clkdlybuf4s18_2 of the same width,
or a clkbuf balance stage that drives one clock gate or register alone,
which is taken out and its load joined to the hub before it. The trimmed
nets are routed again by the ECO stage's placement, routing and check
scripts with every other clock net held; a second pass trims again on the
extraction of the first. The result is kept only if sign-off's
parasitics, routing, antenna, electrical and slack checks keep their
results (``flow/trim_gate.py``, seen failing on the planted report of
``tests/cases/trim_gate_bad``) and no register is later than TRIM_LIMIT
(4.690 ns) on the final extraction.

``make clock-trim`` ran in rx64-r27's clone at 38dc94b and later commits
of the stage (8 threads, 13:43 to 14:21 UTC). Its first start stopped on
its own clock net check: flow/check_clock_nets.tcl also measures every
clock net's global route, which an ECO result keeps only for the nets it
routed again (3,476 faults, nearly all "no global route"), so the stage
no longer runs it; its type and rule part found no fault on the result.
A single pass had given 4.695 ns against its own estimate of 4.673 ns,
so the stage now runs twice. Figures of the two passes, from their logs
and sign-off's partial runs:

===============================  ================================  ================================
Figure                           Pass 1 (on rx64-r27)              Pass 2 (on pass 1)
===============================  ================================  ================================
latest register, input (ss)      4.732 ns, 524 over 4.650 ns       4.695 ns, 92 over 4.650 ns
stages trimmed                   69: 13 clkdlybuf4s25_2 to s18_2,  26 clkbuf_2 taken out
                                 56 clkbuf_2 taken out
estimate after the trim          4.673 ns                          4.671 ns
clock nets routed again          42 (10 delay stages moved off     8
                                 other clock wires by the
                                 legalizer, within 10 um)
detailed route                   no violation after iteration 5;   no violation after iteration 3
                                 one antenna round, clean again
                                 after its iteration 3
other nets moved by the router   29                                11
held clock wires changed         none of 4,796                     none of 4,804
sign-off partial                 5 of 5 pass; setup +0.863 ns,     5 of 5 pass; setup +0.862 ns,
                                 hold +0.025 ns                    hold +0.025 ns
latest register, extracted (ss)  4.695 ns                          4.671 ns, 17 over 4.650 ns
===============================  ================================  ================================

The earliest register stays at 4.256 ns and the median moves from 4.516
to 4.499 ns. Twelve register clock pins have no rising arrival in the
functional mode and are left out of these counts. Of the 82 clkbuf_2
stages taken out, 70 stood in front of leaf gates of u_row_rx2, 4 of
u_col_rx0, 3 of u_col_tx1, 2 of u_col_tx0 and 3 at the top level; the
stage lists each in its trim.txt.

7. Release 1.5 on rx64-r27t: sign-off and own checks
====================================================

The trimmed result replaced rx64-r27's routed and final databases in its
flow folder (``make clock-trim`` copies them once every check of the
stage has passed), and the chain that followed ran there at 900d6b9:
``make views``, ``signoff run signoff/teak_ct.toml -j 4 --record`` (14:28
to 15:00 UTC), ``make -k checks`` and ``make handoff-tables
RUN=rx64-r27t``.

* Sign-off: SIGNOFF PASS, 28 checks (lock, frozen, rebuilt, levels and
  faults not applicable; the record written, not compared). Setup
  +0.862 ns at ss in func (+5.891 ns in shift), hold +0.025 ns at ff in
  both modes, +0.073 ns at tt, +0.283 ns at ss; 659,020 um2 of cells,
  103.1 mW, 25,037 logic cells, IR drop 0.030%; DRC, LVS, antenna and
  routing clean; bench 12 of 12, coverage 647 of 647 lines and 295 of 295
  branches, mutants 28 of 30 and 19 of 20 (survivors 7, 15 and 102).
* Own checks: check-x, gating (99.6%), utilization (46.09%, 50.08%,
  52.03%), crossings, scan (11,661 of 11,661 flops) and idle power (3.4%)
  pass. check-clocks misses insertion alone, against 3.5 ns at ss:

======================  ===========  =======  =========  ===========  ======
Mode and corner         Clock        Sinks    Earliest   Insertion    Skew
======================  ===========  =======  =========  ===========  ======
func ss_100C_1v60       clk_root     9,998    4.257      4.663        0.406
func ss_100C_1v60       clk_half     1,549    4.256      4.671        0.415
func ss_100C_1v60       clk_quarter  130      4.300      4.538        0.238
shift ss_100C_1v60      scan_clk     11,677   4.261      4.676        0.415
func tt_025C_1v80       clk_root     9,998    2.338      2.604        0.266
func ff_n40C_1v95       clk_root     9,998    1.525      1.692        0.167
======================  ===========  =======  =========  ===========  ======

Crossing arrivals are within 0.264 ns at ss, and no clock pin is over the
0.5 ns slew limit (worst 0.445 ns at ``u_col_rx2/clk_gated_line28_37681/A``,
as before the trim; delay cells at most 0.195 ns, small clock buffers
0.331 ns).

Against rx64-r27: clk_root insertion 4.732 to 4.663 ns, scan_clk 4.737 to
4.676 ns, clk_root skew 0.475 to 0.406 ns, setup at ss 0.880 to 0.862 ns,
hold at tt 0.055 to 0.073 ns, hold at ff unchanged (the same u_col_rx1
path), power 103.3 to 103.1 mW, placed cells 41,373 to 41,292.

The integration tables and the layout picture were written from this
result. The release run, ``signoff run signoff/teak_ct.toml -j 4`` in a
clean clone of b4bcc0e on rx64-r27t's flow folder (15:46 to 16:08 UTC),
gave SIGNOFF PASS with 29 checks, the record among them.

8. Release 1.6 on rx64-r27t
===========================

Two builds of release 1.6 started on rx64-r27t's flow folder, each step
of ``make eco1`` in turn with 7 threads: one in rx64-r27's clone at
900d6b9, without the padding of new cells, and one in a clone at 7c92757
with it (run rx64-r27p), its own ECO folders and the flow folder read from
rx64-r27t. Both had the plan of section 5 (the nine registers, no gate
removed) and the same first-pass repair: 262 cells added and 151 resized
(21 released drivers in place), 871 new cells legalized clear of the
clock wires, 1,218 nets to route.

==================================  ================================  ================================
First pass, detailed route          Without padding (900d6b9)         With padding (7c92757)
==================================  ================================  ================================
violations after iteration 0        5,756                             5,788
route                               16 violations from iteration 35,  no violation after iteration
                                    8 from iteration 39; stopped in   29, about 37 min with its
                                    iteration 43 after about 75 min   antenna rounds
==================================  ================================  ================================

The build without padding was stopped there. In rx64-r27p the first
pass's result kept all 441,072 base cells in place, changed 1,988 nets
(1,218 routed for the ECO, 770 moved by the router, no clock net), left
no net open, and its 1,365 register inputs were proved. Its second pass,
on the first pass's extraction, found 92 slew violations and setup
+0.785 ns at ss, and added 29 cells and resized 79 (5 released drivers),
with hold +0.024 ns at ff on its view.
The second pass's detailed route (15:59 to 16:37 UTC) reached no
violation after iteration 28 and again after one antenna round; 2,133 nets
changed (1,247 routed for the ECO, 886 moved by the router, no clock net)
and no base cell moved.

On sign-off's extraction of that result, 39 pins at ss were over the slew
limit, on released nets of ``u_col_writer1`` that gained loads, several
driven by registers (``u_col_writer1/header[8]`` 0.888 ns,
``_057_`` 0.897 ns). The last repair found 18 nets over 0.712 ns (the
limit less 5%), sized one driver and put a buf_4 on 17 nets. Three
attempts routed that change:

* with flow/eco.tcl as it was, five of the buffers were left against held
  clock wires after legalization, which blocked the clock wires only
  within 10 um of each new cell; the route held six violations from
  iteration 36, shorts and spacing between those buffers' nets and
  ``clk_half_hub_3017792``, ``clk_half_line1_47827`` and
  ``u_col_rx1/word_clk_r4``, which the router may not move, and ended at
  iteration 63 with six (report read after the route);
* with the padding of new cells also in flow/eco.tcl (84fb067), the same
  five stayed against clock wires; stopped in its 5th iteration;
* with clock wires blocked out to 40 um around each new cell when the
  base is held, and a new cell left against one failing the step
  (f04bf80), no buffer was left against a clock wire.

The third route reached no violation after iteration 16, and again after
one antenna round (two diodes). The eco check found no open net, every
held clock wire as it was and the 1,365 register inputs proved, and
``make eco1-frozen`` wrote the committed except list again (nine names).
Sign-off of this result (``signoff run signoff/teak_ct_eco1.toml -j 6
--record``, 17:54 to 18:14 UTC) gives SIGNOFF FAIL with 28 checks passed
and electrical failed. The frozen check passes with no change to ports,
pins, pin order, outline, placement or clock tree beyond the nine names
of the list; slack passes at every corner and mode (setup +0.823 ns at
ss, hold +0.024 ns at ff); 666,890 um2 of cells, 103.2 mW; DRC, LVS,
antenna, routing, gate-level simulation, bench, coverage and mutants
pass. Electrical fails on 19 pins over 0.75 ns at ss, the
worst ``u_col_writer1/eco1_final_buffer_212311/A`` at 1.486 ns and its
driver ``u_col_writer1/_310_/X`` at 1.485 ns with 81.7 fF against
80.58 fF. That buffer, which the last repair put on ``u_col_writer1/_052_``
(0.867 ns), was legalized at (1523.06, 633.76) um against its driver's
(1518.0, 609.28), nine rows away, since the 40 um blocking and the
padding kept it off the clock wires around ``clk_half_hub_3017792``, and
the two-pin net from the driver to it
(``u_col_writer1/eco1_final_net_212302``) took 413.7 um of wire for a
span of 25 um, along the global router's guides (section 9 gives the
cause and the repair).

``make eco1-checks`` on the result: check-x, gating (99.6%),
utilization (46.15% at the start, 50.08% placed, 52.16% final), crossings,
scan (11,670 of 11,670 flops) and idle power (3.4%) pass; check-clocks
misses insertion alone against 3.5 ns at ss (clk_root 4.662 ns, scan_clk
4.672 ns, clk_half 4.668 ns, clk_quarter 4.543 ns), with skew at most
0.414 ns, crossing arrivals within 0.266 ns and no clock pin over 0.5 ns
(0.448 ns at worst). ``make eco1-clock-effect`` fails, as listed in
signoff/pending (row eco1_clock_effect): 317 sinks over 10 ps at ss in
func and in shift and 15 at ff, the worst +55.9 ps on
``u_config/frame_increment``.

9. Release 1.6's last repair routed again, run rx64-r27q
=========================================================

Run rx64-r27q is rx64-r27p's first and second passes (section 8) with
the last repair built again on the second pass's extraction (``make
eco1-final``, 8 threads, in the clone of rx64-r27p): a first attempt with
the guides of eco/eco1_guides.tcl and the repair still sizing drivers
(19:27 to 19:54 UTC), and the result of the run at 9ad5316, which
buffers only (19:57 to 20:24 UTC).

The cause of the long net in section 8 lies in the guides. The last
repair's route (flow/eco.tcl with ECO_ALLOW_CONGESTION, then
flow/eco_route_plain.py) makes a global route of the changed nets alone,
and the global router counts every wire that the other nets keep as a
blockage of its whole gcell (6.9 um): a run of that global route on the
legalized database of section 8, by hand with its congestion report,
routed 39 nets with 27 overflows, 25 of them in the gcells beside
``u_col_writer1`` under the clock lines (20 in gcells of capacity 0),
and the guides of
``u_col_writer1/eco1_final_net_212302`` ran from the driver's gcell down
to y = 538 um, west to x = 1,414 um, up to y = 655 um and back east, the
path of its 413.5 um of wire. ``make eco1-route-lengths`` (eco/eco1_route_lengths.tcl,
added at 47373d9 and run on each result of this section) measures each routed net's wire against
the half-perimeter of its pins; on section 8's result 18 of the 39 nets
were over three times their span, seven of them nets from a driver to
its new buffer.

Two trials by hand on a copy of that legalized database, each stopped
after a few iterations of the detailed router: one guide a routing layer
over the pins of every one of the 39 nets, in place of the global
router's guides, left 1,012 violations after iteration 0 and 691 after
iterations 4 and 5; the same boxes beside the global router's guides,
963 and then 606 after iteration 5. The violations stood where the nets
of ``u_col_writer1`` cross ``u_packer/u_gate_output/clk_quarter_line2``,
``u_row_rx2/clk_gated_line41``, ``clk_gated_line27`` and the clk_half
line nets, at about (1,450 to 1,550, 600 to 650) um, whose held wires
the router may not move: the long nets there need the way round.

The repair (9ad5316) gives the extra guides only to the nets from a
driver to its new buffer (eco/eco1_guides.tcl, a 14 um margin), whose
pins lie a few gcells apart, and keeps the global router's guides for
the rest, which the new buffers drive:

=========================================  =============================  =============================
Attempt                                    Guides on the buffer inputs,   Buffers only
                                           one driver sized               (ECO1_FINAL_SIZING=0)
=========================================  =============================  =============================
repair                                     17 buffers, ``eco1_226``       18 buffers, no sizing
                                           and4_2 to and4_4
nets routed                                39                             36
detailed route                             no violation after iteration   no violation after iteration
                                           19, one antenna round          21, no antenna fault
                                           (one diode)
``u_col_writer1/eco1_final_net_212302``    27.6 um (413.5 before)         27.6 um
longest buffer input                       81.7 um for a 57.9 um span     73.0 um for a 57.9 um span
sign-off electrical at ss                  11 pins over, worst            pass, 0 pins over
                                           ``eco1_297/A1`` 1.054 ns
=========================================  =============================  =============================

In the first attempt the two nets left over the limit were the input
nets of the resized ``eco1_226``, which the ECO stage routes again with
the resized cell, and which went round the same gcells:
``u_col_writer1/header[3]`` (74.9 um span, 262.5 um of wire, 1.054 ns
at ss, driven by a register) and ``net12232`` from ``load_slew12241``
(409.6 um for 83.2 um, 0.83 ns).
The last repair therefore buffers only (ECO1_FINAL_SIZING=0 in
eco/eco1.mk), which leaves every other net as it is. In the second
attempt the eco check found 244 nets changed (36 routed for the repair,
208 moved by the router, no clock net), no open net, every one of the
4,812 clock wires as it was, no base cell moved and the register inputs
proved; every buffer input is within 1.7 times its span, while the
buffered nets keep their way round (``u_col_writer1/_054_`` 360.9 um for
53.7 um, ``_057_`` 498.8 um for 77.2 um), driven by buf_4.

Sign-off of the second attempt (``signoff run signoff/teak_ct_eco1.toml
-j 6 --record`` at 9ad5316, 20:34 to 20:54 UTC) gives SIGNOFF PASS with
29 checks passed and lock, rebuilt, levels, faults and record not
applicable. Frozen passes with no change to ports, pins, pin order,
outline, placement or clock tree beyond the nine names of the list, and
``make eco1-frozen`` wrote the committed list again; electrical passes
(worst slew 0.271 ns at ss on ``u_row_bank0/u_sram/addr0[7]``); setup
+0.823 ns at ss, hold +0.024 ns at ff; 666,893 um2 of cells, 103.2 mW;
DRC, LVS (441,920 instances), antenna, routing, IR (0.030% on vccd1),
gate-level simulation, bench, coverage and mutants pass.
``make eco1-checks``: check-x, gating (99.6%), utilization (46.15%,
50.08%, 52.16%), crossings, scan (11,670 of 11,670) and idle power
(3.4%) pass; check-clocks misses insertion alone against 3.5 ns at ss
(clk_root 4.662 ns, scan_clk 4.672 ns, clk_half 4.668 ns, clk_quarter
4.543 ns), with skew at most 0.414 ns, crossing arrivals within
0.266 ns and no clock pin over 0.5 ns (0.448 ns at worst).
``make eco1-clock-effect`` fails as listed in signoff/pending: 291 sinks
over 10 ps at ss in func and in shift and 15 at ff, the worst +56.0 ps on
``u_config/frame_increment``, with clk_quarter insertion at ss from 4.538
to 4.543 ns. The release run of the same layout at 4e09370 (``signoff run
signoff/teak_ct_eco1.toml -j 6``, 21:10 to 21:30 UTC) gives SIGNOFF PASS
with 30 checks, the record's 23 figures included. After column_stall_link0 joined the bench (3060a5e),
the release runs of both levels at 478d2d4 gave SIGNOFF PASS, 29 checks
for release 1.5 on rx64-r27t and 30 for release 1.6 on this layout, the
record included.

The whole of release 1.6 was built once more from rx64-r27t's flow folder
in a clean clone at 4e09370 (run rx64-r27r, ``make eco1``, 8 threads,
21:10 to 23:29 UTC), with flow/eco.tcl as it now stands in both ECO
passes. Each pass changed the same nets as in rx64-r27p (1,988 and 2,133),
the last repair put in the same 18 buffers, and the final DEF equals
rx64-r27q's once its header lines are set aside. Its sign-off gives
SIGNOFF PASS with 30 checks (the record included), and its own checks and
clock effect give the figures above (insertion 4.662 ns, 291 sinks), so
``make eco1`` ends with an error for those two listed misses alone.
Release 1.6 on rx64-r27t passes the signoff command and is not signed off
for its insertion and clock-effect misses.
