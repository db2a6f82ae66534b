# ----------------------------------------------------------------------
#  test_flow_checks.py    flow and ECO checks on planted faults
# ----------------------------------------------------------------------

import os
import shutil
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


def run_gate(result, inputs):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "eco_gate.py"), str(result), str(inputs)],
                          capture_output=True, text=True)


def test_eco_gate_fails_on_an_open_net():
    case = ROOT / "tests" / "cases"
    result = run_gate(case / "eco_gate_bad" / "report.json", case / "eco_gate_antenna" / "input.json")
    assert result.returncode == 1
    assert "routing is fail" in result.stderr
    assert "slack did not run" in result.stderr


def test_eco_gate_fails_without_a_report(tmp_path):
    result = run_gate(tmp_path / "report.json", tmp_path / "input.json")
    assert result.returncode == 1
    assert "no sign-off report" in result.stderr


def test_eco_gate_fails_on_a_new_antenna_violation():
    case = ROOT / "tests" / "cases" / "eco_gate_antenna"
    result = run_gate(case / "result.json", case / "input.json")
    assert result.returncode == 1
    assert "new antenna violations (2 against 1): net7702" in result.stderr
    assert "u_row_bank3/net1948" not in result.stderr


def test_eco_gate_passes_the_input_violations():
    case = ROOT / "tests" / "cases" / "eco_gate_antenna"
    result = run_gate(case / "result.json", case / "result.json")
    assert result.returncode == 0, result.stderr


def test_eco_spef_drops_the_changed_nets(tmp_path):
    case = ROOT / "tests" / "cases" / "eco_spef"
    output = tmp_path / "kept.spef"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "eco_spef.py"), str(case / "input.spef"),
                             str(case / "changed.txt"), str(output)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    nets = [line.split()[1] for line in output.read_text().splitlines() if line.startswith("*D_NET")]
    assert nets == ["*1", "*3"]


def test_eco_wires_find_a_planted_gap():
    assert shutil.which("openroad"), "openroad is needed for this check"
    case = ROOT / "tests" / "cases" / "eco_open"
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    result = subprocess.run(["openroad", "-python", "-exit", str(case / "wires.py")],
                            capture_output=True, text=True, env=environment, cwd=case)
    assert result.returncode == 0, result.stderr
    for expected in (case / "expected.txt").read_text().splitlines():
        assert expected in result.stdout, expected


def test_eco_hold_restores_the_wire_and_refuses_a_changed_net():
    case = ROOT / "tests" / "cases" / "eco_hold"
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    result = subprocess.run(["openroad", "-python", "-exit", str(case / "hold.py")],
                            capture_output=True, text=True, env=environment, cwd=case)
    assert result.returncode == 0, result.stderr
    for expected in (case / "expected.txt").read_text().splitlines():
        assert expected in result.stdout, expected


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


def test_clock_route_floor_passes_a_u_turn_only():
    case = ROOT / "tests" / "cases" / "clock_route_short"
    environment = dict(os.environ, TEAK_ROOT=str(ROOT), FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(case / "clock_route_short.tcl")],
                            capture_output=True, text=True, env=environment, timeout=300)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    for expected in (case / "expected.txt").read_text().splitlines():
        assert expected in lines, expected
    assert len([line for line in lines if line.startswith("FAULT")]) == 1
    assert len([line for line in lines if line.startswith("WITHOUT FLOOR")]) == 2


def run_clock_effect(folder):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "eco_clock_effect.py"), "--tables", "--out",
                           str(folder), "--modes", "func", "--corners", "ss"], capture_output=True, text=True)


def test_eco_clock_effect_fails_on_a_moved_sink(tmp_path):
    case = ROOT / "tests" / "cases" / "eco_clock_moved"
    for table in ("before_func_ss.txt", "after_func_ss.txt"):
        shutil.copy(case / table, tmp_path)
    result = run_clock_effect(tmp_path)
    assert result.returncode == 1
    for expected in (case / "expected.txt").read_text().splitlines():
        assert expected in result.stdout, expected


def test_eco_clock_effect_passes_an_unchanged_layout(tmp_path):
    case = ROOT / "tests" / "cases" / "eco_clock_moved"
    for table in ("before_func_ss.txt", "after_func_ss.txt"):
        shutil.copy(case / "before_func_ss.txt", tmp_path / table)
    result = run_clock_effect(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "eco clock effect: PASS" in result.stdout


def test_eco_clock_effect_fails_on_a_cut_table(tmp_path):
    case = ROOT / "tests" / "cases" / "eco_clock_moved"
    shutil.copy(case / "before_func_ss.txt", tmp_path)
    lines = (case / "after_func_ss.txt").read_text().splitlines()
    (tmp_path / "after_func_ss.txt").write_text("\n".join(lines[:-1]) + "\n")
    result = run_clock_effect(tmp_path)
    assert result.returncode == 1
    assert "the check did not run" in result.stderr
    (tmp_path / "after_func_ss.txt").unlink()
    result = run_clock_effect(tmp_path)
    assert result.returncode == 1
    assert "no table at" in result.stderr


def run_eco1_clock_effect(folder, released):
    return subprocess.run([sys.executable, str(ROOT / "eco" / "eco1_clock_effect.py"), "--tables", "--out",
                           str(folder), "--released", str(released), "--modes", "func", "--corners", "ss"],
                          capture_output=True, text=True)


def test_eco1_clock_effect_passes_new_registers(tmp_path):
    case = ROOT / "tests" / "cases" / "eco1_clock_new"
    for table in ("before_func_ss.txt", "after_func_ss.txt"):
        shutil.copy(case / table, tmp_path)
    result = run_eco1_clock_effect(tmp_path, case / "released.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "eco1 clock effect: PASS" in result.stdout
    assert "1 clock sinks are in one layout only" in (tmp_path / "report.txt").read_text()


def test_eco1_clock_effect_fails_released_sinks_lost_or_added(tmp_path):
    case = ROOT / "tests" / "cases" / "eco1_clock_new"
    shutil.copy(case / "before_func_ss.txt", tmp_path)
    shutil.copy(case / "after_bad_func_ss.txt", tmp_path / "after_func_ss.txt")
    result = run_eco1_clock_effect(tmp_path, case / "released.json")
    assert result.returncode == 1
    for expected in (case / "expected.txt").read_text().splitlines():
        assert expected in result.stdout, expected
    result = run_eco1_clock_effect(tmp_path, case / "missing.json")
    assert result.returncode == 1
    assert "no released cells" in result.stderr


def test_eco_wires_shape_sets_see_through_the_encoding():
    assert shutil.which("openroad"), "openroad is needed for this check"
    case = ROOT / "tests" / "cases" / "eco_clock_moved"
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    result = subprocess.run(["openroad", "-python", "-exit", str(case / "shapes.py")],
                            capture_output=True, text=True, env=environment, cwd=case)
    assert result.returncode == 0, result.stderr
    for expected in (case / "shapes_expected.txt").read_text().splitlines():
        assert expected in result.stdout, expected


def run_trim_gate(result, inputs):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "trim_gate.py"), str(result), str(inputs)],
                          capture_output=True, text=True)


def test_trim_gate_fails_on_lost_slack_and_routing():
    case = ROOT / "tests" / "cases" / "trim_gate_bad"
    result = run_trim_gate(case / "result.json", case / "input.json")
    assert result.returncode == 1
    assert "routing is fail" in result.stderr
    assert "slack is fail, was pass" in result.stderr


def test_trim_gate_fails_without_a_report(tmp_path):
    result = run_trim_gate(tmp_path / "report.json", tmp_path / "input.json")
    assert result.returncode == 1
    assert "no sign-off report" in result.stderr


def test_trim_gate_passes_its_input():
    case = ROOT / "tests" / "cases" / "trim_gate_bad"
    result = run_trim_gate(case / "input.json", case / "input.json")
    assert result.returncode == 0, result.stderr
