#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco_gate.py    ECO result: routed whole, remaining misses listed
# ----------------------------------------------------------------------

import json
import sys
from pathlib import Path

REQUIRED = ("parasitics", "routing")
LISTED   = ("electrical", "slack")

if len(sys.argv) != 2:
    sys.exit("usage: eco_gate.py REPORT_JSON")
path = Path(sys.argv[1])
try:
    checks = json.loads(path.read_text())["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco gate: no sign-off report at {path} ({error})")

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
    elif status not in ("pass", "fail"):
        failed.append(f"{name} is {status}")

if failed:
    sys.exit("eco gate: " + "; ".join(failed))
print("eco gate: the repaired layout is routed whole")
