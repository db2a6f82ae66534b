.. ===========================================================================
.. signoff_first.rst  First whole sign-off, on rx64-full2
.. ===========================================================================

=========================================
Run record: first whole sign-off
=========================================

1. Run
------

The whole sign-off ran on the routed database and GDS of rx64-full2, copied
to ``build/flow_trial``, in both modes:

.. code-block:: text

   signoff run signoff/teak_ct.toml -D flow=build/flow_trial --out build/signoff-trial

It took 21 minutes, most of it in drc. The verdict was SIGNOFF FAIL, with
27 checks passed and three failed:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 215 s
   FAIL  slack        27 of 36 items passed, 216 s
   PASS  lvs          10 of 10 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1250 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL teak_ct (not signed off): 27 passed; failed: slack, electrical, record

Every other check passed, among them gatesim (24 of 24, the bf_clk
power-up fix in place), equiv, rtl, crossings, placement, routing,
antenna, grid, power (86.0 mW), ir, clocks and sdc.

2. Misses and causes
--------------------

========================================  =====================================  ======================================
Miss                                      Cause                                  Fix in the next run
========================================  =====================================  ======================================
slew over 0.75 ns, 3,911 pins at ss       nets sized on placement estimates,     repair after global routing
(worst 2.16 ns)                           then loaded with antenna diodes
SRAM ``dout1`` load, 38 pins at ss        the same, on read-data wires           repair after global routing
(worst 42.7 fF, limit 27.6 fF)
hold at ss, 31 endpoints, worst -0.91 ns  one clock line stage routed 2,870 um   line repeaters every 700 um
(``u_row_rx1/gen_entry[27]``)             to a leaf gate (2.16 ns of slew)
port input slew 1.64 ns                   the port buffer placed 1.7 mm from     port buffers put back at their pins
(``row_rx_valid[0]``, 36 diodes)          its pin
bf_clk output hold in shift mode,         the bf_clk pin 0.4 ns ahead of the     pin brought to the bf registers'
-0.29 ns at ss                            mean register arrival                  mean
``record``                                no row in runs/signoff.csv yet         a run with ``--record``
========================================  =====================================  ======================================

The setup slack was +1.39 ns (func, ss) and the block had 49,051 timed
endpoints.

3. Open items
-------------

* The design was not changed for any of these misses. The fixes are flow
  changes (commit 30dc43a), and their effect is in the next run's record.
* DRC ran without the density rules, which the configuration leaves out.
