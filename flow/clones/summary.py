#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  summary.py    clock check figures of measured trees, side by side
# ----------------------------------------------------------------------
import re
import sys
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}


def figures(folder):
    folder = Path(folder)
    text = (folder / "clocks.txt").read_text().splitlines()
    rows = {}
    section = None
    for line in text:
        if line.startswith("Register clock arrivals"):
            section = "sinks"
        elif line.startswith("Worst arrival difference"):
            section = "crossing"
        elif line.startswith("Worst port register"):
            section = "port"
        elif line.startswith("Clock network slew"):
            section = "slew"
        elif not line.strip():
            section = None if section != "slew" else section
        fields = line.split()
        if section == "sinks" and len(fields) == 7 and fields[0] in ("func", "shift") and fields[3].isdigit():
            rows.setdefault("insertion", {}).setdefault(fields[1], []).append(float(fields[5]))
            rows.setdefault("skew", {})[(fields[0], fields[1], fields[2])] = float(fields[6])
        elif section == "crossing" and len(fields) == 7 and fields[0] == "func":
            key = fields[1]
            rows.setdefault("crossing", {})[key] = max(rows.get("crossing", {}).get(key, 0.0), float(fields[5]))
        elif section == "port" and len(fields) == 6 and fields[0] in ("func", "shift"):
            key = fields[1]
            rows.setdefault("port", {})[key] = max(rows.get("port", {}).get(key, 0.0), abs(float(fields[5])))
        elif section == "slew" and len(fields) >= 7 and fields[0] in ("func", "shift"):
            match = re.search(r"\s(\d+)\s+(\d+)\s+([\d.]+)\s+\S+$", line)
            if match:
                key = fields[1]
                rows.setdefault("over", {})[key] = rows.get("over", {}).get(key, 0) + int(match.group(2))
    fast = {}
    for corner in CORNERS:
        pins = [line.split() for line in open(folder / "clocks" / f"func_{corner}.log")
                if line.startswith("CHECK slew ") and line.split()[-1] == "1"]
        fast[corner] = sum(1 for pin in pins if float(pin[4]) > 0.150)
    rows["pins150"] = fast
    return rows


folders = sys.argv[1:]
data = {folder: figures(folder) for folder in folders}
def line(label, values):
    print(f"{label:<42}" + "".join(f"{value:>24}" for value in values))

line("figure", folders)
for corner, name in CORNERS.items():
    line(f"insertion {corner} (latest register, func)", [f"{max(d['insertion'][name]):.3f}" for d in data.values()])
for corner, name in CORNERS.items():
    for clock in ("clk_root", "clk_half", "clk_quarter"):
        line(f"skew {corner} {clock}", [f"{d['skew'][('func', name, clock)]:.3f}" for d in data.values()])
    line(f"skew {corner} scan_clk (shift)", [f"{d['skew'][('shift', name, 'scan_clk')]:.3f}" for d in data.values()])
for corner, name in CORNERS.items():
    line(f"crossing worst {corner}", [f"{d['crossing'][name]:.3f}" for d in data.values()])
for corner, name in CORNERS.items():
    line(f"clock pins over 0.5 ns {corner} (func+shift)", [str(d["over"].get(name, 0)) for d in data.values()])
for corner, name in CORNERS.items():
    line(f"port register worst offset {corner}", [f"{d['port'][name]:.3f}" for d in data.values()])
for corner in CORNERS:
    line(f"register clock pins over 0.15 ns {corner}", [str(d["pins150"][corner]) for d in data.values()])
