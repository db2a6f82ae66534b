# ----------------------------------------------------------------------
#  eco1_frozen.py    frozen except list from the ECO layout
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the released layout that sign-off compares with")
parser.add_argument("--final", required=True, help="the ECO layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SEQUENTIAL = re.compile(r"__(s|e|se)?df|__s?dl(clkp|x|rt)")
CLOCK_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp|dlclkp|mux2)_")
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"eco1_frozen: cannot read {path}")
    return database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


# Sign-off leaves out cells with no output and fewer than two inputs
# (fill, taps, decaps, diodes) and cells with nothing connected.
def judged(inst):
    terms = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    outputs = [term for term in terms if term.getIoType() in ("OUTPUT", "INOUT")]
    if not outputs and len(terms) < 2:
        return False
    return any(term.getNet() is not None for term in terms)


def clock_cells(block):
    found = set()
    seen = set()
    for port in ("clk_root", "scan_clk"):
        bterm = block.findBTerm(port)
        queue = [bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []
        while queue:
            net = queue.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getITerms():
                inst = term.getInst()
                if term.isOutputSignal() or inst.getMaster().isBlock() or not CLOCK_CELL.search(inst.getMaster().getName()):
                    continue
                found.add(inst.getName())
                queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    return found


def clock_driver(inst):
    for pin in CLOCK_PINS:
        term = inst.findITerm(pin)
        if term is not None and term.getNet() is not None:
            sources = [f"{other.getInst().getName()}/{other.getMTerm().getName()}"
                       for other in term.getNet().getITerms() if other.isOutputSignal()]
            return " ".join(sorted(sources)) or term.getNet().getName()
    return None


def state(block):
    cells = {}
    for inst in block.getInsts():
        if judged(inst):
            cells[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                                     clock_driver(inst) if SEQUENTIAL.search(inst.getMaster().getName()) else None)
    return cells


start_block = read_block(args.start)
final_block = read_block(args.final)
before, after = state(start_block), state(final_block)
clocked = clock_cells(start_block) | clock_cells(final_block)

# ======================================================================
#  Changes of the kept items
# ======================================================================
removed = sorted(name for name in before if name not in after)
moved = sorted(name for name in before if name in after and before[name][1:4] != after[name][1:4])
sinks = sorted(name for name in after if name not in before and SEQUENTIAL.search(after[name][0]))
clock_changed = sorted(name for name in before if name in after and name not in moved and
                       (name in clocked and before[name][0] != after[name][0] or before[name][4] != after[name][4]))

listed = sorted(set(removed) | set(moved) | set(sinks) | set(clock_changed))
lines = ["# Written by eco/eco1_frozen.py from the ECO layout: the released cells",
         "# that it removed or moved, the new registers on the clock tree, and the",
         "# clock cells and sinks that it changed.",
         "[frozen]",
         "except = ["]
lines += [f"    {json.dumps(plain(name))}," for name in listed]
lines.append("]")
Path(args.out).write_text("\n".join(lines) + "\n")

print(f"eco1_frozen: {len(listed)} names to {args.out}: {len(removed)} removed, {len(moved)} moved, "
      f"{len(sinks)} new clock sinks, {len(clock_changed)} clock cells or sinks changed")
resized = sum(before[name][0] != after[name][0] for name in before if name in after)
print(f"eco1_frozen: {resized} released cells resized in place, which the kept items do not include")
