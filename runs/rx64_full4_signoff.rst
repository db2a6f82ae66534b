.. ===========================================================================
.. rx64_full4_signoff.rst  Second run to GDS and its whole sign-off
.. ===========================================================================

=================================================
Run record: rx64-full4, RTL to GDS and sign-off
=================================================

1. Run
------

The run started from commit 30dc43a, which carries the fixes for the misses
of the first whole sign-off: port buffers beside their pins, the repair
after global routing, clock lines repeated every 700 um and bf_clk matched
to the bf registers. ``make finish FLOW_THREADS=8`` ran every stage from
synthesis in ``build/flow``. The database was then copied to
``build/flow_full4`` and signed off there in both modes:

.. code-block:: text

   signoff run signoff/teak_ct.toml -D flow=build/flow_full4 --out build/signoff-full4

===================  =========  ================================================
Stage                Minutes    Result
===================  =========  ================================================
clock tree           2.2        registers 4.85 to 5.30 ns at ss, 687 delay cells
global route         3.5        no overflow; 123 buffers, 206 hold buffers
detailed route       40.6       47k violations to 0 in 9 iterations
antenna repair       in route   4 rounds, 216 diodes, each rerouted to 0
===================  =========  ================================================

The block has 37,906 cells without fill and taps (586,913 um2), of which
11,607 are flops, 553 clock gates, 2,452 clock buffers, 5,980 repair
buffers and 3,223 antenna diodes.

2. Sign-off
-----------

The verdict was SIGNOFF FAIL with 27 checks passed, drc and lvs among
them, and slack, electrical and record failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 242 s
         fail slew/func/ss_100C_1v60: 2012 pins over; worst ANTENNA_1580/DIODE 1.257 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_row_bank3/u_sram/dout1[0] 32.56 fF (at most 27.56)
   FAIL  slack        31 of 36 items passed, 243 s
         fail hold/func/ff_n40C_1v95: -0.025028 ns (at least 0), col_rx_data[23] to u_col_rx1/flit_data[7]$_DFF_P_/D; 4 of 24277 endpoints miss
         fail output_hold/shift/ss_100C_1v60: -0.15476 ns (at least 0), scan_clk to bf_clk; 1 of 247 endpoints miss
   PASS  lvs          10 of 10 items passed, 710 s

Against the first sign-off, the slew misses at ss fell from 3,911 pins to
2,012 and at tt from 143 to none, the SRAM load misses from 38 to 6, and
the hold misses from 31 endpoints (-0.91 ns) to 4 (-0.025 ns). Setup slack
is +1.28 ns, power 89.8 mW on the workload.

3. Own checks
-------------

``make -k checks CHECK_FLOW=build/flow_full4`` read the routed database
with the flow's extracted parasitics:

================  =========================================================
Check             Result
================  =========================================================
check-x           pass
check-gating      pass (97.5%)
check-scan        pass, 8 chains, 11,607 of 11,607 flops
check-crossings   pass, one corner a session; worst ff hold +0.04 ns
check-util        miss, 48.2% after placement against 46% within 1 point
check-idle-power  miss, 18.1% of full load (11.5 of 63.8 mW) against 15%
check-clocks      miss, insertion 5.47 ns at ss (3.16 tt, 2.19 ff), skew
                  0.71 ns at ss against 0.6 (0.48 tt, 0.38 ff)
================  =========================================================

The crossing check first loaded both corners in one session and showed
clk_quarter to bf_clk at -2.97 ns of hold at ff, the slow latency being
taken at the fast corner; it now runs one session a corner.

4. Open items
-------------

* Skew at ss grew from 0.42 ns on placement estimates to 0.71 ns routed,
  mostly in the clk_root leaf clusters. The balancing step works on
  placement parasitics only.
* The idle clock power is that of the free branch, which the idle gate
  does not stop by design. The figure propagates activity from RTL pins
  through the tree and is an estimate.
* The remaining slew and hold misses are the input of the ECO stage.
