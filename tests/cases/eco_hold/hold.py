# ----------------------------------------------------------------------
#  hold.py    clock hold and restore on a routed net
# ----------------------------------------------------------------------

import os
import sys
from pathlib import Path

from openroad import Design, Tech

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parents[2] / "flow"))
import eco_hold  # noqa: E402
import eco_wires  # noqa: E402

platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd" / "lef"
tech = Tech()
tech.readLef(str(platform / "sky130_fd_sc_hd.tlef"))
tech.readLef(str(platform / "sky130_fd_sc_hd_merged.lef"))
design = Design(tech)
design.readDef(str(here / "hold.def"))
block = design.getBlock()

# Held and put back unchanged
net = block.findNet("held")
signature = eco_wires.signature(net)
rects = sorted(item[2:] for item in eco_wires.shapes(net.getWire()) if item[0] == "rect")
pins = eco_hold.pin_names(net)
wire = eco_hold.hold(net)
boxes = [box for swire in net.getSWires() for box in swire.getWires()]
drawn = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes if not box.isVia())
kinds = {box.getWireShapeType() for box in boxes}
print(f"HELD special {net.isSpecial()}, wire {net.getWire() is not None}, boxes as drawn {drawn == rects}, "
      f"shape {' '.join(sorted(kinds))}")
eco_hold.restore(net, wire, pins)
print(f"RESTORED special {net.isSpecial()}, signature {'equal' if eco_wires.signature(net) == signature else 'differ'}")

# A clock_trunk wire kept 0.6 um from others
net = block.findNet("trunk")
wire = eco_hold.hold(net)
boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
         for swire in net.getSWires() for box in swire.getWires() if not box.isVia()]
print(f"TRUNK drawn {' '.join(str(item) for item in eco_wires.shapes(wire))}, held {' '.join(str(box) for box in boxes)}")

# A pin added while held
net = block.findNet("held")
wire = eco_hold.hold(net)
block.findInst("u3").findITerm("X").connect(net)
try:
    eco_hold.restore(net, wire, pins)
    print("REFUSED no")
except ValueError as error:
    print(f"REFUSED {error}")
