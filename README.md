# Teak-CT

Teak-CT is the two-hop corner-turn engine of one chip in a 4x4 array of
radio-telescope beamformer chips. Local ingress frames are split by slice over
three 16-bit credit links to the row-mates, gathered in four row banks, read on
a diagonal through a 4x4 crossbar onto three column links and the chip's own
column bank, and packed from four column banks into 128-bit words for the
beamformer. The block is one flat level, `teak_ct`, in sky130hd with eight
512x32 SRAMs, a 75 MHz clk_root and the on-block clk_half and clk_quarter.

![layout](runs/layout.png)

The picture shows the placed database of run rx64-counter: the row banks along the north edge, the column banks along the south edge and the standard-cell rows between them.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is at its first full-size placement. RTL, testbench, reference
model, Murphi models, constraints for both modes and the flow through
placement are in place, and CI holds the RTL to the bench, coverage and
mutants and the placed design to its constraints and floorplan. The designed
clock tree is built but its insertion delay is twice the limit, and global
routing after it still overflows, so there is no detailed route, GDS or whole
sign-off run yet. The design is **not signed off**: the last verdict is
SIGNOFF PARTIAL from the runs named below, and every miss stands in
`signoff/pending`.

RTL freeze is declared at commit b6411d5 (RX_DEPTH 64). The specification,
section 12.8, states the outline. Later RTL changes need a reason from a
report, a review or a failing test. One change has been made since, in
commit bd85b62: the gate-level bench from all-ones starts showed bf_clk at
the clk_root rate in the first cycles of reset, so the raw rst_n now also
holds the bf_clk gate's enable low. It adds one AND gate.

The figures come from the frozen RTL of commit b6411d5.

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
| mutants caught, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `make function` (mutants) |
| mutants caught, draw `--seed 2` | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | mutants run with `--seed 2` |
| protocol models | pass | 6 of 6 configurations as expected | `make model` |
| setup slack at ss, placed, ideal clocks | no worse than -0.67 ns (about 5%) | +3.33 ns clk_root, +4.38 clk_half, +3.67 clk_quarter | runs/rx64_counter.rst |
| hold slack at ff, placed | at least 0 | +0.05 ns | runs/rx64_counter.rst |
| placed standard cells | 35,000 planned, corrected to 30,000 | 29,845 at RX_DEPTH 64 | runs/rx64_counter.rst |
| SRAM macro area | at least 2,270,000 um2 | 2,276,253 um2 | runs/rx64_counter.rst |
| starting utilization | 46% | 44.9% (aspect limit binds) | `make check-floorplan` (miss) |
| aspect ratio | 1:1 to 1.5:1 | 1.500 | `make check-floorplan` |
| flops behind clock gates | at least 90% | 97.5% | `make check-gating` |
| idle standard-cell power against full load | at most 15% | 5.2% (estimate: RTL activity, placed parasitics) | `make check-idle-power` |
| crossings unconstrained | 0 | 0, worst setup +3.67 ns, hold +0.17 ns at ff | `make check-crossings` (ideal clocks) |
| scan chains | 8, every flop | 8 chains, 11,607 of 11,607 flops | `make check-scan` (placed netlist) |
| no control output unknown after reset | 0 | 0 | `make check-x` |
| clock insertion from the clk_root pin | at most 3.5 ns | 7.36 ns at ss, worst domain (miss) | `make check-clocks` on runs/frozen_cts_grt.rst, placement parasitics |
| skew in each domain, crossing match | at most 0.6 ns | skew 0.59 ns at ss, worst domain; crossing match 0.31 ns | `make check-clocks` on runs/frozen_cts_grt.rst |
| global route overflow | 0 | 1,219 edges (miss) | runs/frozen_cts_grt.rst |
| static IR drop | at most 2% | not run | needs the routed database |
| DRC, LVS, antennas | clean | not run | needs the GDS |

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
| `make check-x check-gating check-util check-scan check-idle-power check-crossings check-clocks` | the project's own checks |
| `make signoff` | every result from a clean checkout to GDS, then the whole sign-off and the own checks |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in slang front end), the sky130A PDK with
`sky130_sram_2kbyte_1rw1r_32x512_8`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur (Debian package) for `make model`.
