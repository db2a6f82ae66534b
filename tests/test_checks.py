# ----------------------------------------------------------------------
#  test_checks.py    each project check fails on its bad input
# ----------------------------------------------------------------------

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
    assert "port registers are more than 0.5 ns from their clock's mean" in output


def test_clocks_fail_before_the_tree(tmp_path):
    output = run("clocks.py", CASES / "clocks_bad" / "netlist.v", "--top", "clocks_bad",
                 "--sdc", CASES / "clocks_bad" / "constraints.sdc", "--modes", "func", "--corners", "ss",
                 report=tmp_path / "clocks.txt")
    assert "before the clock tree" in output


def test_idle_power_fails_on_busy_idle(tmp_path):
    case = CASES / "idle_power_bad"
    output = run("idle_power.py", case / "netlist.v", "--top", "idle_power_bad", "--sdc", case / "constraints.sdc",
                 "--vcd", case / "activity.vcd", "--windows", "0", "100", "100", "200", "--scope", "bench/dut",
                 report=tmp_path / "idle_power.txt")
    assert "idle power is 101.4% of full load, over 15%" in output
