# Router DRC check

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "route_drc.py"

VIOLATION = """violation type: Short
\tsrcs: net:_01081_ net:_02596_
\tbbox = (117.9900, 114.0000) - (118.5600, 114.5700) on Layer M3
"""


def run(tmp_path, violations, pending_text="# Open items\n", exists=True):
    report = tmp_path / "route_drc.rpt"
    if exists:
        report.write_text(VIOLATION * violations)
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--pending", str(pending)],
                          capture_output=True, text=True)


def test_clean_report_passes(tmp_path):
    result = run(tmp_path, 0)
    assert result.returncode == 0
    assert "route_drc: 0 violations" in result.stdout


def test_violation_fails(tmp_path):
    result = run(tmp_path, 2)
    assert result.returncode == 1
    assert "route_drc: 2 of Short" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(tmp_path, 0, exists=False)
    assert result.returncode == 1
    assert "no report" in result.stdout


def test_listed_violation_passes(tmp_path):
    result = run(tmp_path, 1, pending_text="route_drc  one short left by the ECO\n")
    assert result.returncode == 0
    assert "listed as route_drc" in result.stdout
