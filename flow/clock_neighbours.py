# ----------------------------------------------------------------------
#  clock_neighbours.py    rerouted wires running beside clock wires
# ----------------------------------------------------------------------

import argparse
import collections
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_wires

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--routed", required=True, help="nets routed again, one name a line")
parser.add_argument("--clocks", required=True, help="clock nets, one name a line")
parser.add_argument("--within", type=float, default=0.6, help="gap in um")
parser.add_argument("--rows", type=int, default=20)
args = parser.parse_args()


def names(path):
    found = {line.strip().replace("\\", "") for line in open(path) if line.strip()}
    if not found:
        sys.exit(f"no net names in {path}")
    return found


def rects(net):
    wire = net.getWire()
    if wire is None:
        return []
    return [(item[1],) + tuple(item[2:]) for item in eco_wires.shapes(wire) if item[0] == "rect"]


database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
nets = {net.getName().replace("\\", ""): net for net in block.getNets()}
routed = names(args.routed)
clocks = names(args.clocks)
missing = sorted((routed | clocks) - set(nets))
if missing:
    sys.exit(f"{len(missing)} listed nets are not in the database, first: {missing[0]}")
within = int(args.within * block.getDbUnitsPerMicron())

# Rerouted signal wires by layer and bucket
BUCKET = 5000
buckets = collections.defaultdict(list)
for name in routed - clocks:
    for rect in rects(nets[name]):
        layer, x0, y0, x1, y1 = rect
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                buckets[(layer, bx, by)].append((name, rect))

# Parallel run beside each clock net
rows = []
by_layer = collections.Counter()
for name in sorted(clocks):
    net = nets[name]
    rule = net.getNonDefaultRule()
    rule = rule.getName() if rule else "none"
    run = 0
    closest = None
    beside = collections.Counter()
    for layer, x0, y0, x1, y1 in rects(net):
        seen = set()
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                for other in buckets.get((layer, bx, by), []):
                    if other in seen:
                        continue
                    seen.add(other)
                    _, a0, b0, a1, b1 = other[1]
                    dx = max(a0 - x1, x0 - a1, 0)
                    dy = max(b0 - y1, y0 - b1, 0)
                    if (dx and dy) or max(dx, dy) > within:
                        continue
                    length = min(x1, a1) - max(x0, a0) if dy else min(y1, b1) - max(y0, b0)
                    if length <= 0:
                        continue
                    run += length
                    beside[other[0]] += length
                    by_layer[(rule, layer)] += length
                    closest = max(dx, dy) if closest is None else min(closest, max(dx, dy))
    if run:
        rows.append((run, closest, name, rule, [other for other, _ in beside.most_common(2)]))

micron = block.getDbUnitsPerMicron()
rows.sort(reverse=True)
print(f"{len(rows)} of {len(clocks)} clock nets have rerouted wires within {args.within} um on their layer")
print(f"{'run (um)':>9}  {'gap (um)':>8}  {'rule':<12}  {'net':<50}  longest neighbours")
for run, closest, name, rule, beside in rows[:args.rows]:
    print(f"{run / micron:9.1f}  {closest / micron:8.3f}  {rule:<12}  {name:<50}  {' '.join(beside)}")
print("Parallel run by rule and layer, um:")
for (rule, layer), length in sorted(by_layer.items()):
    print(f"  {rule:<12}  {layer:<5}  {length / micron:8.1f}")
