# Mapping a gate-level patch onto spare cells

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
LAYOUT = ROOT / "tests" / "cases" / "checks" / "spare" / "good.def"


def eco_spares(tmp_path, patch_text):
    patch = tmp_path / "patch.txt"
    patch.write_text(patch_text)
    out = tmp_path / "spares.txt"
    result = subprocess.run([sys.executable, "scripts/eco_spares.py", "--patch", str(patch), "--def", str(LAYOUT),
                             "--out", str(out), "--header", "test list"],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result, out.read_text() if out.exists() else ""


def test_good_patch_lands_on_the_nearest_cluster(tmp_path):
    result, spares = eco_spares(tmp_path, "gate both NAND2 n_a n_b\ngate both_n INV both\nmove reg_b/D both_n\n")
    assert result.returncode == 0
    lines = [line for line in spares.splitlines() if not line.startswith("#")]
    assert lines[0].startswith("spare spare_0") and "A=n_a B=n_b Y=eco2_both" in lines[0]
    assert "_nand2_0 " in lines[0]
    assert lines[1].endswith("A=eco2_both Y=eco2_both_n")
    assert lines[2] == "move reg_b/D eco2_both_n"


def test_tied_input_is_left_off_the_line(tmp_path):
    result, spares = eco_spares(tmp_path, "gate one INV -\nmove inv_a/A one\n")
    assert result.returncode == 0
    assert any(line.endswith("_inv_0 Y=eco2_one") for line in spares.splitlines())


def test_anchor_places_the_gate_beside_that_cell(tmp_path):
    result, spares = eco_spares(tmp_path, "gate far INV n_a @reg_b\n")
    assert result.returncode == 0
    assert "spare spare_001_inv_0 A=n_a Y=eco2_far" in spares


def test_unknown_net_fails(tmp_path):
    result, spares = eco_spares(tmp_path, "gate lost NAND2 n_a no_such_net\n")
    assert result.returncode == 1
    assert "no_such_net is neither a gate nor a driven net" in result.stdout
    assert spares == ""


def test_unknown_pin_and_output_pin_fail(tmp_path):
    result, _ = eco_spares(tmp_path, "gate g INV n_a\nmove reg_b/Q g\n")
    assert result.returncode == 1
    assert "reg_b/Q is not a connected pin" in result.stdout
    result, _ = eco_spares(tmp_path, "gate g INV n_a\nmove inv_a/Y g\n")
    assert result.returncode == 1
    assert "inv_a/Y is an output" in result.stdout


def test_bad_lines_fail(tmp_path):
    for text in ("gate g NAND3 n_a n_b n_r\n", "gate g NAND2 n_a\n", "wire n_a n_b\n", "gate g INV n_a @nowhere\n"):
        result, _ = eco_spares(tmp_path, text)
        assert result.returncode == 1, text


def test_a_kind_runs_out(tmp_path):
    text = "".join(f"gate g{i} AOI22 n_a n_b n_a n_b\n" for i in range(4))
    result, _ = eco_spares(tmp_path, text)
    assert result.returncode == 1
    assert "no cluster holds a free AOI22" in result.stdout
