#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  utilization.py    outline utilization and aspect ratio
# ----------------------------------------------------------------------

import argparse

from check_common import Check, CheckError, design_env, need_file, openroad

UTILIZATION = 0.46
TOLERANCE   = 0.01
ASPECT      = (1.0, 1.5)

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", help="placed database or DEF")
parser.add_argument("--report")
args = parser.parse_args()

check = Check("utilization", args.report)
try:
    design = need_file(args.design, "placed database")
    records = openroad("utilization.tcl", check.report.with_suffix(".log"), design_env(design, corners=""))
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Figures
# ======================================================================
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
    check.abort(f"unexpected line 'CHECK {' '.join(record)}'")
if set(outline) != {"die", "core"} or unplaced is None:
    check.abort("openroad gave no outline or placement count")

macro_count, macro_area = areas.pop("macro", (0, 0.0))
cell_count = sum(count for count, _ in areas.values())
cell_area = sum(area for _, area in areas.values())
core_area = outline["core"][0] * outline["core"][1]

check.say(f"design   {design}")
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
# Every placed standard cell counts, well taps too, as in the floorplan's
# own sizing.
utilization = (cell_area + macro_area) / core_area if core_area > 0 else float("inf")
logic_only = (cell_area - areas.get("core_welltap", (0, 0.0))[1] + macro_area) / core_area if core_area > 0 else 0.0
check.say(f"utilization            {100 * utilization:.2f}% (target {100 * UTILIZATION:.0f}% "
          f"within {100 * TOLERANCE:.0f} point)")
check.say(f"without well taps      {100 * logic_only:.2f}%")
check.say(f"standard cells         {cell_count}")
if abs(utilization - UTILIZATION) > TOLERANCE:
    check.miss(f"utilization {100 * utilization:.2f}% is more than {100 * TOLERANCE:.0f} point from {100 * UTILIZATION:.0f}%")
if unplaced:
    check.miss(f"{unplaced} instances are not placed")
check.finish()
