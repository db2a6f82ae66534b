#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  handoff_tables.py    generated tables of the integration notes
# ----------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

from check_common import REPORTS, ROOT, SCRIPTS, CheckError, file_digest, need_file, run_tool
from timing_setup import FUNC_SDC, parasitics_words, timing_env

CORNERS   = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
BF_BUDGET = 24.0
CHAINS    = 8
EDGES     = ["west", "north", "east", "south"]
TABLES    = ["clock latency", "crossings", "idle power", "pins", "ir drop", "scan chains", "spare cells"]


def rst_table(header, rows):
    """A simple reStructuredText table, every cell left aligned."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def prose(text):
    return textwrap.fill(text, 78, break_on_hyphens=False, break_long_words=False) + "\n"


def verdict_words(lines):
    verdict = lines[-1].split(": ", 1)[1]
    if verdict == "PASS":
        return "the check passed"
    count = int(re.search(r"(\d+) miss", verdict).group(1))
    return f"the check failed with {count} {'miss' if count == 1 else 'misses'}"


def report_lines(path, what):
    path = need_file(path, what)
    lines = path.read_text().splitlines()
    if not lines or not re.match(r"\w+: (PASS|FAIL)", lines[-1]):
        raise CheckError(f"{path} has no verdict line, so its check did not finish")
    return lines


def field(lines, name, path):
    for line in lines:
        if line.startswith(name + " "):
            return line[len(name):].strip()
    raise CheckError(f"{path} has no '{name}' line")


def same_design(lines, path, design):
    given = Path(field(lines, "design", path))
    if not given.is_absolute():
        given = ROOT / given
    if given.resolve() != design.resolve():
        raise CheckError(f"{path} was made from {given}, not from {design}")


def signoff_parasitics(lines, path):
    """The parasitics line of a check report, which must name sign-off's
    extraction, so that the table agrees with the sign-off."""
    words = field(lines, "parasitics", path)
    if not words.startswith("sign-off's extraction"):
        raise CheckError(f"{path} was timed on {words}, not on sign-off's extraction")
    return words


# ======================================================================
#  bf_clk latency and bf outputs
# ======================================================================
def latency(args, design):
    options = argparse.Namespace(design=str(design), top="teak_ct", sdc=str(FUNC_SDC), parasitics=args.parasitics,
                                 clocks="clk_root clk_half clk_quarter bf_clk", stage="auto")
    rows = []
    plan = [(corner, timing_env(options, corner)[1]) for corner in ("ss", "tt", "ff")]
    for corner, env in plan:
        if env["CHECK_PROPAGATED"] != "1" or env["CHECK_PARASITICS"] != "spef":
            raise CheckError("the latency table needs a routed database with sign-off's SPEF")
        log = args.work / f"latency_{corner}.log"
        command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPTS / "handoff_tables.tcl")]
        env["HANDOFF_PART"] = "latency"
        lines = run_tool(command, log, env)
        records = [line.split()[1:] for line in lines if line.startswith("CHECK ")]
        if not records or records[-1] != ["end"]:
            raise CheckError(f"handoff_tables.tcl stopped before its end (log {log})")
        clocks = {}
        outputs = []
        period = None
        for record in records[:-1]:
            if record[0] == "clock" and len(record) == 4:
                clocks[record[1]] = (float(record[2]), float(record[3]))
            elif record[0] == "output" and len(record) == 4:
                outputs.append((record[1], float(record[2]), float(record[3])))
            elif record[0] == "period" and len(record) == 2:
                period = float(record[1])
            elif record[0] not in ("clocks", "parasitics"):
                raise CheckError(f"unexpected line 'CHECK {' '.join(record)}' (log {log})")
        if set(clocks) != {"bf_clk"} or len(outputs) != 129 or not period:
            raise CheckError(f"the {corner} session gave {len(outputs)} bf outputs and clocks {sorted(clocks)} (log {log})")

        bf_early, bf_late = clocks["bf_clk"]
        earliest = min(outputs, key=lambda output: output[1])
        latest = max(outputs, key=lambda output: output[2])
        first = earliest[1] - bf_late
        last = latest[2] - bf_early
        window = period - last
        rows.append({"corner": CORNERS[corner], "early": bf_early, "late": bf_late,
                     "first": first, "first_port": earliest[0], "last": last, "last_port": latest[0],
                     "window": window, "margin": window - BF_BUDGET, "period": period})
    return rows


def latency_block(rows, source):
    header = ["Corner", "Latency min (ns)", "Latency max (ns)", "Output min (ns)", "Output max (ns)",
              "Window (ns)", "Over 24 ns (ns)"]
    table = [[row["corner"], f"{row['early']:.3f}", f"{row['late']:.3f}", f"{row['first']:.3f}",
              f"{row['last']:.3f}", f"{row['window']:.3f}", f"{row['margin']:.3f}"] for row in rows]
    firsts = " and ".join(sorted({f"``{row['first_port']}``" for row in rows}))
    lasts = " and ".join(sorted({f"``{row['last_port']}``" for row in rows}))
    return (rst_table(header, table) + "\n" + prose(f"The minimum came from {firsts} and the maximum from {lasts}.")
            + "\n" + prose(source))


# ======================================================================
#  Crossing table
# ======================================================================
def crossings_block(args, design):
    report = args.checks / "crossings.txt"
    lines = report_lines(report, "crossing report")
    same_design(lines, report, design)
    table = need_file(args.checks / "crossings.rst", "crossing table").read_text()
    misses = [line[5:] for line in lines if line.startswith("FAIL ")]
    text = table + "\n"
    if misses:
        text += prose(f"On this run {verdict_words(lines)}, on these crossings:") + "\n"
        text += "".join(f"* {miss}\n" for miss in misses)
    else:
        text += prose(f"On this run {verdict_words(lines)}.")
    return text + "\n" + prose(source_line("make check-crossings", design, signoff_parasitics(lines, report)))


# ======================================================================
#  Idle power
# ======================================================================
LABELS = {
    ("clock", "free"):     "clock tree, free branch",
    ("clock", "other"):    "clock tree, gated branches",
    ("register", "free"):  "registers, free branch",
    ("register", "other"): "registers, gated branches",
    ("logic", "free"):     "logic, free branch",
    ("logic", "other"):    "logic",
}


def idle_block(args, design):
    report = args.checks / "idle_power.txt"
    lines = report_lines(report, "idle-power report")
    same_design(lines, report, design)
    with open(need_file(args.checks / "idle_power.csv", "idle-power split")) as handle:
        split = list(csv.DictReader(handle))
    if len(split) != len(LABELS):
        raise CheckError(f"{args.checks / 'idle_power.csv'} has {len(split)} rows, not {len(LABELS)}")
    gating = report_lines(args.checks / "gating.txt", "gating report")
    share = field(gating, "share", args.checks / "gating.txt")
    gated_on = Path(field(gating, "design", args.checks / "gating.txt"))
    if not gated_on.is_absolute():
        gated_on = ROOT / gated_on
    if gated_on.resolve().parent != design.parent:
        raise CheckError(f"the gating report was made from {gated_on}, outside {design.parent}")

    load_total = sum(float(row["load_mw"]) for row in split)
    idle_total = sum(float(row["idle_mw"]) for row in split)
    table = []
    for row in split:
        if row["part"] == "logic" and row["branch"] == "free" and row["cells"] == "0":
            continue
        table.append([LABELS[row["part"], row["branch"]], row["cells"], f"{float(row['load_mw']):.3f}",
                      f"{float(row['idle_mw']):.3f}"])
    table.append(["standard cells", sum(int(row["cells"]) for row in split), f"{load_total:.3f}",
                  f"{idle_total:.3f}"])
    ratio = field(lines, "idle / load", report).split()[0]
    sources = dict((name, int(count)) for name, count in re.findall(
        r"(\w+) (\d+)", field(lines, "pins by activity source, load window:", report)))
    if "vcd" not in sources:
        raise CheckError(f"{report} gives no pin count from the VCD")
    activity = field(lines, "activity", report)
    free = sum(float(row["idle_mw"]) for row in split if row["branch"] == "free")
    text = rst_table(["Part", "Cells", "Full load (mW)", "Idle (mW)"], table) + "\n"
    text += prose(f"Idle power is {ratio} of full load, so {verdict_words(lines)}. The free branch takes "
                  f"{free:.3f} mW of the {idle_total:.3f} mW in idle. {share.split(' (')[0]} of the flops "
                  f"sit behind clock gates (``make check-gating`` on ``{gated_on.name}``).")
    text += "\n" + prose(f"Activity comes from the {activity}. Only the {sources['vcd']:,} of "
                          f"{sum(sources.values()):,} pins that keep their RTL names take it from the "
                          f"simulation, and the timer propagates it to the rest, so every figure is an "
                          f"estimate (est.).")
    return text + "\n" + prose(source_line("make check-idle-power", design, signoff_parasitics(lines, report)))


# ======================================================================
#  Layout records
# ======================================================================
def layout_database(flow):
    """The routed database when the run has one, else the placed one. A
    6_final.odb older than 3_place.odb is left from an earlier run."""
    final = Path(flow) / "6_final.odb"
    placed = Path(flow) / "3_place.odb"
    if final.is_file() and not (placed.is_file() and placed.stat().st_mtime > final.stat().st_mtime):
        return final.resolve(), ""
    need_file(placed, "placed database")
    note = ""
    if final.is_file():
        note = " Its ``6_final.odb`` is older than its ``3_place.odb``, so it was passed over."
    return placed.resolve(), note


def layout(args, database):
    log = args.work / "layout.log"
    command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPTS / "handoff_tables.tcl")]
    lines = run_tool(command, log, {"HANDOFF_PART": "layout", "HANDOFF_DB": str(database)})
    records = [line.split()[1:] for line in lines if line.startswith("CHECK ")]
    if not records or records[-1] != ["end"]:
        raise CheckError(f"handoff_tables.tcl stopped before its end (log {log})")

    facts = {"pins": [], "supply": [], "chains": [], "spares": [], "flops": None}
    for record in records[:-1]:
        if record[0] == "nopin":
            raise CheckError(f"port {record[1]} has no pin in {database}")
        elif record[0] == "nosupply":
            raise CheckError(f"{database} has no supply net {record[1]}")
        elif record[0] == "pin" and len(record) == 6:
            if record[2] not in EDGES:
                raise CheckError(f"pin {record[1]} at ({record[4]}, {record[5]}) is on no die edge")
            facts["pins"].append((record[1], record[2], record[3], float(record[4]), float(record[5])))
        elif record[0] == "supply" and len(record) == 5:
            facts["supply"].append(tuple(record[1:]))
        elif record[0] == "chain" and len(record) == 4:
            facts["chains"].append((int(record[1]), int(record[2]), record[3] == "1"))
        elif record[0] == "spare" and len(record) == 7:
            facts["spares"].append((int(record[1]), record[2], float(record[3]), float(record[4]),
                                    record[5] == "1", record[6] == "1"))
        elif record[0] == "flops" and len(record) == 2:
            facts["flops"] = int(record[1])
        else:
            raise CheckError(f"unexpected line 'CHECK {' '.join(record)}' (log {log})")
    return facts


def layout_source(database, note):
    return (f"Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables`` on {run_words()} "
            f"(``{database.name}``, sha256 {DIGESTS[database]}).{note}")


# ======================================================================
#  Pins by edge
# ======================================================================
def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def pins_block(facts, source):
    groups = {}
    for port, edge, layer, x, y in facts["pins"]:
        group = groups.setdefault((bus_name(port), edge), {"bits": set(), "layers": set(), "along": []})
        group["bits"].add(port)
        group["layers"].add(layer)
        group["along"].append(y if edge in ("west", "east") else x)
    if not groups:
        raise CheckError("the database has no signal pins")
    order = sorted(groups, key=lambda key: (EDGES.index(key[1]), min(groups[key]["along"])))
    rows = []
    for name, edge in order:
        group = groups[name, edge]
        indices = [int(bit[len(name) + 1:-1]) for bit in group["bits"] if bit != name]
        port = f"``{name}[{max(indices)}:{min(indices)}]``" if indices else f"``{name}``"
        low, high = min(group["along"]), max(group["along"])
        span = f"{low:.2f}" if high == low else f"{low:.2f} to {high:.2f}"
        rows.append([port, edge, span, ", ".join(sorted(group["layers"])), len(group["bits"])])
    split = sorted({name for name, edge in groups if sum(1 for other, _ in groups if other == name) > 1})

    supplies = {}
    for net, layer, along, width in facts["supply"]:
        supplies.setdefault((net, layer, along, width), 0)
        supplies[net, layer, along, width] += 1
    for net in ("vccd1", "vssd1"):
        if not any(key[0] == net for key in supplies):
            raise CheckError(f"the supply net {net} has no pin")
    supply_rows = [[f"``{net}``", layer, along, width, count]
                   for (net, layer, along, width), count in sorted(supplies.items())]

    text = rst_table(["Port", "Edge", "Span (um)", "Layer", "Pins"], rows) + "\n"
    if split:
        text += prose("These buses are split over two edges: " + ", ".join(f"``{name}``" for name in split)
                      + ".") + "\n"
    text += prose("The supply pins are the straps below, each a pin shape of its net.") + "\n"
    text += rst_table(["Net", "Layer", "Direction", "Width (um)", "Straps"], supply_rows) + "\n"
    return text + prose(source)


# ======================================================================
#  IR drop
# ======================================================================
def ir_block(args):
    if not args.signoff:
        return "IR drop: see the README target table.\n"
    path = need_file(Path(args.signoff), "sign-off report")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} has no 'ir' check")
    items = {item.get("name"): item for item in check.get("items", [])}
    rows = []
    for net in ("vccd1", "vssd1"):
        item = items.get(f"drop/{net}")
        found = item and re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                                  item.get("text", ""))
        if not found:
            raise CheckError(f"{path} gives no drop on {net} in its 'ir' check")
        percent, limit, millivolts, where, x, y = found.groups()
        rows.append([f"``{net}``", f"{float(percent):.3f}", f"{float(millivolts):.3f}",
                     f"``{where}`` ({x}, {y})", item["status"]])
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if len(databases) != 1:
        raise CheckError(f"{path} names {len(databases)} databases among its inputs, not one")
    database = databases[0]
    final = need_file(Path(args.flow) / "6_final.odb", "routed database")
    if report["inputs"][database] != file_digest(final.resolve()):
        raise CheckError(f"{path} signed off another database than {final}")
    text = rst_table(["Net", "Drop (%)", "Drop (mV)", "Worst point (um)", "Result"], rows) + "\n"
    for note in check.get("notes", []):
        text += prose(f"Sign-off describes its analysis as \"{note}\".") + "\n"
    return text + prose(f"Generated by ``scripts/handoff_tables.py`` from the sign-off report on {run_words()} "
                        f"(sign-off version {report.get('version')}, ``{Path(database).name}``, sha256 "
                        f"{report['inputs'][database][:12]}).")


# ======================================================================
#  Scan chains
# ======================================================================
def scan_block(facts, source):
    chains = sorted(facts["chains"])
    if [chain for chain, _, _ in chains] != list(range(CHAINS)):
        raise CheckError(f"the database gave chains {[chain for chain, _, _ in chains]}, not 0 to {CHAINS - 1}")
    for chain, length, ends in chains:
        if not length or not ends:
            raise CheckError(f"chain {chain} reaches {length} flops and "
                             f"{'ends' if ends else 'does not end'} on scan_out[{chain}]")
    total = sum(length for _, length, _ in chains)
    if total != facts["flops"]:
        raise CheckError(f"the chains hold {total} of the {facts['flops']} scan flops")
    rows = [[chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"{length:,}"] for chain, length, _ in chains]
    text = rst_table(["Chain", "Input", "Output", "Flops"], rows) + "\n"
    spares = " The spare flops are on no chain." if any(master == "dfxtp_1" for _, master, *_ in facts["spares"]) else ""
    text += prose(f"The chains hold all {total:,} scan flops.{spares}") + "\n"
    return text + prose(source)


# ======================================================================
#  Spare cells
# ======================================================================
def spare_block(facts, source):
    groups = {}
    for group, master, x, y, placed, fixed in facts["spares"]:
        if not placed:
            raise CheckError(f"a {master} of spare group {group} is not placed")
        if fixed != (master != "dfxtp_1"):
            raise CheckError(f"the {master} of spare group {group} is {'' if fixed else 'not '}do-not-touch")
        groups.setdefault(group, []).append((master, x, y))
    if not groups:
        raise CheckError("the database has no spare cells, so spare_cells.tcl has not run on it")
    rows = []
    for group in sorted(groups):
        cells = groups[group]
        counts = {}
        for master, _, _ in sorted(cells, key=lambda cell: cell[0] == "conb_1"):
            counts[master] = counts.get(master, 0) + 1
        listing = ", ".join(f"{master} x{count}" if count > 1 else master for master, count in counts.items())
        rows.append([f"``spare{group}``", f"{min(x for _, x, _ in cells):.2f}", f"{min(y for _, _, y in cells):.2f}",
                     listing])
    text = rst_table(["Group", "x (um)", "y (um)", "Cells"], rows) + "\n"
    return text + prose(source)


# ======================================================================
#  Document
# ======================================================================
def digest(path):
    return file_digest(Path(path).resolve())[:12]


def run_words():
    return f"the run ``{RUN['name']}`` at commit ``{RUN['commit']}``"


def source_line(command, design, parasitics):
    return (f"Generated by ``scripts/handoff_tables.py`` from ``{command}`` on {run_words()} "
            f"(``{design.name}``, sha256 {DIGESTS[design]}), parasitics {parasitics}.")


def place(text, name, block):
    pattern = re.compile(rf"(^\.\. begin generated: {re.escape(name)}\n)(.*?)(^\.\. end generated: {re.escape(name)}$)",
                         re.MULTILINE | re.DOTALL)
    if len(pattern.findall(text)) != 1:
        raise CheckError(f"the document needs exactly one pair of markers for '{name}'")
    return pattern.sub(lambda match: match.group(1) + "\n" + block + "\n" + match.group(3), text)


DIGESTS = {}
RUN = {}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow folder with 6_final.odb or 3_place.odb")
    parser.add_argument("--parasitics", help="sign-off's parasitics folder, one CORNER.spef for each corner")
    parser.add_argument("--run", required=True, help="name of the run, for example rx64-final")
    parser.add_argument("--commit", required=True, help="short hash of the checkout that built the run")
    parser.add_argument("--checks", default=str(REPORTS), help="folder of the check reports")
    parser.add_argument("--signoff", help="sign-off report.json for the IR drop table")
    parser.add_argument("--only", action="append", choices=TABLES, help="place only this table; may be repeated")
    parser.add_argument("--doc", default=str(ROOT / "doc" / "integration.rst"))
    parser.add_argument("--release", help="place the tables under the markers of this release, for example 1.3")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.checks = Path(args.checks)
    args.work = args.checks / "handoff"
    wanted = args.only or TABLES
    blocks = {}
    try:
        if not re.fullmatch(r"[\w.+-]+", args.run):
            raise CheckError(f"the run name '{args.run}' is empty or has spaces, so the tables cannot name the run")
        if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise CheckError(f"'{args.commit}' is no commit hash, so the tables cannot name the checkout")
        RUN.update(name=args.run, commit=args.commit)
        if {"clock latency", "crossings", "idle power"} & set(wanted):
            design = need_file(Path(args.flow) / "6_final.odb", "routed database").resolve()
            DIGESTS[design] = digest(design)
        if "crossings" in wanted:
            blocks["crossings"] = crossings_block(args, design)
        if "idle power" in wanted:
            blocks["idle power"] = idle_block(args, design)
        if "clock latency" in wanted:
            rows = latency(args, design)
            command = "make handoff-tables-eco1" if args.release else "make handoff-tables"
            blocks["clock latency"] = latency_block(rows, source_line(command, design,
                                                                      parasitics_words("spef", ["ss", "tt", "ff"])))
        if {"pins", "scan chains", "spare cells"} & set(wanted):
            database, note = layout_database(args.flow)
            DIGESTS[database] = digest(database)
            facts = layout(args, database)
            source = layout_source(database, note)
            for name, make in (("pins", pins_block), ("scan chains", scan_block), ("spare cells", spare_block)):
                if name in wanted:
                    blocks[name] = make(facts, source)
        if "ir drop" in wanted:
            blocks["ir drop"] = ir_block(args)
        doc = Path(args.doc)
        text = doc.read_text()
        for name, block in blocks.items():
            text = place(text, f"{name}, release {args.release}" if args.release else name, block)
        doc.write_text(text)
    except CheckError as error:
        print(f"handoff_tables: {error}")
        sys.exit(1)
    for name, block in blocks.items():
        print(f"{name}:\n{block}")
    print(f"handoff_tables: {len(blocks)} tables placed in {args.doc}")
