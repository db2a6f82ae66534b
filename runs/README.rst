====
Runs
====

1. Run table
============

The placement runs have no overflow or DRC count. Their slack is read on
the placed database with ideal clocks, 5% OCV and the SDC's uncertainty:
setup at ss, hold at ff. The clock-tree and global-route runs give the
flow's own estimate with propagated clocks, and the runs to GDS the
sign-off's figures where marked. Area is the standard-cell area without
taps and fill, and cells are cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Cells
   * - rx32-stock
     - flow of e7f5a20 at RX_DEPTH 32, stock synthesis
     - 3_place
     - -0.10
     - not read
     - 0.05
     - not routed
     - not routed
     - 393,500 (ORFS count)
     - 26,019
   * - rx64-stock-synth
     - e7f5a20, stock synthesis, scan_en tree
     - 3_place
     - -0.13
     - -0.33
     - 0.05
     - not routed
     - not routed
     - 501,266
     - 33,977
   * - rx64-speed-synth
     - e7f5a20, ABC_AREA, no adder map, -noabc
     - 3_4, stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - rx64-scan-tree
     - as above, scan_en tree
     - 3_place
     - 3.34
     - 0.00
     - 0.05
     - not routed
     - not routed
     - 525,194
     - 50,285
   * - rx64-placed
     - as above, scan_en free in repair_design
     - 3_place
     - 3.34
     - 0.00
     - 0.05
     - not routed
     - not routed
     - 532,127
     - 50,552
   * - rx64-counter
     - counter lookahead, stock synthesis without the adder map
     - 3_place
     - 3.33
     - 0.00
     - 0.05
     - not routed
     - not routed
     - 500,584
     - 29,845
   * - rx64-cts-trunks
     - rx64-scan-tree placement, trunks, tile split and leaf balancing
     - 4_cts
     - 0.63
     - 0.00
     - -0.20
     - not routed
     - not routed
     - 678,057
     - 62,649
   * - rx64-grt-first
     - rx64-cts-trunks, adjustments 0.20 0.15 0 0
     - 5_1_grt, failed
     - not read
     - not read
     - not read
     - 1,001
     - not routed
     - 678,057
     - 62,649
   * - rx64-frozen-cts
     - rx64-counter placement, same tree
     - 4_cts
     - 0.26
     - 0.00
     - -0.11
     - not routed
     - not routed
     - 634,868
     - 40,351
   * - rx64-frozen-grt
     - rx64-frozen-cts, adjustments 0.20 0.15 0 0, then met2 at 0
     - 5_1_grt, failed
     - not read
     - not read
     - not read
     - 1,464, then 1,219
     - not routed
     - 634,868
     - 40,351
   * - rx64-full1
     - bf_clk power-up fix, banks 0.3 um below a grid line, earlier tree
     - 5_1_grt, failed
     - -2.48 (rst_n bound, SDC fixed after)
     - -2.81
     - -4.22 (bf outputs, both corners)
     - 153
     - not routed
     - not read
     - not read
   * - rx64-north170
     - rx64-full1 with a 170 um north channel
     - 5_1_grt, failed
     - not read
     - not read
     - not read
     - 8
     - not routed
     - not read
     - not read
   * - rx64-routability
     - rx64-full1 with routability-driven placement
     - 5_1_grt, stopped in antenna repair
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
   * - rx64-full2
     - commit 14bc674: new clock tree, routability-driven placement
     - 6_final, GDS
     - 0.72 (flow, after the tree)
     - 0.00
     - -0.91 at ss (sign-off, slow clock line)
     - 0
     - 0
     - 570,619
     - 36,601
   * - rx64-full4
     - commit 30dc43a: port buffers at pins, repair after global route, 700 um lines
     - 6_final, GDS, whole sign-off
     - +1.28 (sign-off, ss)
     - 0.00
     - -0.025 at ff, 4 ports; -0.15 bf_clk in shift (sign-off)
     - 0
     - 0
     - 586,913
     - 37,906
   * - rx64-outline1
     - commit 5b8a8b6: 46% outline (50 um gaps), read-data buffers, spare cells, hold margin 0.1
     - 5_1_grt, stopped
     - -2.15 before repair, +0.54 after (tree stage)
     - not read
     - 3,790 hold buffers at the tree stage
     - not converging after 100 extra iterations
     - not routed
     - not read
     - not read
   * - rx64-outline2
     - commit a56f017: hold margin 0.05, spare supplies
     - 5_1_grt, stopped
     - +0.69 (tree stage)
     - not read
     - 2,207 hold buffers at the tree stage
     - 270 edges in a probe route (met2 224), gap between row banks 1 and 2
     - not routed
     - not read
     - not read
   * - rx64-outline3
     - commits a583f38 and 1387d4d: 60 um gaps, 10 um side channels, idle clock change
     - 5_1_grt
     - +0.75 (tree stage)
     - not read
     - 1,455 hold buffers at the tree stage, 101 at global route
     - 0
     - not routed
     - not read
     - not read
   * - rx64-final
     - clean clone of b956e89 (make signoff), signed off as of df67ccc
     - 6_final, GDS, whole sign-off, release run
     - +1.37 (sign-off, ss)
     - 0.00
     - -0.020 at ff, 1 port; -0.014 bf_clk in shift at ff (sign-off)
     - 0
     - 0
     - 587,485
     - 39,952 placed
   * - rx64-r11
     - clean clone of 3049797 (make finish, make signoff), record and
       release as of cceea92
     - 6_final, GDS, whole sign-off, ECO trial, release run
     - +0.67 (sign-off, ss)
     - 0.00
     - -0.006 at tt and -0.0003 at ff, scan pins; -0.020 bf_clk in shift
       at ff (sign-off)
     - 0
     - 0
     - 607,030
     - 25,079 without buffers and ties (sign-off size)
   * - rx64-r12
     - clean clone of 8203efe (make signoff), ECO stage as of b35acb8,
       pending rows, record and release as of 7f9334f
     - 6_final, GDS, ECO stage (nothing to repair), whole sign-off, record
       and release runs
     - +0.975 (sign-off, ss)
     - 0.00
     - +0.010 at ff (sign-off)
     - 0
     - 0
     - 632,880
     - 25,079 without buffers and ties (sign-off size)
   * - rx64-r121a
     - clean clone of afed818 (make signoff), relays through the bank gaps,
       double spacing on every clock net below the trunks
     - stopped in the repair after global routing (12,000 of 40,600 nets,
       eight times slower than rx64-r12)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
   * - rx64-r121b
     - clean clone of 4076333 (make signoff), relays through the bank gaps
     - 6_final, GDS; the ECO stage stopped on a placement padding check, so
       the routed result was signed off without it
     - +0.898 (sign-off, ss)
     - 0.00
     - -0.007 at ff (sign-off, one scan endpoint)
     - 0
     - 0
     - 632,995
     - 25,079 without buffers and ties (sign-off size)
   * - clones run6
     - rx64-r12 placement, clone tree of flow/clones (not committed to the
       flow's tree)
     - 5_1_grt and hold steps, measured on the global-route estimate
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - 41,413 cells without fill and taps
   * - rx64-r121
     - clean clone of 40d127a (make signoff), release 1.2.1
     - 6_final, GDS, ECO stage (one hold cell), whole sign-off (SIGNOFF
       PASS, 29 checks), record and release runs
     - +0.898 (sign-off, ss)
     - 0.00
     - +0.006 at ff (sign-off)
     - 0
     - 0
     - 633,005
     - 25,079 without buffers and ties (sign-off size)
   * - e13
     - rx64-r121 database, the two passes of make eco1 as at 3adf6e2, which
       7fb80b0 keeps (release 1.3 rehearsal), then the trials of
       eco1_stage.rst section 7
     - second pass routed and signed off (30 checks pass, record has no row);
       touch-up signed off (electrical fails, 13 pins)
     - +0.030 (sign-off, ss)
     - 0.00
     - +0.005 at ff (sign-off)
     - 0
     - 0
     - 641,075
     - 25,612 without buffers and ties (sign-off size)
   * - rx64-r13
     - clean clone of 7fb80b0 (make signoff), release 1.2.1 rebuilt and
       release 1.3 built on it
     - release 1.2.1: 6_final equal to rx64-r121's, SIGNOFF PASS (29 checks);
       release 1.3: both passes equal to e13's, sign-off 29 checks pass and
       record fails (no row), then record run SIGNOFF PASS (29 checks) and
       release run SIGNOFF PASS (30 checks)
     - +0.030 (sign-off of teak_ct_eco1, ss)
     - 0.00
     - +0.005 at ff (sign-off of teak_ct_eco1)
     - 0
     - 0
     - 641,075
     - 25,612 without buffers and ties (sign-off size)
   * - rx64-r14
     - clean clones of 308d8d2 and 4052c42 (release 1.4 attempts), clock
       nets of no register on met3 and met4
     - first start: balance stopped on GRT-0183; second start: clock net
       check after CTS failed two lines round the die edge
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rx64-r14a
     - clean clone of f2953b5, the clone tree in the flow (6 threads)
     - routed and signed off: SIGNOFF FAIL (clocks: 7 pins at 156 ps at
       tt; record); check-clocks: skew 0.674 ns and 13 line inputs over
       0.5 ns at ss; eco1 level: SIGNOFF FAIL (slack, clocks, electrical,
       record)
     - +1.282 (sign-off, ss)
     - 0.00
     - +0.0001 at ff (sign-off)
     - 0
     - 0
     - 657,441
     - 25,079 without buffers and ties (sign-off size)
   * - rx64-r14b, r14c, r14d
     - clean clones of 04aec83 (met2 to met4), 9b6bf5b (clones held to
       their limits) and 47e75b1 (balance on sign-off's wire figures)
     - stopped after global route, placement and the balance, each for
       the next change
     - -
     - -
     - -
     - 0 (r14b)
     - -
     - -
     - -
   * - rx64-r14e
     - clean clone of 4136bbf (make signoff), release 1.4: the clone tree
       with 800 um segments
     - sign-off 28 checks pass and record fails (figures moved); record run
       SIGNOFF PASS (28 checks); release run at 11d0d07
       SIGNOFF PASS (29 checks)
     - +1.050 (sign-off, ss)
     - 0.00
     - +0.018 at ff (sign-off)
     - 0
     - 0
     - 668,685
     - 25,079 without buffers and ties (sign-off size)
   * - rx64-r15p
     - ``make eco1`` in a clean clone of ca406f8 on rx64-r14e's database
       (release 1.3 with the driver sizing of the second pass)
     - release 1.3 level: sign-off 29 checks pass, electrical included, and
       record fails (row of release 1.3 on 1.2.1); record run SIGNOFF PASS
       (29 checks), row committed in 872b1a1
     - +0.114 (sign-off of teak_ct_eco1, ss)
     - 0.00
     - +0.018 at ff (sign-off of teak_ct_eco1)
     - 0
     - 0
     - 676,882
     - 25,612 without buffers and ties (sign-off size)
   * - rx64-r15
     - clean clone of ca406f8 (make signoff)
     - release 1.4: 5_route_base.odb and 6_final.odb equal byte for byte to
       rx64-r14e's, SIGNOFF PASS (29 checks); release 1.3: 6_final.odb equal
       to rx64-r15p's, sign-off 29 checks pass and record fails (the row of
       its clone); release runs at 51018cc on its build:
       SIGNOFF PASS for both levels (29 and 30 checks)
     - +1.050 / +0.114 (sign-off, ss)
     - 0.00
     - +0.018 at ff (both levels)
     - 0
     - 0
     - 668,685 / 676,882
     - 25,079 / 25,612 without buffers and ties (sign-off size)
   * - rx64-r16
     - clean clone of 872b1a1 (make signoff), with the release 1.3 row
       of rx64-r15p
     - both layouts equal to rx64-r15's; SIGNOFF PASS for release 1.4 (29
       checks) and release 1.3 (30 checks, record included) in one run
     - +1.050 / +0.114 (sign-off, ss)
     - 0.00
     - +0.018 at ff (both levels)
     - 0
     - 0
     - 668,685 / 676,882
     - 25,079 / 25,612 without buffers and ties (sign-off size)
   * - rx64-r17
     - clean clone of 437f19c (make finish eco), a rebuild of release
       1.4's database, with the held-in-place ECO scripts copied in for
       a trial of release 1.3's change on it
     - ECO of both passes: no base cell moved, frozen check 7 of 7 with
       the written list; sign-off failed routing (3 met1 shorts under a
       clock wire), electrical (2 ECO nets) and crossings (the rst_n
       waiver removed for release 1.5)
     - not read
     - not read
     - not read
     - 0
     - 3
     - not read
     - not read
   * - rx64-r18
     - clean clone of 7014051 (make signoff), release 1.5; brought
       forward to a37f37e during its flow
     - detailed routing: no violation after 4,059 s, then met2 shorts
       after the antenna diodes, four from iteration 38 and one from
       iteration 52 of 64
     - not read
     - not read
     - not read
     - 0
     - 1 (iteration 52)
     - not read
     - not read
   * - rx64-r19
     - clean clone of 1e9ab00 brought to 2baeac4 before its floorplan ran
       again (same tapcell script), later to a413ead for release 1.6's
       build; release 1.5 with the gap-mouth keep-outs
     - release 1.5 routed in 63 min, ECO stage with nothing to repair;
       SIGNOFF PASS (28 checks), release run at df9ca59 SIGNOFF PASS (30
       checks); own checks 6 of 7 (check-clocks: insertion 4.784 ns,
       one clock pin at 0.505 ns); release 1.6 on it: frozen 7 of 7,
       SIGNOFF FAIL on electrical (two nets over 0.75 ns at ss)
     - +0.913 (sign-off, ss)
     - 0.00
     - +0.003 at ff
     - 0
     - 0
     - 670,390
     - 25,315 without buffers and ties (sign-off size), 42,948 placed
   * - rx64-r20
     - as rx64-r19 with keep-outs of 30 um reaching 20 um past the
       corners, 7 threads
     - stopped in its first detailed routing once rx64-r19 had routed
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
   * - rx64-r21
     - 2589bda, the hold limit that counts the neighbour's
       wait; clock window fixed with 50 ps of headroom
     - clock net check after the tree: a 17 um
       delay-cell net routed over 62 um (5,359 delay cells)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rx64-r22a, rx64-r22b
     - rx64-r21's placement, clock nets on met2 to met4
       (r22a) or a first line segment of 800 um (r22b)
     - stopped at the balance, latest sink 5.060 and
       5.003 ns on global routes against 4.916 ns
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rx64-r23
     - rx64-r21's placement, window top at the 99.9th
       percentile with 50 ps of headroom
     - clock net check after global route failed
       (4,898 delay cells)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rx64-r24
     - as rx64-r23, far lines with one hub each
     - stopped in the balance by GRT-0228
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rx64-r25, rx64-r26
     - rx64-r21's placement without headroom; rx64-r26 at
       bd5370d (delay stages clear of the SRAM edges)
     - global route; ended by the machine's shutdown
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rx64-r27
     - clean clone of bd5370d on a new machine (make
       finish, 8 threads), release 1.5
     - release 1.5 to GDS in 2 h 2 min, ECO stage with
       nothing to repair; SIGNOFF PASS (28 checks); own
       checks 6 of 7 (check-clocks: insertion 4.732 ns)
     - +0.880 (sign-off, ss)
     - 0.00
     - +0.025 at ff
     - 0
     - 0
     - 659,427
     - 25,037 without buffers and ties (sign-off size),
       41,373 placed
   * - rx64-r27t
     - rx64-r27's result through the clock trim stage at
       900d6b9 (two passes, 8 threads)
     - trimmed release 1.5, 38 min; SIGNOFF PASS (28
       checks); own checks 6 of 7 (check-clocks:
       insertion 4.663 ns)
     - +0.862 (sign-off, ss)
     - 0.00
     - +0.025 at ff
     - 0
     - 0
     - 659,020
     - 25,037 without buffers and ties (sign-off size),
       41,292 placed
   * - rx64-r27p
     - release 1.6 on rx64-r27t, new cells padded (7c92757),
       last repair routed again at f04bf80 (7 threads)
     - both ECO passes and the last repair routed clean;
       SIGNOFF FAIL (28 checks pass, electrical fails: 19
       pins over 0.75 ns at ss)
     - +0.823 (sign-off, ss)
     - 0.00
     - +0.024 at ff
     - not read
     - 0
     - 666,890
     - not read
   * - rx64-r27q
     - rx64-r27p's two ECO passes, last repair built again
       at 9ad5316 (buffers only, guides over the pins of
       each buffer input; 8 threads)
     - last repair routed clean; SIGNOFF PASS (29 checks);
       own checks 6 of 7 (check-clocks: insertion
       4.662 ns); clock effect fails (291 sinks)
     - +0.823 (sign-off, ss)
     - 0.00
     - +0.024 at ff
     - not read
     - 0
     - 666,893
     - 25,651 without buffers and ties (sign-off size)
   * - rx64-r27r
     - make eco1 from scratch at 4e09370 on rx64-r27t's
       flow folder (8 threads, 2 h 19 min)
     - final DEF equal to rx64-r27q's; SIGNOFF PASS (30
       checks, record included); own checks and clock
       effect as rx64-r27q
     - +0.823 (sign-off, ss)
     - 0.00
     - +0.024 at ff
     - not read
     - 0
     - 666,893
     - 25,651 without buffers and ties (sign-off size)

2. Records
==========

The runs that decided something are described in their own records:

- rx64_synthesis.rst: synthesis settings at RX_DEPTH 64, and the outline.
- rx64_scan_enable.rst: the scan enable net and the time of repair_design.
- rx64_counter.rst: the counter carry, the adder map and the planned size.
- clock_tree_trunks.rst: the designed clock tree and its balancing.
- global_route_first_pass.rst: the first global routing and its overflow.
- frozen_cts_grt.rst: the tree and global routing on the frozen placement.
- global_route_overflow.rst: the causes of the global-route overflow and
  the settings that removed it.
- rx64_full2_route.rst: the first run from RTL to GDS, its detailed routing
  and antenna repair.
- signoff_first.rst: the first whole sign-off, on rx64-full2.
- rx64_full4_signoff.rst: the second run to GDS, its whole sign-off and
  the own checks.
- eco_stage.rst: trials of the scripted ECO stage.
- outline_runs.rst: the 46% outline and the bank gaps.
- clock_tree_clones.rst: the fourth clock tree attempt, with cloned leaf
  gates.
- rx64_final_signoff.rst: the release 1.0 run, its whole sign-off, the own
  checks and the release run.
- rx64_r11_signoff.rst: the release 1.1 run, with the fixes by class, its
  whole sign-off, the own checks, the ECO trial and the release run.
- slew_margin.rst: the slew rise from the global-route estimate to
  sign-off's extraction, and the repair margin derived from it.
- clock_skew_trace.rst: the routed skew traced stage by stage, and the
  tree changes of release 1.2 at the clock-tree stage.
- rx64_r12_signoff.rst: the release 1.2 run, its stages, whole sign-off and
  own checks; rx64_r12_paths.rst holds its worst setup and hold paths.
- eco1_stage.rst: the functional ECO of release 1.3 on a routed database,
  on the rx64-r12 database (section 6), and on the release 1.2.1 database
  in run rx64-r13 with its trials (section 7).
- rx64_r121_signoff.rst: the release 1.2.1 run, its two earlier attempts,
  whole sign-off and own checks; rx64_r121_paths.rst holds its worst setup
  and hold paths.
- clock_insertion_budget.rst: the clock insertion budget at ss, measured
  stage by stage, and the outline that 3.5 ns would need.
- rx64_r14_signoff.rst: the release 1.4 attempts and run, the adoption
  gates of the cloned-gate tree, whole sign-off and own checks;
  rx64_r14e_paths.rst holds its worst setup and hold paths.
- rx64_r15_signoff.rst: release 1.3 on the release 1.4 database, the slew
  miss of rx64-r14e traced and fixed, runs rx64-r15p, rx64-r15 and
  rx64-r16 with both levels' sign-off and own checks.
- rx64_r18_signoff.rst: the repairs of release 1.5 with their failing tests,
  its layout pass rx64-r18 and the cause of its routing stall, the
  gap-mouth keep-outs, and run rx64-r19 with release 1.5's sign-off and
  own checks. eco1_stage.rst, section 9, holds the
  held-in-place ECO of release 1.6 and its rx64-r17 trial.
- rx64_r27_signoff.rst: the hold limit that counts the neighbour's wait,
  the clock tree trials rx64-r21 to rx64-r26 on one placement, the last
  slew repair of release 1.6 and its trial on rx64-r19, run rx64-r27
  with release 1.5's sign-off and own checks, release 1.6 on it, and the
  clock trim stage with run rx64-r27t, release 1.5's sign-off and own
  checks on it.

signoff.csv holds the main figures of the latest recorded sign-off of
each level, as written by ``signoff run ... --record`` on the run's
build: rows teak_ct from rx64-r27t (release 1.5 after the clock trim;
rx64-r27's before it, d2e4a0c), rows teak_ct_eco1 from release 1.6 on rx64-r19 (0abaa44).
The sign-off's record check holds later runs to them.
