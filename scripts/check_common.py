# ----------------------------------------------------------------------
#  check_common.py    tool runs and reports shared by the checks
# ----------------------------------------------------------------------

import functools
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[1]
SCRIPTS   = ROOT / "scripts"
REPORTS   = ROOT / os.environ.get("CHECK_REPORTS", "build/checks")
THREADS   = os.environ.get("CHECK_THREADS", "4")
PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS     = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
SRAM_NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_HOME = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_sram_macros"

CORNERS = {
    "ss": "ss_100C_1v60",
    "ff": "ff_n40C_1v95",
    "tt": "tt_025C_1v80",
}


class CheckError(Exception):
    pass


class Check:
    def __init__(self, name, report=None):
        self.name = name
        self.report = Path(report) if report else REPORTS / f"{name}.txt"
        self.lines = []
        self.misses = []

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def miss(self, text):
        self.misses.append(text)
        self.say(f"FAIL {text}")

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def finish(self):
        verdict = f"{self.name}: FAIL, {len(self.misses)} misses" if self.misses else f"{self.name}: PASS"
        self.say(verdict)
        self.report.parent.mkdir(parents=True, exist_ok=True)
        self.report.write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.misses else 0)

    def abort(self, reason):
        self.miss(f"check did not run: {reason}")
        self.finish()


def need_file(path, what):
    if not path:
        raise CheckError(f"no {what} was given, because the flow has not written it yet")
    if not Path(path).is_file():
        raise CheckError(f"no {what} at {path}")
    return Path(path)


def run_tool(command, log, env=None, timeout=3600, cwd=ROOT):
    """Runs a tool to its end and returns its output lines. A non-zero exit
    or a time-out raises, so no caller can read a cut-short run as a pass."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ)
    full_env.update(env or {})
    try:
        result = subprocess.run(command, cwd=cwd, env=full_env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout.splitlines()


def openroad(script, log, env, timeout=3600):
    """Runs a Tcl script of this folder and returns its CHECK lines, split
    into fields. The script must close with 'CHECK end'."""
    command = ["openroad", "-no_init", "-threads", THREADS, "-exit", str(SCRIPTS / script)]
    lines = run_tool(command, log, env, timeout)
    records = [line.split()[1:] for line in lines if line.startswith("CHECK ")]
    if not records or records[-1] != ["end"]:
        raise CheckError(f"{script} stopped before its end (log {log})")
    return records[:-1]


def sram_views(directory):
    """Writes a copy of the typical SRAM Liberty for each corner under its
    own library name, because OpenSTA keeps only the first of two libraries
    that share a name."""
    source = need_file(SRAM_HOME / "lib" / f"{SRAM_NAME}_TT_1p8V_25C.lib", "SRAM Liberty")
    text = source.read_text()
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        renamed, count = re.subn(r"^library\s*\((\S+?)_lib\)", rf"library (\1_{corner})", text, count=1,
                                 flags=re.MULTILINE)
        if count != 1:
            raise CheckError(f"{source} has no library line")
        (directory / f"{SRAM_NAME}_{corner}.lib").write_text(renamed)
    return directory


def sram_model(directory):
    """Writes a copy of the kit's SRAM model that Icarus accepts. Icarus
    rejects the original because its memory is declared below its first
    use, so the copy declares it first, and it keeps the read log quiet."""
    model = need_file(SRAM_HOME / "verilog" / f"{SRAM_NAME}.v", "SRAM model").read_text()
    memory = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*$", model, re.MULTILINE)
    holds = re.search(r"^\s*parameter T_HOLD.*$", model, re.MULTILINE)
    if not memory or not holds:
        raise CheckError("the SRAM model has no memory or T_HOLD line to move")
    model = model.replace(memory.group(0), "")
    model = model.replace(holds.group(0), holds.group(0) + "\n" + memory.group(0).strip())
    model = model.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    path = directory / f"{SRAM_NAME}.v"
    path.write_text(model)
    return path


def cell_models():
    return [need_file(CELLS / "verilog" / "primitives.v", "cell primitives"),
            need_file(CELLS / "verilog" / "sky130_fd_sc_hd.v", "cell models")]


def design_env(design, top="teak_ct", corners="ss ff tt", sdc=None):
    """Environment read by load_design.tcl."""
    env = {
        "CHECK_DESIGN":  str(Path(design).resolve()),
        "CHECK_TOP":     top,
        "CHECK_CORNERS": corners,
        "CHECK_VIEWS":   str(sram_views(REPORTS / "views")),
    }
    if sdc:
        env["CHECK_SDC"] = str(Path(sdc).resolve())
    return env


@functools.lru_cache(maxsize=None)
def file_digest(path):
    """The sha256 of a file, in full."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def latest(*paths):
    """The first of the paths that exists, in the order given."""
    for path in paths:
        if Path(path).is_file():
            return Path(path)
    return None
