.. ===========================================================================
.. rx64_r121_signoff.rst  Run record of release 1.2.1
.. ===========================================================================

====================================
Run record: rx64-r121, release 1.2.1
====================================

1. Run
------

Run rx64-r121 is a clean clone of commit 40d127a, built and signed off by
one uninterrupted ``make signoff RUN=rx64-r121 FLOW_THREADS=8`` in 113
minutes. No commit was taken in while it ran. The RTL and the ID
(0x5443_0100) are those of release 1.2. The changes against rx64-r12 are
listed below.

* Relays of the region taps are aimed through the nearest bank gap, and
  the reach from each relay's legal spot to its group is measured again,
  with another relay while it is over 500 um (afed818).
* The per-stage clock net check fails a clock net that crosses an SRAM or
  whose global route is more than 1.5 times its half-perimeter (afed818).
  It failed nine times on the global routes of rx64-r12 and passed on
  every stage of this run.
* The port-register offset is left to sign-off's ``clocks`` check, which
  judges it with its own window (afed818).
* The ECO stage checks placement without the tie-cell padding (40d127a).

Two attempts came before it. rx64-r121a (commit afed818) also gave every
clock net below the trunks a double-spacing rule on met2 to met4. Its
global route had no overflow, but the slew repair after it ran at about
270 s for every 1,000 nets against 35 s, and the run was stopped after
12,000 of 40,600 nets (runs/clock_skew_trace.rst, section 8). rx64-r121b
(commit 4076333) ran to sign-off, whose only failure was one hold
endpoint at tt and ff. Its ECO stage had found and repaired that endpoint
with one cell, but stopped on the placement check::

    ECO cells added or resized: 1, nets changed: 2
    [WARNING DPL-0011] Padding check failed (1).
     u_col_bank1/u_sram_31
    [ERROR DPL-0033] detailed placement checks failed.
    signoff: the ECO stage failed, the routed result is signed off without it

The tie cell ``u_col_bank1/u_sram_31`` already broke the padding in the
routed input, so the check now runs without it, and sign-off's DRC judges
the rule. ``make eco`` with that change on a copy of rx64-r121b passed all
its checks before rx64-r121 was started.

2. Stages
---------

The flow's own lines for the changed steps are given below.

::

    4_1 cts        Leaf gates: 561, 105 with more than one level, 1241 buffers   (1239 on rx64-r12)
                   bf_clk pin 1.856 ns, clk_root registers 1.773 ns at ff
                   CLOCK NETS PASS 4_cts.odb        (no crossing)
    5_1 grt        Total  3066924  465335  15.17%  0 / 0 / 0   (overflow)
                   Hold fast func before: worst 0.025 ns, shift 0.026 ns
                   CLOCK NETS PASS 5_1_grt.odb      (4257 global routes measured)
    5_2 route      0 violations, then antenna rounds
    5_4 eco        ECO fast before: worst slack min -0.007 / Inserted 1 hold buffers / after +0.006
                   ECO clock wires: clock nets 4258: 4258 unchanged, 0 re-encoded, 0 patched, 0 rerouted
                   eco clock effect: PASS, no clock sink moved by more than 10 ps and no clock figure got worse

The stage times were 4 minutes for the tree, 17 for global routing and 38
for detailed routing at 8 threads.

3. Sign-off
-----------

The sign-off of ``make signoff`` gave SIGNOFF PASS with 29 checks passed,
the record check among them against the record of release 1.2 (not
applicable: lock, frozen, rebuilt, levels, faults). The figures before and
after are given below.

=====================================  ==========================  ==========================
Figure                                 rx64-r12                    rx64-r121
=====================================  ==========================  ==========================
Verdict of make signoff                FAIL, 28 passed (record)    PASS, 29 passed
Setup, worst (func, ss)                +0.975 ns                   +0.898 ns
Hold, worst                            +0.010 ns ff                +0.006 ns ff
Slew over the limit at ss              0                           0
Standard-cell area                     632,880 um2                 633,005 um2
Power (workload, tt)                   96.67 mW                    96.64 mW
Wire length                            3.27 m                      3.27 m
Utilization, final                     51.57%                      51.57%
=====================================  ==========================  ==========================

The worst setup and hold paths of each mode are in runs/rx64_r121_paths.rst.
The setup path at ss starts at ``scan_in[7]`` and is 0.08 ns worse than on
rx64-r12. This was not traced.

The project's own checks (``make -k checks`` in the same run) passed for x,
gating, utilization, crossings, scan (8 chains, 11,607 of 11,607 flops) and
idle power (3.0%). ``make check-clocks`` failed only on insertion at ss. Its
figures are given below, on sign-off's extraction.

=======================================  ==================  ==================
Figure at ss                             rx64-r12            rx64-r121
=======================================  ==================  ==================
clk_root skew                            0.538 ns            0.564 ns
clk_half skew                            0.847 ns            0.360 ns
clk_quarter skew                         0.267 ns            0.280 ns
scan_clk skew in shift                   0.847 ns            0.564 ns
Worst crossing arrival difference        0.593 ns            0.343 ns
Clock pins over 0.5 ns                   6, worst 0.688 ns   0, worst 0.418 ns
clk_root / clk_half / clk_quarter        5.536 / 5.840 /     5.567 / 5.393 /
insertion                                5.358 ns            5.350 ns
=======================================  ==================  ==================

At tt and ff every figure passes (clk_root skew 0.388 and 0.221 ns,
insertion 3.11 and 2.00 ns). The two u_packer relays of rx64-r12 are gone,
and clk_half now ends 0.45 ns earlier. The latest register of the block is
a clk_root register of u_row_rx2 at the far end of a long line above
u_row_bank2 and u_row_bank3 (runs/clock_skew_trace.rst, section 7.2), so
clk_root insertion rose by 0.03 ns while its skew stays under the limit.

4. After the run
----------------

Two runs followed in the clone, with no layout change.

* ``signoff run signoff/teak_ct.toml --record`` at 40d127a gave SIGNOFF
  PASS with 28 checks passed (not applicable: lock, frozen, rebuilt,
  levels, faults, record). Its runs/signoff.csv is committed in a0d7cdb.
* ``signoff run signoff/teak_ct.toml --release`` at a0d7cdb gave SIGNOFF
  PASS with 29 checks passed, the record check among them (not applicable:
  lock, frozen, rebuilt, levels, faults).

5. Not run or open
------------------

* Insertion at ss (5.567 ns against 3.5 ns) stays in the pending row
  ``clocks``. The clone tree of runs/clock_tree_clones.rst, section 5,
  reached 4.161 ns on global routes, but two of its lines cross a bank.
* The double-spacing rule for clock nets below the trunks is not in the
  flow (section 1). The ECO stage's 10 ps clock check passed on this run's
  one-cell ECO (worst change -1.2 ps at ss), and a larger routed ECO is not
  proved against it.
* The setup path from ``scan_in[7]`` was not traced.
