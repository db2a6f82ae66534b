.. ===========================================================================
.. global_route_overflow.rst  Causes and cure of the global-route overflow
.. ===========================================================================

=============================================
Run record: global-route overflow removed
=============================================

1. Runs
-------

Global routing was run alone (``do-5_1_grt`` with the route.mk settings,
four threads) on copies of one database after the clock tree, changing one
thing at a time. The first nine runs used the tree of the frozen placement
(rx64-frozen-cts). The last three used a new outline and placement of the
RTL with the bf_clk power-up fix, with the earlier tree scripts. The full
run rx64-full2 then routed the new tree on the chosen settings.

2. Causes
---------

Three causes were found, in this order.

* Clock nets were confined to met3 and met4. The tree has 8,291 clock nets
  (leaf, tile and delay-cell nets), and met4 is the only one of the two
  layers that crosses the bank gaps.
* The global router blocks the vertical edges of the grid cell that holds a
  macro's top edge. The banks' top edges lay 0.8 um above a line of the
  6.9 um grid, so the cells in the first rows above each bank, and the
  write-port pins on its top face, could only leave sideways. Nets then ran
  through the banks, where every layer has no capacity (``read_address[12]``
  between two cells in the north channel, 190 um apart, ran 20 um inside
  ``u_row_bank2``). The bottom edges, 5.16 um above a line, were clean.
* Two of the three 64-entry row receivers were placed in the 130 um north
  channel, and their read multiplexers filled met1 and met3 there
  (x 1,000 to 1,200 um and 1,700 to 1,900 um).

3. Results
----------

The overflow after each change is listed below as met1 / met2 / met3 / met4
/ total edges.

==========================================================  ===========================
Change                                                      Overflow
==========================================================  ===========================
frozen placement, clock nets met3-met4 (earlier record)     131 / 187 / 533 / 368 / 1,219
clock nets met2-met4                                        117 / 249 / 512 / 16 / 894
as above, ``-grid_origin {0 800}``                          identical (894)
as above, ``-use_cugr``                                     no error, 29,804 wire overflow
banks moved down 0.8 um (top edge on a grid line)           26 / 15 / 529 / 2 / 572
banks moved down 1.1 um (top edge 0.3 um below a line)      31 / 7 / 503 / 2 / 543
as above, met1 adjustment 0.20 to 0.10                      2 / 5 / 541 / 0 / 548
as above, clock nets met1-met4, met1 at 0.20                25 / 3 / 73 / 1 / 102
as above, clock nets met1-met4, met1 at 0.10                1 / 1 / 5 / 0 / 7
new outline and placement, north channel 130 um             51 / 5 / 94 / 3 / 153
north channel 170 um                                        1 / 2 / 5 / 0 / 8
north channel 130 um, routability-driven placement          0 / 0 / 0 / 0 / 0
rx64-full2: new tree, same settings                         0 / 0 / 0 / 0 / 0
==========================================================  ===========================

The grid origin option changed nothing, and the CUGR router ends without an
error whatever its overflow, so neither was used. The taller channel would
have left the plan's 130 um for 8 edges, while routability-driven placement
kept it and cleared every edge, so that was kept. The kept settings are
the floorplan's top edges 0.3 um below a grid line, clock nets on met1 to
met4, met1 derated by 0.10 and the other layers not at all, and
routability-driven global placement. In rx64-full2 the stage took
2 minutes 45 seconds on eight threads, with no extra iteration:

.. code-block:: text

   met1            965622        185479           19.21%             0 /  0 /  0
   met2            997926        142332           14.26%             0 /  0 /  0
   met3            734229         89430           12.18%             0 /  0 /  0
   met4            492882          7555            1.53%             0 /  0 /  0
   Total          3190659        424796           13.31%             0 /  0 /  0

4. Open items
-------------

* The banks were moved by script for the trials, with the cells, the
  blockages and the supply grid left in place, so those rows compare
  capacity only.
* Met1 derated by only 0.10 leaves less room for the detailed router's pin
  access than the stock 0.20. Its effect shows in the detailed-routing
  record, not here.
* Antenna repair at this stage inserted 2,591 diodes in five rounds and
  left some nets unrepaired (GRT-0243), for the router's own repair after
  detailed routing.
