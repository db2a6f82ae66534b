# ----------------------------------------------------------------------
#  eco_route.py    routes the ECO nets with the other nets held
# ----------------------------------------------------------------------

import os
import re
import sys
import time
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_wires  # noqa: E402

work = Path(os.environ["ECO_DIR"])
reports = Path(os.environ["REPORTS_DIR"])

tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ.get("ADDITIONAL_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(str(work / "patched.def"))
block = design.getBlock()


def run(command):
    print(command, flush=True)
    if design.evalTclString(f"catch {{{command}}} ::eco_result") != "0":
        sys.exit(f"eco_route: {command.split()[0]} failed: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def names(file):
    return set((work / file).read_text().split())


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None:
        sys.exit(f"eco_route: the router names an unknown net {name}")
    return net


# ======================================================================
#  Nets to route
# ======================================================================
# A later pass also routes the held nets that the router's markers named
# in the pass before (see below).
attempt = int(os.environ.get("ECO_ROUTE_PASS", "1"))
to_route = names("route_nets.txt")
if attempt > 1:
    to_route |= names("released_nets.txt")
clock_nets = names("clock_nets.txt")
missing = [name for name in to_route | clock_nets if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: nets missing from the DEF: {' '.join(sorted(missing)[:10])}")

# ======================================================================
#  Held nets
# ======================================================================
# Neither wire type FIXED nor dont_touch keeps the detailed router off a
# net, and it moved and opened clock line nets in earlier rounds. A
# special net it never routes, so every other net is made special, with
# its shapes as special wires.
held = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() in to_route:
        eco_wires.unroute(net)
        continue
    eco_wires.make_special(net)
    held += 1
print(f"ECO route: {len(to_route)} nets to route, {held} held as special")

# ======================================================================
#  Routing
# ======================================================================
run(f"set_thread_count {os.environ.get('NUM_CORES', 4)}")
run("set_routing_layers -signal met1-met4 -clock met1-met4")
run("set_global_routing_layer_adjustment met1 0.10")
run("global_route -congestion_iterations 50 -verbose")

# A held wire can block a pin or a track for good, which leaves the
# router at a plateau of a few hundred violations. The held nets that
# its markers name, other than clock and supply nets, are then released,
# and the script starts again from the DEF with them among the nets to
# route, for up to three passes. A second global route in the same
# session left guides short of their pins (DRT-0218).
def marker_nets():
    text = (reports / "eco_route_drc.rpt").read_text()
    return [re.findall(r"net:(\S+)", line) for line in text.splitlines() if line.strip().startswith("srcs:")]


start = time.time()
route = f"detailed_route -output_drc {reports}/eco_route_drc.rpt -verbose 1 -droute_end_iter"
run(f"{route} {10 if attempt < 3 else 64}")
markers = marker_nets()
released = {find_net(name).getName() for nets in markers for name in nets}
released = {name for name in released if name not in clock_nets and block.findNet(name).isSpecial()
            and block.findNet(name).getSigType() not in ("POWER", "GROUND")}
print(f"ECO route: pass {attempt}, {len(to_route)} nets routed, {len(markers)} violations,"
      f" {len(released)} held nets named", flush=True)
if markers and released and attempt < 3:
    (work / "released_nets.txt").write_text("\n".join(sorted(released | (to_route - names("route_nets.txt")))) + "\n")
    os.environ["ECO_ROUTE_PASS"] = str(attempt + 1)
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-no_splash", "-threads",
                           os.environ.get("NUM_CORES", "4"), "-python", __file__])
if markers and attempt < 3:
    run(f"{route} 64")

# Rerouted long nets can break the antenna rule again, so repair and
# route repeat up to five times.
for round in range(1, 6):
    if not int(run("check_antennas")):
        break
    run("repair_antennas")
    run(f"{route} 64")
print(f"ECO route: router time of pass {attempt} {time.time() - start:.0f} s", flush=True)

# ======================================================================
#  Result
# ======================================================================
markers = marker_nets()
if markers:
    sys.exit(f"eco_route: the router left {len(markers)} violations ({reports}/eco_route_drc.rpt)")
violations = int(run(f"check_antennas -report_file {reports}/eco_antennas.log"))
if violations:
    sys.exit(f"eco_route: {violations} antenna violations left on the rerouted nets")
if not int(run("design_is_routed -verbose")):
    sys.exit("eco_route: nets left unrouted")

(work / "routed_nets.txt").write_text("\n".join(sorted(to_route)) + "\n")
design.writeDb(str(work / "routed.odb"))
