.. ===========================================================================
.. rx64_r11_signoff.rst  Release 1.1 run, its sign-off and ECO trial
.. ===========================================================================

=========================================================
Run record: rx64-r11, clean checkout to GDS and sign-off
=========================================================

1. Run
------

The run started from a clean clone of commit 3049797, with eight threads.
``make finish`` built every stage from synthesis in 84 minutes, and ``make
signoff RUN=rx64-r11`` then wrote the views, ran the whole sign-off, the own
checks and the hand-off tables in 38 minutes. The clone was then brought to
commits 59043d4 to 23e6ff1 (ECO stage, pending rows, record), which change
no stage key, for the ECO trial and the record and release runs.

The changes against rx64-final, each made at a cause read from the
rx64-final reports, are listed below.

==========================  ====================================================  ==========================================
Class                       Cause read                                            Change
==========================  ====================================================  ==========================================
antenna, SRAM pins          long routes ending at a macro input with 0.06 um2     a buf_4 beside every SRAM input pin
                            of gate
antenna, diode count        5,197 diodes on 529 nets, single-load nets of 0.6     ``repair_design -max_wire_length 300``
                            to 1.3 mm behind long-wire buffers, up to 62 each     after placement (plan section 12.10)
slew, scan enable           725 SCE pins over 0.75 ns: scan_en held constant,     scan_en free through global route,
                            so repair_design skipped its tree                     leaves of 24 loads
slew, clock delay chains    one clkdlybuf4s cell driving the next                 a clkbuf_2 after every delay cell
clock nets                  tree nets were plain signal nets                      CLOCK type, trunk rule on lines and taps,
                                                                                  checked after each stage
scan_clk skew               three domains balanced to a 0.35 ns window            window 0.25 ns
bf_clk hold in shift        pin set at ss alone                                   pin also held after the clk_root mean at ff
==========================  ====================================================  ==========================================

The stages are listed below with the flow's own figures.

=================  =========  ==================================================
Stage              Minutes    Result
=================  =========  ==================================================
placement          about 4    start 46.05%; 2,652 buffers on 1,903 long wires
clock tree         about 3    registers 4.79 to 5.18 ns at ss, 1,635 delay stages,
                              3,654 clock nets (303 with clock_trunk), 1,293 hold
                              buffers
global route       about 30   no overflow; 147 hold buffers; 1,255 diodes and
                              738 jumpers in five antenna rounds
detailed route     about 35   to 0 violations, antenna repair in the router
=================  =========  ==================================================

The repair after the antenna repair at global route was tried in two forms
on the same clock-tree database. Straight after ``repair_antennas`` it
stopped with EST-0104 (inconsistent parasitics state), even after a new
global-route estimate. After a placement estimate, which clears the
estimator's invalid nets, it ran 14 minutes and stopped with GRT-0029 on a
new long-wire buffer (``u_row_bank1/wire11286/X does not have geometries
below the max routing layer``). It is left out (flow/global_route_after.tcl).

2. Sign-off
-----------

The verdict was SIGNOFF FAIL with 24 checks passed, drc, lvs, routing,
antenna, equivalence, the gate-level bench (24 of 24), crossings, clocks,
power and IR drop among them. Placement failed on one cell, and the
antenna check on the pending row that it no longer needed; record failed
on the figures of rx64-final.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 305 pins over; worst ANTENNA_811/DIODE 1.123 ns (at most 0.75)
   OPEN  slack        30 of 36 items passed
         fail hold/func/tt_025C_1v80: -0.005683 ns, ... to u_row_rx2/gen_entry[51].stored[5]$_DFF_P_/SCD
         fail hold/func/ff_n40C_1v95: -0.00026 ns, ... to u_row_rx1/word_data[14]$_DFF_P_/SCD
         fail output_hold/shift/tt_025C_1v80: -0.012375 ns, scan_clk to bf_clk
         fail output_hold/shift/ff_n40C_1v95: -0.020088 ns, scan_clk to bf_clk
   FAIL  placement    3 of 4 items passed
         fail taps: 1 cells lie on a well with no tap cell (LEF class CORE WELLTAP): output451 at (15.18, 1422.56)
   PASS  antenna      nets: 0 nets break an antenna rule

==============================  ==========================  ==========================
Figure                          rx64-final                  rx64-r11
==============================  ==========================  ==========================
antenna                         3 nets into SRAM pins       pass
diodes (nets)                   5,197 (529)                 1,255 (227)
slew misses at ss               1,219 pins, worst 1.10 ns   305 pins, worst 1.12 ns
setup slack, ss                 +1.37 ns                    +0.67 ns
hold, port at ff                -0.020 ns                   pass
hold, scan data pins            pass                        -0.006 tt, -0.0003 ff
bf_clk output hold in shift     -0.003 tt, -0.014 ff        -0.012 tt, -0.020 ff
cell area                       587,480 um2                 607,030 um2
power, workload                 85.25 mW                    89.06 mW
IR drop                         0.03%                       0.03%
placement taps                  pass                        1 cell
==============================  ==========================  ==========================

The diodes that remain are by class: 1,152 on 173 nets behind long-wire
buffers, 50 on 12 SRAM buffer nets, 7 on 7 clock nets and 46 on 35 other
nets. The long-wire nets still run 450 to 900 um from a buffer to one
load: the wire-length repair places its buffers near the driver's end, and
the repair at global route adds its own. Of the 305 slews, 261 are the
pins of those diodes and 21 the long-wire buffers. Setup lost 0.7 ns to
the added buffers, and its worst path is now scan_in[6] to a packer scan
pin in func.

The sign-off's slew check reports the clock pins against the 0.75 ns
design limit and not against the SDC's 0.5 ns clock-path limit, so that
limit is judged by ``make check-clocks``.

3. Own checks
-------------

``make -k checks`` in the same clone, on sign-off's per-corner extraction:

================  =========================================================
Check             Result
================  =========================================================
check-x           pass
check-gating      pass, 99.7%
check-util        pass, start 46.05% (placed 49.87%, final 51.12%)
check-scan        pass, 8 chains, 11,607 of 11,607 scan flops
check-idle-power  pass, 3.5% of full load (2.29 of 65.56 mW at tt),
                  an estimate from RTL activity
check-crossings   miss, clk_root same-clock hold -0.0003 ns at ff (the
                  endpoint that sign-off's slack misses)
check-clocks      miss, insertion 5.59 ns at ss (3.07 tt, 1.98 ff); skew
                  0.89 ns at ss for clk_half and scan_clk, 0.66 ns for
                  clk_root; 18 clock pins over 0.5 ns at ss (6 at tt)
================  =========================================================

The clock figures are worse than those of rx64-final (skew 0.54 ns in
func and 0.67 ns for scan_clk). The balance at the tree stage reached 4.79
to 5.18 ns on placement estimates, and the routed spread is 4.71 to 5.60
ns. The worst clock pins (``u_scheduler/leaf_delay15889570/A`` at
0.88 ns, the tap ``u_scheduler/leaf9947534/A`` at 0.83 ns) lie on the tap
nets of the scheduler's wide clock gates, whose extra level of taps
within 700 um did not shorten the nets from the gate to its taps. The late
end of the spread is not traced to single sinks here.

4. ECO trial
------------

``make eco`` ran in the clone on the routed result (commit 59043d4 and
its pin-access fix). The repair at ss on sign-off's extraction cut the
slews from 305 to 53 pins (12 buffers, 51 resized), and the session at ff
added 46 hold buffers. The untapped port buffer was moved three rows
inward. 110 cells changed and 268 nets were routed again in place, to 0
violations in seven iterations, and three antenna rounds ended clean. The
stage's own check then failed:

.. code-block:: text

   eco_check: clock nets changed (1030): bf_clk_line_17973 bf_clk_line_27972 ...

The router moved the wires of 1,030 of the 3,654 clock nets, so the result
was not used and ``make signoff`` signs off the routed result without the
ECO.

5. Release run
--------------

``signoff run signoff/teak_ct.toml --record`` ran in the same clone at
commit cceea92 (19.8 minutes) and wrote ``runs/signoff.csv``. With the
pending rows of that commit, its verdict was:

.. code-block:: text

   SIGNOFF OPEN teak_ct (not signed off): 25 passed; open: placement, slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/teak_ct.toml --release`` then ran at commit 23e6ff1,
which adds the committed record and the early pending row, with its own
output folder:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
   FAIL  slack        30 of 36 items passed
   FAIL  placement    3 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL teak_ct (not signed off): 26 passed; failed: placement, slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the verdict holds the same
three misses as the record run, and the record passes.

The lock check is not applicable in the clone, which has no copy of the
lock beside it.

6. Not run or not checked
-------------------------

* The mutants with ``--seed 2`` ran on the current RTL before this run, not
  in it (README, targets).
* The slew rise from the global-route estimate to sign-off's extraction was
  not measured, so the 20% margin is not derived from it.
* No flow run was made with a fix for the tap row end, the scheduler's tap
  nets or the long-wire buffer placement.
