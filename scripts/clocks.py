#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  clocks.py    clock skew, insertion and arrival match
# ----------------------------------------------------------------------

import argparse
import fnmatch

from check_common import Check, CheckError, CORNERS, openroad
from timing_setup import SHIFT_SDC, add_arguments, describe, timing_env

SKEW       = 0.6
INSERTION  = 3.5
CROSSING   = 0.6
PORT       = 0.5

# The bf outputs are timed against the bf_clk pin, so their registers are
# held to that pin and not to their clock's mean.
PIN_TIMED  = ["bf_*"]

parser = argparse.ArgumentParser()
add_arguments(parser)
parser.add_argument("--shift-sdc", default=str(SHIFT_SDC))
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="ss ff tt")
args = parser.parse_args()

check = Check("clocks", args.report)
functional = args.clocks.split()
sessions = {}
try:
    if not args.design:
        raise CheckError("no database from clock tree synthesis or later exists yet")
    for mode in args.modes.split():
        args.sdc = args.sdc if mode == "func" else args.shift_sdc
        for corner in args.corners.split():
            design, env = timing_env(args, corner)
            if env["CHECK_PROPAGATED"] != "1":
                raise CheckError(f"{design} was written before the clock tree, so it has no tree to measure")
            log = check.report.parent / "clocks" / f"{mode}_{corner}.log"
            records = openroad("clocks.tcl", log, env)
            if not sessions:
                records = describe(check, design, args.sdc, records)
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
for (mode, corner), records in sessions.items():
    label = f"{mode} {CORNERS[corner]}"
    sinks = {}
    arrival = {}
    forwarded = None
    try:
        for record in records:
            if record[0] == "sink":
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
check.say("Worst port register offset from its clock's mean arrival, in ns:")
worst = {}
beyond = {}
for label, port, pin, clock, offset in port_rows:
    if any(fnmatch.fnmatch(port, pattern) for pattern in PIN_TIMED):
        continue
    if label not in worst or abs(offset) > abs(worst[label][4]):
        worst[label] = [label, port, pin, clock, offset]
    if abs(offset) > PORT:
        beyond.setdefault(label, set()).add(pin)
check.table(["mode and corner", "port", "register", "clock", "offset"],
            [row[:4] + [f"{row[4]:+.3f}"] for row in worst.values()])
for label, pins in beyond.items():
    _, port, pin, clock, offset = worst[label]
    check.miss(f"{label}: {len(pins)} port registers are more than {PORT} ns from their clock's mean, "
               f"worst {pin} ({port}) at {offset:+.3f} ns")

check.say()
if bf_rows:
    check.say("bf_clk latency at its pin, from the clk_root pin, for the beamformer, in ns:")
    check.table(["mode and corner", "early", "late", "bf register mean"], bf_rows)
check.say()
check.finish()
