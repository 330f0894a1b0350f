#!/usr/bin/env python3
# CI step runner

import subprocess
import sys
import time

# Each step is a make target; later steps still run after a failure, so one
# run shows every broken stage
STEPS = [
    ("script tests", ["make", "test-scripts"]),
    ("lint", ["make", "lint"]),
    ("sign-off of sources, bench and mutants", ["make", "signoff-front"]),
    ("four-state reset check", ["make", "xcheck"]),
    ("synthesis", ["make", "synth"]),
    ("equivalence of the synthesized netlist", ["make", "equiv"]),
    ("layout flow", ["make", "flow-ci"]),
    ("floorplan and scan targets", ["make", "floorplan-check"]),
    ("early sign-off of the placed layout", ["make", "early-placed"]),
    ("slack against the pending list", ["make", "slack-check"]),
    ("slice displacement", ["make", "slice-check"]),
    ("equivalence of the routed netlist", ["make", "equiv-final"]),
    ("release 1.1: sign-off of sources and bench", ["make", "eco1-signoff-ci"]),
    ("release 1.1: ECO through detailed route", ["make", "eco1-route"]),
    ("release 1.1: slack against the pending list", ["make", "eco1-slack-check"]),
    ("release 1.1: equivalence of the routed netlist", ["make", "eco1-equiv-final"]),
    ("release 1.0: layout unchanged", ["make", "layout-unchanged"]),
    ("release 2.0: layout through detailed route", ["make", "rev2-route"]),
    ("release 2.0: floorplan targets", ["make", "rev2-floorplan-check"]),
    ("release 2.0: slack against the pending list", ["make", "rev2-slack-check"]),
    ("release 2.0: route margin", ["make", "rev2-route-margin"]),
    ("release 2.0: equivalence of the routed netlist", ["make", "rev2-equiv-final"]),
    ("release 2.0: scan rule", ["make", "rev2-scan-rule"]),
    ("release 2.0: spare cells", ["make", "spare-report"]),
    ("release 2.0: hold cells", ["make", "rev2-hold-cells"]),
    ("release 2.1: sign-off of sources and bench", ["make", "eco2-signoff-ci"]),
    ("release 2.1: metal-only change through detailed route", ["make", "eco2-route"]),
    ("release 2.0: layout unchanged", ["make", "rev2-layout-unchanged"]),
    ("release 2.1: slack against the pending list", ["make", "eco2-slack-check"]),
    ("release 2.1: equivalence of the routed netlist", ["make", "eco2-equiv-final"]),
    ("release 2.1: spare cells against the patch's list", ["make", "eco2-spare-report"]),
]


def main():
    passed = 0
    failed = []
    for name, command in STEPS:
        print(f"ci: {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"ci: {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"ci: {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)
    for name in failed:
        print(f"ci: failed step: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
