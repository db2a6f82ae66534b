# ----------------------------------------------------------------------
#  eco1_patch.py    patch logic copied into the routed database
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--frozen", required=True, help="netlist of the released synthesis (eco1_dump.py)")
parser.add_argument("--work", required=True, help="the ECO folder that flow/eco.tcl reads")
parser.add_argument("--out", required=True)
args = parser.parse_args()

BUFFER = re.compile(r"__(clk)?buf_\d+$|__dlygate|__dlymetal|__clkdlybuf")
SEQUENTIAL = re.compile(r"__(s|e|se)?df|__s?dl(clkp|x|rt)")
work = Path(args.work)


def fail(text):
    sys.exit(f"eco1_patch: {text}")


tech = Tech()
design = Design(tech)
design.readDb(args.routed)
block = design.getBlock()
database = block.getDataBase()
plan = json.loads(Path(args.plan).read_text())
frozen_cells = set(json.loads(Path(args.frozen).read_text())["cells"])

# ======================================================================
#  Input state
# ======================================================================
# flow/eco.tcl judges new, resized and moved cells and changed nets
# against these lines, in the format that the repair stage writes.
design.evalTclString(f"""
set state {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    lappend state [list inst [$inst getName] [[$inst getMaster] getName] {{*}}[$inst getLocation] [$inst getOrient]]
}}
foreach net [[ord::get_db_block] getNets] {{
    if {{[$net isSpecial]}} continue
    set pins [lsort [lmap term [$net getITerms] {{ concat [[$term getInst] getName] [[$term getMTerm] getName] }}]]
    lappend state [list net [$net getName] $pins]
}}
set file [open {work / "input_state.txt"} w]
puts $file [join $state \\n]
close $file
""")

# The clock network as the repair stage finds it: every net from the
# clock ports through buffers, inverters, gates and muxes to the pins.
CLOCK_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp|dlclkp|mux2)_")
clock_nets = []
seen = set()
for port in ("clk_root", "scan_clk"):
    queue = [block.findBTerm(port).getNet()]
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        clock_nets.append(net)
        for term in net.getITerms():
            inst = term.getInst()
            if term.isOutputSignal() or inst.getMaster().isBlock() or not CLOCK_CELL.search(inst.getMaster().getName()):
                continue
            queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]

# ======================================================================
#  Net and pin lookups
# ======================================================================
def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()
            and "__diode" not in term.getInst().getMaster().getName()]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def output_net(inst, pin):
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getName()} has no pin {pin}")
    if term.getNet() is None:
        net = odb.dbNet.create(block, f"eco1_net_{len(created_nets)}")
        created_nets.append(net)
        term.connect(net)
    return term.getNet()


created_nets = []
created_cells = []
ties = {}


def resolve(reference):
    kind = reference[0]
    if kind == "port":
        bterm = block.findBTerm(reference[1])
        if bterm is None or bterm.getNet() is None:
            fail(f"port {reference[1]} is not in the routed database")
        return bterm.getNet()
    if kind == "tie":
        pin = reference[1]
        if pin not in ties:
            master = database.findMaster("sky130_fd_sc_hd__conb_1")
            tie = odb.dbInst.create(block, master, f"eco1_tie_{pin.lower()}")
            created_cells.append(tie)
            ties[pin] = output_net(tie, pin)
        return ties[pin]
    inst = block.findInst(reference[1])
    if inst is None:
        fail(f"cell {reference[1]} is not in the routed database")
    return output_net(inst, reference[2])


def master_of(name):
    master = database.findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


# ======================================================================
#  Copied gates and new registers
# ======================================================================
for cell in plan["cells"]:
    created_cells.append(odb.dbInst.create(block, master_of(cell["master"]), cell["name"]))
flops = []
for flop in plan["flops"]:
    if block.findInst(flop["name"]) is not None:
        fail(f"register {flop['name']} is already in the routed database")
    inst = odb.dbInst.create(block, master_of(flop["master"]), flop["name"])
    created_cells.append(inst)
    flops.append(inst)

for cell in plan["cells"] + plan["flops"]:
    inst = block.findInst(cell["name"])
    for pin, reference in cell["inputs"].items():
        inst.findITerm(pin).connect(resolve(reference))
    output_net(inst, cell["output"])

# ======================================================================
#  Changed register inputs
# ======================================================================
# A changed input takes its new net ahead of any buffer that the flow put
# in front of it alone, so that hold buffers stay on the path.
orphans = []
for name, pin, reference in plan["rewire"]:
    inst = block.findInst(name)
    if inst is None:
        fail(f"register {name} is not in the routed database")
    term = inst.findITerm(pin)
    while term.getNet() is not None:
        source = driver(term.getNet())
        if source is None or len(loads(term.getNet())) != 1 or term.getNet().getBTerms():
            break
        buffer = source.getInst()
        if not BUFFER.search(buffer.getMaster().getName()) or buffer.getName() in frozen_cells:
            break
        term = buffer.findITerm("A")
    net = resolve(reference)
    if term.getNet() is not None:
        orphans.append(term.getNet().getName())
        term.disconnect()
    term.connect(net)

# ======================================================================
#  Placement beside the connected pins
# ======================================================================
# Each new cell starts at the mean of the centres of its nets, each centre
# the centroid of that net's other placed pins, in rounds, so that cells
# joined only to other new cells follow them. A net with more than
# WIDE_NET other pins, such as a tick or a synchronized reset spread
# across the die, counts only when the cell has no narrower net, because
# its centre says nothing of where the cell's path runs. Counted pin by
# pin, half_tick and rst_half put a gate of u_credit_deadline's silent
# count 1.3 mm west of both its input and its loads, and the path through
# it missed setup by 0.901 ns at ss after the first repair (rx64-r19).
# The legalizer of flow/eco.tcl then seats them.
WIDE_NET = 8
new_names = {inst.getName() for inst in created_cells}
places = {}
for _ in range(12):
    for inst in created_cells:
        narrow = []
        wide = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) > 40:
                continue
            points = []
            others = 0
            for other in net.getITerms():
                name = other.getInst().getName()
                if other.getInst() == inst:
                    continue
                others += 1
                if name in new_names:
                    if name in places:
                        points.append(places[name])
                elif other.getInst().isPlaced():
                    points.append(centre(other.getInst()))
            for bterm in net.getBTerms():
                others += 1
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            if points:
                middle = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
                (wide if others > WIDE_NET else narrow).append(middle)
        centres = narrow or wide
        if centres:
            places[inst.getName()] = (sum(x for x, _ in centres) // len(centres),
                                      sum(y for _, y in centres) // len(centres))
unplaced = [inst.getName() for inst in created_cells if inst.getName() not in places]
if unplaced:
    fail(f"no placed neighbour for {unplaced[:10]}")

# A cone's gates share their centroid, and 769 of them piled up that way
# overflowed global routing beside the bank writers. At most four new
# cells are therefore given to each 10 um bin, taking the nearest free bin.
BIN = 10 * block.getDbUnitsPerMicron()
occupancy = {}
for name in sorted(places, key=lambda item: places[item]):
    x, y = places[name]
    home = (x // BIN, y // BIN)
    for ring in range(64):
        free = [(home[0] + dx, home[1] + dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                if max(abs(dx), abs(dy)) == ring and occupancy.get((home[0] + dx, home[1] + dy), 0) < 4]
        if free:
            spot = min(free, key=lambda bin: abs(bin[0] - home[0]) + abs(bin[1] - home[1]))
            break
    occupancy[spot] = occupancy.get(spot, 0) + 1
    if spot != home:
        places[name] = (spot[0] * BIN + BIN // 2, spot[1] * BIN + BIN // 2)
for inst in created_cells:
    x, y = places[inst.getName()]
    master = inst.getMaster()
    inst.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
    inst.setPlacementStatus("PLACED")

# ======================================================================
#  Clock and scan chain of the new registers
# ======================================================================
# A new register takes the clock net of the nearest frozen register on
# the same clock gate, and joins that register's chain right after it.
def scan_successor(flop):
    queue = [flop.findITerm("Q").getNet()]
    seen_nets = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return net, bterm
        for term in loads(net):
            master = term.getInst().getMaster().getName()
            if term.getMTerm().getName() == "SCD":
                return net, term
            if BUFFER.search(master) or "__inv_" in master or "__clkinv_" in master:
                queue.append(driver_output(term.getInst()))
    return None, None


def driver_output(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


clock_changed = set()
stitched = []
for inst, flop in zip(flops, plan["flops"]):
    x, y = centre(inst)
    peers = [block.findInst(name) for name in flop["clock_peers"]]
    peers = [peer for peer in peers if peer is not None and peer.findITerm("SCD") is not None]
    if not peers:
        fail(f"no scan register shares the clock of {inst.getName()}")
    peer = min(peers, key=lambda other: abs(centre(other)[0] - x) + abs(centre(other)[1] - y))
    clock = peer.findITerm("CLK").getNet()
    inst.findITerm("CLK").connect(clock)
    clock_changed.add(clock.getName())
    inst.findITerm("SCE").connect(peer.findITerm("SCE").getNet())

    net, successor = scan_successor(peer)
    if successor is None:
        fail(f"the scan chain after {peer.getName()} does not reach a scan input or scan_out")
    inst.findITerm("SCD").connect(net)
    output = inst.findITerm("Q").getNet()
    successor.disconnect()
    successor.connect(output)
    stitched.append(f"{peer.getName()} -> {inst.getName()}")

# ======================================================================
#  Dead gates
# ======================================================================
# Gates whose outputs lost their last load go, back along their inputs,
# with the diodes on their nets. Registers, macros and do-not-touch cells
# stay.
swept = []
queue = list(orphans)
while queue:
    net = block.findNet(queue.pop())
    if net is None or loads(net) or net.getBTerms():
        continue
    source = driver(net)
    if source is not None:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or SEQUENTIAL.search(master) or inst.isDoNotTouch():
            continue
        if any(term.isOutputSignal() and term.getNet() is not None and term.getNet() != net and
               (loads(term.getNet()) or term.getNet().getBTerms()) for term in inst.getITerms()):
            continue
        inputs = [term.getNet().getName() for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        swept.append(inst.getName())
        odb.dbInst.destroy(inst)
        queue += inputs
    for term in list(net.getITerms()):
        diode = term.getInst()
        if "__diode" in diode.getMaster().getName():
            swept.append(diode.getName())
            odb.dbInst.destroy(diode)
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)

# ======================================================================
#  Files for the ECO stage
# ======================================================================
held = [net.getName() for net in clock_nets if net.getName() not in clock_changed]
(work / "clock_nets.txt").write_text("\n".join(held) + "\n")
(work / "clock_nets_eco1.txt").write_text("\n".join(sorted(clock_changed)) + "\n")
(work / "untapped.txt").write_text("\n")
(work / "eco1_stitch.txt").write_text("\n".join(stitched) + "\n")
(work / "eco1_swept.txt").write_text("".join(f"{name}\n" for name in sorted(swept)))
design.writeDb(args.out)

print(f"eco1_patch: {len(plan['cells'])} gates and {len(flops)} registers added, "
      f"{len(plan['rewire'])} register inputs rewired, {len(swept)} dead cells swept")
print(f"eco1_patch: {len(clock_changed)} clock nets gain sinks and are routed again: {' '.join(sorted(clock_changed))}")
for line in stitched:
    print(f"    chain {line}")
