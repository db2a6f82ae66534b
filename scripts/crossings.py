#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  crossings.py    crossing table of the functional clocks
# ----------------------------------------------------------------------

import argparse
import csv

from check_common import Check, CheckError, openroad
from handoff_tables import rst_table
from timing_setup import add_arguments, describe, timing_env

parser = argparse.ArgumentParser()
add_arguments(parser)
parser.add_argument("--csv")
args = parser.parse_args()

check = Check("crossings", args.report)
table = check.report.with_suffix(".csv") if not args.csv else args.csv
# One session for each corner: with both loaded, a divided or forwarded
# clock takes the slow corner's latency at the fast one too.
sessions = {}
try:
    plan = [(corner, *timing_env(args, corner)) for corner in ("ss", "ff")]
    for corner, design, env in plan:
        log = check.report.with_name(f"{check.report.stem}_{corner}.log")
        records = openroad("crossings.tcl", log, env)
        if not sessions:
            records = describe(check, design, args.sdc, records, ("ss", "ff"))
        else:
            records = [record for record in records if record[0] not in ("clocks", "parasitics")]
        sessions[corner] = records
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Table
# ======================================================================
def slack(text):
    return None if text == "none" else float(text)


found = {}
for corner, records in sessions.items():
    for record in records:
        if record[0] == "missing" and len(record) == 2:
            if corner == "ss":
                check.miss(f"clock {record[1]} is not defined")
        elif record[0] == "pair" and len(record) == 9:
            try:
                found[corner, record[1], record[2]] = {
                    "launch": record[1], "capture": record[2], "paths": int(record[3]),
                    "unconstrained": int(record[4]), "example": record[5],
                    "ss_setup": slack(record[6]), "ss_hold": slack(record[7]), "ff_hold": slack(record[8]),
                }
            except ValueError:
                check.abort(f"unparsed line 'CHECK {' '.join(record)}'")
        else:
            check.abort(f"unexpected line 'CHECK {' '.join(record)}'")

# Paths and the slow corner's slacks come from the ss session, the fast
# corner's hold from the ff session. A pair must appear in both.
pairs = []
for (corner, launch, capture), pair in found.items():
    if corner != "ss":
        continue
    fast = found.get(("ff", launch, capture))
    if fast is None:
        check.abort(f"{launch} to {capture} was not reported at ff")
    pairs.append(dict(pair, ff_hold=fast["ff_hold"]))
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

# The same table for the integration notes
rst = check.report.with_suffix(".rst")
rst.write_text(rst_table(
    ["Launch", "Capture", "Paths", "Unconstrained", "Setup ss (ns)", "Hold ss (ns)", "Hold ff (ns)"],
    [[pair["launch"], pair["capture"], pair["paths"], pair["unconstrained"]]
     + ["-" if pair[column] is None else f"{pair[column]:.3f}" for column in columns] for pair in pairs]))
check.say(f"table        {rst}")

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
