# Cases of the ungated flip-flop count

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "checks" / "ungated_flops"


def ungated_flops(name):
    command = [sys.executable, "scripts/ungated_flops.py", str(CASES / name), "--registers"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def test_counts_through_buffer_and_gate():
    result = ungated_flops("gated.v")
    assert result.returncode == 0
    assert "3 flip-flops, 1 clock gates" in result.stdout
    assert "u_unit.flag" in result.stdout
    assert "u_other.stage1" in result.stdout
    assert "2 of 3 flip-flops have no clock gate" in result.stdout
    assert result.stdout.rstrip().endswith("ungated_flops: PASS")


def test_fails_on_clock_from_logic():
    result = ungated_flops("clock_from_logic.v")
    assert result.returncode == 1
    assert "driven by AND2x2_ASAP7_75t_L clock_and" in result.stdout
    assert result.stdout.rstrip().endswith("ungated_flops: FAIL")


def test_fails_on_unparsed_statement():
    result = ungated_flops("../vt_share/unparsed.v")
    assert result.returncode == 1
    assert "statement not understood" in result.stdout
    assert result.stdout.rstrip().endswith("ungated_flops: FAIL")


def test_fails_on_netlist_without_flops(tmp_path):
    netlist = tmp_path / "no_flops.v"
    netlist.write_text("module no_flops (a, y);\n  input a;\n  output y;\n  INVx1_ASAP7_75t_L g1 (.A(a), .Y(y));\nendmodule\n")
    result = ungated_flops(netlist)
    assert result.returncode == 1
    assert "no flip-flop found" in result.stdout


def test_fails_on_missing_file():
    result = ungated_flops("no_such_netlist.v")
    assert result.returncode == 1
    assert "file not found" in result.stdout
