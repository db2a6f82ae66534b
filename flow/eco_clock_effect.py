#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco_clock_effect.py    ECO result: clock arrivals and clock figures kept
# ----------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from check_common import CORNERS, CheckError, run_tool, sram_views  # noqa: E402
from timing_setup import FUNC_SDC, SHIFT_SDC, signoff_spef  # noqa: E402

SINK       = 0.010
# The clock check gives its figures to the picosecond, so a figure is
# worse only beyond that.
FIGURE     = 0.001
SDCS       = {"func": FUNC_SDC, "shift": SHIFT_SDC}
SETTINGS   = {"parasitics": "spef", "clocks": "propagated"}
ARRIVALS   = ("early rise", "late rise", "early fall", "late fall")
LIMIT_LINE = re.compile(r"set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([-+.\deE]+) "
                        r"\[get_clocks \{?([^{}\[\]]+?)\}?\]")


class TableError(Exception):
    pass


# ======================================================================
#  Timing sessions
# ======================================================================
def session(args, views, side, mode, corner):
    design = Path(args.before if side == "before" else args.after).resolve()
    folder = args.before_spef if side == "before" else args.after_spef
    env = {
        "CHECK_DESIGN":      str(design),
        "CHECK_TOP":         "teak_ct",
        "CHECK_CORNERS":     corner,
        "CHECK_VIEWS":       str(views),
        "CHECK_SDC":         str(SDCS[mode]),
        "CHECK_PARASITICS":  "spef",
        "CHECK_SPEF":        str(signoff_spef(folder, design, corner)),
        "CHECK_PROPAGATED":  "1",
        "ECO_CHECK_SCRIPTS": str(ROOT / "scripts"),
    }
    out = Path(args.out)
    log = out / f"{side}_{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_suffix(".tcl"))]
    lines = run_tool(command, log, env, timeout=args.timeout)
    records = [line[len("CHECK "):] for line in lines if line.startswith("CHECK ")]
    if not records or records[-1] != "end":
        raise CheckError(f"eco_clock_effect.tcl stopped before its end (log {log})")
    (out / f"{side}_{mode}_{corner}.txt").write_text("\n".join(records) + "\n")
    print(f"eco clock effect: {side} {mode} {corner} read, {len(records)} lines", flush=True)


# ======================================================================
#  Tables
# ======================================================================
# A spare register has no clock, so its arrivals are infinite.
def number(text):
    value = None if text == "-" else float(text)
    return value if value is not None and math.isfinite(value) else None


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no table at {path}")
    sinks = {}
    limits = {}
    slews = {}
    settings = set()
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            if ended or not fields:
                raise ValueError
            if fields[0] == "sink" and len(fields) == 8:
                sinks[fields[1]] = (fields[2], [] if fields[3] == "-" else fields[3].split(","),
                                    [number(value) for value in fields[4:]])
            elif fields[0] == "limit":
                found = LIMIT_LINE.fullmatch(" ".join(fields[1:]))
                if not found:
                    raise ValueError
                if "-data_path" in found.group(1):
                    continue
                for clock in found.group(3).split():
                    limits[clock] = min(limits.get(clock, float(found.group(2))), float(found.group(2)))
            elif fields[0] == "slew" and len(fields) == 6:
                slews[fields[2]] = (fields[1], float(fields[3]), [] if fields[4] == "-" else fields[4].split(","))
            elif fields[0] in SETTINGS and len(fields) == 2:
                if fields[1] != SETTINGS[fields[0]]:
                    raise TableError(f"{path} was timed with {fields[0]} {fields[1]}")
                settings.add(fields[0])
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"unparsed line in {path}: {line}")
    if not ended:
        raise TableError(f"{path} stops before its end line")
    if settings != set(SETTINGS):
        raise TableError(f"{path} does not say that it was timed on sign-off's extraction with propagated clocks")
    if not sinks or not slews:
        raise TableError(f"{path} lists no clock sink or no clock pin slew")
    return {"sinks": sinks, "limits": limits, "slews": slews}


def tree_figures(table):
    """Insertion and skew of each clock as the clock check takes them, the
    late rise arrival at every sink other than clock gates and ports."""
    times = {}
    for name, (master, clocks, arrivals) in table["sinks"].items():
        if "dlclkp" in master or master == "port" or arrivals[1] is None:
            continue
        for clock in clocks:
            times.setdefault(clock, []).append(arrivals[1])
    return {clock: (max(values), max(values) - min(values)) for clock, values in times.items()}


def slew_figures(table):
    over = 0
    worst = (0.0, "-")
    for pin, (master, slew, clocks) in table["slews"].items():
        bound = [table["limits"][clock] for clock in clocks if clock in table["limits"]]
        if bound and slew > min(bound):
            over += 1
        if slew > worst[0]:
            worst = (slew, pin)
    return over, worst


# ======================================================================
#  Comparison
# ======================================================================
def compare(label, before, after, misses):
    rows = []
    missing = sorted(set(before["sinks"]) ^ set(after["sinks"]))
    if missing:
        misses.append(f"{label}: {len(missing)} clock sinks are in one layout only, for example {missing[0]}")

    moved = []
    worst = (0.0, "-", "-")
    for name in sorted(set(before["sinks"]) & set(after["sinks"])):
        old, new = before["sinks"][name][2], after["sinks"][name][2]
        for kind, first, second in zip(ARRIVALS, old, new):
            if (first is None) != (second is None):
                moved.append(name)
                misses.append(f"{label}: {name} has a {kind} arrival in one layout only")
                continue
            if first is None:
                continue
            change = second - first
            if abs(change) > abs(worst[0]):
                worst = (change, name, kind)
            if abs(change) > SINK + 1e-9:
                moved.append(name)
    moved = sorted(set(moved))
    rows.append([label, len(before["sinks"]), f"{worst[0] * 1000:+.1f}", worst[1], worst[2], len(moved)])
    if moved:
        misses.append(f"{label}: {len(moved)} clock sinks moved by more than {SINK * 1000:.0f} ps, "
                      f"worst {worst[1]} ({worst[2]}) by {worst[0] * 1000:+.1f} ps")

    figure_rows = []
    trees_before, trees_after = tree_figures(before), tree_figures(after)
    for clock in sorted(set(trees_before) | set(trees_after)):
        if clock not in trees_before or clock not in trees_after:
            misses.append(f"{label}: clock {clock} reaches registers in one layout only")
            continue
        for index, figure in enumerate(("insertion", "skew")):
            old, new = trees_before[clock][index], trees_after[clock][index]
            figure_rows.append([label, clock, figure, f"{old:.3f}", f"{new:.3f}"])
            if new > old + FIGURE:
                misses.append(f"{label}: {clock} {figure} grew from {old:.3f} to {new:.3f} ns")

    over_before, worst_before = slew_figures(before)
    over_after, worst_after = slew_figures(after)
    figure_rows.append([label, "all", "pins over slew limit", over_before, over_after])
    figure_rows.append([label, "all", "worst clock slew", f"{worst_before[0]:.3f}", f"{worst_after[0]:.3f}"])
    if over_after > over_before:
        misses.append(f"{label}: clock pins over the clock-path slew limit rose from {over_before} to {over_after}")
    if worst_after[0] > worst_before[0] + FIGURE:
        misses.append(f"{label}: worst clock-network slew grew from {worst_before[0]:.3f} to "
                      f"{worst_after[0]:.3f} ns at {worst_after[1]}")
    return rows, figure_rows


def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


# ======================================================================
#  Main
# ======================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the session tables, logs and report")
parser.add_argument("--tables", action="store_true", help="compare the tables already in --out")
parser.add_argument("--before", help="routed input database")
parser.add_argument("--before-spef", help="sign-off parasitics folder of the input")
parser.add_argument("--after", help="ECO result database")
parser.add_argument("--after-spef", help="sign-off parasitics folder of the result")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="ss ff")
parser.add_argument("--clock-wires", help="clock wire summary written by the ECO check")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

out = Path(args.out)
extraction = []
plans = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
try:
    for mode, corner in plans:
        if mode not in SDCS or corner not in CORNERS:
            raise CheckError(f"unknown mode or corner: {mode} {corner}")
    if not args.tables:
        if not all((args.before, args.before_spef, args.after, args.after_spef)):
            raise CheckError("both databases and both parasitics folders are needed")
        out.mkdir(parents=True, exist_ok=True)
        for stale in out.glob("*_*_*.txt"):
            stale.unlink()
        views = sram_views(out / "views")
        sessions = [(side, mode, corner) for mode, corner in plans for side in ("before", "after")]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for done in [pool.submit(session, args, views, *item) for item in sessions]:
                done.result()

    # An open or unrouted net has partial parasitics, on which its arrivals
    # mean nothing.
    for side, folder in (("input", args.before_spef), ("result", args.after_spef)):
        if folder:
            report = Path(folder).parent / "report.json"
            try:
                status = json.loads(report.read_text())["checks"]["parasitics"]["status"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise CheckError(f"no parasitics result in {report} ({error})")
            if status != "pass":
                extraction.append(f"sign-off's parasitics of the {side} is {status}")
    tables = {(side, mode, corner): read_table(out / f"{side}_{mode}_{corner}.txt")
              for mode, corner in plans for side in ("before", "after")}
except (CheckError, TableError) as error:
    sys.exit(f"eco clock effect: FAIL, the check did not run: {error}")

lines = []
if args.clock_wires:
    wires = Path(args.clock_wires)
    if not wires.is_file():
        sys.exit(f"eco clock effect: FAIL, no clock wire summary at {wires}")
    lines += ["Clock wires of the result against the input:"] + wires.read_text().splitlines() + [""]

misses = list(extraction)
sink_rows = []
figure_rows = []
for mode, corner in plans:
    rows, figures = compare(f"{mode} {CORNERS[corner]}", tables["before", mode, corner],
                            tables["after", mode, corner], misses)
    sink_rows += rows
    figure_rows += figures

lines.append(f"Largest clock sink arrival change, result against input, in ps (limit {SINK * 1000:.0f}):")
lines += table_text(["mode and corner", "sinks", "change", "at", "arrival", "over"], sink_rows)
lines.append("")
lines.append("Clock check figures, input and result, in ns:")
lines += table_text(["mode and corner", "clock", "figure", "input", "result"], figure_rows)
lines.append("")
lines += [f"FAIL {miss}" for miss in misses]
verdict = (f"eco clock effect: FAIL, {len(misses)} misses" if misses
           else "eco clock effect: PASS, no clock sink moved by more than "
                f"{SINK * 1000:.0f} ps and no clock figure got worse")
lines.append(verdict)
print("\n".join(lines))
out.mkdir(parents=True, exist_ok=True)
(out / "report.txt").write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
