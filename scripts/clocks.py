#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  clocks.py    clock skew, insertion, arrival match and slew
# ----------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
from pathlib import Path

from check_common import Check, CheckError, CORNERS, openroad
from timing_setup import SHIFT_SDC, add_arguments, describe, timing_env

SKEW       = 0.6
INSERTION  = 3.5
CROSSING   = 0.6

# The bf outputs are timed against the bf_clk pin, so their registers are
# held to that pin and not to their clock's mean.
PIN_TIMED  = ["bf_*"]

# Clock network slew
SLEW_ROWS  = 5
LIMIT_LINE = re.compile(r"set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([-+.\deE]+) "
                        r"\[get_clocks \{?([^{}\[\]]+?)\}?\]")
CLASSES    = ["ports", "test mux", "clock gates", "line and tap buffers", "leaf buffers", "delay cells",
              "small clock buffers", "antenna diodes", "other cells", "sinks"]


def cell_class(master, sink):
    cell = master.replace("sky130_fd_sc_hd__", "")
    if "dlclkp" in cell:
        return "clock gates"
    if sink or cell.startswith("sky130_sram"):
        return "sinks"
    if cell == "port":
        return "ports"
    if cell.startswith("mux2"):
        return "test mux"
    if cell == "buf_16":
        return "line and tap buffers"
    if cell == "clkbuf_16":
        return "leaf buffers"
    if re.match(r"clkdlybuf4s|dlygate|dlymetal", cell):
        return "delay cells"
    if re.match(r"clkbuf_\d+$", cell):
        return "small clock buffers"
    if cell.startswith("diode"):
        return "antenna diodes"
    return "other cells"


parser = argparse.ArgumentParser()
add_arguments(parser)
parser.add_argument("--shift-sdc", default=str(SHIFT_SDC))
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="ss ff tt")
args = parser.parse_args()

check = Check("clocks", args.report)
functional = args.clocks.split()
sessions = {}
sdcs = {}
try:
    if not args.design:
        raise CheckError("no database from clock tree synthesis or later exists yet")

    # Every session is set up before the first runs, so that a missing
    # SPEF fails the check at once.
    plan = []
    for mode in args.modes.split():
        sdcs[mode] = args.sdc if mode == "func" else args.shift_sdc
        for corner in args.corners.split():
            design, env = timing_env(argparse.Namespace(**dict(vars(args), sdc=sdcs[mode])), corner)
            if env["CHECK_PROPAGATED"] != "1":
                raise CheckError(f"{design} was written before the clock tree, so it has no tree to measure")
            plan.append((mode, corner, env))

    for mode, corner, env in plan:
        log = check.report.parent / "clocks" / f"{mode}_{corner}.log"
        records = openroad("clocks.tcl", log, env)
        if not sessions:
            records = describe(check, design, sdcs[mode], records, args.corners.split())
        else:
            records = [record for record in records if record[0] not in ("clocks", "parasitics")]
        sessions[mode, corner] = records
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Figures by mode and corner
# ======================================================================
def spread(values):
    return max(values) - min(values)


domain_rows = []
crossing_rows = []
port_rows = []
bf_rows = []
class_rows = []
worst_rows = []
over_rows = []
unlimited = {}
for (mode, corner), records in sessions.items():
    label = f"{mode} {CORNERS[corner]}"
    sinks = {}
    arrival = {}
    forwarded = None
    limits = {}
    slews = []
    try:
        for record in records:
            if record[0] == "limit":
                found = LIMIT_LINE.fullmatch(" ".join(record[1:]))
                if not found:
                    raise ValueError
                if "-data_path" in found.group(1):
                    continue
                for clock in found.group(3).split():
                    limits[clock] = min(limits.get(clock, float(found.group(2))), float(found.group(2)))
            elif record[0] == "slew" and len(record) == 6:
                master, pin, slew, clocks, sink = record[1:]
                slews.append((cell_class(master, sink == "1"), master.replace("sky130_fd_sc_hd__", ""), pin,
                              float(slew), [] if clocks == "-" else clocks.split(",")))
            elif record[0] == "sink":
                sinks.setdefault(record[1], []).append(float(record[4]))
                arrival[record[2]] = (record[1], float(record[4]))
            elif record[0] == "forwarded":
                forwarded = (float(record[2]), float(record[3]))
            elif record[0] == "crossing":
                crossing_rows.append([label, record[1], record[2], int(record[3]), float(record[4]), record[5]])
            elif record[0] == "port":
                port_rows.append([label, record[1], record[2]])
            else:
                raise ValueError
    except (ValueError, IndexError):
        check.abort(f"unexpected line 'CHECK {' '.join(record)}' in {label}")
    if not sinks:
        check.abort(f"no clock reaches a register in {label}")

    means = {clock: sum(times) / len(times) for clock, times in sinks.items()}
    for clock, times in sorted(sinks.items()):
        skew = spread(times)
        insertion = max(times)
        domain_rows.append([label, clock, len(times), f"{min(times):.3f}", f"{insertion:.3f}", f"{skew:.3f}"])
        if skew > SKEW:
            check.miss(f"{label}: {clock} skew {skew:.3f} ns over {SKEW} ns")
        if clock in functional and insertion > INSERTION:
            check.miss(f"{label}: {clock} insertion {insertion:.3f} ns over {INSERTION} ns")

    for row in [row for row in port_rows if row[0] == label and len(row) == 3]:
        pin = row[2]
        if pin not in arrival:
            check.abort(f"{label}: port register {pin} is no clock sink")
        clock, time = arrival[pin]
        row += [clock, time - means[clock]]

    if forwarded:
        registers = [arrival[row[2]][1] for row in port_rows if row[0] == label
                     and fnmatch.fnmatch(row[1], "bf_*")]
        bf_rows.append([label, f"{forwarded[0]:.3f}", f"{forwarded[1]:.3f}",
                        f"{sum(registers) / len(registers):.3f}" if registers else "-"])

    # Clock network slew against the SDC's clock-path limit
    if not slews:
        check.abort(f"no clock network pin was reported in {label}")
    for kind, master, pin, slew, clocks in slews:
        for clock in clocks:
            if clock not in limits:
                unlimited.setdefault(mode, set()).add(clock)
    over = []
    unclocked = 0
    by_class = {}
    for kind, master, pin, slew, clocks in slews:
        if not clocks:
            unclocked += 1
            continue
        bound = [limits[clock] for clock in clocks if clock in limits]
        entry = by_class.setdefault(kind, {"masters": set(), "pins": 0, "over": 0, "worst": None})
        entry["masters"].add(master)
        entry["pins"] += 1
        if entry["worst"] is None or slew > entry["worst"][0]:
            entry["worst"] = (slew, pin)
        if bound and slew > min(bound):
            entry["over"] += 1
            over.append((slew, min(bound), kind, master, pin))
    for kind in CLASSES:
        if kind in by_class:
            entry = by_class[kind]
            masters = ", ".join(sorted(entry["masters"])) if kind not in ("sinks", "ports") else "-"
            class_rows.append([label, kind, masters, entry["pins"], entry["over"],
                               f"{entry['worst'][0]:.3f}", entry["worst"][1]])
    over.sort(reverse=True)
    worst_rows += [[label, kind, master, pin, f"{slew:.3f}", f"{bound:.3f}"]
                   for slew, bound, kind, master, pin in over[:SLEW_ROWS]]
    over_rows += [[mode, CORNERS[corner], kind, master, pin, f"{slew:.4f}", f"{bound:.3f}"]
                  for slew, bound, kind, master, pin in over]
    if unclocked:
        check.miss(f"{label}: {unclocked} clock network pins carry no clock, so no slew limit applies to them")
    if over:
        slew, bound, kind, master, pin = over[0]
        check.miss(f"{label}: {len(over)} clock network pins over the clock-path slew limit, "
                   f"worst {pin} ({master}) at {slew:.3f} ns against {bound:.3f} ns")

check.say()
check.say("Register clock arrivals from the clock pin, late, in ns:")
check.table(["mode and corner", "clock", "sinks", "earliest", "insertion", "skew"], domain_rows)

check.say()
if crossing_rows:
    check.say("Worst arrival difference of launch and capture registers at each crossing, in ns:")
    check.table(["mode and corner", "launch", "capture", "paths", "difference", "at"],
                [row[:4] + [f"{row[4]:.3f}", row[5]] for row in crossing_rows])
    for label, launch, capture, _, difference, where in crossing_rows:
        if difference > CROSSING:
            check.miss(f"{label}: {launch} to {capture} arrivals differ by {difference:.3f} ns at {where}")
else:
    check.say("No register-to-register crossing was found.")

check.say()
for mode, clocks in unlimited.items():
    check.miss(f"{mode}: {Path(sdcs[mode]).name} sets no clock-path slew limit (set_max_transition -clock_path) "
               f"on {', '.join(sorted(clocks))}")
check.say("Clock network slew, late, the worst of rise and fall, in ns:")
check.table(["mode and corner", "class", "cells", "pins", "over", "worst", "at"], class_rows)
check.say()
if worst_rows:
    check.say(f"Worst pins over the clock-path limit, at most {SLEW_ROWS} in each mode and corner, in ns:")
    check.table(["mode and corner", "class", "cell", "pin", "slew", "limit"], worst_rows)
    check.say()
slew_table = check.report.with_name(f"{check.report.stem}_slew.csv")
with open(slew_table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "corner", "class", "cell", "pin", "slew_ns", "limit_ns"])
    writer.writerows(over_rows)
check.say(f"table        {slew_table}")
check.say()
if bf_rows:
    check.say("bf_clk latency at its pin, from the clk_root pin, for the beamformer, in ns:")
    check.table(["mode and corner", "early", "late", "bf register mean"], bf_rows)
check.say()
check.finish()
