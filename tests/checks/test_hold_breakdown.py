# Hold buffer breakdown from the layout tool's listings

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "hold_breakdown.py"
CASES = ROOT / "tests" / "cases" / "checks" / "hold_breakdown"


def rows(report):
    found = {}
    for line in report.splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(\d+)\s+[\d.]+%", line)
        if match:
            found.setdefault(match.group(1), []).append(int(match.group(2)))
    return found


def run(tmp_path, shift="shift.tsv", earlier=CASES / "earlier.tsv"):
    return subprocess.run([sys.executable, str(SCRIPT), "--func", str(CASES / "func.tsv"),
                           "--shift", str(CASES / shift), "--earlier", str(earlier),
                           "--out", str(tmp_path / "breakdown.txt"), "--classes", str(tmp_path / "buffers.tsv")],
                          capture_output=True, text=True)


def test_every_buffer_lands_in_one_class(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "breakdown.txt").read_text()
    counts = rows(report)
    assert counts["func, fast"] == [1]
    assert counts["shift, slow and fast"] == [1]
    assert counts["register to register"] == [1]
    assert counts["scan input"] == [1]
    assert counts["clock tree repair (4_1_cts)"] == [2]
    assert counts["global route repair"] == [1]
    assert counts["unclassified"] == [1, 1, 1, 1, 0]
    assert "Result: PASS" in report
    classes = (tmp_path / "buffers.tsv").read_text().splitlines()
    assert len(classes) == 4
    assert classes[3].split("\t")[2] == "unclassified"


def test_listing_cut_short_fails(tmp_path):
    result = run(tmp_path, shift="shift_short.tsv")
    assert result.returncode == 1
    assert "count line says 3 buffers, 2 listed" in result.stdout


def test_buffer_lost_since_the_earlier_database_fails(tmp_path):
    earlier = tmp_path / "earlier.tsv"
    lines = (CASES / "earlier.tsv").read_text().splitlines()
    lines[2] = "count\t3"
    lines.insert(-1, "buffer\thold9\tBUFx2_ASAP7_75t_R\tnone\tu_b.x_reg/D")
    earlier.write_text("\n".join(lines) + "\n")
    result = run(tmp_path, earlier=earlier)
    assert result.returncode == 1
    assert "Failure: 1 buffers of the earlier database are not in the layout, first hold9" in result.stdout
    assert "hold_breakdown: FAIL" in result.stdout
