.. ===========================================================================
.. rx64_r12_signoff.rst  Run record of release 1.2
.. ===========================================================================

=================================
Run record: rx64-r12, release 1.2
=================================

1. Run
------

Run rx64-r12 is a clean clone of commit 8203efe, built and signed off by
``make signoff RUN=rx64-r12 FLOW_THREADS=8`` in 159 minutes. Before its ECO
stage began, the clone took commits b35acb8 (the ECO stage's routing with the
clock nets held) and 7f9334f (the pending rows of electrical and slack
removed). Neither changes an input of synthesis, placement, the clock tree or
routing, whose stage keys stayed as computed at the start.

The release changes against rx64-r11 are listed below, each with its run
record or commit.

* Rows shorter than the tap pitch beside a macro are removed in the
  floorplan, and the floorplan fails on any row without a tap (64bf5e1).
* The long-wire repeaters are moved off the SRAMs and spaced evenly along
  their paths, and the slew repair after global routing runs again after
  the diodes, with a 30% margin (e836a2c, runs/slew_margin.rst).
* Hold is repaired on the global routes once for each corner and mode that
  sign-off times, one corner a session (29c408f, 8203efe).
* The clock tree holds gate nets to 250 um and tap nets to 500 um, splits
  wide gates' taps by region and legalizes each balance pass (086115e,
  runs/clock_skew_trace.rst).
* ``make signoff`` runs the ECO stage, which repairs only what sign-off's
  extraction shows as a miss (8203efe, runs/eco_stage.rst).

2. Stages
---------

The flow's own lines for the changed steps are given below.

::

    2_3 tapcell    [INFO TAP-0005] Inserted 46070 tapcells.  (no FLW-0940)
    3_4 resize     [INFO FLW-0962] Chain runs: 3976, longest 429.1 um from u_row_bank0/wire5472/X
                   [WARNING FLW-0961] 2 chains keep a free stretch over 300.0 um, first: u_row_bank0/wire2916/X 425
    4_1 cts        Balance pass 5: registers from 5.078 to 5.469 ns at ss, 1946 delay cells
                   bf_clk pin 1.856 ns, clk_root registers 1.773 ns at ff
    5_1 grt        [INFO GRT-0015] Inserted 138 diodes.  (then 6, 2, 2, 2)
                   [INFO FLW-0923] Repair after the diodes: 65 s in 1 passes
                   [INFO ANT-0002] Found 0 net violations.
                   Hold fast func before: worst 0.028 ns   (1 hold buffer)
                   Hold fast shift before: worst 0.007 ns  (5 hold buffers)
                   Hold typical func before: worst 0.048 ns, shift 0.065 ns (none)
    5_2 route      0 violations, then antenna rounds of 116, 8 and 2 diodes
    5_4 eco        ECO slow before: slew 0, load 0 / ECO fast: No hold violations found.
                   ECO: nothing to repair, the routed input is passed through

The stage times were 38 minutes for global routing and 54 for detailed
routing at 8 threads. The final layout holds 288 antenna diodes on 205 nets.

The ECO stage found nothing to repair on sign-off's extraction and passed
the routed result through. Its own sign-off gate then failed, because the
electrical and slack rows in ``signoff/pending`` had nothing left under them
(``fail pending/*: nothing fails under the pending row teak_ct:electrical:
remove the row``), so ``make signoff`` restored the routed result, which is
the same layout, signed it off and ended with an error. The rows were removed
in 7f9334f, and ``make eco`` was run again in the clone (section 4).

3. Sign-off
-----------

The sign-off of ``make signoff`` gave SIGNOFF FAIL with 28 checks passed and
only the record check failed, because the figures moved against the record
of release 1.1 by more than its tolerance (cell area 632,880 against 607,040
um2, power 96.67 against 89.06 mW, setup +0.975 against +0.673 ns, wire
length 3.27 against 3.13 m). A new record was then written with
``--record`` (section 4). The figures before and after are given below.

=====================================  ==========================  ==========================
Figure                                 rx64-r11                    rx64-r12
=====================================  ==========================  ==========================
Verdict of make signoff                FAIL, 24 passed             FAIL, 28 passed (record)
Setup, worst (func, ss)                +0.673 ns                   +0.975 ns
Hold, worst                            -0.006 ns tt, scan data     +0.010 ns ff
bf_clk output hold in shift            -0.012 tt, -0.020 ff ns     passes
Slew over the limit at ss              305 pins, 1.12 ns           0
Cells on a well with no tap            1 (output451)               0
Antenna diodes                         1,255 on 227 nets           288 on 205 nets
Standard-cell area                     607,030 um2                 632,880 um2
Power (workload, tt)                   89.06 mW                    96.67 mW
Wire length                            3.13 m                      3.27 m
=====================================  ==========================  ==========================

The worst setup and hold paths of each mode are in runs/rx64_r12_paths.rst.
The 4% of cell area and 9% of power come from the 496 repeaters added along
the long nets, the region taps and relays of the tree and its 1,946 delay
cells. Their shares were not separated.

The project's own checks (``make -k checks`` in the same run) passed for x,
gating, utilization, crossings (no same-clock hold miss), scan (8 chains)
and idle power. ``make check-clocks`` failed with 9 misses, listed below.

=================================  ==================  ==================
Figure at ss                       rx64-r11            rx64-r12
=================================  ==================  ==================
clk_root skew                      0.66 ns             0.538 ns
clk_half skew, scan_clk in shift   0.89 ns             0.847 ns
clk_half insertion                 5.592 ns            5.840 ns
clk_root insertion                 5.384 ns            5.536 ns
Clock pins over 0.5 ns             18, worst 0.88 ns   6, worst 0.688 ns
Port register off its mean         +0.270 ns, passes   +0.607 ns, miss
=================================  ==================  ==================

The clock tree was balanced to 5.08 to 5.47 ns at ss at CTS, and the routed
spread of clk_half is 4.99 to 5.84 ns, so the latest sinks rose by about
0.37 ns after routing. The trace in runs/clock_skew_trace.rst, section 6,
puts the whole rise on two relay-to-tap nets of u_packer, whose relays were
legalized north of u_col_bank1 while their taps lie south of it, so each net
routes about 1.5 mm around the bank. They carry the two worst clock pins
(0.688 and 0.668 ns) and the 66 latest clk_half sinks, and without them the
clk_half skew would be 0.429 ns. The fix (aim relays through the bank gaps
and measure the span again after legalization) was not built.

4. After the run
----------------

Three runs followed in the clone, with the pending rows of 7f9334f.

* ``make eco`` ran the stage again. It found nothing to repair and passed
  the routed result through, and its checks passed::

      ECO: nothing to repair, the routed input is passed through
      eco clock effect: PASS, no clock sink moved by more than 10 ps and no clock figure got worse
      eco gate: the repaired layout is routed whole, with no new antenna violation

* ``signoff run signoff/teak_ct.toml --record`` gave SIGNOFF PASS with 28
  checks passed (not applicable: lock, frozen, rebuilt, levels, faults,
  record). Its runs/signoff.csv is committed in 139720e.
* ``signoff run signoff/teak_ct.toml --release`` at 139720e gave SIGNOFF
  PASS with 29 checks passed, the record check among them (not applicable:
  lock, frozen, rebuilt, levels, faults).

5. Not run or open
------------------

* The balance after global route (flow/clock_rebalance.tcl) is not called by
  the flow, because inside the flow it ran for over 13 minutes a pass.
* The ECO stage's routing was not exercised on this run, since nothing was
  repaired. On the rx64-r11 trial it held every clock wire and left no net
  open, but moved clock arrivals by up to +15.8 ps through coupling, against
  its own 10 ps limit (runs/eco_stage.rst).
* The clock insertion (5.84 ns at ss against 3.5 ns), the skew of clk_half
  and scan_clk, six clock pins over 0.5 ns and one port register 0.607 ns
  off its clock's mean stay in the pending row ``clocks``.
