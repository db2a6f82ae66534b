# ----------------------------------------------------------------------
#  test_checks.py    each project check fails on its bad input
# ----------------------------------------------------------------------

import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT    = Path(__file__).resolve().parents[1]
CASES   = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"


def run(script, *arguments, report):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments), "--report", str(report)],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1, result.stdout + result.stderr
    assert report.is_file()
    return result.stdout


def test_gating_fails_below_the_share(tmp_path):
    output = run("gating.py", CASES / "gating_bad" / "netlist.v", "--top", "gating_bad",
                 report=tmp_path / "gating.txt")
    assert "25.0% of flops are gated, below 90%" in output


def test_gating_fails_without_a_database(tmp_path):
    output = run("gating.py", tmp_path / "missing.odb", report=tmp_path / "gating.txt")
    assert "check did not run: no database" in output


def test_utilization_fails_on_outline_and_density(tmp_path):
    placed = CASES / "utilization_bad" / "placed.def"
    output = run("utilization.py", placed, "--start", placed, report=tmp_path / "utilization.txt")
    assert "die aspect ratio 3.000" in output
    assert "starting utilization 2.45% is below 46%" in output


def test_utilization_fails_without_a_start(tmp_path):
    output = run("utilization.py", CASES / "utilization_bad" / "placed.def", report=tmp_path / "utilization.txt")
    assert "check did not run: no synthesized database" in output


def test_xcheck_fails_without_reset(tmp_path):
    output = run("xcheck.py", "--stimulus", CASES / "xcheck_no_reset.sv", report=tmp_path / "xcheck.txt")
    assert "in_ready is x at" in output
    assert "bf_clk is x at" in output


def test_xcheck_simulates_the_trees_rtl(tmp_path):
    output = run("xcheck.py", "--tree", CASES / "xcheck_tree_bad", report=tmp_path / "xcheck.txt")
    assert "in_ready is x at" in output
    assert "bf_clk is x at" in output


def test_xcheck_fails_without_the_trees_design_list(tmp_path):
    output = run("xcheck.py", "--tree", tmp_path, report=tmp_path / "xcheck.txt")
    assert f"check did not run: no design.json at {tmp_path / 'design.json'}" in output


def test_crossings_fail_on_cut_and_slow_paths(tmp_path):
    output = run("crossings.py", CASES / "crossings_bad" / "netlist.v", "--top", "crossings_bad",
                 "--sdc", CASES / "crossings_bad" / "constraints.sdc", "--clocks", "clk_root clk_half",
                 report=tmp_path / "crossings.txt")
    assert "clk_root to clk_half: 1 unconstrained endpoints, such as half_capture/D" in output
    assert "clk_half to clk_root: ss setup slack" in output
    assert (tmp_path / "crossings.csv").is_file()


def test_scan_shift_fails_on_broken_chains(tmp_path):
    output = run("scan_shift.py", CASES / "scan_bad" / "netlist.v", "--top", "scan_bad", "--chains", "3",
                 report=tmp_path / "scan_shift.txt")
    assert "chain 1: traced back from scan_out[1] to tied tie" in output
    assert "chain 2: scan_out[2] never repeats the pattern shifted in" in output
    assert "the chains hold 4 flops and the netlist has 7" in output
    assert "chain 0" not in output.split("Chains, traced")[0]


def test_clocks_fail_on_an_unbalanced_tree(tmp_path):
    output = run("clocks.py", CASES / "clocks_bad" / "netlist.v", "--top", "clocks_bad",
                 "--sdc", CASES / "clocks_bad" / "constraints.sdc", "--modes", "func", "--corners", "ss",
                 "--stage", "propagated", "--clocks", "clk_root clk_half", report=tmp_path / "clocks.txt")
    assert "clk_root skew" in output
    assert "clk_root insertion" in output
    assert "clk_root to clk_half arrivals differ" in output


def test_clocks_fail_before_the_tree(tmp_path):
    output = run("clocks.py", CASES / "clocks_bad" / "netlist.v", "--top", "clocks_bad",
                 "--sdc", CASES / "clocks_bad" / "constraints.sdc", "--modes", "func", "--corners", "ss",
                 report=tmp_path / "clocks.txt")
    assert "before the clock tree" in output


def test_clocks_fail_on_clock_path_slew(tmp_path):
    case = CASES / "clock_slew_bad"
    output = run("clocks.py", case / "netlist.v", "--top", "clock_slew_bad", "--sdc", case / "constraints.sdc",
                 "--modes", "func", "--corners", "ss", "--stage", "propagated", "--clocks", "clk_root",
                 report=tmp_path / "clocks.txt")
    assert "func ss_100C_1v60: 2 clock network pins over the clock-path slew limit" in output
    over = (tmp_path / "clocks_slew.csv").read_text()
    assert "clock gates,sdlclkp_4,gate/CLK" in over
    assert "small clock buffers,clkbuf_1,weak/X" in over
    assert "leaf/" not in over and "first/CLK" not in over


def test_clocks_fail_without_a_slew_limit(tmp_path):
    output = run("clocks.py", CASES / "clocks_bad" / "netlist.v", "--top", "clocks_bad",
                 "--sdc", CASES / "clocks_bad" / "constraints.sdc", "--modes", "func", "--corners", "ss",
                 "--stage", "propagated", "--clocks", "clk_root clk_half", report=tmp_path / "clocks.txt")
    assert "constraints.sdc sets no clock-path slew limit (set_max_transition -clock_path) on clk_half, clk_root" \
        in output


@pytest.mark.parametrize("script", ["clocks.py", "crossings.py", "idle_power.py"])
def test_routed_database_fails_without_signoff_parasitics(tmp_path, script):
    routed = tmp_path / "6_final.odb"
    routed.write_bytes(b"routed layout")
    output = run(script, routed, report=tmp_path / "report.txt")
    assert "6_final.odb is routed, so it is timed on sign-off's own extraction, and no parasitics folder was given" \
        in output


def signoff_folder(tmp_path, database_digest, corners=()):
    folder = tmp_path / "signoff"
    (folder / "parasitics").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"inputs": {"build/flow/6_final.odb": database_digest}}))
    for corner in corners:
        (folder / "parasitics" / f"{corner}.spef").write_text("*SPEF \"ieee 1481-1999\"\n")
    return folder / "parasitics"


def test_routed_database_fails_without_a_corner_spef(tmp_path):
    routed = tmp_path / "6_final.odb"
    routed.write_bytes(b"routed layout")
    parasitics = signoff_folder(tmp_path, hashlib.sha256(b"routed layout").hexdigest(), ["ss_100C_1v60"])
    output = run("clocks.py", routed, "--parasitics", parasitics, "--corners", "ss ff", report=tmp_path / "clocks.txt")
    assert f"no sign-off SPEF of ff_n40C_1v95 at {parasitics / 'ff_n40C_1v95.spef'}" in output


def test_routed_database_fails_on_another_runs_spef(tmp_path):
    routed = tmp_path / "6_final.odb"
    routed.write_bytes(b"routed layout")
    parasitics = signoff_folder(tmp_path, hashlib.sha256(b"an earlier layout").hexdigest(), ["ss_100C_1v60"])
    output = run("clocks.py", routed, "--parasitics", parasitics, "--corners", "ss", report=tmp_path / "clocks.txt")
    assert "timed another database than" in output


def handoff(*arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / "handoff_tables.py"), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_handoff_tables_fail_without_a_run_name(tmp_path):
    result = handoff("--flow", tmp_path, "--run", "", "--commit", "93836d4", "--doc", tmp_path / "doc.rst")
    assert result.returncode == 1
    assert "the run name '' is empty or has spaces" in result.stdout
    result = handoff("--flow", tmp_path, "--run", "rx64-final", "--commit", "", "--doc", tmp_path / "doc.rst")
    assert result.returncode == 1
    assert "'' is no commit hash" in result.stdout


def test_handoff_tables_fail_on_the_flows_parasitics(tmp_path):
    flow = tmp_path / "flow"
    flow.mkdir()
    (flow / "6_final.odb").write_bytes(b"routed layout")
    checks = tmp_path / "checks"
    checks.mkdir()
    (checks / "crossings.txt").write_text(f"design       {flow / '6_final.odb'}\n"
                                          "parasitics   extracted (SPEF)\n"
                                          "crossings: PASS\n")
    (checks / "crossings.rst").write_text("== ==\na  b\n== ==\n")
    doc = tmp_path / "doc.rst"
    doc.write_text(".. begin generated: crossings\n.. end generated: crossings\n")
    result = handoff("--flow", flow, "--checks", checks, "--only", "crossings", "--run", "rx64-final",
                     "--commit", "93836d4", "--doc", doc)
    assert result.returncode == 1
    assert "was timed on extracted (SPEF), not on sign-off's extraction" in result.stdout


def test_idle_power_fails_on_busy_idle(tmp_path):
    case = CASES / "idle_power_bad"
    output = run("idle_power.py", case / "netlist.v", "--top", "idle_power_bad", "--sdc", case / "constraints.sdc",
                 "--vcd", case / "activity.vcd", "--windows", "0", "100", "100", "200", "--scope", "bench/dut",
                 report=tmp_path / "idle_power.txt")
    assert "idle power is 101.4% of full load, over 15%" in output


def test_idle_power_fails_without_the_trees_design_list(tmp_path):
    case = CASES / "idle_power_bad"
    output = run("idle_power.py", case / "netlist.v", "--top", "idle_power_bad", "--sdc", case / "constraints.sdc",
                 "--tree", tmp_path, report=tmp_path / "idle_power.txt")
    assert f"check did not run: no design.json at {tmp_path / 'design.json'}" in output
