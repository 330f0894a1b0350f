# Hold cell count of a netlist against a limit

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "hold_cells.py"
CASES = ROOT / "tests" / "cases" / "checks" / "hold_cells"


def run(netlist, limit):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--max", str(limit)],
                          capture_output=True, text=True)


def test_netlist_over_the_limit_fails():
    result = run(CASES / "bad.v", 2)
    assert result.returncode == 1
    assert "hold_cells: BUFx2_ASAP7_75t_R 1" in result.stdout
    assert "hold_cells: HB1xp67_ASAP7_75t_R 1" in result.stdout
    assert "3 hold cells of 5 instances, limit 2" in result.stdout
    assert "FAIL: 1 over the limit" in result.stdout


def test_netlist_within_the_limit_passes():
    result = run(CASES / "good.v", 2)
    assert result.returncode == 0, result.stdout
    assert "1 hold cells of 3 instances, limit 2" in result.stdout
    assert "hold_cells: PASS" in result.stdout


def test_file_without_cells_fails(tmp_path):
    netlist = tmp_path / "empty.v"
    netlist.write_text("module empty (a);\n  input a;\nendmodule\n")
    result = run(netlist, 10)
    assert result.returncode == 1
    assert "no cell instance" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "absent.v", 10)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
