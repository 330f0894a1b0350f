#!/usr/bin/env python3
# CI step runner

import argparse
import os
import subprocess
import sys
import time

# Each step is a make target; later steps still run after a failure, so one
# run shows every broken stage. The releases up to 2.1 form one lane, since
# each reads the one before, and releases 3.0 to 4.1 the other, one after
# the other, so that no more than two flows run at once.
EARLIER_STEPS = [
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
    ("release 2.1: layout unchanged", ["make", "eco2-layout-unchanged"]),
]

REV3_STEPS = [
    ("release 3.0: sign-off of sources and bench", ["make", "rev3-signoff-ci"]),
    ("release 3.0: synthesis", ["make", "rev3-synth"]),
    ("release 3.0: layout through detailed route", ["make", "rev3-route"]),
    ("release 3.0: floorplan targets", ["make", "rev3-floorplan-check"]),
    ("release 3.0: slack against the pending list", ["make", "rev3-slack-check"]),
    ("release 3.0: route margin", ["make", "rev3-route-margin"]),
    ("release 3.0: equivalence of the routed netlist", ["make", "rev3-equiv-final"]),
    ("release 3.0: scan rule", ["make", "rev3-scan-rule"]),
    ("release 3.0: spare cells", ["make", "rev3-spare-report"]),
    ("release 3.0: hold cells", ["make", "rev3-hold-cells"]),
    ("release 3.0: layout unchanged", ["make", "rev3-layout-unchanged"]),
    ("release 3.1: sign-off of sources and bench", ["make", "lp-signoff-ci"]),
    ("release 3.1: gate assertion on wrong enables", ["make", "lp-gate-check"]),
    ("release 3.1: synthesis", ["make", "lp-synth"]),
    ("release 3.1: layout through detailed route", ["make", "lp-route"]),
    ("release 3.1: floorplan targets", ["make", "lp-floorplan-check"]),
    ("release 3.1: slack against the pending list", ["make", "lp-slack-check"]),
    ("release 3.1: route margin", ["make", "lp-route-margin"]),
    ("release 3.1: equivalence of the routed netlist", ["make", "lp-equiv-final"]),
    ("release 3.1: scan rule", ["make", "lp-scan-rule"]),
    ("release 3.1: spare cells", ["make", "lp-spare-report"]),
    ("release 3.1: hold cells", ["make", "lp-hold-cells"]),
    ("release 3.1: layout unchanged", ["make", "lp-layout-unchanged"]),
    ("release 4.0: sign-off of sources and bench", ["make", "rev4-signoff-ci"]),
    ("release 4.0: layout through detailed route", ["make", "rev4-route"]),
    ("release 4.0: floorplan targets", ["make", "rev4-floorplan-check"]),
    ("release 4.0: slack of the routed layout", ["make", "rev4-slack-check"]),
    ("release 4.0: route margin", ["make", "rev4-route-margin"]),
    ("release 4.0: equivalence of the routed netlist", ["make", "rev4-equiv-final"]),
    ("release 4.0: outline", ["make", "rev4-outline"]),
    ("release 4.0: clock tree levels", ["make", "rev4-clock-levels"]),
    ("release 4.0: scan rule", ["make", "rev4-scan-rule"]),
    ("release 4.0: spare cells", ["make", "rev4-spare-report"]),
    ("release 4.0: hold cells", ["make", "rev4-hold-cells"]),
    ("release 3.2: sign-off of sources and bench", ["make", "lp2-signoff-ci"]),
    ("release 3.2: bench runs and pace at C = 2 and C = 1", ["make", "lp2-sim"]),
    ("release 3.2: frame and pace tests failing on release 3.1's RTL, and pace tests without eco/lp2/pace.patch", ["make", "lp2-before-check"]),
    ("release 3.2: synthesis", ["make", "lp2-synth"]),
    ("release 3.2: layout through detailed route", ["make", "lp2-route"]),
    ("release 3.2: floorplan targets", ["make", "lp2-floorplan-check"]),
    ("release 3.2: slack against the pending list", ["make", "lp2-slack-check"]),
    ("release 3.2: route margin", ["make", "lp2-route-margin"]),
    ("release 3.2: equivalence of the routed netlist", ["make", "lp2-equiv-final"]),
    ("release 3.2: scan rule", ["make", "lp2-scan-rule"]),
    ("release 3.2: spare cells", ["make", "lp2-spare-report"]),
    ("release 3.2: hold cells", ["make", "lp2-hold-cells"]),
    ("release 3.2: layout unchanged", ["make", "lp2-layout-unchanged"]),
    ("release 4.1: sign-off of sources and bench", ["make", "rev41-signoff-ci"]),
    ("release 4.1: layout through detailed route", ["make", "rev41-route"]),
    ("release 4.1: floorplan targets", ["make", "rev41-floorplan-check"]),
    ("release 4.1: slack of the routed layout", ["make", "rev41-slack-check"]),
    ("release 4.1: route margin", ["make", "rev41-route-margin"]),
    ("release 4.1: equivalence of the routed netlist", ["make", "rev41-equiv-final"]),
    ("release 4.1: outline", ["make", "rev41-outline"]),
    ("release 4.1: clock tree levels", ["make", "rev41-clock-levels"]),
    ("release 4.1: scan rule", ["make", "rev41-scan-rule"]),
    ("release 4.1: spare cells", ["make", "rev41-spare-report"]),
    ("release 4.1: hold cells", ["make", "rev41-hold-cells"]),
]

LANES = {"earlier": EARLIER_STEPS, "rev3": REV3_STEPS}


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps of one lane, or of every lane in turn")
    parser.add_argument("--lane", choices=sorted(LANES), help="the lane to run")
    args = parser.parse_args()
    steps = LANES[args.lane] if args.lane else EARLIER_STEPS + REV3_STEPS
    lane = f"[{args.lane}]" if args.lane else ""

    # The lanes run side by side under one make -j2. Each step's make runs
    # alone in its lane, outside the jobserver, so that a flow's own make
    # never runs two of its stages at once.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    passed = 0
    failed = []
    for name, command in steps:
        print(f"ci{lane}: {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command, env=environment)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"ci{lane}: {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"ci{lane}: {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)
    for name in failed:
        print(f"ci{lane}: failed step: {name}")
    print(f"ci{lane}: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
