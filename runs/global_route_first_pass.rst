.. ===========================================================================
.. global_route_first_pass.rst  First global routing of the full block
.. ===========================================================================

=========================================
Run record: first global routing
=========================================

1. Runs
-------

Global routing ran on the databases after the tree (rx64-scan-tree
placement), through
``make -f flow/route.mk build/flow/5_1_grt.odb`` with the hooks
``flow/global_route_before.tcl`` and ``flow/global_route_after.tcl``. Three
trials ran the stage alone, with the flow's repair after it switched off,
on one tree, to compare layer adjustments. No run passed global routing,
so detailed routing, fill and the GDS were not reached.

2. Cause
--------

Usage is low everywhere (18 to 24% on met1 to met3), and the overflow sits
in three kinds of place. About 15 nets first crossed an SRAM, where the
capacity is zero on every layer, because their pins lie on both sides of a
bank row (for example a repair buffer in the north channel driving
``addr1[5]`` on the side face of ``u_row_bank0``). The gcell row at the top
edge of each bank row (y = 1856.1 and 531.3 um) has room for one or two
vertical wires where two or three pins leave the macro. And met3 is full in
the north channel over row links 0 and 1 (x 750 to 1250 um), where the 64
entry receive buffers stand.

.. code-block:: text

   met1            877003        211307           24.09%             2 /  1 / 36
   met2            800454        164815           20.59%             0 /  3 / 166
   met3            734363        146957           20.01%             5 /  1 / 582
   met4            487712         47290            9.70%             2 /  5 / 217
   Total          2899532        570369           19.67%             9 / 10 / 1001
   [ERROR GRT-0116] Global routing finished with congestion.

Lower adjustments let the router take the crossing nets round through the
gaps between banks, and left mostly the pin edges. The tree's own cells
then added congestion back. The tile buffers and delay cells of the
balancing step (about 7,400 cells) took the overflow from 450 to 1,001 on
the same settings.

3. Figures
----------

The trials and flow runs are listed below. The adjustments are those of
met1, met2, met3 and met4.

=====================  ======================  ==========  ===========  ===============
Run                    Adjustments             Iterations  Overflow     Outcome
=====================  ======================  ==========  ===========  ===============
flow, first tree       0.45 0.35 0.10 0.10     30          1,213        GRT-0116
trial g2               0.30 0.20 0.10 0.10     100         244          GRT-0116
trial g3               0.20 0.15 0.0 0.0       100         193          GRT-0116
flow, row split tree   0.20 0.15 0.0 0.0       50          450          repair hung
flow, tile split tree  0.20 0.15 0.0 0.0       50          1,001        GRT-0116
=====================  ======================  ==========  ===========  ===============

With ``-allow_congestion`` the row split run went on into the flow's repair
(986 slew and 55 capacitance misses at ss, 540 buffers), whose incremental
reroute ran over twelve minutes without an end and was stopped. The flag
was then dropped, since detailed routing is started only without overflow.

4. Open items
-------------

* Global routing does not pass. The tree should add fewer cells: one delay
  chain for each leaf gate group rather than for each tile, and tiles only
  where the slew needs them. The pin edge cells need more room than the
  present bank positions give them, which is a floorplan question.
* Antenna repair, detailed routing, fill, the GDS and the extracted clock
  figures were not run. The layout picture shows the database after the
  tree.
