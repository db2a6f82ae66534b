# Teak-CT

Teak-CT is the two-hop corner-turn engine of one chip in a 4x4 array of
radio-telescope beamformer chips. Local ingress frames are split by slice over
three 16-bit credit links to the row-mates, gathered in four row banks, read on
a diagonal through a 4x4 crossbar onto three column links and the chip's own
column bank, and packed from four column banks into 128-bit words for the
beamformer. The block is one flat level, `teak_ct`, in sky130hd with eight
512x32 SRAMs, a 75 MHz clk_root and the on-block clk_half and clk_quarter.

![layout](runs/layout.png)

The picture shows the GDS of run rx64-r14e (release 1.4, commit 4136bbf): the row banks along the north edge, the column banks along the south edge, the logic between them and in the two channels, and fill in the rest of the rows.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.4 replaces the flow's clock tree with the tree of cloned leaf
gates (plan, sections 10 and 12.9), with the RTL and the ID of release 1.2.
Run rx64-r14e, a clean clone of commit 4136bbf built by one uninterrupted
`make signoff RUN=rx64-r14e`, put clock insertion at ss at 4.698 ns, 0.869
ns earlier than release 1.2.1, with skew, crossing arrivals and clock-path
slew within their targets at every corner and in both modes, idle power at
3.5% of load and 1,222 hold cells against 1,810. Its sign-off passed 28
checks and failed only record, because the new tree moved cell area (+5.6%)
and power (96.6 to 107.2 mW) beyond 2% of release 1.2.1's row. The record
run (`signoff run signoff/teak_ct.toml --record` in the run's clone) gave
SIGNOFF PASS with 28 checks and wrote the new row (11d0d07), and the release
run (`--release` on the same build at 11d0d07) SIGNOFF PASS with 29 checks,
record included. Release 1.4 is **signed off** on the teak_ct level.
Insertion at ss stays over the specification's 3.5 ns.
A budget measured stage by stage (runs/clock_insertion_budget.rst) puts the
best reachable figure on this outline at about 3.70 ns, limited by the six
fixed stages at the root and leaf (2.16 ns at ss), and only a tall outline
of 1,976 x 2,964 um with the pin at the middle of its west edge would come
to 3.5 ns. The attempts and their figures are in runs/rx64_r14_signoff.rst,
the worst paths in runs/rx64_r14e_paths.rst.

Release 1.3's change is now also built and signed off on the release 1.4
database. In rx64-r14e its sign-off failed electrical on one ECO net (0.774
ns of slew at ss against 0.75 ns), which the second ECO pass had judged
under its margin before it enlarged one of the net's loads. The second pass
now sizes the drivers of ECO nets over the limit less 25% on the first
pass's extraction (ca406f8). Run rx64-r15, one uninterrupted `make signoff
RUN=rx64-r15` in a clean clone of ca406f8, rebuilt release 1.4 byte for byte
(SIGNOFF PASS, 29 checks) and built release 1.3 on it: its sign-off passed
29 checks, electrical included, and failed only record, whose row in that
commit was release 1.3's on release 1.2.1. The same stage on rx64-r14e's
database (rx64-r15p) gave an equal layout, and its record run (`signoff run
signoff/teak_ct_eco1.toml --record`) SIGNOFF PASS with 29 checks and the
new row (872b1a1). The release runs at 51018cc on rx64-r15's build gave
SIGNOFF PASS for both levels: teak_ct with 29 checks and teak_ct_eco1 with
30, record included. Release 1.3 on release 1.4 is **signed off**
(runs/rx64_r15_signoff.rst). All seven own checks ran on both levels; on
each, six pass and check-clocks misses only insertion at ss (4.698 and
4.700 ns). The release 1.3 level's clock-effect check still fails (2,181
clock sinks over 10 ps at ss), and stays in `signoff/pending`. Run
rx64-r16, one uninterrupted `make signoff RUN=rx64-r16` in a clean clone of
872b1a1, which holds the new row, gave SIGNOFF PASS for both levels in one
run: teak_ct with 29 checks and teak_ct_eco1 with 30, record included; both
layouts equal rx64-r15's byte for byte.

The releases and the commits that build them are listed below. From
df45ba9 on, `make signoff` builds the cloned-gate tree, so the earlier
releases are rebuilt from their own commits.

| release | level | run | commit that `make signoff` builds it from |
|---|---|---|---|
| 1.2.1 | teak_ct | rx64-r121 | 40d127a |
| 1.3 | teak_ct_eco1 on release 1.2.1 | rx64-r13 | 7fb80b0 (it rebuilds release 1.2.1 first) |
| 1.4 | teak_ct | rx64-r14e | 4136bbf (rx64-r15 and rx64-r16 rebuilt it byte for byte from ca406f8 and 872b1a1) |
| 1.3 on 1.4 | teak_ct_eco1 on release 1.4 | rx64-r15, rx64-r16 | ca406f8, and 872b1a1 with its record row, which signs off both levels in one run (it builds release 1.4 first) |

Release 1.2.1 is **signed off**: the routed result of run rx64-r121, a clean
clone of commit 40d127a built by one uninterrupted `make signoff
RUN=rx64-r121` in 113 minutes, which gave SIGNOFF PASS with 29 checks passed
(runs/rx64_r121_signoff.rst). The record run at 40d127a gave SIGNOFF PASS
with 28 checks (runs/signoff.csv), and the release run (`signoff run
signoff/teak_ct.toml --release` at a0d7cdb) SIGNOFF PASS with 29. The RTL and the ID (0x5443_0100) are those of release 1.2.
The relays of the clock tree are now aimed through the bank gaps, and the
flow fails any clock net that crosses an SRAM or routes over 1.5 times its
half-perimeter. The ECO stage repaired one hold endpoint (one cell, worst
clock sink change -1.2 ps). Against rx64-r12, clk_half skew at ss fell from
0.847 to 0.360 ns, scan_clk skew from 0.847 to 0.564 ns, and clock pins over
0.5 ns from 6 to 0. `make check-clocks` now misses only insertion at ss
(5.567 ns against 3.5 ns), which stays in `signoff/pending` as `clocks`.
The pending row `eco` keeps the open question of coupling from a larger
routed ECO.

The sign-off's slew check judges clock pins against the 0.75 ns design
limit and not against the SDC's 0.5 ns clock-path limit, so that limit is
measured by `make check-clocks` on sign-off's extraction. Registers on port
paths are judged by sign-off's `clocks` check alone.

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
so that `make signoff` still builds release 1.2.1 first. On the patched copy
the bench passes 12 of 12 runs, coverage 641 of 641 lines and 292 of 292
branches, and mutants 28 of 30 and 19 of 20 in both draws (`make
eco1-function`, in CI). `make eco1` builds the change on the routed database
of release 1.2.1 in two passes, and `make signoff` runs it on the same run's
database (runs/eco1_stage.rst, section 7). Run rx64-r13, one `make signoff
RUN=rx64-r13` in a clean clone of 7fb80b0, rebuilt release 1.2.1 with a
routed database equal byte for byte to rx64-r121's and SIGNOFF PASS with 29
checks, then built release 1.3 on it: 628 gates and 9 registers copied in,
918 cells added, 54 resized and 35 moved, 1,916 nets routed again. Its
sign-off in the run passed 29 checks and failed only record, since
runs/signoff.csv had no row for it yet; the record run (`signoff run
signoff/teak_ct_eco1.toml --record` in the run's clone at 7fb80b0) gave
SIGNOFF PASS with 29 checks, setup +0.030 ns at ss and hold +0.005 ns at ff,
and the release run (`signoff run signoff/teak_ct_eco1.toml --release` at
03b4b66) SIGNOFF PASS with 30 checks, record included. Release 1.3 is
**signed off**.
The ECO's own clock-effect check fails: new ECO wires beside clock lines
move 1,663 clock sinks by more than 10 ps at ss (worst +57.6 ps, on a leaf
net that gains new registers), though skew, crossings and clock-path slew
stay within their targets, and insertion at ss (5.570 ns, over 3.5 ns as
before) moves by 3 ps against release 1.2.1. This stays in `signoff/pending` as `eco1_clock_effect`, with three
ways of keeping the wires apart that did not route. What the chip team must
change is in the integration notes, section 4.5.

The layout figures of release 1.2.1 come from run rx64-r121, and those of
release 1.3 from run rx64-r13. The bench, coverage and mutant figures come
from the RTL of each release.

## Targets and results

The table below holds the specification's targets against the measured figures,
with the run that gave each figure. The sign-off figures of rx64-r121 come
from its run at commit 40d127a. Release 1.3 was built and signed off by run
rx64-r13, which rebuilt release 1.2.1 first, and release 1.4 by run
rx64-r14e at 4136bbf. Those columns name the check behind each figure.

| target (specification) | limit | release 1.2.1 | run | release 1.3 (figure, run and commit) | release 1.4, teak_ct (figure, run and commit) | release 1.3 on release 1.4, teak_ct_eco1 (figure, run and commit) |
|---|---|---|---|---|---|---|
| ingress words per clk_root cycle | at least 1.0 | 1.0000 | bench "workload", `make function` | 1.0000, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 1.0000, sign-off of rx64-r14e (4136bbf) | 1.0000, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| output words per clk_quarter cycle | at least 1.0 | 1.0000 | bench "workload" | 1.0000, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 1.0000, sign-off of rx64-r14e (4136bbf) | 1.0000, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| credit return, flit in to credit out | at most 12 cycles | 5 cycles | bench "workload" | 5 cycles, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 5 cycles, sign-off of rx64-r14e (4136bbf) | 5 cycles, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| bench runs passing | 12 of 12 | 12 of 12 | `make function` | 12 of 12 on the patched copy, `make eco1-function` (CI) | 12 of 12, sign-off of rx64-r14e (4136bbf) (RTL of release 1.2) | 12 of 12 on the patched copy, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| line and branch coverage | 90% | passes | `make function` (coverage) | 100% lines, 100% branches, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | passes, sign-off of rx64-r14e (4136bbf) | 100% lines, 100% branches, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| mutants caught, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (mutants 0, 6 and 101 survive, see below) | `make function` checks (mutants) | 28 of 30 and 19 of 20 (mutants 0, 6 and 101 survive), sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 28 of 30 and 19 of 20, sign-off of rx64-r14e (4136bbf) | 28 of 30 and 19 of 20, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| mutants caught, draw `--seed 2` | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (mutants 11, 24 and 102 survive, see below) | mutants run with `--seed 2` | not run on the patched copy | not run again (RTL of release 1.2) | not run on the patched copy |
| protocol models | pass | 6 of 6 configurations as expected | `make model` | not run again (no change to the modelled protocols) | not run again (RTL of release 1.2) | not run again (no change to the modelled protocols) |
| setup slack, routed, extracted, both modes | at least 0 | +0.898 ns (func, ss) | sign-off of rx64-r121 (40d127a) | +0.030 ns (func, ss), sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | +1.050 ns (func, ss), sign-off of rx64-r14e (4136bbf) | +0.114 ns (func, ss), teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| hold slack, routed, every mode and corner | at least 0 | +0.006 ns (ff); bf_clk output in shift passes | sign-off of rx64-r121 (40d127a) | +0.005 ns (ff), +0.012 ns (tt), sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | +0.018 ns (ff), +0.066 ns (tt); bf_clk output in shift passes, sign-off of rx64-r14e (4136bbf) | +0.018 ns (ff), +0.066 ns (tt); bf_clk output in shift passes (+0.040 ns at ff), teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| standard cells, final | 35,000 planned, corrected to 30,000 | 25,079 cells without buffers and ties (sign-off size), 633,005 um2 | sign-off of rx64-r121 (40d127a) | 25,612 cells without buffers and ties (sign-off size), 641,075 um2, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 25,079 cells without buffers and ties (sign-off size), 668,685 um2, sign-off of rx64-r14e (4136bbf) | 25,612 cells without buffers and ties (sign-off size), 676,882 um2, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| SRAM macro area | at least 2,270,000 um2 | 2,276,308 um2 | sign-off goals of rx64-r121 (40d127a) | 2,276,308 um2, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 2,276,308 um2, sign-off of rx64-r14e (4136bbf) | 2,276,308 um2, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| die area | at most 5,861,000 um2 | 5,856,753 um2 | sign-off goals of rx64-r121 (40d127a) | 5,856,753 um2, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 5,856,753 um2, sign-off of rx64-r14e (4136bbf) | 5,856,753 um2, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| utilization at the start | 46% | 46.05% (50.08% placed, 51.57% final) | `make check-util` on rx64-r121 (40d127a) | 46.05% at the start (floorplan unchanged), 51.71% final, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 46.05% (50.08% placed, 52.19% final), `make check-util` on rx64-r14e (4136bbf) | 46.11% at the start (patched netlist on the released core), 50.08% placed, 52.34% final, `make eco1-checks`, rx64-r15 (ca406f8) |
| aspect ratio | 1:1 to 1.5:1 | 1.496 | `make check-floorplan` | 1.496 (outline unchanged, frozen check) | 1.496 (outline unchanged) | 1.496 (outline unchanged, frozen check) |
| flops behind clock gates | at least 90% | 99.7% | `make check-gating` on rx64-r121 (40d127a) | not run on release 1.3 | 99.7%, `make check-gating` on rx64-r14e (4136bbf) | 99.7% (11,588 of 11,628 flops), `make eco1-checks`, rx64-r15 (ca406f8) |
| idle standard-cell power against full load | at most 15% | 3.0% (estimate: RTL activity, sign-off's tt extraction) | `make check-idle-power` on rx64-r121 (40d127a) | not run on release 1.3 | 3.5% (3.10 mW against 87.45 mW, estimate as before), `make check-idle-power` on rx64-r14e (4136bbf) | 3.5% (3.10 mW against 87.59 mW, estimate as before), `make eco1-checks`, rx64-r15 (ca406f8) |
| crossings unconstrained | 0 | 0; no same-clock hold miss | `make check-crossings` on rx64-r121 (40d127a) | sign-off crossings pass; `make check-crossings` not run on release 1.3 | 0, `make check-crossings` on rx64-r14e (4136bbf) | 0, `make eco1-checks`, rx64-r15 (ca406f8) |
| scan chains | 8, every flop | 8 chains, 11,607 of 11,607 scan flops (12 spare flops off the chains) | `make check-scan` on rx64-r121 (40d127a) | 8 chains, 11,616 of 11,616 scan flops (the 9 new registers on the chains), `make eco1` checks, rx64-r13 (7fb80b0) | 8 chains, 11,607 of 11,607 scan flops, `make check-scan` on rx64-r14e (4136bbf) | 8 chains, 11,616 of 11,616 scan flops (the 9 new registers on the chains), `make eco1-checks`, rx64-r15 (ca406f8) |
| no control output unknown after reset | 0 | 0 | `make check-x` on rx64-r121 (40d127a) | not run on release 1.3 | 0, `make check-x` on rx64-r14e (4136bbf) | 0, `make eco1-checks`, rx64-r15 (ca406f8) |
| clock insertion from the clk_root pin | at most 3.5 ns | 5.567 ns at ss (miss; 5.84 on rx64-r12), 3.11 at tt, 2.00 at ff | `make check-clocks` on rx64-r121 (40d127a) | 5.570 ns at ss (miss, 3 ps later than release 1.2.1), 3.11 at tt, 2.00 at ff, `make eco1` checks, rx64-r13 (7fb80b0) | 4.698 ns at ss (miss, 0.869 ns earlier than release 1.2.1; best reachable on this outline about 3.70 ns), 2.62 at tt, 1.70 at ff, `make check-clocks` on rx64-r14e (4136bbf) | 4.700 ns at ss (miss, 2 ps later than the teak_ct level), 2.62 at tt, 1.70 at ff, `make eco1-checks`, rx64-r15 (ca406f8) |
| skew in each domain | at most 0.6 ns | 0.564 ns at ss for clk_root and scan_clk, 0.360 ns for clk_half; tt and ff pass | `make check-clocks` on rx64-r121 (40d127a) | 0.565 ns at ss for clk_root and scan_clk, 0.357 ns for clk_half, `make eco1` checks, rx64-r13 (7fb80b0) | 0.471 ns at ss for clk_root, 0.487 ns for scan_clk, 0.461 ns for clk_half; tt and ff at most 0.325 ns, `make check-clocks` on rx64-r14e (4136bbf) | 0.472 ns at ss for clk_root, 0.492 ns for scan_clk, 0.461 ns for clk_half; tt and ff at most 0.328 ns, `make eco1-checks`, rx64-r15 (ca406f8) |
| arrivals at crossing registers | within 0.6 ns | 0.343 ns at ss (clk_root to clk_half) | `make check-clocks` on rx64-r121 (40d127a) | 0.344 ns at ss (clk_root to clk_half), `make eco1` checks, rx64-r13 (7fb80b0) | 0.314 ns at ss (clk_root to clk_half), `make check-clocks` on rx64-r14e (4136bbf) | 0.318 ns at ss (clk_root to clk_half), `make eco1-checks`, rx64-r15 (ca406f8) |
| clock-path slew | at most 0.5 ns | 0 pins over, worst 0.418 ns at ss | `make check-clocks` on rx64-r121 (40d127a) | 0 pins over, worst 0.421 ns at ss, `make eco1` checks, rx64-r13 (7fb80b0) | 0 pins over, worst 0.470 ns at ss, `make check-clocks` on rx64-r14e (4136bbf) | 0 pins over, worst 0.470 ns at ss, `make eco1-checks`, rx64-r15 (ca406f8) |
| global route overflow | 0 | 0 | rx64-r121, global route | 0 in both passes, rx64-r13 `make eco1` | 0, rx64-r14e (4136bbf) global route | 0 in both passes (the ECO's global_route stops with GRT-0116 on any overflow, and did not), rx64-r15 (ca406f8) `make eco1` |
| slew, load and fanout | Liberty and SDC limits | pass at every corner | sign-off of rx64-r121 (40d127a) | pass at every corner, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | pass at every corner, sign-off of rx64-r14e (4136bbf) | pass at every corner, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| static IR drop | at most 2% | 0.03% (0.55 mV; supplies fed at the met5 pins) | sign-off of rx64-r121 (40d127a) | 0.03% (0.55 mV), sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | 0.03% (0.55 mV), sign-off of rx64-r14e (4136bbf) | 0.03% (0.55 mV), teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| DRC, LVS | clean | clean | sign-off of rx64-r121 (40d127a) | clean, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | clean, sign-off of rx64-r14e (4136bbf) | clean, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| antennas | clean | clean | sign-off of rx64-r121 (40d127a) | clean, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | clean, sign-off of rx64-r14e (4136bbf) | clean, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |
| well taps | every cell | every cell | sign-off of rx64-r121 (40d127a) | every cell, sign-off of teak_ct_eco1, rx64-r13 (7fb80b0) | every cell, sign-off of rx64-r14e (4136bbf) | every cell, teak_ct_eco1 sign-off, rx64-r15 (ca406f8) |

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
| `make eco1 ECO1_FLOW=FOLDER` | release 1.3 built on a routed database in two passes, the slew rise of the second pass (`eco1-slew-rise`), and its sign-off (`signoff/teak_ct_eco1.toml`) with the clock-effect check (`eco1-clock-effect`) and every own check on the patched tree and layout (`eco1-checks`), see runs/eco1_stage.rst |
| `make eco1-views handoff-tables-eco1` | the hand-off views of release 1.3 and its bf_clk latency table in the integration notes |
| `make check-x check-gating check-util check-scan check-idle-power check-crossings check-clocks` | the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC |
| `make handoff-tables` | the generated tables of the integration notes |
| `make signoff RUN=NAME` | every result from a clean checkout to GDS, the ECO stage (or the routed result restored if the stage fails, and then the target fails), the views, the whole sign-off, the own checks and the tables, which name the run and commit, then release 1.3 on the same database (`make eco1`), its views and its table |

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
* The second ECO pass sizes drivers on the first pass's extraction before
  its own repair, and does not judge a net again when that repair or the
  setup repair later enlarges one of its loads, which is how eco1_net_22
  of rx64-r14e went over the limit. Registers are not sized: 25 nets
  over the 25% mark in rx64-r15 have a register or a cell already at its
  family's largest size as driver (the ten in the log at 0.564 to 0.745 ns
  on that view), and are left to repair_design's buffering
  (runs/rx64_r15_signoff.rst).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in slang front end), the sky130A PDK with
`sky130_sram_2kbyte_1rw1r_32x512_8`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, and rumur (Debian package) for `make model`.
