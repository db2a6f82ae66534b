.. ===========================================================================
.. outline_runs.rst  Runs on the 46% outline
.. ===========================================================================

==========================================
Run record: rx64-outline1 and rx64-outline2
==========================================

1. Runs
-------

The specification now limits the die to 5,861,000 um2, which the 46%
start gives for the frozen netlist. Commit 5b8a8b6 narrowed the bank gaps
from 60 to 50 um and the side channels from 30 to 25 um, and rounded the
height down to whole rows: core 2,932.96 x 1,961.12 um, start 46.04%, die
5,855,840 um2. The same commit buffered each SRAM read-data pin, repaired
slew again after the antenna diodes, moved bf_clk after the mean register
arrival and added spare cells. Both runs used 8 threads from synthesis.

==============  ========================  ================================================
Run             Change                    Result
==============  ========================  ================================================
rx64-outline1   hold margin 0.1 ns        placed at 49.38%; tree 5.50 to 5.94 ns at ss
                                          (1,057 delay cells); 3,790 hold buffers at the
                                          tree stage; global route still overflowed after
                                          100 extra iterations, stopped
rx64-outline2   hold margin 0.05 ns,      2,207 hold buffers; global route again past 60
                supplies of spare cells   extra iterations, stopped
==============  ========================  ================================================

The first placement also showed ODB-0383 for every spare cell: a
do-not-touch cell is skipped by global_connect, so the spares had no
supplies. They are now joined before they are held (commit a56f017).

2. Diagnosis
------------

A global route of the rx64-outline2 clock-tree database with 15
congestion iterations and congestion allowed gave the tool's own summary:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            926721        239692           25.86%             1 /  0 / 40
   met2            959144        173345           18.07%             0 /  1 / 224
   met3            707664         87215           12.32%             0 /  0 /  0
   met4            474033          9871            2.08%             0 /  1 /  6

Of the 331 congested edges, 291 are vertical and 262 have no capacity at
all. They lie between x = 1,300 and 1,700 um and y = 1,400 and 1,800 um,
that is in the 50 um gap between row banks 1 and 2 and at the edges of
bank 2. The nets are those of row receiver 1 and the clock lines to its
buffer entries. Every net between a row receiver in the north channel and
the centre band crosses the bank row in a gap, and the narrower gap no
longer holds them.

3. Fix
------

The gaps go back to 60 um, which routed in rx64-full4, and the side
channels shrink to 10 um, which carry no pins and stay under a hard
blockage. Core 2,933.42 x 1,961.12 um, start 46.05%, die 2,953.66 x
1,982.88 um (5,856,753 um2). The hold margin stays at 0.05 ns.

4. Not checked
--------------

Neither run reached detailed routing, so their slew, load and hold
figures were not signed off.
