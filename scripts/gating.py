#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  gating.py    share of flops behind clock gates
# ----------------------------------------------------------------------

import argparse

from check_common import Check, CheckError, design_env, need_file, openroad

LIMIT = 0.90

parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", help="synthesized or placed database, or a netlist")
parser.add_argument("--top", default="teak_ct")
parser.add_argument("--report")
args = parser.parse_args()

check = Check("gating", args.report)
try:
    design = need_file(args.design, "database")
    records = openroad("gating.tcl", check.report.with_suffix(".log"), design_env(design, args.top, corners=""))
except CheckError as error:
    check.abort(error)

# ======================================================================
#  Share by unit
# ======================================================================
units = []
reasons = []
for record in records:
    if record[0] == "unit" and len(record) == 4:
        units.append((record[1], int(record[2]), int(record[3])))
    elif record[0] == "ungated" and len(record) == 3:
        reasons.append((record[1], int(record[2])))
    else:
        check.abort(f"unexpected line 'CHECK {' '.join(record)}'")

total = sum(flops for _, flops, _ in units)
gated = sum(count for _, _, count in units)
check.say(f"design   {design}")
check.say(f"flops    {total}")
check.say(f"gated    {gated}")
check.say()
check.say("Flops behind a clock gate with a live enable, by unit:")
check.table(["unit", "flops", "gated", "share"],
            [[name, flops, count, f"{100 * count / flops:.1f}%"] for name, flops, count in units])
if reasons:
    check.say()
    check.say("Ungated flops by the cell or port that ends their clock path:")
    check.table(["clock source", "flops"], [list(reason) for reason in reasons])
check.say()

if total == 0:
    check.miss("no flops found")
else:
    share = gated / total
    check.say(f"share    {100 * share:.1f}% (limit at least {100 * LIMIT:.0f}%)")
    if share < LIMIT:
        check.miss(f"{100 * share:.1f}% of flops are gated, below {100 * LIMIT:.0f}%")
check.finish()
