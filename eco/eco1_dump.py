# ----------------------------------------------------------------------
#  eco1_dump.py    netlists of two databases written as JSON
# ----------------------------------------------------------------------

import json
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: eco1_dump.py DATABASE OUTPUT.json")


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"eco1_dump: cannot read {path}")
    return database.getChip().getBlock()


block = read_block(sys.argv[1])
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in ("CORE", "BLOCK"):
        continue
    pins = {}
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        net = term.getNet()
        pins[term.getMTerm().getName()] = net.getName() if net else None
    cells[inst.getName()] = [master.getName(), pins]

ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    ports[bterm.getName()] = [bterm.getIoType(), net.getName() if net else None]

with open(sys.argv[2], "w") as file:
    json.dump({"cells": cells, "ports": ports}, file)
print(f"eco1_dump: {len(cells)} cells, {len(ports)} ports from {sys.argv[1]}")
