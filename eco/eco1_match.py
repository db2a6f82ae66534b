#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  eco1_match.py    functional patch from frozen to patched netlist
# ----------------------------------------------------------------------

import argparse
import itertools
import json
import random
import re
import sys
from collections import Counter

from pysat.solvers import Cadical153

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="netlist of the released synthesis (eco1_dump.py)")
parser.add_argument("--patched", required=True, help="netlist synthesised from the patched RTL")
parser.add_argument("--routed", help="cells of the routed database")
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--plan")
parser.add_argument("--released", help="with --check: the released synthesis, for registers the flow removed")
parser.add_argument("--check", action="store_true",
                    help="prove every register input of --frozen equal to --patched, and plan nothing")
args = parser.parse_args()

WIDTH = 4096
SEQUENTIAL = re.compile(r"__(s|e|se)?df|__s?dl(clkp|x|rt)")
BUFFER = re.compile(r"__(clk)?buf_\d+$|__dlygate|__dlymetal|__clkdlybuf")
SCAN_TWIN = {"sky130_fd_sc_hd__dfxtp_1": "sky130_fd_sc_hd__sdfxtp_1",
             "sky130_fd_sc_hd__edfxtp_1": "sky130_fd_sc_hd__sedfxtp_1"}


def fail(text):
    sys.exit(f"eco1_match: {text}")


# ======================================================================
#  Liberty functions
# ======================================================================
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|+^*()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", [node, conjunction()])
        return node

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if position != len(tokens):
        fail(f"cannot parse function {text}")
    return node


functions = {}
directions = {}
for path in args.liberty:
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions.setdefault(cell, {}).setdefault(pin, match.group(1))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and directions.get(cell, {}).get(pin) == "output":
                functions.setdefault(cell, {})[pin] = parse_expression(match.group(1))


def is_output(master, pin):
    return directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin)) == "output"


# ======================================================================
#  Netlists
# ======================================================================
class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if net is not None and is_output(master, pin):
                    self.driver[net] = ("cell", name, pin)
        for name, (kind, net) in self.ports.items():
            if net is not None and kind == "INPUT":
                self.driver[net] = ("port", name, None)
        self.keys = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master not in functions or SEQUENTIAL.search(master):
            return "sequential"
        if "__conb_" in master:
            return "tie"
        if BUFFER.search(master):
            return "buffer"
        return "gate"

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not is_output(master, pin)}

    # A net's key names its function by structure: the cell types and the
    # keys of their inputs down to registers, ports and ties. Buffers and
    # drive strength are left out.
    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.keys[current] = ("undriven", current)
            elif source[0] == "port":
                self.keys[current] = ("port", source[1])
            elif self.kind(source[1]) == "sequential":
                self.keys[current] = ("register", source[1], source[2])
            elif self.kind(source[1]) == "tie":
                self.keys[current] = ("tie", source[2])
            else:
                inputs = self.inputs(source[1])
                missing = [other for other in inputs.values() if other is not None and other not in self.keys]
                if missing:
                    stack.extend(missing)
                    continue
                if self.kind(source[1]) == "buffer":
                    self.keys[current] = self.keys[inputs["A"]]
                else:
                    master = re.sub(r"_\d+$", "", self.cells[source[1]][0])
                    self.keys[current] = hash((master, source[2], tuple(
                        sorted((pin, self.keys.get(other)) for pin, other in inputs.items()))))
            stack.pop()
        return self.keys[net]


if not args.check and not (args.routed and args.plan):
    fail("--routed and --plan are needed unless --check is given")
frozen = Netlist(args.frozen)
patched = Netlist(args.patched)

# ======================================================================
#  Signatures
# ======================================================================
# Both netlists are simulated on the same random values at registers,
# ports and ties, one bit a vector. Equal signatures only nominate a
# match, and every match is proved below.
generator = random.Random(7)
MASK = (1 << WIDTH) - 1
leaf_values = {}


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    parts = [evaluate(part, values) for part in node[1]]
    result = parts[0]
    for part in parts[1:]:
        result = result & part if kind == "and" else result | part if kind == "or" else result ^ part
    return result


def signature(netlist, net, cache):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        key = netlist.key(current)
        source = netlist.driver.get(current)
        if not isinstance(key, int):
            if key not in leaf_values:
                leaf_values[key] = (0 if key[1] == "LO" else MASK) if key[0] == "tie" else generator.getrandbits(WIDTH)
            cache[current] = leaf_values[key]
            stack.pop()
            continue
        inputs = netlist.inputs(source[1])
        missing = [other for other in inputs.values() if other not in cache]
        if missing:
            stack.extend(missing)
            continue
        if netlist.kind(source[1]) == "buffer":
            cache[current] = cache[inputs["A"]]
        else:
            master = netlist.cells[source[1]][0]
            cache[current] = evaluate(functions[master][source[2]], {pin: cache[other] for pin, other in inputs.items()})
        stack.pop()
    return cache[net]


frozen_signatures = {}
patched_signatures = {}
routed_signatures = {}

# ======================================================================
#  Proofs
# ======================================================================
# One incremental solver holds both netlists, encoded on demand. Nets of
# equal key share one variable, so the unchanged logic costs nothing.
solver = Cadical153()
variables = {}
counter = [0]


def new_variable():
    counter[0] += 1
    return counter[0]


def encode(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        variable = new_variable()
        solver.add_clause([variable] if node[1] else [-variable])
        return variable
    if kind == "not":
        return -encode(node[1], values)
    parts = [encode(part, values) for part in node[1]]
    result = parts[0]
    for part in parts[1:]:
        out = new_variable()
        if kind == "and":
            solver.add_clause([-out, result])
            solver.add_clause([-out, part])
            solver.add_clause([out, -result, -part])
        elif kind == "or":
            solver.add_clause([out, -result])
            solver.add_clause([out, -part])
            solver.add_clause([-out, result, part])
        else:
            solver.add_clause([-out, result, part])
            solver.add_clause([-out, -result, -part])
            solver.add_clause([out, -result, part])
            solver.add_clause([out, result, -part])
        result = out
    return result


def variable_of(netlist, net):
    stack = [net]
    while stack:
        current = stack[-1]
        key = netlist.key(current)
        if key in variables:
            stack.pop()
            continue
        if not isinstance(key, int):
            variables[key] = new_variable()
            if key[0] == "tie":
                solver.add_clause([variables[key]] if key[1] == "HI" else [-variables[key]])
            stack.pop()
            continue
        source = netlist.driver[current]
        inputs = netlist.inputs(source[1])
        missing = [other for other in inputs.values() if netlist.key(other) not in variables]
        if missing:
            stack.extend(missing)
            continue
        master = netlist.cells[source[1]][0]
        values = {pin: variables[netlist.key(other)] for pin, other in inputs.items()}
        variables[key] = encode(functions[master][source[2]], values)
        stack.pop()
    return variables[netlist.key(net)]


proofs = Counter()


def proved_equal(left, right):
    miter = new_variable()
    solver.add_clause([-miter, left, right])
    solver.add_clause([-miter, -left, -right])
    proved = not solver.solve(assumptions=[miter])
    proofs["proved" if proved else "refuted"] += 1
    return proved


def equivalent(frozen_net, patched_net, inverted=False, start=None):
    start = start or frozen
    cache = frozen_signatures if start is frozen else routed_signatures
    if start.key(frozen_net) == patched.key(patched_net) and not inverted:
        return True
    expected = signature(patched, patched_net, patched_signatures)
    if signature(start, frozen_net, cache) != (~expected & MASK if inverted else expected):
        return False
    right = variable_of(patched, patched_net)
    return proved_equal(variable_of(start, frozen_net), -right if inverted else right)


# ======================================================================
#  Check of a patched layout
# ======================================================================
# Every register input of the patched netlist must be proved equal in
# the layout. Clock pins are left to the clock tree's own checks, scan
# outputs to the scan check, and registers that the flow had already
# removed from the routed start (--routed) are passed.
if args.check:
    removed_by_flow = set()
    if args.routed and args.released:
        start = json.load(open(args.routed))["cells"]
        removed_by_flow = set(json.load(open(args.released))["cells"]) - set(start)
    missing = []
    differ = []
    passed = 0
    for name in sorted(patched.cells):
        if patched.kind(name) != "sequential":
            continue
        if name not in frozen.cells:
            if name not in removed_by_flow:
                missing.append(name)
            else:
                passed += 1
            continue
        for pin, net in sorted(patched.inputs(name).items()):
            before = frozen.cells[name][1].get(pin)
            if pin == "CLK" or net is None:
                continue
            if before is None or not equivalent(before, net):
                differ.append(f"{name}/{pin}")
    for name, (kind, net) in sorted(patched.ports.items()):
        if kind == "OUTPUT" and net is not None and not name.startswith("scan_out") \
                and not equivalent(frozen.ports[name][1], net):
            differ.append(name)
    print(f"eco1_match: check of {args.frozen}: {proofs['proved']} inputs proved, {len(differ)} differ, "
          f"{len(missing)} registers missing, {passed} removed by the flow before the ECO")
    for item in (differ + missing)[:20]:
        print(f"    {'missing' if item in missing else 'differs'} {item}")
    sys.exit(1 if differ or missing else 0)

routed = {name: master for name, (master, pins) in json.load(open(args.routed))["cells"].items()}
layout = Netlist(args.routed)

# ======================================================================
#  Frozen nets in the routed database
# ======================================================================
# A frozen net is found in the routed database by its driver, which keeps
# its name through sizing. A buffer that the flow removed is passed.
def routed_reference(net):
    for _ in range(64):
        source = frozen.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ["port", source[1]]
        name, pin = source[1], source[2]
        master = routed.get(name)
        if master is not None:
            same = re.sub(r"_\d+$", "", master) == re.sub(r"_\d+$", "", frozen.cells[name][0])
            if same or frozen.kind(name) == "sequential":
                return ["pin", name, pin]
        if frozen.kind(name) != "buffer":
            return None
        net = frozen.inputs(name)["A"]
    return None


def layout_net(reference):
    if reference[0] == "port":
        return layout.ports[reference[1]][1]
    return layout.cells[reference[1]][1].get(reference[2])


# Reusable nets are taken from the routed database itself, so that every
# net that the flow kept can serve, whatever its driver was called in the
# released synthesis.
by_key = {}
by_signature = {}
for net, source in layout.driver.items():
    if source[0] != "cell" or layout.kind(source[1]) not in ("gate", "buffer"):
        continue
    key = layout.key(net)
    if isinstance(key, int):
        by_key.setdefault(key, net)
        value = signature(layout, net, routed_signatures)
        if value not in (0, MASK):
            by_signature.setdefault(value, []).append(net)

# ======================================================================
#  Changed and added registers
# ======================================================================
changed = []
added = []
for name, (master, pins) in sorted(patched.cells.items()):
    if patched.kind(name) != "sequential":
        continue
    if name not in frozen.cells:
        if master not in SCAN_TWIN:
            fail(f"new register {name} is a {master}, which has no scan twin")
        added.append(name)
        continue
    for pin, net in sorted(patched.inputs(name).items()):
        before = frozen.cells[name][1].get(pin)
        if net is None or before is None:
            if net != before:
                fail(f"{name}/{pin} is connected in one netlist only")
            continue
        if not equivalent(before, net):
            changed.append((name, pin, net))
removed = sorted(name for name in frozen.cells if frozen.kind(name) == "sequential" and name not in patched.cells)
if removed:
    fail(f"registers removed by the patch are not handled: {removed[:10]}")
for name, (kind, net) in sorted(patched.ports.items()):
    if kind == "OUTPUT" and net is not None and not equivalent(frozen.ports[name][1], net):
        fail(f"output port {name} changed, which the stage does not handle")

# ======================================================================
#  Patch logic
# ======================================================================
# Each net of a changed cone is taken from the routed database when a
# frozen net is proved equal to it, and built from a copy of its gate
# otherwise.
cells = []
references = {}
reused = Counter()


def reference(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in references:
            stack.pop()
            continue
        source = patched.driver.get(current)
        if source is None:
            fail(f"net {current} of the patched netlist has no driver")
        if source[0] == "port":
            references[current] = ["port", source[1]]
            stack.pop()
            continue
        kind = patched.kind(source[1])
        if kind == "sequential":
            references[current] = ["pin", source[1], source[2]]
            stack.pop()
            continue
        if kind == "buffer":
            inner = patched.inputs(source[1])["A"]
            if inner not in references:
                stack.append(inner)
                continue
            references[current] = references[inner]
            stack.pop()
            continue
        found = None
        if kind == "tie":
            found = ["tie", source[2]]
        else:
            value = signature(patched, current, patched_signatures)
            candidates = [by_key[patched.key(current)]] if patched.key(current) in by_key else []
            candidates += by_signature.get(value, [])[:4]
            for candidate in candidates:
                if equivalent(candidate, current, start=layout):
                    found = ["pin", *layout.driver[candidate][1:]]
                    reused["reused"] += 1
                    break
            # A routed net of the opposite value serves through one inverter.
            for candidate in ([] if found else by_signature.get(~value & MASK, [])[:4]):
                inner = ["pin", *layout.driver[candidate][1:]]
                if equivalent(candidate, current, inverted=True, start=layout):
                    copy = f"eco1_{len(cells)}"
                    cells.append({"name": copy, "master": "sky130_fd_sc_hd__inv_1", "from": source[1],
                                  "inputs": {"A": inner}, "output": "Y"})
                    found = ["pin", copy, "Y"]
                    reused["inverted"] += 1
                    break
        if found:
            references[current] = found
            stack.pop()
            continue
        inputs = patched.inputs(source[1])
        missing = [other for other in inputs.values() if other not in references]
        if missing:
            stack.extend(missing)
            continue
        copy = f"eco1_{len(cells)}"
        cells.append({"name": copy, "master": patched.cells[source[1]][0], "from": source[1],
                      "inputs": {pin: references[other] for pin, other in inputs.items()},
                      "output": source[2]})
        references[current] = ["pin", copy, source[2]]
        stack.pop()
    return references[net]


# ======================================================================
#  Corrections of changed inputs
# ======================================================================
# A changed input is built, where it can be, from the released net that
# the register reads and a few nets of the patched cone, through one new
# gate, so only the logic where the change enters is copied. The nets
# whose copies cost the fewest gates are taken, and the result is proved.
# A changed input that no such gate serves is copied whole. The eight
# entries of the configuration response queue read one net a bit, so
# each changed bit is corrected once.
CORRECTIONS = [f"sky130_fd_sc_hd__{name}_1" for name in
               ("and2", "nand2", "or2", "nor2", "and2b", "or2b", "nand2b", "nor2b", "xor2", "xnor2",
                "a21o", "a21oi", "o21a", "o21ai", "a21bo", "o21ba", "and3", "or3", "nand3", "nor3",
                "and3b", "or3b", "nand3b", "nor3b", "mux2", "mux2i", "a31o", "a31oi", "o31a", "o31ai",
                "a211o", "o211a", "and4", "or4", "nand4", "nor4", "and4b", "or4b")]
CONE_LIMIT = 4000
PAIR_LIMIT = 24
TRIALS = 16


def cone(netlist, net):
    found = []
    seen = {net}
    queue = [net]
    while queue and len(found) < CONE_LIMIT:
        current = queue.pop(0)
        source = netlist.driver.get(current)
        if source is None or source[0] == "cell" and netlist.kind(source[1]) == "tie":
            continue
        if source[0] == "port" or netlist.kind(source[1]) == "sequential":
            found.append(current)
            continue
        if netlist.kind(source[1]) != "buffer":
            found.append(current)
        for other in netlist.inputs(source[1]).values():
            if other is not None and other not in seen:
                seen.add(other)
                queue.append(other)
    return found


def trial_cost(nets):
    saved = (len(cells), set(references), Counter(reused), Counter(proofs))
    for net in nets:
        reference(net)
    cost = len(cells) - saved[0]
    del cells[saved[0]:]
    for key in set(references) - saved[1]:
        del references[key]
    reused.clear()
    reused.update(saved[2])
    proofs.clear()
    proofs.update(saved[3])
    return cost


# A two-input gate takes any net of the cone. The wider gates take nets
# of the smallest cones that are constant wherever the two values differ,
# as the terms of an and-or correction are.
def correction(released, net):
    released_net = layout_net(released) if released else None
    if released_net is None or layout.driver.get(released_net) is None:
        return None
    old = signature(layout, released_net, routed_signatures)
    new = signature(patched, net, patched_signatures)
    differ = old ^ new
    sizes = {}
    for inner in cone(patched, net):
        if inner != net and signature(patched, inner, patched_signatures) not in (0, MASK):
            sizes[inner] = len(cone(patched, inner))
    steady = [inner for inner in sizes if signature(patched, inner, patched_signatures) & differ in (0, differ)]
    smallest = sorted(steady, key=lambda inner: (sizes[inner], inner))[:PAIR_LIMIT]
    options = []
    for master in CORRECTIONS:
        output = next(iter(functions[master]))
        pins = sorted(pin for pin in directions[master] if pin != output)
        for own in pins:
            others = [pin for pin in pins if pin != own]
            if len(others) == 1:
                choices = [(inner,) for inner in sizes]
            else:
                choices = itertools.permutations(smallest, len(others))
            for choice in choices:
                values = {own: old} | {pin: signature(patched, inner, patched_signatures)
                                       for pin, inner in zip(others, choice)}
                if evaluate(functions[master][output], values) == new:
                    options.append((sum(sizes[inner] for inner in choice), len(pins), choice, master, output,
                                    own, others))
    best = None
    for option in sorted(options)[:TRIALS]:
        cost = trial_cost(option[2]) + 1
        if best is None or cost < best[0]:
            best = (cost, *option[2:])
    full = trial_cost([net])
    term = and_or_correction(released, released_net, net, old, new, sizes)
    if term and term[0] < full and (best is None or term[0] < best[0]):
        return term[1]()
    if best is None or best[0] >= full:
        return None
    _, choice, master, output, own, others = best
    values = {own: variable_of(layout, released_net)} | {pin: variable_of(patched, inner)
                                                         for pin, inner in zip(others, choice)}
    if not proved_equal(encode(functions[master][output], values), variable_of(patched, net)):
        return None
    inputs = {own: released} | {pin: reference(inner) for pin, inner in zip(others, choice)}
    copy = f"eco1_{len(cells)}"
    cells.append({"name": copy, "master": master, "from": patched.driver[net][1], "inputs": inputs,
                  "output": output, "correction": True})
    reused["corrected"] += 1
    return ["pin", copy, output]


# A change that only sets bits is the released net or'ed with an and of
# up to four terms of the cone (a change that only clears bits is its
# dual), and the terms are picked greedily. A term of the opposite value
# takes a new inverter.
TERMS = 4


def and_or_correction(released, released_net, net, old, new, sizes):
    clears = old & ~new & MASK != 0
    if clears and new & ~old & MASK:
        return None
    flip = MASK if clears else 0
    old, new = old ^ flip, new ^ flip
    added = new & ~old & MASK
    literals = []
    for inner in sizes:
        value = signature(patched, inner, patched_signatures) ^ flip
        if value & added == added:
            literals.append((sizes[inner] + bool(flip), inner, False, value))
        elif value & added == 0:
            literals.append((sizes[inner] + (not flip), inner, True, ~value & MASK))
    chosen = []
    term = MASK
    while term & ~new & MASK and len(chosen) < TERMS:
        remaining = [literal for literal in literals if literal not in chosen]
        if not remaining:
            return None
        pick = min(remaining, key=lambda literal: (bin(term & literal[3] & ~new & MASK).count("1"), literal[:2]))
        if term & pick[3] == term:
            return None
        chosen.append(pick)
        term &= pick[3]
    if term & ~new & MASK:
        return None
    extra = sum(inverted != bool(flip) for _, _, inverted, _ in chosen) + (2 if len(chosen) > 1 else 1)
    cost = trial_cost([inner for _, inner, _, _ in chosen]) + extra

    def build():
        values = {"R": variable_of(layout, released_net)}
        node = [("not", ("pin", inner)) if inverted != bool(flip) else ("pin", inner)
                for _, inner, inverted, _ in chosen]
        for _, inner, _, _ in chosen:
            values[inner] = variable_of(patched, inner)
        node = ("and", node) if len(node) > 1 else node[0]
        whole = ("and", [("pin", "R"), ("not", node)]) if flip else ("or", [("pin", "R"), node])
        if not proved_equal(encode(whole, values), variable_of(patched, net)):
            return None
        inputs = []
        for _, inner, inverted, _ in chosen:
            found = reference(inner)
            if inverted != bool(flip):
                copy = f"eco1_{len(cells)}"
                cells.append({"name": copy, "master": "sky130_fd_sc_hd__inv_1", "from": patched.driver[net][1],
                              "inputs": {"A": found}, "output": "Y", "correction": True})
                found = ["pin", copy, "Y"]
            inputs.append(found)
        if len(inputs) > 1:
            copy = f"eco1_{len(cells)}"
            cells.append({"name": copy, "master": f"sky130_fd_sc_hd__and{len(inputs)}_1", "from": patched.driver[net][1],
                          "inputs": dict(zip("ABCD", inputs)), "output": "X", "correction": True})
            inputs = [["pin", copy, "X"]]
        copy = f"eco1_{len(cells)}"
        if flip:
            cells.append({"name": copy, "master": "sky130_fd_sc_hd__and2b_1", "from": patched.driver[net][1],
                          "inputs": {"A_N": inputs[0], "B": released}, "output": "X", "correction": True})
        else:
            cells.append({"name": copy, "master": "sky130_fd_sc_hd__or2_1", "from": patched.driver[net][1],
                          "inputs": {"A": released, "B": inputs[0]}, "output": "X", "correction": True})
        reused["corrected"] += 1
        return ["pin", copy, "X"]

    return cost, build


def changed_reference(name, pin, net):
    if net not in references:
        found = correction(routed_reference(frozen.cells[name][1][pin]), net)
        if found:
            references[net] = found
    return reference(net)


rewire = [[name, pin, changed_reference(name, pin, net)] for name, pin, net in changed]

# New registers are scan twins, clocked from the net of a frozen register
# that the patched netlist clocks from the same gate.
flops = []
for name in added:
    master, pins = patched.cells[name]
    clock_key = patched.key(pins["CLK"])
    peers = sorted(other for other, (kind, other_pins) in frozen.cells.items()
                   if frozen.kind(other) == "sequential" and "CLK" in other_pins and other in routed
                   and other_pins["CLK"] is not None and frozen.key(other_pins["CLK"]) == clock_key)
    if not peers:
        fail(f"no frozen register shares the clock of {name}")
    flops.append({"name": name, "master": SCAN_TWIN[master], "clock_peers": peers,
                  "inputs": {pin: reference(net) for pin, net in patched.inputs(name).items() if pin != "CLK"},
                  "output": "Q"})

plan = {"rewire": rewire, "cells": cells, "flops": flops}
with open(args.plan, "w") as file:
    json.dump(plan, file, indent=1)

print(f"eco1_match: {len(changed)} register inputs changed, {len(added)} registers added, "
      f"{len(cells)} gates copied, {reused['reused']} nets reused by proof, {reused['inverted']} through an inverter, "
      f"{reused['corrected']} changed nets corrected on their released net")
print(f"eco1_match: proofs {proofs['proved']} proved, {proofs['refuted']} refuted")
for name, pin, net in changed:
    print(f"    changed {name}/{pin}")
for flop in flops:
    print(f"    added {flop['name']} ({flop['master']}), clock of {len(flop['clock_peers'])} registers")
print("    copied by master: " + ", ".join(f"{master.split('__')[-1]} {count}" for master, count in
                                         Counter(cell["master"] for cell in cells).most_common()))
print("    copied by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(
    Counter(cell["from"].split("/")[0] if "/" in cell["from"] else "top" for cell in cells).items())))
