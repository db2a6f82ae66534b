# ----------------------------------------------------------------------
#  test_flow_checks.py    flow checks on planted faults
# ----------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "report_bad"


def test_report_check_fails_on_each_planted_fault():
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_reports.py"), str(CASE / "place_func.log")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    for expected in (CASE / "expected.txt").read_text().splitlines():
        assert expected in result.stdout, expected
    assert "bf_clk" not in result.stdout


def test_eco_gate_fails_on_an_open_net():
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "eco_gate.py"),
                             str(ROOT / "tests" / "cases" / "eco_gate_bad" / "report.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "routing is fail" in result.stderr
    assert "slack did not run" in result.stderr


def test_eco_gate_fails_without_a_report(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "eco_gate.py"), str(tmp_path / "report.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no sign-off report" in result.stderr


def test_clock_net_check_finds_each_planted_fault():
    case = ROOT / "tests" / "cases" / "clock_nets_bad"
    environment = dict(os.environ, TEAK_ROOT=str(ROOT), FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(case / "clock_nets_bad.tcl")],
                            capture_output=True, text=True, env=environment, timeout=300)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    for expected in (case / "expected.txt").read_text().splitlines():
        assert expected in lines, expected
    assert len([line for line in lines if line.startswith("FAULT")]) == 2
