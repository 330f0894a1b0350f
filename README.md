# Bauru-AQE

Bauru-AQE is the SSIM-tuned adaptive quantization engine of a cloud
transcoding ASIC. It compares every source frame with the encoder's
temporally prefiltered copy, scores the structural similarity of each 8x8
window, averages the scores of each 32x32 block and streams a QP offset and
a Lagrange multiplier scale per block to rate control when the frame ends.
It is one flat ASAP7 macro, `aqe`, with ten SRAMs, on an L-shaped outline
whose missing northeast quarter holds the lookahead motion-search block.
Releases 3.2 and 4.1 run `clk` at 666 ps at SS (1.5 GHz, 0.63 V, 100 C),
gate each SRAM's clock while it is selected, and bring the two pixel ports
back into step within two frames after a lost, added or wrongly flagged
beat. A chip takes release 4.1 if it has the smaller slot (an L of
37,679 um² with the notch of 118.26 um), and release 3.2 if it keeps the
present floorplan. Releases 4.0 and 3.1, in the same places, keep the
pixel ports' faults that 4.1 and 3.2 mend (document Releases).

<img src="doc/images/rev41_routed.png" width="320" alt="Routed release 4.1 on its smaller L">

The picture is release 4.1's routed layout (`make rev41-picture`, on the
layout that release 4.1 signed off, `runs/release-4.1.rst`).

## Releases

| Release | What it is | Sign-off configuration | Record |
|---|---|---|---|
| 1.0 | commit a47a089, offsets rounded half up | `signoff/aqe.toml` | `runs/release-1.0.rst` |
| 1.1 | commit fc6fff8, offsets rounded half away from zero, built as a functional ECO on the routed layout of release 1.0 | `signoff/aqe_eco1.toml` | `runs/release-1.1.rst`, `runs/eco1-1.rst` |
| 2.0 | commit 34a01c9: the function of 1.1 on a new layout with spare cells, chains ordered by clock leaf and 1,708 hold cells | `signoff/aqe_rev2.toml` | `runs/release-2.0.rst`, `runs/rev2-1.rst` |
| 2.1 | commit 916fd4b: 2.0's layout with a change in the metal layers alone, 19 spares wired in; the error count stops at 65,535 and restarts at a commit, ID `0x4151_4502` | `signoff/aqe_eco2.toml` | `runs/release-2.1.rst`, `runs/eco2-1.rst` |
| 3.0 | commit 9047372: the 1.5 GHz speed grade of 2.1, closed at 666 ps on a new base layout with the same outline, pins and LEF, every SRAM clock pin under 60 ps | `signoff/aqe_rev3.toml` | `runs/release-3.0.rst`, `runs/rev3-1.rst` |
| 3.1 | commit b4ac2f9 (layout of 11957f5): the low-power stepping of 3.0, each SRAM clocked through its own gate, 77.8 mW against 109.2, on a new base layout with 3.0's outline, pins and LEF; keeps the pixel ports' faults | `signoff/aqe_lp.toml` | `runs/release-3.1.rst`, `runs/lp-1.rst` |
| 4.0 | commit c635c28: 3.1 on a smaller L of 37,679 um² (west leg 113.4 um, south leg 104.76 um, notch 118.26 um), with 3.1's ports and pin order on each edge; keeps the pixel ports' faults | `signoff/aqe_rev4.toml` | `runs/release-4.0.rst`, `runs/rev4-1.rst` |
| 3.2 | commit cde4a71 (layout of 74d1e45): 3.1 with the pixel ports mended (frames in step again after one lost, added or wrongly flagged beat, and one transfer every 4/C cycles below C = 4, in time for the join's next slot), on a new layout with 3.1's outline, pins and LEF; the release for chips that keep the present floorplan | `signoff/aqe_lp2.toml` | `runs/release-3.2.rst` |
| 4.1 | commit cde4a71 (layout of 4a8d0f8): 3.2 on release 4.0's L, pins and LEF, laid out again by 4.0's flow with a step after routing that speeds the clock tree's late branches; the release for chips that take the smaller slot | `signoff/aqe_rev41.toml` | `runs/release-4.1.rst` |

Every release is signed off. The document Releases gives each one's record
and figures, newest first, and `views/` holds each one's hand-off views.

## Targets and results

The figures of both releases come from their sign-off runs and project
checks in the working checkout, and from their release runs
(`runs/release-4.1.rst`, `runs/release-3.2.rst`). Bold marks a figure that
misses a target or an aim.

| Target | Limit | Release 4.1 | Release 3.2 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (30), release run **SIGNOFF PASS** (31, record 18 of 18), `signoff lock` passes | **SIGNOFF PASS** (30), release run **SIGNOFF PASS** (31, record 18 of 18), `signoff lock` passes |
| Clock `clk`, `ring_clk` | 666 ps at SS, 4 ns | 666 ps, 4 ns | 666 ps, 4 ns |
| Setup, `func`, SS / TT / FF | >= 0, aim +10 ps at SS | **+6.7** / +97.9 / +134.9 ps | +22.4 / +106.7 / +145.7 ps |
| Hold, `func`, SS / TT / FF | >= 0, aim +5 ps at FF | +23.8 / +15.9 / +7.6 ps | +23.2 / +14.7 / +9.5 ps |
| Setup, `shift`, SS / TT / FF | >= 0 | +4.845 / +4.884 / +4.906 ns | +4.890 / +4.913 / +4.927 ns |
| Hold, `shift`, SS / TT / FF | >= 0 | +23.8 / +15.9 / +7.6 ps | +23.2 / +14.7 / +9.5 ps |
| Port budgets, output setup at SS and output hold at FF | >= 0 | +64.1 ps, +49.5 ps | +104.3 ps, +37.9 ps |
| Skew at port registers, `clk` / `ring_clk`, SS | <= 33.3 ps / 200 ps | 16.4 / 2.1 ps | 14.4 / 3.6 ps |
| Power, workload at TT | <= 88.0 mW, aim 77.8 mW (4.x) or 84 mW (3.x) | **78.55 mW** | 76.83 mW |
| Static IR drop, VDD / VSS | <= 3% | 1.20% / 1.41% | 1.24% / 1.17% |
| SLVT share of cells, without spares and ties | <= 25%, and <= 9.39% | 3.23% | 4.82% |
| Clock-pin slew at TT | <= 60 ps, every pin | registers 26.1 ps, SRAMs 41.2 to 43.6 ps | registers 35.4 ps, SRAMs 41.2 to 43.6 ps |
| Skew over all `clk` sinks at SS | <= 75 ps, aim 50 ps | 70.5 ps (232.4 to 302.9 ps) | 65.3 ps (221.8 to 287.1 ps) |
| Each SRAM's clock within the registers' span at SS | every SRAM | 10 of 10 | 10 of 10 |
| Turnaround, last group to first offset | <= 25 cycles | 24; 25 at C = 2 and 27 at C = 1 in the bench | 24; 25 at C = 2 and 27 at C = 1 in the bench |
| Pixel port rate below C = 4 | one group every 4/C cycles | met at C = 2 and C = 1 | met at C = 2 and C = 1 |
| Frames after one lost, added or wrongly flagged beat | in step again | at most two frames lost, 15 cases in the bench | at most two frames lost, 15 cases in the bench |
| Throughput | >= 15.84 pixels a cycle, >= 23.76 pixels/ns | 16.00 (24.02 pixels/ns) | 16.00 (24.02 pixels/ns) |
| Slice registers off their site | <= 1 row | 0.00 rows, 3,045 bits | 0.00 rows, 3,045 bits |
| Scan | 16 balanced chains, shift passes | 16 chains of 438 to 439, shift passes | 16 chains of 438 to 439, shift passes |
| Hold cells | <= 2,421 | 1,543 | 970 |
| Spare cells | every cell within 15 um of a cluster | 80 clusters, worst 12.16 um | 97 clusters, worst 12.87 um |
| Route overflow and router violations | 0, 0 | **4 edges** at global route (pending), 0 | 0, 0 |
| Route margin, 5 points less capacity | 0 edges over | **15 edges** (pending) | 0 edges |
| Routed slack on the router's estimate | >= 0 | **-18.2 ps** at SS (pending) | +6.1 ps |
| Equivalence, routed netlist against the RTL | equal | equal to the 3.2 RTL | equal to the 3.2 RTL |
| Outline, L and bounding box | <= 37,760 and <= 51,746 um² (4.x), box <= 55,942 um² (3.x) | 37,679.4 um², 51,664.8 um² | 41,956.3 um², 55,941.7 um² |
| Coverage, lines / branches | >= 90% | 96.8% / 94.1% | 96.8% / 94.1% |
| Mutants, all / control | >= 85% / 70% | 90.0% / 95.0% | 90.0% / 95.0% |

## Closed and open items

Releases 4.1 and 3.2 close the pixel ports' three faults. One lost beat
(the first included), one added beat, or one wrong `tuser` or `tlast` on
one port costs at most the frame it falls in and the next, and every frame
after is exact, also back to back. Below C = 4 each port takes at most one
group every 4/C cycles, and only in time for the join's next slot, so the
turnaround is 25 cycles at C = 2 and 27 at C = 1, also after a beat has had
to wait. The flow's route and slack checks read only the pending clause that
names their own release and step, and fail on a worse figure. Release 3.2
meets every target and aim but the skew aim. Release 4.1 meets every
target but the global route's overflow, with the flow's capacity and with
5 points less, and misses the aims of setup, power and skew.

These stay open. `tb/pending` lists the first four with their figures:

* Release 4.1's own global route keeps 4 edges over the router's reserved
  capacity at the west leg's edge just north of the inner corner, each with
  free tracks, and detailed routing leaves no violation (`route_overflow`).
* The route with 5 points less capacity keeps 15 edges over on release 4.1,
  16 on release 4.0 and one on release 3.1 (`route_overflow`).
* Release 4.1's routed slack on the router's estimate reads -18.2 ps at a
  weight-map address pin, and release 3.1's -2.2 ps, where sign-off gives
  +6.7 and +14.9 ps (`flow_setup_slack`).
* Release 4.1 meets setup at SS by +6.7 ps, under the aim of +10 ps. Its
  step after routing took 30 of the tree's late LVT buffers to SLVT to
  bring the skew from 84.6 to 70.5 ps under the 75 ps target, and 4.0 ps of
  setup went with it.
* Release 4.1's power is 78.55 mW, under the 88.0 mW limit and 0.75 mW over
  release 4.0's aim of 77.8 mW.
* The skew aim of 50 ps, at 65.3 ps (3.2) and 70.5 ps (4.1).

## Known limits

* Two faults on one port can still shift the ports by a whole frame until
  a core reset: a frame cut short inside its first stripe, or a loss that
  takes a frame's first beat together with the last beats of the frame
  before (specification, Frames).
* The design synthesizes to 40,343 cells in releases 3.2 and 4.1 (40,563
  in 3.1 and 4.0, 40,851 in 1.0), about half of the 80,000 that the plan
  estimated. C = 4 is the largest legal value, so it stays
  (`runs/synthesis.rst`).
* The SRAMs have typical-only timing views, so their paths, the power and
  the drop are estimates.
* The kit's LEFs hold no antenna rules, so the antenna checks pass without
  testing anything. Release 2.1's route script has a remedy for a listed
  net that breaks a rule, tried only on made-up rules.
* Four of release 1.0's drawn mutants survive. Each changes no output port
  for any legal input, as `runs/mutants-1.rst` shows through the RTL, but
  sign-off's own proof does not settle them. Releases 3.1 to 4.1 draw
  other mutants, and four of them survive in each. Mutants 7 and 32 change
  the weight map's half prediction only for a frame of 1 or 6,145 blocks,
  which no legal frame size gives. Mutants 21 and 107 (111 in 3.2 and 4.1)
  make the changes of release 1.0's mutants 20 and 105, whose reasoning was
  not redone on release 3.1's RTL (`runs/mutants-2.rst`).
* The bench since release 2.1 does not show the frames-read-out count's
  wrap, which needs 65,536 frames, and it cannot tell a restart that counts
  its own cycle's errors from a correct restart one cycle earlier
  (`tb/README.rst`). Its pace runs below C = 4 check the transfers and the
  turnaround, not the pace of drops while the core waits for a start. The
  only wait in them is a source-port pause before a lost last beat. A
  start that comes later than the beats it joins, and the same pause and
  loss on the prefiltered port, have no case of their own.
* Release 3.1's power saving rests on the SRAM views' clock-pin energy,
  which has no condition on the chip enable, so a memory whose unselected
  cycles cost less would save less.
* The tree builder chooses its own depth and balances the tree on the
  placement's wires, and the layouts are single placement draws. Releases
  4.0 and 4.1 hold the tree to 9 levels by a check, and release 4.1 trims
  its late branches after routing. Corner blockages that cleared release
  4.1's four edges cost 13 to 35 ps of setup on other draws
  (`runs/release-4.1.rst`).
* The weight map's shared write data keep up to 27 ps of the estimate's
  hold gap at FF in release 4.0, where global route runs their trunks on M3
  and detailed routing on M7. The power recovery by sizing down is left out
  of releases 3.1 to 4.1 (`runs/lp-1.rst`, `runs/rev4-1.rst`). The
  document Releases gives these limits in full, and those of 1.0 to 3.1.

## Building and testing

The test command, which `.ci/run` calls in a clean checkout, is `make ci`.
It builds and checks every release through detailed routing in two lanes,
and a dry run of 218a6f9 in a clean clone with an empty `HOME` passed
all 90 steps in 28 minutes 1 second. `make signoff` rebuilds all nine
releases from a clean checkout to GDS, views and proofs, and signs off and
checks each (171 minutes for releases 1.0 to 4.0 from a fresh clone of
c635c28; the nine together have not been timed). Make `build/` a link to a
folder on a large disk first.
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
