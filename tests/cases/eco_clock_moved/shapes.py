# ----------------------------------------------------------------------
#  shapes.py    wire signatures against shape sets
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
design.readDef(str(here / "shapes.def"))
block = design.getBlock()

joined = block.findNet("joined")
for name in ("reordered", "moved"):
    net = block.findNet(name)
    signature = "equal" if eco_wires.signature(net) == eco_wires.signature(joined) else "differ"
    shapes = "equal" if eco_wires.shape_set(net) == eco_wires.shape_set(joined) else "differ"
    length, vias = eco_wires.measure(eco_wires.shape_set(net))
    print(f"{name}: signatures {signature}, shapes {shapes}, length {length}, vias {vias}")
