# ----------------------------------------------------------------------
#  timing_setup.py    stage, parasitics and SDC for the timing checks
# ----------------------------------------------------------------------

import json
import re
from pathlib import Path

from check_common import CORNERS, ROOT, CheckError, design_env, file_digest, need_file

FUNC_SDC = ROOT / "constraints" / "teak_ct_func.sdc"
SHIFT_SDC = ROOT / "constraints" / "teak_ct_shift.sdc"


def add_arguments(parser):
    parser.add_argument("design", nargs="?", help="database or netlist")
    parser.add_argument("--top", default="teak_ct")
    parser.add_argument("--sdc", default=str(FUNC_SDC))
    parser.add_argument("--parasitics", help="sign-off's parasitics folder, one CORNER.spef for each corner, "
                                             "for a routed database")
    parser.add_argument("--clocks", default="clk_root clk_half clk_quarter bf_clk")
    parser.add_argument("--stage", choices=["auto", "ideal", "propagated"], default="auto",
                        help="auto takes propagated clocks from a database written at or after CTS")
    parser.add_argument("--report")


def stage(design):
    found = re.match(r"(\d)_", Path(design).name)
    return int(found.group(1)) if found else None


# ======================================================================
#  Sign-off parasitics
# ======================================================================
# The SPEF files carry no trace of the layout they came from, so the
# sign-off report beside them must name the database being timed. A
# folder left from an earlier layout would otherwise pass unnoticed.
def signoff_spef(folder, design, corner):
    folder = Path(folder)
    spef = need_file(folder / f"{CORNERS[corner]}.spef", f"sign-off SPEF of {CORNERS[corner]}")
    report = need_file(folder.parent / "report.json", "sign-off report beside the parasitics")
    try:
        inputs = json.loads(report.read_text())["inputs"]
        databases = {digest for name, digest in inputs.items() if name.endswith(".odb")}
    except (ValueError, KeyError, TypeError, AttributeError):
        raise CheckError(f"{report} lists no input databases")
    if file_digest(design.resolve()) not in databases:
        raise CheckError(f"the sign-off run of {folder} timed another database than {design}, "
                         f"so its parasitics do not fit")
    return spef.resolve()


def timing_env(args, corner):
    """Picks the clock and parasitic treatment from the database's flow
    stage, and returns the environment of load_timing.tcl for one corner."""
    if len(corner.split()) != 1:
        raise CheckError(f"a timing session takes one corner, not '{corner}'")
    design = need_file(args.design, "database")
    built = (stage(design) or 0) >= 4
    if args.stage != "auto":
        built = args.stage == "propagated"
    env = design_env(design, args.top, corner, need_file(args.sdc, "SDC"))
    routed = (stage(design) or 0) >= 5
    if routed:
        if not args.parasitics:
            raise CheckError(f"{design.name} is routed, so it is timed on sign-off's own extraction, "
                             f"and no parasitics folder was given")
        env["CHECK_SPEF"] = str(signoff_spef(args.parasitics, design, corner))
        env["CHECK_PARASITICS"] = "spef"
    elif args.parasitics:
        raise CheckError(f"sign-off's parasitics belong to the routed layout, not to {design.name}")
    elif design.suffix in (".odb", ".def"):
        env["CHECK_PARASITICS"] = "placement"
    else:
        env["CHECK_PARASITICS"] = "none"
    env["CHECK_PROPAGATED"] = "1" if built else "0"
    env["CHECK_CLOCKS"] = args.clocks
    return design, env


def parasitics_words(kind, corners):
    if kind == "spef":
        return "sign-off's extraction (" + ", ".join(f"{CORNERS[corner]}.spef" for corner in corners) + ")"
    return {"placement": "estimated from placement", "none": "none, pin loads only"}[kind]


def describe(check, design, sdc, records, corners):
    """Says which database, constraints, clocks and parasitics were used,
    and returns the records that remain."""
    settings = {record[0]: record[1] for record in records if record[0] in ("clocks", "parasitics")}
    if set(settings) != {"clocks", "parasitics"} or settings["parasitics"] not in ("spef", "placement", "none"):
        raise CheckError("openroad did not report its clocks and parasitics")
    check.say(f"design       {design}")
    check.say(f"constraints  {Path(sdc).resolve().relative_to(ROOT) if Path(sdc).resolve().is_relative_to(ROOT) else sdc}")
    check.say(f"clocks       {settings['clocks']}"
              + (", before the clock tree" if settings["clocks"] == "ideal" else ""))
    check.say(f"parasitics   {parasitics_words(settings['parasitics'], corners)}")
    return [record for record in records if record[0] not in ("clocks", "parasitics")]
