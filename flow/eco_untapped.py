#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco_untapped.py    untapped cells named by sign-off's placement check
# ----------------------------------------------------------------------

import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: eco_untapped.py REPORT_JSON OUTPUT")
try:
    checks = json.loads(Path(sys.argv[1]).read_text())["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco_untapped: no sign-off report at {sys.argv[1]} ({error})")

placement = checks.get("placement")
if placement is None or not placement.get("items"):
    sys.exit("eco_untapped: the sign-off report has no placement check")
taps = [item for item in placement["items"] if item.get("name") == "taps"]
if len(taps) != 1:
    sys.exit("eco_untapped: the placement check has no taps item")

text = taps[0].get("text", "") if taps[0].get("status") != "pass" else ""
Path(sys.argv[2]).write_text(text + "\n")
print(f"eco_untapped: {text or 'every cell has a tap'}")
