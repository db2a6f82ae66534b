#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco_gate.py    ECO result: routed whole, no new antenna violation
# ----------------------------------------------------------------------

import json
import re
import sys
from pathlib import Path

REQUIRED = ("parasitics", "routing")
# Sign-off marks a known miss as open, which is listed like a failure.
RESULTS  = ("pass", "fail", "open")
LISTED   = ("electrical", "slack")
ANTENNA  = re.compile(r"(\S+) on (?:li1|met\d) at ")


def load(path):
    try:
        return json.loads(Path(path).read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco gate: no sign-off report at {path} ({error})")


def antenna_nets(check):
    nets = set()
    count = 0
    for item in check.get("items", []):
        if item.get("status") == "pass":
            continue
        text = item.get("text", "")
        found = re.match(r"(\d+) nets? break", text)
        if not found:
            sys.exit(f"eco gate: unparsed antenna line: {text}")
        count += int(found.group(1))
        nets.update(ANTENNA.findall(text))
    return count, nets


if len(sys.argv) != 3:
    sys.exit("usage: eco_gate.py ECO_REPORT_JSON INPUT_REPORT_JSON")
checks = load(sys.argv[1])
inputs = load(sys.argv[2])

failed = []
for name in REQUIRED + LISTED:
    check = checks.get(name)
    if check is None:
        failed.append(f"{name} did not run")
        continue
    status = check.get("status")
    print(f"{name:12s} {status}")
    for item in check.get("items", []):
        if item.get("status") != "pass":
            print(f"    {item.get('status')}  {item.get('name')}: {item.get('text')}")
    if name in REQUIRED and status != "pass":
        failed.append(f"{name} is {status}")
    elif status not in RESULTS:
        failed.append(f"{name} is {status}")

# The input's own antenna violations may stand, no others.
if "antenna" not in checks or "antenna" not in inputs:
    failed.append("antenna did not run on both layouts")
else:
    for report, check in (("input", inputs["antenna"]), ("result", checks["antenna"])):
        if check.get("status") not in RESULTS:
            failed.append(f"antenna of the {report} is {check.get('status')}")
    count_before, nets_before = antenna_nets(inputs["antenna"])
    count_after, nets_after = antenna_nets(checks["antenna"])
    print(f"{'antenna':12s} {count_before} nets before, {count_after} after")
    new = sorted(nets_after - nets_before)
    if new or count_after > count_before:
        failed.append(f"new antenna violations ({count_after} against {count_before}): {' '.join(new[:10])}")

if failed:
    sys.exit("eco gate: " + "; ".join(failed))
print("eco gate: the repaired layout is routed whole, with no new antenna violation")
