.. ===========================================================================
.. rx64_final_signoff.rst  Final run, its sign-off and the release run
.. ===========================================================================

==========================================================
Run record: rx64-final, clean checkout to GDS and sign-off
==========================================================

1. Run
------

The run started from a clean clone of commit b956e89, with the 46%
outline, the idle clock change, SRAM read-data buffers, spare cells, the
later bf_clk pin and its hold delay gates. ``make signoff FLOW_THREADS=8``
built every stage from synthesis. The ECO stage, then still part of the
target, stopped after its detailed route with one antenna violation left
after five repair rounds (``runs/eco_stage.rst``). The target was changed to
sign off the routed result without it (commit df67ccc), and ``make
signoff`` was run again in the same clone on the same stage databases,
which it found current by their keys.

=================  =========  ==================================================
Stage              Minutes    Result
=================  =========  ==================================================
placement          about 13   start 46.05%, placed 49.35%
clock tree         1.6        registers 4.77 to 5.23 ns at ss, 596 delay cells,
                              1,455 hold buffers
global route       4.1        no overflow; 101 hold buffers; 5,164 diodes in five
                              antenna rounds
detailed route     42.8       to 0 violations; 33 diodes in the last round
=================  =========  ==================================================

The block has 39,952 placed cells in the sign-off count, 11,623
registers and 587,485 um2 of standard cells, 50.78% with the macros.

2. Sign-off
-----------

The verdict was SIGNOFF FAIL with 25 checks passed, drc, lvs, routing,
equivalence, gate-level bench (24 of 24), crossings, clocks, power, IR
drop and goals among them:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1219 pins over; worst u_scheduler/leaf_delay3305265/A 1.1 ns (at most 0.75)
   OPEN  slack        32 of 36 items passed
         fail hold/func/ff_n40C_1v95: -0.02033 ns (at least 0), in_data[20] to u_ingress/input_data[20]$_DFF_P_/D; 1 of 24290 endpoints miss
         fail output_hold/shift/tt_025C_1v80: -0.003013 ns (at least 0), scan_clk to bf_clk
         fail output_hold/shift/ff_n40C_1v95: -0.01372 ns (at least 0), scan_clk to bf_clk
   FAIL  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: u_row_bank3/net1948 on met3 at u_row_bank3/u_sram/addr1[5] (ratio 13874.27, at most 9407.24), ...
   FAIL  record       20 of 23 items passed
         fail die_area_um2: 5.8568e+06, recorded as 6.0012e+06 (within 1.2e+05)

The record held the figures of rx64-full4, and a run of its own with
``--record`` then wrote those of rx64-final into ``runs/signoff.csv``.

===========================  ==============================  ==============================
Figure                       rx64-full4                      rx64-final
===========================  ==============================  ==============================
die area                     6,001,251 um2                   5,856,753 um2
setup slack, ss              +1.28 ns                        +1.37 ns
hold misses                  4 ports -0.025 ns at ff;        1 port -0.020 ns at ff;
                             bf_clk in shift -0.15 ns at ss  bf_clk in shift -0.014 ns at ff
slew misses at ss            2,012 pins, worst 1.26 ns       1,219 pins, worst 1.10 ns
SRAM read-data load misses   6 at ss, 3 at tt                none
antenna                      pass                            3 nets into SRAM pins
power, workload              89.8 mW                         85.25 mW
IR drop                      0.03%                           0.03%
===========================  ==============================  ==============================

3. Own checks
-------------

``make -k checks`` in the same clone, on the routed database and the
flow's extraction:

================  =========================================================
Check             Result
================  =========================================================
check-x           pass
check-gating      pass, 99.7% (11,579 of 11,619 flops; the 12 spare flops ungated)
check-util        pass, start 46.05% (placed 49.35%, final 50.78%)
check-scan        pass, 8 chains, 11,607 of 11,607 scan flops
check-idle-power  pass, 3.6% of full load (2.23 of 61.64 mW at tt), an
                  estimate from RTL activity
check-crossings   miss, same-clock hold -0.029 ns at ss (clk_root)
check-clocks      miss, insertion 5.23 ns at ss (2.96 tt, 2.04 ff) and
                  scan_clk skew 0.67 ns at ss; functional skew 0.54 ns
================  =========================================================

The idle figure fell from 18.1% to 3.6% with the idle clock change: the
free branch now carries 28 registers and the input data and credit-return
gates, and the receive buffers stop with the gated branch.

4. Release run
--------------

``signoff run signoff/teak_ct.toml --record`` and then ``signoff run
signoff/teak_ct.toml --release`` ran in the same clone, each on its own
output folder (18.6 minutes for the release run). Under the release bars an
open item fails, and the record now passes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
   FAIL  slack        32 of 36 items passed
   FAIL  antenna      0 of 1 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL teak_ct (not signed off): 26 passed; failed: antenna, slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no copy of the
lock beside it; ``signoff lock`` passes in the working checkout. The
mutants were not run with ``--seed 2`` after the idle clock change.

5. Open items
-------------

* The slews at ss sit on clock leaf delay nets and on nets loaded with
  antenna diodes; the repair after the antenna rounds stopped with
  EST-0104 and was left to the ECO, which did not end clean.
* The antenna misses are on SRAM address and select pins on met3, which
  the flow's check saw as one violation.
* The insertion limit at ss is missed by 1.7 ns with the flow's tree.
