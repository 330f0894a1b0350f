# Route overflow check

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "route_overflow.py"

TABLE = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M2              554098         70691           12.76%             2 /  0 / {m2}
---------------------------------------------------------------------------------------
Total          3947843        643902           16.31%             2 /  0 / {total}
"""

VIOLATION = """violation type: Horizontal congestion
\tsrcs: net:_01081_ net:_02596_
\tcomment: capacity:19 usage:20 congestion:1
\tbbox = (117.9900, 114.0000) - (118.5600, 114.5700) on Layer -
"""


def write_case(tmp_path, total, edges, report_exists=True):
    report = tmp_path / "congestion.rpt"
    if report_exists:
        report.write_text(VIOLATION * edges)
    log = tmp_path / "5_1_grt.log"
    log.write_text(f"global_route -congestion_report_file {report} -verbose\n" + TABLE.format(m2=total, total=total))
    return log


def run(log, pending=None, *arguments):
    pending = pending or log.parent / "pending"
    if not pending.exists():
        pending.write_text("# Open items\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(log), "--pending", str(pending), *arguments],
                          capture_output=True, text=True)


def test_clean_route_passes(tmp_path):
    result = run(write_case(tmp_path, 0, 0))
    assert result.returncode == 0, result.stdout
    assert "route_overflow: PASS" in result.stdout


def test_overflow_in_the_table_fails(tmp_path):
    result = run(write_case(tmp_path, 3, 0))
    assert result.returncode == 1
    assert "totals 3" in result.stdout


def test_overflow_in_a_report_fails(tmp_path):
    result = run(write_case(tmp_path, 0, 2))
    assert result.returncode == 1
    assert "lists 2 overflowing edges" in result.stdout


def test_unwritten_report_counts_as_clean(tmp_path):
    result = run(write_case(tmp_path, 0, 0, report_exists=False))
    assert result.returncode == 0, result.stdout
    assert "was not written" in result.stdout


def test_overflow_without_report_still_fails(tmp_path):
    result = run(write_case(tmp_path, 2, 0, report_exists=False))
    assert result.returncode == 1
    assert "totals 2" in result.stdout


def test_log_without_table_fails(tmp_path):
    log = tmp_path / "5_1_grt.log"
    log.write_text("global_route -verbose\n")
    result = run(log)
    assert result.returncode == 1
    assert "no congestion table" in result.stdout


def test_key_alone_does_not_excuse_overflow(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("route_overflow  3 tracks over on 2 edges\n")
    result = run(write_case(tmp_path, 3, 2), pending)
    assert result.returncode == 1
    assert "no release and check given to find a pending row" in result.stdout


def test_clause_of_the_step_excuses_its_edges(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("route_overflow  release 2.9 (make trial-route): keeps 2 edges over capacity\n")
    result = run(write_case(tmp_path, 3, 2), pending, "--release", "2.9", "--check", "trial-route")
    assert result.returncode == 0, result.stdout
    assert "2 overflowing edges, within the row's 2" in result.stdout


def test_release_without_check_fails(tmp_path):
    result = run(write_case(tmp_path, 0, 0), None, "--release", "2.9")
    assert result.returncode == 1
    assert "give both --release and --check" in result.stdout
