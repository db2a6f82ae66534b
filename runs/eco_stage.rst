.. ===========================================================================
.. eco_stage.rst  Trials of the scripted ECO stage
.. ===========================================================================

=========================================
Run record: ECO stage on the routed block
=========================================

1. Stage
--------

``make eco`` (``flow/eco.mk``) keeps the router's database of each routed
result as ``5_route_base.odb``, extracts it in a session of its own
(``flow/eco_extract.tcl``) and runs ``flow/eco.tcl``: slew and load repair
to a fifth below their limits, hold repair to 0.05 ns, a clkbuf_2 ahead of
the bf_clk port buffer and a delay gate ahead of each bf output buffer,
legalization of the new and resized cells only, incremental global route
of every net whose cells or pins changed, detailed route, antenna repair,
fill, and then the flow's fill, final report and GDS again.

2. Trials
---------

===========================  ==============================================  ================================================
Trial                        Result                                          Change made
===========================  ==============================================  ================================================
rx64-full2, extraction in    detailed route stopped at once, DRT-1010        extraction moved to a session of its own
the same session             (non-orthogonal wires on untouched nets)
rx64-full2, margin 10%       routed to 0 violations in 27 iterations and     clock nets held do-not-touch; the stage fails on
                             antenna-clean, but sign-off found 4 clock        any unrouted net
                             nets open and slews up to 5.2 ns at ss
rx64-full4, first full       1,436 cells changed, 3,701 nets rerouted,       clock nets released before antenna repair
stage                        router 32,048 violations to 0 in 14
                             iterations; antenna repair then stopped on a
                             diode for a do-not-touch clock net (ODB-0373)
rx64-full4, second full      started from the same database; see section 3   --
stage
===========================  ==============================================  ================================================

On rx64-full4 the repair found 975 slew and 34 load violations and 381
hold endpoints under 0.05 ns (both corners loaded, nominal extraction),
resized 868 cells and added 117 buffers and 321 hold buffers.

3. Open items
-------------

* The incremental global route took about 15 minutes, because it also
  reroutes the clock nets of resized registers, and the detailed route
  about 20 more.
* The repair runs with both corners loaded and the nominal extraction, so
  it can add hold buffers that one corner alone does not need, and can
  miss slews that sign-off's maximum RC shows.
* The second full stage on rx64-full4 ran to its end (antenna-clean after
  rounds of 85, 9 and 3 nets). ``signoff run --only
  parasitics,electrical,slack,routing,antenna,placement`` on it found five
  clock line nets open (``clk_free_line3_35315`` and four more), slews up
  to 4.98 ns on 1,205 pins at ss (2,012 before), hold -0.13 ns at ff on 11
  endpoints and the bf_clk shift hold at -0.01 ns (-0.15 before). The line
  nets are plain signal nets made by the tree script, so the ECO did not
  hold them, and design_is_routed did not see the opens. The stage is kept
  as ``make eco`` but not run by ``make signoff``. Section 4 gives the
  second version.

4. Second version of the stage
------------------------------

The stage was rewritten after the trials above (commits 3d675b0 to
f610a9a). It reads sign-off's own extraction of the routed layout, one
SPEF a corner, holds every net of the clock network from the clock ports
down to the register pins, keeps registers, clock gates and clock buffers
from being resized by their masters (a do-not-touch register refused a
hold buffer at its data pin, RSZ-3006), stops if a clock net would be
rerouted, and ends with a sign-off run of parasitics, routing, electrical
and slack that must route whole (``flow/eco_gate.py``).

=============================  ==========================================================
Trial                          Result
=============================  ==========================================================
rx64-full4, repair only        303 resizes and 172 buffers for slew and load, 98 hold
                               buffers; 573 cells changed, no clock net touched
rx64-full4, whole stage        detailed route to 0 violations and antenna-clean, 58
(3 threads)                    minutes; the gate then failed: 8 clock line nets open
                               (for example ``clk_free_line3_35315``, whose repeater
                               output on li1 does not reach the next repeater) with 8
                               Min_Area violations on met3 and met4 on those nets;
                               slew at ss over on 1,120 pins (worst 2.76 ns on
                               ``u_row_rx2/wire8649``), hold at ff -0.022 ns
rx64-final, whole stage        detailed route to 0 violations, then five antenna rounds
(8 threads, in make signoff)   with one violation left after each; the stage stopped
                               on it ("the ECO left antenna violations")
=============================  ==========================================================

The router rerouted clock line nets that the stage had neither changed nor
released, in the rounds that clear the violations of neighbouring nets,
and left them open. Holding the nets does not stop it. The stage is
therefore kept as ``make eco`` and ``make signoff`` signs off the routed
result without it. The next step is a metal-only patch routed in a
scratch session with the clock nets made special, as the detailed router
then cannot move them.

5. Third version of the stage
-----------------------------

The stage was rewritten to repair what sign-off sees and to keep the
router off the clock network. ``make eco`` now runs the steps below on
the kept routed result (``5_route_base.odb``).

1. Sign-off extracts the input (``--only parasitics,antenna``), one SPEF
   a corner, and records its antenna violations.
2. ``flow/eco_repair.tcl`` at ss alone (``CORNERS=slow``) reads the ss
   SPEF over a placement estimate, so that the nets it changes are
   estimated and every other net keeps sign-off's parasitics. scan_en is
   freed for ``repair_design -slew_margin 10 -cap_margin 10`` and held
   again for ``repair_timing -hold -hold_margin 0.03``.
3. The same script at ff alone repairs hold on the ff SPEF, from which
   ``flow/eco_spef.py`` has dropped the nets that the ss session changed.
   With one corner a session, a divided clock no longer takes the slow
   latency at ff, so the repair sees the hold misses that sign-off sees.
4. Both sessions hold every clock-network net (do-not-touch), every
   clock cell fed by clock nets alone (do-not-touch) and the register,
   gate and clock-buffer masters (dont_use), and stop if a clock net's
   pins change.
5. ``flow/eco.tcl`` compares cells and net pins with the input. With no
   change the input is passed through and nothing is routed. Otherwise
   fillers are removed, unchanged cells are LOCKED around
   ``detailed_placement`` and PLACED again, and the wires of nets whose
   pins changed or moved are destroyed before a DEF is written.
6. ``flow/eco_route.py`` reads that DEF in a scratch session, makes every
   other net special with its own shapes, and runs ``global_route``
   (which routes only the unrouted nets), ``detailed_route`` and the
   antenna loop. Held nets named by the router's markers, other than
   clock and supply nets, are released and the scratch session starts
   again with them, for up to three passes. It fails on any marker or
   antenna violation left.
7. ``flow/eco_splice.py`` copies the new wiring and any diodes into the
   database, places fill, runs ``global_connect``, and fails if a clock
   net's wire differs from the input, if any other net outside the routed
   set differs, or if a routed net leaves a pin unjoined
   (``flow/eco_wires.py``, a shape-by-shape connectivity check). On the
   input it found 0 of 34,518 signal nets open, as sign-off did.
8. The flow's fill, final report and GDS are made again, and
   ``flow/eco_gate.py`` fails unless sign-off's parasitics and routing
   pass and no antenna violation is new.

The stage was run on a copy of the rx64-final build with four threads,
by ``make eco`` with the copy's stage stamps set to the current keys (the
flow's other stages were being changed, so their keys no longer matched
the copy). The repair sessions reported the following lines.

::

    ECO slow before: slew 1219, load 0
    [INFO RSZ-0034] Found 120 slew violations.
    [INFO RSZ-0039] Resized 74 instances.
    [INFO RSZ-0038] Inserted 43 buffers in 86 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO slow after: slew 56, load 0
    ECO fast before: slew 0, load 0
    worst slack min -0.014
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    worst slack min 0.030
    ECO cells added or resized: 132, nets changed: 116
    ECO cells changed: 132, nets to route: 269

The ss session's count of 1,219 slews before repair equals sign-off's
count on the same layout, so the session reads sign-off's parasitics.
The 56 slews left at ss are on clock-network nets (the clock delay cells
of u_scheduler, for example ``leaf_delay3305265/A`` at 1.10 ns), which
the stage holds.

The scratch routing passes gave the following results.

===========  ===========  ==========  ============================  ===============
Pass         Nets routed  Iterations  Markers left                  Router time
===========  ===========  ==========  ============================  ===============
1            269          10          270 (118 held nets named)     5 min 13 s
2            387          10          131 (67 held nets named)      5 min 19 s
3            454          17 of 64    108, then 224 (stopped)       about 8 min
===========  ===========  ==========  ============================  ===============

With every other net held, the first pass stopped at a plateau of about
240 markers in a trial of 17 iterations, 318 of 333 of them between a
held net and a routed one, and 147 within 0.5 um of a changed cell.
Releasing every net within 1 um of a changed cell (776 nets) raised the
first iteration's markers from 5,784 to 23,638, so that trial was
stopped. Holding only the clock network, with every other net routed as
it was, stopped the router at once with DRT-0352, because the global
router counted the existing wires as congestion. Of the 131 markers
after pass 2, 32 lay between a clock net and a routed net, which no
release can clear.

To check the splice and the stage's own checks, pass 3 was repeated in
a diagnostic copy of the script that writes the scratch database despite
its markers (25 iterations, then five antenna rounds of 10 iterations,
which added 41 diodes and ended with 388 markers and no antenna
violation). The splice then reported the following lines in 20 s.

::

    ECO splice: 454 nets spliced, 41 antenna cells added
    ECO check: 451 nets changed, all rerouted; 2609 clock nets unchanged; no open net

Sign-off (``--only parasitics,routing,antenna,electrical,slack``) was run
on that spliced layout after the flow's fill, final report and GDS. It
uses the current SDC, which adds a 0.5 ns clock-path slew limit, so its
slew figure is not strictly comparable with the release run. The
figures before (sign-off of rx64-final) and after are given below.

==================================  ========================  =====================
Figure                              rx64-final                Spliced layout
==================================  ========================  =====================
Slew over the limit at ss           1,219 pins, 1.10 ns       180 pins, 1.074 ns
Load over the limit                 0                         0
Setup at ss (func), worst           +1.369 ns                 +1.371 ns
Hold at ss (func), worst            +0.050 ns                 +0.138 ns
Hold at ff (func), worst            -0.020 ns (in_data[20])   +0.018 ns
bf_clk output hold (shift), tt/ff   -0.003 / -0.014 ns        -0.001 / -0.013 ns
Antenna violations                  3 (SRAM pins)             the same 3
Cells resized / added               --                        74 / 58 and 41 diodes
Nets rerouted                       --                        454
Opens / router rules / shorts       0 / 0 / 0                 0 / 35 / 21
==================================  ========================  =====================

6. Open items
-------------

* The router does not converge with the other nets held: the three
  passes left 270, 131 and over 100 markers, so ``make eco`` stops in
  ``flow/eco_route.py`` and writes no result. About a quarter of the
  markers lie against clock wires, next to new or resized cells. A fix
  is to keep the legalizer from placing new and resized cells under
  clock wires (a blockage over the clock shapes, for instance), which
  was not tried.
* The spliced layout above carries the diagnostic run's 388 router
  markers, so it is no sign-off candidate. It served only to run the
  splice, its checks and sign-off's figures, and ``flow/eco_gate.py``
  fails it on routing (``eco gate: routing is fail``).
* The bf_clk output hold in shift is on a clock net, which the stage
  holds, and is left to the clock tree stage. The slews left at ss are
  on clock delay and leaf nets, also held.
* Hold at ff is repaired without the ss corner loaded, so a hold buffer
  is not judged for setup at ss. Sign-off's setup figures cover it.
* The pass-through branch (nothing to repair) was not run on a layout.
* ``make signoff`` does not run ``make eco``. Once the stage ends clean,
  the Makefile's signoff target should depend on ``eco`` instead of
  ``finish``.

7. Routing in place, on rx64-r11
--------------------------------

The stage's default mode now routes the changed nets in the database, as
the flow's router does, and ``flow/eco_check.py`` fails the stage if any
clock net's wire differs from the input or any net whose wire changed
leaves a pin unjoined. The held mode of section 5 stays as
``ECO_ROUTE=held``. Cells that sign-off's placement check finds on a well
without a tap are moved three rows inward before legalization.

The first trial stopped at pin access (DRT-0073 on new buffers), because
the guides were made before the legalizer, so pin access and global
routing now follow it. The second trial on rx64-r11 gave the figures
below, from the tool's own lines.

=================================  =====================================
Step                               Result
=================================  =====================================
repair at ss                       slew 305 to 53 pins; 12 buffers, 51
                                   resized (RSZ-0038, RSZ-0039)
hold at ff                         46 hold buffers (RSZ-0032)
legalization                       110 cells changed, 268 nets routed
detailed route                     2,648 to 0 violations in 7 iterations
antenna rounds                     10, 1 and 0 violations, 24 diodes
own check                          ``eco_check: clock nets changed (1030)``
=================================  =====================================

The router moved the wires of 1,030 of the 3,654 clock nets, although no
clock net was destroyed, so the stage failed and wrote no result. The
clock type on the tree's nets did not keep the router off them. ``make
signoff`` signs off the routed result without the stage, and its pending
row stays.

8. Clock wires judged by effect, and held in the router
-------------------------------------------------------

The stage's clock check compared each clock net's ordered wire encoding,
which the router rewrites for every net of a region that it touches. Read
as sets of shapes, the 1,030 clock nets that the check counted on the
rx64-r11 trial split as below (``flow/eco_check.py`` on
``routed_plain.odb`` against ``5_route_base.odb``).

==================================  ============
Clock nets of the rx64-r11 trial    Count
==================================  ============
unchanged                           2,624
same shapes in another order        927
patched within 2 um of a change     8
rerouted                            95
open                                21
==================================  ============

The opens were the router's own rip-up, from its fourth iteration on. It
flags the wires of the 980 nets with the clock_trunk rule (about 510 met3
spacing markers in its first iteration) and reroutes some of them short of
their far via. Global routing, the destroyed wires, the antenna rounds and
the wire types were ruled out by writing the database after each step. The
stage now routes in a session of its own (``flow/eco_route_plain.py``)
where every clock net that is not rerouted is a special net drawn from its
own shapes (``flow/eco_hold.py``, trunk wires widened by their spacing),
and puts the original wire objects back afterwards. New and resized cells
are legalized with blockages over the clock wires near them.

The stage also reads every clock sink's arrival at ss and ff in func and
shift, on sign-off's extraction of its input and of its result
(``flow/eco_clock_effect.tcl`` and ``.py``), and fails if a sink moves by
more than 10 ps or an own clock figure gets worse. A planted load on one
clock net (its ground capacitance times 20) failed it with 16 sinks over
10 ps, and the table case ``tests/cases/eco_clock_moved`` fails it under
pytest. The figures on the rx64-r11 trial are given below.

==============================  ==================  =====================
Figure                          Before the change   Clock nets held
==============================  ==================  =====================
clock nets changed              1,030               0
open nets                       21                  0
sign-off parasitics, routing    parasitics FAIL     PASS, PASS, antenna
                                                    PASS
worst sink change, ss / ff      -589 / -212 ps      +15.8 / +6.1 ps
sinks over 10 ps, func ss       10,144              157
==============================  ==================  =====================

The remaining change is coupling from new wires beside gated clock nets
without the trunk rule (``u_row_rx0/gen_entry[58].entry_clk`` gained 2.4 fF
on 23.8 fF at ss), so a routed ECO still fails the 10 ps check. On rx64-r12
the stage found nothing to repair on sign-off's extraction and passed the
routed result through (runs/rx64_r12_signoff.rst). The held mode of
section 5 was not run again.
