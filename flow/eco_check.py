# ----------------------------------------------------------------------
#  eco_check.py    plain ECO route: clock wires held, no open net
# ----------------------------------------------------------------------

import os
import shutil
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_wires  # noqa: E402

results = Path(os.environ["RESULTS_DIR"])
work = Path(os.environ["ECO_DIR"])


def open_detached(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def fail(text, items):
    sys.exit(f"eco_check: {text} ({len(items)}): {' '.join(sorted(items)[:10])}")


block = open_detached(work / "routed_plain.odb")
base = open_detached(results / "5_route_base.odb")
routed = set((work / "route_nets.txt").read_text().split())
clock_nets = set((work / "clock_nets.txt").read_text().split())
if not clock_nets:
    sys.exit("eco_check: no clock nets listed")

# ======================================================================
#  Wires
# ======================================================================
changed = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    before = base.findNet(net.getName())
    if before is None or eco_wires.signature(before) != eco_wires.signature(net):
        changed.add(net.getName())
if changed & clock_nets:
    fail("clock nets changed", changed & clock_nets)

# Every net whose wire changed, the router's neighbours included, must
# join all of its pins.
opens = {}
for name in changed:
    pins = eco_wires.open_pins(block.findNet(name))
    if pins:
        opens[name] = pins
if opens:
    for name, pins in sorted(opens.items())[:10]:
        print(f"    open {name}: {' '.join(pins[:5])}")
    fail("nets open", opens)

print(f"ECO check: {len(changed)} nets changed ({len(routed)} destroyed for the ECO, "
      f"{len(changed - routed)} moved by the router); {len(clock_nets)} clock nets unchanged; no open net")
shutil.copyfile(work / "routed_plain.odb", results / "5_route.odb")
