.. ===========================================================================
.. frozen_cts_grt.rst  Clock tree and global route on the frozen placement
.. ===========================================================================

===============================================================
Run record: clock tree and global route, rx64-counter placement
===============================================================

1. Runs
-------

The designed clock tree and global routing were run again, unchanged, on
the frozen placement of rx64-counter (29,845 cells). The placed database,
its SDC, the floorplan settings and the SRAM views were copied to
``build/route_frozen``, and the stages ran through
``make cts FLOW_BUILD=build/route_frozen`` and
``make build/route_frozen/5_1_grt.odb FLOW_BUILD=build/route_frozen`` on
eight threads. The tree took 5 minutes, each global route 7 to 9 minutes.

The tree was measured with ``scripts/clocks.py`` on ``4_cts.odb`` (both
modes, ss, ff and tt, parasitics estimated from placement). The clock-pin
slew at tt was counted against 150 ps on every register clock pin, with
the same loading, by a short script kept beside the run. On the first pass
database it gives the recorded 30 pins (worst 0.30 ns).

2. Clock tree
-------------

The tree builder and balancing ran to the end with no change to the
scripts. The balancing step reported:

.. code-block:: text

   Wide leaf nets: 2266 tile buffers
   Leaf trees: 1700
   Balance pass 1: registers from 3.452 to 7.272 ns at ss
   Balance pass 3: registers from 6.734 to 7.241 ns at ss
   Leaf delay cells: 3666
   bf_clk pin 6.838 ns, bf registers 6.892 ns at ss
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1295 hold buffers.
   worst slack max 0.26

The smaller placement brought no change to the insertion, which is still
set by the trunk and the widest leaf groups (7.36 ns at ss, 4.17 ns at tt,
against 3.5 ns). Skew holds, with 11 ps of margin for clk_root and 3 ps
for scan_clk in shift mode at ss. The crossing match, now taken between
the registers' own arrivals, passes at every corner, with the worst case
0.31 ns (clk_half to clk_root at ss). Hold repair stopped at -0.11 ns on
the same scan input as before (``u_packer/bf_data[63]`` SCD). The flow's
own ``worst slack min`` of -4.24 ns is the bf output hold with both
corners loaded, which is left out of the repair.

The clock pins over 150 ps at tt rose from 30 to 107, although the worst
fell to 0.28 ns (``u_packer/capture[109]``), so the tile split no longer
covers every wide leaf net on this placement.

3. Global route
---------------

The first global route, with the adjustments of the first pass, ended
with more overflow than the first pass, though the block has a third
fewer cells:

.. code-block:: text

   met1            865354        162069           18.73%             2 /  2 / 227
   met2            800454        140511           17.55%             0 /  3 / 274
   met3            734363        133389           18.16%             6 /  2 / 671
   met4            487712         42605            8.74%             1 /  4 / 292
   Total          2887883        478574           16.57%             9 / 11 / 1464
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists 641 edges with 732 tracks over capacity. 473
of these tracks have no capacity at all, because they lie over the row
banks. Fifteen nets take 355 of them. Most run from long-wire buffers in
the north channel (y = 1861 um) to registers below the bank row (y = 1330
to 1430 um), for example ``u_row_rx2/net949`` and ``u_idle/net1030``, and
a few are leaf clock nets of ``u_row_writer0`` and ``u_scheduler``. Of the
259 tracks on edges with capacity, 226 are in the north channel (y above
1800 um), mostly at x 1000 to 1250 and 2000 to 2250 um.

The way round a bank is one of the three 60 um gaps between banks, which
only met2 and met4 cross, and met4 is not derated. The one change tried
was therefore to take the met2 derating from 0.15 to 0 in
``flow/global_route_before.tcl``.

The second run lowered the overflow but did not pass:

.. code-block:: text

   met1            865354        161446           18.66%             2 /  1 / 131
   met2            987530        151054           15.30%             0 /  4 / 187
   met3            734363        130077           17.71%             5 /  1 / 533
   met4            487712         36090            7.40%             1 /  6 / 368
   Total          3074959        478667           15.57%             8 / 12 / 1219

Its report lists 383 edges with 454 tracks over capacity, 273 of them
over the banks (mostly ``u_row_rx1/net2316``, ``u_idle/net1030`` and
``net1890``) and 159 in the north channel. The change is kept,
because it lowered every measure of the overflow, but its effect on pin
access at the SRAM edges is unchecked until detailed routing runs. The
crossing nets come from the long-wire buffers that repair_design placed in
the north channel, so the remedy lies in placement, not in this stage.

4. Figures
----------

The figures after the tree are listed below at ss unless noted, against
the first pass on the rx64-scan-tree placement.

==========================================  ============  ============  =============
Quantity                                    first pass    frozen        limit
==========================================  ============  ============  =============
clk_root skew (ns)                          0.59          0.589         0.6
clk_half skew (ns)                          0.50          0.475         0.6
clk_quarter skew (ns)                       0.16          0.211         0.6
skew at ff, worst domain (ns)               0.25          0.247         0.6
insertion, worst domain (ns)                7.34          7.36          3.5
insertion at tt, worst domain (ns)          --            4.17          3.5
crossing match, worst (ns)                  0.48          0.31          0.6
port register offset, worst (ns)            0.25          0.19          0.5
bf_clk pin less bf register mean (ns)       +0.04         -0.08         0.5
clock pins over 150 ps at tt                30            107           0
setup WNS, flow estimate (ns)               +0.63         +0.26         0
hold after repair (ns)                      -0.20         -0.11         0
delay cells                                 4,956         3,666         --
tile buffers                                2,489         2,266         --
hold buffers                                2,320         1,295         --
cells after the tree                        62,649        40,351        --
global route overflow, first adjustments    1,001         1,464         0
global route overflow, met2 at 0            --            1,219         0
==========================================  ============  ============  =============

5. Open items
-------------

* Global routing does not pass. The buffers that drive across a bank row
  should be kept on the side of their loads, or the nets routed round the
  gaps before repair_design places them.
* Insertion is twice the limit at ss and over it at tt, as on the first
  pass. clk_root skew and shift-mode skew have almost no margin left for
  routing.
* The 107 slow clock pins were counted but not traced to their nets.
* Hold of the bf outputs at ff with one corner loaded, detailed routing,
  antenna repair and the extracted clock figures were not run.
