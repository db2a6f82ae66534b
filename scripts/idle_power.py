#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  idle_power.py    idle against full-load standard-cell power
# ----------------------------------------------------------------------

import argparse
import csv
import json
import re
from pathlib import Path

from check_common import ROOT, SRAM_HOME, SRAM_NAME, CELLS, THREADS, Check, CheckError, need_file, run_tool, openroad
from timing_setup import add_arguments, parasitics_words, timing_env

LIMIT   = 0.15
SCOPE   = "idle_power_top/bench/dut"
FIGURES = ("workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns")

parser = argparse.ArgumentParser()
add_arguments(parser)
parser.add_argument("--vcd", help="activity to use instead of a workload run")
parser.add_argument("--windows", nargs=4, type=float, metavar="NS",
                    help="load start and end, idle start and end, with --vcd")
parser.add_argument("--scope", default=SCOPE)
parser.add_argument("--tree", default=str(ROOT),
                    help="folder whose design.json names the RTL and bench of the workload run")
parser.add_argument("--free-root", default="u_clocks/u_gate_free/u_cell/GCLK",
                    help="output of the clock gate that never stops")
args = parser.parse_args()

check = Check("idle_power", args.report)
work = check.report.parent / check.report.stem
work.mkdir(parents=True, exist_ok=True)

# ======================================================================
#  Workload run
# ======================================================================
# The bench runs at RTL, because Verilator takes no gate netlist built on
# the kit's primitives. Only nets that keep their RTL names are read. It
# runs inside the tree, whose bench reads its data by relative path.
def workload():
    tree = Path(args.tree).resolve()
    design = json.loads(need_file(tree / "design.json", "design.json").read_text())
    sources = [CELLS / "verilog" / "primitives.v", CELLS / "verilog" / "sky130_fd_sc_hd.v",
               SRAM_HOME / "verilog" / f"{SRAM_NAME}.v"]
    sources += [tree / path for path in design["files"] + design["bench"]["files"]]
    sources += [ROOT / "scripts" / "idle_power_top.sv"]
    for path in sources:
        need_file(path, "source")
    build = work.resolve() / "obj"
    run_tool(["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
              "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
              "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", THREADS, "--Mdir", str(build),
              "--top-module", "idle_power_top", "-o", "idle_power"] + [str(path) for path in sources],
             work / "verilator.log", timeout=3600)
    vcd = work.resolve() / "workload.vcd"
    lines = run_tool([str(build / "idle_power"), "+test=workload", "+period_ns=13.333", f"+vcd={vcd}"],
                     work / "workload.log", timeout=3600, cwd=tree)
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"the workload run printed no {', '.join(missing)}")
    return vcd, [figures[name] for name in FIGURES]


# ======================================================================
#  Windows
# ======================================================================
def cut(source, start_ns, end_ns, target):
    """Writes the part of a VCD between two times, opened by the values
    that every signal holds at the start."""
    scale = None
    header = []
    values = {}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            header.append(line)
            if line.startswith("$timescale") or scale == "":
                text = " ".join(header[-2:]) if scale == "" else line
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                scale = None if match else ""
                if match:
                    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                    scale = int(match.group(1)) * unit
            if line.startswith("$enddefinitions"):
                break
        if not scale:
            raise CheckError(f"{source} has no timescale")
        writer.writelines(header)
        start = round(start_ns / scale)
        end = round(end_ns / scale)
        time = 0
        opened = False
        for line in reader:
            if line.startswith("#"):
                time = int(line[1:])
                if time >= start and not opened:
                    writer.write("#0\n$dumpvars\n")
                    writer.writelines(f"{value}\n" for value in values.values())
                    writer.write("$end\n")
                    opened = True
                if time > end:
                    break
                if opened:
                    writer.write(f"#{time - start}\n")
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            key = text.split()[-1] if text[0] in "bBrR" else text[1:]
            values[key] = text
            if opened:
                writer.write(line)
        if not opened or time < end:
            raise CheckError(f"{source} ends before {end_ns} ns")
        writer.write(f"#{end - start}\n")


def power(design_env, vcd, label):
    env = dict(design_env)
    env["CHECK_VCD"] = str(vcd)
    env["CHECK_SCOPE"] = args.scope
    env["CHECK_FREE_ROOT"] = args.free_root
    log = work / f"{label}.log"
    records = openroad("idle_power.tcl", log, env)
    groups = {}
    annotated = None
    sources = {}
    for line in log.read_text().splitlines():
        match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+((?:\S+\s+){3}\S+)\s+\S+%?$", line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.group(2).split()]
        match = re.search(r"Annotated (\d+) pin activities", line)
        if match:
            annotated = int(match.group(1))
        match = re.match(r"(vcd|saif|user|unannotated|clock|constant|input|propagated|default)\s+(\d+)$", line)
        if match:
            sources[match.group(1)] = int(match.group(2))
    if not {"Sequential", "Combinational", "Clock", "Total"} <= set(groups):
        raise CheckError(f"report_power gave no power groups for the {label} window (log {log})")
    if not annotated:
        raise CheckError(f"no pin of the database took its activity from the {label} window (log {log})")
    parts = {}
    free_root = None
    for record in records:
        if record[0] == "part" and len(record) == 5:
            parts[record[1], record[2]] = (int(record[3]), float(record[4]))
        elif record[0] == "free_root" and len(record) == 2:
            free_root = None if record[1] == "none" else record[1]
    if len(parts) != 6:
        raise CheckError(f"idle_power.tcl gave no split by part for the {label} window (log {log})")
    cells = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
    return groups, cells, annotated, parts, free_root, sources


try:
    design, env = timing_env(args, "tt")
    if args.vcd:
        if not args.windows:
            raise CheckError("--vcd needs --windows")
        vcd, windows = need_file(args.vcd, "VCD"), args.windows
        source = f"{args.vcd}"
    else:
        vcd, windows = workload()
        source = "workload run of teak_ct_tb at RTL, in Verilator"
    results = {}
    for label, (start, end) in (("load", windows[0:2]), ("idle", windows[2:4])):
        if end <= start:
            raise CheckError(f"the {label} window ends at {end} ns, before its start at {start} ns")
        window = work / f"{label}.vcd"
        cut(vcd, start, end, window)
        results[label] = power(env, window, label) + ((start, end),)
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Verdict
# ======================================================================
check.say(f"design       {design}")
check.say(f"activity     {source}")
if not args.vcd:
    check.say(f"sources      {Path(args.tree).resolve() / 'design.json'}")
check.say(f"parasitics   {parasitics_words(env['CHECK_PARASITICS'], ['tt'])}, "
          f"clocks {'propagated' if env['CHECK_PROPAGATED'] == '1' else 'ideal'}")
check.say("corner       tt_025C_1v80, SRAM power left out")
check.say("The timer takes the activity of the pins named in the VCD and propagates it to the rest.")
check.say()
check.say("Power by group in each window, in mW:")
rows = []
for label, (groups, cells, annotated, parts, free_root, sources, (start, end)) in results.items():
    rows.append([label, f"{start:.1f}", f"{end:.1f}", annotated if annotated is not None else "-"]
                + [f"{1e3 * groups[name][3]:.4f}" for name in ("Sequential", "Combinational", "Clock")]
                + [f"{1e3 * cells:.4f}"])
check.table(["window", "start (ns)", "end (ns)", "pins read", "sequential", "combinational", "clock",
             "standard cells"], rows)
check.say()

# ======================================================================
#  Split by part and branch
# ======================================================================
# Clock tree cells drive a clock net or gate a clock, registers are the
# timer's, and logic is the rest. The free branch is every cell below the
# free root gate down to the first register or clock gate.
free_root = results["load"][4]
sources = results["load"][5]
check.say(f"free root    {free_root or 'not found, so every cell counts as other'}")
if sources:
    check.say("pins by activity source, load window: "
              + ", ".join(f"{name} {count}" for name, count in sorted(sources.items())))
check.say()
check.say("Power by part and clock branch, in mW:")
split_rows = []
for part in ("clock", "register", "logic"):
    for branch in ("free", "other"):
        load_count, load_watts = results["load"][3][part, branch]
        idle_count, idle_watts = results["idle"][3][part, branch]
        split_rows.append([part, branch, load_count, f"{1e3 * load_watts:.4f}", f"{1e3 * idle_watts:.4f}"])
check.table(["part", "branch", "cells", "load", "idle"], split_rows)
for label in ("load", "idle"):
    total = sum(watts for _, watts in results[label][3].values())
    check.say(f"sum {label:<8} {1e3 * total:.4f} mW, report_power {1e3 * results[label][1]:.4f} mW")
split_table = check.report.with_suffix(".csv")
with open(split_table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["part", "branch", "cells", "load_mw", "idle_mw"])
    writer.writerows(split_rows)
check.say(f"table        {split_table}")
check.say()

load = results["load"][1]
idle = results["idle"][1]
if load <= 0:
    check.miss("full-load power is zero")
else:
    ratio = idle / load
    check.say(f"idle / load  {100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%)")
    if ratio > LIMIT:
        check.miss(f"idle power is {100 * ratio:.1f}% of full load, over {100 * LIMIT:.0f}%")
check.finish()
