.. ===========================================================================
.. clock_tree_trunks.rst  Designed clock tree, first pass
.. ===========================================================================

=====================================
Run record: designed clock tree
=====================================

1. Runs
-------

Every run started from the placed database of run rx64-scan-tree (RX_DEPTH
64, 50,285 cells), except the first two, which used the earlier placement
at RX_DEPTH 32 (rx32-stock). The tree is built by ``flow/clock_tree.tcl``
(trunks and leaf settings) and ``flow/clock_balance.tcl`` (balancing and
timing repair), through ``make -f flow/route.mk cts``. Figures are from
``scripts/clocks.py`` on the database after the tree, one corner per
session, with parasitics estimated from placement, unless marked as the
balancing step's own figure.

2. Cause
--------

The stock tree gave about 6.3 ns mean and 7.1 ns maximum insertion at ss,
against the specification's 3.5 ns. Each root gate now drives a trunk of
clkbuf_16 at 900 um steps along the mid-line (south through the nearest
bank gap for clk_quarter and bf_clk) to one buf_16 tap at the centre of its
sinks. The tree builder grows the leaf trees below the taps and the leaf
gates.

The first trunk ended in a clkbuf_16, and the tree builder refused every
tap net:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_free" already has clock buffer u_clocks/u_gate_free/clk_free_trunk42840. Skipping...

With a buf_16 tap the trees were built, but the spread stayed large, because
flops on a tap hang two or three levels above the registers behind a leaf
gate and its subtree. Four sets of clustering settings (size 16 to 30,
diameter 60 to 150, ``-balance_levels``, ``-distance_between_buffers 400``)
moved clk_half's insertion by less than 0.3 ns. Regional taps (four columns
by three bands, a column buffer at each trunk node) lowered the latest
register before balancing only from 6.66 to 6.41 ns, and were not kept.

The balancing step therefore works on every leaf tree: a leaf gate with its
registers, a register tree straight off a tap, or one SRAM clock pin. A
tree whose registers spread over more than 0.25 ns is split at its root's
loads. Delay cells go in front of each root until its earliest register is
within 0.35 ns of the latest register of the block. An SRAM clock pin gets
a clkbuf_8 first, because one clkdlybuf4s50_2 on the pin itself took 2.0 ns
at ss and set a new latest register (7.9 ns).

The clock-pin slew at typical was over 150 ps on 7,201 pins, nearly all
driven straight by a leaf gate. Gates with up to 24 registers within 250 um
now drive them through one clkbuf_16, larger ones get a tree, and leaf nets
that the tree builder spread over a bank row are split into 120 um tiles,
each behind a clkbuf_8. ``repair_clock_nets -max_wire_length 200`` fixed the
slew too, but buffered the trunks with small cells:

.. code-block:: text

   [INFO RSZ-0048] Inserted 634 buffers in 198 nets.
   Balance pass 1: registers from 5.313 to 11.343 ns at ss

3. Figures
----------

The figures before and after the balancing step are listed below, at ss
unless noted. The first column is the RX_DEPTH 32 placement with trunks
and tree builder alone, the second the RX_DEPTH 64 run that was routed.

==========================================  ============  ============  =============
Quantity                                    trunks only   balanced      limit
                                            (depth 32)    (depth 64)
==========================================  ============  ============  =============
clk_root skew (ns)                          1.60          0.59          0.6
clk_half skew (ns)                          2.90          0.50          0.6
clk_quarter skew (ns)                       1.54          0.16          0.6
skew at ff, worst domain (ns)               --            0.25          0.6
insertion, worst domain (ns)                6.45          7.34          3.5
port register offset, worst (ns)            1.44          0.25          0.5
bf_clk pin less bf register mean (ns)       -1.86         +0.04         0.5
clock pins over 150 ps at tt                --            30            0
==========================================  ============  ============  =============

The clock-pin slew at typical went from 7,201 pins over the limit (leaf
gates driving their registers) to 488 with the single buffers, 192 with
leaf nets split in rows along x, and 30 (worst 0.30 ns) with the 120 um
tiles, which added 2,489 buffers and 0.3 ns to the latest register. The
balancing placed 4,956 delay cells and the hold repair 2,320 buffers, so
the tree added about 9,800 cells to some 30,000. Setup closed at +0.63 ns
at ss in the flow's estimate. Hold repair stopped at -0.20 ns on a scan
input (u_packer/bf_data[63] SCD) with both corners loaded.

4. Open items
-------------

* Insertion is twice the limit. Root cluster and trunk take 2.2 ns to the
  taps, the tap trees 1.4 to 2.5 ns, and the widest leaf groups (packer
  capture, scheduler, bank writers) another 1 to 1.6 ns behind their gates.
  Balancing lifts every tree to the latest one, about 0.7 ns more. The
  limit needs the wide groups split at the RTL gate (one gate per region)
  and taps close to each region.
* The crossing figure of ``scripts/clocks.tcl`` comes from OpenSTA's
  ``clk_skew``, which adds the capture clock's setup uncertainty (0.8 ns for
  clk_half, 1.6 ns for clk_quarter) and compares a late launch with an early
  capture. It reported 1.57 ns at ss where the registers' own arrivals differ
  by at most 0.48 ns, so the check cannot pass as written.
* With both corners loaded, bf_clk at its port takes the slow corner's
  latency at ff, and the repair saw a 2 to 4 ns hold miss on the bf outputs.
  Their hold is left out of the flow's repair. One corner alone gave
  -0.04 ns at ff (bf_data[42]), which is still to be mended by hand.
* clk_root skew is 0.59 ns at ss against 0.6, with no margin for routing.
* Slew was measured with estimated parasitics only, and 30 pins remain
  over the limit under the packer capture gate.
