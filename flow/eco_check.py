# ----------------------------------------------------------------------
#  eco_check.py    plain ECO route: clock wires sorted, no open net
# ----------------------------------------------------------------------

import os
import re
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

# ======================================================================
#  Clock wires
# ======================================================================
# The router rewrites every wire in the regions that it works on, so a
# clock wire is sorted by its shapes: the same metal in another order, a
# patch near a changed cell or a routed net, or a new route. The stage is
# judged on the clock arrivals that sign-off's extraction gives
# (flow/eco_clock_effect.py), so this is a record and no failure.
MARGIN = 2 * block.getDbUnitsPerMicron()
GRID = 10 * block.getDbUnitsPerMicron()


def bucket_keys(box, margin):
    x0, y0, x1, y1 = box
    return [(column, row) for column in range((x0 - margin) // GRID, (x1 + margin) // GRID + 1)
            for row in range((y0 - margin) // GRID, (y1 + margin) // GRID + 1)]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Fill is placed again after every route, so it is no anchor.
def cells(chip):
    return {inst.getName(): inst for inst in chip.getInsts()
            if not re.search(r"__(fill|decap)_", inst.getMaster().getName())}


cells_before = cells(base)
cells_after = cells(block)
near = {}
anchors = []
for inst in cells_after.values():
    old = cells_before.get(inst.getName())
    if old is None or old.getMaster().getName() != inst.getMaster().getName() or old.getLocation() != inst.getLocation():
        anchors.append(box_of(inst))
        if old is not None:
            anchors.append(box_of(old))
anchors += [box_of(inst) for name, inst in cells_before.items() if name not in cells_after]
for name in routed:
    net = block.findNet(name)
    if net is not None:
        anchors += [eco_wires.item_box(item) for item in eco_wires.shape_set(net)]
for box in anchors:
    for key in bucket_keys(box, MARGIN):
        near.setdefault(key, []).append(box)


def is_near(box):
    x0, y0, x1, y1 = box
    for key in bucket_keys(box, 0):
        for ax0, ay0, ax1, ay1 in near.get(key, []):
            if ax0 - MARGIN <= x1 and x0 <= ax1 + MARGIN and ay0 - MARGIN <= y1 and y0 <= ay1 + MARGIN:
                return True
    return False


kinds = {"unchanged": [], "re-encoded": [], "patched": [], "rerouted": []}
totals = {"patched": [0, 0, 0, 0], "rerouted": [0, 0, 0, 0]}
for name in sorted(clock_nets):
    if name not in changed:
        kinds["unchanged"].append(name)
        continue
    net, old = block.findNet(name), base.findNet(name)
    if net is None or old is None:
        kinds["rerouted"].append(name)
        continue
    shapes_before, shapes_after = eco_wires.shape_set(old), eco_wires.shape_set(net)
    if shapes_before == shapes_after:
        kinds["re-encoded"].append(name)
        continue
    kind = "patched" if all(is_near(eco_wires.item_box(item)) for item in shapes_before ^ shapes_after) else "rerouted"
    kinds[kind].append(name)
    length_before, vias_before = eco_wires.measure(shapes_before)
    length_after, vias_after = eco_wires.measure(shapes_after)
    for index, value in enumerate((length_before, length_after, vias_before, vias_after)):
        totals[kind][index] += value

unit = block.getDbUnitsPerMicron()
summary = [f"clock nets {len(clock_nets)}: " + ", ".join(f"{len(names)} {kind}" for kind, names in kinds.items())]
for kind, (length_before, length_after, vias_before, vias_after) in totals.items():
    if kinds[kind]:
        summary.append(f"{kind}: length {length_before / unit:.1f} to {length_after / unit:.1f} um, "
                       f"vias {vias_before} to {vias_after}; for example {' '.join(kinds[kind][:5])}")
for line in summary:
    print(f"ECO clock wires: {line}")
(work / "clock_wires.txt").write_text("\n".join(summary) + "\n")
(work / "clock_wires_moved.txt").write_text(
    "".join(f"{kind} {name}\n" for kind in ("re-encoded", "patched", "rerouted") for name in kinds[kind]))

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
      f"{len(changed - routed)} moved by the router, {len(changed & clock_nets)} of them clock nets); no open net")
shutil.copyfile(work / "routed_plain.odb", results / "5_route.odb")
