#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  check_reports.py    fails a placement on its report_place logs
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path


def setup_warnings(lines):
    """check_setup warnings with the objects listed under each."""
    warnings = []
    sources = set()
    section = None
    for line in lines:
        marker = re.match(r"REPORT (\S+)", line)
        if marker:
            section = marker.group(1)
        elif section == "check_setup" and line.startswith("Warning"):
            warnings.append((line.strip(), []))
        elif section == "check_setup" and line.startswith(" ") and warnings:
            warnings[-1][1].append(line.strip())
        elif section == "clock_sources" and line.strip():
            sources.add(line.strip())
    # Spare flops have their clock tied low on purpose.
    spare = re.compile(r"spare\d+_\w+/CLK$")
    kept = []
    for text, items in warnings:
        if "unclocked" in text:
            items = [item for item in items if not spare.match(item)]
            if not items:
                continue
        if not items or set(items) - sources:
            kept.append((text, items))
    return kept


def check(path):
    faults = []
    section = None
    seen = set()
    lines = Path(path).read_text().splitlines()
    for text, items in setup_warnings(lines):
        faults.append(f"check_setup: {text} {' '.join(items[:5])}")
    for line in lines:
        marker = re.match(r"REPORT (\S+)", line)
        if marker:
            section = marker.group(1)
            seen.add(section)
            continue
        if section == "sdc" and re.search(r"\bnot found\b|\[ERROR", line):
            faults.append(f"constraint matches nothing: {line.strip()}")
        if re.match(r"(MACRO|SUPPLY) .* FAIL", line):
            faults.append(line.strip())
        if line.startswith(("MACRO", "SUPPLY")):
            seen.add(line.split()[0])
        if re.match(r"(Error|\[ERROR)", line):
            faults.append(f"tool error: {line.strip()}")

    for needed in ("sdc", "check_setup", "end"):
        if needed not in seen:
            faults.append(f"{path}: no {needed} section, the report did not finish")
    return faults, seen


def main(paths):
    faults = []
    seen = set()
    for path in paths:
        found, sections = check(path)
        faults += found
        seen |= sections
    for needed in ("MACRO", "SUPPLY"):
        if needed not in seen:
            faults.append(f"no {needed} lines in any report")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_reports: {len(faults)} faults in {len(paths)} reports")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_reports.py REPORT...")
    sys.exit(main(sys.argv[1:]))
