.. ===========================================================================
.. rx64_full2_route.rst  First full run from RTL to GDS
.. ===========================================================================

=========================================
Run record: rx64-full2, RTL to GDS
=========================================

1. Run
------

The run started from the RTL of commit 14bc674 (the frozen RTL with the
bf_clk power-up fix) and went through ``make finish FLOW_THREADS=8`` in
``build/flow``: synthesis, the outline with the banks' top edges 0.3 um
below a global-route grid line, routability-driven placement, the rebuilt
clock tree, global routing with the settings of the overflow record,
detailed routing, antenna repair, fill and the GDS. The final report then
stopped on the supply net's name (PSM-0028), so fill, the report and the
GDS were run again with the supply nets named on the command line; the
committed configuration names them since. The stage times on eight
threads are listed below.

======================  ==========
Stage                   Minutes
======================  ==========
synthesis               about 1
floorplan and place     5
clock tree              1.5
global route            2.8
detailed route          42.6
fill, report and GDS    3
======================  ==========

2. Detailed routing
-------------------

The first detailed route began at 47,694 violations, nearly all met1 shorts
and spacing, and reached none after ten iterations. Met1 carries 44% of
the wire (1,337 mm of 3,037 mm), because it is derated by only 0.10.
Antenna repair then ran five rounds after the router, each with its own
reroute:

========  ===========================  ========  =========================
Round     Nets found                   Diodes    Reroute, violations
========  ===========================  ========  =========================
1         99 (global-route check)      164       4,229 to 0
2         8                            40        413 to 0
3         5                            30        541 to 0
4         1                            11        51 to 0
5         1                            11        26 to 0
========  ===========================  ========  =========================

The last check found no net over the antenna rules. Global routing had
already placed 2,591 diodes, so the block holds 2,847 antenna cells.

3. Cells
--------

The final cell count by type, from the flow's final report, is listed
below. Fill and tap cells are left out of the total.

=============================  =======  ============
Type                           Count    Area (um2)
=============================  =======  ============
sequential                     11,607   308,451
multi-input combinational      12,313   121,169
timing repair buffers          5,242    64,711
clock buffers                  2,261    46,297
clock gates                    553      12,454
buffers                        1,371    8,835
antenna diodes                 2,847    7,124
inverters                      407      1,578
total                          36,601   570,619
=============================  =======  ============

4. Open items
-------------

* The sign-off of this database is recorded separately, in
  ``signoff_first.rst``.
* The detailed router's time is mostly in met1, and five antenna rounds
  each cost a reroute. A stronger met1 derating was tried at global route
  (0.45 and 0.60 on met1, with 0.35 and 0.45 on met2) and overflowed again
  within the first extra iterations, so it was stopped.
