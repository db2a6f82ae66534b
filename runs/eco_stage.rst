.. ===========================================================================
.. eco_stage.rst  Trials of the scripted ECO stage
.. ===========================================================================

=========================================
Run record: ECO stage on the routed block
=========================================

1. Stage
--------

``make eco`` (``flow/eco.mk``) keeps the router's database of each routed
result as ``5_route_base.odb``, extracts it in a session of its own
(``flow/eco_extract.tcl``) and runs ``flow/eco.tcl``: slew and load repair
to a fifth below their limits, hold repair to 0.05 ns, a clkbuf_2 ahead of
the bf_clk port buffer and a delay gate ahead of each bf output buffer,
legalization of the new and resized cells only, incremental global route
of every net whose cells or pins changed, detailed route, antenna repair,
fill, and then the flow's fill, final report and GDS again.

2. Trials
---------

===========================  ==============================================  ================================================
Trial                        Result                                          Change made
===========================  ==============================================  ================================================
rx64-full2, extraction in    detailed route stopped at once, DRT-1010        extraction moved to a session of its own
the same session             (non-orthogonal wires on untouched nets)
rx64-full2, margin 10%       routed to 0 violations in 27 iterations and     clock nets held do-not-touch; the stage fails on
                             antenna-clean, but sign-off found 4 clock        any unrouted net
                             nets open and slews up to 5.2 ns at ss
rx64-full4, first full       1,436 cells changed, 3,701 nets rerouted,       clock nets released before antenna repair
stage                        router 32,048 violations to 0 in 14
                             iterations; antenna repair then stopped on a
                             diode for a do-not-touch clock net (ODB-0373)
rx64-full4, second full      started from the same database; see section 3   --
stage
===========================  ==============================================  ================================================

On rx64-full4 the repair found 975 slew and 34 load violations and 381
hold endpoints under 0.05 ns (both corners loaded, nominal extraction),
resized 868 cells and added 117 buffers and 321 hold buffers.

3. Open items
-------------

* The incremental global route took about 15 minutes, because it also
  reroutes the clock nets of resized registers, and the detailed route
  about 20 more.
* The repair runs with both corners loaded and the nominal extraction, so
  it can add hold buffers that one corner alone does not need, and can
  miss slews that sign-off's maximum RC shows.
* The second full stage on rx64-full4 ran to its end (antenna-clean after
  rounds of 85, 9 and 3 nets). ``signoff run --only
  parasitics,electrical,slack,routing,antenna,placement`` on it found five
  clock line nets open (``clk_free_line3_35315`` and four more), slews up
  to 4.98 ns on 1,205 pins at ss (2,012 before), hold -0.13 ns at ff on 11
  endpoints and the bf_clk shift hold at -0.01 ns (-0.15 before). The line
  nets are plain signal nets made by the tree script, so the ECO did not
  hold them, and design_is_routed did not see the opens. The stage is kept
  as ``make eco`` but not run by ``make signoff``. Section 4 gives the
  second version.

4. Second version of the stage
------------------------------

The stage was rewritten after the trials above (commits 3d675b0 to
f610a9a). It reads sign-off's own extraction of the routed layout, one
SPEF a corner, holds every net of the clock network from the clock ports
down to the register pins, keeps registers, clock gates and clock buffers
from being resized by their masters (a do-not-touch register refused a
hold buffer at its data pin, RSZ-3006), stops if a clock net would be
rerouted, and ends with a sign-off run of parasitics, routing, electrical
and slack that must route whole (``flow/eco_gate.py``).

=============================  ==========================================================
Trial                          Result
=============================  ==========================================================
rx64-full4, repair only        303 resizes and 172 buffers for slew and load, 98 hold
                               buffers; 573 cells changed, no clock net touched
rx64-full4, whole stage        detailed route to 0 violations and antenna-clean, 58
(3 threads)                    minutes; the gate then failed: 8 clock line nets open
                               (for example ``clk_free_line3_35315``, whose repeater
                               output on li1 does not reach the next repeater) with 8
                               Min_Area violations on met3 and met4 on those nets;
                               slew at ss over on 1,120 pins (worst 2.76 ns on
                               ``u_row_rx2/wire8649``), hold at ff -0.022 ns
rx64-final, whole stage        detailed route to 0 violations, then five antenna rounds
(8 threads, in make signoff)   with one violation left after each; the stage stopped
                               on it ("the ECO left antenna violations")
=============================  ==========================================================

The router rerouted clock line nets that the stage had neither changed nor
released, in the rounds that clear the violations of neighbouring nets,
and left them open. Holding the nets does not stop it. The stage is
therefore kept as ``make eco`` and ``make signoff`` signs off the routed
result without it. The next step is a metal-only patch routed in a
scratch session with the clock nets made special, as the detailed router
then cannot move them.
