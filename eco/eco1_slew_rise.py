#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco1_slew_rise.py    ECO net slew, repair's view against the result
# ----------------------------------------------------------------------

import argparse
import statistics
import sys
from pathlib import Path

LIMIT = 0.75


def read_table(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"eco1 slew rise: FAIL, no table at {path}")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            table[fields[0]] = (float(fields[1]), fields[2])
            if len(fields) != 3:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"eco1 slew rise: FAIL, unparsed line in {path}: {line}")
    if not table:
        sys.exit(f"eco1 slew rise: FAIL, {path} lists no net")
    return table


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


parser = argparse.ArgumentParser()
parser.add_argument("--repair", required=True, help="slews in the repair's view")
parser.add_argument("--result", required=True, help="slews on the extraction of the result")
parser.add_argument("--estimated", required=True, help="nets the repair took from placement estimates")
parser.add_argument("--floor", type=float, default=0.3, help="smallest repair slew counted, in ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

repair = read_table(args.repair)
result = read_table(args.result)
estimated = set(Path(args.estimated).read_text().split()) if Path(args.estimated).is_file() else None
if estimated is None:
    sys.exit(f"eco1 slew rise: FAIL, no list at {args.estimated}")

classes = {"extraction": [], "estimate": []}
over = []
for name in sorted(set(repair) & set(result)):
    before, after = repair[name][0], result[name][0]
    kind = "estimate" if name in estimated else "extraction"
    if before >= args.floor:
        classes[kind].append((after / before, name))
    if after > LIMIT:
        over.append((after, name, before, kind, result[name][1]))

lines = [f"ECO nets in both tables: {len(set(repair) & set(result))}, repair view only "
         f"{len(set(repair) - set(result))}, result only {len(set(result) - set(repair))}", "",
         f"Slew ratio, result against the repair's view, nets at {args.floor} ns or more in the repair:"]
lines.append(f"{'view':<12}{'nets':>6}{'median':>9}{'p95':>9}{'max':>9}  worst net")
for kind, ratios in classes.items():
    if not ratios:
        lines.append(f"{kind:<12}{0:>6}")
        continue
    values = [ratio for ratio, _ in ratios]
    worst = max(ratios)
    lines.append(f"{kind:<12}{len(values):>6}{statistics.median(values):>9.3f}{quantile(values, 0.95):>9.3f}"
                 f"{worst[0]:>9.3f}  {worst[1]}")
lines += ["", f"Nets over {LIMIT} ns in the result:"]
lines.append(f"{'net':<40}{'result':>8}{'repair':>8}{'ratio':>8}  view        pin")
for after, name, before, kind, pin in sorted(over, reverse=True):
    ratio = after / before if before else float("inf")
    lines.append(f"{name:<40}{after:>8.3f}{before:>8.3f}{ratio:>8.3f}  {kind:<10}  {pin}")
print("\n".join(lines))
Path(args.out).write_text("\n".join(lines) + "\n")
