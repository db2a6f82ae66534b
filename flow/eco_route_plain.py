# ----------------------------------------------------------------------
#  eco_route_plain.py    ECO nets routed in place, clock wires held
# ----------------------------------------------------------------------

import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_hold  # noqa: E402

work = Path(os.environ["ECO_DIR"])
threads = os.environ.get("NUM_CORES", "4")

tech = Tech()
design = Design(tech)
design.readDb(str(work / "placed.odb"))
block = design.getBlock()


def run(command):
    print(command, flush=True)
    if design.evalTclString(f"catch {{{command}}} ::eco_result") != "0":
        sys.exit(f"eco_route_plain: {command.split()[0]} failed: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def markers():
    report = work / "eco_drc.rpt"
    return len(re.findall(r"violation type", report.read_text())) if report.exists() else 0


# ======================================================================
#  Clock nets held
# ======================================================================
# Read as routed nets, the clock_trunk nets gave the router about 500
# spacing markers on met3 that it then cleared by rerouting them, and in
# doing so it left some of them open. Each clock net is therefore made
# special for the routing (flow/eco_hold.py), which the router never rips
# up, and gets its own wire back afterwards. A clock net among the nets
# to route has lost its wire and is routed like the others. The router
# keeps the nets of its first run in a session, so this must be the
# session's first run.
routed = set((work / "route_nets.txt").read_text().split())
clock = []
for name in sorted(set((work / "clock_nets.txt").read_text().split()) - routed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_route_plain: clock net {name} is not in the database")
    clock.append(net)
pins = {net.getName(): eco_hold.pin_names(net) for net in clock}
wires = {net.getName(): eco_hold.hold(net) for net in clock}
print(f"ECO route: {len(clock)} clock nets held as special", flush=True)

# ======================================================================
#  Detailed route and antenna rounds
# ======================================================================
run(f"set_thread_count {threads}")
run("set_global_routing_layer_adjustment met1 0.10")
run("set_routing_layers -signal met1-met4 -clock met1-met4")
route = f"detailed_route -output_drc {work}/eco_drc.rpt -droute_end_iter 64 -verbose 1"
# Pin access was made with the guides, before the clock nets were held.
# Made again here, with the held pins' access points still stored, it
# stopped the router at its write-back (DRT-0300), so the first run uses
# the stored access points and the held pins have none.
run(f"{route} -no_pin_access")
for round in range(1, 6):
    if not int(run("check_antennas")):
        break
    run("repair_antennas")
    run(route)
if int(run("check_antennas")):
    sys.exit("eco_route_plain: the ECO left antenna violations")
if markers():
    sys.exit(f"eco_route_plain: the router left {markers()} violations ({work}/eco_drc.rpt)")

# ======================================================================
#  Clock wires back
# ======================================================================
changed = [net.getName() for net in clock if eco_hold.pin_names(net) != pins[net.getName()]]
if changed:
    sys.exit(f"eco_route_plain: clock net pins changed while held ({len(changed)}): {' '.join(changed[:10])}")
for net in clock:
    eco_hold.restore(net, wires[net.getName()], pins[net.getName()])
print(f"ECO route: {len(clock)} clock wires restored", flush=True)

run(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
run("global_connect")
run("check_placement")
design.writeDb(str(work / "routed_plain.odb"))
