.. ===========================================================================
.. clock_tree_clones.rst  Fourth clock tree attempt: cloned leaf gates
.. ===========================================================================

=============================================
Run record: clock tree with cloned leaf gates
=============================================

1. Attempt
----------

Three trees were built before: the stock tree (7.1 ns at ss), trunks with
the tree builder (7.36 ns) and leaf clusters, taps and lines balanced by
delay cells (5.47 ns routed, skew 0.71 ns at ss). The fourth differs in
kind. A stage budget at ss from the kit's Liberty (specification, section
12.9) gives 3.29 ns for seven cells at their real loads on double-width
lines. The tree was built to it in scratch copies of the tree scripts:

* each leaf gate cloned by region, at most 10 registers within 100 um a
  clone, so that no buffer stands below a gate (1,573 clones on the
  rx64-full4 placement, 1,621 on the 50 um-gap placement); every clone
  keeps its original's GATE and SCE nets;
* hubs and one line a domain, repeated where driver and repeater carry
  equal load, on met3 and met4 under a rule of double width and spacing;
* balancing without delay cells: early lines tap a longer line of their
  domain, early hubs and leaves move to a later parent, and drivers are
  sized down while the latest register and the slew limit allow.

2. Results
----------

``scripts/clocks.py`` on the tree stage (placement parasitics) and on
global routes, against the current tree on the same placement:

=====================  =======  ====================  ====================  =================
Placement and stage    Tree     Insertion ss/tt/ff    Skew ss root/half/q   Cells added
=====================  =======  ====================  ====================  =================
rx64-full4, tree       current  5.35 / 3.00 / 2.03    0.46 / 0.39 / 0.09    4,169 (1,718 hold)
rx64-full4, tree       clones   3.93 / 2.21 / 1.51    0.96 / 1.14 / 0.38    3,037 (1,039 hold)
rx64-full4, global     current  5.43 / 3.06 / 2.07    0.54 / 0.56 / 0.13    +123, +206 hold
rx64-full4, global     clones   3.94 / 2.21 / 1.49    1.02 / 1.23 / 0.40    +597, +42 hold
50 um gaps, tree       current  5.99 / 3.36 / 2.26    0.46 / 0.44 / 0.17    5,693 (2,207 hold)
50 um gaps, tree       clones   4.09 / 2.32 / 1.58    1.00 / 0.87 / 0.69    3,428 (1,358 hold)
50 um gaps, global     clones   4.65 / 2.62 / 1.77    1.45 / 1.50 / 0.59    +733, +253 hold
=====================  =======  ====================  ====================  =================

Global routing had no overflow in any of these runs. The clone tree cut
insertion at ss by 1.3 to 1.5 ns and met 3.5 ns at tt and ff, but not at
ss, and its skew at ss was twice the limit. It also left 261 to 283
register clock pins over 150 ps of slew at tt, bf_clk 0.63 to 0.70 ns
before the bf registers, and 1,030 slew misses after global routing
against 375, probably from enable nets that the clones lengthened (the
largest from 41 to 102 pins).

3. Diagnosis
------------

The lines of the domains differed by about 1.2 ns as built. Sizing slows a
lightly loaded buffer at ss by 0.15 ns at most, so the tap moves carry the
balancing, and they were set on placement parasitics. On global routes
moved lines detoured: one repeater net went from about 0.3 pF estimated
to 0.89 pF, with 1.34 ns of slew. The budget itself meets 3.5 ns only with
the double-width capacitance that extraction sees, since the flow's
estimates apply the minimum-width 0.215 fF/um.

4. Outcome
----------

The tree was not adopted, and the flow keeps the clusters, taps and lines.
With the idle clock change its balanced registers lie 4.77 to 5.23 ns
after the pin at ss on placement estimates (run rx64-outline3g). Clock
insertion and skew stay in ``signoff/pending`` with the routed figures of
the final run. Not done: balancing on global-route parasitics, and
keeping line nets from detouring, which the diagnosis names as the next
steps.
