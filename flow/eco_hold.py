# ----------------------------------------------------------------------
#  eco_hold.py    routed nets held as special nets and restored
# ----------------------------------------------------------------------

import odb

import eco_wires


def pin_names(net):
    return sorted(term.getName() for term in net.getITerms())


def spacing_margin(net, layer, box):
    """How far a wire of the net's non-default rule must be kept beyond
    the layer's own spacing."""
    rule = net.getNonDefaultRule()
    layer_rule = rule.getLayerRule(layer) if rule is not None else None
    if layer_rule is None or min(box[2] - box[0], box[3] - box[1]) < layer_rule.getWidth():
        return 0
    return max(layer_rule.getSpacing() - layer.getSpacing(), 0)


def hold(net):
    """Makes the net special with its shapes and returns its detached wire."""
    net.clearGuides()
    for term in net.getITerms():
        term.clearPrefAccessPoints()
    wire = net.getWire()
    if wire is not None:
        tech = net.getBlock().getTech()
        # The router adds half the width at both ends of a box of shape NONE,
        # which put thousands of false spacing markers against held wires,
        # so the boxes are core wires. It holds special wires to the layer's
        # spacing only, so a clock_trunk wire is drawn wider by its rule's
        # extra spacing (0.3 um on met3 and met4).
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in eco_wires.shapes(wire):
            if item[0] == "rect":
                layer = tech.findLayer(item[1])
                x0, y0, x1, y1 = item[2:]
                margin = spacing_margin(net, layer, item[2:])
                odb.dbSBox.create(swire, layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin, "COREWIRE")
            else:
                odb.dbSBox.create(swire, item[1], item[2], item[3], "COREWIRE")
        wire.detach()
    net.setSpecial()
    return wire


def restore(net, wire, pins):
    """Puts the held net back as it was, if its pins are still the same."""
    if pin_names(net) != pins:
        raise ValueError(f"{net.getName()}: pins changed while held")
    eco_wires.release(net)
    if wire is not None:
        wire.attach(net)
