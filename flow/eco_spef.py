#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco_spef.py    drops the changed nets from a SPEF file
# ----------------------------------------------------------------------

import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: eco_spef.py SPEF NET_LIST OUTPUT")
source, listing, output = (Path(argument) for argument in sys.argv[1:])
dropped = set(listing.read_text().split()) if listing.exists() else set()

names = {}
kept = skipped = 0
skipping = False
with source.open() as reader, output.open("w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            key = line.split()[1]
            skipping = names.get(key, key) in dropped
            if skipping:
                skipped += 1
            else:
                kept += 1
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if line.startswith("*") and not names.get("done"):
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields and fields[0] in ("*PORTS", "*D_NET"):
                names["done"] = True
        writer.write(line)

print(f"eco_spef: {kept} nets kept, {skipped} changed nets left to the estimate")
if skipped != len(dropped & set(names.values())):
    sys.exit("eco_spef: a changed net was not found in the extraction")
