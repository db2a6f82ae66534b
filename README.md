# Teak-CT

Teak-CT is the two-hop corner-turn engine of one chip in a 4x4 array of
radio-telescope beamformer chips. Local ingress frames are split by slice over
three 16-bit credit links to the row-mates, gathered in four row banks, read on
a diagonal through a 4x4 crossbar onto three column links and the chip's own
column bank, and packed from four column banks into 128-bit words for the
beamformer. The block is one flat level, `teak_ct`, in sky130hd with eight
512x32 SRAMs, a 75 MHz clk_root and the on-block clk_half and clk_quarter.

![layout](runs/layout.png)

The picture shows the GDS of run rx64-r27t (release 1.5, run rx64-r27 at commit bd5370d with the clock trim at 900d6b9): the row banks along the north edge, the column banks along the south edge, the logic between them and in the two channels, and fill in the rest of the rows.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Release 1.5, built in run rx64-r27
(commit bd5370d, with the column writer hold limit that counts the
neighbour's wait for credit) and trimmed by the clock trim stage in run
rx64-r27t (commit 900d6b9), passes the `signoff` command (SIGNOFF PASS,
28 checks with `--record`, and 29 with the record in the release runs at
b4bcc0e and, after the bench gained column_stall_link0, at 478d2d4) and
six of the project's seven own checks.
check-clocks misses only insertion at ss against 3.5 ns: 4.663 ns for
clk_root (4.676 ns for scan_clk, 4.671 ns for clk_half, 4.538 ns for
clk_quarter), under the 4.698 ns at which the miss was listed; before the
trim, rx64-r27 gave 4.732 ns, set by branches that the clock balance had
lifted with delay stages (runs/rx64_r27_signoff.rst, sections 4, 6 and 7).
Every clock pin is within the slew limit (worst 0.445 ns at ss).
Release 1.6 on rx64-r27t (run rx64-r27q, commit 9ad5316) passes the
`signoff` command (SIGNOFF PASS, 29 checks with `--record`, and 30 with
the record in the release runs at 4e09370 and 478d2d4): both ECO
passes and the last slew repair routed clean with every base cell in
place and every clock wire held, and the frozen check passes with the
committed except list. Its last repair now puts a buffer on each net near
the limit and routes each new driver-to-buffer net on guides over its own
pins (runs/rx64_r27_signoff.rst, section 9). It is not signed off: its
own checks pass but for insertion (4.662 ns at ss for clk_root, 4.672 ns
for scan_clk, under the 4.698 ns listed; every clock pin within the slew
limit, worst 0.448 ns), and its clock-effect check fails (291 sinks over
10 ps at ss, worst +56.0 ps). `make eco1` from scratch on rx64-r27t's
flow folder (run rx64-r27r at 4e09370) gave the same final layout and the
same results. Its earlier builds, rx64-r27p on the same
database (electrical failed at the last repair) and rx64-r19 on the first
layout of release 1.5 (hold limit counted from the header), are
superseded. Each open item stays in `signoff/pending` with its figures.

| release | level | run (commit) | `signoff` | own checks | open items |
|---|---|---|---|---|---|
| 1.5 | teak_ct | rx64-r27t (rx64-r27 at bd5370d, clock trim at 900d6b9) | SIGNOFF PASS, 28 checks with `--record` (setup +0.862 ns, hold +0.025 ns); release runs at b4bcc0e and 478d2d4 SIGNOFF PASS, 29 checks (record included) | 6 of 7 pass; check-clocks fails on insertion alone | clocks: insertion 4.663 ns at ss (3.5 ns limit) |
| 1.6 | teak_ct_eco1 on 1.5 | rx64-r27q on rx64-r27t (9ad5316) | SIGNOFF PASS, 29 checks with `--record` (setup +0.823 ns, hold +0.024 ns), frozen passes with the committed list; release runs at 4e09370 and 478d2d4 SIGNOFF PASS, 30 checks (record included) | 6 of 7 pass; check-clocks fails on insertion alone (4.662 ns); clock effect fails (291 sinks over 10 ps) | clock effect; clocks as release 1.5 |

Release 1.5 is the RTL of release 1.4 with six faults repaired and ID
0x5443_0105, for a new layout (runs/rx64_r18_signoff.rst): read responses no
longer wait for the end of an observation (at most 1,039 clk_root cycles for
one read, 8,263 for the last of eight), a read no longer refuses the
FRAME_NEXT write behind it, a FRAME_NEXT write in the cycle of a header is
refused, STATUS bit 1 holds from the last initial credit to reset, the bf_clk
gate's enable no longer sees the raw `rst_n`, and a live column writer drops
the frame it waits with once its neighbour has waited LINK_TIMEOUT - 32
cycles for credit, so no live neighbour waits LINK_TIMEOUT (at the cost of
that frame, zero-filled and flagged; LINK_TIMEOUT must now be at least 550
and the same on every chip). Release 1.6 is release 1.3's change (the silent column source and
LINK_SILENT) as a functional ECO on release 1.5's layout, with ID
0x5443_0106. Its ECO keeps every released cell in place, and its frozen
check excuses only the released gates that the patch removes and the
registers that it adds, listed in the committed `eco/eco1_frozen.toml`:
nine names written from rx64-r27's plan and read against the RTL change,
the nine registers of the silent count (four `col_silent` bits, which
synthesis merges with the counts' upper bits, the four lower bits and
`expired_last`). On this database the patch leaves no released gate
without a load, so it removes none. `make eco1-frozen` fails if a rebuilt
plan differs from the list.

The earlier releases are superseded. Releases 1.2.1 to 1.4 keep the six
faults above, and the first layout of release 1.5 and release 1.6 on it
(rx64-r19) count the column writer hold limit from the header, so they
drop live frames that no link timeout threatened. None of them is signed
off either: each misses insertion at ss, and the release 1.3 levels fail
the clock-effect check.

| release | level | run | commit that `make signoff` builds it from | not signed off |
|---|---|---|---|---|
| 1.2.1 | teak_ct | rx64-r121 | 40d127a | insertion 5.567 ns at ss; keeps the six faults |
| 1.3 | teak_ct_eco1 on 1.2.1 | rx64-r13 | 7fb80b0 | insertion 5.570 ns; clock effect 1,663 sinks over 10 ps; frozen except list written from the result; keeps the faults |
| 1.4 | teak_ct | rx64-r14e | 4136bbf | insertion 4.698 ns; keeps the faults |
| 1.3 on 1.4 | teak_ct_eco1 on 1.4 | rx64-r15, rx64-r16 | ca406f8, 872b1a1 | insertion 4.700 ns; clock effect 2,181 sinks; frozen except list written from the result; keeps the faults |
| 1.5, first layout | teak_ct | rx64-r19 | a413ead | insertion 4.784 ns, one clock pin at 0.505 ns of slew; hold limit counted from the header |
| 1.6 on the first layout of 1.5 | teak_ct_eco1 | rx64-r19 | a413ead, e9973a9 | slew of two nets at ss; clock effect 227 sinks; hold limit counted from the header |
| 1.5 before the clock trim | teak_ct | rx64-r27 | bd5370d | insertion 4.732 ns at ss; SIGNOFF PASS (release run at d2e4a0c, 29 checks) |
| 1.6 on rx64-r27 | teak_ct_eco1 on 1.5 | rx64-r27 | bd5370d, bc987e6 | second ECO pass stopped in detailed routing; not signed off |
| 1.5 | teak_ct | rx64-r27t | 900d6b9 | see above |
| 1.6, first last repair on rx64-r27t | teak_ct_eco1 on 1.5 | rx64-r27p | f04bf80 | electrical: 19 pins over 0.75 ns at ss (a buffer input net of 413.7 um); clock effect 317 sinks |
| 1.6 | teak_ct_eco1 on 1.5 | rx64-r27q on rx64-r27t | 9ad5316 | see above |

The RTL of release 1.5 changes the frozen RTL of release 1.2 for the faults
above; two earlier changes had been made for reports (bd85b62, bf_clk in
reset, now replaced by the registered enable; 1387d4d, the receive buffers
on the gated branch for idle power).

## Targets and results

The table below holds the specification's targets against the measured
figures of releases 1.5 and 1.6, with the check behind each figure. The
layout figures of release 1.5 come from run rx64-r27t (rx64-r27 at bd5370d with the clock trim at 900d6b9). The figures of the earlier releases are in their run records
and in `runs/signoff.csv`.

| target (specification) | limit | release 1.5, teak_ct | release 1.6, teak_ct_eco1 (layout rows: rx64-r27q on rx64-r27t, not signed off) |
|---|---|---|---|
| ingress words per clk_root cycle | at least 1.0 | 1.0000, bench "workload", sign-off rx64-r27t at 900d6b9 | 1.0000, patched bench, `make eco1-function` |
| output words per clk_quarter cycle | at least 1.0 | 1.0000, bench "workload" | 1.0000, patched bench |
| credit return, flit in to credit out | at most 12 cycles | 5 cycles, bench "workload" | 5 cycles, patched bench |
| bench runs passing | 12 of 12 | 12 of 12, sign-off rx64-r27t at 900d6b9, and 12 of 12 at 3060a5e (function checks) | 12 of 12, sign-off rx64-r27q at 9ad5316, and 12 of 12 at 3060a5e (function checks) |
| line and branch coverage | 90% | 100% (647 of 647 lines, 295 of 295 branches), sign-off rx64-r27t at 900d6b9 | 100% (659 of 659 lines, 301 of 301 branches), sign-off rx64-r27q at 9ad5316 and function checks at 3060a5e |
| mutants caught, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (survivors 7, 15 and 102, see below), sign-off rx64-r27t at 900d6b9, the same at 3060a5e (function checks) | 28 of 30 and 19 of 20 (survivors 7, 15 and 102) at 3060a5e (`signoff run signoff/teak_ct_eco1.toml --only lock,design,bench,coverage,mutants`); 27 of 30 with mutant 19 surviving as well before column_stall_link0 (sign-off rx64-r27q at 9ad5316) |
| mutants caught, draw `--seed 2` | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (survivors 11, 24 and 102, see below), `signoff run ... --only lock,design,bench,coverage,mutants --seed 2` at b4bcc0e | not run on the patched copy |
| protocol models | pass | not run again (no change to the modelled protocols) | not run again |
| setup slack, routed, extracted, both modes | at least 0 | +0.862 ns at ss in func, +5.891 ns in shift, sign-off rx64-r27t | +0.823 ns at ss in func, +5.890 ns in shift, sign-off rx64-r27q |
| hold slack, routed, every mode and corner | at least 0 | +0.025 ns at ff (func and shift), +0.073 ns at tt (func and shift), +0.283 ns at ss, sign-off rx64-r27t | +0.024 ns at ff, +0.073 ns at tt, +0.284 ns at ss, sign-off rx64-r27q |
| standard cells, final | 35,000 planned, corrected to 30,000 | 25,037 logic cells (sign-off size, without buffers, ties, taps and fill), 41,292 placed (41,373 before the clock trim), sign-off rx64-r27t | 25,651 logic cells, sign-off rx64-r27q |
| SRAM macro area | at least 2,270,000 um2 | 2,276,308 um2, sign-off rx64-r27t | not yet measured |
| die area | at most 5,861,000 um2 | 5,856,753 um2 (outline of the frozen netlist), `make check-floorplan` in CI and sign-off rx64-r27t | outline of release 1.5 (frozen check) |
| utilization at the start | 46% | 46.09% (the netlist of release 1.5 on the frozen outline), `make check-util` on rx64-r27t | 46.15% (patched netlist on the released outline), 52.16% final, `make eco1-checks` on rx64-r27q |
| aspect ratio | 1:1 to 1.5:1 | 1.496, `make check-floorplan` in CI at 952d055 | outline of release 1.5 (frozen check) |
| flops behind clock gates | at least 90% | 99.6%, `make check-gating` on rx64-r27t | 99.6%, `make eco1-checks` on rx64-r27q |
| idle standard-cell power against full load | at most 15% | 3.4%, `make check-idle-power` on rx64-r27t | 3.4%, `make eco1-checks` on rx64-r27q |
| crossings unconstrained | 0 | 0, `make check-crossings` on rx64-r27t, and sign-off crossings pass | 0, `make eco1-checks` and sign-off crossings on rx64-r27q |
| scan chains | 8, every flop | 8, 11,661 of 11,661 scan flops shifted, `make check-scan` on rx64-r27t | 8, 11,670 of 11,670, `make eco1-checks` on rx64-r27q |
| no control output unknown after reset | 0 | 0, `make check-x` on rx64-r27t | 0, `make eco1-checks` on rx64-r27q |
| clock insertion from the clk_root pin | at most 3.5 ns | **4.663 ns at ss (miss)**, 2.604 ns at tt, 1.692 ns at ff (4.676 ns for scan_clk in shift at ss), `make check-clocks` on rx64-r27t | **4.662 ns at ss (miss)** (4.672 ns scan_clk, 4.668 ns clk_half), `make eco1-checks` on rx64-r27q |
| skew in each domain | at most 0.6 ns | 0.415 ns at most (clk_half and scan_clk at ss), `make check-clocks` on rx64-r27t | 0.414 ns at most, `make eco1-checks` on rx64-r27q |
| arrivals at crossing registers | within 0.6 ns | within 0.264 ns, `make check-clocks` on rx64-r27t | within 0.266 ns, `make eco1-checks` on rx64-r27q |
| clock-path slew | at most 0.5 ns | 0.445 ns at most (`u_col_rx2/clk_gated_line28_37681/A` at ss), no pin over the limit, `make check-clocks` on rx64-r27t | 0.448 ns at most, same pin, `make eco1-checks` on rx64-r27q |
| global route overflow | 0 | 0, global route of rx64-r27 | not yet measured |
| slew, load and fanout | Liberty and SDC limits | pass, sign-off electrical rx64-r27t | pass (worst slew 0.271 ns at ss, `u_row_bank0/u_sram/addr0[7]`), sign-off electrical rx64-r27q |
| static IR drop | at most 2% | 0.030% (0.546 mV) on vccd1, sign-off ir rx64-r27t | 0.030%, sign-off ir rx64-r27q |
| DRC, LVS | clean | clean, sign-off drc and lvs rx64-r27t | clean, sign-off drc and lvs rx64-r27q |
| antennas | clean | clean, sign-off antenna rx64-r27t | clean, sign-off antenna rx64-r27q |
| well taps | every cell | pass, sign-off placement rx64-r27t | pass, sign-off placement rx64-r27q |

## Tests

The test command, run by `.ci/run`, is

    make ci

It runs, side by side, `signoff run signoff/teak_ct.toml --only
lock,design,bench,coverage,mutants` with the Python tests (`pytest tests`)
and the same function checks of release 1.6's patched copy (`make
eco1-function`), and the flow through placement with its checks (`check-place`, `early`,
`check-floorplan`). The bench holds the twelve runs that the sign-off
allows, so several tests share a run, each from its own reset (for example
`+test=config_regs+config_reads+frame_next_after_read+response_latency`).
Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs alone (about 15 s) |
| `make model` | the Murphi models of the credit link and the bank ownership (rumur, outside CI, about 75 s) |
| `make synth floorplan place` | the flow stages, each redone when the content of its inputs changes |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make eco` | repair of slew, load and hold on sign-off's extraction of the routed database, routing of the changed nets with every other clock net held, its own checks (opens, every clock sink's arrival within 10 ps at ss and ff), then fill and GDS again; a layout with nothing to repair passes through (runs/eco_stage.rst) |
| `make clock-trim` | on sign-off's extraction of the ECO stage's result at ss, the balance stage nearest to each register later than 4.650 ns made faster (clkdlybuf4s25_2 to s18_2 in place) or taken out (a clkbuf_2 in front of one gate or register), in two passes, each routed with every other clock net held; kept only if sign-off's routing, parasitics, antenna, electrical and slack results hold and no register is later than 4.690 ns (runs/rx64_r27_signoff.rst, section 6) |
| `make eco1-tree eco1-function` | the patched copy of release 1.6 (release 1.3's change on release 1.5) and its function checks |
| `make eco1 ECO1_FLOW=FOLDER` | release 1.6 built on a routed database in two passes with every released cell held in place and each new cell legalized a site apart from its neighbours and clear of the held clock wires, then a last slew repair of the routed result in place, buffers only, with guides over the pins of each new driver-to-buffer net (`eco1-final`, with `eco1-route-lengths`, each routed net's wire against its span), the except list written from the plan and compared with `eco/eco1_frozen.toml` (`eco1-frozen`), the slew rise of the second pass (`eco1-slew-rise`), and its sign-off (`signoff/teak_ct_eco1.toml`) with the clock-effect check (`eco1-clock-effect`) and every own check on the patched tree and layout (`eco1-checks`), see runs/eco1_stage.rst and runs/rx64_r27_signoff.rst |
| `make eco1-views handoff-tables-eco1` | the hand-off views of release 1.6 and its bf_clk latency table in the integration notes |
| `make check-x check-gating check-util check-scan check-idle-power check-crossings check-clocks` | the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC |
| `make handoff-tables` | the generated tables of the integration notes |
| `make signoff RUN=NAME` | every result from a clean checkout to GDS, the ECO stage (or the routed result restored if the stage fails, and then the target fails), the clock trim (or the ECO stage's result restored if the trim fails, and then the target fails), the views, the whole sign-off, the own checks and the tables, which name the run and commit, then release 1.6 on the same database (`make eco1`), its views and its table |

## Known weaknesses

These stay open, and the review table keeps them with their cases.

* The column writer hold limit of releases 1.5 and 1.6 drops a live
  source's frame, zero-filled and flagged, where the neighbour's wait for
  credit in a backed-up array would otherwise reach LINK_TIMEOUT - 32: none
  in release 1.5's silent_neighbour and column_stall runs, four in release
  1.6's silent_neighbour run and one in each of its column_stall runs, and
  two more (frames 11 and 13) when the hold_limit_live traffic runs to 14
  frames. LINK_TIMEOUT must be at least 550 and the same on every chip, and
  COL_DEADLINE below LINK_TIMEOUT + 470 + RX_DEPTH (integration notes,
  section 4.2). Releases 1.4 and older keep the credit wait of 1,029 to
  1,320 cycles, which may mark a healthy link down (review rows E1, W1, H1
  to H8).
* The bench does not know the clk_half phase, so a hold-limit drop one
  cycle late (a wait of 1,006 cycles at round_trip 16) passes, and a frame
  kept after a wait of 1,005 to 1,008 cycles passes even if the limit never
  fired. No run produced a drop at 1,006, and no hold-limit event occurs at
  round_trip 24.
* The response bound of releases 1.5 and 1.6 is one frame per queued
  response: the last of eight outstanding reads is answered within 8,263
  clk_root cycles.
* A FRAME_NEXT write and a header that the frame check drops are told apart
  at the pins only when the header is checked after the write is taken, so
  the frame_next_header_race test sweeps the header from 4 cycles before the
  write's last word to 2 cycles after it.
* In release 1.6, a header for the frame just closed that meets a close by
  COL_DEADLINE from a silent count of 1 leaves the count at 1 or 2 (review
  row E10). The bench's sweep starts from a count of 0, so that case is not
  run.
* The idle-power figure is an estimate. Its activity is propagated from the
  pins that the RTL workload run names, and the SRAM has a typical view only.
* Mutant 15 of the default draw (column bank 1's write select held on after
  reset) survives. It only repeats the last write to the same address with
  the same data, which the SRAM model cannot tell apart at the pins.
* Mutant 7 of the default draw (the idle countdown stuck above 1, so the
  block never goes idle) survives. A word, flit or credit is handled in the
  same cycle from idle as with IDLE_COUNT 0, and no register reports idle,
  so only the idle-power check can show it.
* In release 1.6's default draw the survivors are 7, 15 and 102, the same
  changes as those of release 1.5 below. Its mutant 19 (column receiver
  0's write wrap stuck at 0 in credits_spent, so that column writer's hold
  limit counts only in every other wrap) survived release 1.6's sign-off
  at 9ad5316: release 1.5's silent_neighbour test catches it, but release
  1.6's silent count changes that test's waits. column_stall_link0
  (3060a5e), the column stall with its live neighbour on column link 0,
  catches it on both releases.
* Mutant 102 of the control draw (a FRAME_NEXT load held through reset)
  survives. It reloads frame 0 into registers that reset has just cleared,
  and ends at the first edge out of reset.
* Mutants 11 and 24 of the draw `--seed 2` survive for the reason of
  mutant 7. Mutant 11 lets idle ignore the receivers' busy bits, so the
  block can stop while a receiver waits for the second flit of a word, and
  that flit wakes it in the same cycle. Mutant 24 keeps row receiver 1
  busy, so the block never goes idle.
* Mutant 102 of the draw `--seed 2` (column transmitter 1's in_ready held
  high on a full queue) survives. That in_ready is not connected, and the
  scheduler never offers a word to a full column queue.

* Two repeater chains keep a free stretch over the 300 um of plan section
  12.10, the longest run 429 um from u_row_bank0/wire5472/X, where the path
  has no free row to take a repeater (rx64-r12 placement, `FLW-0961` and
  `FLW-0962`). Antenna and slew pass there.
* The ECO stage's router leaves clock wires as they were, but new wires
  beside them move clock arrivals through coupling, against the stage's own
  10 ps limit: up to 15.8 ps at ss on the rx64-r11 trial, and in release 1.3
  whole subtrees below clock lines by 10 to 18 ps (1,663 sinks over 10 ps
  at ss on release 1.2.1, 2,181 on release 1.4 in rx64-r15). Wider held clock wires, a spacing rule on the ECO nets and
  keep-out strips beside the clock wires did not route
  (runs/eco1_stage.rst, section 7.3).
* The patch gives a new register the clock net of the nearest register on
  its clock gate, wherever its logic lies, so the two leaf nets of release
  1.3 grew by 217 um and 122 um and their sinks arrive up to 57.6 ps later
  at ss. Placing the registers beside those peers cut the growth to 29 um
  and 30 um in a trial but was not adopted (runs/eco1_stage.rst, section
  7.4).
* The clock lines lie mostly on met1 and met2, where the trunk rule does
  not widen them and sign-off's extraction gives them 1.8 ohm/um. Held to
  met3 and met4, two lines of rx64-r14 went round the die edge instead of
  through a bank gap, for a reason not found, and the range met2 to met4
  (rx64-r14b) was stopped after global route. The budget's best of about
  3.70 ns at ss needs the lines on met3 and met4 at double width
  (runs/clock_insertion_budget.rst, runs/rx64_r14_signoff.rst section 2).
* The clock balance reads its arrivals on wire figures per um that were
  measured once, on sign-off's extraction of rx64-r121 at ss. The 800 um
  line segments cost about 0.24 ns of insertion against 1,000 um.
* Release 1.4 draws 107.2 mW against 96.6 mW for release 1.2.1, with 35.1
  mW of clock power for 2,431 gate clones and 2,241 balance delay cells.
  Its hold margin is +0.018 ns at ff.
* The slew margin of 30% is derived from one run (rx64-r11) at ss in func
  mode (runs/slew_margin.rst).
* The ECO's matcher pairs registers by name. rx64-r19's synthesis of
  release 1.5 left `u_credit_deadline/g_timeout[4].remaining[15]` unnamed
  (`_2382_`), so release 1.6 added a second register with its function
  there (runs/eco1_stage.rst, section 9.1). On rx64-r27 the plan adds only
  the nine registers of the RTL change, but nothing in the flow ensures
  that synthesis names every register.
* The clock balance sets its window on arrivals from global routes, which
  overestimate the long line wires more than the delay cells: in rx64-r27
  the latest natural sinks (clk_half, line 14) read 4.874 ns there and
  4.673 ns on sign-off's extraction at ss, while 62 clk_root sinks of
  `u_row_rx1` and `u_row_rx2` behind balance delay cells end at up to
  4.732 ns (runs/rx64_r27_signoff.rst, section 4). The clock trim corrects
  this after routing by taking out or speeding up balance stages (82 and
  13 in rx64-r27t), so the balance still places stages that the routed
  tree does not need. The trim only makes registers earlier; its estimate
  of a trimmed net misses the new wire (4.673 ns expected, 4.695 ns
  extracted after its first pass), which its second pass covers, and it
  judges hold only through sign-off's slack check on its result.
* Release 1.6's ECO keeps every released cell in place, so a released
  driver whose larger master would not fit at its origin, or would lie
  under a held clock wire, keeps its master and its net is buffered
  instead. The second pass's router may lay a released net again with a
  longer wire: on rx64-r19 `u_col_writer1/_122_` went from 0.010 to
  0.021 pF of wire and from 0.446 to 0.767 ns of slew at ss. The last
  repair (`make eco1-final`) mends such nets on sign-off's extraction with
  buffers only, but the nets it routes are judged again only by sign-off.
* On rx64-r27 the detailed route of release 1.6's second ECO pass, with
  every clock wire held, held one violation from its 44th iteration and
  was stopped in its 56th: a met1 short beside the new cell `eco1_211`,
  which abutted the released driver `u_col_writer1/_395_` of a net that
  gained loads (runs/rx64_r27_signoff.rst, section 5). New cells are now
  legalized with a site free on either side; nothing else in the flow
  keeps such a spot from recurring, and the route stops only at its
  64-iteration limit.
* The ECO stage's global route of the changed nets counts every held wire
  as a blockage of its whole gcell, so in the dense gcells under the
  clock lines beside `u_col_writer1` it sends nets several times round
  their span (on rx64-r27q, `u_col_writer1/_054_` has 360.9 um of wire
  for 53.7 um, `make eco1-route-lengths`). Only the last repair's nets
  from a driver to its new buffer get guides over their own pins
  (runs/rx64_r27_signoff.rst, section 9); the nets of the two ECO passes,
  and the buffered nets, keep the global router's way round, which the
  last repair and sign-off then judge on the extraction. The legalizer,
  which keeps new cells a site apart and clear of held clock wires out to
  40 um, may still seat a buffer rows from its driver (nine rows on
  rx64-r27p); nothing bounds that distance.
* The second ECO pass sizes drivers on the first pass's extraction and
  judges each net again after a sizing, but not after the setup repair,
  which can enlarge a load later. Registers are not sized: nets over the
  25% mark with a register or a cell already at its family's largest size
  as driver are left to repair_design's buffering (runs/rx64_r15_signoff.rst).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in slang front end), the sky130A PDK with
`sky130_sram_2kbyte_1rw1r_32x512_8`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur (Debian package) for `make model`.
