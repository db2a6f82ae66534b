#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  crossings.py    crossing table of the functional clocks
# ----------------------------------------------------------------------

import argparse
import csv

from check_common import Check, CheckError, openroad
from timing_setup import add_arguments, describe, timing_env

parser = argparse.ArgumentParser()
add_arguments(parser)
parser.add_argument("--csv")
args = parser.parse_args()

check = Check("crossings", args.report)
table = check.report.with_suffix(".csv") if not args.csv else args.csv
try:
    design, env = timing_env(args, "ss ff")
    records = openroad("crossings.tcl", check.report.with_suffix(".log"), env)
    records = describe(check, design, args.sdc, records)
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Table
# ======================================================================
def slack(text):
    return None if text == "none" else float(text)


pairs = []
for record in records:
    if record[0] == "missing" and len(record) == 2:
        check.miss(f"clock {record[1]} is not defined")
    elif record[0] == "pair" and len(record) == 9:
        try:
            pairs.append({
                "launch": record[1], "capture": record[2], "paths": int(record[3]),
                "unconstrained": int(record[4]), "example": record[5],
                "ss_setup": slack(record[6]), "ss_hold": slack(record[7]), "ff_hold": slack(record[8]),
            })
        except ValueError:
            check.abort(f"unparsed line 'CHECK {' '.join(record)}'")
    else:
        check.abort(f"unexpected line 'CHECK {' '.join(record)}'")
if not pairs:
    check.abort("no clock pair was timed")

columns = ["ss_setup", "ss_hold", "ff_hold"]
check.say()
check.say("Paths are counted by endpoint, and slacks are in ns:")
check.table(["launch", "capture", "paths", "unconstrained", "ss setup", "ss hold", "ff hold"],
            [[pair["launch"], pair["capture"], pair["paths"], pair["unconstrained"]]
             + ["-" if pair[column] is None else f"{pair[column]:.3f}" for column in columns] for pair in pairs])
check.say()

with open(table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["launch", "capture", "paths", "unconstrained",
                     "ss_100C_1v60_setup_ns", "ss_100C_1v60_hold_ns", "ff_n40C_1v95_hold_ns"])
    for pair in pairs:
        writer.writerow([pair["launch"], pair["capture"], pair["paths"], pair["unconstrained"]]
                        + ["" if pair[column] is None else f"{pair[column]:.3f}" for column in columns])
check.say(f"table        {table}")

# ======================================================================
#  Verdict
# ======================================================================
for pair in pairs:
    name = f"{pair['launch']} to {pair['capture']}"
    if pair["unconstrained"]:
        check.miss(f"{name}: {pair['unconstrained']} unconstrained endpoints, such as {pair['example']}")
    for column in columns:
        if pair[column] is not None and pair[column] < 0:
            check.miss(f"{name}: {column.replace('_', ' ')} slack {pair[column]:.3f} ns")
check.finish()
