# Wire estimate against the extraction

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "rc_correlation.py"
CASES = ROOT / "tests" / "cases" / "checks" / "rc_correlation"


def run(case, *extra):
    estimate_pins = str(CASES / "estimate.sram_pins.tsv")
    extracted_pins = str(CASES / "extracted.sram_pins.tsv")
    command = [sys.executable, str(SCRIPT), "--nets", str(CASES / "nets.tsv"), "--lengths", str(CASES / "lengths.txt"),
               "--estimate", str(CASES / "estimate.spef"), "--signoff", str(CASES / "extracted.spef"),
               "--pins", estimate_pins, extracted_pins, estimate_pins, extracted_pins,
               "--ends", str(CASES / case / "estimate_SS.ends.tsv"), str(CASES / "extracted_SS.ends.tsv"),
               str(CASES / case / "estimate_FF.ends.tsv"), str(CASES / "extracted_FF.ends.tsv"), *extra]
    print(f"running rc_correlation.py on the {case} case {' '.join(extra)}")
    return subprocess.run(command, capture_output=True, text=True)


def verdict(result):
    return [line for line in result.stdout.splitlines() if line.startswith("rc_correlation: PASS")
            or line.startswith("rc_correlation: FAIL")]


def test_estimate_within_limit_passes():
    result = run("pass")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdict(result) == ["rc_correlation: PASS, the worst setup end at SS differs by -3.36 ps and the worst hold"
                               " end at FF by -4.58 ps, against 5.0 ps allowed"]
    assert "rc_correlation: 3 nets, weight map inputs 1" in result.stdout


def test_estimate_beyond_limit_fails():
    result = run("fail")
    assert result.returncode == 1, result.stdout + result.stderr
    assert verdict(result) == ["rc_correlation: FAIL, the worst setup end at SS differs by -16.56 ps and the worst hold"
                               " end at FF by +3.37 ps, against 5.0 ps allowed"]


def test_wider_limit_passes_the_failing_case():
    result = run("fail", "--limit", "17")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdict(result)[0].endswith("against 17.0 ps allowed")
