# Tests of the layout digest check

import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "layout_digest.py"


def record(kind, body=b""):
    return struct.pack(">HH", 4 + len(body), kind) + body


def stream(times, width=100):
    # A library of one structure holding one box, with the given time fields
    stamp = struct.pack(">12H", *times)
    boundary = record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0)) \
        + record(0x1003, struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0)) + record(0x1100)
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, stamp) + record(0x0206, b"LIB\0")
            + record(0x0305, bytes(16)) + record(0x0502, stamp) + record(0x0606, b"TOP\0")
            + boundary + record(0x0700) + record(0x0400))


def run(tmp_path, gds_bytes, write=False):
    (tmp_path / "a.def").write_text("DESIGN top ;\n")
    (tmp_path / "a.gds").write_bytes(gds_bytes)
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "a.def"), "--gds", str(tmp_path / "a.gds"),
               "--digests", str(tmp_path / "digests.txt")]
    if write:
        command.append("--write")
    return subprocess.run(command, capture_output=True, text=True)


def test_new_times_pass(tmp_path):
    assert run(tmp_path, stream([2026, 12, 25, 10, 0, 0] * 2), write=True).returncode == 0
    result = run(tmp_path, stream([2027, 1, 2, 3, 4, 5] * 2))
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_changed_shape_fails(tmp_path):
    assert run(tmp_path, stream([2026, 12, 25, 10, 0, 0] * 2), write=True).returncode == 0
    result = run(tmp_path, stream([2026, 12, 25, 10, 0, 0] * 2, width=101))
    assert result.returncode == 1
    assert "the GDS differs" in result.stdout


def test_cut_stream_fails(tmp_path):
    assert run(tmp_path, stream([0] * 12), write=True).returncode == 0
    result = run(tmp_path, stream([0] * 12)[:-3])
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_digests_fail(tmp_path):
    result = run(tmp_path, stream([0] * 12))
    assert result.returncode == 1
    assert "FAIL" in result.stdout
