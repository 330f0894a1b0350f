# Hold slack lost between repair and routing

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "hold_loss.py"
CASES = ROOT / "tests" / "cases" / "checks" / "hold_loss"


def run(folder, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--dir", str(folder), "--stages", "cts",
                           "--changed", "u_readout.off_steps*/D", "--out", str(out)],
                          capture_output=True, text=True)


def test_loss_by_corner_and_mode(tmp_path):
    result = run(CASES, tmp_path / "loss.txt")
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "loss.txt").read_text()
    assert "cts func FF: worst loss 7.5 ps at u_b.d_reg/D (12.0 after repair, 4.5 routed)" in report
    assert "cts    shift  FF          2        7.5" in report
    assert "cts func SS, routed only (1): u_c.new_reg/D" in report
    assert "cts func FF, changed by the ECO (1): u_readout.off_steps[0]$_DFF_P_/D" in report


def test_unfinished_routed_run_fails(tmp_path):
    folder = tmp_path / "slacks"
    shutil.copytree(CASES, folder)
    routed = folder / "routed_shift_FF.tsv"
    routed.write_text("\n".join(routed.read_text().splitlines()[:-1]) + "\n")
    result = run(folder, tmp_path / "loss.txt")
    assert result.returncode == 1
    assert "routed_shift_FF.tsv: no end line" in result.stdout


def test_missing_listing_fails(tmp_path):
    folder = tmp_path / "slacks"
    shutil.copytree(CASES, folder)
    (folder / "cts_shift.tsv").unlink()
    result = run(folder, tmp_path / "loss.txt")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
