#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco1_clock_effect.py    clock effect of release 1.3, new registers known
# ----------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[1]
CHECK = ROOT / "flow" / "eco_clock_effect.py"
ONE_SIDE = re.compile(r"FAIL (\w+ \S+): (\d+) clock sinks are in one layout only, for example (\S+)$")


def sink_names(path):
    if not path.is_file():
        sys.exit(f"eco1 clock effect: FAIL, no table at {path}")
    return {line.split()[1] for line in path.read_text().splitlines() if line.startswith("sink ")}


# ======================================================================
#  The ECO stage's check
# ======================================================================
# flow/eco_clock_effect.py judges every sink that both layouts hold and
# fails a sink that only one of them holds. Release 1.3 adds registers,
# so their clock pins are in the result only, and that one miss is judged
# here against the registers that the patch adds.
parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="cells of the released netlist (eco1_dump.py)")
parser.add_argument("--out", required=True)
parser.add_argument("--tables", action="store_true", help="judge the tables already in --out")
args, passed = parser.parse_known_args()

out = Path(args.out)
command = [sys.executable, str(CHECK), "--out", str(out)] + (["--tables"] if args.tables else []) + passed
status = subprocess.run(command).returncode
report = out / "report.txt"
if not report.is_file():
    sys.exit(f"eco1 clock effect: FAIL, the ECO stage's check wrote no report (exit {status})")
lines = report.read_text().splitlines()
if not lines or not lines[-1].startswith("eco clock effect: "):
    sys.exit(f"eco1 clock effect: FAIL, {report} has no verdict line")

try:
    released = {name.replace("\\", "") for name in json.loads(Path(args.released).read_text())["cells"]}
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco1 clock effect: FAIL, no released cells in {args.released} ({error})")

# ======================================================================
#  New registers
# ======================================================================
misses = []
new_sinks = set()
added = {}
plans = sorted({path.name.split("_", 1)[1] for path in out.glob("before_*_*.txt")})
if not plans:
    sys.exit(f"eco1 clock effect: FAIL, no timing tables in {out}")
for plan in plans:
    before = sink_names(out / f"before_{plan}")
    after = sink_names(out / f"after_{plan}")
    if before - after:
        misses.append(f"{plan}: {len(before - after)} released clock sinks are gone, for example "
                      f"{sorted(before - after)[0]}")
    for sink in sorted(after - before):
        if sink.rsplit("/", 1)[0] in released:
            misses.append(f"{plan}: released register {sink} is a new clock sink")
        new_sinks.add(sink)
    added[plan] = len(after - before) if not before - after else -1

# Every other line of the check's verdict stands.
for line in lines:
    if not line.startswith("FAIL "):
        continue
    found = ONE_SIDE.match(line)
    if found:
        mode, corner = found.group(1).split()
        if added.get(f"{mode}_{corner[:2]}.txt") == int(found.group(2)) and found.group(3) in new_sinks:
            continue
    misses.append(line[len("FAIL "):])

lines = [f"New registers on the clock tree, in the result only: {len(new_sinks)}"] + \
        [f"  {sink}" for sink in sorted(new_sinks)] + [""] + [f"FAIL {miss}" for miss in misses]
verdict = (f"eco1 clock effect: FAIL, {len(misses)} misses" if misses else
           "eco1 clock effect: PASS, no released clock sink moved by more than 10 ps, no clock figure got "
           f"worse and {len(new_sinks)} new registers joined the tree")
lines.append(verdict)
print("\n".join(lines))
(out / "report_eco1.txt").write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
