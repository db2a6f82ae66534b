# ----------------------------------------------------------------------
#  timing_setup.py    stage, parasitics and SDC for the timing checks
# ----------------------------------------------------------------------

import re
from pathlib import Path

from check_common import ROOT, CheckError, design_env, need_file

FUNC_SDC = ROOT / "constraints" / "teak_ct_func.sdc"
SHIFT_SDC = ROOT / "constraints" / "teak_ct_shift.sdc"


def add_arguments(parser):
    parser.add_argument("design", nargs="?", help="database or netlist")
    parser.add_argument("--top", default="teak_ct")
    parser.add_argument("--sdc", default=str(FUNC_SDC))
    parser.add_argument("--spef", help="extracted parasitics of a routed database")
    parser.add_argument("--clocks", default="clk_root clk_half clk_quarter bf_clk")
    parser.add_argument("--stage", choices=["auto", "ideal", "propagated"], default="auto",
                        help="auto takes propagated clocks from a database written at or after CTS")
    parser.add_argument("--report")


def timing_env(args, corners):
    """Picks the clock and parasitic treatment from the database's flow
    stage, and returns the environment of load_timing.tcl."""
    design = need_file(args.design, "database")
    stage = re.match(r"(\d)_", design.name)
    built = bool(stage) and int(stage.group(1)) >= 4
    if args.stage != "auto":
        built = args.stage == "propagated"
    env = design_env(design, args.top, corners, need_file(args.sdc, "SDC"))
    if args.spef:
        env["CHECK_SPEF"] = str(need_file(args.spef, "SPEF").resolve())
        env["CHECK_PARASITICS"] = "spef"
    elif design.suffix in (".odb", ".def"):
        env["CHECK_PARASITICS"] = "placement"
    else:
        env["CHECK_PARASITICS"] = "none"
    env["CHECK_PROPAGATED"] = "1" if built else "0"
    env["CHECK_CLOCKS"] = args.clocks
    return design, env


def describe(check, design, sdc, records):
    """Says which database, constraints, clocks and parasitics were used,
    and returns the records that remain."""
    settings = {record[0]: record[1] for record in records if record[0] in ("clocks", "parasitics")}
    if set(settings) != {"clocks", "parasitics"}:
        raise CheckError("openroad did not report its clocks and parasitics")
    wording = {
        "spef": "extracted (SPEF)",
        "placement": "estimated from placement",
        "none": "none, pin loads only",
    }
    check.say(f"design       {design}")
    check.say(f"constraints  {Path(sdc).resolve().relative_to(ROOT) if Path(sdc).resolve().is_relative_to(ROOT) else sdc}")
    check.say(f"clocks       {settings['clocks']}"
              + (", before the clock tree" if settings["clocks"] == "ideal" else ""))
    check.say(f"parasitics   {wording[settings['parasitics']]}")
    return [record for record in records if record[0] not in ("clocks", "parasitics")]
