#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  scan_shift.py    shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import random
import re

from check_common import (Check, CheckError, cell_models, design_env, need_file, openroad, run_tool,
                          sram_model)

WINDOW  = 64
PERIOD  = 40.0

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", help="final netlist, or a database to write it from")
parser.add_argument("--top", default="teak_ct")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--report")
args = parser.parse_args()
CHAINS = args.chains

check = Check("scan_shift", args.report)
work = check.report.parent / check.report.stem
work.mkdir(parents=True, exist_ok=True)

# ======================================================================
#  Netlist and chain structure
# ======================================================================
try:
    design = need_file(args.design, "netlist or database")
    env = design_env(design, args.top, corners="")
    netlist = design
    if design.suffix == ".odb":
        netlist = work / "netlist.v"
        env["CHECK_NETLIST"] = str(netlist)
    records = openroad("scan_shift.tcl", work / "openroad.log", env)
except CheckError as error:
    check.abort(error)

ports = {}
chains = {}
members = {}
flop_count = None
for record in records:
    if record[0] == "port" and len(record) == 3:
        ports[record[1]] = record[2]
    elif record[0] == "flops" and len(record) == 2:
        flop_count = int(record[1])
    elif record[0] == "chain" and len(record) == 5:
        chains[int(record[1])] = {"length": int(record[2]), "inverted": record[3] == "1", "ending": record[4]}
    elif record[0] == "member" and len(record) == 3:
        members.setdefault(int(record[1]), []).append(record[2])
    else:
        check.abort(f"unexpected line 'CHECK {' '.join(record)}'")

check.say(f"design     {design}")
check.say(f"flops      {flop_count}")
if sorted(chains) != list(range(CHAINS)):
    check.abort(f"scan_out ports found for chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

# A chain that does not start at its own scan_in port is broken, and no
# simulation can measure it.
stitched = {}
for chain, entry in sorted(chains.items()):
    if entry["ending"] != f"port:scan_in[{chain}]" or entry["length"] == 0:
        reason = entry["ending"].replace(":", " ")
        if entry["length"] == 0 and entry["ending"].startswith("tied"):
            reason = "scan_out is tied, so the flow has not stitched the chains"
        check.miss(f"chain {chain}: traced back from scan_out[{chain}] to {reason}, after {entry['length']} flops")
    else:
        stitched[chain] = entry

# ======================================================================
#  Shift simulation
# ======================================================================
def buses(names, direction):
    found = {}
    for name, kind in names.items():
        if kind != direction:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        found.setdefault(base, set())
        if index is not None:
            found[base].add(index)
    return {base: (max(indices) if indices else None) for base, indices in found.items()}


longest = max([entry["length"] for entry in stitched.values()] + [0])
cycles = longest + 2 * WINDOW
generator = random.Random(1)
pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
(work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

inputs = buses(ports, "input")
outputs = buses(ports, "output")
held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1"}
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
lines.append(f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];")
lines.append("  reg scan_clk = 0;")
lines.append(f"  reg [{CHAINS - 1}:0] scan_in = 0;")
for base, top in outputs.items():
    lines.append(f"  wire {'' if top is None else f'[{top}:0] '}{base};")
connections = []
for base, top in inputs.items():
    if base in ("scan_clk", "scan_in"):
        connections.append(f".{base}({base})")
    else:
        connections.append(f".{base}({held.get(base, '0')})")
connections += [f".{base}({base})" for base in outputs]
lines.append(f"  {args.top} dut ({', '.join(connections)});")
lines += [
    f"  always #{PERIOD / 2} scan_clk = ~scan_clk;",
    "  integer cycle;",
    "  initial begin",
    f"    $readmemb(\"{work / 'pattern.txt'}\", pattern);",
    f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    "      @(negedge scan_clk);",
    "      scan_in = pattern[cycle];",
    "      @(posedge scan_clk);",
    "      #0.001;",
    "    end",
    "    $display(\"SCAN end\");",
    "    $finish;",
    "  end",
    "  always @(negedge scan_clk) #1 $display(\"SCAN out %b\", scan_out);",
    "endmodule",
]
bench = work / "scan_shift_tb.v"
bench.write_text("\n".join(lines) + "\n")

if stitched and "scan_out" in outputs and "scan_in" in inputs:
    try:
        sram = sram_model(work)
        binary = work / "scan_shift.vvp"
        # Flops and latches get one time unit of delay, so that a clock tree
        # of zero-delay buffers cannot race the shift from one flop to the next.
        run_tool(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(binary),
                  str(bench), str(sram)] + [str(path) for path in cell_models()] + [str(netlist)],
                 work / "iverilog.log", timeout=1200)
        output = run_tool(["vvp", "-n", str(binary)], work / "vvp.log", timeout=3600)
    except CheckError as error:
        check.abort(error)
    samples = [line.split()[2] for line in output if line.startswith("SCAN out ")]
    if "SCAN end" not in output or len(samples) < cycles:
        check.abort(f"the simulation gave {len(samples)} of {cycles} samples")
else:
    samples = []


def measure(chain):
    """The shift length at which scan_out repeats scan_in, and whether it
    is inverted, or None."""
    sent = [row[chain] for row in pattern]
    seen = [sample[CHAINS - 1 - chain] for sample in samples[:cycles]]
    for length in range(0, cycles - WINDOW):
        window = seen[length:]
        for inverted in (False, True):
            if all(bit in "01" and int(bit) ^ inverted == sent[index]
                   for index, bit in enumerate(window)):
                return length, inverted
    return None


# ======================================================================
#  Chains against the netlist
# ======================================================================
rows = []
for chain in range(CHAINS):
    entry = chains[chain]
    measured = measure(chain) if chain in stitched else None
    if chain in stitched:
        if measured is None:
            check.miss(f"chain {chain}: scan_out[{chain}] never repeats the pattern shifted in")
        elif measured[0] != entry["length"]:
            check.miss(f"chain {chain}: shifts through {measured[0]} flops, the netlist chains {entry['length']}")
    rows.append([chain, entry["length"], "-" if measured is None else measured[0],
                 "-" if measured is None else ("yes" if measured[1] else "no"),
                 entry["ending"].replace("port:", "")])

check.say(f"cycles     {cycles} at scan_clk, {PERIOD:g} ns")
check.say()
check.say("Chains, traced in the netlist and measured in simulation:")
check.table(["chain", "traced", "shifted", "inverted", "starts at"], rows)
check.say()

chained = [name for chain in stitched for name in members.get(chain, [])]
total = sum(entry["length"] for entry in stitched.values())
check.say(f"on chains  {total} of {flop_count} flops")
if len(set(chained)) != len(chained):
    check.miss(f"{len(chained) - len(set(chained))} flops sit on two chains")
if flop_count is None or total != flop_count:
    check.miss(f"the chains hold {total} flops and the netlist has {flop_count}")
check.finish()
