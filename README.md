# Teak-CT

Teak-CT is the two-hop corner-turn engine of one chip in a 4x4 array of
radio-telescope beamformer chips. Local ingress frames are split by slice over
three 16-bit credit links to the row-mates, gathered in four row banks, read on
a diagonal through a 4x4 crossbar onto three column links and the chip's own
column bank, and packed from four column banks into 128-bit words for the
beamformer. The block is one flat level, `teak_ct`, in sky130hd with eight
512x32 SRAMs, a 75 MHz clk_root and the on-block clk_half and clk_quarter.

![layout](runs/layout.png)

The picture shows the GDS of run rx64-r11: the row banks along the north edge, the column banks along the south edge, the logic between them and in the two channels, and fill in the rest of the rows.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. Release 1.1 is the routed result of run
rx64-r11: a clean clone of commit 3049797 built to GDS and signed off by
`make finish` and `make signoff RUN=rx64-r11`, with the record run at
commit cceea92 and the release run at commit 23e6ff1, which change no stage
(runs/rx64_r11_signoff.rst). Its sign-off passes 24 checks, drc, lvs,
routing, antenna, equivalence, the gate-level bench, crossings, clocks,
power and IR drop among them. The verdict of `make signoff` was SIGNOFF FAIL on
placement (one port buffer on a well with no tap), the antenna pending row
that was no longer needed, and the record of release 1.0, with slack and
electrical open. With the pending rows updated, the record run gave SIGNOFF
OPEN with 25 checks passed and placement, slack and electrical open, and
the release run gave SIGNOFF FAIL with 26 checks passed and placement, slack and electrical failed (under the release bars an open item fails). Every miss,
and every miss of the project's own checks, stands in `signoff/pending`
with its figure and cause.

Closed since release 1.0 (rx64-final): the antenna rule (3 nets into SRAM
pins, now a driver beside every SRAM input; diodes from 5,197 to 1,255),
the port hold at ff, 914 of the 1,219 slews at ss (the scan enable tree and
the clock delay chains), the clock type and trunk rule on every clock net
(checked after each stage), and the own checks and hand-off tables, which
now read sign-off's per-corner extraction. Open: slews at ss on diode-loaded
long nets (305 pins), hold on two scan data pins (-0.006 ns at tt) and
bf_clk in shift (-0.020 ns at ff), the untapped port buffer, the clock
figures of `make check-clocks` (insertion 5.59 ns at ss against 3.5 ns,
skew 0.89 ns at ss against 0.6 ns, which rose from 0.67 ns, and 18 clock
pins over the 0.5 ns clock-path slew), and the ECO stage, which repairs
the slews and holds but fails its own check because the router moves the
wires of 1,030 clock nets, so `make signoff` runs without it
(runs/eco_stage.rst).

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

Release 1.2 (a silent column source marked down, plan section 5.4) is
specified and reviewed (review rows E1 to E8, one high fault without a
fix), and not built: no RTL patch, testbench change or ECO exists yet.

The layout figures come from run rx64-r11. The bench, coverage and mutant
figures come from the same RTL.

## Targets and results

The table below holds the specification's targets against the measured figures,
with the run that gave each figure. The sign-off figures of rx64-r11 come
from its run at commit 3049797.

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
| setup slack, routed, extracted, both modes | at least 0 | +0.67 ns (func, ss) | sign-off of rx64-r11 |
| hold slack, routed, every mode and corner | at least 0 | -0.006 ns at tt and -0.0003 ns at ff on two scan data pins; bf_clk output in shift -0.020 ns at ff (miss) | sign-off of rx64-r11 |
| standard cells, final | 35,000 planned, corrected to 30,000 | 25,079 cells without buffers and ties (sign-off size), 607,030 um2 | sign-off of rx64-r11 |
| SRAM macro area | at least 2,270,000 um2 | 2,276,308 um2 | sign-off goals of rx64-r11 |
| die area | at most 5,861,000 um2 | 5,856,753 um2 | sign-off goals of rx64-r11 |
| utilization at the start | 46% | 46.05% (49.87% placed, 51.12% final) | `make check-util` on rx64-r11 |
| aspect ratio | 1:1 to 1.5:1 | 1.496 | `make check-floorplan` |
| flops behind clock gates | at least 90% | 99.7% | `make check-gating` on rx64-r11 |
| idle standard-cell power against full load | at most 15% | 3.5% (estimate: RTL activity, sign-off's tt extraction) | `make check-idle-power` on rx64-r11 |
| crossings unconstrained | 0 | 0; same-clock hold -0.0003 ns at ff (miss, the endpoint sign-off misses) | `make check-crossings` on rx64-r11 |
| scan chains | 8, every flop | 8 chains, 11,607 of 11,607 scan flops (12 spare flops off the chains) | `make check-scan` on rx64-r11 |
| no control output unknown after reset | 0 | 0 | `make check-x` on rx64-r11 |
| clock insertion from the clk_root pin | at most 3.5 ns | 5.59 ns at ss (miss), 3.07 at tt, 1.98 at ff | `make check-clocks` on rx64-r11 |
| skew in each domain | at most 0.6 ns | 0.89 ns at ss for clk_half and scan_clk, 0.66 ns for clk_root (miss); ff and tt pass | `make check-clocks` on rx64-r11 |
| clock-path slew | at most 0.5 ns | 18 pins over at ss, 6 at tt (miss; worst 0.88 ns on the scheduler's tap nets) | `make check-clocks` on rx64-r11 |
| global route overflow | 0 | 0 | rx64-r11, global route |
| slew, load and fanout | Liberty and SDC limits | 305 pins over 0.75 ns at ss (miss); loads pass | sign-off of rx64-r11 |
| static IR drop | at most 2% | 0.03% (0.55 mV; supplies fed at the met5 pins) | sign-off of rx64-r11 |
| DRC, LVS | clean | clean | sign-off of rx64-r11 |
| antennas | clean | clean (1,255 diodes) | sign-off of rx64-r11 |
| well taps | every cell | one port buffer on an untapped well (miss) | sign-off of rx64-r11 |

## Tests

The test command, run by `.ci/run`, is

    make ci

It runs, side by side, `signoff run signoff/teak_ct.toml --only
lock,design,bench,coverage,mutants` with the Python tests (`pytest tests`), and
the flow through placement with its checks (`check-place`, `early`,
`check-floorplan`). The bench holds the twelve runs that the sign-off
allows, so the config_regs and config_reads tests share one run
(`+test=config_regs+config_reads`), each from its own reset. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs alone (about 15 s) |
| `make model` | the Murphi models of the credit link and the bank ownership (rumur, outside CI, about 75 s) |
| `make synth floorplan place` | the flow stages, each redone when the content of its inputs changes |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make eco` | repair of slew, load and hold on sign-off's extraction of the routed database, routing of the changed nets, its own checks, then fill and GDS again; not part of `make signoff` while it fails its clock-wire check (runs/eco_stage.rst) |
| `make check-x check-gating check-util check-scan check-idle-power check-crossings check-clocks` | the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC |
| `make handoff-tables` | the generated tables of the integration notes |
| `make signoff RUN=NAME` | every result from a clean checkout to GDS, the views, the whole sign-off, the own checks and the tables, which name the run and commit |

## Known weaknesses

These stay open, apart from mutants 90 and 94 of the draw `--seed 2`, and
the review table (section 6) keeps them all with their cases.

* A column neighbour that keeps returning credits but sends nothing is never
  marked down. Its bank is closed late at COL_DEADLINE in every frame, and
  the output falls to 0.7022 words per clk_quarter cycle until the host
  disables the link. The live column neighbours then wait 1,029 cycles for
  credit in every frame, one more than LINK_TIMEOUT, so a neighbour of this
  design may mark its link down. The silent_neighbour run drives the case
  and checks the late closes, the zero fill and flags, and every other
  source.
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

* The wire-length repair after placement (`-max_wire_length 300`) places
  its buffers near the driver's end, so 173 single-load nets still run 450
  to 900 um from a buffer to one load and take 1,152 of the 1,255 diodes.
  Their diode pins hold 261 of the 305 slews at ss.
* The ECO router moves clock wires that the stage never destroyed (1,030
  clock nets on rx64-r11), and with the other nets held it did not
  converge, so no ECO result has been signed off.
* The clock skew at ss rose from 0.67 ns (rx64-final) to 0.89 ns on
  rx64-r11 with the tree changes of this release; the late sinks were not
  traced one by one.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in slang front end), the sky130A PDK with
`sky130_sram_2kbyte_1rw1r_32x512_8`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur (Debian package) for `make model`.
