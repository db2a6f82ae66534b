#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  handoff_tables.py    generated tables of the integration notes
# ----------------------------------------------------------------------

import argparse
import csv
import hashlib
import re
import sys
import textwrap
from pathlib import Path

from check_common import ROOT, SCRIPTS, CheckError, need_file, run_tool
from timing_setup import FUNC_SDC, timing_env

CORNERS   = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
BF_BUDGET = 24.0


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


# ======================================================================
#  bf_clk latency and bf outputs
# ======================================================================
def latency(args, design):
    options = argparse.Namespace(design=str(design), top="teak_ct", sdc=str(FUNC_SDC), spef=args.spef,
                                 clocks="clk_root clk_half clk_quarter bf_clk", stage="auto")
    rows = []
    for corner in ("ss", "tt", "ff"):
        _, env = timing_env(options, corner)
        if env["CHECK_PROPAGATED"] != "1" or env["CHECK_PARASITICS"] != "spef":
            raise CheckError("the latency table needs a routed database with its SPEF")
        log = args.work / f"latency_{corner}.log"
        command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPTS / "handoff_tables.tcl")]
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
    return text + "\n" + prose(source_line("make check-crossings", design, field(lines, "parasitics", report)))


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
    return text + "\n" + prose(source_line("make check-idle-power", design, field(lines, "parasitics", report)))


# ======================================================================
#  Document
# ======================================================================
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def source_line(command, design, parasitics):
    return (f"Generated by ``scripts/handoff_tables.py`` from ``{command}`` on the run "
            f"``{design.parent.name}`` (``{design.name}``, sha256 {DIGESTS[design]}), parasitics {parasitics}.")


def place(text, name, block):
    pattern = re.compile(rf"(^\.\. begin generated: {re.escape(name)}\n)(.*?)(^\.\. end generated: {re.escape(name)}$)",
                         re.MULTILINE | re.DOTALL)
    if len(pattern.findall(text)) != 1:
        raise CheckError(f"the document needs exactly one pair of markers for '{name}'")
    return pattern.sub(lambda match: match.group(1) + "\n" + block + "\n" + match.group(3), text)


DIGESTS = {}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow folder with 6_final.odb")
    parser.add_argument("--spef", help="parasitics for the latency table; default the flow's 6_final.spef")
    parser.add_argument("--checks", default=str(ROOT / "build" / "checks"), help="folder of the check reports")
    parser.add_argument("--doc", default=str(ROOT / "doc" / "integration.rst"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.checks = Path(args.checks)
    args.work = args.checks / "handoff"
    try:
        design = need_file(Path(args.flow) / "6_final.odb", "routed database").resolve()
        args.spef = str(need_file(args.spef or Path(args.flow) / "6_final.spef", "SPEF").resolve())
        DIGESTS[design] = digest(design)
        blocks = {
            "crossings": crossings_block(args, design),
            "idle power": idle_block(args, design),
        }
        rows = latency(args, design)
        blocks["clock latency"] = latency_block(rows, source_line("make handoff-tables", design,
                                                                  f"``{Path(args.spef).name}``"))
        doc = Path(args.doc)
        text = doc.read_text()
        for name, block in blocks.items():
            text = place(text, name, block)
        doc.write_text(text)
    except CheckError as error:
        print(f"handoff_tables: {error}")
        sys.exit(1)
    for name, block in blocks.items():
        print(f"{name}:\n{block}")
    print(f"handoff_tables: {len(blocks)} tables placed in {args.doc}")
