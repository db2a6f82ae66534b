.. ===========================================================================
.. slew_margin.rst  Slew rise from global route to sign-off, rx64-r11
.. ===========================================================================

==============================================================
Run record: slew rise from the global-route estimate, rx64-r11
==============================================================

1. Measurement
--------------

The repair at global route works to SLEW_MARGIN below the 0.75 ns limit on
the global-route estimate, and the margin of 20% was never measured. Each
pin's worst slew at ss was therefore read twice on the databases of
rx64-r11, in two OpenROAD sessions with the ss library alone, the SRAM's
Liberty and the functional SDC with propagated clocks:

* the estimate: ``5_1_grt.odb`` with its global routes, the platform's
  layer RC and ``estimate_parasitics -global_routing``,
* sign-off's view: ``6_final.odb`` with sign-off's ss extraction
  (``ss_100C_1v60.spef``) read by ``read_spef``.

The two tables were joined by pin name. The core of both sessions is shown
below.

.. code-block:: tcl

   read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   read_db 5_1_grt.odb                      ;# or 6_final.odb
   source constraints/teak_ct_func.sdc
   set_propagated_clock [all_clocks]
   source platforms/sky130hd/setRC.tcl      ;# estimate only
   estimate_parasitics -global_routing      ;# or read_spef ss_100C_1v60.spef
   # per pin: max over rise and fall of [$vertex slew rise|fall max]

The extraction session finds the same 305 pins over 0.75 ns as sign-off's
slew check (6 of them clock pins, 288 on nets with diodes). The estimate
puts 37 pins over the limit, all on nets with diodes.

2. Rise by class
----------------

The ratio of sign-off's slew to the estimate is given below for the pins
that the estimate puts at 0.3 ns or more, with the clock pins left out. A
net counts as diode-loaded when it holds at least one diode_2.

======================  ======  ========  ===============  =======
Nets                    Pins    Median    95th percentile  Maximum
======================  ======  ========  ===============  =======
diode-loaded            1,031   1.210     1.370            1.453
other                   43,471  0.991     1.158            1.658
======================  ======  ========  ===============  =======

Taken from 0.1 ns upward, the median and the 95th percentile stay within
0.03 of these (diode-loaded 1.179 and 1.375 on 1,720 pins, other 0.977 and
1.158 on 118,266 pins), and the diode nets' maximum rises to 1.625. The
other nets rise by less than 16% at the 95th percentile, while the diode
nets rise by a fifth at the median. Of the 297 non-clock pins over the
limit at sign-off, 37 were already over it in the estimate, 244 lay
between 0.6 and 0.75 ns and 16 between 0.5 and 0.6 ns. The repair at
global route ran before repair_antennas, so the diodes' own load on those
nets came after it.

3. Margin
---------

A pin that the estimate puts just within the margin m sits at
0.75 (1 - m), and stays under 0.75 ns at sign-off when its ratio r holds
1 - m <= 1 / r. The margins that follow from the ratios are listed below.

======================  ===============  =======
Nets                    95th percentile  Maximum
======================  ===============  =======
diode-loaded            27.0%            31.2%
other                   13.6%            39.7%
======================  ===============  =======

The count of pins that lay within each margin in the estimate and still
ended over 0.75 ns at sign-off is given below.

=======  ================  =====================
Margin   Target at ss      Over at sign-off
=======  ================  =====================
20%      0.600 ns          16 (7 on diode nets)
25%      0.562 ns          5 (2)
27%      0.547 ns          2 (0)
30%      0.525 ns          0
=======  ================  =====================

A margin of 30% (SLEW_MARGIN=30) is proposed. It covers the diode nets
beyond their 95th percentile and left no pin of rx64-r11 over the limit.
The few other nets that rise by more than 1.43 are left to the ECO stage.

4. Limits
---------

The ratios hold only when the repair sees the diodes, that is when it
runs again after repair_antennas on the same global routes
(flow/global_route_after.tcl). Without that repair the diodes add their
load after the last repair, and no margin on the estimate stands for it.
The figures come from one run, rx64-r11, at ss in the functional mode.
The margin was not tried in a flow run here.
