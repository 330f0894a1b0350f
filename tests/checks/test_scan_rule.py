# Tests of the scan rule check

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "checks" / "scan_rule"


def scan_rule(chains, rule="rule.txt"):
    result = subprocess.run([sys.executable, "scripts/scan_rule.py", "--rule", str(CASES / rule),
                             "--chains", str(CASES / chains), "--def", str(CASES / "layout.def")],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_chains_by_leaf_pass():
    result = scan_rule("good.txt")
    assert result.returncode == 0
    assert "8 scan flip-flops to chain, 8 on chains" in result.stdout
    assert result.stdout.rstrip().endswith("PASS, 2 chains of 4 to 4 flip-flops")


def test_split_leaf_fails():
    result = scan_rule("leaf_split.txt", rule="rule_one_chain.txt")
    assert result.returncode == 1
    assert "the flip-flops of leaf_a are split, again at b1" in result.stdout


def test_clock_change_without_lockup_fails():
    result = scan_rule("no_lockup.txt")
    assert result.returncode == 1
    assert "a1 to a2 changes clock without a lockup" in result.stdout


def test_spare_on_a_chain_fails():
    result = scan_rule("spare_on_chain.txt")
    assert result.returncode == 1
    assert "holds spare_000_dff, which the rule leaves out" in result.stdout


def test_wrong_chain_count_fails():
    result = scan_rule("good.txt", rule="rule_one_chain.txt")
    assert result.returncode == 1
    assert "2 chains, the rule asks for 1" in result.stdout
