#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  trim_gate.py    clock trim result against its input, by sign-off
# ----------------------------------------------------------------------
# Sign-off's routing, parasitics, antenna, electrical and slack checks on
# the trimmed result must pass, or be no worse than on the trim's input
# (a miss listed open on the input may stay open). A check that did not
# run, or a status that is not known, fails the gate.

import json
import sys
from pathlib import Path

CHECKS = ("parasitics", "routing", "antenna", "electrical", "slack")
REQUIRED = ("parasitics", "routing")
KNOWN = ("pass", "open", "fail")


def load(path):
    try:
        return json.loads(Path(path).read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"trim gate: no sign-off report at {path} ({error})")


if len(sys.argv) != 3:
    sys.exit("usage: trim_gate.py RESULT_REPORT_JSON INPUT_REPORT_JSON")
result, given = load(sys.argv[1]), load(sys.argv[2])

failed = []
for name in CHECKS:
    after = result.get(name, {}).get("status")
    before = given.get(name, {}).get("status")
    print(f"{name:12s} {after} (input {before})")
    for item in result.get(name, {}).get("items", []):
        if item.get("status") != "pass":
            print(f"    {item.get('status')}  {item.get('name')}: {item.get('text')}")
    if after is None:
        failed.append(f"{name} did not run")
    elif after not in KNOWN or before not in KNOWN:
        failed.append(f"{name} is {after}, input {before}: unknown status")
    elif after == "pass":
        continue
    elif name in REQUIRED:
        failed.append(f"{name} is {after}")
    elif KNOWN.index(after) > KNOWN.index(before):
        failed.append(f"{name} is {after}, was {before}")

if failed:
    sys.exit("trim gate: FAIL, " + "; ".join(failed))
print("trim gate: the trimmed result keeps sign-off's results")
