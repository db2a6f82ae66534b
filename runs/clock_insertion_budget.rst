.. ===========================================================================
.. clock_insertion_budget.rst  Measured clock insertion budget at ss
.. ===========================================================================

======================================
Run record: clock insertion budget, ss
======================================

1. Path to the latest register
------------------------------

The specification allows 3.5 ns of clock insertion from the ``clk_root``
pin at every corner. Release 1.2.1 reads 5.567 ns at ss. The budget below
replaces the Liberty-table estimate of the plan (section 12.9) with delays
measured in OpenSTA, at ss_100C_1v60 with the constraints' 5% late derate,
as ``scripts/clocks.py`` takes them. The clone tree was measured on its
global-route database of the fifth and sixth attempts (run record "Clock
tree with cloned leaf gates", section 6, rx64-r12's placement) and release
1.2.1 on sign-off's extraction of rx64-r121.

The stages of the clone tree's latest register
(``u_row_rx2/gen_entry[58].stored[5]``, 4.110 ns on the global-route SPEF)
are listed below. Load is pin plus wire capacitance and the delay includes
the wire to the next input.

==============================  ==========  =========  ==========  =========  ===========
Stage                           Cell        Load (fF)  Slew in     Delay      Span to next
                                                       (ns)        (ns)       (um)
==============================  ==========  =========  ==========  =========  ===========
port, driving cell              buf_4       11.8       -           0.052      37
test mux, five root gates       mux2_8      30.1       0.076       0.347      3
root gate, four root buffers    sdlclkp_4   65.3       0.126       0.553      49
root buffer, ten lines          buf_16      94.6       0.321       0.375      22
line start                      clkbuf_16   177.2      0.167       0.515      953
line repeater                   buf_16      182.2      0.321       0.518      924
line repeater                   buf_16      149.5      0.338       0.477      918
line repeater, four hubs        buf_16      169.1      0.277       0.471      604
hub, eleven clones              buf_16      75.0       0.305       0.348      27
leaf gate clone, 3 registers    sdlclkp_4   35.0       0.139       0.453      84
==============================  ==========  =========  ==========  =========  ===========

The same register path of rx64-r121 on sign-off's extraction has thirteen
stages: the mux2_2 test mux (0.465 ns into 29 fF), the root gate into
86 fF (0.678 ns), a root buffer driving fourteen lines into 227 fF
(0.547 ns), five line repeaters of about 660 um (0.44 to 0.51 ns each), the
leaf gate and three leaf buffers below it (1.44 ns together).

2. Rise from global route to sign-off
-------------------------------------

Each release was timed on the global-route estimate of its ``5_1_grt.odb``
and on sign-off's extraction of its ``6_final.odb``. The rise is listed
below.

=========  ====================  =====================  ==========
Run        Global route (ns)     Sign-off (ns)          Rise (ns)
=========  ====================  =====================  ==========
rx64-r12   5.725                 5.840                  +0.115
rx64-r121  5.384                 5.567                  +0.183
=========  ====================  =====================  ==========

Along rx64-r121's sign-off path the line nets rise by 0.31 ns and the
local nets by 0.03 ns. The line nets are routed 72% on met1 and 28% on
met2, where they stay at minimum width because the trunk rule widens only
met3 and met4. The extraction gives them 1.73 ohm/um with vias against the
estimate's 0.893, while their capacitance rises by 6%, so the wire delay
of each 660 um segment doubles from about 0.05 to 0.10 to 0.14 ns. The
SPEF that the earlier clone measurement wrote holds 7.3% less
capacitance in its entries than in its net totals, so the clone tree's
4.110 ns reads 4.153 ns on the same estimate made in the session.

3. Cost of each change
----------------------

Each change was made on the clone tree's global-route database in a
scratch session, with the estimate made again after the edit. The saving
at ss is listed below against the session's 4.153 ns.

===================================================  ==========  ==========
Change                                               Latest      Saving
                                                     (ns)        (ns)
===================================================  ==========  ==========
none (mux2_8, as the clone tree sizes it)            4.153       -
test mux mux2_4                                      4.223       -0.070
test mux mux2_2, as in release 1.2.1                 4.328       -0.175
root gate drives one buf_16 beside it                4.154       -0.001
root gate drives one clkbuf_16 beside it             4.171       -0.018
line start buf_16 instead of clkbuf_16               4.164       -0.011
root cluster moved toward the sinks                  -           0
balance on measured delays                           4.153       0
lines on met3 and met4 at double width               about 3.67  about 0.48
===================================================  ==========  ==========

The kit has no clock mux and no gate larger than sdlclkp_4, and mux2_8 is
its largest mux, so the root cells are at their best. With one buffer
beside the gate, the gate gains 0.17 ns and the buffer costs it back. The
mux and root gate stand 33 um from the pin, so moving the root cluster
lengthens the unbuffered stretch from the pin by exactly what it saves on
the line. The balance adds delay only to early branches: the latest
register reads 4.153 ns both before and after it.

The extraction's wire figures per um at ss were taken from single-layer
two-pin nets of rx64-r121 of 150 um or more, vias included, which is why
met3 and met4 read about twice the rule file's 0.232 ohm/um. They are
listed below against the platform's figures that the flow's estimates
use.

=======  ======  ===========  ==============  ==============  ==============
Layer    Nets    Length (mm)  R (ohm/um)      C (fF/um)       Platform R, C
=======  ======  ===========  ==============  ==============  ==============
met1     990     243.8        1.795           0.171           0.893, 0.172
met2     505     111.7        1.817           0.177           0.893, 0.136
met3     217     47.4         0.470           0.214           0.157, 0.215
met4     66      16.6         0.442           0.218           0.157, 0.148
=======  ======  ===========  ==============  ==============  ==============

The line figures were timed on a chain of six buf_16 at ss with these
figures. They are listed below. The double-width row
halves the rule file's met3 and met4 resistance and scales its
capacitance for the double spacing, so it is not an extracted figure.

===========================================  ==========  ==========  ===============  ==========
Wire                                         R           C           Longest span in  Delay
                                             (ohm/um)    (fF/um)     0.45 ns (um)     (ns/mm)
===========================================  ==========  ==========  ===============  ==========
met1 and met2 as routed, sign-off            1.80        0.173       1,000            0.598
met3, minimum width, sign-off                0.232       0.214       1,200            0.520
met3 and met4, double width and spacing      0.116       0.18        1,400            0.433
===========================================  ==========  ==========  ===============  ==========

At sign-off on met1 and met2, 1,000 um is already the longest segment
within the slew limit, so a longer cut pays only on met3 and met4. The
global router was then run again on the clone tree's database with the
clock layer range set to met3 and met4 (``set_routing_layers -clock``).
The range applies only to clock nets that clock no register, so the line,
hub and root nets moved and the leaf nets stayed. Overflow stayed 0.

=====================  ===============================  ===============================
Figure                 Clock nets on met1 to met4       Clock range met3 and met4
=====================  ===============================  ===============================
line nets, guide (mm)  met1 135, met2 49, met3 3        met3 151, met4 66
hub nets, guide (mm)   met1 60, met2 35                 met1 21, met2 21, met3 61, met4 33
leaf nets, guide (mm)  met1 8.8, met2 4.9               met1 8.8, met2 4.9
overflow               0                                0
met3 / met4 usage      12.3% / 1.6%                     18.0% / 6.6%
=====================  ===============================  ===============================

On the flow's estimate the latest register moved from 4.16 to 4.35 ns with
the lines on met3 and met4. The estimate gives every met3 wire the
minimum-width 0.215 fF/um against met1's 0.172, and it ignores the trunk
rule, so it cannot show the gain that the extraction of double-width
lines gives. The gain therefore has to be judged on sign-off's extraction.

4. Budget and reach
-------------------

The farthest register from the pin, ``u_row_rx2/gen_entry[43].stored[6]``,
lies 3,532 um away (Manhattan). Its path on the clone tree takes 2.157 ns
in the six fixed stages (port, mux, root gate, root buffer, hub and clone)
and 1.937 ns in 3,361 um of line, 4.094 ns at global route. The budget at
sign-off is listed below.

=============================================  ===========  ===========
Item                                           Lines on     Lines on
                                               met1, met2   met3, met4
                                               (ns)         (ns)
=============================================  ===========  ===========
fixed stages                                   2.157        2.157
line, 3,361 um of segments                     1.937        1.455
estimate capacitance missing from the SPEF     0.04         0.04
rise to sign-off on lines (0.094 ns/mm)        0.32         -
rise to sign-off on local stages               0.03         0.05
sign-off, projected                            4.48         3.70
=============================================  ===========  ===========

Six cells at ss take 2.16 ns before any line is laid, which leaves
1.25 ns of line within 3.5 ns. At the best 0.433 ns/mm the farthest
register would have to lie within about 3.05 mm of the pin, against
3.53 mm on this outline. 3.5 ns at ss cannot be reached on this outline.
The best reachable figure is about 3.70 ns, and the fixed stages at the
root and leaf limit it.

The outlines of the same die area within the specification's aspect range
were compared with the pin at the middle of the west edge and the farthest
register 0.41 mm inside the far corner, as now. The figures are listed
below.

===================================  =================  ===============  ==============
Outline W x H (um), pin              Far corner (um)    Farthest         Insertion at
                                                        register (um)    ss (ns)
===================================  =================  ===============  ==============
2,953.66 x 1,982.88, pin at y 974    3,945              3,532            3.70
2,420 x 2,420, pin at y 1,210        3,630              about 3,220      about 3.58
1,976 x 2,964, pin at y 1,482        3,458              about 3,050      about 3.50
===================================  =================  ===============  ==============

Only the tall outline at 1:1.5, with ``clk_root`` at the middle of its
long west edge, comes to 3.5 ns, with no margin and with the lines on met3
and met4. The SRAM rows would have to be laid out again, because four
683 um banks no longer fit across 1,976 um.

Removing the test mux from the functional path would save its 0.347 ns
and reach about 3.35 ns on this outline with the lines on met3 and met4.
That needs the scan clock on ``clk_root``, which changes the block's pin
list and the test controller that the plan fixes, and it is not part of
this release. Placing the root gates ahead of the mux keeps the number of
stages and saves nothing.

5. Decision
-----------

The flow takes the clone tree. Confined to met3 and met4, two lines went
round the die edge instead of through a bank gap (run record "Release 1.4,
cloned-gate clock tree", section 2), so the clock nets keep met1 to met4
and the lines stay at minimum width. Routed and signed off with that
range (run rx64-r14e), the tree put the latest register at 4.698 ns at
ss, the line column of section 4 with 800 um segments. Insertion at ss
stays over 3.5 ns, and the pending row ``clocks`` keeps the budget's
3.70 ns and its limit.

Not measured: the clone tree routed and extracted (section 4's sign-off
figures are projections), the double-width capacitance, detailed routing
with the lines on met3 and met4, any other outline, the tt and ff corners
and rx64-r12 in shift mode.
