#!/usr/bin/env python3
# Layout digests of a release

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII record types whose data opens with twelve 16-bit time fields
TIMED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
END_LIBRARY = 0x0400


def gds_digest(path):
    """Hash a GDSII stream with the modification and access times cleared."""
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    timed = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record 0x{record:04x} at byte {offset} has a bad length {length}")
        body = data[offset + 4:offset + length]
        if record in TIMED_RECORDS:
            if len(body) != 24:
                raise ValueError(f"{path}: {TIMED_RECORDS[record]} at byte {offset} holds {len(body)} bytes, not 24")
            body = bytes(24)
            timed += 1
        digest.update(struct.pack(">HH", length, record))
        digest.update(body)
        offset += length
        if record == END_LIBRARY:
            break
    else:
        raise ValueError(f"{path}: the stream has no ENDLIB record")
    if timed == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record, so this is no GDSII stream")
    return digest.hexdigest()


def def_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's DEF and GDS to committed digests.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--digests", required=True, help="file of committed digests")
    parser.add_argument("--write", action="store_true", help="write the digests instead of checking them")
    parser.add_argument("--release", default="1.0", help="release named in the head line that --write gives")
    args = parser.parse_args()

    # Hash both files
    try:
        found = {"def": def_digest(args.def_file), "gds": gds_digest(args.gds)}
    except (OSError, ValueError) as error:
        print(f"layout_digest: FAIL, {error}")
        return 1
    print(f"layout_digest: DEF {found['def']}")
    print(f"layout_digest: GDS {found['gds']} (times cleared)")

    if args.write:
        lines = [f"# Digests of the release {args.release} layout, written by scripts/layout_digest.py --write",
                 f"def {found['def']}", f"gds {found['gds']}"]
        Path(args.digests).write_text("\n".join(lines) + "\n")
        print(f"layout_digest: wrote {args.digests}")
        return 0

    # Compare with the committed digests
    expected = {}
    try:
        for line in Path(args.digests).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("def", "gds"):
                print(f"layout_digest: FAIL, cannot read '{line}' in {args.digests}")
                return 1
            expected[words[0]] = words[1]
    except OSError as error:
        print(f"layout_digest: FAIL, {error}")
        return 1
    failed = False
    for kind in ("def", "gds"):
        if kind not in expected:
            print(f"layout_digest: FAIL, {args.digests} has no {kind} digest")
            failed = True
        elif expected[kind] != found[kind]:
            print(f"layout_digest: FAIL, the {kind.upper()} differs from the committed layout")
            failed = True
    print("layout_digest: " + ("FAIL" if failed else "PASS, the layout equals the committed one"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
