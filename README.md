# Bauru-AQE

Bauru-AQE is the SSIM-tuned adaptive quantization engine of a cloud
transcoding ASIC. It compares every source frame with the encoder's
temporally prefiltered copy, scores the structural similarity of each 8x8
window, averages the scores of each 32x32 block and streams a QP offset and
a Lagrange multiplier scale per block to rate control when the frame ends.
It is one flat ASAP7 macro, `aqe`, with ten SRAMs, on an L-shaped outline
whose missing northeast quarter holds the lookahead motion-search block.
Releases 3.1 and 4.0 run `clk` at 666 ps at SS (1.5 GHz, 0.63 V, 100 C)
and gate each SRAM's clock while it is selected. A chip takes release 4.0
if it has the smaller slot (an L of 37,679 um² with the notch of
118.26 um), and release 3.1 if it keeps the present floorplan.

<img src="doc/images/rev4_routed.png" width="320" alt="Routed release 4.0 on its smaller L">

The picture is release 4.0's routed layout (`make rev4-picture`, on the
layout of `runs/rev4-1.rst` that release 4.0 signed off).

## Releases

| Release | What it is | Sign-off configuration | Record |
|---|---|---|---|
| 1.0 | commit a47a089, offsets rounded half up | `signoff/aqe.toml` | `runs/release-1.0.rst` |
| 1.1 | commit fc6fff8, offsets rounded half away from zero, built as a functional ECO on the routed layout of release 1.0 | `signoff/aqe_eco1.toml` | `runs/release-1.1.rst`, `runs/eco1-1.rst` |
| 2.0 | commit 34a01c9: the function of 1.1 on a new layout with spare cells, chains ordered by clock leaf and 1,708 hold cells | `signoff/aqe_rev2.toml` | `runs/release-2.0.rst`, `runs/rev2-1.rst` |
| 2.1 | commit 916fd4b: 2.0's layout with a change in the metal layers alone, 19 spares wired in; the error count stops at 65,535 and restarts at a commit, ID `0x4151_4502` | `signoff/aqe_eco2.toml` | `runs/release-2.1.rst`, `runs/eco2-1.rst` |
| 3.0 | commit 9047372: the 1.5 GHz speed grade of 2.1, closed at 666 ps on a new base layout with the same outline, pins and LEF, every SRAM clock pin under 60 ps | `signoff/aqe_rev3.toml` | `runs/release-3.0.rst`, `runs/rev3-1.rst` |
| 3.1 | commit b4ac2f9 (layout of 11957f5): the low-power stepping of 3.0, each SRAM clocked through its own gate, 77.8 mW against 109.2, on a new base layout with 3.0's outline, pins and LEF; the release for chips that keep the present floorplan | `signoff/aqe_lp.toml` | `runs/release-3.1.rst`, `runs/lp-1.rst` |
| 4.0 | commit c635c28: 3.1 on a smaller L of 37,679 um² (west leg 113.4 um, south leg 104.76 um, notch 118.26 um), with 3.1's ports and pin order on each edge; the release for chips that take the smaller slot | `signoff/aqe_rev4.toml` | `runs/release-4.0.rst`, `runs/rev4-1.rst` |

Every release is signed off. The document Releases gives each one's record
and figures, newest first, and `views/` holds each one's hand-off views.

## Targets and results

Release 4.0's figures come from its release run and from the whole
`make signoff` in a fresh clone of c635c28 (`runs/release-4.0.rst`).
Release 3.1's come from the whole run in a fresh clone of b4ac2f9, its
release run, and sign-off's report of `aqe_lp` in the whole run at c635c28,
which rebuilt release 3.1's layout equal to its digests
(`runs/release-3.1.rst`).

| Target | Limit | Release 4.0 | Release 3.1 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (30), release run **SIGNOFF PASS** (31, record 18 of 18), `signoff lock` passes | **SIGNOFF PASS** (30), release run **SIGNOFF PASS** (31, record 18 of 18), `signoff lock` passes |
| Clock `clk`, `ring_clk` | 666 ps at SS, 4 ns | 666 ps, 4 ns | 666 ps, 4 ns |
| Setup, `func`, SS / TT / FF | >= 0, aim +10 ps at SS | +10.0 / +103.3 / +139.0 ps | +14.9 / +112.3 / +149.3 ps |
| Hold, `func`, SS / TT / FF | >= 0, aim +5 ps at FF | +29.5 / +17.6 / +10.4 ps | +23.3 / +14.8 / +8.70 ps |
| Setup, `shift`, SS / TT / FF | >= 0 | +4.886 / +4.927 / +4.939 ns | +4.904 / +4.923 / +4.935 ns |
| Hold, `shift`, SS / TT / FF | >= 0 | +29.5 / +17.6 / +10.4 ps | +23.3 / +14.8 / +8.70 ps |
| Port budgets, output setup at SS and output hold at FF | >= 0 | +75.8 ps, +41.2 ps | +97.5 ps, +41.3 ps |
| Skew at port registers, `clk` / `ring_clk`, SS | <= 33.3 ps / 200 ps | 18.1 / 1.6 ps | 18.8 / 1.8 ps |
| Power, workload at TT | <= 88.0 mW, aim 77.8 mW (4.0) or 84 mW (3.1) | **77.14 mW** | 77.82 mW |
| Static IR drop, VDD / VSS | <= 3% | 1.21% / 1.31% | 1.24% / 1.17% |
| SLVT share of cells, without spares and ties | <= 25%, and <= 9.39% | 6.40% | 3.79% |
| Clock-pin slew at TT | <= 60 ps, every pin | registers 24.6 ps, SRAMs 41.6 to 48.5 ps | registers 33.3 ps, SRAMs 41.1 to 44.7 ps |
| Skew over all `clk` sinks at SS | <= 75 ps, aim 50 ps | 69.9 ps (219.4 to 289.3 ps) | 68.8 ps (205.4 to 274.2 ps) |
| Turnaround, last group to first offset | <= 25 cycles | 24 | 24 |
| Throughput | >= 15.84 pixels a cycle, >= 23.76 pixels/ns | 16.00 (24.02 pixels/ns) | 16.00 (24.02 pixels/ns) |
| Slice registers off their site | <= 1 row | 0.00 rows, 3,045 bits | 0.00 rows, 3,045 bits |
| Scan | 16 balanced chains, shift passes | 16 chains of 437 to 438, shift passes | 16 chains of 437 to 438, shift passes |
| Hold cells | <= 2,421 | 1,532 | 1,422 |
| Spare cells | every cell within 15 um of a cluster | 80 clusters, worst 12.20 um | 97 clusters, worst 12.85 um |
| Route overflow and router violations | 0, 0 | 0, 0 | 0, 0 |
| Route margin, 5 points less capacity | 0 edges over | **16 edges** (pending) | **1 edge** (pending) |
| Equivalence, routed netlist against the RTL | equal | equal to the 3.1 RTL | equal to the 3.1 RTL |
| Outline, L and bounding box | <= 37,760 and <= 51,746 um² (4.0), box <= 55,942 um² (3.1) | 37,679.4 um², 51,664.8 um² | 41,956.3 um², 55,941.7 um² |
| Coverage, lines / branches | >= 90% | 96.7% / 94.0% | 96.7% / 94.0% |
| Mutants, all / control | >= 85% / 70% | 90.0% / 95.0% | 90.0% / 95.0% |

## Closed and open items

Release 4.0 closes the smaller L with the notch kept, power under release
3.1's, setup at SS at the +10 ps aim and hold at FF above +5 ps, every
clock pin under 60 ps, the tree held to its planned 9 levels, and the
flow's own routed slack with no pending row. Release 3.1 closes the workload power of
77.82 mW against 88.0 mW, with an assertion in each SRAM wrapper that fails
on a closed gate.

These stay open, and `tb/pending` lists the first two with their figures:

* The route with 5 points less capacity keeps 16 edges over on release 4.0
  and one M2 edge on release 3.1 (`route_overflow`).
* Release 3.1's routed slack on the router's estimate reads -2.2 ps, where
  sign-off gives +14.9 ps (`flow_setup_slack`).
* The skew aim of 50 ps, at 69.9 ps (4.0) and 68.8 ps (3.1).
* Release 4.0's estimate, fitted on release 3.1's extraction, reads its own
  worst setup end 9.3 ps low and overstates hold at the other SRAMs by up
  to 13.4 ps (`runs/rev4-1.rst`).

## Known limits

* The design synthesizes to 40,563 cells in releases 3.1 and 4.0 (40,851
  in release 1.0, 40,414 in 1.1), about half of the 80,000 that the plan
  estimated. C = 4 is the largest legal value, so it stays
  (`runs/synthesis.rst`).
* The SRAMs have typical-only timing views, so their paths, the power and
  the drop are estimates.
* The kit's LEFs hold no antenna rules, so the antenna checks pass without
  testing anything. Release 2.1's route script has a remedy for a listed
  net that breaks a rule, tried only on made-up rules.
* Four of release 1.0's drawn mutants survive. Each changes no output port
  for any legal input, as `runs/mutants-1.rst` shows through the RTL, but
  sign-off's own proof does not settle them. Releases 3.1 and 4.0 draw
  other mutants, and four of them survive. Mutants 7 and 32 change the
  weight map's half prediction only for a frame of 1 or 6,145 blocks, which
  no legal frame size gives. Mutants 21 and 107 make the changes of release
  1.0's mutants 20 and 105, whose reasoning was not redone on release 3.1's
  RTL (`runs/mutants-2.rst`).
* The bench since release 2.1 does not show the frames-read-out count's
  wrap, which needs 65,536 frames, and it cannot tell a restart that counts
  its own cycle's errors from a correct restart one cycle earlier
  (`tb/README.rst`).
* Release 3.1's power saving rests on the SRAM views' clock-pin energy,
  which has no condition on the chip enable, so a memory whose unselected
  cycles cost less would save less.
* The tree builder chooses its own depth and its trials were single
  placement draws. Release 4.0 holds the tree to 9 levels by a check, and
  meets the +10 ps setup aim by 0.03 ps.
* The weight map's shared write data keep up to 27 ps of the estimate's
  hold gap at FF in release 4.0, where global route runs their trunks on M3
  and detailed routing on M7. The power recovery by sizing down is left out
  of releases 3.1 and 4.0 (`runs/lp-1.rst`, `runs/rev4-1.rst`). The
  document Releases gives these limits in full, and those of 1.0 to 3.0.

## Building and testing

The test command, which `.ci/run` calls in a clean checkout, is `make ci`.
It builds and checks every release through detailed routing in two lanes,
and a dry run of 5e3b2e1 in a clean clone with an empty `HOME` passed
all 66 steps in 18 minutes 13 seconds. `make signoff` rebuilds all seven
releases from a clean checkout to GDS, views and proofs, and signs off and
checks each (171 minutes from a fresh clone of c635c28). Make `build/` a
link to a folder on a large disk first.
You need the sign-off command `signoff`, which is the project's sign-off
(only `SIGNOFF PASS` signs the design off), the ASAP7 kit with
OpenROAD-flow-scripts, and synthesis, the router, the simulator and the
equivalence checker that `tools/README.rst` names with their versions. The
document Building and signing off gives the CI lanes and every make target.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | Later releases' patches, design descriptions and gate-level patch |
| `sim/`, `tb/`, `model/`, `tests/` | SRAM and clock-gate models, the testbench and the open sign-off items (`tb/pending`), the reference model, vectors and the checks' own cases |
| `constraints/` | The SDC of each mode, `func` and `shift`, and the `func` at 666 ps |
| `flow/` | Floorplan, pins, power grid, scan, slices, flow settings and ECO stages of each release |
| `scripts/` | The project's own checks and table generators |
| `signoff/` | Sign-off configurations, power sources, layout digests and the locked limits |
| `views/` | The hand-off LEF and SS, TT and FF Liberty of each release |
| `doc/` | Specification, interface, floorplan, integration notes, scan, slices, design review, ECOs, Releases, Building and signing off |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names a particular tool, with versions |

Start with the Bauru-AQE specification, interface and Integration notes.
The design is one flat level, so flat timing across a hierarchy does not
apply.
