#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  utilization.py    outline utilization and aspect ratio
# ----------------------------------------------------------------------

import argparse

from check_common import Check, CheckError, design_env, need_file, openroad

UTILIZATION = 0.46
TOLERANCE   = 0.005
ASPECT      = (1.0, 1.5)

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", help="placed database or DEF")
parser.add_argument("--start", help="synthesized database, for the starting figure")
parser.add_argument("--final", help="routed database, reported beside the others")
parser.add_argument("--report")
args = parser.parse_args()

check = Check("utilization", args.report)


def read_areas(path, label, log):
    records = openroad("utilization.tcl", check.report.with_name(f"{check.report.stem}_{log}.log"),
                       design_env(need_file(path, label), corners=""))
    outline = {}
    areas = {}
    unplaced = None
    try:
        for record in records:
            if record[0] in ("die", "core"):
                outline[record[0]] = (float(record[1]), float(record[2]))
            elif record[0] == "area":
                areas[record[1]] = (int(record[2]), float(record[3]))
            elif record[0] == "unplaced":
                unplaced = int(record[1])
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise CheckError(f"unexpected line 'CHECK {' '.join(record)}'")
    if set(outline) != {"die", "core"} or unplaced is None:
        raise CheckError(f"openroad gave no outline or placement count for {path}")
    return outline, areas, unplaced


try:
    outline, areas, unplaced = read_areas(args.design, "placed database", "placed")
    _, start_areas, _ = read_areas(args.start, "synthesized database", "start")
    final = read_areas(args.final, "routed database", "final") if args.final else None
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Figures
# ======================================================================
macro_count, macro_area = areas.pop("macro", (0, 0.0))
cell_count = sum(count for count, _ in areas.values())
cell_area = sum(area for _, area in areas.values())
core_area = outline["core"][0] * outline["core"][1]

check.say(f"design   {args.design}")
check.say(f"start    {args.start}")
check.say()
check.say("Cell and macro areas, by LEF class:")
check.table(["class", "instances", "area (um2)"],
            [[kind, count, f"{area:.0f}"] for kind, (count, area) in sorted(areas.items())]
            + [["macro", macro_count, f"{macro_area:.0f}"]])
check.say()
check.say("Outline:")
rows = []
for name, (width, height) in outline.items():
    aspect = max(width, height) / min(width, height) if min(width, height) > 0 else float("inf")
    rows.append([name, f"{width:.2f}", f"{height:.2f}", f"{aspect:.3f}"])
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        check.miss(f"{name} aspect ratio {aspect:.3f} is outside {ASPECT[0]:g}:1 to {ASPECT[1]:g}:1")
check.table(["area", "width (um)", "height (um)", "aspect"], rows)
check.say()

# ======================================================================
#  Utilization
# ======================================================================
# The start counts the synthesized cells and the macros over the core and
# is the figure judged. Placed and final figures count every cell, well
# taps too, and are reported beside it.
def utilization(cell_areas):
    total = sum(area for _, area in cell_areas.values())
    return total / core_area if core_area > 0 else float("inf")


start = utilization(start_areas)
if "macro" not in start_areas:
    start += macro_area / core_area if core_area > 0 else 0.0
placed = (cell_area + macro_area) / core_area if core_area > 0 else float("inf")
rows = [["start (synthesized cells and macros)", f"{100 * start:.2f}%"],
        ["placed", f"{100 * placed:.2f}%"]]
if final:
    rows.append(["final, without fill", f"{100 * utilization({kind: value for kind, value in final[1].items() if kind != 'core_spacer'}):.2f}%"])
check.table(["stage", "utilization"], rows)
check.say(f"target                 {100 * UTILIZATION:.0f}% to {100 * (UTILIZATION + TOLERANCE):.1f}% at the start")
check.say(f"standard cells placed  {cell_count}")
if start < UTILIZATION:
    check.miss(f"starting utilization {100 * start:.2f}% is below {100 * UTILIZATION:.0f}%")
elif start > UTILIZATION + TOLERANCE:
    check.miss(f"starting utilization {100 * start:.2f}% is more than {100 * TOLERANCE:.1f} point above {100 * UTILIZATION:.0f}%")
if unplaced:
    check.miss(f"{unplaced} instances are not placed")
check.finish()
