.. ===========================================================================
.. eco1_stage.rst  Functional ECO of release 1.3 on the routed block
.. ===========================================================================

=================================================
Run record: release 1.3 functional ECO (eco1)
=================================================

1. Stage
--------

``make eco1`` (``eco/eco1.mk``) builds release 1.3 on the released routed
database. ``ECO1_FLOW`` names the released flow folder, which is only read,
and ``ECO1_STAGE`` the stage's own folder. The steps are listed below.

=================  ==========================================================================
Target             Step
=================  ==========================================================================
eco1-synth         the patched tree of ``make eco1-tree`` synthesised with the flow's own
                   settings (``flow/config.mk``, ``flow/synth_keep.tcl``) into ``synth``
eco1-patch         both netlists and the routed database written out
                   (``eco/eco1_dump.py``), every register input of the patched netlist
                   compared with the released one (``eco/eco1_match.py``), the changed
                   cones copied into the database, the new registers added as scan flops
                   and the dead gates swept (``eco/eco1_patch.py``, ``eco/patched.odb``)
eco1-logic         every register input of the patched netlist proved equal in the
                   database, after the patch, after the repair and on the final result
eco1-layout        the new cells sized and buffered (``eco/eco1_repair.tcl``, section 4),
                   then legalization, routing, antenna repair and fill by the ECO stage's
                   own scripts (``flow/eco.tcl``, ``flow/eco_route_plain.py``,
                   ``flow/eco_check.py``), then the flow's fill, final report and GDS
eco1-signoff       ``signoff run signoff/teak_ct_eco1.toml``, ``make check-scan`` and
                   ``make check-clocks`` on the result
=================  ==========================================================================

The comparison keys each net by its structure down to registers, ports and
ties, with buffers and drive strengths left out. Where the keys of a
register input differ, both netlists are simulated on the same 4,096 random
vectors and the input is proved equal or different with a SAT solver
(python-sat, CaDiCaL). A changed input is then built from the patched
netlist's gates. Each net of that cone is taken from the database when a
released net is proved equal to it, or equal to its complement (through one
new inverter), and copied otherwise. A released net is found in the
database by its driver's name, which sizing keeps, and buffers that the
flow removed are passed.

A changed input is rewired ahead of any buffer that the flow put in front
of it alone, so that the hold buffers stay on the path. A new register is
a scan twin (sdfxtp_1 for dfxtp_1, as ``scan_replace`` maps it), takes the
clock net of the nearest released register on the same clock gate, and is
inserted in that register's chain right after it. The eight chains keep
their ports. The new cells start at the centroid of the placed pins on
their nets, with at most four new cells in each 10 um bin, because the
first trial, with every gate of a cone on its centroid, overflowed global
routing at one gcell beside a column bank writer (GRT-0116).

The spare cells of ``flow/spare_cells.tcl`` do not serve. The patch needs
757 gates and nine registers, against 120 spare gates in twelve groups.
The spare flops are dfxtp_1 with the clock tied low, which the scan check
leaves off the chains, so a new register built from one would have no
scan path. The new registers must also carry the names of the patched
netlist for the equivalence check. The change is a placement ECO in any
case, so new cells are placed where their logic is.

2. Patch
--------

The figures below are those of the fallback layout (section 3).

=====================================  ===========================================================
Item                                   Count
=====================================  ===========================================================
register inputs changed                52: 48 read-data bits of the configuration response queue
                                       (eight entries, bits 0, 1 and 3 to 6) and the four
                                       ``col_force`` registers of the deadline unit
registers added                        9: ``col_silent[0..3]``, ``silent_count`` bits 0, 2, 4
                                       and 6, and ``expired_last``
gates copied                           757, of which 55 are inverters on a released net
released nets reused by proof          95
SAT proofs                             1,325 passed and 76 refuted, over the comparison and
                                       the search for reusable nets
dead cells swept                       124
clock nets given new sinks             2 leaf nets of ``clk_gated`` (u_ingress)
=====================================  ===========================================================

By unit, the copied gates are 127 to 145 in each column bank writer (the
``header_in_step`` logic with its frame comparisons), 130 in the
configuration unit, 54 in the deadline unit and 7 in each row bank writer.

3. Runs
-------

The stage was developed on the fallback layout, a copy of
``fb_build/flow`` (its ``6_final.odb``, ``1_synth.odb``, ``5_route.sdc``
and views) in the build folder ``h_eco1/fb_flow``, with 4 threads. The
commands are given below. The patched netlist was synthesised once into
``h_eco1/stage/synth`` and copied to ``h_eco1/fb/synth``.

.. code-block:: sh

   make eco1-synth  ECO1_BUILD=build/h_eco1/eco1 ECO1_STAGE=build/h_eco1/stage ECO1_FLOW=build/h_eco1/fb_flow ECO1_THREADS=4
   make eco1-patch  ECO1_STAGE=build/h_eco1/fb ECO1_FLOW=build/h_eco1/fb_flow
   make eco1-layout ECO1_STAGE=build/h_eco1/fb ECO1_FLOW=build/h_eco1/fb_flow ECO1_THREADS=4
   make eco1-signoff ECO1_BUILD=build/h_eco1/eco1 ECO1_STAGE=build/h_eco1/fb ECO1_FLOW=build/h_eco1/fb_flow \
        ECO1_SIGNOFF=build/h_eco1/signoff-eco1

The first layout trial, on the layout of rx64-r11, stopped in global
routing with one overflow on met2 at (1283, 925) from six copied nets
(GRT-0116). With the new cells spread to four a bin, the run on the
fallback layout went through. The steps and their times are listed below.

=====================  ===========  ==============================================================
Step                   Time (min)   Result
=====================  ===========  ==============================================================
synthesis              1            27,214 cells against 26,657 in the released netlist
patch and logic check  0.5          1,288 register inputs proved equal in the patched database
legalization, guides   4            766 cells legalized with the others locked, no failure, largest
                                    move 18.4 um, none against a clock wire, 1,377 nets to route
detailed route         83           0 violations after 23 iterations (6,915 at the first), then
                                    four antenna rounds of 38, 4, 2 and 1 nets with 82, 29, 9 and
                                    2 diodes, each routed again to 0 violations
route check            0.5          3,974 held clock nets unchanged, 2,193 nets changed (1,377
                                    routed for the ECO, 816 moved by the router), no open net
fill, report, GDS      3            6_final.odb and 6_final.gds written
logic check, final     0.5          1,288 register inputs proved equal, 0 missing
=====================  ===========  ==============================================================

The sign-off of the result (``build/h_eco1/signoff-eco1``) gave the
results below.

=============================  ==================================================================
Check                          Result
=============================  ==================================================================
equiv                          pass, 6 of 6, against the patched netlist
rtl, gatesim, bench            pass
frozen                         6 of 7, ports, pins, pin order, outline, placement and clock
                               tree kept, but ``eco1_*`` under except matched no change
placement, routing, antenna    pass
drc, lvs                       pass, 236 KLayout rules, GDS and database agree
electrical                     fail, 7 of 19: slew over 0.75 ns on 1,439 pins at ss (worst
                               9.48 ns on ANTENNA_1061/DIODE), load over the limit on 47 pins
                               at ss (worst eco1_738/Y, 289 fF against 43 fF)
slack                          fail, 34 of 36: setup -14.43 ns at ss on 24 endpoints, worst
                               ``target_half_last`` to ``col_silent[3]/D``, and -0.93 ns at tt;
                               hold passes at every corner
clocks, crossings, ir, power   pass
record                         error, ``runs/signoff.csv`` has no row for teak_ct_eco1
=============================  ==================================================================

The verdict was SIGNOFF FAIL with 27 checks passed.

Sign-off's frozen figures are given below. The diodes of the antenna
rounds are not counted as added cells.

==============  =====
Figure          Value
==============  =====
cells_added     766
cells_removed   124
cells_resized   0
cells_moved     0
nets_rerouted   2,298
==============  =====

The frozen failure concerned the configuration only, because added cells
are no change to the kept items. ``eco1_*`` was taken out of the except
list afterwards, and the list now holds the 125 swept cells of the
release database, which has ``u_config/wire13139`` besides the 124 of
the fallback layout. The frozen check was not run again.

``make check-scan`` on the result passed, with every chain shifted in
simulation. The new registers joined chain 2 (one) and chain 3 (eight), whose lengths went from 1,927 to 1,928
and 1,935, and the chains hold 11,616 of 11,616 flops (11,607 before).
``make check-clocks`` failed with 17 misses: insertion of 5.6 to 6.0 ns at
ss against 3.5 ns, clk_half skew 1.03 ns and scan_clk skew 1.09 ns against
0.6 ns, and 19 clock pins over the slew limit at ss (worst
``u_packer/leaf5267388/A``, 1.29 ns). None of them lies on the two rerouted
``clk_gated`` leaf nets, and the insertion is an open item of the release,
but the check was not run on the released layout for a comparison.

4. Repair before routing
------------------------

The runs of section 3 had no repair, and the copied gates kept the
patched netlist's sizes. Long nets from the column bank writers to the
deadline unit and to the configuration queue were driven by size-1 gates,
hence the slew, load and setup failures there. ``eco/eco1_repair.tcl`` now
runs in ``eco1-layout`` between the patch and ``flow/eco.tcl``, on
placement estimates, since the new nets have no wires. The session at ss
runs ``repair_design`` (maximum wire length 300 um, the flow's margins of
30% on slew and 20% on load) and then ``repair_timing -setup``. The
session at ff runs ``repair_timing -hold`` with a margin of 0.03 ns.

Only the 766 new cells and the 766 nets that they drive are free. The
released cells (445,495 with the fill), the 39,004 nets that they or the
ports drive, the 3,976 clock nets among them, and 3,407 clock cells are
held.
A held cell cannot be do-not-touch while a buffer goes in front of it
(RSZ-3006), so the released cells are do-not-touch during the setup
repair only, and the script stops with FLW-0940 if any held cell changed
master or place or any held net changed pins. Pin swapping and gate
cloning are off, because both reconnect a new gate's inputs on a held net
(ODB-0372). Buffer removal is off, as in the flow.

The step was measured on a copy of the fallback patch result in
``h_eco1r/fb``, with 4 threads, up to legalization and global routing.
The commands of ``eco1-layout`` were taken from ``make -n`` and run up to
``flow/eco.tcl``. Detailed routing was not run. The figures below are on placement
estimates, each corner in a session of its own, and the released layout
is given for reference. Slew and load count pins over the limit. The
worst slew at ss went from 8.75 ns (``eco1_739/A2``) to 3.25 ns.

==========================  ============  ============  ============  ============
Figure                      Patched       Repaired      Legalized     Released
==========================  ============  ============  ============  ============
slew at ss                  666           500           563           0
load at ss                  28            11            11            0
setup WNS at ss (ns)        -12.185       -0.913        -0.914        +0.957
setup TNS at ss (ns)        -91.838       -1.573        -1.620        0
endpoints failing at ss     24            2             3             0
hold WNS at ss (ns)         +0.249        +0.249        +0.249        +0.249
slew at ff                  66            39            39            0
load at ff                  9             0             0             0
setup WNS at ff (ns)        +3.751        +3.751        +3.751        +3.751
hold WNS at ff (ns)         +0.020        +0.020        +0.020        +0.020
==========================  ============  ============  ============  ============

The session at ss added 162 cells and resized 243 (``repair_design``
resized 237 and put 159 buffers on 102 nets, ``repair_timing`` resized 46
cells up and added 3 buffers). The session at ff changed nothing, because
the worst hold slack (+0.020 ns at ``u_row_writer3/drop_event`` SCD) lies
on released logic and equals that of the released layout. No cell was
removed. ``eco1-logic`` on the repaired database proved 1,288 register
inputs equal, with 0 different and 0 registers missing. ``flow/eco.tcl``
then legalized 928 cells with no failure and a largest move of 27.8 um,
and left 1,539 nets to route (1,377 without the repair). Two changed
cells lie against a clock wire after legalization, where the run of
section 3 had none.

Every slew and load miss left is on a released net that gained loads in
the copied cones, 57 nets at ss and 9 at ff. The worst is
``u_col_rx2/_1725_/Y``, 0.21 pF against 0.09 pF, whose net reaches
``eco1_90/D`` with 3.25 ns at ss. The repair leaves them, because their
drivers are released cells. In a trial
that freed them as well, ``repair_design`` cleared every slew and load
miss at ss (446 buffers on 291 nets) and left setup at -0.871 ns, but it
resized released drivers such as ``u_col_writer0/_323_``, and the script
stopped with FLW-0940. The setup miss left runs from
``target_half_last`` through ``u_col_writer2`` to ``col_silent[2]/D``
(-0.913 ns at ss), with 14 repeaters between ``eco1_605`` and ``eco1_606``
across the block.

5. Open items
-------------

* The repair leaves slew and load misses on the 57 released nets that feed
  the copied cones and a setup miss of -0.91 ns at ss on placement
  estimates (section 4). Either the released drivers of those nets are
  allowed to change, or sign-off electrical and slack will fail again.
  The repaired database was not routed, and sign-off was not run on it.
* The two ``clk_gated`` leaf nets that gain the new registers are routed
  again as plain nets. The clocks check passed, but the clock effect of
  the ECO stage (``flow/eco_clock_effect.py``) was not run.
* The release database (``r12_build/flow``) went
  through ``make eco1-patch`` only: 757 gates and nine registers added,
  52 inputs rewired, 125 cells swept, 1,319 register inputs proved equal.
  Its layout and sign-off were not run, because the detailed route alone
  took 83 minutes on the fallback layout.
* The layout run took ``flow/eco.tcl`` and ``flow/eco_route_plain.py``
  from the working tree before commit b35acb8, which committed the ECO
  route. The stage calls them in the order that ``make eco`` does, but it
  was not run again with the committed scripts.
* The except list holds the swept cells by name, so a rebuilt release
  database can need a new list from ``eco1_swept.txt``.

6. On the release 1.2 database
------------------------------

``make eco1`` was run target by target on the routed database of rx64-r12
(``ECO1_FLOW`` its flow folder, 4 threads), with three changes to the ECO's
scripts. The patch now takes its reusable nets from the routed database
itself and corrects a changed register input on its released net where
one proved gate can do it. The eight entries of the configuration response
queue read one shared net a bit (``u_config/read_value[b]``), so each
changed read-data bit is corrected once. The repair frees the released
nets that gained loads and their drivers. A second pass repairs the
first pass's placed database on sign-off's extraction of its routed result,
with 20% on slew, 10% on load and 0.1 ns on setup, and routes every ECO net
again. The frozen except list is written from the result by
``eco/eco1_frozen.py`` and included by ``signoff/teak_ct_eco1.toml``.

The gates copied by unit are given below, before (the scripts of 323a2e8)
and after, on the same netlists.

=================  ======  =====
Unit               Before  After
=================  ======  =====
u_col_writer0      128     121
u_col_writer1      145     138
u_col_writer2      145     138
u_col_writer3      127     127
u_config           130     51
u_credit_deadline  54      53
u_row_writer0..3   28      0
total              757     628
=================  ======  =====

The 52 changed inputs now take 56 gates against 190, and no released cell
is swept (125 before). 572 of the 628 gates feed the nine new registers,
which have no released net to correct. 524 of them are the column writers'
new comparison of header + 1 with the expected frame, a 16-bit increment
and compare that synthesis merged with the released frame match, so the
copy carries its own copy of that match. A smaller cone would need the new
logic synthesized with the released comparison nets as free inputs, which
was not tried.

::

    eco1_match: 52 register inputs changed, 9 registers added, 628 gates copied, 79 nets reused by proof,
                55 through an inverter, 10 changed nets corrected on their released net
    eco1_patch: 628 gates and 9 registers added, 52 register inputs rewired, 0 dead cells swept
    ECO1 slow free: 637 new cells, 637 nets driven by them, 304 released nets that gained loads and 304 of their drivers
    ECO1 slow before: slew 429, load 22, setup -12.419 ns, hold 0.316 ns
    ECO1 slow after: slew 0, load 0, setup 0.006 ns, hold 0.316 ns
    ECO1 slow cells added: 274, resized: 208 (47 released drivers), removed: 0

The sign-off of the three layouts is summarized below. Every other check
passed on all three (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, frozen 7 of 7, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, goals).

========================================  =====================  =====================  =====================
Figure                                    Pass 1, estimates      Pass 2, no margin      Pass 2, margins
========================================  =====================  =====================  =====================
setup at ss, func (ns)                    -0.369                 -0.038                 +0.053
hold at ff / tt (ns)                      +0.010 / +0.022        +0.011 / +0.020        +0.009 / +0.021
slew pins over 0.75 ns at ss              24 (0.997 ns)          12 (0.831 ns)          7 (0.796 ns)
cells added / resized / moved             911 / 47 / 32          913 / 50 / 35          919 / 54 / 37
nets routed, routing time                 1,269, 22.9 min        1,276, 19.0 min        1,289, 19.6 min
frozen except list                        41                     44                     46
record                                    no row                 no row                 no row
========================================  =====================  =====================  =====================

Each pass routes every ECO net again, so a repair on the previous
extraction does not fully hold on the new wires, and 7 slew pins on copied
cells stay over the limit (``eco1_578/Y`` at 0.796 ns). The record check
fails because runs/signoff.csv has no row for teak_ct_eco1 yet. The router
held all 4,260 clock nets unchanged and left no net open, and every
register input was proved again on each result (1,319 proved, 0 differ).
``make check-scan`` passed with 11,616 of 11,616 flops on chains, the nine
new registers included. ``make check-clocks`` gave the misses of rx64-r12,
a little worse (clk_half and scan_clk skew 0.863 ns against 0.847 ns,
insertion 5.855 ns against 5.840 ns, the worst clock pin 0.696 ns against
0.688 ns), from coupling and from the two rerouted ``clk_gated`` leaf nets.

Four trials failed on the way. Routing stayed at two shorts under a held
clock wire (``u_config/leaf4908037``), so the repair now legalizes its new
cells with li1 and met1 clock wires within 40 um blocked. ``repair_design``
took ``probec_p_8`` as a buffer and the final report stopped (PSM-0069), so
the repair sets the kit's unusable cells itself. Routing only the nets of
the second pass in the routed result stopped on one met2 overflow
(GRT-0116), so the second pass routes every ECO net again.

Not done: the ECO on the release 1.2.1 database, ``make eco1`` as one
command, the clock effect check (``flow/eco_clock_effect.py``) on the
result, a hold repair at tt in its own session (the flow defines only the
slow and fast corners), a third pass or a larger slew margin for the last
7 pins, the measurement of the two ``clk_gated`` leaf nets that gain the
new sinks, the hand-off views of release 1.3, and its record and release
runs.


7. On the release 1.2.1 database
--------------------------------

``make eco1`` now runs as one command, and ``make signoff`` runs it after
the base level's ECO stage, sign-off and own checks, on the same run's
database (``ECO1_FLOW`` is ``build/flow``). The steps are synth, patch,
the first pass on placement estimates, its extraction, the second pass on
that extraction, the second pass's extraction, the slew-rise measurement,
and the sign-off of the second pass with the clock-effect check,
``make check-scan`` and ``make check-clocks``. The hand-off views and the
release 1.3 latency table of the integration notes follow.

The stage was rehearsed on the rx64-r121 database (``build/e13``, 8
threads, the two passes as at 3adf6e2, which 7fb80b0 keeps), and the
figures of sections 7.1 to 7.4 come from that rehearsal and its trials.

7.1 Slew rise of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-slew-rise`` reads each ECO net's worst slew at ss twice, in
the second pass's repair view (the first pass's extraction, with the nets
that the repair changed taken from placement estimates, ``eco/eco1_slew_rise.tcl``)
and on sign-off's extraction of the result, and ``eco/eco1_slew_rise.py``
compares them for the nets at 0.3 ns or more in the repair view. The
results on both databases are given below.

=========================  ======  ======  =====  =====  ==================  ===================
Database                   Nets    Median  p95    Max    Worst net           Pins over 0.75 ns
=========================  ======  ======  =====  =====  ==================  ===================
rx64-r12 (h_eco21 pass 2)  632     1.002   1.147  1.741  ``idle_count[6]``   7 on 2 nets
rx64-r121 (e13 pass 2)     630     1.002   1.111  1.388  ``eco1_net_340``    0
=========================  ======  ======  =====  =====  ==================  ===================

The median net keeps its slew. The rise comes from a few nets whose
second-pass route took a detour: on rx64-r12 ``eco1_net_586`` (a21oi_1
into o31ai_1) went from 11.3 fF to 20.5 fF of wire and from 0.507 ns to
0.795 ns. The other net over the limit there, ``row_deadline[4]``, was
already at 0.731 ns in the repair view, which the 20% margin should have
brought below 0.6 ns; its driver is a register, which the repair may not
resize, and why ``repair_design`` left it was not traced. On rx64-r121 the
second pass leaves no pin over the limit at any corner. Its largest rise
(39%) is beyond the 20% margin, but no net near the margin rose that far,
so the margin stays.

A touch-up after the second pass was tried on rx64-r121 (scripts of
3586b4d): it kept the second pass's routes, freed the 28 ECO nets within
20% of the slew limit on its extraction, sized 17 drivers and added 8
buffers, and routed only the 79 nets that touched them. The global router
stopped with GRT-0116 on three gcell edges of capacity 0 and usage 1, so
the guides were kept with the overflow, and the detailed router reached 0
violations. Sign-off then failed electrical with 13 pins over the limit,
all on released nets that the touch-up had routed again without repair
(``u_col_writer1/_131_``, an and3_1 into three loads, at 0.941 ns). The
touch-up was taken out (7fb80b0), and the second pass is signed off.

7.2 Clock effect
~~~~~~~~~~~~~~~~

``eco/eco1_clock_effect.py`` runs the ECO stage's clock-effect check
(``flow/eco_clock_effect.py``) on the released layout and the result, each
on sign-off's extraction, at ss and ff in func and shift. That check fails
any sink that only one layout holds, so the wrapper takes its tables and
accepts the sinks of the result only when they are registers that the
released netlist does not hold; every other miss of the check stands. A
released sink that is gone, or a released register among the new sinks,
fails it (``tests/cases/eco1_clock_new``, under pytest). The result of the
second pass on rx64-r121 is given below.

==================  ======  ========  ===============================================  ==========
Mode and corner     Sinks   Largest   At                                               Over 10 ps
==================  ======  ========  ===============================================  ==========
func ss_100C_1v60   12,202  +57.6 ps  ``u_ingress/payload_count[3]$_SDFFE_PP0P_/CLK``  1,663
func ff_n40C_1v95   12,202  +24.6 ps  the same                                         17
shift ss_100C_1v60  12,202  +58.3 ps  the same                                         1,731
shift ff_n40C_1v95  12,202  +25.0 ps  the same                                         17
==================  ======  ========  ===============================================  ==========

The clock figures moved by a few picoseconds: insertion at ss 5.567 to
5.570 ns for clk_root, 5.393 to 5.397 ns for clk_half and 5.350 to
5.360 ns for clk_quarter; skew 0.564 to 0.565 ns (clk_root), 0.280 to
0.284 ns (clk_quarter); the worst clock-pin slew 0.418 to 0.421 ns. Each
of these fails the check, which allows 1 ps. Skew and slew stay within
their targets, and insertion, over its target as in release 1.2.1, stays
within the 10 ps that the release allows.

The sinks that moved fall into two groups.

* The 27 sinks of the two ``clk_gated`` leaf nets that gain the new
  registers, ``u_ingress/clk_gated_leaf12658840`` (9 released sinks, 5 new)
  and ``u_ingress/clk_gated_leaf12688843`` (9 released, 4 new), both driven
  by clkbuf_16. The patch gives a new register the clock net of the
  nearest register on the same clock gate, and the nearest such register
  of the ``silent_count`` registers lies in u_ingress, up to 185 um away
  from where their logic placed them. The leaf nets grew from 106 um to
  323 um and from 151 um to 273 um of wire, and their sinks arrive up to
  57.6 ps later at ss and 24.6 ps at ff. These are the 17 sinks over 10 ps
  at ff.
* Whole subtrees below clock lines, moved by 10 to 18 ps at ss. The sinks
  over 10 ps were traced up their clock paths on the result: all 720 sinks
  below ``clk_gated_line11`` moved by a median of +15.2 ps, 210 below
  ``clk_half_line1`` by +12.0 ps, 166 of 211 below ``clk_gated_line10`` by
  +13.8 ps and 152 below ``u_row_rx2/clk_gated_line4`` by +13.1 ps. ECO
  wires run beside these lines at the minimum gap, as listed below
  (``flow/clock_neighbours.py`` on the result, ECO nets against held clock
  nets, within 0.6 um).

========  ========  ===========  =========================================================  ================================================
Run (um)  Gap (um)  Rule         Clock net                                                  Longest ECO neighbours
========  ========  ===========  =========================================================  ================================================
286.0     0.200     clock_trunk  ``u_row_rx2/gen_entry[35].u_gate/clk_gated_line33_29068``  ``eco1_net_196``, ``eco1_net_629``
214.3     0.200     clock_trunk  ``u_col_rx0/gen_entry[59].u_gate/clk_gated_line45_29119``  ``net13517``, ``u_ingress/net13697``
166.4     0.200     clock_trunk  ``u_row_rx2/gen_entry[36].u_gate/clk_gated_line32_29063``  ``eco1_net_636``, ``u_ingress/payload_count[3]``
147.3     0.200     clock_trunk  ``clk_gated_line11_28965``                                 ``net13434``
137.4     0.200     clock_trunk  ``u_col_writer3/leaf4397986``                              ``eco1_net_491``, ``eco1_net_513``
121.9     0.200     none         ``u_col_rx1/leaf2287775``                                  ``eco1_net_519``, ``u_col_writer3/header[9]``
111.9     0.200     clock_trunk  ``u_row_rx2/clk_gated_line4_28942``                        ``net13691``, ``u_config/_0420_``
========  ========  ===========  =========================================================  ================================================

ECO wires run within 0.6 um of 308 of the 4,256 held clock nets. The
parallel run is 2,827 um on met1 and 905 um on met2 beside clock_trunk
nets, whose rule widens only met3 and met4, and 1,201 um on met1, 973 um on
met2 and 317 um on met3 beside nets without a rule. The router kept every
held clock wire as it was (4,256 unchanged), so the arrivals moved by
coupling alone.

7.3 Trials to keep the ECO's wires off the clock wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three ways of keeping new wires at twice the spacing from the held clock
wires were tried on the second pass's placed database, and none of them
routed. None is in the flow.

==================================  ========================  =========================================================
Trial                               Database                  Result
==================================  ========================  =========================================================
every held clock wire on met1 to    rx64-r12 (h_eco21)        119,730 violations after the first iterations, not falling;
met3 drawn one spacing wider                                  the wider wires lay over routed neighbours and pins;
along its length                                              stopped
double spacing on met1 and met2     rx64-r12 (h_eco21)        set before the guides: global routing ran over 25 minutes
for the 1,289 ECO nets (a                                     and dropped the rule on 82 congested nets (GRT-0273);
non-default rule)                                             set after them: 28,557 violations in the first iteration,
                                                              26,685 in the second, 7 minutes each; stopped
keep-out strips one spacing wide    rx64-r121 (e13)           1,343,061 shapes indexed in 17 s; 6,061 violations in the
beside held clock wires longer                                first iteration, 85 after 38 (met1 shorts and spacing),
than 2 um, cut back 1 spacing from                            10 minutes an iteration by then; stopped
every other shape
==================================  ========================  =========================================================

The strips were special wires of the held clock nets, so the detailed
router could not move them, and the 85 violations that remained were met1
shorts and spacing between new wires and the strips where pins had to be
reached. The violation report was not written, because the run was
stopped, so the places were not read. The scripts of the three trials
were not committed.

7.4 The two leaf nets
~~~~~~~~~~~~~~~~~~~~~

The two leaf nets that gain the nine new registers are given below on the
released layout, on the second pass of the rehearsal, and on a trial in
which the patch placed each new register on its clock peer's spot, so that
the repair's legalization seated it beside that register (``eco1_patch.py``
changed in the trial only, the rest as in the rehearsal, 4 threads).

================================  =======  ========  ======================  ======================
Leaf net (clkbuf_16 driven)       Sinks    Released  Second pass             Registers beside peers
================================  =======  ========  ======================  ======================
u_ingress/clk_gated_leaf12658840  9 + 5    106 um    323 um                  135 um
u_ingress/clk_gated_leaf12688843  9 + 4    151 um    273 um                  181 um
================================  =======  ========  ======================  ======================

In the trial the largest sink change at ff fell from +24.6 ps to +10.5 ps
(``u_ingress/write_pointer[2]``), with 3 sinks over 10 ps in func against
17. At ss the coupling on other nets grew instead: 3,276 sinks over 10 ps
in func, the worst ``u_col_writer2/header[17]`` at +28.1 ps, because the
ECO nets took other routes past the clock lines. The trial was not
adopted, and it was not signed off.

7.5 Release 1.3 in run rx64-r13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run rx64-r13 is one ``make signoff RUN=rx64-r13`` in a clean clone of
7fb80b0, 8 threads. It rebuilt release 1.2.1 with a ``6_final.odb`` equal
byte for byte to rx64-r121's, whose ECO stage again repaired one hold
endpoint and passed its clock check, and its sign-off gave SIGNOFF PASS
with 29 checks. ``make check-clocks`` again missed only insertion at ss.
``make eco1`` then built release 1.3 on that database, and both passes gave
databases equal byte for byte to the rehearsal's, so the figures of
sections 7.1 to 7.4 hold for rx64-r13 as well. The tool's own lines are
given below.

::

    eco1_match: 52 register inputs changed, 9 registers added, 628 gates copied, 79 nets reused by proof,
                55 through an inverter, 10 changed nets corrected on their released net
    eco1_patch: 628 gates and 9 registers added, 52 register inputs rewired, 0 dead cells swept
    eco1_patch: 2 clock nets gain sinks and are routed again: u_ingress/clk_gated_leaf12658840 u_ingress/clk_gated_leaf12688843
    ECO1 slow before: slew 429, load 22, setup -12.419 ns, hold 0.312 ns
    ECO1 slow after: slew 0, load 0, setup 0.006 ns, hold 0.312 ns
    ECO cells changed: 958, nets to route: 1269
    ECO clock wires: clock nets 4256: 4256 unchanged, 0 re-encoded, 0 patched, 0 rerouted
    eco1_match: check of .../layout.json: 1319 inputs proved, 0 differ, 0 registers missing
    SIGNOFF FAIL teak_ct_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The sign-off of the second pass is summarized below against release
1.2.1, each from its own sign-off in rx64-r13.

==================================  ======================  ======================
Figure                              Release 1.2.1           Release 1.3
==================================  ======================  ======================
setup at ss, func (ns)              +0.898                  +0.030
hold at ff / tt (ns)                +0.006 / +0.012         +0.005 / +0.012
slew pins over 0.75 ns              0                       0
cells (sign-off size)               25,079                  25,612
standard-cell area (um2)            633,005                 641,075
utilization, final                  51.57%                  51.71%
power, workload at tt (mW)          96.64                   96.74
wire length (m)                     3.27                    3.33
IR drop                             0.03%                   0.03%
frozen                              not applicable          7 of 7
cells added / resized / moved       none                    918 / 54 / 35
nets routed again                   none                    1,916
==================================  ======================  ======================

The new worst setup path runs from
``u_credit_deadline/g_deadline[1].target_half_last`` to
``u_credit_deadline/col_silent[1]``, inside the new logic. The record check
failed because runs/signoff.csv had no row for teak_ct_eco1; the record
and release runs follow in section 7.6. ``make check-scan`` passed with
11,616 of 11,616 flops on the chains, the nine new registers included.
``make check-clocks`` on the result missed only insertion at ss (5.570 ns
clk_root, 5.397 ns clk_half, 5.360 ns clk_quarter), 3 ps later than
release 1.2.1 and within the 10 ps that the release allows; skew (0.565 ns
at ss), crossing arrivals (0.344 ns) and clock-path slew (worst 0.421 ns,
0 pins over 0.5 ns) pass at every corner and in both modes. The
clock-effect check failed as in section 7.2.

7.6 Views, notes and record
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-views`` wrote the 18 hand-off views of release 1.3 from the
second pass's database in rx64-r13 (GDS, LEF, Liberty and SPEF at three
corners, both netlists, and the SDC as written and resolved), each Liberty
in a session of its own corner. The LEF's size and pins equal release
1.2.1's, and its obstructions differ in pwell and met2 shapes (439,529 and
4,158 rectangles against 439,355 and 3,952). ``make handoff-tables-eco1``
placed the ``bf_clk`` latency of release 1.3 in the integration notes,
section 4.5: 4.979 to 5.504 ns at ss, 3 ps later than release 1.2.1 at
every corner. That section also gives the register change, the new ID and
what the chip team must change.

After the run, ``signoff run signoff/teak_ct_eco1.toml --record`` in its
clone at 7fb80b0 gave SIGNOFF PASS with 29 checks and wrote the 21 figures
of teak_ct_eco1 to runs/signoff.csv, which 03b4b66 committed. The release
run, ``signoff run signoff/teak_ct_eco1.toml --release`` in the same clone
at 03b4b66, gave SIGNOFF PASS with 30 checks, the record check's 23 items
among them.

7.7 Failed or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock-effect check fails (section 7.2), and it stays in
  ``signoff/pending`` as ``eco1_clock_effect``.
* Hold at tt was not repaired in a session of its own, because the flow
  defines only the slow and fast corners. Sign-off's tt hold is +0.012 ns.
* ``make check-gating``, ``check-idle-power``, ``check-crossings``,
  ``check-util`` and ``check-x`` were not run on release 1.3; ``make
  eco1-signoff`` runs ``check-scan`` and ``check-clocks`` only.
* The mutants of the draw ``--seed 2`` and the protocol models were not
  run on the patched copy.
* Why ``repair_design`` left ``row_deadline[4]`` at 0.731 ns in the repair
  view of the rx64-r12 trial was not traced (section 7.1).
* Review row E1 stays open with its measured waits (889, 828 and 1,319
  cycles), and row E10 is not run.

8. On the release 1.4 database
------------------------------

From release 1.4 on, ``make signoff`` builds the change on the database
of the cloned-gate tree. In rx64-r14e its sign-off failed electrical on
``eco1_net_22`` (0.774 ns against 0.75 ns; runs/rx64_r14_signoff.rst,
section 5). The net had been under the second pass's margin when that
pass judged it, and the pass then enlarged one of its loads. The second
pass now sizes the drivers of ECO nets over the limit less 25% on the
first pass's extraction (ca406f8), and ``eco1-checks`` runs all seven
own checks. The cause, the fix and the runs rx64-r15p, rx64-r15 and
rx64-r16 that built and signed off both levels are in
runs/rx64_r15_signoff.rst.

9. Released cells held in place
-------------------------------

The frozen check of release 1.3 took its except list from the result, so
every move of a released cell and every change of a clock driver was
excused by construction; the recorded runs moved 32 to 37 released cells.
From release 1.6 on the list is committed (``eco/eco1_frozen.toml``) and
names only what the RTL change asks for: the released gates that the patch
sweeps and the registers that it adds. ``make eco1-frozen`` writes the list
again from the plan and fails on any difference, and sign-off's frozen check
then fails on any other move or clock change.

Three flow changes keep the released cells where they are.

* ``flow/eco.tcl`` (``ECO_HOLD_BASE``, set by ``eco/eco1.mk``) locks every
  cell of the routed base through legalization, resized or not, refuses an
  untapped base cell (FLW 942) and stops if any base cell has moved
  (FLW 943).
* ``eco/eco1_repair.tcl`` keeps a released driver that the repair enlarged
  at its origin only where the larger master fits: up to the next released
  cell, the end of its row, and the first held li1 or met1 clock wire. Any
  other driver takes the largest master of its family that fits, or its
  released master, and the repair runs again with the masters that do not
  fit kept off the library, so that it buffers the net instead. A driver
  held do-not-touch instead refused buffers at its inputs (RSZ-3006).
* ``eco/eco1_frozen.py`` writes the list from ``plan.json`` and
  ``eco1_swept.txt`` alone.

A trial on rx64-r17, a rebuild of release 1.4's database at 437f19c with
these scripts copied in, gave the figures below. Its RTL is release 1.4's,
so its sign-off also failed crossings on the ``rst_n`` path to the bf_clk
gate whose waiver release 1.5 removes.

===============================================  =====================================
Step (rx64-r17 trial)                            Result
===============================================  =====================================
first pass, drivers enlarged by the repair       47; 28 took a smaller master, converged
                                                 in three passes, 26 kept in place
legalization, both passes                        443,689 base cells listed, none moved
``eco1-frozen`` against the placeholder list     fails, as it must (9 new registers,
                                                 0 swept gates)
sign-off frozen check with the written list      pass, 7 of 7 (9 changes allowed)
sign-off routing                                 fail, 3 met1 shorts between the enlarged
                                                 ``u_credit_deadline/_1668_`` and
                                                 ``clk_free_line7``
sign-off electrical                              fail, ``eco1_net_423`` 0.834 ns (0.493 ns
                                                 in the second pass's view, a rise of
                                                 1.69) and ``u_config/_0366_`` 0.767 ns
===============================================  =====================================

The shorts came from a larger master under a held clock wire, so the fit
now stops at clock wires (a37f37e); the first pass of the trial then keeps
18 drivers enlarged in place. The two slew misses were not traced before
release 1.6 was built: ``eco1_net_423`` rose more on its new route than any
margin of the second pass allows, and ``u_config/_0366_`` was over the
second pass's mark in its view, which the hold pass at ff may have loaded
after the slow pass had judged it.

9.1 The list of release 1.6 on release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/eco1_frozen.py`` run on rx64-r19's plan (release 1.6 on release 1.5,
ECO scripts of a413ead) wrote 43 names, and the list was read against the
RTL change and the two synthesized netlists before it was committed:

* 33 released gates of ``u_credit_deadline`` (``_2102_`` to ``_2314_``),
  which lost their last load when the patch rewired the four changed
  ``col_force`` inputs to the copied logic. None is a register or a clock
  cell.
* 8 registers of the silent count, ``silent_count[3:0][1:0]`` of
  ``g_deadline[1].g_silent``: synthesis names bit 1 of each count after the
  output it drives, ``col_silent[0]`` to ``col_silent[3]``, and bit 0
  ``silent_count[0]``, ``[2]``, ``[4]`` and ``[6]`` of the flattened array.
* ``g_deadline[1].g_silent.expired_last``, the new edge register of the
  deadline's expiry.
* ``g_timeout[4].remaining[15]``, which the RTL change does not add.
  Release 1.5's synthesis left that register of link 4's timeout counter
  unnamed (``u_credit_deadline/_2382_``), so the matcher takes the patched
  netlist's named register for a new one, and the ECO adds a second
  register with the same function. The released ``_2382_`` stays in place
  and drives the released gate ``_2098_`` and, on the scan chain, the new
  register; the new one drives the copied logic. The layout proof
  (``eco1_match --check``, 1,348 register inputs proved) holds with both.
  The matcher does not pair registers by function, so this is listed as a
  weakness, not repaired.

