# ----------------------------------------------------------------------
#  test_flow_checks.py    placement report check on a broken report
# ----------------------------------------------------------------------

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
