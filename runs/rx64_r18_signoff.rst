===============================================================
Releases 1.5 and 1.6: RTL repairs and one layout pass, rx64-r18
===============================================================

Release 1.5 is the RTL of release 1.4 with six faults repaired, on a new
layout. Release 1.6 is release 1.3's change built on that layout as a
functional ECO, which now keeps every released cell in place. This record
gives each fault with its failing test, the repair and the figures, then
the layout run. Bench figures come from the sign-off's bench check on the
working tree unless a run is named.

1. Faults and repairs
=====================

Each fault has a test in the testbench that fails on the RTL of release 1.4
(built from commit 177c4f6's ``rtl/``) and passes on release 1.5.

=======================  ====================================================  ========================================
Test (run)               Release 1.4                                           Release 1.5
=======================  ====================================================  ========================================
response_latency         case (a): ID answered 6,210 cycles after the read,    42 and 803 cycles
(config_regs run)        case (b): 6,971, bound 2,600
frame_next_after_read    FRAME_NEXT reads 0x0121 where 0x0122 is written,      FRAME_NEXT taken, ERR_COUNT 0,
(config_regs run)        ERR_COUNT 1, STATUS 0x3 at three of four phases       STATUS 0x2 at all four phases
frame_next_header_race   header at w - 2: FRAME_NEXT 0x0700, ERR_COUNT 0,      w - 4 to w - 1 ignored (0x0000, 1,
(resync run)             DROP_COUNT 256, the outcome of neither order          256); w to w + 2 written (0x0700, 0, 0)
status_settled           STATUS bit 1 clear in 6 of 30 reads during traffic    set in 30 of 30
(reset_skew run)
column_stall             live neighbours wait 1,029 and 1,031 cycles           977 and 979 cycles, one frame dropped
(silent_neighbour run)   (LINK_TIMEOUT 1,028)                                  by the hold limit (frame 9, link 2)
=======================  ====================================================  ========================================

The repairs are in commits 78710a0 (the first four and the bf_clk gate) and
d9514c9 (the hold limit):

* Read responses (``teak_packer.sv``). A waiting response takes the slot
  after a frame's last word even when the next frame is ready, and a
  second one follows back to back only while two or more are queued
  (``response_more`` from ``teak_config.sv``). Before, a packer that always
  had the next frame ready, in a backed-up array or on a chip whose row is
  ahead of the others, held every response until the observation ended. The
  bound is 1,039 cycles for one read (3 to enter the queue, one frame of
  1,028, 8 to reach ``bf_data``) and 1,032 more for each response queued
  ahead, 8,263 for the last of eight; the worst single read in a sweep of
  the column delay from 0 to 1,200 cycles took 1,039. The config_reads
  check now counts the responses that leave between headers 0 and 4 (nine,
  one of them from the second batch) and still finds no idle slot.
* FRAME_NEXT behind a read (``teak_packer.sv``). The packer's busy, which
  makes a frame open, covers frame slots only; ``output_busy`` keeps the
  response slots for idle.
* FRAME_NEXT in the cycle of a header (``teak_bank_writer.sv``). A header
  offered at a writer's input counts as busy, so the write is refused instead
  of loading behind the header's frame check. A frame that the frame check
  has dropped no longer holds the write off, as the Specification,
  section 4.4, states, so the test sweeps from w - 4; at w - 6 and w - 5 the
  header is checked before the write is taken, and both orders give the
  same registers.
* STATUS bit 1 (``teak_link_rx.sv``). ``credits_granted``, the credit count
  at its end value, holds from the last initial credit to reset;
  ``credits_settled``, which falls while a credit is owed, stays for idle.
* The bf_clk gate (``teak_clocks.sv``). The enable is registered on
  clk_root alone and rises only after three cycles without a pulse, so
  pulses are at least four cycles apart from any start state, and ``rst_n``
  reaches the gate only through the synchronizer. The crossing waiver of
  ``rst_n`` to ``u_gate_bf`` is removed from both sign-off configurations.
  A two-state simulation cannot show the runt pulse; the cases and the
  reasoning are in review row G1.
* Column writer hold limit (``teak_credit_deadline.sv``,
  ``teak_bank_writer.sv``). A linked column writer whose input has been
  held for LINK_TIMEOUT - 32 cycles with the header of frame E waiting drops
  that frame, so its neighbour gets credit before its own timeout. The
  cost is the dropped live frame, zero-filled and flagged: six in release
  1.5's silent_neighbour run, four in release 1.6's, one in column_stall.
  Three other cures were judged first (review rows E9 and H1 to H7): the
  link-down rule of row E9 does not shorten the wait for credit, and
  closing the late frame early when a writer holds frame G + 2 left waits
  of 1,029 to 1,037 cycles.

The ID is 0x5443_0105 for release 1.5 and 0x5443_0106 for release 1.6.
On the tree at 0fe9dae the mutant check left survivor 1 of the default draw,
column writer 2's hold limit held off, which no run reached, because column
link 1 was the silent source in both runs that drop frames. The test
column_stall_rotated turns the column roles so that link 1 is live and held
(frame 9 dropped after 1,002 cycles of hold); with the mutant built in, it
fails with a hold of 1,092 cycles and a neighbour wait of 1,031, and the old
runs pass. The function checks on the tree that adds it: bench 12 of 12
runs (13.3 s of simulation), coverage 647 of 647 lines and 295 of 295
branches, mutants 28 of 30 and 19 of 20, with survivors 7 (the idle
countdown, as mutant 6 of the earlier draw), 15 (column bank 1's write
select, as mutant 0) and 102 of the control draw (a FRAME_NEXT load held
through reset, as mutant 101). Release 1.3's patched bench passes 12 of 12
(17.0 s).

2. Layout pass
==============

Run rx64-r18 is ``make signoff RUN=rx64-r18 FLOW_THREADS=8`` in a clean
clone of commit 7014051 on CPUs 0 to 7. Its first start at 519db1e stopped
at the floorplan, because the larger netlist of release 1.5 (374,828 um2 of
cells) asked for a 722nd row and a die of 5,864,787 um2 against the
specification's 5,861,000; the floorplan now caps the core at the die limit
and keeps the frozen outline, on which release 1.5 starts at 46.1%
(7014051). While its flow ran, the clone was brought forward to the later
commits, which change only the testbench, the documents and the release
1.6 ECO scripts (a37f37e), none of them read by the flow before its ECO
stage. Detailed routing took 4,059 s to reach no violation, and the antenna
repair's 206 diodes were then routed again. That second routing held four
met2 shorts from its 38th iteration to its 46th, one from its 52nd, and
cleared it in its 53rd, which took 51 minutes; these were the shorts at
iteration 45 (``5_route_drc.rpt-45.rpt``)::

    violation type: Short  net:u_row_bank1/net2821 net:u_scheduler/net3166       (760.54, 1422.15)
    violation type: Short  net:u_row_rx0/_0403_ net:u_row_rx0/repeater_net6891   (763.30, 1419.43)
    violation type: Short  net:u_row_writer0/net5005 net:u_row_bank1/net5139     (766.52, 1424.02)
    violation type: Short  net:u_row_writer0/net5005 net:u_row_writer1/net5649   (763.76, 1425.55)

The antenna check then found 11 nets, 12 more diodes were placed, and the
third routing had just begun its track assignment when the session's end
stopped the run, 3 h 56 min after routing began. No database of the
routing was written, and the run gave no sign-off result.

All four shorts lie at the south-west corner of ``u_row_bank1`` (origin
763.6, 1,425.46 um), where the gap between banks 0 and 1 opens into the
centre band. Of the 472 violations left at the second routing's fifth
iteration, 313 lay in the 100 x 100 um around that corner and 108 at the
mouth of the gap between banks 1 and 2. The placement explains it. Cell
area over the top 40 um of the centre band, in 60 um bins, was 44 to 87%
from x = 600 to 1,080 um in rx64-r18 against 7 to 58% in rx64-r17 (a
rebuild of release 1.4 that routed in 72 minutes with three antenna rounds);
in 20 um bins under the corner it was 76 to 93%, with 144 pins in the bin
at 740 to 760, 1,420 to 1,440 um. The density rose from global placement
(24 to 51%), through the repairs (32 to 71%), to the clock tree (44 to
87%). Every route into the gap, to the ten side-face pins of each bank and
to the write-port pins on the top faces, turns the bank corners there, and
the cells' own pin escapes left it no free tracks.

3. Gap-mouth keep-outs and run rx64-r19
=======================================

The floorplan now puts a hard placement blockage 20 um deep at the
centre-band mouth of each bank gap, reaching 10 um past both bank corners
(1e9ab00), and splits the rows that cross it (2baeac4), because tapcell
had left 46 taps inside it and the placement check failed (DPL-0033) in the
first start. ``check_floorplan.py`` fails a gap mouth without such a
keep-out, and its planted faults remove one (3777737): on rx64-r19's
placement it passes, and on the mutant it fails on all eight planted faults.

Run rx64-r19 builds commit 2baeac4 (a clean clone, brought from 1e9ab00
with the same tapcell script) with 8 threads on CPUs 0 to 7, by ``make grt``
and then ``make finish``, ``make eco`` and the steps of ``make signoff``
run side by side (base sign-off, own checks and views on CPUs 0 to 7,
release 1.6 with 7 threads on CPUs 8 to 14). A second run, rx64-r20, built
the same with keep-outs of 30 um reaching 20 um past the corners, with 7
threads on CPUs 8 to 14, as a fallback.

At global route, rx64-r19 had no overflow, and the band under the corner of
``u_row_bank1`` held 0 to 1% of cell area in the keep-out, 36% with 76 pins
in the gap's own first rows above it, and 44 to 107% in the 20 um bins
below it.

Detailed routing of rx64-r19 took 62 min 41 s: no violation after 13
iterations (55,307 at the first), then 197 antenna diodes routed again to
no violation in 9 iterations, 9 more diodes in 5, and the antenna check
found no net. rx64-r20 was stopped in its first routing once rx64-r19 had
routed, so the 30 um keep-outs were not judged.

4. Release 1.5 on rx64-r19
==========================

After routing, the fill, final report and GDS, the ECO stage found nothing
to repair on sign-off's extraction (slew 0, load 0, hold +0.219 ns at ss
and +0.003 ns at ff before and after) and passed its checks. Sign-off with
``--record`` on CPUs 0 to 7::

    SIGNOFF PASS teak_ct: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its 21 figures were written to runs/signoff.csv (setup +0.913 ns at ss,
hold +0.003 ns at ff, 54,071 timed endpoints, 670,390 um2 of cells, 106.6
mW, 3,449 mm of wire); ``lock`` is not applicable because the clone has no
lock beside it. Drc took 2,047 s of the run's 34 minutes.

The own checks (``make -k checks``) pass six of seven:

=================  =======================================================
Check              Result on rx64-r19
=================  =======================================================
check-x            pass
check-gating       pass, 99.6% of 11,673 flops behind a live clock gate
check-util         pass, 46.08% at the start, 50.13% placed, 52.23% final
check-crossings    pass, no unconstrained crossing path
check-scan         pass, 8 chains, 11,661 of 11,661 scan flops shifted
check-idle-power   pass, idle 3.3% of load (2.90 against 86.84 mW)
check-clocks       fail: insertion at ss 4.784 ns (clk_root), 4.788 ns
                   (clk_half), 4.642 ns (clk_quarter) against 3.5 ns; one
                   clock-path pin over 0.5 ns at ss in both modes,
                   ``clk_gated_line14_27862/A`` at 0.505 ns
=================  =======================================================

Skew is at most 0.492 ns (scan_clk at ss) and crossing arrivals differ by at
most 0.328 ns. The slew miss is the input of the first line buffer of line
14, at the end of a 742 um segment from the root cluster that the router
laid on met1 (736 um) and met2 (132 um), 1,484 ohm and 0.177 pF on
sign-off's extraction at ss. It is not repaired: a change to the routed
clock tree would call for the layout and sign-off of both levels again,
and the run's time went to release 1.6. It is listed in the pending row
``clocks`` with the insertion miss.

``make handoff-tables`` wrote the integration notes' tables from the run
(bf_clk latency 4.376 to 4.839 ns at ss), and ``make views`` wrote the
hand-off views.

The release run, in a clean clone of df9ca59 (which holds the record row)
beside the project's lock, with its build linked to rx64-r19's
(``signoff run signoff/teak_ct.toml --release --out build/signoff-release``
on CPUs 0 to 7, 36 minutes)::

    SIGNOFF PASS teak_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record pass in it (2 of 2 and 23 of 23 items).

5. Release 1.6 on rx64-r19
==========================

Release 1.6 is built on rx64-r19's routed database by the steps of
``make eco1``, with 7 threads on CPUs 8 to 14 for the first pass and 15
threads on CPUs 0 to 14 from the second pass on.

The first start ended its first pass's repair at -0.901 ns of setup at ss
on placement estimates: the new gates of ``u_credit_deadline``'s silent
count started at the centroid of every pin on their nets, and ``half_tick``
and ``rst_half`` pulled one a21oi 1.3 mm west of its input and its loads,
so that 21 repeaters carried the path there and back. It was stopped, and
the patch now places each new cell at the mean of its nets' centres,
counting a net with more than eight other pins only where the cell has no
narrower net (a413ead). The figures below are from that second start.

=========================================  =====================================================
Step                                       Result on rx64-r19
=========================================  =====================================================
match                                      68 register inputs changed, 10 registers added,
                                           631 gates copied, 33 released gates swept
first pass, repair at ss on estimates      setup -8.200 ns before, +1.133 ns after; 284 cells
                                           added, 143 resized (19 released drivers)
first pass, hold at ff                     +0.025 ns, nothing to repair
legalization                               442,619 base cells listed, none moved; 925 new
                                           cells clear of held clock wires
first pass, routing                        no violation after 43 iterations (one short left
                                           from the 33rd to the 42nd), then 16, 1 and no
                                           antenna diodes; 2,030 nets changed, no clock net,
                                           no open net; 2 h 17 min from the patch
proof on the final layout                  1,348 register inputs proved, none differs
second pass, repair at ss on extraction    setup +0.867 ns, 2 slew pins before and none after;
                                           15 drivers sized near the limit, 12 cells added
second pass, hold at ff                    +0.003 ns, nothing to repair
second pass, legalization                  442,619 base cells listed, none moved
=========================================  =====================================================

The second pass's routing, of every ECO net again from the released
layout, with 15 threads, reached no violation and passed the antenna check
and the proof at 01:45 UTC (1 h 30 min from its start). ``make
eco1-frozen`` then wrote a list equal to the committed one. The slew rise
of the ECO nets, result against the second pass's view, was 1.002 at the
median, 1.123 at p95 and 1.581 at most (``eco1_net_141``); one net ended
over 0.75 ns, ``eco1_net_12`` at 0.774 ns from 0.574 ns in the view.

Sign-off with ``--record`` on CPUs 0 to 7 (35 minutes)::

    SIGNOFF FAIL teak_ct_eco1 (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

* frozen: pass, 7 of 7, with the committed list (33 placement changes and
  10 clock-tree changes allowed).
* electrical: four pins of two nets over the SDC's 0.75 ns slew limit at ss
  in both modes: ``eco1_12/Y`` and ``eco1_17/B2`` at 0.774 ns (the new
  o21ai_1 ``eco1_12`` into one a32oi_2 pin 42 um away), and
  ``u_col_writer1/_395_/Y`` and ``u_col_writer1/_407_/A1`` at 0.767 ns.
  The first was 0.574 ns in the second pass's view, over the sizing step's
  0.5625 ns mark, yet its driver kept its master; why was not traced, nor
  the rise of the second, which is no ECO net. They are not repaired: a
  third pass and a new sign-off did not fit in the session.
* Setup +0.894 ns at ss, hold +0.003 ns at ff, +0.036 ns at tt; 25,903
  logic cells, 677,821 um2, 106.7 mW; drc and lvs clean.

Its 21 figures were written to runs/signoff.csv from this failing run.

``make eco1-clock-effect`` failed: 227 clock sinks move by more than 10 ps
at ss in func (232 in shift) and 13 at ff, the worst
``u_config/queue_count[3]`` by +47.9 ps; the ten new registers are in one
layout only, and clk_quarter insertion at ss goes from 4.642 to 4.644 ns
and its skew from 0.273 to 0.275 ns. Release 1.3 on release 1.4 had moved
2,181 sinks. The moves were not traced. The own checks, the views and the
integration table of release 1.6 had given no result when this record was
written.

