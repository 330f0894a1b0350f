# Cases of the spare-cell report

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "checks" / "spare"
CELL_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"


def spare_report(tmp_path, case, *arguments):
    report = tmp_path / "spare_report.txt"
    command = [sys.executable, "scripts/spare_report.py", "--def", str(case), "--lef", str(CELL_LEF),
               "--out", str(report), *arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result, report.read_text() if report.exists() else ""


def test_passes_good_clusters(tmp_path):
    result, report = spare_report(tmp_path, CASES / "good.def")
    assert result.returncode == 0
    assert "2 clusters, 2 with the expected mix and wiring" in result.stdout
    assert "28 spare cells and 2 ties among 40 placed standard cells, 10 without them" in result.stdout
    assert "worst inv_a at 10.62 um from cluster 001" in result.stdout
    assert "cluster 000 at 11.450 9.963 um, 15 cells, mix as expected, wiring as expected" in report
    assert "TAPCELL_ASAP7_75t_L 3" in report
    assert "3 of 3 register clock pins (spares left out) reached" in report
    assert "u_gate                                                       1 leaf nets      1 register pins, fed by clk" in report
    cluster_000 = report.split("cluster 000\n")[1].split("cluster 001\n")[0]
    assert "clknet_leaf_0" in cluster_000 and "4.51 um" in cluster_000
    assert "gclk_leaf_0" in cluster_000 and "16.92 um" in cluster_000
    assert result.stdout.rstrip().endswith("spare_report: PASS")


def test_fails_on_far_cell(tmp_path):
    result, report = spare_report(tmp_path, CASES / "far_cell.def")
    assert result.returncode == 1
    assert "far_inv is 22.90 um from the nearest cluster (000)" in result.stdout
    assert result.stdout.rstrip().endswith(
        "spare_report: FAIL, functional cells over 15 um from a cluster (worst far_inv at 22.90 um)")
    assert "1 cells over 15 um" in report


def test_passes_far_cell_under_a_wider_limit(tmp_path):
    result, _ = spare_report(tmp_path, CASES / "far_cell.def", "--max-distance", "25")
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("spare_report: PASS")


def test_fails_on_spare_output_on_a_net(tmp_path):
    result, report = spare_report(tmp_path, CASES / "output_on_net.def")
    assert result.returncode == 1
    assert "cluster 001: spare_001_inv_1 output Y is on net eco_d, it must be open" in result.stdout
    assert "cluster 001 at 31.430 9.963 um, 15 cells, mix as expected, wiring broken" in report
    assert result.stdout.rstrip().endswith("spare_report: FAIL, a cluster's wiring breaks the convention")


def test_fails_on_missing_cell(tmp_path):
    result, report = spare_report(tmp_path, CASES / "missing_cell.def")
    assert result.returncode == 1
    assert "cluster 000: xor2_1 (XOR2x1_ASAP7_75t_L) is missing" in result.stdout
    assert "cluster 000 at" in report and "14 cells, mix differs" in report
    assert result.stdout.rstrip().endswith("spare_report: FAIL, a cluster's mix differs from the expected one")


def test_fails_on_spare_flop_clocked_by_the_tree(tmp_path):
    text = (CASES / "good.def").read_text()
    text = text.replace(" ( spare_001_dff CLK )", "")
    text = text.replace("( clkbuf_0 Y ) ( reg_a CLK )", "( clkbuf_0 Y ) ( reg_a CLK ) ( spare_001_dff CLK )")
    case = tmp_path / "clocked_spare.def"
    case.write_text(text)
    result, _ = spare_report(tmp_path, case)
    assert result.returncode == 1
    assert "spare_001_dff clock CLK is on clknet_leaf_0, not spare_001_tie_lo" in result.stdout
    assert "spare_report: FAIL, a cluster's wiring breaks the convention" in result.stdout


def test_fails_without_spares(tmp_path):
    lines = (CASES / "good.def").read_text().splitlines()
    kept = [line for line in lines if "spare_" not in line and "( spare" not in line]
    text = "\n".join(kept) + "\n"
    text = text.replace("COMPONENTS 45 ;", "COMPONENTS 15 ;").replace("NETS 14 ;", "NETS 12 ;")
    case = tmp_path / "no_spares.def"
    case.write_text(text)
    result, report = spare_report(tmp_path, case)
    assert result.returncode == 1
    assert "the DEF has no spare cells" in result.stdout
    assert "Clusters: 0" in report
    assert result.stdout.rstrip().endswith("spare_report: FAIL, no spare cells")


def test_fails_on_miscounted_components(tmp_path):
    case = tmp_path / "miscounted.def"
    case.write_text((CASES / "good.def").read_text().replace("COMPONENTS 45 ;", "COMPONENTS 46 ;"))
    result, _ = spare_report(tmp_path, case)
    assert result.returncode == 1
    assert "COMPONENTS declares 46, 45 read" in result.stdout
    assert result.stdout.rstrip().endswith("spare_report: FAIL, the check could not run")


def test_fails_on_missing_def(tmp_path):
    result, _ = spare_report(tmp_path, CASES / "no_such_layout.def")
    assert result.returncode == 1
    assert "no_such_layout.def" in result.stdout
    assert result.stdout.rstrip().endswith("spare_report: FAIL, the check could not run")
