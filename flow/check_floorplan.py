# ----------------------------------------------------------------------
#  check_floorplan.py    placement held to floorplan and scan targets
# ----------------------------------------------------------------------
#
# Run under OpenROAD's Python:
#   openroad -python -exit flow/check_floorplan.py PLACED_ODB CONFIG_MK FLOORPLAN_TCL

import re
import sys
from pathlib import Path

import odb

UTILIZATION    = 0.46
UTIL_TOLERANCE = 0.005
ASPECT         = (1.0, 1.5)
DIE_AREA_MAX   = 5861000.0
MACRO_GAP      = 60.0
SIDE_CHANNEL   = 10.0
EDGE_PITCH     = 6.9
EDGE_OFFSET    = 6.6
EDGE_TOLERANCE = 0.05
BF_SPAN        = 1500.0
CLOCK_WINDOW   = 50.0
CHAINS         = 8
SIGNAL_LAYERS  = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS  = {"met4", "met5"}
TREE_ROOTS     = [f"u_clocks/u_gate_{name}/u_cell" for name in ("free", "root", "half", "quarter")]

PIN_EDGES = [
    (r"(clk_root|scan_clk|rst_n|test_mode|scan_en|scan_in|scan_out|in_)", "west"),
    (r"row_", "north"),
    (r"col_", "east"),
    (r"bf_", "south"),
]

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def floorplan_figures(path):
    text = open(path).read()
    figures = {}
    for name in ("cell_area", "macro_area", "utilization"):
        match = re.search(rf"set floorplan_{name}\s+(\S+)", text)
        if not match:
            sys.exit(f"check_floorplan: {path} has no floorplan_{name}")
        figures[name] = float(match.group(1))
    return figures


def check_settings(config):
    if config.get("MIN_ROUTING_LAYER") != "met1" or config.get("MAX_ROUTING_LAYER") != "met4":
        fault(f"signal layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, not met1 to met4")
    for name in ("IO_PLACER_H", "IO_PLACER_V", "MIN_CLK_ROUTING_LAYER"):
        if config.get(name) not in SIGNAL_LAYERS:
            fault(f"{name} = {config.get(name)} is no signal layer")
    if config.get("SYNTH_HIERARCHICAL") != "1":
        fault("SYNTH_HIERARCHICAL is not 1, so the clock-gate wrappers are not kept")


def check_outline(block, figures, microns):
    core = block.getCoreArea()
    die = block.getDieArea()
    width = core.dx() / microns
    height = core.dy() / microns
    die_area = die.dx() * die.dy() / microns ** 2
    start = (figures["cell_area"] + figures["macro_area"]) / (width * height)
    aspect = max(width, height) / min(width, height)
    print(f"outline: core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}, "
          f"starting utilization {100 * start:.2f}%, die {die_area:.0f} um2")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fault(f"aspect ratio {aspect:.3f} outside 1 to 1.5")
    if die_area > DIE_AREA_MAX:
        fault(f"die area {die_area:.0f} um2 is over {DIE_AREA_MAX:.0f} um2")

    # Starting utilization
    # The height is whole rows, rounded down, so the start lies at 46% or
    # just above.
    if start < UTILIZATION:
        fault(f"starting utilization {100 * start:.2f}% is below {100 * UTILIZATION:.0f}%")
    elif start > UTILIZATION + UTIL_TOLERANCE:
        fault(f"starting utilization {100 * start:.2f}% is more than {100 * UTIL_TOLERANCE:.1f} point "
              f"above {100 * UTILIZATION:.0f}%")
    return core


def check_macros(block, core, microns):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            banks[inst.getName()] = inst
    rows = {}
    for group, orient in (("row", "MX"), ("col", "R180")):
        boxes = []
        for index in range(4):
            name = f"u_{group}_bank{index}/u_sram"
            inst = banks.get(name)
            if inst is None:
                fault(f"no bank {name}")
                continue
            if inst.getOrient() != orient:
                fault(f"{name} is {inst.getOrient()}, not {orient}")
            box = inst.getBBox()
            boxes.append((index, box.xMin() / microns, box.yMin() / microns,
                          box.xMax() / microns, box.yMax() / microns))
            edge = (box.yMax() / microns - EDGE_OFFSET) % EDGE_PITCH
            if min(edge, EDGE_PITCH - edge) > EDGE_TOLERANCE:
                fault(f"{name} top edge {box.yMax() / microns:.2f} is not {EDGE_OFFSET} um above a multiple of {EDGE_PITCH} um")
        boxes.sort(key=lambda entry: entry[1])
        if [entry[0] for entry in boxes] != sorted(entry[0] for entry in boxes):
            fault(f"{group} banks are not in index order from west to east")
        for left, right in zip(boxes, boxes[1:]):
            if right[1] - left[3] < MACRO_GAP - 0.01:
                fault(f"{group} banks {left[0]} and {right[0]} are {right[1] - left[3]:.1f} um apart")
        rows[group] = boxes

    if rows.get("row") and rows.get("col"):
        if min(entry[2] for entry in rows["row"]) <= max(entry[4] for entry in rows["col"]):
            fault("row banks do not stand north of the column banks")

    hard = []
    soft = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        rect = (box.xMin() / microns, box.yMin() / microns, box.xMax() / microns, box.yMax() / microns)
        (soft if blockage.isSoft() else hard).append(rect)

    core_x0 = core.xMin() / microns
    core_x1 = core.xMax() / microns
    for group, boxes in rows.items():
        if len(boxes) != 4:
            continue
        west, east = boxes[0], boxes[-1]
        for label, x0, x1, bank in (("west", core_x0, west[1], west), ("east", east[3], core_x1, east)):
            if x1 - x0 < SIDE_CHANNEL:
                fault(f"{group} {label} side channel is {x1 - x0:.1f} um wide")
            covered = any(rect[0] <= x0 + 0.01 and rect[2] >= x1 - 0.01 and rect[1] <= bank[2] + 0.01
                          and rect[3] >= bank[4] - 0.01 for rect in hard)
            if not covered:
                fault(f"{group} {label} side channel has no placement blockage")
        for left, right in zip(boxes, boxes[1:]):
            if not any(rect[0] <= left[3] + 0.01 and rect[2] >= right[1] - 0.01 for rect in soft
                       if rect[1] < left[4] and rect[3] > left[2]):
                fault(f"{group} gap between banks {left[0]} and {right[0]} has no soft blockage")
            # The gap's mouth on the centre band's side is under a hard keep-out
            # that reaches past both bank corners.
            edge = left[2] if group == "row" else left[4]
            if not any(rect[0] < left[3] - 0.01 and rect[2] > right[1] + 0.01
                       and (abs(rect[3] - edge) < 0.01 if group == "row" else abs(rect[1] - edge) < 0.01)
                       for rect in hard):
                fault(f"{group} gap mouth between banks {left[0]} and {right[0]} has no hard keep-out")
    return rows, hard


def check_keepouts(block, hard, microns):
    inside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP":
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / microns
        y = (box.yMin() + box.yMax()) / 2 / microns
        if any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for rect in hard):
            inside += 1
    if inside:
        fault(f"{inside} cells placed inside the hard keep-outs (side channels and gap mouths)")


def check_pins(block, rows, microns):
    die = block.getDieArea()
    x0, y0 = die.xMin() / microns, die.yMin() / microns
    x1, y1 = die.xMax() / microns, die.yMax() / microns
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fault(f"pin {name} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        if box.getTechLayer().getName() not in SIGNAL_LAYERS:
            fault(f"pin {name} on {box.getTechLayer().getName()}")
        cx = (box.xMin() + box.xMax()) / 2 / microns
        cy = (box.yMin() + box.yMax()) / 2 / microns
        side = min((abs(cx - x0), "west"), (abs(x1 - cx), "east"),
                   (abs(cy - y0), "south"), (abs(y1 - cy), "north"))[1]
        wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            fault(f"pin {name} has no planned edge")
        elif side != wanted:
            fault(f"pin {name} on the {side} edge, planned {wanted}")
        sides[side] = sides.get(side, 0) + 1
        if name.startswith("bf_") and abs(cx - (x0 + x1) / 2) > BF_SPAN / 2:
            fault(f"pin {name} at x {cx:.0f} is outside the middle {BF_SPAN:.0f} um of the south edge")
        if name in ("clk_root", "scan_clk") and abs(cy - (y0 + y1) / 2) > CLOCK_WINDOW:
            fault(f"pin {name} at y {cy:.0f} is not at mid-height")
        link = re.match(r"row_\w+\[(\d+)\]", name)
        if link and len(rows.get("row", [])) == 4:
            bit = int(link.group(1))
            index = bit // 16 if "data" in name else bit
            bank = rows["row"][index + 1]
            if not bank[1] - 1 <= cx <= bank[3] + 1:
                fault(f"pin {name} is not above row bank {index + 1}")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


def check_supplies(block, rows, microns):
    layers = set()
    vias = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    bottom = via.getBottomLayer().getName() if via else ""
                    if bottom == "met4":
                        vias.setdefault(net.getName(), []).append(box)
                    continue
                layer = box.getTechLayer().getName()
                if box.getWireShapeType() == "DRCFILL":
                    continue
                if box.getWireShapeType() == "FOLLOWPIN" and layer == "met1":
                    continue
                layers.add(layer)
    if not layers <= SUPPLY_LAYERS:
        fault(f"supply straps on {sorted(layers - SUPPLY_LAYERS)}")
    for group, boxes in rows.items():
        for index, bx0, by0, bx1, by1 in boxes:
            for net in ("vccd1", "vssd1"):
                count = sum(1 for box in vias.get(net, [])
                            if bx0 <= box.xMin() / microns <= bx1 and by0 <= box.yMin() / microns <= by1)
                if count == 0:
                    fault(f"{group} bank {index} ring has no met5 strap on {net}")
    print(f"supplies: straps on {sorted(layers)}")


def clock_tree(net, cache):
    start = net
    for _ in range(16):
        if net is None:
            return None
        if net.getName() in cache:
            return cache[net.getName()]
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getName() in TREE_ROOTS:
            cache[start.getName()] = inst.getName()
            return inst.getName()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def check_scan(block):
    flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        # Spare flops have their clock tied low and stay off the chains.
        if re.match(r"spare\d+_", inst.getName()):
            continue
        if re.match(r"sky130_fd_sc_hd__s(e)?df", master):
            flops[inst.getName()] = inst
        elif re.match(r"sky130_fd_sc_hd__(df|edf|dl[xr])", master):
            plain.append(inst.getName())
    if plain:
        fault(f"{len(plain)} flops without scan, such as {plain[0]}")

    cache = {}
    stitched = set()
    lengths = []
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        trees = set()
        last = None
        length = 0
        while net is not None and length <= len(flops):
            following = [iterm.getInst() for reached in buffered(net) for iterm in reached.getITerms()
                         if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in flops]
            if len(following) != 1:
                break
            last = following[0]
            stitched.add(last.getName())
            trees.add(clock_tree(last.findITerm("CLK").getNet(), cache))
            net = last.findITerm("Q").getNet()
            length += 1
        lengths.append(length)
        if length == 0:
            fault(f"scan_in[{chain}] reaches no scan flop")
            continue
        if len(trees) != 1 or None in trees:
            fault(f"chain {chain} crosses clock trees {sorted(str(tree) for tree in trees)}")
        if last.getName().endswith("/u_stage0"):
            fault(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        out = block.findBTerm(f"scan_out[{chain}]")
        if out is None or out.getNet() is None or \
                out.getNet().getName() not in {reached.getName() for reached in buffered(net)}:
            fault(f"chain {chain} does not end on scan_out[{chain}]")
    missing = len(flops) - len(stitched)
    if missing:
        fault(f"{missing} of {len(flops)} scan flops are on no chain")
    print(f"scan: {len(flops)} scan flops, chains of {lengths}")


def buffered(net, limit=4096):
    """The net and every net that buffers drive from it."""
    # A chain may pass a register whose Q is also a reset or enable net,
    # and the next scan input then hangs deep in its buffer tree.
    reached = [net] if net is not None else []
    for current in reached:
        if len(reached) > limit:
            break
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "A" and re.match(r"sky130_fd_sc_hd__(clk)?buf_", master):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    reached.append(output)
    return reached


def main(placed, config_path, floorplan_path):
    if not Path(placed).is_file():
        sys.exit(f"check_floorplan: no placed database {placed}")
    db = odb.dbDatabase.create()
    odb.read_db(db, placed)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    check_settings(settings(config_path))
    core = check_outline(block, floorplan_figures(floorplan_path), microns)
    rows, hard = check_macros(block, core, microns)
    check_keepouts(block, hard, microns)
    check_pins(block, rows, microns)
    check_supplies(block, rows, microns)
    check_scan(block)

    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit flow/check_floorplan.py PLACED_ODB CONFIG_MK FLOORPLAN_TCL")
    main(*sys.argv[1:])
