#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  plant_load.py    sign-off SPEF copy with one clock net loaded
# ----------------------------------------------------------------------

import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: plant_load.py PARASITICS_FOLDER OUT_FOLDER NET FACTOR")
source, out, net, factor = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
(out / "parasitics").mkdir(parents=True, exist_ok=True)
shutil.copy(source.parent / "report.json", out / "report.json")

for spef in sorted(source.glob("*.spef")):
    lines = spef.read_text().splitlines()
    index = next((line.split()[0] for line in lines if line.endswith(" " + net) and line.startswith("*")), None)
    if index is None:
        sys.exit(f"plant_load: {net} is not in {spef}")
    inside = False
    section = None
    planted = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == index
            if inside:
                lines[number] = f"*D_NET {index} {float(fields[2]) * factor:.6g}"
            continue
        if not inside:
            continue
        if line.startswith("*"):
            section = fields[0]
            inside = section != "*END"
            continue
        # Ground capacitances only; coupling lines name two nodes.
        if section == "*CAP" and len(fields) == 3:
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}"
            planted += 1
    if not planted:
        sys.exit(f"plant_load: no ground capacitance of {net} in {spef}")
    (out / "parasitics" / spef.name).write_text("\n".join(lines) + "\n")
    print(f"plant_load: {spef.name}: {planted} capacitances of {net} scaled by {factor:g}")
