# Teak-CT

Teak-CT is the two-hop corner-turn engine of one chip in a 4x4 array of
radio-telescope beamformer chips. Local ingress frames are split by slice over
three 16-bit credit links to the row-mates, gathered in four row banks, read on
a diagonal through a 4x4 crossbar onto three column links and the chip's own
column bank, and packed from four column banks into 128-bit words for the
beamformer. The block is one flat level, `teak_ct`, in sky130hd with eight
512x32 SRAMs, a 75 MHz clk_root and the on-block clk_half and clk_quarter.

![layout](runs/layout.png)

The picture shows the GDS of run rx64-r12 (release 1.2): the row banks along the north edge, the column banks along the south edge, the logic between them and in the two channels, and fill in the rest of the rows.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is **signed off**: the routed result of run rx64-r12, a clean
clone of commit 8203efe built by `make signoff RUN=rx64-r12`, which took the
ECO stage's routing change (b35acb8) and the pending rows of 7f9334f before
its ECO stage began (runs/rx64_r12_signoff.rst). The release run
(`signoff run signoff/teak_ct.toml --release` at commit 139720e) gave
SIGNOFF PASS with 29 checks passed, and the record run at 7f9334f SIGNOFF
PASS with 28, whose figures are in runs/signoff.csv. The sign-off of `make
signoff` itself failed only the record check, because its figures had moved
from the record of release 1.1 (cell area +4%, power +9%, setup +0.30 ns),
and the target failed because the ECO stage's gate read the two pending rows
that nothing failed under any more. With them removed, `make eco` found
nothing to repair on sign-off's extraction, passed the routed result through
and passed its checks. The project's own clock check still misses (below).

Closed since release 1.1 (rx64-r11): slew at ss (305 pins to 0) by
repeaters spaced along the long nets and a repair after the diodes with a
measured margin of 30%, hold at every corner and mode (-0.006 ns to +0.010
ns) by a repair on the global routes one corner a session, bf_clk output
hold in shift, the untapped cell (rows under the tap pitch are removed), the
same-clock hold miss of `make check-crossings`, and the ECO stage's clock
wires (held in its router session, 0 opens on the rx64-r11 trial). Open, in
`signoff/pending`: the clock figures of `make check-clocks` (insertion 5.84
ns at ss against 3.5 ns, clk_half and scan_clk skew 0.847 ns against 0.6 ns,
6 clock pins over 0.5 ns, one port register 0.607 ns off its clock's mean)
and the ECO stage's clock-arrival check, which its router can break by up to
16 ps through coupling.

The sign-off's slew check judges clock pins against the 0.75 ns design
limit and not against the SDC's 0.5 ns clock-path limit, so that limit is
measured by `make check-clocks` on sign-off's extraction.

RTL freeze is declared at commit b6411d5 (RX_DEPTH 64). Two changes have
been made since, each for a report: commit bd85b62 (the gate-level bench
from all-ones starts showed bf_clk at the clk_root rate in reset, so the raw
rst_n also holds the bf_clk gate's enable low), and commit 1387d4d (idle
power was 18.1% of full load on rx64-full4, so the receive buffers stop
with the gated branch, which opens on the input valid bits; the plan
change was reviewed first, review rows I1 to I9).

Release 1.3 marks a silent column source down after two frames closed at
COL_DEADLINE (plan section 5.4, LINK_SILENT at 0x0E, ID 0x5443_0103). It is
a patch in eco/ that `make eco1-tree` applies to a copy of the frozen tree,
so that `make signoff` still builds release 1.2. On the patched copy the
bench passes 12 of 12 runs, coverage 641 of 641 lines and 292 of 292
branches, and mutants 28 of 30 and 19 of 20 in both draws (`make
eco1-function`, in CI). `make eco1` builds the change on a routed database
(runs/eco1_stage.rst). It has run on a fallback layout of this release's
floorplan, where equivalence, placement, routing, antenna, drc, lvs, the
frozen figures and `make check-scan` passed and electrical and slack failed
(1,439 slews and setup -14.4 ns at ss), because the copied gates kept their
synthesis sizes. A repair step before routing, added since, brought setup
to -0.91 ns and the slew pins from 666 to 500 on placement estimates; the
rest lie on released nets that gained loads, which the step holds. It was
not routed. The ECO has not run on the release 1.2 database beyond its
patch step, so release 1.3 is not built or signed off. What the chip team
must change is in the integration notes, section 4.4.

The layout figures come from run rx64-r12. The bench, coverage and mutant
figures come from the same RTL.

## Targets and results

The table below holds the specification's targets against the measured figures,
with the run that gave each figure. The sign-off figures of rx64-r12 come
from its run at commit 8203efe.

| target (specification) | limit | measured | run |
|---|---|---|---|
| ingress words per clk_root cycle | at least 1.0 | 1.0000 | bench "workload", `make function` |
| output words per clk_quarter cycle | at least 1.0 | 1.0000 | bench "workload" |
| credit return, flit in to credit out | at most 12 cycles | 5 cycles | bench "workload" |
| bench runs passing | 12 of 12 | 12 of 12 | `make function` |
| line and branch coverage | 90% | passes | `make function` (coverage) |
| mutants caught, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (mutants 0, 6 and 101 survive, see below) | `make function` checks (mutants) |
| mutants caught, draw `--seed 2` | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (mutants 11, 24 and 102 survive, see below) | mutants run with `--seed 2` |
| protocol models | pass | 6 of 6 configurations as expected | `make model` |
| setup slack, routed, extracted, both modes | at least 0 | +0.975 ns (func, ss) | sign-off of rx64-r12 (8203efe) |
| hold slack, routed, every mode and corner | at least 0 | +0.010 ns (ff); bf_clk output in shift passes | sign-off of rx64-r12 (8203efe) |
| standard cells, final | 35,000 planned, corrected to 30,000 | 25,079 cells without buffers and ties (sign-off size), 632,880 um2 | sign-off of rx64-r12 (8203efe) |
| SRAM macro area | at least 2,270,000 um2 | 2,276,308 um2 | sign-off goals of rx64-r12 (8203efe) |
| die area | at most 5,861,000 um2 | 5,856,753 um2 | sign-off goals of rx64-r12 (8203efe) |
| utilization at the start | 46% | 46.05% (50.08% placed, 51.57% final) | `make check-util` on rx64-r12 (8203efe) |
| aspect ratio | 1:1 to 1.5:1 | 1.496 | `make check-floorplan` |
| flops behind clock gates | at least 90% | 99.7% | `make check-gating` on rx64-r12 (8203efe) |
| idle standard-cell power against full load | at most 15% | 3.0% (estimate: RTL activity, sign-off's tt extraction) | `make check-idle-power` on rx64-r12 (8203efe) |
| crossings unconstrained | 0 | 0; no same-clock hold miss | `make check-crossings` on rx64-r12 (8203efe) |
| scan chains | 8, every flop | 8 chains, 11,607 of 11,607 scan flops (12 spare flops off the chains) | `make check-scan` on rx64-r12 (8203efe) |
| no control output unknown after reset | 0 | 0 | `make check-x` on rx64-r12 (8203efe) |
| clock insertion from the clk_root pin | at most 3.5 ns | 5.84 ns at ss (miss; 5.59 on rx64-r11), 3.22 at tt, 2.10 at ff | `make check-clocks` on rx64-r12 (8203efe) |
| skew in each domain | at most 0.6 ns | 0.847 ns at ss for clk_half and scan_clk (miss), 0.538 ns for clk_root; ff and tt pass | `make check-clocks` on rx64-r12 (8203efe) |
| clock-path slew | at most 0.5 ns | 6 pins over at ss (miss; worst 0.688 ns on the packer's tap nets), tt and ff pass | `make check-clocks` on rx64-r12 (8203efe) |
| global route overflow | 0 | 0 | rx64-r12, global route |
| slew, load and fanout | Liberty and SDC limits | pass at every corner | sign-off of rx64-r12 (8203efe) |
| static IR drop | at most 2% | 0.03% (0.55 mV; supplies fed at the met5 pins) | sign-off of rx64-r12 (8203efe) |
| DRC, LVS | clean | clean | sign-off of rx64-r12 (8203efe) |
| antennas | clean | clean (288 diodes on 205 nets) | sign-off of rx64-r12 (8203efe) |
| well taps | every cell | every cell | sign-off of rx64-r12 (8203efe) |
| port register offset from its clock's mean | at most 0.5 ns | 0.607 ns at ss for u_packer/read_address[0] (miss) | `make check-clocks` on rx64-r12 (8203efe) |

## Tests

The test command, run by `.ci/run`, is

    make ci

It runs, side by side, `signoff run signoff/teak_ct.toml --only
lock,design,bench,coverage,mutants` with the Python tests (`pytest tests`)
and the same function checks of release 1.3's patched copy (`make
eco1-function`), and the flow through placement with its checks (`check-place`, `early`,
`check-floorplan`). The bench holds the twelve runs that the sign-off
allows, so the config_regs and config_reads tests share one run
(`+test=config_regs+config_reads`), each from its own reset. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs alone (about 15 s) |
| `make model` | the Murphi models of the credit link and the bank ownership (rumur, outside CI, about 75 s) |
| `make synth floorplan place` | the flow stages, each redone when the content of its inputs changes |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make eco` | repair of slew, load and hold on sign-off's extraction of the routed database, routing of the changed nets with every other clock net held, its own checks (opens, every clock sink's arrival within 10 ps at ss and ff), then fill and GDS again; a layout with nothing to repair passes through (runs/eco_stage.rst) |
| `make eco1-tree eco1-function` | the patched copy of release 1.3 and its function checks |
| `make eco1 ECO1_FLOW=FOLDER` | release 1.3 built on a routed database and its own sign-off (`signoff/teak_ct_eco1.toml`), see runs/eco1_stage.rst |
| `make check-x check-gating check-util check-scan check-idle-power check-crossings check-clocks` | the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC |
| `make handoff-tables` | the generated tables of the integration notes |
| `make signoff RUN=NAME` | every result from a clean checkout to GDS, the ECO stage (or the routed result restored if the stage fails, and then the target fails), the views, the whole sign-off, the own checks and the tables, which name the run and commit |

## Known weaknesses

These stay open, apart from mutants 90 and 94 of the draw `--seed 2`, and
the review table (section 6) keeps them all with their cases.

* A column neighbour that keeps returning credits but sends nothing is never
  marked down in release 1.2. Its bank is closed late at COL_DEADLINE in every
  frame, the output falls to 0.7022 words per clk_quarter cycle until the host
  disables the link, and the live column neighbours wait 1,029 cycles for
  credit in every frame, one more than LINK_TIMEOUT. Release 1.3 marks such a
  source silent after two frames. Its first two frames still wait: on the
  patched bench the live neighbours wait 889 cycles from reset, 828 after a
  quiet period, and 1,319 cycles when an earlier frame of the observation was
  closed late (review row E1, no fix within the change; a change of the
  link-down rule is proposed in row E9 and not built).
* In release 1.3, a header for the frame just closed that meets a close by
  COL_DEADLINE from a silent count of 1 leaves the count at 1 or 2 (review
  row E10). The bench's sweep starts from a count of 0, so that case is not
  run.
* The idle-power figure is an estimate. Its activity is propagated from the
  pins that the RTL workload run names, and the SRAM has a typical view only.
* Mutant 0 of the default draw (column bank 1's write select held on after
  reset) survives. It only repeats the last write to the same address with
  the same data, which the SRAM model cannot tell apart at the pins.
* Mutant 6 of the default draw (the idle countdown stuck above 1, so the
  block never goes idle) survives. Since the idle clock change, a word, flit
  or credit is handled in the same cycle from idle as with IDLE_COUNT 0, and
  no register reports idle, so only the idle-power check can show it. Before
  that change the wake_idle run caught it by the one-cycle wake delay.
* Mutant 101 of the default draw (a FRAME_NEXT load held through reset)
  survives. It reloads frame 0 into registers that reset has just cleared,
  and ends at the first edge out of reset.
* Mutants 11 and 24 of the draw `--seed 2` survive for the reason of mutant
  6. Mutant 11 lets idle ignore the receivers' busy bits, so the block can
  stop while a receiver waits for the second flit of a word, and that flit
  wakes it in the same cycle. Mutant 24 keeps row receiver 1 busy, so the
  block never goes idle.
* Mutant 102 of the draw `--seed 2` (column transmitter 1's in_ready held
  high on a full queue) survives. That in_ready is not connected, and the
  scheduler never offers a word to a full column queue.
* Mutants 90 and 94 of the draw `--seed 2` are caught since. The
  dead_neighbour run expects the ingress to resume exactly LINK_TIMEOUT + 6
  cycles after the last flit to a dead row neighbour, and the reset_traffic
  run holds row neighbour 0's credits back for LINK_TIMEOUT + 1 cycles and
  expects the link to stay up.

* Two repeater chains keep a free stretch over the 300 um of plan section
  12.10, the longest run 429 um from u_row_bank0/wire5472/X, where the path
  has no free row to take a repeater (rx64-r12 placement, `FLW-0961` and
  `FLW-0962`). Antenna and slew pass there.
* The ECO stage's router leaves clock wires as they were, but new wires
  beside them move clock arrivals by up to 15.8 ps at ss through coupling,
  against the stage's own 10 ps limit (rx64-r11 trial), so any ECO that
  routes fails that check.
* The clock tree's latest sinks rose by about 0.37 ns at ss from the balance
  at CTS to sign-off's extraction on rx64-r12, and the insertion at ss went
  from 5.59 to 5.84 ns. Two relay-to-tap nets of u_packer route around
  u_col_bank1, because their relays were legalized on the far side of the
  bank, and the span is not measured again after legalization
  (runs/clock_skew_trace.rst, section 6). The balance on
  global-route parasitics (flow/clock_rebalance.tcl) cut the skew in a
  standalone trial but is too slow inside the flow and is not called.
* The slew margin of 30% is derived from one run (rx64-r11) at ss in func
  mode (runs/slew_margin.rst).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in slang front end), the sky130A PDK with
`sky130_sram_2kbyte_1rw1r_32x512_8`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur (Debian package) for `make model`.
