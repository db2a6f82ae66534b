#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  xcheck.py    four-state reset check of the control outputs
# ----------------------------------------------------------------------

import argparse
import json
from pathlib import Path

from check_common import ROOT, Check, CheckError, cell_models, need_file, run_tool, sram_model

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="*", help="netlist or RTL files; default the RTL of the tree's design.json")
parser.add_argument("--tree", default=str(ROOT), help="folder whose design.json names the RTL, such as a patched copy")
parser.add_argument("--stimulus", default=str(ROOT / "tests" / "cases" / "xcheck_stimulus.sv"))
parser.add_argument("--report")
args = parser.parse_args()

check = Check("xcheck", args.report)
work = check.report.parent / check.report.stem
work.mkdir(parents=True, exist_ok=True)

try:
    sram = sram_model(work)
    if args.design:
        design = [need_file(path, "design file") for path in args.design]
    else:
        tree = Path(args.tree).resolve()
        listed = json.loads(need_file(tree / "design.json", "design.json").read_text())["files"]
        design = [need_file(tree / path, "design file") for path in listed]
    stimulus = need_file(args.stimulus, "stimulus").resolve()

    # ==================================================================
    #  Build and run
    # ==================================================================
    binary = work / "xcheck.vvp"
    run_tool(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xcheck_tb", "-o", str(binary),
              "-I", str(stimulus.parent), str(stimulus),
              str(sram)] + [str(path) for path in cell_models() + design],
             work / "iverilog.log", timeout=600)
    lines = run_tool(["vvp", "-n", str(binary)], work / "vvp.log", timeout=1200)
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Verdict
# ======================================================================
records = [line.split()[1:] for line in lines if line.startswith("XCHECK ")]
if not records or records[-1] != ["end"]:
    check.abort("the simulation stopped before its end")
unknown = [record for record in records if record[0] == "unknown"]
summary = [record for record in records if record[0] == "cycles"]
highs = [record for record in records if record[0] == "high"]
if len(summary) != 1 or len(records) != len(unknown) + len(highs) + 2:
    check.abort("unexpected simulation output")

source = " ".join(map(str, design)) if args.design else f"RTL of {tree / 'design.json'}"
check.say(f"design     {source}")
check.say(f"stimulus   {stimulus.relative_to(ROOT) if stimulus.is_relative_to(ROOT) else stimulus}")
check.say(f"checked    {summary[0][1]} clk_root cycles after the reset sequence")
check.say()
check.say("Cycles in which each control output was high:")
check.table(["output", "cycles high"], [[name, count] for _, name, count in highs])
check.say()
if int(summary[0][1]) == 0:
    check.miss("no cycle was checked")
for _, time, name, value in unknown:
    check.miss(f"{name} is {value} at {time} ns")
if int(summary[0][3]) > len(unknown):
    check.miss(f"{int(summary[0][3]) - len(unknown)} more unknown samples")
check.finish()
