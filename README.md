# Bauru-AQE

Bauru-AQE is the SSIM-tuned adaptive quantization engine of a cloud
transcoding ASIC. It compares every source frame with the encoder's
temporally prefiltered copy, scores the structural similarity of each 8x8
window, averages the scores of each 32x32 block and streams a QP offset and a
Lagrange multiplier scale per block to rate control when the frame ends. It
is one flat ASAP7 macro, `aqe`, clocked at 1.41 GHz (709 ps at SS, 0.63 V,
100 C), with ten SRAMs, on an L-shaped outline whose missing northeast
quarter holds the lookahead motion-search block.

<img src="doc/images/routed.png" width="320" alt="Routed aqe on its L-shaped outline"> <img src="doc/images/rev2_spares.png" width="320" alt="Spare-cell clusters over the routed release 2.0 layout">

The left picture is the routed layout of release 1.0 (commit a47a089).
Release 1.1 is the same layout with 228 cells added and 103 removed in the
south band under the readout (`runs/eco1-1.rst` shows them). The right one
is the routed layout of release 2.0 with its 97 spare-cell clusters marked
(`make rev2-picture`, on the layout of `runs/release-2.0.rst`).

## Releases

| Release | What it is | Sign-off configuration | Record |
|---|---|---|---|
| 1.0 | commit a47a089, offsets rounded half up | `signoff/aqe.toml` | `runs/release-1.0.rst` |
| 1.1 | commit fc6fff8, offsets rounded half away from zero, built as a functional ECO on the routed layout of release 1.0 | `signoff/aqe_eco1.toml` | `runs/release-1.1.rst`, `runs/eco1-1.rst` |
| 2.0 | the commit that `runs/release-2.0.rst` names: the function of 1.1 on a new layout with spare cells, chains ordered by clock leaf and 1,708 hold cells; the release for new integration | `signoff/aqe_rev2.toml` | `runs/release-2.0.rst`, `runs/rev2-1.rst` |

Release 1.0's RTL and testbench stay frozen in `rtl/` and `tb/`. Release
1.1's changes are patches in `eco/eco1/` that make applies to a copy, and
its layout is the routed release 1.0 database with the new fan-in of
`u_readout.off_steps` put in, placed and routed incrementally
(`doc/eco.rst`). `make signoff` builds both from a clean checkout and signs
off each with its own configuration. The hand-off views of release 1.0 are
built by `make handoff` and committed in `views/`, those of release 1.1 by
`make eco1-handoff` and committed in `views/eco1/`.

## Status

Release 2.0 is commit 34a01c9, and it is signed off, as releases 1.0
(a47a089) and 1.1 (fc6fff8) stay. From a fresh clone of 34a01c9 with an
empty `build/`, `make signoff SIGNOFF_ARGS=--record` rebuilt all three
releases and gave `SIGNOFF PASS` for `aqe`, `aqe_eco1` and `aqe_rev2`, with
release 1.0's layout equal to its committed digests and the project's checks
passing on each layout, release 2.0's clock report with one item open
(`runs/release-2.0.rst`). The release run of `aqe_rev2` (`--release`) passed too. The table gives release 2.0's
targets beside release 1.1's, from that run.

| Target | Limit | Release 2.0 | Release 1.1 | Where |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed (record written by that run); release run **SIGNOFF PASS**, 30 | **SIGNOFF PASS**, 30 | `signoff run` |
| Setup at SS, 5% OCV, `func` | >= +19.3 ps (2.0 goal) | +38.3 ps | +29.3 ps | signoff slack, goals |
| Hold at SS and FF, `func` | >= 0, some kept for a metal-only change | SS +28.5 ps, FF +7.1 ps | SS +25.9, FF +8.7 | signoff slack |
| Hold cells | <= 2,421 | 1,708 (1,096 delay cells, 612 buffers) | 4,842 buffers | `make rev2-hold-cells` |
| Power | <= 107.74 mW (2.0 goal) | 106.47 mW, spares in | 107.74 mW | signoff power, goals |
| Global-route overflow | 0, and 0 with 5 points less capacity | 0 and 0 | 0 (incremental) | route stage, `make rev2-route-margin` |
| Spare cells | every cell within 15 um of a cluster | 97 clusters, 1,358 spares and 97 ties (2.99% of 48,652 cells), worst 12.92 um | none | `make spare-report` |
| Scan | 16 chains by clock leaf | 16 chains of 437 or 438, 619 changes of leaf, shift simulation passes | 16 chains, by location | `make rev2-scan-rule`, scan shift |
| Skew over all `clk` sinks at SS | <= 75 ps (plan), aim 50 ps | 73.3 ps (registers 66.4), insertion 256.1 to 329.4 ps | 64.4 ps | `make rev2-checks` |
| Clock-pin slew at TT | <= 60 ps | registers 26.7 ps; SRAM `lb3` 74.4 ps, **open** (`tb/pending`) | 26.9 ps | signoff clocks, clock report |
| SLVT share of cells | <= 25% | 7.14% without the spares and ties (6.94% with them) | 7.08% | `scripts/vt_share.py --spares` |
| Static IR drop per rail | <= 3% | VDD 2.72%, VSS 2.74% | VDD 2.72%, VSS 2.75% | signoff ir |
| Coverage, mutants | >= 90%; 85% / 70% | 96.5%; 93.3% and 90% | same | signoff coverage, mutants |
| Cells | about 80,000 planned | 40,414 synthesized, 48,652 placed with the spares | 40,414, 51,175 | signoff size, spare report |

Open for release 2.0: the clock pin of the line buffer's SRAM `lb3` reads
74.4 ps of slew at TT against 60, because it lies 59 um from the nearest
clock leaf; three attempts missed (`runs/rev2-1.rst`) and the item stands in
`tb/pending`. The skew is 73.3 ps against the 50 ps aim; the derate between
early and late arrivals takes about 43 ps of it.

### Releases 1.1 and 1.0

Release 1.1 is commit fc6fff8, and it is signed off, as release 1.0 (commit
a47a089) is. From a fresh clone of fc6fff8 with an empty `build/`, `make
signoff` rebuilt both releases, gave `SIGNOFF PASS` for `aqe` and for
`aqe_eco1` with the frozen check passing against the routed 1.0 layout, and
the project's own checks passed on both layouts; the release run of each
configuration (`--release`) passed as well (`runs/release-1.1.rst`). The
table gives each target against that run, with release 1.0's figure where
it differs.

| Target | Limit | Release 1.1 | Release 1.0 | Where |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed, release run 31 | **SIGNOFF PASS**, 29, release run 30 | `signoff run` |
| Setup at SS, 5% OCV, `func` | >= 0, and >= +19.3 ps for 1.1 | +29.3 ps (TT +114.6, FF +162.8) | +29.3 ps (TT +115.2) | signoff slack, goals |
| Hold at SS and FF, `func` | >= 0 | SS +25.9 ps, FF +8.7 ps | same | signoff slack |
| Setup and hold, `shift` | >= 0 | setup +4.86 ns, hold +8.7 ps | same | signoff slack |
| Cells added by the ECO | <= 500 | 228 (103 removed, 0 moved, 0 resized) | - | signoff frozen, goals |
| Frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement, logic | kept; only `u_readout.off_steps` changes | - | signoff frozen |
| Clock-pin slew at TT | <= 60 ps | 26.9 ps | same | signoff clocks |
| Skew at port registers | <= 35.45 ps | 8.5 ps | same | signoff clocks |
| Skew over all `clk` sinks at SS | <= 75 ps (plan) | 64.4 ps, insertion 242.2 to 306.6 ps | 64.6 ps | `make eco1-checks` |
| Static IR drop per rail | <= 3% | VDD 2.72%, VSS 2.75% | same | signoff ir |
| SLVT share of cells | <= 25% | 7.08% | 7.03% | `scripts/vt_share.py` |
| Turnaround, last group to first offset | <= 25 cycles | 24 | same | bench, every run |
| Throughput | >= 15.84 pixels/cycle | 16.00 | same | bench, workload |
| Slice registers off their site | <= 1 row | 0.00 rows, 3,045 bits | same | `scripts/slice_report.py` |
| Scan | 16 chains, balanced | 16 chains of 437 or 438, shift simulation passes | same | `scripts/scan_shift` |
| Global-route overflow | 0 | 0 (incremental, 315 nets) | 0 | `scripts/route_overflow.py` |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | same | signoff decks, routing |
| Die area (bounding box) | <= 55,942 um2 | 55,941.7 um2 | same | signoff goals |
| Coverage | >= 90% | lines 96.5%, branches 93.8% | same | signoff coverage |
| Mutants | 85% / 70% | 93.3% (28 of 30), control 90% (18 of 20) | same | signoff mutants |
| Static IR drop per rail | <= 3% | VDD 2.72%, VSS 2.74% | VDD 2.72%, VSS 2.75% | signoff ir |
| Coverage, mutants | >= 90%; 85% / 70% | 96.5%; 93.3% and 90% | same | signoff coverage, mutants |
| Cells | about 80,000 planned | 40,414 synthesized, 51,175 placed (C = 4) | 40,851, 51,050 | signoff size |

Power in the workload is 107.7 mW at the typical corner for both releases,
70.6 mW of it the SRAMs' estimated figures. Figures that rest on the SRAMs'
typical-only timing views are estimates.

Release 1.0 was signed off the same way (`runs/release-1.0.rst`). Closed
with it: the outline's area goal, a clock tree built to a plan with the SRAM
clock pins on the register tree, a global route without overflow, clock
gates on the register path's sets, tests or shown equivalence for every
surviving mutant, the scan chains' ends at their ports, and the hand-off
views with an L-shaped abstract.

## Known limits

* The design has 40,851 synthesized cells at C = 4 (40,414 for release
  1.1), about half of the 80,000 that the plan estimated. C = 4 is the largest legal value, so it
  stays (`runs/synthesis.rst`).
* The clock tree's skew over all `clk` sinks is 64.6 ps at SS (64.4 ps for
  release 1.1, 73.3 ps for release 2.0), against an aim of 50 ps. The derate between early and late arrivals alone takes
  about 40 ps of it (`runs/clock-1.rst`).
* Placed timing before any repair reads -55.5 ps, against an aim of
  -35 ps. The pixel ports' ready path leads it (`runs/route-5.rst`); the
  flow repairs setup after the clock tree, and the routed layout meets it.
* 558 of the 7,002 flip-flops have no gated clock: synchronizers, valid
  bits, counters, free-running registers and 202 bits that load through
  enables (`doc/specification.rst`, Clocks, resets and test).
* Four of the drawn mutants survive. Each changes no output port for any
  legal input, as `runs/mutants-1.rst` shows through the RTL, but sign-off's
  own proof does not settle them.
* The SRAMs have typical-only timing views, so their paths, the power and
  the drop are estimates.
* Sign-off's draw of mutants has none in release 1.1's new rounding logic.
  18 mutants of it made by hand were each caught by the `arith` or
  `vectors` run (`runs/bench-eco1.rst`), which the sign-off command does not
  judge.
* Release 2.0: the clock pin of SRAM `u_line_buffer.lb3` reads 74.4 ps of
  slew at TT against the plan's 60 ps (listed in `tb/pending`; sign-off's
  own check judges register clock pins only). A buffer beside the pin
  fixed the slew in trials but moved the repair after global route enough
  to break hold or the route margin (`runs/rev2-1.rst`); an ECO on the
  routed layout was not tried.
* Release 2.0's route margin and skew sit close to their limits: small
  changes near the SRAM clocks moved the margin route's tightest edge and
  the skew by several ps between trials.
* The ECO's fallback for a pin without access (destroy the named nets'
  wires and route again) has not met a real stop of the router, since none
  occurred.

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off
(only `SIGNOFF PASS` counts), the ASAP7 kit and OpenROAD-flow-scripts under
`/opt`, and the tools that `tools/README.rst` names with their versions:
synthesis, the router, the simulator and the equivalence checker. The test
command, which CI runs, is:

    make ci

It runs the model's and the check scripts' tests, lint, sign-off of the
sources, bench, coverage and mutants, the four-state reset check,
synthesis and its equivalence with the RTL, the layout flow to the final
layout (the route stage fails on global-route overflow), the floorplan and
scan check, early sign-off of the placed layout, the routed slack against
`tb/pending`, the slice displacement, and the equivalence of the routed
netlist with the RTL. For release 1.1 it then signs off the patched sources
and bench, builds the ECO through detailed route (failing on overflow or a
router violation), checks its routed slack and proves its routed netlist
equal to the patched RTL. For release 2.0 it checks that release 1.0's
layout is unchanged, builds 2.0 through detailed route, and runs its
floorplan check, slack check, route margin, equivalence with the release
1.1 RTL, scan rule, spare report and hold-cell count. It ends with a count
of passed and failed steps.

| Target | What it does |
|---|---|
| `make sim` | The testbench's twelve runs in the simulator |
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final` | The layout stages into `build/flow/` |
| `make equiv` | Equivalence of a netlist (`NETLIST=`) with the RTL |
| `make own-checks` | Scan shift, SLVT share, slice displacement, floorplan check, four-state check |
| `make signoff` | All three releases from a clean checkout to GDS, then the whole sign-off of each and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff/` |
| `make views` | The same LEF and Liberty copied into `views/`, where sign-off compares them with a rebuild |
| `make eco1-source`, `eco1-synth`, `eco1-sim` | The patched copy of release 1.1 in `build/eco1/`, its synthesis and its bench runs |
| `make eco1-compare`, `eco1-cone`, `eco1-patch`, `eco1-route`, `eco1-final` | The ECO's stages on the routed release 1.0 layout, into `build/eco1/flow/` (`doc/eco.rst`) |
| `make eco1-equiv-final` | Equivalence of the ECO's routed netlist with the patched RTL |
| `make eco1-checks` | On the release 1.1 layout in `build/eco1/flow/`: scan shift, four-state check of the patched RTL and the final netlist, SLVT share, slice displacement, floorplan check, clock report on the parasitics of the release 1.1 sign-off run, and the views' ports |
| `make eco1-handoff` | The release 1.1 views, built as `make handoff` builds them, into `build/eco1/handoff/` |
| `make eco1-views` | Their LEF and Liberty copied into `views/eco1/` |
| `make hold-breakdown` | The hold buffers of a layout by mode and corner, unit, path kind and flow step, into `build/checks/hold/` (`runs/hold-1.rst`) |
| `make rev2-final` | Release 2.0's layout stages into `build/rev2/flow/` (`doc/floorplan.rst`, Release 2.0) |
| `make rev2-route-margin` | Global route of release 2.0 again with every layer 5 points narrower; fails on overflow |
| `make rev2-checks` | On the release 2.0 layout: scan shift, scan rule, four-state checks, SLVT share with and without the spares, slice displacement, floorplan check, clock report, spare report, hold-cell count and the views' ports |
| `make rev2-handoff`, `rev2-views` | The release 2.0 views into `build/rev2/handoff/`, and their LEF and Liberty into `views/rev2/` |
| `make rev2-picture` | `doc/images/rev2_spares.png` |
| `make hold-loss` | Hold slack at every endpoint after repair against the routed slack on sign-off's parasitics, by corner and mode |

Make `build/` a link to a folder on a large disk before the first run. Every
stage reruns only when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAMs and the clock gate cell |
| `tb/` | The self-checking testbench, its runs and the list of open sign-off items |
| `model/` | The bit-exact reference model and the vector generator |
| `tests/` | Generated vectors and the check scripts' own cases |
| `constraints/` | The SDC of each mode, `func` and `shift` |
| `flow/` | Floorplan, pins, power grid, scan, slices, flow settings and the ECO's stages |
| `eco/` | Release 1.1's patches to the frozen RTL and testbench, and its design description |
| `scripts/` | The project's own checks and table generators |
| `signoff/` | Sign-off configurations and the locked limits |
| `views/` | The committed LEF abstract and the SS, TT and FF timing views of release 1.0, of release 1.1 in `views/eco1/` and of release 2.0 in `views/rev2/`, generated |
| `doc/` | Specification, interface, floorplan, integration notes, review, the release 1.1 ECO |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names a particular tool, with versions |

Start with `doc/specification.rst` and `doc/interface.rst`. The design is one
flat level, so flat timing across a hierarchy does not apply.
