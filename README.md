# Bauru-AQE

Bauru-AQE is the SSIM-tuned adaptive quantization engine of a cloud
transcoding ASIC. It compares every source frame with the encoder's
temporally prefiltered copy, scores the structural similarity of each 8x8
window, averages the scores of each 32x32 block and streams a QP offset and a
Lagrange multiplier scale per block to rate control when the frame ends. It
is one flat ASAP7 macro, `aqe`, with ten SRAMs, on an L-shaped outline whose
missing northeast quarter holds the lookahead motion-search block. Releases
1.0 to 2.1 are clocked at 1.41 GHz (709 ps at SS, 0.63 V, 100 C), and
release 3.0 is a 1.5 GHz speed grade (666 ps) of release 2.1 on a new base
layout, which takes release 2.1's place in a chip's floorplan unchanged.
Release 3.1 is a low-power stepping of release 3.0: each SRAM is clocked
through a gate of its own while it is selected, which takes the workload's
power from 109.2 to 77.8 mW, on a new base layout that takes release 3.0's
place unchanged. Release 4.0 is release 3.1 on a smaller L: the notch keeps
the lookahead block's 118.26 um and the legs narrow, which gives the chip
10.2% of the L back (37,679 against 41,956 um²) at the same speed, power
targets and pin order.

<img src="doc/images/rev4_routed.png" width="320" alt="Routed release 4.0 on its smaller L"> <img src="doc/images/lp_routed.png" width="320" alt="Routed release 3.1 on its L-shaped outline"> <img src="doc/images/rev2_spares.png" width="320" alt="Spare-cell clusters over the routed release 2.0 layout">

The left picture is the routed layout of release 4.0 (`make rev4-picture`,
on the layout of `runs/rev4-1.rst`, drawn at the scale of its own bounding
box). The middle one is the routed layout of release 3.1 (`make lp-picture`,
on the layout of `runs/release-3.1.rst`); release 3.0's is
`doc/images/rev3_routed.png` (`make rev3-picture`, on the layout of
`runs/release-3.0.rst`). The right one is the routed layout
of release 2.0 with its 97 spare-cell clusters marked (`make rev2-picture`,
on the layout of `runs/release-2.0.rst`). Release 2.1 wires 19 of those
spares into the logic, in six clusters around the pixel port's error count
and the ring's read data; `doc/images/eco2_spares.png` marks them
(`make eco2-picture`, on the layout of `runs/release-2.1.rst`). The routed
layout of release 1.0 (commit a47a089) is `doc/images/routed.png`, and
release 1.1 is the same layout with 228 cells added and 103 removed in the
south band under the readout (`runs/eco1-1.rst` shows them).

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

Release 1.0's RTL and testbench stay frozen in `rtl/` and `tb/`. Release
1.1's changes are patches in `eco/eco1/` that make applies to a copy, and
its layout is the routed release 1.0 database with the new fan-in of
`u_readout.off_steps` put in, placed and routed incrementally
(`doc/eco.rst`). Release 2.0 is a new layout of 1.1's netlist by its own
flow (`flow/rev2.mk`). Release 2.1's changes are patches in `eco/eco2/` on
top of 1.1's, and its layout is the routed release 2.0 database with a
gate-level patch on spare cells (`eco/eco2/patch.txt`) and only the 42 nets
whose pins changed routed again (`doc/eco.rst`, Release 2.1). Release 3.0
is release 2.1's sources synthesized again for 666 ps with their own design
description (`eco/rev3/design.json`) and constraints
(`constraints/aqe_rev3_func.sdc`), laid out by its own flow
(`flow/rev3.mk`, `doc/floorplan.rst`, Release 3.0). Release 3.1 is release
2.1's sources with the patch of `eco/lp/` on top (the SRAM gates and the
gates of the pixel port's prepared set), synthesized for 666 ps with its
own design description (`eco/lp/design.json`) and release 3.0's
constraints, and laid out by its own flow (`flow/lp.mk`,
`doc/floorplan.rst`, Release 3.1). Release 4.0 lays out release 3.1's
netlist on a smaller L by its own flow (`flow/rev4.mk`,
`doc/floorplan.rst`, Release 4.0), with its own design description
(`eco/rev4/design.json`) and power sources (`signoff/aqe_rev4.power.toml`).
`make signoff` builds all seven from a clean checkout and signs off each
with its own configuration. The hand-off views of each release are
committed in `views/`, `views/eco1/`, `views/rev2/`, `views/eco2/`,
`views/rev3/`, `views/lp/` and `views/rev4/`.

## Status

Releases 1.0 (a47a089), 1.1 (fc6fff8), 2.0 (34a01c9), 2.1 (916fd4b),
3.0 (9047372), 3.1 (b4ac2f9) and 4.0 (c635c28) are signed off; release
4.0's run is given under its own heading below. From a fresh clone of
b4ac2f9 with an empty `build/`, `make signoff SIGNOFF_ARGS=--record`
rebuilt all six releases and gave `SIGNOFF PASS` for `aqe`, `aqe_eco1`,
`aqe_rev2`, `aqe_eco2`, `aqe_rev3` and `aqe_lp`, with every project check
passing and the layouts of 1.0, 2.0, 2.1 and 3.0 equal to their digests
(122 minutes, one sign-off at a time). In that clone `signoff run
signoff/aqe_lp.toml --release` gave `SIGNOFF PASS` (31, record 18 of 18)
and `signoff lock` passed (`runs/release-3.1.rst`). Release 3.1's layout
and views are those of commit 11957f5; the later commits up to b4ac2f9
change only the build of an empty folder, the sign-off target and the
records. The table gives release 3.1's targets beside release 3.0's, from
the release runs of both.

| Target | Limit | Release 3.1 | Release 3.0 | Where |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30, with `--record`, in the whole `make signoff` from a fresh clone; release run **SIGNOFF PASS**, 31, record 18 of 18, with `signoff lock` | **SIGNOFF PASS**, 30; release run 31 | `signoff run` |
| Power, workload at TT | <= 88.0 mW, aim 84 (3.1); <= 117 mW | **77.82 mW** | 109.24 mW | signoff power, goals |
| of it: SRAM views, clock pins | - | 10.37 mW, 8.91 mW of it clock pins | 41.91 mW, 40.39 mW | `make lp-power-table` |
| of it: SRAMs' assumed powers | fixed by the limits | 33.24 mW | 33.24 mW | limits |
| of it: clock buffers, clock gates | - | 4.78 mW, 0.26 mW | 5.41 mW, 0.20 mW | `make lp-power-table` |
| of it: registers, combinational | - | 12.08 mW, 16.58 mW | 12.51 mW, 15.39 mW | `make lp-power-table` |
| of it: hold cells, spares and ties | - | 0.51 mW, 0.00 mW | 0.59 mW, 0.00 mW | `make lp-power-table` |
| Setup, `func`, SS / TT / FF | >= 0, aim +10 ps at SS | +14.9 / +112.3 / +149.3 ps | +28.1 / +116.3 / +152.4 ps | signoff slack |
| Hold, `func`, SS / TT / FF | >= 0, aim +5 ps at FF | +23.3 / +14.8 / +8.70 ps | +27.6 / +16.3 / +8.15 ps | signoff slack |
| Setup, `shift`, SS / TT / FF | >= 0 | +4.904 / +4.923 / +4.935 ns | +4.864 / +4.919 / +4.937 ns | signoff slack |
| Hold, `shift`, SS / TT / FF | >= 0 | +23.3 / +14.8 / +8.70 ps | +27.6 / +16.3 / +8.15 ps | signoff slack |
| Static IR drop per rail | <= 3% | VDD 1.24% (8.68 mV), VSS 1.17% (8.20 mV) | VDD 1.90%, VSS 2.56% | signoff ir |
| SLVT share of cells | <= 25%, and <= 9.39% without spares (3.1) | 3.79% without the spares and ties (3.68% with them) | 9.39% (9.12%) | `scripts/vt_share.py --spares` |
| Skew over all `clk` sinks at SS | <= 75 ps, aim 50 ps | 68.8 ps, insertion 205.4 to 274.2 ps | 54.6 ps, 230.9 to 285.5 ps | clock report |
| SRAM arrival at SS | within the registers' span | 240.9 to 256.8 ps behind their gates | 235.5 to 279.6 ps | `make lp-sram-clocks` |
| Clock-pin slew at TT | <= 60 ps, every pin | SRAMs 41.1 to 44.7 ps (`g_wm[0]` worst); registers 33.3 ps | SRAMs 20.2 to 31.9 ps; registers 34.8 ps | clock report, signoff clocks |
| Hold cells | <= 2,421 | 1,422 | 1,623 | `make lp-hold-cells` |
| Spare cells | every functional cell within 15 um of a cluster | 97 clusters, worst 12.85 um | 97 clusters, worst 12.96 um | spare report |
| Global-route overflow | 0, also at 5 points less capacity | 0; **1 M2 edge** at 5 points less (pending) | 0 and 0 | route stage, `make lp-route-margin` |
| Turnaround | <= 25 cycles | 24 | 24 | bench |
| Equivalence | routed netlist equal to the RTL | equal to the 3.1 RTL | equal to the 2.1 RTL | `make lp-equiv-final`, signoff equiv and rtl |
| Frozen against 3.0 | ports, pins, pin order, outline | kept | - | signoff frozen |
| Views | LEF as release 3.0's | equal below its header line | equal to 2.1's | `make lp-lef-same` |
| Coverage, mutants | >= 90%; 85% / 70% | lines 96.7%, branches 94.0%; 90.0%, control 95.0% | 96.6%, 93.8%; 93.3%, 90% | signoff coverage, mutants |

Closed in release 3.1: workload power of 77.82 mW against the goal of
88.0 mW and the aim of 84 mW, with every SRAM behind its own gate and an
assertion in each SRAM wrapper that fails on a closed gate (seen to fail on
two wrong enables, `make lp-gate-check`); the pixel port's prepared set off
the free clock; fewer hold cells (1,422) and SLVT cells (3.79%) than
release 3.0; every clock pin under 60 ps; setup at SS above +10 ps and hold
at FF above +5 ps. Open: the skew aim of 50 ps (68.8 ps, above release 3.0's
54.6 ps); the global route with 5 points less capacity keeps one M2 edge
over capacity below the inner corner, and the routed slack on the router's
estimate reads -2.2 ps at `g_wm[3]`'s address (sign-off +14.9 ps), both in
`tb/pending`; and the power recovery by sizing down, which changed no
cell in the flow (`runs/lp-1.rst`).

### Release 4.0

Release 4.0 is commit c635c28. In the working checkout at that commit,
`signoff run signoff/aqe_rev4.toml --record` gave `SIGNOFF PASS` (30),
`make rev4-checks` passed all 18 checks, the release run `signoff run
signoff/aqe_rev4.toml --release` gave `SIGNOFF PASS` (31, record 18 of 18)
and `signoff lock` passed. From a fresh clone of c635c28 with an empty
`build/`, `make signoff SIGNOFF_ARGS=--record` rebuilt all seven releases
and gave `SIGNOFF PASS` for `aqe`, `aqe_eco1`, `aqe_rev2`, `aqe_eco2`,
`aqe_rev3`, `aqe_lp` and `aqe_rev4`, with every project check passing and
the layouts of 1.0, 2.0, 2.1, 3.0 and 3.1 equal to their digests (171
minutes, one sign-off at a time). The table gives release 4.0's
targets beside release 3.1's (`runs/release-4.0.rst`).

| Target | Limit | Release 4.0 | Release 3.1 | Where |
|---|---|---|---|---|
| L, notch | <= 37,760 um², notch >= 118.26 um | **37,679.4 um²**, notch 118.26 x 118.26 um | 41,956.3 um², 118.26 um | `make rev4-outline` |
| Bounding box | <= 51,746 um² (4.0) | **51,664.8 um²** (231.66 x 223.02 um) | 55,941.7 um² | signoff goals |
| Utilization over the L core, cells on free rows | 70% to 82% (4.0); 60% to 72% | 74.7%, cells 45.1% of the free rows | 67.8%, 37.5% | floorplan check |
| Power, workload at TT | <= 88.0 mW, aim <= 77.8 mW (4.0) | **77.14 mW** | 77.82 mW | signoff power, goals |
| of it: SRAM views, assumed SRAM powers | - | 10.33 mW, 33.24 mW | 10.37 mW, 33.24 mW | `make rev4-power-table` |
| of it: clock buffers, clock gates | - | 5.53 mW, 0.17 mW | 4.78 mW, 0.26 mW | `make rev4-power-table` |
| of it: registers, combinational, hold cells | - | 12.17 mW, 15.18 mW, 0.52 mW | 12.08 mW, 16.58 mW, 0.51 mW | `make rev4-power-table` |
| Setup, `func`, SS / TT / FF | >= 0, aim +10 ps at SS | +10.0 / +103.3 / +139.0 ps | +14.9 / +112.3 / +149.3 ps | signoff slack |
| Hold, `func`, SS / TT / FF | >= 0, aim +5 ps at FF | +29.5 / +17.6 / +10.4 ps | +23.3 / +14.8 / +8.70 ps | signoff slack |
| Setup, `shift`, SS / TT / FF | >= 0 | +4.886 / +4.927 / +4.939 ns | +4.904 / +4.923 / +4.935 ns | signoff slack |
| Hold, `shift`, SS / TT / FF | >= 0 | +29.5 / +17.6 / +10.4 ps | +23.3 / +14.8 / +8.70 ps | signoff slack |
| Static IR drop per rail | <= 3% | VDD 1.21% (8.46 mV), VSS 1.31% (9.17 mV), 16 VDD and 12 VSS bumps | VDD 1.24%, VSS 1.17% | signoff ir |
| SLVT share of cells | <= 25%, and <= 9.39% without spares | 6.40% without the spares and ties (6.24% with them) | 3.79% (3.68%) | `scripts/vt_share.py --spares` |
| Skew over all `clk` sinks at SS | <= 75 ps, aim 50 ps | 69.9 ps, insertion 219.4 to 289.3 ps | 68.8 ps, 205.4 to 274.2 ps | clock report |
| Tree depth | the plan of 9 levels (4.0) | 9 | 8 | `make rev4-clock-levels` |
| SRAM arrival at SS | within the registers' span (254.1 to 289.3 ps late) | 258.2 to 273.5 ps behind their gates | 240.9 to 256.8 ps | `make rev4-sram-clocks` |
| Clock-pin slew at TT | <= 60 ps, every pin | SRAMs 41.6 to 48.5 ps (`g_wm[0]` worst), registers under 41.6 ps | SRAMs 41.1 to 44.7 ps, registers 33.3 ps | clock report |
| Hold cells | <= 2,421 | 1,532 | 1,422 | `make rev4-hold-cells` |
| Spare cells | every functional cell within 15 um of a cluster | 80 clusters, worst 12.20 um | 97 clusters, worst 12.85 um | spare report |
| Global-route overflow | 0, also at 5 points less capacity | 0; **16 edges** at 5 points less (pending) | 0; 1 M2 edge (pending) | route stage, `make rev4-route-margin` |
| Routed slack on the flow's estimate | no pending row (4.0) | +3.8 ps at SS | -2.2 ps (pending) | `make rev4-slack-check` |
| Turnaround | <= 25 cycles | 24 | 24 | bench |
| Equivalence | routed netlist equal to the RTL | equal to the 3.1 RTL | equal to the 3.1 RTL | `make rev4-equiv-final`, signoff equiv and rtl |
| Frozen against 3.1 | ports, pin order | kept | - | signoff frozen |
| Views | LEF with 3.1's ports, edges, layers and order | kept | LEF as 3.0's | `make rev4-lef-ports` |

Closed in release 4.0: the L at 89.8% of release 3.1's with the notch
kept; power under release 3.1's; setup at SS at +10.0 ps and hold at FF at
+10.4 ps; every clock pin under 60 ps and every SRAM inside the registers'
span; the tree held to its planned 9 levels; no pending row for the flow's
own slack, with the estimate corrected against sign-off's extraction
(`runs/rev4-1.rst`). Open: the route with 5 points less capacity keeps 16
edges over capacity (`tb/pending`); the skew aim of 50 ps (69.9 ps); and
the estimate's residual gap on release 4.0's own layout.

### Release 3.0

Release 3.0 is commit 9047372, signed off. From a whole `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of 9047372 with an empty `build/`
(162 minutes, beside other runs), all five releases gave `SIGNOFF PASS`,
with their checks passing and the layouts of 1.0, 2.0 and 2.1 equal to
their digests (`runs/release-3.0.rst`). Before that, from a
fresh clone of 10039d9 beside the locked files, `make signoff
SIGNOFF_ARGS=--record` rebuilt all five releases and gave `SIGNOFF PASS`
for `aqe`, `aqe_eco1`, `aqe_rev2` and `aqe_eco2`, with the layouts of 1.0,
2.0 and 2.1 equal to their digests and their checks passing, and
`SIGNOFF FAIL` for `aqe_rev3` on `equiv` alone: the equivalence target had
synthesized release 3.0 again at 709 ps after its layout. Commit 9047372
fixes that target. In the same clone at 9047372, with the 666 ps netlist
synthesized again (equal to the layout's), `signoff run
signoff/aqe_rev3.toml --record` gave `SIGNOFF PASS` (30), `make
rev3-checks` passed its 13 checks, and the release run of `aqe_rev3`
(`--release`) and `signoff lock` passed (`runs/release-3.0.rst`). The
table gives release 3.0's targets beside release 2.1's, from those runs and
release 2.1's release run.

| Target | Limit | Release 3.0 | Release 2.1 | Where |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30; release run **SIGNOFF PASS**, 31 with lock and record | **SIGNOFF PASS**, 29; release run 31 | `signoff run` |
| Core clock | 666 ps (3.0), 709 ps (2.1) at SS | 666 ps, 1.5 GHz | 709 ps, 1.41 GHz | design description, SDC |
| Setup, `func`, SS / TT / FF | >= 0, aim +10 ps at SS (3.0) | +28.1 / +116.3 / +152.4 ps | +37.2 / +125.5 / +165.6 ps | signoff slack |
| Hold, `func`, SS / TT / FF | >= 0, aim +5 ps at FF (3.0) | +27.6 / +16.3 / +8.15 ps | +28.5 / +17.2 / +7.08 ps | signoff slack |
| Setup, `shift`, SS / TT / FF | >= 0 | +4.864 / +4.919 / +4.937 ns | +4.796 / +4.867 / +4.905 ns | signoff slack |
| Hold, `shift`, SS / TT / FF | >= 0 | +27.6 / +16.3 / +8.15 ps | +28.5 / +17.2 / +7.08 ps | signoff slack |
| Pixel rate | >= 23.76 pixels/ns (3.0) | 24.02 (16.00 pixels a cycle) | 22.57 | signoff goals |
| Power, workload at TT | <= 117 mW (3.0), <= 106.97 mW (2.1) | 109.24 mW | 106.47 mW | signoff power, goals |
| Static IR drop per rail | <= 3%, aim 2.85% (3.0) | VDD 1.90% (13.3 mV), VSS 2.56% (17.9 mV, at CA1's pins) | VDD 2.72%, VSS 2.74% | signoff ir |
| SLVT share of cells | <= 25% | 9.39% without the spares and ties (9.12% with them) | 7.14% (6.94%) | `scripts/vt_share.py --spares` |
| Skew over all `clk` sinks at SS | <= 75 ps, aim 50 ps | 54.6 ps, insertion 230.9 to 285.5 ps | 73.2 ps, insertion 256.2 to 329.4 ps | clock report |
| Clock-pin slew at TT | <= 60 ps, every pin | registers 34.8 ps; SRAMs 20.2 to 31.9 ps (`lb3` 27.3 ps) | registers 26.7 ps; SRAM `lb3` 74.4 ps, open | signoff clocks, clock report |
| Hold cells | <= 2,421 | 1,623 | 1,708 | `make rev3-hold-cells` |
| Spare cells | every functional cell within 15 um of a cluster | 97 clusters, worst 12.96 um | 97 clusters, 19 spares used | spare report |
| Global-route overflow | 0, also at 5 points less capacity | 0 and 0 | 0 (42 nets routed again) | route stage, `make rev3-route-margin` |
| Equivalence | routed netlist equal to the RTL | equal to the 2.1 RTL | equal to the 2.1 RTL | `make rev3-equiv-final`, signoff equiv and rtl |
| Frozen against 2.1 | ports, pins, pin order, outline | kept | - | signoff frozen |
| Views | LEF as release 2.1's | equal below its header line | equal to 2.0's | `make rev3-lef-same` |

These stand for every release, as measured on release 3.0 unless named:

| Target | Limit | Measured | Where |
|---|---|---|---|
| Coverage | >= 90% | lines 96.6%, branches 93.8% (2.1: 96.7%, 93.9%) | signoff coverage |
| Mutants | 85% / 70% | 93.3% (28 of 30), control 90% (18 of 20) | signoff mutants |
| Turnaround, last group to first offset | <= 25 cycles | 24 (15.98 ns at 666 ps) | bench, every run |
| Throughput | >= 15.84 pixels/cycle | 16.00 | bench, workload |
| Slice registers off their site | <= 1 row | 0.00 rows, 3,045 bits | `scripts/slice_report.py` |
| Scan | 16 chains, balanced | 16 chains of 437 or 438, shift simulation passes | scan shift, scan rule |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | signoff decks, routing |
| Die area (bounding box) | <= 55,942 um2 | 55,941.7 um2 | signoff goals |
| Cells | about 80,000 planned | 41,041 synthesized for 3.0 (39,815 for 2.1), 50,650 placed with the spares | signoff size |

Power in the workload is 109.2 mW at the typical corner for release 3.0
(106.5 mW for releases 2.0 and 2.1, 107.7 mW for 1.0 and 1.1), 75.2 mW of
it the SRAMs' estimated figures. Figures that rest on the SRAMs'
typical-only timing views are estimates.

Closed with release 3.0: 666 ps at SS on a new base layout with release
2.1's outline, pins, order and LEF; every clock pin of the tree under 60 ps
at TT, the ten SRAMs' included, with no pending row; skew and insertion
below release 2.1's (an SLVT tree); the drop under 2.85% on both rails
with finer straps over CA0 and CA1; a global route without overflow also at
5 points less capacity; hold at FF above 5 ps and setup at SS above 10 ps,
with no change to the RTL. Open: the skew aim of 50 ps (54.6 ps), and
the items of release 2.1 that the RTL carries (Known limits).

### Releases 2.1 and 2.0

Release 2.1 (916fd4b) was signed off from a fresh clone with
`make signoff SIGNOFF_ARGS=--record`, which gave `SIGNOFF PASS` for
`aqe`, `aqe_eco1`, `aqe_rev2` and `aqe_eco2`, and with its release run
(`runs/release-2.1.rst`); release 2.0 (34a01c9) likewise
(`runs/release-2.0.rst`). Every `make signoff` rebuilds and signs off both
again, and holds their layouts to committed digests.

| Target | Limit | Release 2.1 | Release 2.0 | Where |
|---|---|---|---|---|
| Setup, `func`, SS / TT / FF | >= +28.3 ps at SS (2.1 goal) | +37.2 / +125.5 / +165.6 ps | +38.3 / +123.9 / +165.6 ps | signoff slack, goals |
| Hold, `func` and `shift`, SS / TT / FF | >= 0 | +28.5 / +17.2 / +7.08 ps | +28.5 / +17.2 / +7.05 ps | signoff slack |
| Change in the metal layers alone | no cell added, removed, moved or resized, fill kept | 0 / 0 / 0 / 0; base layers, clock tree, M8, V8, M9 kept | - | signoff frozen |
| Nets routed again | <= 200 | 42, exactly the nets whose pins changed | - | signoff frozen, goals |
| Spare cells used | the patch only | 19 in 6 clusters (7 INVx2, 5 NOR2, 3 NAND2, 3 OAI22, 1 BUFx2), every other spare tied | 97 clusters, worst reach 12.92 um | `make eco2-spare-report` |
| Power | <= 106.97 mW (2.1 goal) | 106.47 mW | 106.47 mW | signoff power, goals |
| Static IR drop | <= 3% | VDD 2.72%, VSS 2.74% | the same | signoff ir |
| Skew over all `clk` sinks at SS | <= 75 ps, aim 50 ps | 73.2 ps | 73.3 ps | clock report |
| Clock-pin slew at TT | <= 60 ps | SRAM `lb3` 74.4 ps, open (`tb/pending`) | the same | clock report |
| Coverage, mutants | 90%, 85% / 70% | lines 96.7%, branches 93.9%; 28 of 30, 18 of 20 | - | signoff coverage, mutants |

### Releases 1.1 and 1.0

Release 1.1 (fc6fff8) and release 1.0 (a47a089) were signed
off the same way (`runs/release-1.1.rst`, `runs/release-1.0.rst`), and
every `make signoff` rebuilds and signs them off again.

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
| SLVT share of cells | <= 25% | 7.08% | 7.03% | `scripts/vt_share.py` |
| Global-route overflow | 0 | 0 (incremental, 315 nets) | 0 | `scripts/route_overflow.py` |
| Cells | about 80,000 planned | 40,414 synthesized, 51,175 placed (C = 4) | 40,851, 51,050 | signoff size |

Closed with release 2.0: spare clusters within 15 um of every cell, chains
ordered by clock leaf, hold cells halved, and release 1.0's layout held to
its digests. Closed with release 1.0: the outline's area goal, a clock tree
built to a plan with the SRAM clock pins on the register tree, a global
route without overflow, clock gates on the register path's sets, tests or
shown equivalence for every surviving mutant, the scan chains' ends at
their ports, and the hand-off views with an L-shaped abstract.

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
* Releases 2.0 and 2.1: the clock pin of SRAM `u_line_buffer.lb3` reads
  74.4 ps of slew at TT against the plan's 60 ps (listed in `tb/pending`;
  sign-off's own check judges register clock pins only). A buffer beside
  the pin fixed the slew in trials but moved the repair after global route
  enough to break hold or the route margin (`runs/rev2-1.rst`). Release 2.1
  keeps the clock tree frozen: the only spare buffer, BUFx2, would make
  the slew worse (88.7 ps into 23 fF at TT by its Liberty). Release 3.0
  closes it with a driver beside each far SRAM's pin; the row stays in
  `tb/pending` for releases 2.0 and 2.1.
* Release 3.0's clock skew is 54.6 ps at SS against the aim of 50 ps,
  which would need about 140 ps of insertion (`doc/design_review.rst`, F2).
* Release 3.0's global route goes by congestion alone; routed by slack, the
  route with 5 points less capacity overflowed by one track at the inner
  corner on every placement tried (`runs/rev3-1.rst`). Its trials were
  single draws of placement.
* Release 3.0's hold repair at global route allows 30 ps more at the
  weight map's write data, whose estimated wire delay to the far macro was
  30 ps above the routed one; the margin rests on that one measured loss.
* The SLVT share rose to 9.4% in release 3.0, about 500 cells of it the
  `clk` tree's buffers.
* Release 3.1's skew is 68.8 ps at SS, above release 3.0's 54.6 ps and
  the aim of 50 ps. The clock tree's depth follows the placement: another
  placement of the same netlist drew 11 levels and 77.0 ps
  (`runs/lp-1.rst`).
* Release 3.1's global route with every layer 5 points narrower keeps one
  M2 edge over capacity 2.5 um below the inner corner. The blockages that
  cleared it gave a deeper tree or overflowed elsewhere (`runs/lp-1.rst`,
  trials 10 to 15), so it stands in `tb/pending` (`route_overflow`).
* Release 3.1's routed slack on the router's estimate reads -2.2 ps at the
  address pins of weight-map SRAM `g_wm[3]`, where sign-off on the
  extracted wires gives +14.9 ps at worst; it stands in `tb/pending`
  (`flow_setup_slack`). Both rows are release 3.1's, and the checks of
  releases 1.0 to 3.0 pass without them.
* Release 3.1's power saving rests on the SRAM views' clock-pin energy,
  which has no condition on the chip enable; a memory whose unselected
  cycles cost less would save less. The layout tool's power recovery by
  slack changed no cell inside the flow, so sizing down was not used.
* Release 4.0's global route with every layer 5 points narrower keeps 16
  edges over capacity, 8 at the inner corner, 7 in the north band and 1 in
  the corridor; the flow's own route has none. Three different attempts and
  two more missed (`runs/rev4-1.rst`), so it stands in `tb/pending`
  (`route_overflow`).
* Release 4.0's layer values are fitted to the extraction of release 3.1's
  layout. On release 4.0's own layout the estimate reads the worst setup
  end 9.3 ps below the extraction, and at the line buffer and accumulators
  it overstates hold at FF by up to 13.4 ps against the 10 ps that the hold
  repair allows for. The weight map's shared write data keep up to 27 ps of
  the estimate's hold gap, where the global route runs their trunks on M3
  and routing on M7.
* Release 4.0 meets the +10 ps setup aim at SS by 0.03 ps on one placement
  draw. The power recovery by sizing down is left out of its flow: it gives
  all slack above its margin away (`runs/rev4-1.rst`).
* The tree builder chooses its own depth. Release 4.0 holds it to a plan of
  9 levels by a check, so a placement that draws another depth fails the
  build rather than being caught later.
* Release 2.1's bench does not show the frames-read-out count's wrap, which
  needs 65,536 frames, and it cannot tell a restart that counts its own
  cycle's errors from a correct restart one cycle earlier
  (`tb/README.rst`).
* Release 2.1's count term leaves 37.2 ps of setup at SS, 9 ps above its
  goal: the spare clusters stand 6 to 27 um from the adder
  (`runs/eco2-1.rst`), so a later change on the same count has little room.
* The kit's LEFs hold no antenna rules, so the antenna checks pass without
  testing anything; release 2.1's route script has a remedy for a listed
  net that breaks a rule, tried only on made-up rules.
* Release 2.0's route margin and skew sit close to their limits: small
  changes near the SRAM clocks moved the margin route's tightest edge and
  the skew by several ps between trials. Release 3.0's trials moved the
  tightest edge between the inner corner, the statistics array and CA0.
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
1.1 RTL, scan rule, spare report and hold-cell count. For release 2.1 it
signs off the patched sources and bench, builds the change on spare cells
through detailed route (failing on overflow, a router violation or any
changed net outside the list), checks release 2.0's layout digests, the
routed slack, the equivalence of the routed netlist with the release 2.1
RTL and the spare report against the patch's list, and checks release
2.1's layout digests. For release 3.0, in a second lane that runs beside
the first under one `make -j2`, it signs off the sources and bench at
666 ps, synthesizes them, builds the layout through detailed route, and
runs its floorplan check, slack check against `tb/pending`, route margin,
equivalence with the RTL, scan rule, spare report and hold-cell count, and
checks release 3.0's layout digests. Release 3.1 follows in the same lane:
sign-off of its sources and bench, the gate assertion's wrong-enable runs,
synthesis, the layout through detailed route, and the same checks as
release 3.0, and checks release 3.1's layout digests. Release 4.0 follows:
sign-off of its sources and bench, its layout through detailed route, its
floorplan check, the routed slack on its own estimate with no pending row,
the route margin, equivalence with the release 3.1 RTL, the outline, the
tree's depth against its plan, scan rule, spare report and hold-cell
count. Each lane ends with a count of passed and failed steps, and
its output is shown whole when it ends. A dry run of the release 3.1
records (849f0b1) in a clean clone took 21 minutes 33 seconds
(`runs/release-3.1.rst`).

| Target | What it does |
|---|---|
| `make sim` | The testbench's twelve runs in the simulator |
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final` | The layout stages into `build/flow/` |
| `make equiv` | Equivalence of a netlist (`NETLIST=`) with the RTL |
| `make own-checks` | Scan shift, SLVT share, slice displacement, floorplan check, four-state check |
| `make signoff` | All seven releases from a clean checkout to GDS, then the whole sign-off of each and the project's checks |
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
| `make eco2-source`, `eco2-synth`, `eco2-sim` | The patched copy of release 2.1 in `build/eco2/`, its synthesis and its bench runs |
| `make eco2-spares`, `eco2-patch`, `eco2-route`, `eco2-final` | The spare list checked against the patch, then the change on the routed release 2.0 layout into `build/eco2/flow/` (`doc/eco.rst`, Release 2.1) |
| `make eco2-slack-check`, `eco2-equiv-final`, `eco2-spare-report` | Slack of the routed change, its equivalence with the release 2.1 RTL, the spare report against the patch's list |
| `make eco2-checks` | On the release 2.1 layout, the checks of release 2.0 with the patch's spare list, and the LEF against release 2.0's |
| `make eco2-handoff`, `eco2-views`, `eco2-picture` | The release 2.1 views, their LEF and Liberty into `views/eco2/`, and `doc/images/eco2_spares.png` |
| `make eco2-layout-unchanged` | Release 2.1's final DEF and GDS against `signoff/aqe_eco2.layout.digests` |
| `make rev3-source`, `rev3-synth`, `rev3-sim` | Release 3.0's copy of the 2.1 sources in `build/rev3/`, its synthesis for 666 ps and its bench runs at 666 ps |
| `make rev3-final`, `rev3-route-margin`, `rev3-picture` | Release 3.0's layout stages into `build/rev3/flow/` (`doc/floorplan.rst`, Release 3.0), its route with 5 points less capacity, and `doc/images/rev3_routed.png` |
| `make rev3-checks` | On the release 3.0 layout: the checks of release 2.0, the clock report with no pending row, the route margin and the LEF against release 2.1's |
| `make rev3-handoff`, `rev3-views`, `rev3-equiv-final` | The release 3.0 views, their LEF and Liberty into `views/rev3/`, and the routed netlist's equivalence with the RTL |
| `make rev3-layout-unchanged` | Release 3.0's final DEF and GDS against `signoff/aqe_rev3.layout.digests` |
| `make lp-source`, `lp-synth`, `lp-sim` | Release 3.1's copy of the 2.1 sources with `eco/lp/rtl.patch` in `build/lp/`, its synthesis for 666 ps and its bench runs |
| `make lp-gate-check` | Two wrong SRAM gate enables (`tests/cases/lp_wrong_enable/`), each of whose bench runs must fail on the wrapper assertion |
| `make lp-final`, `lp-route-margin`, `lp-picture` | Release 3.1's layout stages into `build/lp/flow/` (`doc/floorplan.rst`, Release 3.1), its route with 5 points less capacity, and `doc/images/lp_routed.png` |
| `make lp-power-table` | Power by group and each SRAM's clock and chip-enable activity from a sign-off run (`POWER_TABLE_CONFIG=aqe_lp` or `aqe_rev3`) |
| `make lp-sram-clocks` | Each SRAM behind a gate of its own, its arrival at SS and slew at TT |
| `make lp-checks` | On the release 3.1 layout: the checks of release 3.0, the LEF against release 3.0's, the power table, the wrong-enable runs and the SRAM gates |
| `make lp-handoff`, `lp-views`, `lp-equiv-final` | The release 3.1 views, their LEF and Liberty into `views/lp/`, and the routed netlist's equivalence with the RTL |
| `make lp-layout-unchanged` | Release 3.1's final DEF and GDS against `signoff/aqe_lp.layout.digests` |
| `make rev4-final`, `rev4-groute`, `rev4-route-margin`, `rev4-picture` | Release 4.0's layout stages into `build/rev4/flow/` (`doc/floorplan.rst`, Release 4.0), the global route alone for trials, the route with 5 points less capacity, and `doc/images/rev4_routed.png` |
| `make rev4-power-sources` | `signoff/aqe_rev4.power.toml` from release 4.0's legs and the chip's bumps |
| `make rev4-outline`, `rev4-clock-levels`, `rev4-lef-ports` | The routed L's area, notch and bounding box; the tree's depth against the plan of 9; the LEF's ports, edges, layers and order against release 3.1's |
| `make rev4-checks` | On the release 4.0 layout: the checks of release 3.1 with the LEF held to 3.1's pin order, the outline, the tree's depth, the power table, the wrong-enable runs and the SRAM gates |
| `make rev4-handoff`, `rev4-views`, `rev4-equiv-final`, `rev4-slack-check` | The release 4.0 views, their LEF and Liberty into `views/rev4/`, the routed netlist's equivalence with the 3.1 RTL, and the routed slack on release 4.0's own estimate |
| `make rc-correlation`, `rc-correlation-before` | The router's wire estimate against sign-off's extraction by class of net, with release 4.0's layer values or the platform's (`RC_LAYOUT_ODB`, `RC_SPEF_DIR`, `RC_LAYERS`) |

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
| `constraints/` | The SDC of each mode, `func` and `shift`, and release 3.0's `func` at 666 ps |
| `flow/` | Floorplan, pins, power grid, scan, slices, flow settings and the ECO's stages |
| `eco/` | Release 1.1's and release 2.1's patches to the frozen RTL and testbench, their design descriptions, release 2.1's gate-level patch and spare list, release 3.0's design description, release 3.1's patch and design description, and release 4.0's design description |
| `scripts/` | The project's own checks and table generators |
| `signoff/` | Sign-off configurations and the locked limits |
| `views/` | The committed LEF abstract and the SS, TT and FF timing views of release 1.0, of release 1.1 in `views/eco1/`, of release 2.0 in `views/rev2/`, of release 2.1 in `views/eco2/`, of release 3.0 in `views/rev3/`, of release 3.1 in `views/lp/` and of release 4.0 in `views/rev4/`, generated |
| `doc/` | Specification, interface, floorplan, integration notes, review, the ECOs of releases 1.1 and 2.1 |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names a particular tool, with versions |

Start with `doc/specification.rst` and `doc/interface.rst`. The design is one
flat level, so flat timing across a hierarchy does not apply.
