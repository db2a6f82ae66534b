# Teak-CT

Teak-CT is the two-hop corner-turn engine of one chip in a 4x4 array of
radio-telescope beamformer chips. Local ingress frames are split by slice over
three 16-bit credit links to the row-mates, gathered in four row banks, read on
a diagonal through a 4x4 crossbar onto three column links and the chip's own
column bank, and packed from four column banks into 128-bit words for the
beamformer. The block is one flat level, `teak_ct`, in sky130hd with eight
512x32 SRAMs, a 75 MHz clk_root and the on-block clk_half and clk_quarter.

![layout](runs/layout.png)

The picture shows the GDS of run rx64-full4: the row banks along the north edge, the column banks along the south edge, the logic between them and in the two channels, and fill in the rest of the rows.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is routed at full size and has a GDS. The whole sign-off has
run in both modes on the routed database of run rx64-full4
(runs/rx64_full4_signoff.rst): drc, lvs, routing, antenna, equivalence,
gate-level bench, crossings, clocks, power and IR drop pass, and the
verdict is SIGNOFF FAIL on slack, electrical and record. The design is
**not signed off**. Every miss, and every miss of the project's own
checks, stands in `signoff/pending` with its figure. A scripted ECO stage
(`make eco`, runs/eco_stage.rst) repairs slew, load and hold on the routed
database and makes the GDS again. On rx64-full4 it ran to its end, but
left five clock line nets open, so it is not part of `make signoff`, and
the reference result stays rx64-full4 (runs/eco_stage.rst).

RTL freeze is declared at commit b6411d5 (RX_DEPTH 64). The specification,
section 12.8, states the outline. Later RTL changes need a reason from a
report, a review or a failing test. One change has been made since, in
commit bd85b62: the gate-level bench from all-ones starts showed bf_clk at
the clk_root rate in the first cycles of reset, so the raw rst_n now also
holds the bf_clk gate's enable low. It adds one AND gate.

The layout figures come from run rx64-full4 (commit 30dc43a). The bench,
coverage and mutant figures come from the same RTL.

## Targets and results

The table below holds the specification's targets against the measured figures,
with the run that gave each figure.

| target (specification) | limit | measured | run |
|---|---|---|---|
| ingress words per clk_root cycle | at least 1.0 | 1.0000 | bench "workload", `make function` |
| output words per clk_quarter cycle | at least 1.0 | 1.0000 | bench "workload" |
| credit return, flit in to credit out | at most 12 cycles | 5 cycles | bench "workload" |
| bench runs passing | 12 of 12 | 12 of 12 | `make function` |
| line and branch coverage | 90% | passes | `make function` (coverage) |
| mutants caught, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (mutants 0, 6 and 101 survive, see below) | `make function` (mutants) |
| mutants caught, draw `--seed 2` | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | mutants run with `--seed 2` |
| protocol models | pass | 6 of 6 configurations as expected | `make model` |
| setup slack, routed, extracted, both modes | at least 0 | +1.28 ns (func, ss) | sign-off on rx64-full4 |
| hold slack, routed, every mode and corner | at least 0 | -0.025 ns at ff on 4 input ports; bf_clk output in shift -0.15 ns at ss (miss) | sign-off on rx64-full4 |
| standard cells, final | 35,000 planned, corrected to 30,000 | 37,906 without fill and taps (11,607 flops) | runs/rx64_full4_signoff.rst |
| SRAM macro area | at least 2,270,000 um2 | 2,276,308 um2 | sign-off goals on rx64-full4 |
| utilization | 46% | 44.9% at the start, 48.2% placed (aspect limit binds, miss) | `make check-util` on rx64-full4 |
| aspect ratio | 1:1 to 1.5:1 | 1.500 | `make check-floorplan` |
| flops behind clock gates | at least 90% | 97.5% | `make check-gating` |
| idle standard-cell power against full load | at most 15% | 18.1% (miss; estimate: RTL activity, extracted parasitics) | `make check-idle-power` on rx64-full4 |
| crossings unconstrained | 0 | 0, worst setup +1.46 ns at ss, hold +0.04 ns at ff | `make check-crossings` on rx64-full4 |
| scan chains | 8, every flop | 8 chains, 11,607 of 11,607 flops | `make check-scan` on rx64-full4 |
| no control output unknown after reset | 0 | 0 | `make check-x` |
| clock insertion from the clk_root pin | at most 3.5 ns | 5.47 ns at ss, 3.16 at tt, 2.19 at ff (miss) | `make check-clocks` on rx64-full4, extracted |
| skew in each domain, crossing match | at most 0.6 ns | skew 0.71 ns at ss (miss), 0.48 at tt; crossing match 0.51 ns at ss | `make check-clocks` on rx64-full4 |
| global route overflow | 0 | 0 | runs/global_route_overflow.rst |
| slew, load and fanout | Liberty and SDC limits | 2,012 pins over 0.75 ns and 6 SRAM outputs over their load at ss (miss) | sign-off on rx64-full4 |
| static IR drop | at most 2% | 0.03% (0.55 mV; supplies fed at the met5 pins) | sign-off on rx64-full4 |
| DRC, LVS, antennas | clean | clean | sign-off on rx64-full4 |

## Tests

The test command, run by `.ci/run`, is

    make ci

It runs, side by side, `signoff run signoff/teak_ct.toml --only
lock,design,bench,coverage,mutants` with the Python tests (`pytest tests`), and
the flow through placement with its checks (`check-place`, `early`,
`check-floorplan`). Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs alone (about 15 s) |
| `make model` | the Murphi models of the credit link and the bank ownership (rumur, outside CI, about 75 s) |
| `make synth floorplan place` | the flow stages, each redone when the content of its inputs changes |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make eco` | repair of slew, load and hold on the routed database, then fill and GDS again |
| `make check-x check-gating check-util check-scan check-idle-power check-crossings check-clocks` | the project's own checks |
| `make signoff` | every result from a clean checkout to GDS, then the whole sign-off and the own checks |

## Known weaknesses

These stay open, and the review table (section 6) keeps them with their
cases.

* A column neighbour that keeps returning credits but sends nothing is never
  marked down, so every frame waits COL_DEADLINE and the output falls to
  about 57% of the rate until the host disables the link. No testbench run
  drives it.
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

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in slang front end), the sky130A PDK with
`sky130_sram_2kbyte_1rw1r_32x512_8`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur (Debian package) for `make model`.
