# Spare-cell report against a patch list

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "checks" / "spare"
CELL_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"


def spare_report(tmp_path, case, patch=None):
    report = tmp_path / "spare_report.txt"
    command = [sys.executable, "scripts/spare_report.py", "--def", str(case), "--lef", str(CELL_LEF),
               "--out", str(report)]
    if patch is not None:
        command += ["--patch", str(patch)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result, report.read_text() if report.exists() else ""


def write_list(tmp_path, text):
    path = tmp_path / "spares.txt"
    path.write_text(text)
    return path


def test_passes_a_patch_wired_as_listed(tmp_path):
    result, report = spare_report(tmp_path, CASES / "patched.def", CASES / "patched_spares.txt")
    assert result.returncode == 0
    assert "uses 2 spares in 1 cluster, its move lines (1) are not checked here" in result.stdout
    assert "2 clusters, 2 with the expected mix and wiring" in result.stdout
    assert "cluster 000 uses inv_0 nand2_0, 12 spares left" in result.stdout
    assert "26 spares left free, 2 used" in result.stdout
    assert "nand2_0 1 free, reach 26.08 um (reg_r to cluster 001)" in result.stdout
    assert "nand2_1 2 free, reach 10.62 um (inv_a to cluster 001)" in result.stdout
    assert "cluster 000: 12 free (inv_1 buf_0 buf_1 delay nand2_1 nor2_0 nor2_1 aoi22 oai22 xor2_0 xor2_1 dff), " \
           "used inv_0 nand2_0" in report
    assert "inv_0      INVx2_ASAP7_75t_L          1     1  26.08 um  reg_r to cluster 001" in report
    assert result.stdout.rstrip().endswith("spare_report: PASS")


def test_fails_on_a_wired_spare_outside_the_list(tmp_path):
    result, report = spare_report(tmp_path, CASES / "patched.def", CASES / "patched_unlisted.txt")
    assert result.returncode == 1
    assert "cluster 000: spare_000_inv_0 input A is on eco_n, not spare_000_tie_lo" in result.stdout
    assert "cluster 000: spare_000_inv_0 output Y is on net eco_n_inv, it must be open" in result.stdout
    assert "wiring broken" in report.split("cluster 000 at")[1].splitlines()[0]
    assert result.stdout.rstrip().endswith("spare_report: FAIL, a spare outside the patch list is wired")


def test_fails_on_a_listed_spare_on_another_net(tmp_path):
    result, _ = spare_report(tmp_path, CASES / "patched.def", CASES / "patched_wrong_net.txt")
    assert result.returncode == 1
    assert "cluster 000: spare_000_nand2_0 input B is on n_b, the patch list gives n_r" in result.stdout
    assert result.stdout.rstrip().endswith(
        "spare_report: FAIL, a listed spare is not wired as the patch list gives")


def test_fails_on_a_listed_spare_with_an_unnamed_input_off_the_tie(tmp_path):
    patch = write_list(tmp_path, "spare spare_000_nand2_0 A=n_a Y=eco_n\n"
                                 "spare spare_000_inv_0 A=eco_n Y=eco_n_inv\n")
    result, _ = spare_report(tmp_path, CASES / "patched.def", patch)
    assert result.returncode == 1
    assert "cluster 000: spare_000_nand2_0 input B is on n_b, not spare_000_tie_lo" in result.stdout
    assert result.stdout.rstrip().endswith(
        "spare_report: FAIL, a listed spare is not wired as the patch list gives")


def test_fails_on_a_listed_output_left_open(tmp_path):
    patch = write_list(tmp_path, "spare spare_001_buf_0 A=n_a Y=eco_spare\n")
    result, _ = spare_report(tmp_path, CASES / "good.def", patch)
    assert result.returncode == 1
    assert "cluster 001: spare_001_buf_0 input A is on spare_001_tie_lo, the patch list gives n_a" in result.stdout
    assert "cluster 001: spare_001_buf_0 output Y is open, the patch list gives eco_spare" in result.stdout


def test_fails_on_a_listed_spare_missing_from_the_def(tmp_path):
    patch = write_list(tmp_path, "spare spare_007_inv_0 A=n_a Y=eco_n\n")
    result, _ = spare_report(tmp_path, CASES / "good.def", patch)
    assert result.returncode == 1
    assert "spare_007_inv_0 is in the patch list but not in the DEF" in result.stdout


def test_passes_the_good_case_on_an_empty_list(tmp_path):
    patch = write_list(tmp_path, "# no spares used\n\n")
    result, report = spare_report(tmp_path, CASES / "good.def", patch)
    assert result.returncode == 0
    assert "uses 0 spares in 0 clusters" in result.stdout
    assert "28 spares left free, 0 used" in result.stdout
    assert "dff 2 free, reach 10.62 um (inv_a to cluster 001)" in result.stdout
    assert "Patch list: " in report
    assert result.stdout.rstrip().endswith("spare_report: PASS")


def test_keeps_the_convention_without_a_list(tmp_path):
    result, _ = spare_report(tmp_path, CASES / "patched.def")
    assert result.returncode == 1
    assert "cluster 000: spare_000_nand2_0 output Y is on net eco_n, it must be open" in result.stdout
    assert "patch list" not in result.stdout
    assert result.stdout.rstrip().endswith("spare_report: FAIL, a cluster's wiring breaks the convention")


def test_fails_on_other_kinds_of_line(tmp_path):
    cases = {
        "swap spare_000_inv_0 spare_001_inv_0\n": "line 1: 'swap' starts neither a spare nor a move line",
        "spare spare_000_tie L=n_a\n": "spare_000_tie holds its cluster's spare inputs low and cannot be used",
        "spare reg_a D=n_a\n": "reg_a is not a spare instance",
        "spare spare_000_inv_0\n": "a spare line needs an instance and at least one PIN=NET",
        "spare spare_000_inv_0 A n_a\n": "A is not PIN=NET",
        "spare spare_000_inv_0 A=n_a A=n_b\n": "pin A of spare_000_inv_0 is given twice",
        "spare spare_000_inv_0 A=n_a\nspare spare_000_inv_0 Y=n_b\n": "line 2: spare_000_inv_0 is listed again, first on line 1",
        "move reg_b D n_a\n": "a move line is 'move <instance>/<pin> <net>'",
        "move spare_000_inv_0/A n_a\n": "spare_000_inv_0 is a spare, its pins go on a spare line",
    }
    for text, message in cases.items():
        print(f"patch list: {text!r}")
        result, _ = spare_report(tmp_path, CASES / "good.def", write_list(tmp_path, text))
        assert result.returncode == 1
        assert message in result.stdout
        assert result.stdout.rstrip().endswith("spare_report: FAIL, the patch list could not be read")


def test_fails_on_a_missing_list(tmp_path):
    result, _ = spare_report(tmp_path, CASES / "good.def", tmp_path / "no_such_list.txt")
    assert result.returncode == 1
    assert "no_such_list.txt" in result.stdout
    assert result.stdout.rstrip().endswith("spare_report: FAIL, the patch list could not be read")
