# Slack check against the pending list

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "slack_check.py"
CASE = ROOT / "tests" / "cases" / "checks" / "slack" / "negative.txt"


def run(summary, pending, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), str(summary), "--pending", str(pending), *arguments],
                          capture_output=True, text=True)


def test_unlisted_negative_slack_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("# Open items\n")
    result = run(CASE, pending)
    assert result.returncode == 1
    assert "negative and not listed (flow_setup_slack)" in result.stdout
    assert "negative and not listed (flow_hold_slack)" in result.stdout


def test_key_alone_does_not_excuse_slack(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_setup_slack  -12.5 ps\nflow_hold_slack  -2.0 ps\n")
    result = run(CASE, pending)
    assert result.returncode == 1
    assert "no release and check given, so no flow_setup_slack row applies" in result.stdout


def test_clauses_of_the_step_excuse_its_slack(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_setup_slack  release 2.9 (make trial-slack): reads -12.5 ps at SS\n"
                       "flow_hold_slack  RELEASE 2.9 (make trial-slack): reads -2.0 ps at FF\n")
    result = run(CASE, pending, "--release", "2.9", "--check", "trial-slack")
    assert result.returncode == 0, result.stdout
    assert "negative, within the -12.5 ps of flow_setup_slack" in result.stdout
    assert "negative, within the -2.0 ps of flow_hold_slack" in result.stdout
    assert "slack_check: PASS" in result.stdout


def test_unreadable_summary_fails(tmp_path):
    summary = tmp_path / "summary.txt"
    summary.write_text("setup_wns_ps slow\n")
    pending = tmp_path / "pending"
    pending.write_text("")
    result = run(summary, pending)
    assert result.returncode == 1
    assert "cannot read" in result.stdout
