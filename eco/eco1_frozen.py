# ----------------------------------------------------------------------
#  eco1_frozen.py    frozen except list from the ECO plan
# ----------------------------------------------------------------------

import argparse
import difflib
import json
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the released layout that sign-off compares with")
parser.add_argument("--plan", required=True, help="plan.json of eco/eco1_match.py")
parser.add_argument("--swept", required=True, help="eco1_swept.txt of eco/eco1_patch.py")
parser.add_argument("--out", required=True)
parser.add_argument("--committed", help="the committed list, which must equal the one written")
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.start) is None:
    sys.exit(f"eco1_frozen: cannot read {args.start}")
block = database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


# Sign-off leaves out cells with no output and fewer than two inputs
# (fill, taps, decaps, diodes) and cells with nothing connected.
def judged(inst):
    terms = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    outputs = [term for term in terms if term.getIoType() in ("OUTPUT", "INOUT")]
    if not outputs and len(terms) < 2:
        return False
    return any(term.getNet() is not None for term in terms)


# ======================================================================
#  Removed cells and new registers
# ======================================================================
# The patch removes only the gates that lost their last load when the
# changed register inputs were rewired, and adds only the registers of
# the RTL change. Every other released cell keeps its master's place and
# every clock cell and sink its clock, so nothing else is listed.
swept = [line.strip() for line in Path(args.swept).read_text().splitlines() if line.strip()]
removed = []
for name in swept:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco1_frozen: swept cell {name} is not in {args.start}")
    if judged(inst):
        removed.append(name)

plan = json.loads(Path(args.plan).read_text())
added = [flop["name"] for flop in plan["flops"]]
for name in added:
    if block.findInst(name) is not None:
        sys.exit(f"eco1_frozen: new register {name} is already in {args.start}")

lines = ["# Written by eco/eco1_frozen.py (make eco1-frozen) from the ECO plan:",
         "# the released gates that the patch removes and the registers that it",
         "# adds. make eco1 fails if the plan of a rebuilt release differs.",
         "[frozen]",
         "except = ["]
lines += [f"    {json.dumps(plain(name))}," for name in sorted(removed) + sorted(added)]
lines.append("]")
text = "\n".join(lines) + "\n"
Path(args.out).write_text(text)
print(f"eco1_frozen: {len(removed) + len(added)} names to {args.out}: {len(removed)} removed gates "
      f"({len(swept) - len(removed)} diodes and other unjudged cells left out), {len(added)} new registers")

if args.committed:
    committed = Path(args.committed).read_text()
    if committed != text:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                   args.committed, args.out))
        sys.exit(f"eco1_frozen: the plan's list differs from {args.committed}")
    print(f"eco1_frozen: equal to {args.committed}")
