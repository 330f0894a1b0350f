#!/usr/bin/env python3
"""Run the unknown-state check on the RTL or on a netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
FLAVOURS = ("R", "L", "SL")


def rtl_files(design):
    # Take the RTL in the order that the design description gives
    description = json.loads(design.read_text())
    files = [ROOT / name for name in description["files"]]
    models = sorted((ROOT / "sim").glob("*.sv"))
    return files + models


def without_primitives(text):
    return re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)


def cell_models(cell_dir, work):
    # Write the kit's cell models once for each threshold flavour
    sources = sorted(cell_dir.glob("asap7sc7p5t_*.v")) + [cell_dir / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 2:
        raise FileNotFoundError(f"cell models missing in {cell_dir}: {missing}")
    text = "\n".join(path.read_text() for path in sources)
    output = work / "cells.v"
    with output.open("w") as handle:
        handle.write(text)
        for flavour in FLAVOURS[1:]:
            handle.write(CELL_SUFFIX.sub(f"_ASAP7_75t_{flavour}", without_primitives(text)))
    return [output]


def netlist_files(netlist, cell_dir, work):
    models = sorted((ROOT / "sim").glob("fakeram*.sv"))
    return [netlist] + cell_models(cell_dir, work) + models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist of aqe; the RTL when left out")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose RTL files are run, paths relative to the repository")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "xcheck")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    arguments = parser.parse_args()

    variable = "XCHECK_NETLIST_SIM" if arguments.netlist else "XCHECK_SIM"
    command = os.environ.get(variable)
    if not command:
        print(f"xcheck: {variable} is not set; run this through make")
        print("xcheck: FAIL")
        return 1

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise FileNotFoundError(f"netlist {arguments.netlist} not found")
            sources = netlist_files(arguments.netlist.resolve(), arguments.cells, work)
        else:
            if not arguments.design.is_file():
                raise FileNotFoundError(f"design description {arguments.design} not found")
            sources = rtl_files(arguments.design)
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            raise FileNotFoundError(f"missing sources: {', '.join(missing)}")
    except (FileNotFoundError, KeyError, json.JSONDecodeError) as error:
        print(f"xcheck: {error}")
        print("xcheck: FAIL")
        return 1

    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources + [BENCH]) + "\n")
    subject = f"netlist {arguments.netlist}" if arguments.netlist else f"RTL of {arguments.design}"
    print(f"xcheck: {subject}, {len(sources)} sources, seed {arguments.seed}")

    words = [word.format(files=file_list, top="xcheck_tb", seed=arguments.seed) for word in shlex.split(command)]
    print(f"xcheck: running {' '.join(words)}")
    log_path = work / "xcheck.log"
    with log_path.open("w") as log:
        process = subprocess.Popen(words, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if "xcheck:" in line:
                print(line.rstrip("\n"))
        status = process.wait()

    # Judge by the exit status and by the bench's own summary line
    summary = [line for line in lines if re.search(r"xcheck: \d+ core and \d+ ring samples, \d+ unknown", line)]
    errors = [line for line in lines if "xcheck:" in line and re.search(r"error", line, re.I)]
    failures = []
    if status != 0:
        failures.append(f"simulator exit status {status}")
    if not summary:
        failures.append("the bench did not reach its summary")
    elif not re.search(r", 0 unknown,", summary[-1]):
        failures.append("unknown outputs were seen")
    if errors:
        failures.append(f"{len(errors)} error lines from the bench")
    if failures:
        if not summary:
            print("\n".join(lines[-20:]))
        for failure in failures:
            print(f"xcheck: {failure}")
        print(f"xcheck: log in {log_path}")
        print("xcheck: FAIL")
        return 1
    print(f"xcheck: log in {log_path}")
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
