Releases
========

Nine releases of ``aqe`` have been signed off, each with its own sign-off
configuration in ``signoff/`` and its own hand-off views in ``views/``. A
chip takes release 4.1 for the smaller slot and release 3.2 if it keeps the
present floorplan. The README gives those two against their targets.
Releases 1.0 to 2.1 are clocked at 1.41 GHz (709 ps at SS, 0.63 V, 100 C),
and releases 3.0 to 4.1 at 1.5 GHz (666 ps). This document keeps the
record of every release, newest first. Each figure names the run record in
``runs/`` and the commit that it was measured at.

Release 1.0's RTL and testbench stay frozen in ``rtl/`` and ``tb/``. Release
1.1's changes are patches in ``eco/eco1/`` that make applies to a copy, and
its layout is the routed release 1.0 database with the new fan-in of
``u_readout.off_steps`` put in, placed and routed incrementally
(described in Release 1.1 ECO). Release 2.0 is a new layout of 1.1's netlist by its own
flow (``flow/rev2.mk``). Release 2.1's changes are patches in ``eco/eco2/`` on
top of 1.1's, and its layout is the routed release 2.0 database with a
gate-level patch on spare cells (``eco/eco2/patch.txt``) and only the 42 nets
whose pins changed routed again (described in Release 1.1 ECO, section Release 2.1). Release 3.0
is release 2.1's sources synthesized again for 666 ps with their own design
description (``eco/rev3/design.json``) and constraints
(``constraints/aqe_rev3_func.sdc``), laid out by its own flow
(``flow/rev3.mk``, described in Floorplan and power grid, Release 3.0). Release 3.1 is release
2.1's sources with the patch of ``eco/lp/`` on top (the SRAM gates and the
gates of the pixel port's prepared set), synthesized for 666 ps with its
own design description (``eco/lp/design.json``) and release 3.0's
constraints, and laid out by its own flow (``flow/lp.mk``,
described in Floorplan and power grid, Release 3.1). Release 4.0 lays out release 3.1's
netlist on a smaller L by its own flow (``flow/rev4.mk``,
described in Floorplan and power grid, Release 4.0), with its own design description
(``eco/rev4/design.json``) and power sources (``signoff/aqe_rev4.power.toml``).
Release 3.2 is release 3.1's sources with the patches of ``eco/lp2/`` on
top, synthesized for 666 ps and laid out by release 3.1's flow with the
settings of ``flow/lp2/``, and release 4.1 lays out release 3.2's netlist by
release 4.0's flow and settings. ``make signoff`` builds all nine from a
clean checkout and signs off each with its own configuration. The hand-off
views of each release are committed in ``views/``, ``views/eco1/``,
``views/rev2/``, ``views/eco2/``, ``views/rev3/``, ``views/lp/``,
``views/rev4/``, ``views/lp2/`` and ``views/rev41/``.

Releases 4.1 and 3.2
--------------------

Releases 3.2 and 4.1 are releases 3.1 and 4.0 with the pixel ports
mended. They have the same ports, registers, outlines, pins and pin order
as 3.1 and 4.0, and a chip takes them in the same places. Three faults
are closed:

* **Frames out of step for good.** In releases 1.0 to 4.0 a frame starts
  only on ``tuser`` at both ports, and every lone ``tuser`` beat inside a
  frame is held at its port's head to the end of the frame. A lost first
  beat, a first beat without ``tuser``, a ``tuser`` on a data beat or a
  ``tuser`` beat sent twice on one port therefore joins every later source
  frame with the prefiltered frame before or after it, with every flag
  agreeing, until a core reset. Releases 3.2 and 4.1 follow the rules of
  the specification (Frames): one fault on one port costs at most the frame
  in which it falls and the next one.
* **Ports too fast below C = 4.** In releases 1.0 to 4.0 a port opens
  ``tready`` whenever its buffer has room, so below C = 4 it takes groups
  faster than the join, and the turnaround is 27 cycles at C = 2 and 33 at
  C = 1. Releases 3.2 and 4.1 let a port take a beat only 4/C cycles after
  its last one, into an empty buffer and in time for the join's next slot,
  which gives 25 and 27 cycles, also after a beat has had to wait. Every
  release is built at C = 4, where nothing changes.
* **Pending rows that passed any figure.** The route-overflow and slack
  checks of every release now read only the clause of ``tb/pending`` that
  names their own release and make target, and fail on a worse figure.
  This changes checks, not layouts, so every release's layout stays as it
  was signed off.

Releases 1.0 to 4.0 keep the first two faults. The bench runs that show
them, each a case of ``+test=errors`` with ``+fault=`` and the pace runs
at C = 2 and C = 1, fail on release 3.1's RTL (``make lp2-before-check``)
and pass on release 3.2's. The pace runs also fail on release 3.2's RTL
without ``eco/lp2/pace.patch``, where a beat that waited once keeps its
port's later beats waiting a cycle longer.

Release 3.2's layout and release 4.1's layout are new runs of their
releases' flows. Release 3.2 adds release 4.0's step after detailed
routing, which gave the clock feeds of SRAMs ``g_wm[1]``, ``g_wm[0]`` and
``lb1`` a slower threshold, since the first routed layout put ``g_wm[1]``'s
clock 7.1 ps before the earliest register at SS. Release 4.1 runs release
4.0's settings and adds a step after routing that took 30 late LVT buffers
of the clock tree to SLVT, since its first routed layout read 84.6 ps of
skew over all ``clk`` sinks at SS against 75 (``runs/release-4.1.rst``,
Floorplan and power grid, section Releases 3.2 and 4.1).

Release 3.2's layout, views and digests are those of commit 74d1e45, and
release 4.1's layout, views and record rows those of commit 4a8d0f8. The
sources of both are those of commit cde4a71, whose netlist at C = 4 is the
one laid out. In the working checkout at commit cde4a71, ``signoff run
signoff/aqe_lp2.toml --record`` and ``signoff run
signoff/aqe_rev41.toml --record`` gave ``SIGNOFF PASS`` (30),
``make lp2-checks`` passed all 16 checks and ``make rev41-checks`` all 18,
and the release runs of both gave ``SIGNOFF PASS`` (31, record 18 of 18),
after which ``signoff lock`` passed. The README gives both releases
against their targets, and ``runs/release-3.2.rst`` and
``runs/release-4.1.rst`` hold the runs.

Limits of releases 3.2 and 4.1
------------------------------

* Two faults on one port can shift the ports by a whole frame until a core
  reset: a frame cut short inside its first stripe, or a loss that takes a
  frame's first beat together with the last beats of the frame before. A
  stray ``tuser`` after the first stripe costs the next frame too, since it
  cannot be told from a frame cut short.
* Release 4.1's own global route keeps 4 edges over the router's reserved
  capacity, one track each, at the west leg's edge 0 to 2.8 um north of
  the inner corner, where the router reports free tracks on each, and
  detailed routing leaves no violation. With 5 points less capacity it
  keeps 15 edges, 9 at the inner corner, 4 in the corridor and 2 in the
  north band. Both stand in ``tb/pending`` (``route_overflow``).
* Release 4.1's routed slack on the router's estimate reads -18.2 ps at
  one address pin of weight-map SRAM ``g_wm[1]``, and -25.8 ps over four
  ends, where sign-off gives every end at least +6.7 ps. It stands in
  ``tb/pending`` (``flow_setup_slack``).
* Release 4.1 meets setup at SS by +6.7 ps, under the aim of +10 ps. The
  step that brought its skew from 84.6 to 70.5 ps took 4.0 ps of setup, and
  its skew stays above the aim of 50 ps.
* Release 4.1's power is 78.55 mW, under the limit of 88.0 mW and 0.75 mW
  over release 4.0's aim of 77.8 mW.
* Mutants 7, 21, 32 and 111 survive in releases 3.2 and 4.1, as 7, 21, 32
  and 107 do in 3.1 and 4.0. Mutant 90, which took the stray flag's mark
  off a port, survived a first bench and is now caught
  (``+fault=src_tuser_stripe_start``).
* No whole ``make signoff`` of the nine releases ran from a fresh clone.
  The sign-offs of releases 3.2 and 4.1 ran in the working checkout, and a
  CI dry run in a clean clone rebuilt both layouts
  (``runs/release-3.2.rst``).

Release 4.0
-----------

Release 4.0 is release 3.1 on a smaller L. The notch keeps the lookahead
block's 118.26 um and the legs narrow, which gives the chip 10.2% of the L
back (37,679 against 41,956 um²) at the same speed, power targets and pin
order.

Release 4.0 is commit c635c28. In the working checkout at that commit,
``signoff run signoff/aqe_rev4.toml --record`` gave ``SIGNOFF PASS`` (30),
``make rev4-checks`` passed all 18 checks, the release run ``signoff run
signoff/aqe_rev4.toml --release`` gave ``SIGNOFF PASS`` (31, record 18 of 18)
and ``signoff lock`` passed. From a fresh clone of c635c28 with an empty
``build/``, ``make signoff SIGNOFF_ARGS=--record`` rebuilt all seven releases
and gave ``SIGNOFF PASS`` for ``aqe``, ``aqe_eco1``, ``aqe_rev2``, ``aqe_eco2``,
``aqe_rev3``, ``aqe_lp`` and ``aqe_rev4``, with every project check passing and
the layouts of 1.0, 2.0, 2.1, 3.0 and 3.1 equal to their digests (171
minutes, one sign-off at a time). The table gives release 4.0's
targets beside release 3.1's (``runs/release-4.0.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 4.0
     - Release 3.1
     - Where
   * - L, notch
     - <= 37,760 um², notch >= 118.26 um
     - **37,679.4 um²**, notch 118.26 x 118.26 um
     - 41,956.3 um², 118.26 um
     - ``make rev4-outline``
   * - Bounding box
     - <= 51,746 um² (4.0)
     - **51,664.8 um²** (231.66 x 223.02 um)
     - 55,941.7 um²
     - signoff goals
   * - Utilization over the L core, cells on free rows
     - 70% to 82% (4.0); 60% to 72%
     - 74.7%, cells 45.1% of the free rows
     - 67.8%, 37.5%
     - floorplan check
   * - Power, workload at TT
     - <= 88.0 mW, aim <= 77.8 mW (4.0)
     - **77.14 mW**
     - 77.82 mW
     - signoff power, goals
   * - of it: SRAM views, assumed SRAM powers
     - \-
     - 10.33 mW, 33.24 mW
     - 10.37 mW, 33.24 mW
     - ``make rev4-power-table``
   * - of it: clock buffers, clock gates
     - \-
     - 5.53 mW, 0.17 mW
     - 4.78 mW, 0.26 mW
     - ``make rev4-power-table``
   * - of it: registers, combinational, hold cells
     - \-
     - 12.17 mW, 15.18 mW, 0.52 mW
     - 12.08 mW, 16.58 mW, 0.51 mW
     - ``make rev4-power-table``
   * - Setup, ``func``, SS / TT / FF
     - >= 0, aim +10 ps at SS
     - +10.0 / +103.3 / +139.0 ps
     - +14.9 / +112.3 / +149.3 ps
     - signoff slack
   * - Hold, ``func``, SS / TT / FF
     - >= 0, aim +5 ps at FF
     - +29.5 / +17.6 / +10.4 ps
     - +23.3 / +14.8 / +8.70 ps
     - signoff slack
   * - Setup, ``shift``, SS / TT / FF
     - >= 0
     - +4.886 / +4.927 / +4.939 ns
     - +4.904 / +4.923 / +4.935 ns
     - signoff slack
   * - Hold, ``shift``, SS / TT / FF
     - >= 0
     - +29.5 / +17.6 / +10.4 ps
     - +23.3 / +14.8 / +8.70 ps
     - signoff slack
   * - Static IR drop per rail
     - <= 3%
     - VDD 1.21% (8.46 mV), VSS 1.31% (9.17 mV), 16 VDD and 12 VSS bumps
     - VDD 1.24%, VSS 1.17%
     - signoff ir
   * - SLVT share of cells
     - <= 25%, and <= 9.39% without spares
     - 6.40% without the spares and ties (6.24% with them)
     - 3.79% (3.68%)
     - ``scripts/vt_share.py --spares``
   * - Skew over all ``clk`` sinks at SS
     - <= 75 ps, aim 50 ps
     - 69.9 ps, insertion 219.4 to 289.3 ps
     - 68.8 ps, 205.4 to 274.2 ps
     - clock report
   * - Tree depth
     - the plan of 9 levels (4.0)
     - 9
     - 8
     - ``make rev4-clock-levels``
   * - SRAM arrival at SS
     - within the registers' span (254.1 to 289.3 ps late)
     - 258.2 to 273.5 ps behind their gates
     - 240.9 to 256.8 ps
     - ``make rev4-sram-clocks``
   * - Clock-pin slew at TT
     - <= 60 ps, every pin
     - SRAMs 41.6 to 48.5 ps (``g_wm[0]`` worst), registers under 41.6 ps
     - SRAMs 41.1 to 44.7 ps, registers 33.3 ps
     - clock report
   * - Hold cells
     - <= 2,421
     - 1,532
     - 1,422
     - ``make rev4-hold-cells``
   * - Spare cells
     - every functional cell within 15 um of a cluster
     - 80 clusters, worst 12.20 um
     - 97 clusters, worst 12.85 um
     - spare report
   * - Global-route overflow
     - 0, also at 5 points less capacity
     - 0; **16 edges** at 5 points less (pending)
     - 0; 1 M2 edge (pending)
     - route stage, ``make rev4-route-margin``
   * - Routed slack on the flow's estimate
     - no pending row (4.0)
     - +3.8 ps at SS
     - -2.2 ps (pending)
     - ``make rev4-slack-check``
   * - Turnaround
     - <= 25 cycles
     - 24
     - 24
     - bench
   * - Equivalence
     - routed netlist equal to the RTL
     - equal to the 3.1 RTL
     - equal to the 3.1 RTL
     - ``make rev4-equiv-final``, signoff equiv and rtl
   * - Frozen against 3.1
     - ports, pin order
     - kept
     - \-
     - signoff frozen
   * - Views
     - LEF with 3.1's ports, edges, layers and order
     - kept
     - LEF as 3.0's
     - ``make rev4-lef-ports``


Release 4.0 closes these items:

* the L at 89.8% of release 3.1's, with the notch kept,
* power under release 3.1's,
* setup at SS at +10.0 ps and hold at FF at +10.4 ps,
* every clock pin under 60 ps and every SRAM inside the registers' span,
* the tree held to its planned 9 levels,
* no pending row for the flow's own slack, with the estimate corrected
  against sign-off's extraction (``runs/rev4-1.rst``).

It leaves these open:

* the route with 5 points less capacity, which keeps 16 edges over
  capacity (``tb/pending``),
* the skew aim of 50 ps (69.9 ps),
* the estimate's residual gap on release 4.0's own layout.

Release 3.1
-----------

Release 3.1 is commit b4ac2f9, signed off. From a fresh clone of
b4ac2f9 with an empty ``build/``, ``make signoff SIGNOFF_ARGS=--record``
rebuilt all six releases and gave ``SIGNOFF PASS`` for ``aqe``, ``aqe_eco1``,
``aqe_rev2``, ``aqe_eco2``, ``aqe_rev3`` and ``aqe_lp``, with every project check
passing and the layouts of 1.0, 2.0, 2.1 and 3.0 equal to their digests
(122 minutes, one sign-off at a time). In that clone ``signoff run
signoff/aqe_lp.toml --release`` gave ``SIGNOFF PASS`` (31, record 18 of 18)
and ``signoff lock`` passed (``runs/release-3.1.rst``). Release 3.1's layout
and views are those of commit 11957f5. The later commits up to b4ac2f9
change only the build of an empty folder, the sign-off target and the
records. The table gives release 3.1's targets beside release 3.0's, from
the release runs of both.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.1
     - Release 3.0
     - Where
   * - Sign-off verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 30, with ``--record``, in the whole ``make signoff`` from a fresh clone; release run **SIGNOFF PASS**, 31, record 18 of 18, with ``signoff lock``
     - **SIGNOFF PASS**, 30; release run 31
     - ``signoff run``
   * - Power, workload at TT
     - <= 88.0 mW, aim 84 (3.1); <= 117 mW
     - **77.82 mW**
     - 109.24 mW
     - signoff power, goals
   * - of it: SRAM views, clock pins
     - \-
     - 10.37 mW, 8.91 mW of it clock pins
     - 41.91 mW, 40.39 mW
     - ``make lp-power-table``
   * - of it: SRAMs' assumed powers
     - fixed by the limits
     - 33.24 mW
     - 33.24 mW
     - limits
   * - of it: clock buffers, clock gates
     - \-
     - 4.78 mW, 0.26 mW
     - 5.41 mW, 0.20 mW
     - ``make lp-power-table``
   * - of it: registers, combinational
     - \-
     - 12.08 mW, 16.58 mW
     - 12.51 mW, 15.39 mW
     - ``make lp-power-table``
   * - of it: hold cells, spares and ties
     - \-
     - 0.51 mW, 0.00 mW
     - 0.59 mW, 0.00 mW
     - ``make lp-power-table``
   * - Setup, ``func``, SS / TT / FF
     - >= 0, aim +10 ps at SS
     - +14.9 / +112.3 / +149.3 ps
     - +28.1 / +116.3 / +152.4 ps
     - signoff slack
   * - Hold, ``func``, SS / TT / FF
     - >= 0, aim +5 ps at FF
     - +23.3 / +14.8 / +8.70 ps
     - +27.6 / +16.3 / +8.15 ps
     - signoff slack
   * - Setup, ``shift``, SS / TT / FF
     - >= 0
     - +4.904 / +4.923 / +4.935 ns
     - +4.864 / +4.919 / +4.937 ns
     - signoff slack
   * - Hold, ``shift``, SS / TT / FF
     - >= 0
     - +23.3 / +14.8 / +8.70 ps
     - +27.6 / +16.3 / +8.15 ps
     - signoff slack
   * - Static IR drop per rail
     - <= 3%
     - VDD 1.24% (8.68 mV), VSS 1.17% (8.20 mV)
     - VDD 1.90%, VSS 2.56%
     - signoff ir
   * - SLVT share of cells
     - <= 25%, and <= 9.39% without spares (3.1)
     - 3.79% without the spares and ties (3.68% with them)
     - 9.39% (9.12%)
     - ``scripts/vt_share.py --spares``
   * - Skew over all ``clk`` sinks at SS
     - <= 75 ps, aim 50 ps
     - 68.8 ps, insertion 205.4 to 274.2 ps
     - 54.6 ps, 230.9 to 285.5 ps
     - clock report
   * - SRAM arrival at SS
     - within the registers' span
     - 240.9 to 256.8 ps behind their gates
     - 235.5 to 279.6 ps
     - ``make lp-sram-clocks``
   * - Clock-pin slew at TT
     - <= 60 ps, every pin
     - SRAMs 41.1 to 44.7 ps (``g_wm[0]`` worst); registers 33.3 ps
     - SRAMs 20.2 to 31.9 ps; registers 34.8 ps
     - clock report, signoff clocks
   * - Hold cells
     - <= 2,421
     - 1,422
     - 1,623
     - ``make lp-hold-cells``
   * - Spare cells
     - every functional cell within 15 um of a cluster
     - 97 clusters, worst 12.85 um
     - 97 clusters, worst 12.96 um
     - spare report
   * - Global-route overflow
     - 0, also at 5 points less capacity
     - 0; **1 M2 edge** at 5 points less (pending)
     - 0 and 0
     - route stage, ``make lp-route-margin``
   * - Turnaround
     - <= 25 cycles
     - 24
     - 24
     - bench
   * - Equivalence
     - routed netlist equal to the RTL
     - equal to the 3.1 RTL
     - equal to the 2.1 RTL
     - ``make lp-equiv-final``, signoff equiv and rtl
   * - Frozen against 3.0
     - ports, pins, pin order, outline
     - kept
     - \-
     - signoff frozen
   * - Views
     - LEF as release 3.0's
     - equal below its header line
     - equal to 2.1's
     - ``make lp-lef-same``
   * - Coverage, mutants
     - >= 90%; 85% / 70%
     - lines 96.7%, branches 94.0%; 90.0%, control 95.0%
     - 96.6%, 93.8%; 93.3%, 90%
     - signoff coverage, mutants


Release 3.1 closes these items:

* workload power of 77.82 mW against the goal of 88.0 mW and the aim of
  84 mW, with every SRAM behind its own gate and an assertion in each SRAM
  wrapper that fails on a closed gate (seen to fail on two wrong enables,
  ``make lp-gate-check``),
* the pixel port's prepared set off the free clock,
* fewer hold cells (1,422) and SLVT cells (3.79%) than release 3.0,
* every clock pin under 60 ps,
* setup at SS above +10 ps and hold at FF above +5 ps.

It leaves these open:

* the skew aim of 50 ps (68.8 ps, above release 3.0's 54.6 ps),
* the global route with 5 points less capacity, which keeps one M2 edge
  over capacity below the inner corner (``tb/pending``),
* the routed slack on the router's estimate, which reads -2.2 ps at
  ``g_wm[3]``'s address where sign-off gives +14.9 ps (``tb/pending``),
* the power recovery by sizing down, which changed no cell in the flow
  (``runs/lp-1.rst``).

.. image:: images/lp_routed.png
   :width: 320
   :alt: Routed release 3.1 on its L-shaped outline

The picture is the routed layout of release 3.1 (``make lp-picture``, on
the layout of ``runs/release-3.1.rst``).

Release 3.0
-----------

Release 3.0 is commit 9047372, signed off. From a whole ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of 9047372 with an empty ``build/``
(162 minutes, beside other runs), all five releases gave ``SIGNOFF PASS``,
with their checks passing and the layouts of 1.0, 2.0 and 2.1 equal to
their digests (``runs/release-3.0.rst``). Before that, from a
fresh clone of 10039d9 beside the locked files, ``make signoff
SIGNOFF_ARGS=--record`` rebuilt all five releases and gave ``SIGNOFF PASS``
for ``aqe``, ``aqe_eco1``, ``aqe_rev2`` and ``aqe_eco2``, with the layouts of 1.0,
2.0 and 2.1 equal to their digests and their checks passing, and
``SIGNOFF FAIL`` for ``aqe_rev3`` on ``equiv`` alone: the equivalence target had
synthesized release 3.0 again at 709 ps after its layout. Commit 9047372
fixes that target. In the same clone at 9047372, with the 666 ps netlist
synthesized again (equal to the layout's), ``signoff run
signoff/aqe_rev3.toml --record`` gave ``SIGNOFF PASS`` (30), ``make
rev3-checks`` passed its 13 checks, and the release run of ``aqe_rev3``
(``--release``) and ``signoff lock`` passed (``runs/release-3.0.rst``). The
table gives release 3.0's targets beside release 2.1's, from those runs and
release 2.1's release run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0
     - Release 2.1
     - Where
   * - Sign-off verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 30; release run **SIGNOFF PASS**, 31 with lock and record
     - **SIGNOFF PASS**, 29; release run 31
     - ``signoff run``
   * - Core clock
     - 666 ps (3.0), 709 ps (2.1) at SS
     - 666 ps, 1.5 GHz
     - 709 ps, 1.41 GHz
     - design description, SDC
   * - Setup, ``func``, SS / TT / FF
     - >= 0, aim +10 ps at SS (3.0)
     - +28.1 / +116.3 / +152.4 ps
     - +37.2 / +125.5 / +165.6 ps
     - signoff slack
   * - Hold, ``func``, SS / TT / FF
     - >= 0, aim +5 ps at FF (3.0)
     - +27.6 / +16.3 / +8.15 ps
     - +28.5 / +17.2 / +7.08 ps
     - signoff slack
   * - Setup, ``shift``, SS / TT / FF
     - >= 0
     - +4.864 / +4.919 / +4.937 ns
     - +4.796 / +4.867 / +4.905 ns
     - signoff slack
   * - Hold, ``shift``, SS / TT / FF
     - >= 0
     - +27.6 / +16.3 / +8.15 ps
     - +28.5 / +17.2 / +7.08 ps
     - signoff slack
   * - Pixel rate
     - >= 23.76 pixels/ns (3.0)
     - 24.02 (16.00 pixels a cycle)
     - 22.57
     - signoff goals
   * - Power, workload at TT
     - <= 117 mW (3.0), <= 106.97 mW (2.1)
     - 109.24 mW
     - 106.47 mW
     - signoff power, goals
   * - Static IR drop per rail
     - <= 3%, aim 2.85% (3.0)
     - VDD 1.90% (13.3 mV), VSS 2.56% (17.9 mV, at CA1's pins)
     - VDD 2.72%, VSS 2.74%
     - signoff ir
   * - SLVT share of cells
     - <= 25%
     - 9.39% without the spares and ties (9.12% with them)
     - 7.14% (6.94%)
     - ``scripts/vt_share.py --spares``
   * - Skew over all ``clk`` sinks at SS
     - <= 75 ps, aim 50 ps
     - 54.6 ps, insertion 230.9 to 285.5 ps
     - 73.2 ps, insertion 256.2 to 329.4 ps
     - clock report
   * - Clock-pin slew at TT
     - <= 60 ps, every pin
     - registers 34.8 ps; SRAMs 20.2 to 31.9 ps (``lb3`` 27.3 ps)
     - registers 26.7 ps; SRAM ``lb3`` 74.4 ps, open
     - signoff clocks, clock report
   * - Hold cells
     - <= 2,421
     - 1,623
     - 1,708
     - ``make rev3-hold-cells``
   * - Spare cells
     - every functional cell within 15 um of a cluster
     - 97 clusters, worst 12.96 um
     - 97 clusters, 19 spares used
     - spare report
   * - Global-route overflow
     - 0, also at 5 points less capacity
     - 0 and 0
     - 0 (42 nets routed again)
     - route stage, ``make rev3-route-margin``
   * - Equivalence
     - routed netlist equal to the RTL
     - equal to the 2.1 RTL
     - equal to the 2.1 RTL
     - ``make rev3-equiv-final``, signoff equiv and rtl
   * - Frozen against 2.1
     - ports, pins, pin order, outline
     - kept
     - \-
     - signoff frozen
   * - Views
     - LEF as release 2.1's
     - equal below its header line
     - equal to 2.0's
     - ``make rev3-lef-same``


These stand for every release, as measured on release 3.0 unless named:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Where
   * - Coverage
     - >= 90%
     - lines 96.6%, branches 93.8% (2.1: 96.7%, 93.9%)
     - signoff coverage
   * - Mutants
     - 85% / 70%
     - 93.3% (28 of 30), control 90% (18 of 20)
     - signoff mutants
   * - Turnaround, last group to first offset
     - <= 25 cycles
     - 24 (15.98 ns at 666 ps)
     - bench, every run
   * - Throughput
     - >= 15.84 pixels/cycle
     - 16.00
     - bench, workload
   * - Slice registers off their site
     - <= 1 row
     - 0.00 rows, 3,045 bits
     - ``scripts/slice_report.py``
   * - Scan
     - 16 chains, balanced
     - 16 chains of 437 or 438, shift simulation passes
     - scan shift, scan rule
   * - DRC, LVS, routing
     - clean
     - 0 router markers, DRC and LVS pass
     - signoff decks, routing
   * - Die area (bounding box)
     - <= 55,942 um2
     - 55,941.7 um2
     - signoff goals
   * - Cells
     - about 80,000 planned
     - 41,041 synthesized for 3.0 (39,815 for 2.1), 50,650 placed with the spares
     - signoff size


Power in the workload is 109.2 mW at the typical corner for release 3.0
(106.5 mW for releases 2.0 and 2.1, 107.7 mW for 1.0 and 1.1), 75.2 mW of
it the SRAMs' estimated figures. Figures that rest on the SRAMs'
typical-only timing views are estimates.

Release 3.0 closes these items, with no change to the RTL:

* 666 ps at SS on a new base layout with release 2.1's outline, pins,
  order and LEF,
* every clock pin of the tree under 60 ps at TT, the ten SRAMs' included,
  with no pending row,
* skew and insertion below release 2.1's (an SLVT tree),
* the drop under 2.85% on both rails with finer straps over CA0 and CA1,
* a global route without overflow, also at 5 points less capacity,
* hold at FF above 5 ps and setup at SS above 10 ps.

It leaves open the skew aim of 50 ps (54.6 ps), and the items of release
2.1 that the RTL carries (Limits of releases 1.0 to 3.0 below, and the
README's Known limits).

The routed layout of release 3.0 is ``doc/images/rev3_routed.png`` (``make
rev3-picture``, on the layout of ``runs/release-3.0.rst``).

Releases 2.1 and 2.0
--------------------

Release 2.1 (916fd4b) was signed off from a fresh clone with
``make signoff SIGNOFF_ARGS=--record``, which gave ``SIGNOFF PASS`` for
``aqe``, ``aqe_eco1``, ``aqe_rev2`` and ``aqe_eco2``, and with its release run
(``runs/release-2.1.rst``). Release 2.0 (34a01c9) was signed off likewise
(``runs/release-2.0.rst``). Every ``make signoff`` rebuilds and signs off both
again, and holds their layouts to committed digests.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1
     - Release 2.0
     - Where
   * - Setup, ``func``, SS / TT / FF
     - >= +28.3 ps at SS (2.1 goal)
     - +37.2 / +125.5 / +165.6 ps
     - +38.3 / +123.9 / +165.6 ps
     - signoff slack, goals
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - >= 0
     - +28.5 / +17.2 / +7.08 ps
     - +28.5 / +17.2 / +7.05 ps
     - signoff slack
   * - Change in the metal layers alone
     - no cell added, removed, moved or resized, fill kept
     - 0 / 0 / 0 / 0; base layers, clock tree, M8, V8, M9 kept
     - \-
     - signoff frozen
   * - Nets routed again
     - <= 200
     - 42, exactly the nets whose pins changed
     - \-
     - signoff frozen, goals
   * - Spare cells used
     - the patch only
     - 19 in 6 clusters (7 INVx2, 5 NOR2, 3 NAND2, 3 OAI22, 1 BUFx2), every other spare tied
     - 97 clusters, worst reach 12.92 um
     - ``make eco2-spare-report``
   * - Power
     - <= 106.97 mW (2.1 goal)
     - 106.47 mW
     - 106.47 mW
     - signoff power, goals
   * - Static IR drop
     - <= 3%
     - VDD 2.72%, VSS 2.74%
     - the same
     - signoff ir
   * - Skew over all ``clk`` sinks at SS
     - <= 75 ps, aim 50 ps
     - 73.2 ps
     - 73.3 ps
     - clock report
   * - Clock-pin slew at TT
     - <= 60 ps
     - SRAM ``lb3`` 74.4 ps, open (``tb/pending``)
     - the same
     - clock report
   * - Coverage, mutants
     - 90%, 85% / 70%
     - lines 96.7%, branches 93.9%; 28 of 30, 18 of 20
     - \-
     - signoff coverage, mutants

.. image:: images/rev2_spares.png
   :width: 320
   :alt: Spare-cell clusters over the routed release 2.0 layout

The picture is the routed layout of release 2.0 with its 97 spare-cell
clusters marked (``make rev2-picture``, on the layout of
``runs/release-2.0.rst``). Release 2.1 wires 19 of those spares into the
logic, in six clusters around the pixel port's error count and the ring's
read data. ``doc/images/eco2_spares.png`` marks them (``make
eco2-picture``, on the layout of ``runs/release-2.1.rst``).

Releases 1.1 and 1.0
--------------------

Release 1.1 (fc6fff8) and release 1.0 (a47a089) were signed
off the same way (``runs/release-1.1.rst``, ``runs/release-1.0.rst``), and
every ``make signoff`` rebuilds and signs them off again.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
     - Where
   * - Sign-off verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 30 checks passed, release run 31
     - **SIGNOFF PASS**, 29, release run 30
     - ``signoff run``
   * - Setup at SS, 5% OCV, ``func``
     - >= 0, and >= +19.3 ps for 1.1
     - +29.3 ps (TT +114.6, FF +162.8)
     - +29.3 ps (TT +115.2)
     - signoff slack, goals
   * - Hold at SS and FF, ``func``
     - >= 0
     - SS +25.9 ps, FF +8.7 ps
     - same
     - signoff slack
   * - Setup and hold, ``shift``
     - >= 0
     - setup +4.86 ns, hold +8.7 ps
     - same
     - signoff slack
   * - Cells added by the ECO
     - <= 500
     - 228 (103 removed, 0 moved, 0 resized)
     - \-
     - signoff frozen, goals
   * - Frozen against release 1.0
     - ports, pins, pin order, outline, clock tree, placement, logic
     - kept; only ``u_readout.off_steps`` changes
     - \-
     - signoff frozen
   * - Clock-pin slew at TT
     - <= 60 ps
     - 26.9 ps
     - same
     - signoff clocks
   * - Skew at port registers
     - <= 35.45 ps
     - 8.5 ps
     - same
     - signoff clocks
   * - Skew over all ``clk`` sinks at SS
     - <= 75 ps (plan)
     - 64.4 ps, insertion 242.2 to 306.6 ps
     - 64.6 ps
     - ``make eco1-checks``
   * - SLVT share of cells
     - <= 25%
     - 7.08%
     - 7.03%
     - ``scripts/vt_share.py``
   * - Global-route overflow
     - 0
     - 0 (incremental, 315 nets)
     - 0
     - ``scripts/route_overflow.py``
   * - Cells
     - about 80,000 planned
     - 40,414 synthesized, 51,175 placed (C = 4)
     - 40,851, 51,050
     - signoff size


Release 2.0 closed spare clusters within 15 um of every cell, chains
ordered by clock leaf, hold cells halved, and release 1.0's layout held to
its digests. Release 1.0 closed the outline's area goal, a clock tree
built to a plan with the SRAM clock pins on the register tree, a global
route without overflow, clock gates on the register path's sets, tests or
shown equivalence for every surviving mutant, the scan chains' ends at
their ports, and the hand-off views with an L-shaped abstract.

The routed layout of release 1.0 (commit a47a089) is
``doc/images/routed.png``. Release 1.1 is the same layout with 228 cells
added and 103 removed in the south band under the readout
(``runs/eco1-1.rst`` shows them).

Limits of releases 3.1 and 4.0
------------------------------

The README (Known limits) gives these in short. Here they stand in full, as
they were written at each release.

* The design has 40,851 synthesized cells at C = 4 (40,414 for release
  1.1), about half of the 80,000 that the plan estimated. C = 4 is the
  largest legal value, so it stays (``runs/synthesis.rst``).
* Four of the drawn mutants survive. Each changes no output port for any
  legal input, as ``runs/mutants-1.rst`` shows through the RTL, but sign-off's
  own proof does not settle them.
* The SRAMs have typical-only timing views, so their paths, the power and
  the drop are estimates.
* The kit's LEFs hold no antenna rules, so the antenna checks pass without
  testing anything. Release 2.1's route script has a remedy for a listed
  net that breaks a rule, tried only on made-up rules.
* Release 2.1's bench does not show the frames-read-out count's wrap, which
  needs 65,536 frames, and it cannot tell a restart that counts its own
  cycle's errors from a correct restart one cycle earlier
  (``tb/README.rst``).
* Release 3.1's skew is 68.8 ps at SS, above release 3.0's 54.6 ps and
  the aim of 50 ps. The clock tree's depth follows the placement: another
  placement of the same netlist drew 11 levels and 77.0 ps
  (``runs/lp-1.rst``).
* Release 3.1's global route with every layer 5 points narrower keeps one
  M2 edge over capacity 2.5 um below the inner corner. The blockages that
  cleared it gave a deeper tree or overflowed elsewhere (``runs/lp-1.rst``,
  trials 10 to 15), so it stands in ``tb/pending`` (``route_overflow``).
* Release 3.1's routed slack on the router's estimate reads -2.2 ps at the
  address pins of weight-map SRAM ``g_wm[3]``, where sign-off on the
  extracted wires gives +14.9 ps at worst. It stands in ``tb/pending``
  (``flow_setup_slack``). Both rows are release 3.1's, and the checks of
  releases 1.0 to 3.0 pass without them.
* Release 3.1's power saving rests on the SRAM views' clock-pin energy,
  which has no condition on the chip enable, so a memory whose unselected
  cycles cost less would save less. The layout tool's power recovery by
  slack changed no cell inside the flow, so sizing down was not used.
* Release 4.0's global route with every layer 5 points narrower keeps 16
  edges over capacity, 8 at the inner corner, 7 in the north band and 1 in
  the corridor. The flow's own route has none. Three different attempts and
  two more missed (``runs/rev4-1.rst``), so it stands in ``tb/pending``
  (``route_overflow``).
* Release 4.0's layer values are fitted to the extraction of release 3.1's
  layout. On release 4.0's own layout the estimate reads the worst setup
  end 9.3 ps below the extraction, and at the line buffer and accumulators
  it overstates hold at FF by up to 13.4 ps against the 10 ps that the hold
  repair allows for. The weight map's shared write data keep up to 27 ps of
  the estimate's hold gap, where the global route runs their trunks on M3
  and routing on M7.
* Release 4.0 meets the +10 ps setup aim at SS by 0.03 ps on one placement
  draw. The power recovery by sizing down is left out of its flow: it gives
  all slack above its margin away (``runs/rev4-1.rst``).
* The tree builder chooses its own depth. Release 4.0 holds it to a plan of
  9 levels by a check, so a placement that draws another depth fails the
  build rather than being caught later.

Limits of releases 1.0 to 3.0
-----------------------------

These limits belong to releases 1.0 to 3.0 alone.

* The clock tree's skew over all ``clk`` sinks is 64.6 ps at SS (64.4 ps for
  release 1.1, 73.3 ps for release 2.0), against an aim of 50 ps. The
  derate between early and late arrivals alone takes about 40 ps of it
  (``runs/clock-1.rst``).
* Placed timing before any repair reads -55.5 ps, against an aim of
  -35 ps. The pixel ports' ready path leads it (``runs/route-5.rst``). The
  flow repairs setup after the clock tree, and the routed layout meets it.
* 558 of the 7,002 flip-flops have no gated clock: synchronizers, valid
  bits, counters, free-running registers and 202 bits that load through
  enables (Bauru-AQE specification, Clocks, resets and test).
* Sign-off's draw of mutants has none in release 1.1's new rounding logic.
  18 mutants of it made by hand were each caught by the ``arith`` or
  ``vectors`` run (``runs/bench-eco1.rst``), which the sign-off command does not
  judge.
* Releases 2.0 and 2.1: the clock pin of SRAM ``u_line_buffer.lb3`` reads
  74.4 ps of slew at TT against the plan's 60 ps (listed in ``tb/pending``,
  since sign-off's own check judges register clock pins only). A buffer beside
  the pin fixed the slew in trials but moved the repair after global route
  enough to break hold or the route margin (``runs/rev2-1.rst``). Release 2.1
  keeps the clock tree frozen, and the only spare buffer, BUFx2, would make
  the slew worse (88.7 ps into 23 fF at TT by its Liberty). Release 3.0
  closes it with a driver beside each far SRAM's pin, and the row stays in
  ``tb/pending`` for releases 2.0 and 2.1.
* Release 3.0's clock skew is 54.6 ps at SS against the aim of 50 ps,
  which would need about 140 ps of insertion (Design review, finding F2).
* Release 3.0's global route goes by congestion alone. Routed by slack, the
  route with 5 points less capacity overflowed by one track at the inner
  corner on every placement tried (``runs/rev3-1.rst``). Its trials were
  single draws of placement.
* Release 3.0's hold repair at global route allows 30 ps more at the
  weight map's write data, whose estimated wire delay to the far macro was
  30 ps above the routed one, and the margin rests on that one measured loss.
* The SLVT share rose to 9.4% in release 3.0, about 500 cells of it the
  ``clk`` tree's buffers.
* Release 2.1's count term leaves 37.2 ps of setup at SS, 9 ps above its
  goal, because the spare clusters stand 6 to 27 um from the adder
  (``runs/eco2-1.rst``), so a later change on the same count has little room.
* Release 2.0's route margin and skew sit close to their limits. Small
  changes near the SRAM clocks moved the margin route's tightest edge and
  the skew by several ps between trials. Release 3.0's trials moved the
  tightest edge between the inner corner, the statistics array and CA0.
* The ECO's fallback for a pin without access (destroy the named nets'
  wires and route again) has not met a real stop of the router, since none
  occurred.
