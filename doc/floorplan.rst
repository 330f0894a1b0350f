Floorplan and power grid
========================

The macro is an L: a square of side ``S`` less its northeast quarter, which
holds the lookahead motion-search block. The units sit along the data flow
that the specification (Floorplan) lays out. Pixels enter on the west edge
above the weight-map SRAMs, the statistics array runs east from them, the
window unit turns south at the corner of the notch, the line buffer stands in
the south-east leg, and the block stage and readout share the south band with
the offset and ring pins.

.. image:: images/placed.png
   :width: 500
   :alt: Placed design on the L-shaped outline

The picture is the placed design of commit 35f33ca, the layout that passed
sign-off in run signoff-6.

Outline
-------

The die is drawn as a six-vertex polygon, and the core is the same L drawn
2.16 um inside it (eight rows, forty sites). The database and the router take
a polygon ``DIEAREA``: rows are cut to the L, the power grid stops at the
notch, global placement keeps cells in the L, and the pin placer leaves the
notch edges out. No blockage over the notch is needed. Note that the tools'
own utilization figures (the floorplan's and the detailed placer's) are taken
over the bounding square. Every figure in this guide is taken over the L.

``S`` is derived by ``flow/floorplan.py`` from the netlist. It adds the LEF
footprint of every cell and SRAM in ``build/synth/aqe.v`` and solves for the
side at which that area fills 63% of the L-shaped core:

.. math::

   0.63 \left( (S - 2m)^2 - (S/2)^2 \right) = A_\mathrm{cells} + A_\mathrm{SRAM}, \qquad m = 2.16\ \mathrm{um}

The result is rounded up to a multiple of 1.08 um, so that ``S/2`` falls on
the row and site grid. At the RTL freeze the netlist gave the figures below,
and ``FLOORPLAN_SIDE`` in ``flow/flow.mk`` now holds the side, so the outline
no longer follows the netlist. The bounding square of the die is 236.52 x
236.52 um, 55,941.7 um².

============================  ================
Quantity                      Value
============================  ================
Cells (40,207)                5,777.5 um²
SRAMs (ten)                   19,341.4 um²
Side ``S``                    236.52 um
Die area, ``0.75 S²``         41,956.3 um²
Core area over the L          39,931.4 um²
Utilization at synthesis      62.9%
============================  ================

The SRAM area is four weight-map macros of 20.33 x 166.6 um (13,547.9 um²),
four line-buffer macros of 16.72 x 84 um (5,617.9 um²) and two column
accumulators of 14.63 x 6 um (175.6 um²). The weight map takes 90.4 um of
the west leg, and the rest (25.7 um at ``S`` = 236.52) is the corridor
through which the window unit's slices and the data for the line buffer turn
south past the notch corner. With 10 um pin channels the corridor was 13.7 um
wide and held most of the global route's overflow (``runs/route-5.rst``).

``floorplan.py`` writes three files: the outline for the flow
(``build/flow/floorplan.mk``), the SRAM sites, pin spans and mesh figures for
the Tcl scripts (``build/flow/floorplan.tcl``), and the supply's feed points
(``signoff/aqe.power.toml``).

SRAMs
-----

``flow/macro_place.tcl`` finds the SRAMs by master, sorts each group by
instance name and puts each on its site, fixed. All of their pins are on one
edge on M4, so the orientation decides which way they face. Rows are cut
2 um around every SRAM. The two weight-map pairs stand 1 um apart back to
back, because the M4 obstructions of abutting macros break the M4 spacing
rule.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Instances
     - Site (``S`` = 236.52)
     - Orientation
     - Placement
   * - WM0 to WM3
     - x 2.16 to 92.52, y 2.16 to 168.76
     - MY R0 MY R0
     - Two facing pairs on the south edge of the west leg, each pair with a
       4 um pin channel between them, which is the two halos and holds no
       rows.
   * - LB0 to LB3
     - x 133.22 to 234.34, y 32.06 to 116.06
     - R0
     - Tops against the notch edge (y = ``S/2`` - 2.16), spread evenly from
       ``S/2`` + 15 um, pins facing west.
   * - CA0, CA1
     - x 158.22 and 182.84, y 2.16
     - R0
     - Flush with the south edge, so that no row under them is left without
       a tap, 10 um apart for their pins.

Pins
----

``flow/pins.tcl`` places every port on a track, fixed, and stops if a port of
the netlist is in none of its lists. No pin goes on a notch edge.

==========  =====  ==============================  ====================================================
Edge        Layer  Span (``S`` = 236.52)           Order
==========  =====  ==============================  ====================================================
West        M4     y 171.79 to 233.86              The handshakes, then pixel 0 to pixel 15 going north,
                                                   each pixel's ten source bits (``pix_src_tdata[10k+9:10k]``)
                                                   beside its ten prefiltered bits.
South       M5     x 103.26 to 158.26              ``clk`` and ``rst_n``, the offset stream (``qp_*``),
                                                   the ring (``ring_*``), then the scan ports.
==========  =====  ==============================  ====================================================

The 328 pixel pins share 61 um, so they stand 0.144 or 0.192 um apart (three
or four M4 tracks). The west span starts 3 um above the weight map and grows
with ``S``. ``clk`` lands within 5 um of the x of the L's centroid
(``5S/12``).

Power grid
----------

``flow/pdn.tcl`` builds one grid over the L. The M8 and M9 mesh carries only
the supply, and signals route on M2 to M7.

=====  =========  ===========  ===========  ==========  ==========  =================================
Layer  Direction  Width (um)   Space (um)   Pitch (um)  Offset      Use
=====  =========  ===========  ===========  ==========  ==========  =================================
M1     across     0.018        \-           0.54        rows        Rails
M2     across     0.018        \-           0.54        rows        Rails
M5     up         0.12         0.072        2.7         0.3         Cell straps
M6     across     0.288        0.096        2.7         0.513       Cell straps
M7     up         0.544        0.544        10.8        1.0         Straps
M8     across     1.6          2.4          8.0         2.0         Mesh
M9     up         1.6          2.4          8.0         2.0         Mesh, fed at the bumps
=====  =========  ===========  ===========  ==========  ==========  =================================

The SRAM grids' M5 straps stand at 2.7 um as well: at 5.4 um the two
column accumulators read 3.3% of static drop at sign-off, against at most
0.8% elsewhere (``runs/signoff-1.rst``).

The cell straps stand at half the platform's pitch. With a 5.4 um pitch, the
flow's drop estimate on the routed design was twice as large, most of it in
the rails and cell straps of the south band between the SRAMs.

Each SRAM gets a grid of its own with M5 straps over its M4 supply pins,
joined to the M6 straps of the core grid. Over the line-buffer SRAMs the
SRAM grid also takes the place of the core grid's M6 straps, at 16.2 um
instead of 2.7 um, and joins M7 directly. The wires from the pins of the
eastern three line-buffer SRAMs cross the ones to their west on M6 alone,
because the SRAMs block M1 to M4, and the core grid's M6 straps took 28% of
those tracks. The vias between M6 and M7 are
given a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um,
because the default via arrays break the deck's cut spacing there. The
platform gives M8 and M9 no resistance, which stops the grid's drop analysis,
so ``flow/set_rc.tcl`` sets 8.4e-3 and 8.9e-3 for them at every stage. After
the grid is built, both nets must pass ``check_power_grid``.

The grid is fed from the package bumps. VDD bumps sit at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, each grid on
a 50 um pitch and the two offset by 25 um. A bump counts when its 16 um pad
lies inside the L core. Its feed points are where the M9 straps of its net
cross the M8 straps of its net under the pad, four to a pad, because the mesh
pitch is half the pad. ``signoff/aqe.power.toml`` lists them (64 points for
VDD, 48 for VSS at ``S`` = 236.52). The flow's own drop analysis in the final
report cannot read these points, so ``flow/pre_final.tcl`` gives it bumps on
the same 50 um pitch with 16 um pads, which makes its figure an estimate.

Taps
----

``flow/tapcell.tcl`` places a tap every 25 um along each row and a tap as the
end cap at both ends of every row piece, including the short rows beside the
SRAMs and in their pin channels. Every cell is then within the kit's 30 um of
a tap along both wells.

Spare cells
-----------

Release 2.0 places clusters of spare cells over the open rows, so that a
later change can be made in the metal layers alone. They are added by
``flow/rev2/spare_place.tcl`` after the slices are fixed and before global
placement, on legal sites and fixed, so that the placer works around them.
They are not in the synthesized netlist and do not count toward the
planned size. Every instance of cluster ``NNN`` (three digits, from
``000``) is named ``spare_NNN_<role>``, and every cluster holds the same LVT
cells, in two groups that stand in neighbouring rows:

==============================  ==============  =====
Roles                           Master          Cells
==============================  ==============  =====
``inv_0``, ``inv_1``            INVx2           2
``buf_0``, ``buf_1``            BUFx2           2
``delay``                       HB2xp67         1
``nand2_0``, ``nand2_1``        NAND2x1         2
``nor2_0``, ``nor2_1``          NOR2x1          2
``aoi22``                       AOI22x1         1
``oai22``                       OAI22x1         1
``xor2_0``, ``xor2_1``          XOR2x1          2
``dff``                         SDFHx1          1
``tie``                         TIELOx1         1
==============================  ==============  =====

With these an ECO can build a 2:1 mux (AOI22 and an inverter), an XOR, a
full-adder bit (two XOR2 and the AOI22 or OAI22 for the carry), a comparison
bit, a hold delay and a register bit. A cluster is 6.4 um of cells, about
3.2 um in each of its two rows.

The clusters are set in three passes. The first puts one cluster every
17 um along each SRAM pin channel, which is the strip of rows between a
macro's pin edge and its neighbour where that strip is under 20 um wide. On
this floorplan these are the channels west of the line buffer's SRAMs 1 to 3
(five clusters each) and the one between the column accumulators (one
cluster). The weight map's channels are 4 um wide and hold no rows. The
second pass puts a cluster on every point of a 17 um grid over the core
that lies within 8.5 um of a free site, unless a channel cluster stands
within 8.5 um. The third walks every eighth row in 2 um steps and adds a
cluster wherever a point is still more than 13 um from every cluster.

The pitch is sized from the reach. On open rows the farthest point from a
17 um grid lies 17 / sqrt(2) = 12.0 um from a grid point. A cluster stands
on the nearest free sites, up to half a pitch away, and its centre is the
mean of its cells, so the report's bound of 15 um leaves 3 um for both.
A grid of 24 um would reach 17 um and leave the 9 um wide pin channels, which
are 84 um tall, about 42 um from a cluster, hence the channel pass.

Every input of a cluster's cells (the flip-flop's ``D``, ``SI``, ``SE`` and
``CLK`` included) is on the net ``spare_NNN_tie_lo`` of the cluster's own
tie cell, and every output is left open. The flip-flop is on no scan chain,
and because its clock is tied, the clock tree has no spare sinks. The
combinational cells and the tie are marked don't-touch, so that buffer
removal and repair leave them. The flip-flop is not, because a don't-touch
register stops the tree builder. The sign-off's structure check judges
constant outputs and unread inputs only at the block's ports, so the spares
need no waiver. They read no functional net, so the equivalence of the
routed netlist with the RTL and the four-state reset check are unaffected.
Their leakage is included in the power figure, and the SLVT share is given
with and without them (``scripts/vt_share.py --spares``).

``make spare-report`` runs ``scripts/spare_report.py`` on the routed DEF.
It lists every cluster with its centre, contents and wiring, counts the
spares and ties against the placed standard cells, and gives the distance
from every functional cell to its nearest cluster centre with the worst
cell named. For each cluster it names the nearest leaf net of the ungated
tree of ``clk`` and of ``ring_clk`` and the nearest leaf net below each
clock gate, with the distance to the nearest pin on that net. Use it to
choose where an ECO hangs the spare flip-flop, and note that a register
behind a clock gate captures only while that gate's enable is asserted.
The check fails on any of these:

============  ===============================================================
Item          Rule
============  ===============================================================
Presence      The DEF contains at least one cluster.
Mix           Every cluster contains exactly the roles and masters above.
Wiring        Every input is on the cluster's own tie net, every output is
              open, no spare pin is on another net and nothing else is on
              the tie net.
Reach         Every functional standard cell is within 15 um of a cluster
              centre (``--max-distance``).
Input         The DEF and LEFs are read in full, and every clock port is
              found.
============  ===============================================================

For a metal-only change, you pass the change's list of used spares with
``--patch`` (``make spare-report SPARE_PATCH=eco/eco2/spares.txt``). A spare
that the list names must then be wired as listed, with its other inputs on
its own tie net and its other outputs open, and every other spare is held to
the wiring rule above. The report adds the spares left in each cluster and,
for each role, the reach to the nearest cluster that still holds that role
free. The list's ``move`` lines are read but not checked.

Clock tree
----------

The core clock enters at ``clk`` on the south edge, near ``5S/12``, and a
BUFx24 root sits at the pin. The tree builder builds it from LVT buffers
(BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f and BUFx24) with a skew limit of
15 ps, and clusters the sinks under leaf buffers of at most 64 pins at a
leaf slew of about 37.5 ps. The settings stand in the clock tree block of
``flow/config.mk``, and the tree builder's own options in ``tools/``.

Before the tree is built, ``flow/pre_cts.tcl`` moves each of the 42 clock
gates (``rtl/clock_gate.sv``) to the centre of the registers that it drives
and gives it the drive of ICGx4, so that a gate feeds its leaf buffers
directly. In the tree of run signoff-5 the ICGx1 gates sat one or two levels
below the root, up to 25 um from the centre of their registers, with two
more levels behind them.

The tree builder would put the ten SRAM clock pins on a tree of their own,
so the hook takes them off the clock first. After the tree,
``flow/cts_sram_clocks.tcl`` gives each SRAM a buffer 3 um outside its
halo beside the clock pin, fed from the input net of the nearest ungated
leaf buffer, and sizes it to the arrival of that leaf's registers. The tree
is then evened out once more, because the new buffers load the nets that
feed them.

Clock wires are routed on M4 to M7 (``MIN_CLK_ROUTING_LAYER``). The upper
half of the tree's levels gets the tree builder's non-default rule (double
spacing). ``set_wire_rc -clock`` prices clock wires as M5, 19 ohm/um against
the platform's 51. Note that the router's estimate prices the trunks by the
layers on which they will be routed anyway.

``make clock-report`` fails above 75 ps of skew at the slow scene. Its skew
is the latest late arrival less the earliest early arrival, with no credit
for the shared part of the tree, so the 5% derate on both sides of the
insertion delay counts in full. At SS the early arrival is about 14% below
the late one, which costs about 40 ps at 290 ps of insertion. The 50 ps goal
therefore needs an insertion under about 250 ps at SS, which this tree does
not reach.

=========================  ===================  ===================
Figure (routed, SS)        Run signoff-5        Run signoff-6
=========================  ===================  ===================
Skew, all clk pins         89.1 ps              64.6 ps
Insertion                  271.5 to 360.6 ps    241.9 to 306.6 ps
Skew at TT                 68.9 ps              48.7 ps
=========================  ===================  ===================

Run signoff-5 had the stock tree and run signoff-6 the planned one, on the
floorplan and slices of ``runs/route-5.rst``. The first layout of the plan,
on the earlier floorplan, read 70.8 ps (``runs/clock-1.rst``).

Running the flow
----------------

The layout stages are in ``flow/flow.mk``, which the top Makefile includes.
The tool settings for the place-and-route step are in ``tools/`` (see its
README). Each stage keeps its databases under ``build/flow/results`` and
reruns only when the content of its inputs changes, because a digest of its
inputs is compared before each run.

====================  =============================================================================
Target                Does
====================  =============================================================================
``floorplan``         Sizes the outline, reads the netlist, places pins and SRAMs, adds taps and the
                      grid, and calls the slice placement.
``place``             Global placement with the scan stitch after it, design repair, detailed
                      placement, then setup timing at the slow corner
                      (``build/flow/reports/asap7/aqe/base/3_place_timing.rpt``) and a DEF.
``floorplan-check``   Holds the placed DEF and the settings to the floorplan (below).
``picture``           Draws ``doc/images/placed.png`` from the placed DEF.
``cts``               Clock tree, then setup and hold repair against the built tree.
``route``, ``final``  Routing, the final reports and the GDS, copied to ``build/flow/aqe_final.def``
                      and ``build/flow/aqe_final.gds`` for sign-off.
====================  =============================================================================

The hooks are called in this order:

============================  ==========================  =====================================================
Flow variable                 Script                      Work
============================  ==========================  =====================================================
``POST_FLOORPLAN_TCL``        ``post_floorplan.tcl``      Pins, then the scan flip-flop swap (``scan_swap.tcl``).
``MACRO_PLACEMENT_TCL``       ``macro_place.tcl``         SRAM sites.
``TAPCELL_TCL``               ``tapcell.tcl``             Taps and end caps.
``PDN_TCL``                   ``pdn.tcl``                 Power grid.
``POST_PDN_TCL``              ``post_pdn.tcl``            Grid check, then the slice placement (``slice_place.tcl``).
``POST_GLOBAL_PLACE_TCL``     ``post_global_place.tcl``   Scan stitch (``scan_stitch.tcl``), then supply connections.
``PRE_CTS_TCL``               ``pre_cts.tcl``             Clock gates to their registers, SRAM clock pins off.
``POST_CTS_TCL``              ``post_cts.tcl``            SRAM clocks (``cts_sram_clocks.tcl``), then timing
                                                          repair against the propagated clocks.
``PRE_FINAL_REPORT_TCL``      ``pre_final.tcl``           Bump model for the final drop analysis.
============================  ==========================  =====================================================

A hook that finds no script of its own prints so and goes on. The pins are
placed during the floorplan, so that the slices can be placed from them, and
the flow then skips its placement without pins. The scan stitch therefore
follows the first global placement with pins.

Placement settings
------------------

After the SRAMs, 20,217 um² of the L core is left for cells. The placed
netlist, with scan flip-flops and taps, fills about 6,400 um² of it, and the
clock tree, hold buffers and repair are expected to add a quarter again.
``PLACE_DENSITY`` is 0.55, so that the data path packs into about half of
the free area near its pins and SRAMs instead of spreading over the whole L,
and local density stays near 0.7 after that growth. The flow runs on six
threads (``NUM_CORES``) so that runs repeat. It times a slow corner (SS,
0.63 V, 100 C) and a fast corner (FF, 0.77 V, 25 C) with the LVT, RVT and
SLVT libraries, the SRAMs' one view being read in both. LVT comes first, so
flip-flops and clock buffers are LVT. ``DFFHQx4`` is kept out of the flow
because it has no scan twin.

Checking the floorplan
----------------------

``make floorplan-check`` runs ``flow/check_floorplan.py`` on the placed DEF,
and fails if any of these rules is broken:

=====================================  ===============================================================
Check                                  Rule
=====================================  ===============================================================
Outline                                The die is the L of the side in ``build/flow/floorplan.tcl``.
Utilization                            Cells, taps and SRAMs fill 60% to 72% of the L core. In a
                                       routed DEF, filler and decap cells are left out.
Notch                                  No cell, pin or supply wire reaches into the notch.
Keep-outs                              No cell lies in the 2 um halo of an SRAM, and no SRAMs overlap.
SRAM sites                             Each SRAM is fixed on its site and orientation.
Weight map                             MY R0 MY R0 from west to east on the south edge of the west
                                       leg, with at least 4 um between the macros of a pair.
Line buffer                            R0, tops against the notch edge, 10 um free west of each.
Column accumulators                    R0, flush with the south edge, below the line buffer.
Pin edges                              Pixel ports on the west edge, all others on the south edge,
                                       none on a notch edge or on M8 or M9.
Pixel order                            Pixel by pixel along the edge, above the weight map, each
                                       pixel's source and prefiltered bits in two adjacent runs.
South order                            ``clk`` and ``rst_n`` within ``0.05 S`` of ``5S/12``, scan
                                       pins east of the offset port.
Layers                                 ``MAX_ROUTING_LAYER`` is M7, no signal wire on M8 or M9, and
                                       only VDD and VSS on them.
Feed points                            Every point of ``signoff/aqe.power.toml`` lies on an M9 strap
                                       of its net.
=====================================  ===============================================================

On a copy of the placed DEF with WM0 turned to R0 and ``qp_tdata[0]`` moved
to the notch, the check reports:

.. code-block:: text

   FAIL nothing in the notch
        pin qp_tdata[0] lies in the notch
   FAIL SRAMs on their floorplan sites
        u_readout.g_wm[0].u_wm.u_macro is N, site MY
   FAIL weight map stands as two facing pairs
        orientations west to east ['N', 'N', 'FN', 'N'], want MY R0 MY R0
   FAIL pins on their edges, none on the notch
        qp_tdata[0] at 117.720 180.000 is off the die edge
   floorplan check: FAIL, 4 checks failed

Release 2.0
-----------

Release 2.0 places and routes the netlist of release 1.1 again with
``flow/rev2.mk``. Its settings, ``flow/rev2/config.mk``, include those of
release 1.0 and override only what they name; a hook whose step differs has
its own copy in ``flow/rev2/``, and no file that release 1.0 reads changes.
The outline, pins, SRAM sites, grid, taps and slices are those of release
1.0. The trials behind each setting are in ``runs/rev2-1.rst``.

============================  =================================  ====================================================
Flow variable                 Script in ``flow/rev2/``           Work
============================  =================================  ====================================================
``POST_PDN_TCL``              ``post_pdn.tcl``                   Grid check, slices, spare clusters
                                                                 (``spare_place.tcl``), and the partial blockage at
                                                                 the L's inner corner (``corner_keepout.tcl``).
``POST_GLOBAL_PLACE_TCL``     ``post_global_place.tcl``          Scan stitch that skips the spares
                                                                 (``scan_stitch.tcl``), supply connections, and the
                                                                 corner's blockage removed.
``POST_CTS_TCL``              ``post_cts.tcl``                   SRAM clocks (``cts_sram_clocks.tcl``), chains
                                                                 ordered by clock leaf (``scan_order.tcl``), setup
                                                                 repair, then hold repair with the delay cells.
``POST_GLOBAL_ROUTE_TCL``     ``post_global_route.tcl``          Slew repair, setup repair to 20 ps, hold repair,
                                                                 slew repair with 10% in hand.
============================  =================================  ====================================================

===========================  ====================================================================
Target                       Does
===========================  ====================================================================
``rev2-floorplan`` to        The stages into ``build/rev2/flow/``; the route stage fails on
``rev2-final``               global-route overflow.
``rev2-route-margin``        Global route of the routed placement again with every layer 5 points
                             narrower, in a run that the build does not use; fails on overflow.
``rev2-floorplan-check``     The floorplan check on the placed release 2.0 layout.
``rev2-picture``             ``doc/images/rev2_spares.png``, the spare clusters over the routed
                             layout.
===========================  ====================================================================

Inner corner
~~~~~~~~~~~~

Every wire between the west and the south leg passes the inner corner of the
L, and the window unit's slice column stands against the west leg's edge
there. With every layer 5 points narrower, global routing left one M3 edge
just above the corner over capacity on several trial layouts. Global
placement therefore keeps the 8 um by 12 um of core at the corner (8 um west
of it, 4 um below and 8 um above) at half density: on the trial layout, 93
movable cells stayed there of 312. The blockage is soft, so that the fixed
slices and spares under it stay legal, and it is removed after global
placement, since DEF has no blockage that is both soft and partial.

Hold plan
~~~~~~~~~

Release 1.0 carried 4,842 hold buffers (``runs/hold-1.rst``): scan inputs
1,824, pixel ports 1,414, SRAM inputs 1,254 and register-to-register paths
350. Release 2.0 takes each cause in turn:

* **Scan inputs.** The chains are ordered by clock leaf after the tree
  (``doc/scan.rst``, Release 2.0), so a scan path crosses between two leaves
  619 times instead of about 3,000. Scan inputs take 340 hold cells.
* **Delay cells.** HB1xp67 to HB4xp67 are freed for hold repair alone. One
  delay cell does the work of up to four buffers on a path that misses by
  20 to 40 ps (ports and SRAM inputs at FF).
* **Repair of what misses only.** The hold repair pads only the ends that
  miss the margin. The stock repair also keeps slack in hand at ends that
  already meet it, which cost about 1,100 cells at global route on the first
  release 2.0 layout.
* **Margin 12 ps.** The worst routed loss, at the ends that the repair left
  under 15 ps, was 8.4 to 9.2 ps at FF on the first layouts. 12 ps covers it
  and keeps about 3 ps; the layout signs off with several ps of hold in hand
  at FF for a later change in the metal layers. A margin of 15 ps cost 400
  cells and gained nothing at the worst end.
* **SRAM clocks.** Each SRAM's clock buffer stands beside the tree buffer
  whose input net feeds it, so that the wire to the SRAM does not slow the
  registers of that branch. An SRAM farther than 30 um from its leaf is fed
  from the leaf's parent (``SRAM_FEED_REACH``), because the wire makes it
  late otherwise.

The count is checked against 2,421, half of release 1.0's, by
``make rev2-hold-cells`` (``scripts/hold_cells.py``), in CI and in
``make rev2-checks``. The SRAM inputs now lead: their views ask 50 ps of
hold at every corner and do not get faster at FF while the logic does.

Release 3.0
-----------

Release 3.0 places and routes release 2.1's netlist, synthesized again for
666 ps, with ``flow/rev3.mk``. Its settings, ``flow/rev3/config.mk``,
include those of release 2.0 and override only what they name, and a hook
whose step differs has its own copy in ``flow/rev3/``. No file that release
1.0 or 2.0 reads changes. The outline, pins, bumps, SRAM sites, taps, spare
scheme, scan rule and hold plan are release 2.0's. The trials behind each
setting are in ``runs/rev3-1.rst``.

============================  =================================  ====================================================
Flow variable                 Script in ``flow/rev3/``           Work
============================  =================================  ====================================================
``PDN_TCL``                   ``pdn.tcl``                        Release 1.0's grid, with finer straps over CA0 and
                                                                 CA1.
``POST_PDN_TCL``              ``post_pdn.tcl``                   Grid check, slices (``slice_place.tcl``), spare
                                                                 clusters, and the partial blockages at the inner
                                                                 corner and in front of the line-buffer pins
                                                                 (``pin_keepout.tcl``).
``POST_CTS_TCL``              ``post_cts.tcl``                   The ``clk`` tree's buffers swapped for SLVT, SRAM
                                                                 clocks (``cts_sram_clocks.tcl``), chains ordered by
                                                                 clock leaf, setup repair, hold repair.
``POST_GLOBAL_ROUTE_TCL``     ``post_global_route.tcl``          Slew repair, setup repair to 20 ps, hold repair with
                                                                 18 ps of hold uncertainty at the SRAMs, slew repair,
                                                                 hold repair again, slew repair.
============================  =================================  ====================================================

===========================  ====================================================================
Target                       Does
===========================  ====================================================================
``rev3-floorplan`` to        The stages into ``build/rev3/flow/``; the route stage fails on
``rev3-final``               global-route overflow.
``rev3-groute``              Global route of the current tree stage, for trials judged before
                             detailed routing.
``rev3-route-margin``        Global route of the routed placement again with every layer 5 points
                             narrower; fails on overflow.
``rev3-floorplan-check``     The floorplan check on the placed release 3.0 layout.
``rev3-picture``             ``doc/images/rev3_routed.png``, the routed layout.
===========================  ====================================================================

Power grid of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst static drop of releases 2.0 and 2.1 lay at the supply pins of the
column accumulator CA1 itself, 19.2 mV on VSS against 12.6 mV in the cells
beside it. At 1.5 GHz the SRAMs' assumed powers and the cells' power rise
by about 6%, which would have put VSS near 3%. The two accumulators
therefore get a grid of their own:

=====  ===========  ==========  ===========================================
Layer  Width (um)   Pitch (um)  Against the rest of the grid
=====  ===========  ==========  ===========================================
M5     0.12         0.675       Half the other SRAMs' pitch
M6     0.288        1.35        Half the core's pitch, joined to M7
M7     0.544        2.7         A quarter of the core's pitch, joined to M8
=====  ===========  ==========  ===========================================

The core's M7 straps cross each accumulator only twice, and with the finer
M5 and M6 straps alone CA1 still read 21.0 mV on VDD (3.00%) on a routed
trial. With the M7 straps it read 13.3 mV on VDD and 18.0 mV on VSS. The
straps take most of M5 to M7 over the two macros, and the global route's
tightest area lies over CA0 on several trials, at up to 101% of what
detailed routing can fill, without overflow.

Placement of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

The netlist at 666 ps has about 1,200 more cells than at 709 ps, and its
repair adds more buffers. With release 2.0's placement the global route
kept one or two edges over capacity, in three places:

* **Inner corner.** The window unit's slice column runs south past the
  corner, between the weight map and the notch, with its adders and the
  repair's buffers around it. The corner's blockage (``CORNER_KEEPOUT``)
  now reaches 10 um west of the corner, 6 um below and 24 um above it, at a
  tenth of the density.
* **Line-buffer pins.** Each line-buffer SRAM brings about 270 pins to its
  west edge on M4. A strip 3 um wide in front of that edge is placed at
  half density (``LINE_BUFFER_KEEPOUT``). Without it, the route overflowed
  at ``lb1``'s pins on the first trial and in the pin channel by CA0 with 5
  points less capacity.
* **Statistics array.** The stage-1 block, where the pixel data cross east,
  overflowed with 5 points less capacity. Its sub-columns now stand five
  flip-flop widths apart instead of four (``STAT_SUBCOLUMN_PITCH``), which
  widens the block by a quarter. Stage 3 then starts 1.3 um past the point
  that the script aims at, still inside the core, and the slices stay on
  their sites.

Global routing goes by congestion alone (``-critical_nets_percentage 0``).
Routed by slack, the wires that the router keeps short hug the notch, and
with 5 points less capacity the inner corner kept one edge over capacity
on every placement tried.

Clock tree of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder builds the tree from the same LVT buffers and settings as
release 2.0, and the hook then swaps every buffer of the ``clk`` tree,
behind the clock gates too, for its SLVT twin. The tree's structure and
balance stay, and every level gets faster alike. The ring clock's tree stays
LVT. With LVT buffers the tree had 10 levels and 323 to 334 ps of latency at
SS on the tree's own estimate, against 9 levels and 299 to 312 ps in
release 2.0.

The SRAM clocks hang on the register tree as in release 2.0. An SRAM more
than 30 um from its nearest leaf (``SRAM_FEED_REACH``) now gets a BUFx6f
of its own 3 um from its clock pin (``SRAM_PIN_DRIVER``), and the buffer
that feeds it may be fed one level further up the tree, whichever comes
closer to the arrival at the leaf's registers. In release 2.0 the buffer
beside the leaf's parent drove the whole wire, and ``lb3``'s pin read
74.4 ps of transition at TT against 60.

On the release layout, with sign-off's parasitics (``make rev3-checks``):

=========================  ======================  ======================
Figure (routed)            Release 2.1             Release 3.0
=========================  ======================  ======================
Skew, all clk pins, SS     73.2 ps                 54.6 ps
Insertion, SS              256.2 to 329.4 ps       230.9 to 285.5 ps
Skew at TT                 53.2 ps                 44.1 ps
Worst clock-pin slew, TT   74.4 ps (``lb3``)       34.8 ps (a register)
SRAM clock pins, TT        up to 74.4 ps           20.2 to 31.9 ps
=========================  ======================  ======================

The skew aim of 50 ps is still missed. The derate between early and late
arrivals takes about 30 ps of the 54.6 ps at 285 ps of insertion.


Release 3.1
-----------

Release 3.1 places and routes its own netlist, release 2.1's RTL with the
patches of ``eco/lp/`` synthesized for 666 ps, with ``flow/lp.mk``. Its
settings, ``flow/lp/config.mk``, include those of release 3.0 and override
only what they name, and the hooks whose step differs have their own copy
in ``flow/lp/``. No file that releases 1.0 to 3.0 read changes. The outline,
pins, bumps, SRAM sites, slice sites, the straps over CA0 and CA1, the spare
scheme, the scan rule and the hold plan are release 3.0's. The trials behind
each setting are in ``runs/lp-1.rst``.

============================  =================================  ====================================================
Flow variable                 Script in ``flow/lp/``             Work
============================  =================================  ====================================================
``PRE_CTS_TCL``               ``pre_cts.tcl``                    Each SRAM's clock gate placed beside its clock pin
                                                                 with its enable flip-flop, and taken off the clock
                                                                 net; the other gates moved to their registers.
``POST_CTS_TCL``              ``post_cts.tcl``                   The ``clk`` tree's buffers swapped for
                                                                 ``CLOCK_TREE_VT`` (SLVT), the SRAM gates fed from
                                                                 the tree (``cts_sram_clocks.tcl``), chains ordered by
                                                                 clock leaf, setup repair, SLVT kept to
                                                                 ``SLVT_SHARE`` (8.5%), hold repair.
============================  =================================  ====================================================

``CORNER_KEEPOUT`` stays release 3.0's, 6 um below the inner corner. The
adopted layout's global route keeps one M2 edge over capacity 2.5 um below
the corner with every layer 5 points narrower. A blockage reaching 8 um
below cleared that edge, but its placement drew an 11-level tree with
77.0 ps of skew (``runs/lp-1.rst``, trial 11), so it was not kept.

================================  ====================================================================
Target                            Does
================================  ====================================================================
``lp-floorplan`` to ``lp-final``  The stages into ``build/lp/flow/``; the route stage fails on
                                  global-route overflow.
``lp-groute``                     Global route of the current tree stage, for trials.
``lp-route-margin``               Global route of the routed placement again with every layer 5 points
                                  narrower; fails on overflow.
``lp-sram-clocks``                Each SRAM behind a gate of its own, arriving within the registers'
                                  span at SS, on sign-off's parasitics.
``lp-picture``                    ``doc/images/lp_routed.png``, the routed layout.
================================  ====================================================================

Clock tree of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The register tree is built as in release 3.0 and swapped to SLVT. Before
the tree is built, the hook finds each clock gate whose output drives one
SRAM's clock pin alone, gives it the ICGx4 of ``SRAM_GATE_CELL``, places it
just outside the SRAM's 3 um halo level with the pin, puts its enable
flip-flop on the row below, and takes only the gate's clock input off the
net. The tree builder therefore never sees the SRAMs, and each gate stays
wired to its SRAM.

After the tree, each gate is fed by a buffer of its own. The hook finds the
leaf buffer nearest the gate and tries the buffer on the input net of that
leaf and of each of its four ancestors, at every size of the tree's buffer
list, with the buffer beside the tree buffer that drives that net. It keeps
the feed and size that bring the SRAM's pin closest to the mean arrival at
the leaf's registers. The gate adds about 60 ps at SS, so every gate is fed
at least one level above its leaf, and the wire from the feed buffer to the
gate hangs on the new buffer, not on the tree.

On the release layout, with sign-off's parasitics (``make lp-checks``):

=========================  ======================  ======================
Figure (routed)            Release 3.0             Release 3.1
=========================  ======================  ======================
Skew, all clk pins, SS     54.6 ps                 68.8 ps
Insertion, SS              230.9 to 285.5 ps       205.4 to 274.2 ps
Skew at TT                 44.1 ps                 57.2 ps
SRAM pins, late at SS      235.5 to 279.6 ps       240.9 to 256.8 ps
SRAM clock pins, TT        20.2 to 31.9 ps         41.1 to 44.7 ps
Worst clock-pin slew, TT   34.8 ps (a register)    44.7 ps (``g_wm[0]``)
clk tree buffers, levels   298, 9                  339, 8
=========================  ======================  ======================

Each SRAM's pin arrives within release 3.0's span and inside the
registers' span. The gate, an ICGx4 into the pin's 25 fF, makes
the SRAM pins' slew about 12 ps slower than release 3.0's buffers, still
well under 60 ps. The skew aim of 50 ps is missed by more than in release
3.0, and the tree's depth follows the placement: a placement with the
corner's blockage 2 um deeper drew 11 levels and 77.0 ps of skew
(``runs/lp-1.rst``, trial 11).


Release 4.0
-----------

Release 4.0 places and routes release 3.1's netlist on a smaller L with
``flow/rev4.mk``. The notch keeps the lookahead block's 118.26 um at the
northeast, and the west and south legs narrow, so that the chip gets about
4,200 um² back from each instance while the notch and the L's northeast
corner stay where they are. Its settings, ``flow/rev4/config.mk``, include
those of release 3.1 and override only what they name. The floorplan
script, the slice placement, the corner's blockage and the floorplan check
take the L from its legs and notch (``floorplan.py --legs --notch``), and
they draw the requirements' L of side ``S`` when given only ``S``, so the
layouts of releases 1.0 to 3.1 stay equal to their digests. The trials
behind each setting are in ``runs/rev4-1.rst``.

.. image:: images/rev4_routed.png
   :width: 400
   :alt: Routed release 4.0 on its smaller L

The picture is the routed layout of release 4.0 (``make rev4-picture``)
from the build recorded in ``runs/rev4-1.rst``.

Outline of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

The weight map's 90.36 um is fixed, so every um taken from the west leg
comes out of the corridor between the weight map and the notch. Two
arrangements went through global route before the outline was chosen. At
equal legs of 108.54 um the corridor keeps 11.9 um of rows and its route
overflowed on 46 edges, 181 with 5 points less capacity. A west leg of
113.4 um and a south leg of 104.76 um keep 16.7 um of rows in the corridor
and 16.4 um in the strip under the line buffer, and that route overflowed
on one edge, 41 with 5 points less. Release 4.0 takes the wider west leg.

============================  ==========================  ==========================
Figure                        Release 3.1                 Release 4.0
============================  ==========================  ==========================
West leg, south leg           118.26 um, 118.26 um        113.40 um, 104.76 um
Notch                         118.26 x 118.26 um          118.26 x 118.26 um
Bounding box                  236.52 x 236.52 um          231.66 x 223.02 um
Bounding box area             55,941.7 um²                51,664.8 um²
L                             41,956.3 um²                37,679.4 um² (89.8%)
L core                        39,931.4 um²                35,733.8 um²
Rows free of SRAMs and halos  20,217 um²                  16,019 um²
Corridor rows                 21.6 um                     16.7 um
North band above the          65.6 um                     52.1 um
weight map
Strip under the line buffer   29.9 um                     16.4 um
============================  ==========================  ==========================

The die is ``(0, 0), (231.66, 0), (231.66, 104.76), (113.4, 104.76),
(113.4, 223.02), (0, 223.02)``, and the core the same L 2.16 um inside it.
Both legs are multiples of the 0.27 um row and the 0.054 um site. The SRAMs
keep their places against the south edge and the notch: the weight map at
x 2.16 to 92.53, the line buffer at x 128.36, 156.49, 184.63 and 212.76
with its tops 2.16 um under the notch edge, and CA0 and CA1 at x 153.36 and
177.98 on the south edge.

Placement density by region
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs and their halos keep their area, so the core's whole loss of
4,198 um² comes out of the free rows, and the standard cells fill about 45%
of them after routing against 37.5% in release 3.1. The table sets release
3.1's placed cells in each region against release 4.0's rows. The regions
are those of ``scripts/route_regions.py``.

================  ==================  ==============  ================  ==================
Region            3.1 cells (um²)     4.0 rows (um²)  3.1 cells on      4.0 placed
                                                      4.0 rows
================  ==================  ==============  ================  ==================
Inner corner      121.9               400             30.5%             30.3%
Corridor          583.5               1,139           51.2%             49.7%
North band        2,861.2             5,465           52.4%             53.9%
Strip             1,355.4             1,648           82.3%             50.1%
Line buffer       1,794.1             4,652           38.6%             49.4%
================  ==================  ==============  ================  ==================

The placement density stays 0.55. It lies above release 3.1's cells on
every region's new rows except the strip's, and no density could keep the
strip's logic there, so about 530 um² of the block stage, readout and ring
moves up beside the line buffer. The corner's blockage (10% within 10 um
west, 6 um below and 24 um above the corner) and the line buffer's pin
strips (50%) keep their figures, since the corner region holds release
3.1's share. What changes is where cells swell for the route: at 0.7 of
capacity (``GLOBAL_PLACEMENT_ARGS``) instead of 0.8, which cleared the
north band's six or seven overflowing edges.

The floorplan check holds the utilization over the L core to 70% to 82% for
release 4.0 (``REV4_UTILIZATION_RULE``), where releases 1.0 to 3.1 hold
60% to 72%. The first trial placed 73.3% over the L core, and the range
runs from 3 points under it to 9 over it, as 60% to 72% does about the
starting 63%. The routed layout reads 74.7%.

Pins, bumps and feed points of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports keep their edges, layers and order. The 328 pixel pins run from
y 171.79 to 220.36 um on the west edge, 48.6 um, at least three M4 tracks
(0.144 um) apart; 47.1 um is the least that three tracks need. The south
pins run from x 94.76 to 149.77 um, with ``clk`` first at 94.76 um, 0.03
um from the x of the L's centroid (94.79 um). ``make rev4-lef-ports``
holds the abstract to release 3.1's ports, edges, layers and order.

The chip's bumps do not move with the block. Each one stays where it lay
relative to the notch's inner corner, which moves from (118.26, 118.26) to
(113.4, 104.76), so in the block's frame the bump array moves 4.86 um west
and 13.5 um south. The mesh stays anchored to the block's origin, so the
feed points are the crossings of release 4.0's own M9 straps of each net
under each 16 um bump, four a bump. Sixteen VDD and twelve VSS bumps lie
wholly inside the L core, as in release 3.1, and ``floorplan.py`` writes
their 64 and 48 feed points into ``signoff/aqe_rev4.power.toml``
(``make rev4-power-sources``). The straps over CA0 and CA1 stay.

===========  ==================================  ==================================
Net          Bump centres (um)                   Feed points
===========  ==================================  ==================================
VDD          x 20.14 + 50i, y 11.5 + 50j         64, on straps at x and y 8.16 + 8k
VSS          x 45.14 + 50i, y 36.5 + 50j         48, on straps at x and y 4.16 + 8k
===========  ==================================  ==================================

Layer parasitics of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's estimate after global route takes M2 to M7 from
``flow/rev4/set_rc.tcl``, fitted to sign-off's extraction of release 3.1's
routed layout (``make rc-correlation``). The platform's values read 15 to
20% more capacitance than the extraction on every class of net, and the
weight map's shared write data lose most of their remaining gap where the
global route lays their trunks on M3 and routing lays them on M7. The hold
repair after global route gives the weight map's inputs 36 ps of hold
uncertainty (``WEIGHT_MAP_HOLD_UNCERTAINTY``) instead of 38, since the fit
takes 2 ps of the estimate's gap there, and the other SRAMs keep 18 ps.

Clock tree of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built and swapped to SLVT as in release 3.1, with each SRAM
behind its own gate. The tree builder chooses its own levels, and release
3.1's depth followed the placement, from 8 to 11 levels. Release 4.0 plans
9 levels from the ``clk`` port to the deepest register, and ``make
rev4-clock-levels`` fails a layout whose deepest register lies at any other
depth, so a placement that draws a deeper tree stops in CI.

=====  ==================================================================
Level  Cells
=====  ==================================================================
0      The root, a BUFx24 at the port on the south edge
1, 2   The trunk to the L's three regions (three buffers)
3 - 6  Branches, with 53 of the tree's 55 clock gates (two more at level 7)
7, 8   265 and 145 leaf buffers, each leaf driving up to about 30 sinks
=====  ==================================================================

Of the 6,623 ``clk`` sinks, 3,812 lie 8 levels down and 2,802 lie 9 levels
down. A leaf cluster of at most 30 sinks within 50 um
(``-sink_clustering_size 30 -sink_clustering_max_diameter 50``) drew 11
levels on one trial and 9 on another, with slack 29 ps worse at global route
on the same placement, so the builder's own clusters stay.

================================  ====================================================================
Target                            Does
================================  ====================================================================
``rev4-floorplan`` to             The stages into ``build/rev4/flow/``; the route stage fails on any
``rev4-final``                    global-route overflow beyond its release's clause of ``tb/pending``,
                                  and release 4.0 has none.
``rev4-groute``                   Global route of the current tree stage, for trials.
``rev4-route-margin``             Global route of the routed placement again with every layer 5 points
                                  narrower.
``rev4-power-sources``            ``signoff/aqe_rev4.power.toml`` from the legs and the bumps.
``rev4-outline``                  The routed DEF's L at most 37,760 um², the notch at least 118.26 um
                                  and the bounding box at most 51,746 um².
``rev4-clock-levels``             The tree's depth against the plan of 9 levels.
``rev4-picture``                  ``doc/images/rev4_routed.png``, the routed layout.
================================  ====================================================================

Releases 3.2 and 4.1
--------------------

Release 3.2 takes release 3.1's floorplan, power grid, placement and tree
settings, and release 4.1 release 4.0's. Each adds a step after detailed
routing that changes only cell thresholds within a footprint, so every
wire stays where routing put it.

* **Release 3.2** (``flow/lp2/config.mk``) runs release 4.0's SRAM step.
  Its first routed layout put weight-map SRAM ``g_wm[1]``'s clock 7.1 ps
  before the earliest register at SS, and the step gave the clock feeds of
  ``g_wm[1]``, ``g_wm[0]`` and ``lb1`` a slower threshold.
* **Release 4.1** (``flow/rev41/config.mk``) runs the SRAM step, then
  steps the clock tree's late branches. Its first routed layout read
  84.6 ps of skew over all ``clk`` sinks at SS against 75. The latest sinks,
  behind LVT buffers of the ``clk`` leaves near the inner corner and of the
  pixel ports' slot gates, lay up to 317.0 ps late against the earliest
  early arrival of 232.4 ps. For each register later than the earliest early
  arrival by more than ``CLOCK_SKEW_TARGET`` (72 ps, 3 ps under the limit
  for the step's extraction against sign-off's), the nearest buffer above it
  that has a faster threshold takes it, in up to three passes.

Release 4.1's own global route keeps 4 edges one track over the reserved
capacity at the west leg's edge just north of the inner corner, where the
repair's buffers land after the corner's blockage is taken off. Lower
densities of that blockage cleared the edges on other placements but cost
13 to 35 ps of setup (``runs/release-4.1.rst``), so release 4.0's blockage
stays, and the edges stand in ``tb/pending``.

