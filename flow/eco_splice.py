# ----------------------------------------------------------------------
#  eco_splice.py    ECO wiring into the database, then its checks
# ----------------------------------------------------------------------

import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_wires  # noqa: E402

results = Path(os.environ["RESULTS_DIR"])
work = Path(os.environ["ECO_DIR"])


def open_detached(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def fail(text, items):
    sys.exit(f"eco_splice: {text} ({len(items)}): {' '.join(sorted(items)[:10])}")


tech = Tech()
design = Design(tech)
design.readDb(str(work / "patched.odb"))
block = design.getBlock()
scratch = open_detached(work / "routed.odb")
base = open_detached(results / "5_route_base.odb")
routed = set((work / "routed_nets.txt").read_text().split())

# ======================================================================
#  Splice
# ======================================================================
# Antenna repair in the scratch copy may have added diodes.
added = 0
for inst in scratch.getInsts():
    if block.findInst(inst.getName()) is not None:
        continue
    master = block.getDb().findMaster(inst.getMaster().getName())
    copy = odb.dbInst.create(block, master, inst.getName())
    copy.setOrient(inst.getOrient())
    copy.setLocation(*inst.getLocation())
    copy.setPlacementStatus(inst.getPlacementStatus())
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.isSpecial():
            continue
        if net.getName() not in routed:
            fail("antenna cells on held nets", [net.getName()])
        copy.findITerm(term.getMTerm().getName()).connect(block.findNet(net.getName()))
    added += 1

for name in routed:
    eco_wires.copy_wire(scratch.findNet(name), block.findNet(name))
print(f"ECO splice: {len(routed)} nets spliced, {added} antenna cells added")

design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
design.evalTclString("global_connect")
design.evalTclString("check_placement")

# ======================================================================
#  Checks
# ======================================================================
# Every net outside the ECO keeps its wire exactly, clock nets included,
# and every rerouted net joins all of its pins.
clock_nets = set((work / "clock_nets.txt").read_text().split())
changed = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    before = base.findNet(net.getName())
    if before is None or eco_wires.signature(before) != eco_wires.signature(net):
        changed.add(net.getName())
if changed & clock_nets:
    fail("clock nets changed", changed & clock_nets)
if changed - routed:
    fail("nets outside the ECO changed", changed - routed)

opens = {}
for name in routed:
    pins = eco_wires.open_pins(block.findNet(name))
    if pins:
        opens[name] = pins
if opens:
    for name, pins in sorted(opens.items())[:10]:
        print(f"    open {name}: {' '.join(pins[:5])}")
    fail("rerouted nets open", opens)
print(f"ECO check: {len(changed)} nets changed, all rerouted; {len(clock_nets)} clock nets unchanged; no open net")

design.writeDb(str(results / "5_route.odb"))
