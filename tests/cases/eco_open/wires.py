# ----------------------------------------------------------------------
#  wires.py    open-pin and signature checks on a planted gap
# ----------------------------------------------------------------------

import os
import sys
from pathlib import Path

from openroad import Design, Tech

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parents[2] / "flow"))
import eco_wires  # noqa: E402

platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd" / "lef"
tech = Tech()
tech.readLef(str(platform / "sky130_fd_sc_hd.tlef"))
tech.readLef(str(platform / "sky130_fd_sc_hd_merged.lef"))
design = Design(tech)
design.readDef(str(here / "wires.def"))
block = design.getBlock()

for name in ("joined", "broken"):
    net = block.findNet(name)
    print(f"OPEN {name}: {' '.join(eco_wires.open_pins(net)) or '-'}")
joined, broken = (eco_wires.signature(block.findNet(name)) for name in ("joined", "broken"))
print(f"SIGNATURES {'differ' if joined != broken else 'equal'}")
