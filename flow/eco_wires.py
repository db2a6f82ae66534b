# ----------------------------------------------------------------------
#  eco_wires.py    wire shapes, signatures and copies for the ECO
# ----------------------------------------------------------------------

import hashlib

import odb

D = odb.dbWireDecoder
STARTS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)


# ======================================================================
#  Decoding
# ======================================================================
def operations(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            return
        yield opcode, decoder


def rect_of(wire, decoder):
    # The bindings cannot return getRect's four deltas, so they are read
    # from the raw wire data that follows the rectangle's opcode.
    index = decoder.getJunctionId()
    return tuple(wire.getData(index + offset) for offset in range(4))


def signature(net):
    """Hash of a net's wire as layers, vias and points, not database ids."""
    wire = net.getWire()
    if wire is None:
        return "none"
    digest = hashlib.sha1()
    for opcode, decoder in operations(wire):
        if opcode in (D.PATH, D.SHORT, D.VWIRE):
            item = (opcode, decoder.getLayer().getName(), decoder.getWireType())
        elif opcode == D.JUNCTION:
            item = (opcode, decoder.getJunctionValue(), decoder.getWireType())
        elif opcode == D.POINT:
            item = (opcode, *decoder.getPoint())
        elif opcode == D.POINT_EXT:
            item = (opcode, *decoder.getPoint_ext())
        elif opcode == D.VIA:
            item = (opcode, decoder.getVia().getName())
        elif opcode == D.TECH_VIA:
            item = (opcode, decoder.getTechVia().getName())
        elif opcode == D.RECT:
            item = (opcode, *rect_of(wire, decoder))
        elif opcode == D.ITERM:
            term = decoder.getITerm()
            item = (opcode, term.getInst().getName(), term.getMTerm().getName())
        elif opcode == D.BTERM:
            item = (opcode, decoder.getBTerm().getName())
        else:
            item = (opcode,)
        digest.update(repr(item).encode())
    return digest.hexdigest()


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None]


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer.getName() == bottom.getName() else bottom


def shapes(wire):
    """The wire as ("rect", layer, box) and ("via", via, x, y, boxes) items."""
    items = []
    junctions = {}
    layer = None
    width = 0
    point = None
    extension = None
    for opcode, decoder in operations(wire):
        if opcode in STARTS:
            if opcode == D.PATH:
                layer = decoder.getLayer()
                point = None
            else:
                junction = junctions[decoder.getJunctionValue()]
                layer = decoder.getLayer() if opcode != D.JUNCTION else junction[0]
                point = junction[1]
                extension = None
            width = layer.getWidth()
            continue
        if opcode == D.RULE:
            rule = decoder.getRule()
            if rule is not None:
                width = rule.getWidth()
            continue
        if opcode in (D.POINT, D.POINT_EXT):
            if opcode == D.POINT:
                x, y = decoder.getPoint()
                end = width // 2
            else:
                x, y, end = decoder.getPoint_ext()
            if point is not None and (x, y) != point:
                start = width // 2 if extension is None else extension
                x0, y0 = point
                half = width // 2
                if y0 == y:
                    low, high = (x0, x) if x0 < x else (x, x0)
                    first, last = (start, end) if x0 < x else (end, start)
                    box = (low - first, y - half, high + last, y + half)
                else:
                    low, high = (y0, y) if y0 < y else (y, y0)
                    first, last = (start, end) if y0 < y else (end, start)
                    box = (x - half, low - first, x + half, high + last)
                items.append(("rect", layer.getName(), *box))
            point = (x, y)
            extension = end if opcode == D.POINT_EXT else None
            junctions[decoder.getJunctionId()] = (layer, point)
            continue
        if opcode in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if opcode == D.VIA else decoder.getTechVia()
            x, y = point
            items.append(("via", via, x, y, via_boxes(via, x, y)))
            layer = other_layer(via, layer)
            width = layer.getWidth()
            extension = None
            junctions[decoder.getJunctionId()] = (layer, point)
            continue
        if opcode == D.RECT:
            dx0, dy0, dx1, dy1 = rect_of(wire, decoder)
            x, y = point
            items.append(("rect", layer.getName(), x + dx0, y + dy0, x + dx1, y + dy1))
    return items


def merged(rects):
    """Collinear rectangles of one width on one layer joined into one."""
    runs = {}
    for layer, x0, y0, x1, y1 in rects:
        if x1 - x0 >= y1 - y0:
            runs.setdefault((layer, "h", y0, y1), []).append((x0, x1))
        else:
            runs.setdefault((layer, "v", x0, x1), []).append((y0, y1))
    joined = []
    for (layer, direction, low, high), spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for first, last in spans[1:] + [(None, None)]:
            if first is not None and first <= end:
                end = max(end, last)
                continue
            joined.append((layer, start, low, end, high) if direction == "h" else (layer, low, start, high, end))
            start, end = first, last
    return joined


def shape_set(net):
    """The wire as an unordered set of ("rect", layer, box) and ("via", via,
    x, y) items, so that two encodings of the same metal compare equal."""
    wire = net.getWire()
    if wire is None:
        return frozenset()
    items = shapes(wire)
    rects = merged([item[1:] for item in items if item[0] == "rect"])
    return frozenset([("rect", *rect) for rect in rects]
                     + [("via", item[1].getName(), item[2], item[3]) for item in items if item[0] == "via"])


def measure(shape_items):
    """Centre-line length in database units and via count of a shape set."""
    length = sum(max(item[4] - item[2], item[5] - item[3]) - min(item[4] - item[2], item[5] - item[3])
                 for item in shape_items if item[0] == "rect")
    return length, sum(1 for item in shape_items if item[0] == "via")


def item_box(item):
    if item[0] == "rect":
        return item[2:]
    return (item[2], item[3], item[2], item[3])


# ======================================================================
#  Connectivity
# ======================================================================
def pin_boxes(net):
    """One list of (layer, box) for each pin of the net."""
    pins = []
    for term in net.getITerms():
        boxes = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for layer, rect in term.getGeometries() if layer is not None]
        pins.append((f"{term.getInst().getName()}/{term.getMTerm().getName()}", boxes))
    for term in net.getBTerms():
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append((term.getName(), boxes))
    return pins


def open_pins(net):
    """Pins that the net's wire does not join to its first pin."""
    pins = [pin for pin in pin_boxes(net) if pin[1]]
    if len(pins) < 2:
        return []
    wire = net.getWire()
    if wire is None:
        return [name for name, _ in pins[1:]]

    groups = [boxes for _, boxes in pins]
    for item in shapes(wire):
        groups.append([item[1:]] if item[0] == "rect" else item[4])

    parent = list(range(len(groups)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = {}
    for node, boxes in enumerate(groups):
        for layer, x0, y0, x1, y1 in boxes:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1, node))
    for boxes in by_layer.values():
        boxes.sort()
        active = []
        for x0, y0, x1, y1, node in boxes:
            active = [other for other in active if other[2] >= x0]
            for ox0, oy0, ox1, oy1, other in active:
                if oy0 <= y1 and y0 <= oy1:
                    parent[find(node)] = find(other)
            active.append((x0, y0, x1, y1, node))

    root = find(0)
    return [pins[index][0] for index in range(1, len(pins)) if find(index) != root]


# ======================================================================
#  Special wires
# ======================================================================
def unroute(net):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)


def release(net):
    """Turns a held special net back into an unrouted signal net."""
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()


def make_special(net):
    """Turns a routed net into a special net with the same shapes."""
    wire = net.getWire()
    if wire is not None:
        tech = net.getBlock().getTech()
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in shapes(wire):
            if item[0] == "rect":
                _, layer, x0, y0, x1, y1 = item
                odb.dbSBox.create(swire, tech.findLayer(layer), x0, y0, x1, y1, "NONE")
            else:
                odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
        odb.dbWire.destroy(wire)
    net.setSpecial()


# ======================================================================
#  Copy between databases
# ======================================================================
def target_via(via, block):
    """The block via of the same name, made from the source boxes if new."""
    found = block.findVia(via.getName())
    if found is not None:
        return found
    tech = block.getTech()
    copy = odb.dbVia.create(block, via.getName())
    for box in via.getBoxes():
        odb.dbBox.create(copy, tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def copy_wire(source, target):
    """Writes the wire of net source into net target of another database."""
    block = target.getBlock()
    tech = block.getTech()
    old = target.getWire()
    if old is not None:
        odb.dbWire.destroy(old)
    wire = source.getWire()
    if wire is None:
        return
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    junctions = {}
    for opcode, decoder in operations(wire):
        if opcode == D.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == D.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.POINT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
        elif opcode == D.POINT_EXT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == D.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia(), block))
        elif opcode == D.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == D.RECT:
            encoder.addRect(*rect_of(wire, decoder))
        elif opcode == D.ITERM:
            term = decoder.getITerm()
            encoder.addITerm(block.findInst(term.getInst().getName()).findITerm(term.getMTerm().getName()))
        elif opcode == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == D.RULE:
            raise ValueError(f"{source.getName()}: a non-default rule on a rerouted net")
    encoder.end()
