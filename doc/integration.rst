Integration notes
=================

``aqe`` is one flat ASAP7 macro, and the transcoding ASIC places it twice,
one instance in each encoder cluster, both from one GDS. The macro is an L,
a square of side 236.52 um less its northeast quarter. That quarter, the
notch, holds the cluster's lookahead motion-search block. Nothing in the
macro tells the two instances apart, because the register ring addresses
each node by its hop count, so no strap pin is needed.

Limits and budgets in this guide come from the constraints and the sign-off
configuration. Measured figures come from sign-off run signoff-6 (commit
35f33ca), the routed layout that gave ``SIGNOFF PASS``, and every table that
holds them names the run. They are kept in those tables only.

Outline and notch
-----------------

All coordinates are in um, in the macro's own frame with the origin at the
southwest corner.

=====================  ==================================================================
Item                   Extent
=====================  ==================================================================
Die                    (0, 0), (236.52, 0), (236.52, 118.26), (118.26, 118.26),
                       (118.26, 236.52), (0, 236.52)
Bounding square        236.52 x 236.52, of which the L covers 41,956.3 um²
Core                   The same L, 2.16 um inside the die edge
Notch                  x 118.26 to 236.52 and y 118.26 to 236.52
=====================  ==================================================================

The side is frozen with the RTL (specification, section RTL freeze), so the
outline and the pins below stay where they are. No pin lies on the two notch
edges, and no cell, pin or supply wire of ``aqe`` reaches into the notch.
The floorplan check holds both rules on every placed layout (Floorplan and
power grid, section Checking the floorplan). The macro's power grid stops at
the notch edges.

Signals route on M1 to M7 and every signal pin is on M4 or M5. M8 and M9
carry the macro's VDD and VSS mesh over the whole L. Plan no chip routing
over the L on M1 to M7.

Pins
----

The pixel ports are on the west edge, on M4, in the order agreed with the
lookahead DMA. Going north, the eight handshake pins come first, source and
prefiltered alternating (``pix_src_tvalid``, ``pix_flt_tvalid``, then
``tready``, ``tlast`` and ``tuser`` likewise). Then come the sixteen pixels
of a group, pixel ``k`` being ``pix_src_tdata[10k]`` to ``[10k+9]`` followed
by ``pix_flt_tdata[10k]`` to ``[10k+9]``, each run counting north. The
beat's pixel order is given in the specification (section Ports, Pixel
format). Each pin is 0.084 um deep and 0.024 um wide, and neighbouring
pixel pins stand 0.144 or 0.192 um apart.

.. table:: West edge, y of the pin centres in um (layout of run signoff-6)

   ==========  ==================  ==========  ==================
   Pins        y                   Pins        y
   ==========  ==================  ==========  ==================
   Handshakes  171.804 to 173.100  Pixel 8     203.676 to 207.276
   Pixel 0     173.292 to 176.940  Pixel 9     207.468 to 211.068
   Pixel 1     177.084 to 180.732  Pixel 10    211.260 to 214.860
   Pixel 2     180.924 to 184.524  Pixel 11    215.052 to 218.652
   Pixel 3     184.716 to 188.316  Pixel 12    218.844 to 222.492
   Pixel 4     188.508 to 192.108  Pixel 13    222.684 to 226.284
   Pixel 5     192.300 to 195.900  Pixel 14    226.476 to 230.076
   Pixel 6     196.092 to 199.692  Pixel 15    230.268 to 233.868
   Pixel 7     199.884 to 203.484
   ==========  ==================  ==========  ==================

All other ports are on the south edge, on M5, from west to east in the order
below. ``clk`` enters near the x of the L's centroid.

.. table:: South edge, x of the pin centres in um (layout of run signoff-6)

   ===============  ==============================================================  ===================
   Group            Pins, west to east                                              x
   ===============  ==============================================================  ===================
   Clock and reset  ``clk``, ``rst_n``                                              103.260, 103.836
   Offset stream    ``qp_tready``, ``qp_tvalid``, ``qp_tlast``, ``qp_tdata[0]`` to   105.036 to 125.388
                    ``[31]``
   Ring             ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``,                 126.588 to 137.916
                    ``ring_in_data[0]`` to ``[7]``, ``ring_out_frame``,
                    ``ring_out_data[0]`` to ``[7]``
   Scan             ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to      139.116 to 158.268
                    ``[15]``
   ===============  ==============================================================  ===================

Clocks and port budgets
-----------------------

``clk`` and ``ring_clk`` are asynchronous in the functional mode. In scan
shift both carry one 100 MHz clock, in phase. The constraints are those of
the two hand-off SDC files, ``func`` and ``shift``.

==============  ===========================  =====================  ===========================
Clock           ``func``                     ``shift``              Uncertainty, both modes
==============  ===========================  =====================  ===========================
``clk``         709 ps (1.41 GHz)            10 ns                  21 ps setup, 8 ps hold
``ring_clk``    4.0 ns (250 MHz)             10 ns                  21 ps setup, 8 ps hold
==============  ===========================  =====================  ===========================

Cells and wires are derated by 5% early and late. The SRAMs take 10%
because they have a typical view only.

A budget is the time that the chip may spend outside the macro. It counts
from the mean clock arrival at the macro's registers, not from the clock
pin, so balance your tree to reach the registers on the far side of each
port at that time. The insertion delay to that mean is in the table of
measured timing below. Minimum delays are 0 on every port in both modes.

.. table:: Port budgets, maximum delay outside the macro

   ==========================================  ============  ==============  ==========  =====================
   Ports                                       Clock         ``func``        ``shift``   Driver or load
   ==========================================  ============  ==============  ==========  =====================
   ``clk``, ``ring_clk``                                                                 ``BUFx4``
   ``pix_*`` inputs                            ``clk``       285 ps          2.0 ns      ``BUFx2``
   ``pix_src_tready``, ``pix_flt_tready``      ``clk``       285 ps          2.0 ns      4 fF (10 fF in shift)
   ``qp_tready``                               ``clk``       355 ps          2.0 ns      ``BUFx2``
   ``qp_tdata``, ``qp_tvalid``, ``qp_tlast``   ``clk``       355 ps          2.0 ns      10 fF
   ``ring_in_*``                               ``ring_clk``  1.8 ns          2.0 ns      ``BUFx2``
   ``ring_out_*``                              ``ring_clk``  1.8 ns          2.0 ns      10 fF
   ``rst_n``                                   ``clk``       355 ps          2.0 ns      ``BUFx2``
   ``ring_rst_n``                              ``ring_clk``  2.0 ns          2.0 ns      ``BUFx2``
   ``scan_in``                                 ``clk``       355 ps          2.0 ns      ``BUFx2``
   ``scan_out``                                ``clk``       355 ps          2.0 ns      10 fF
   ``scan_en``                                               held at 0       held at 1   ``BUFx2``
   ==========================================  ============  ==============  ==========  =====================

The reset and test budgets in ``func`` are half a period of their clock.
Both SDC files source the sign-off installation's clock-arrival script
(``at_mean_arrival``), which picks the register nearest the mean arrival as
the reference pin of each budget. To read the files elsewhere, give that
reference pin yourself.

.. table:: Measured timing (run signoff-6, commit 35f33ca, extracted parasitics)

   ======================================  ==========  ==========  ==========
   Figure                                  SS          TT          FF
   ======================================  ==========  ==========  ==========
   Setup slack, ``func``                   +29.3 ps    +115.2 ps   +162.8 ps
   Hold slack, ``func``                    +25.9 ps    +15.4 ps    +8.7 ps
   Output setup slack, ``func``            +143.6 ps   +195.8 ps   +227.0 ps
   Output hold slack, ``func``             +80.2 ps    +53.4 ps    +38.2 ps
   Setup slack, ``shift``                  +4.86 ns    +4.91 ns    +4.93 ns
   Hold slack, ``shift``                   +25.9 ps    +15.4 ps    +8.7 ps
   Mean ``clk`` arrival at registers       271 ps      205 ps      168 ps
   Mean ``ring_clk`` arrival at registers  181 ps      133 ps      107 ps
   ``clk`` skew at port registers          8.5 ps      7.1 ps      7.7 ps
   Clock-pin slew, worst                                26.9 ps
   ======================================  ==========  ==========  ==========

Resets
------

Both resets are active low and asynchronous. Each one is synchronized by two
flip-flops into every clock domain that it clears, on assertion as well as
release, so it acts two edges after it changes. Each reset must be held low
for at least the length below, with both clocks running. That covers the
synchronizer in each domain and one cycle of synchronous reset.

==================  ===========================================  ================================================
Reset               Minimum low time                             Clears
==================  ===========================================  ================================================
``rst_n``           6 rising edges of ``clk`` and 6 of           The core (pixel ports, pipeline, readout, shadow
                    ``ring_clk``                                 set, frame number, counts) and the crossing
``ring_rst_n``      6 rising edges of ``clk`` and 6 of           The ring node, the staging and published sets,
                    ``ring_clk``                                 ``STATUS`` and the crossing
==================  ===========================================  ================================================

The specification sets no order of release. The core asks for a register
set by a level while it holds none, so the transfer starts once both sides
of the crossing are out of reset, whichever is released last. Until the set
arrives both pixel ``tready`` stay low. The reset values describe a
3840x2160 frame, so the block takes frames before any register write. What
each reset alone does at the ports, and a packet cut by a ring reset, are
given in the interface document (section Resets at the ports). The reset
rules themselves are in the specification (section Resets).

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. Each node forwards every
byte one cycle later, and a packet of seven bytes reaches its target by hop
count. The two instances are nodes of your ring, and the hop count of each
follows from its place in it. The packet format, the register map with its
reset values and the transfer to the core are in the specification (section
Register ring, with Packet, Registers and Register transfer). The outcome
of every case at the ring ports is in the interface document (section
Register ring). The map is frozen with the RTL.

Power
-----

The macro has one supply domain, VDD and VSS, and the SRAMs sit on the same
rails. The kit's corners set the supply (0.63 V at SS, 0.70 V at TT,
0.77 V at FF). The grid runs M1 and M2 rails, M5 and M6 cell straps and M7
straps up to a mesh on M8 (horizontal) and M9 (vertical) of 1.6 um straps,
2.4 um apart, one VDD and one VSS strap in each 8.0 um pitch. The Floorplan
and power grid guide (section Power grid) gives every layer.

The sign-off drop analysis fed each rail from the package bumps in the
pattern below, at the points where the rail's M9 straps cross its M8 straps
under each 16 um pad, four points to a pad. A pad counts only when it lies
wholly inside the L core. ``flow/floorplan.py`` writes the points into the
power sources of the sign-off configuration (``signoff/aqe.power.toml``).

====  ========================  ================================================  ====  ===========
Rail  Bump centres              Pads inside the L                                 Pads  Feed points
====  ========================  ================================================  ====  ===========
VDD   (25 + 50i, 25 + 50j) um   y 25 and 75 at x 25 to 225, y 125 to 225 at       16    64
                                x 25 and 75
VSS   (50 + 50i, 50 + 50j) um   y 50 and 100 at x 50 to 200, y 150 and 200 at     12    48
                                x 50 and 100
====  ========================  ================================================  ====  ===========

The static drop limit of 3% per rail is this macro's share, and your own
grid's drop adds to it. The figure holds only for this pattern in the
macro's own frame. If your bumps land elsewhere on the macro, change
``BUMP_PITCH``, ``BUMP_OFFSET`` and ``PAD_SIZE`` in ``flow/floorplan.py``,
rebuild the floorplan and repeat sign-off.

For the power and drop analysis each SRAM instance is given a fixed power on
top of what its view gives. These figures are estimates.

=====================  =========  ==============  ==========
SRAM                   Instances  Per instance    Together
=====================  =========  ==============  ==========
``fakeram7_2048x39``   4          4.0 mW          16.0 mW
``fakeram_256x128``    4          3.5 mW          14.0 mW
``fakeram7_64x28``     2          0.6 mW          1.2 mW
=====================  =========  ==============  ==========

.. table:: Power and drop (run signoff-6, commit 35f33ca)

   =========================  ==========================================================
   Figure                     Value
   =========================  ==========================================================
   Workload                   The testbench's ``workload`` run on the final netlist: four
                              960x540 frames back to back, 92.7 us at 709 ps
   Power, ``func`` at TT      107.7 mW (9,985 nJ over the run)
   Sequential                 12.9 mW
   Combinational              19.1 mW
   Clock                      5.2 mW
   SRAMs                      70.6 mW, of which 39.4 mW from their views and 31.2 mW
                              the fixed estimates above
   Leakage, included above    1.4 mW
   Static drop, VDD           2.72% (19.0 mV), worst at column accumulator CA1
   Static drop, VSS           2.75% (19.3 mV), worst at column accumulator CA1
   =========================  ==========================================================

Not measured: power at SS and FF, power in ``shift`` and while idle,
dynamic drop, and current density.

Scan
----

Every flip-flop except the eight of the reset synchronizers is a mux-D scan
cell in one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Shift runs
at 100 MHz with ``scan_en`` high and both ``clk`` and ``ring_clk`` carrying
the shift clock in phase, because chain 0 crosses from one domain to the
other. ``scan_en`` is also the test enable of every clock gate, so every
gated register shifts. Hold ``scan_en`` low in the functional mode. The
``func`` constraints fix it at 0, and functional timing holds only then.

The scan cells have only an inverted output, so a chain of odd length
returns the shifted pattern inverted. Where chain 0 passes from ``ring_clk``
to ``clk``, a lockup latch (``DLLx1``, transparent while ``ring_clk`` is
low) passes the bit on half a cycle after its launch. It does not invert.

.. table:: Chains (layout of run signoff-6, commit 35f33ca)

   ========  ===========  ========================================  ===================  =========
   Chain     Flip-flops   Domains in shift order                    Lockup latch         Pattern
   ========  ===========  ========================================  ===================  =========
   0         438          397 on ``ring_clk``, then 41 on ``clk``   ``scan_lockup_0_0``  unchanged
   1         438          ``clk``                                   none                 unchanged
   2 to 15   437 each     ``clk``                                   none                 inverted
   ========  ===========  ========================================  ===================  =========

The flow writes each chain's cells in shift order to ``scan_chains.txt`` in
its results folder, and the Scan guide (section Chain description) gives
the format. The project's shift simulation flushes a pattern through all 16
chains of the final netlist with both resets released, and it passed on
the layout of run signoff-6. It runs without delays, and shift timing is
signed off in the ``shift`` mode instead. Capture has no constraints of its own and is not
simulated, and no manufacturing patterns have been generated.

Slice placement
---------------

The pipeline registers of the statistics array and of the window unit are
placed as bit-aligned slices and fixed before global placement. The array's
slices run east from the pixel pins, one band for each pixel. The window
unit's stages run south from the notch corner between the weight map and
the line buffer. The Slice placement guide gives the rules, and the
Floorplan and power grid guide gives the SRAM sites around them.

.. table:: Slice registers (layout of run signoff-6, commit 35f33ca)

   =================  =============  ===========================  ===========================
   Unit               Register bits  Sites                        Worst after detailed
                                                                  placement
   =================  =============  ===========================  ===========================
   ``u_stat_array``   1,526          x 13.6 to 113.3,             0.00 rows
                                     y 173.1 to 233.8 um
   ``u_window_unit``  1,519          x 94.5 to 122.6,             0.00 rows
                                     y 32.1 to 172.8 um
   =================  =============  ===========================  ===========================

To rerun the floorplan and the slices from a checkout, run the stages below.
Each one reruns only when the content of its inputs has changed.

================================  ===========================================================
Command                           Does
================================  ===========================================================
``make floorplan``                Runs ``flow/floorplan.py`` on the netlist with the frozen
                                  side (``FLOORPLAN_SIDE`` in ``flow/flow.mk``), then places
                                  pins, SRAMs, taps and the grid. After the grid the flow
                                  sources ``flow/slice_place.tcl``, which writes each
                                  register's site to ``slice_sites.txt``.
``make place``                    Global placement, scan stitch and detailed placement.
``make slice-check``              Runs ``scripts/slice_report.py`` on the sites and the
                                  placed DEF. It fails when a register is more than one row
                                  from its site.
``make floorplan-check``          Holds the placed DEF to the outline, pin, SRAM and grid
                                  rules.
================================  ===========================================================

``flow/floorplan.py`` also runs alone. It takes ``--netlist``, the LEF files
(``--lef``, repeated), ``--side`` (0 derives the side from the netlist at 63%
utilization), ``--out-tcl``, ``--out-mk`` and ``--power-toml``.

Hand-off views
--------------

Views
~~~~~

``make handoff`` writes the views into ``build/handoff/`` (``HANDOFF_DIR``
overrides it) from the routed database of the final stage.

================  ==============================  ===================================================
View              File                            Contents
================  ==============================  ===================================================
GDS               ``aqe.gds``                     The routed layout, top cell ``aqe``, with the
                                                  kit's cells merged in
LEF               ``aqe.lef``                     The abstract, which must give the L outline, pins
                                                  on the west and south edges only, obstructions
                                                  over the L on M1 to M7 only and supply pins on M8
                                                  and M9
Liberty, SS       ``aqe_ss.lib``                  Timing at SS (0.63 V, 100 C)
Liberty, TT       ``aqe_tt.lib``                  Timing at TT, from the platform's TT cells
Liberty, FF       ``aqe_ff.lib``                  Timing at FF (0.77 V)
Netlist           ``aqe.v``                       The final netlist, with the scan chains, the
                                                  lockup latch and the clock tree
SPEF              ``aqe_ss.spef``,                The extraction of the final DEF with the
                  ``aqe_tt.spef``,                platform's rules, one file for each corner
                  ``aqe_ff.spef``
SDC               ``aqe_func.sdc``,               The constraints of each mode, as in
                  ``aqe_shift.sdc``               ``constraints/``
================  ==============================  ===================================================

The kit's extraction rules hold a single model, and sign-off's own
extraction gave identical parasitics at SS, TT and FF in run signoff-6, so
the three SPEF files hold one extraction. Sign-off reads the routed DEF and
GDS. It compares the committed LEF and Liberty in ``views/`` with the ones
that ``make handoff`` rebuilds, but it does not time or check them.

Building the views
~~~~~~~~~~~~~~~~~~

``make handoff`` first brings the final stage up to date. It extracts the
final DEF, then writes each Liberty view in a session of its own, from the
final database, the extraction and the ``func`` constraints, so every view
is of the functional mode. With several corners loaded in one session the
FF view would take the SS clock-to-output times. The constraints lose their
``set_driving_cell`` lines for this step, because a driving cell would count
the port's driver into every arc. The target then draws the LEF, collects
the GDS, netlist, SPEF and both SDC files beside the views, and holds every
view to the netlist's ports. ``make views`` copies the LEF and Liberty into
``views/``. The flow's tools and their versions
are listed in ``tools/README.rst``.

Deliver views only from the layout that passed sign-off. The SHA-256 of
``aqe.gds`` must equal the digest of ``6_final.gds`` among the inputs of the
sign-off report (``build/signoff/aqe/report.json``).

Abstract
--------

The LEF abstract (``views/aqe.lef``, rebuilt into ``build/handoff/aqe.lef``)
is drawn from the routed DEF by ``flow/abstract_lef.py``, because the
router's own abstract writer gives only a rectangle, which would block the
notch. The ``SIZE`` line keeps the bounding square of 236.52 um, and the L
itself stands as a six-vertex ``POLYGON`` on the ``OVERLAP`` layer. The
platform's technology LEF has that layer commented out, so OpenROAD reads the
abstract with one warning (ODB-0176) and ignores the polygon. Add
``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` to your technology LEF if your
tools should take the outline from it.

.. image:: images/abstract.png
   :width: 640
   :alt: Routed layout on the left, its LEF abstract on the right

==================  ===========================================================
Layer               Contents of the abstract
==================  ===========================================================
M1 to M7            Obstruction over the L and none over the notch. Along the
                    west and south edges a window of one spacing is left open
                    around each pin.
M4, M5              Signal pins at the west edge (M4) and the south edge (M5),
                    each 0.084 um deep, as placed in the layout
M8, M9              ``VDD`` and ``VSS``, one port for each bump, the 9.6 um
                    square of straps between the bump's four feed points
                    (16 VDD and 12 VSS bumps). The rest of the mesh is
                    obstruction.
``OVERLAP``         The L outline
==================  ===========================================================

The generator stops if a pin lies off the west and south edges or in the
notch, or if a feed point of ``signoff/aqe.power.toml`` misses the mesh.
``make handoff`` then holds the LEF and every Liberty view to the ports of the
final netlist (``scripts/view_ports.py``), names and directions alike.

The three timing views come from the routed layout in the ``func`` mode, each
corner in a session of its own, and from the constraints without
``set_driving_cell``, so you add your own drivers. The TT view uses the
platform's TT cells and the SRAMs' typical views. The platform's extraction
rules hold one process corner, so ``aqe_ss.spef``, ``aqe_tt.spef`` and
``aqe_ff.spef`` are one extraction. It equals the parasitics of the sign-off
run apart from the date line.

Estimates
---------

The SRAMs have a typical view only (0.7 V, 25 C), which the flow and
sign-off read at every corner with the 10% derate. These results therefore
rest on it and are estimates:

* the timing of every path that starts or ends at an SRAM, at SS and at FF,
* the SRAMs' share of the power, and with it the total,
* the static drop, which is computed at that power.

Release 1.1
-----------

Release 1.1 is built as an ECO on the routed layout of release 1.0 (commit
a47a089), and it changes only the offset stage of the readout (:doc:`eco`).
At the ports, only the offset and the scale of a block whose ``Dv`` is a
negative tie differ, in ``qp_tdata[20:16]`` and ``qp_tdata[15:0]``. The
interface document gives the cases (section Offset port, Offsets by
release). Port names, widths, pins, budgets and constraints are those of
release 1.0, and the measured figures in this guide are those of release
1.0 too.

The ECO moves no pin and none of the cells that it starts from, so the
LEF abstract of release 1.1 has the same pins and the same outline as that
of release 1.0. Each release has its own views, built from its own routed
layout:

===========  =====================  ========================  ================  ====================================
Release      Target                 Built into                Committed in      Built from
===========  =====================  ========================  ================  ====================================
1.0          ``make handoff``       ``build/handoff/``        ``views/``        The routed layout of the final stage
1.1          ``make eco1-handoff``  ``build/eco1/handoff/``   ``views/eco1/``   The ECO's routed layout
===========  =====================  ========================  ================  ====================================

Sign-off compares each release's committed LEF and Liberty with its own
rebuild, ``aqe`` for release 1.0 and ``aqe_eco1`` for release 1.1. Deliver
the views of release 1.1 only from the layout that passed its sign-off. The
SHA-256 of ``build/eco1/handoff/aqe.gds`` must then equal the digest of
``6_final.gds`` among the inputs of ``build/signoff/aqe_eco1/report.json``.
Take the timing views and the netlist of the release that you integrate,
because the ECO adds cells and reroutes wires.

Release 2.0
-----------

Release 2.0 has the function of release 1.1 on a new layout: the same
netlist from synthesis, placed and routed again with clusters of spare
cells for later changes in the metal layers, chains ordered by clock leaf
and fewer hold cells (:doc:`floorplan`, sections Spare cells and Release
2.0). Ports, pins, pin order, outline, budgets and constraints are those of
release 1.0, so the LEF abstract has the same pins and outline. The cells,
wires and clock tree are new, so its timing views and netlist differ from
those of release 1.1. Release 2.1 (below) has replaced it for new integration. Releases
1.0 and 1.1 stay buildable and signed off for a chip that already holds
them.

===========  =====================  ========================  ================  ====================================
Release      Target                 Built into                Committed in      Built from
===========  =====================  ========================  ================  ====================================
1.0          ``make handoff``       ``build/handoff/``        ``views/``        The routed layout of the final stage
1.1          ``make eco1-handoff``  ``build/eco1/handoff/``   ``views/eco1/``   The ECO's routed layout
2.0          ``make rev2-handoff``  ``build/rev2/handoff/``   ``views/rev2/``   The routed layout of release 2.0
===========  =====================  ========================  ================  ====================================

``make rev2-handoff`` writes the GDS, the LEF abstract, the SS, TT and FF
timing views (each corner in a session of its own), the netlist with the
scan chains and the spare cells, the SPEF and the SDC of both modes.
Sign-off compares the committed LEF and Liberty of release 2.0 with their
rebuild in ``aqe_rev2``. Deliver them only from the layout that passed that
sign-off: the SHA-256 of ``build/rev2/handoff/aqe.gds`` must equal the
digest of ``6_final.gds`` among the inputs of
``build/signoff/aqe_rev2/report.json``.

The spare cells are in the netlist as ``spare_NNN_<role>`` instances whose
inputs are tied low through the cluster's own tie cell and whose outputs
are open. A chip-level check of unconnected outputs or of constant nets
sees them; they drive nothing at the ports. The spare flip-flops' clocks are
tied, so the clock tree has no spare sinks and the clock figures of this
guide do not count them.

Release 2.1
-----------

Release 2.1 is release 2.0 with a change in the metal layers alone: 19
spare cells of release 2.0 are wired into the logic and 42 nets are routed
again, while every cell, the fill, the clock tree and the power layers stay
as release 2.0 placed them (:doc:`eco`, section Release 2.1). Ports, pins,
pin order, outline, budgets and constraints are those of release 2.0, and
the LEF abstract of release 2.1 equals that of release 2.0. Release 2.1 is
the release for new integration.

Software sees two changes:

==================  ===========================================  ================================================
Item                Releases 1.0 to 2.0                          Release 2.1
==================  ===========================================  ================================================
``ID``              ``0x4151_4501``                              ``0x4151_4502``
``STATUS[31:16]``   Pixel port errors modulo 2^16, cleared only  Pixel port errors held at 65,535, and restarted
                    by a core reset                              at 0 whenever the core takes a register set
``STATUS[15:0]``    Frames read out, modulo 2^16                 The same
==================  ===========================================  ================================================

To sample the error count, read ``STATUS`` and then commit, with the same
set if nothing changes. The count then restarts in the cycle in which the
core takes the set, and errors of that cycle are not counted. Read ``ID``
first, so that software that relies on the restart can tell a release 2.1
part from an earlier one, whose count wraps and is not restarted by a
commit (:doc:`specification`, section Error count).

===========  =====================  ========================  ================  ====================================
Release      Target                 Built into                Committed in      Built from
===========  =====================  ========================  ================  ====================================
2.0          ``make rev2-handoff``  ``build/rev2/handoff/``   ``views/rev2/``   The routed layout of release 2.0
2.1          ``make eco2-handoff``  ``build/eco2/handoff/``   ``views/eco2/``   The routed layout of release 2.1
===========  =====================  ========================  ================  ====================================

The timing views and the netlist of release 2.1 differ from those of
release 2.0, since the patch loads a few nets and adds new paths through the
spare cells, so take them with the GDS of the release that you integrate.
Sign-off compares the committed LEF and Liberty of release 2.1 with their
rebuild in ``aqe_eco2``, and the SHA-256 of ``build/eco2/handoff/aqe.gds``
must equal the digest of ``6_final.gds`` among the inputs of
``build/signoff/aqe_eco2/report.json``. Spare cells that release 2.1 does not
use stay tied as in release 2.0.

Release 3.0
-----------

Release 3.0 is a faster speed grade of release 2.1. It has the function and
footprint of release 2.1 and is closed at 666 ps (1.5 GHz) at SS, 0.63 V
and 100 C, on a new base layout (:doc:`specification`, section Speed
grades). The outline, the pins, their order and the bump points stay, so
your chip floorplan takes release 3.0 in place of release 2.1 unchanged.
The LEF abstract equals that of release 2.1 below its header line. Releases
1.0 to 2.1 stay buildable and signed off beside it.

Every cell, wire and clock buffer is laid out again, so the timing views,
the netlist and the SPEF of release 3.0 are its own. Its functional constraints,
``constraints/aqe_rev3_func.sdc``, differ from those of release 2.1 only in
the core period and the bounds derived from it, and ``make rev3-handoff``
copies them into the hand-off with the ``shift`` constraints, which are
unchanged. Every port budget keeps its value in absolute time. Time the
macro with the views and constraints of release 3.0, since those of release
2.1 hold 709 ps.

===========  =====================  ========================  ================  ====================================
Release      Target                 Built into                Committed in      Built from
===========  =====================  ========================  ================  ====================================
2.1          ``make eco2-handoff``  ``build/eco2/handoff/``   ``views/eco2/``   The routed layout of release 2.1
3.0          ``make rev3-handoff``  ``build/rev3/handoff/``   ``views/rev3/``   The routed layout of release 3.0
===========  =====================  ========================  ================  ====================================

``make rev3-views`` copies the LEF and the SS, TT and FF Liberty views into
``views/rev3/``. Sign-off compares them with their rebuild in ``aqe_rev3``.
Deliver them only from the layout that passed that sign-off: the SHA-256 of
``build/rev3/handoff/aqe.gds`` must equal the digest of ``6_final.gds``
among the inputs of ``build/signoff/aqe_rev3/report.json``.

Software sees no change. ``ID`` still reads ``0x4151_4502``, and ``STATUS``
and the error count behave as in release 2.1. The speed grade is a part
number outside the block, and no register of ``aqe`` shows it.

The power grid of release 3.0 adds finer M5 and M6 straps over the column
accumulators CA0 and CA1, inside the macro. The bump pattern and the feed
points given in section Power above stay as they are.

The table gives the targets of release 3.0 beside those of release 2.1.
The other requirements are those of release 2.1, among them the derates,
the clock uncertainties, hold at SS and FF in both modes and scan shift at
100 MHz. The document Releases (Release 3.0) gives the figures of the
release run of each.

.. table:: Targets of release 3.0 beside release 2.1

   ========================================  ==========================  ====================================================
   Target                                    Release 2.1                 Release 3.0
   ========================================  ==========================  ====================================================
   ``clk`` in ``func``                       709 ps (1.41 GHz)           666 ps (1.5 GHz)
   Crossings, ``clk`` and ``ring_clk``       709 ps                      666 ps
   ``ring_rst_n`` into the core              2,709 ps                    2,666 ps
   Test ports and ``rst_n``, outside         355 ps                      333 ps, half the period
   ``rst_n`` and ``scan_in`` into the ring   4,355 ps                    4,333 ps
   Pixel rate at ``C = 4``                   22.57 Gpixel/s              At least 23.76 pixels per ns
   Turnaround                                At most 25 cycles           At most 25 cycles (16.65 ns)
   Workload power, ``func`` at TT            At most 106.97 mW           At most 117 mW
   ``fakeram7_2048x39``, drop analysis       4.0 mW                      4.26 mW
   ``fakeram_256x128``, drop analysis        3.5 mW                      3.73 mW
   ``fakeram7_64x28``, drop analysis         0.6 mW                      0.64 mW
   Static drop per rail                      At most 3%                  At most 3%, aim 2.85%
   Clock-pin transition at TT                At most 60 ps, ``lb3``      At most 60 ps on every pin of the tree, the SRAMs'
                                             left open at 74.4 ps        included
   Skew, all ``clk`` sinks at SS             At most 75 ps, aim 50 ps    At most 75 ps, aim 50 ps, with the insertion delay
                                                                         beside it
   ========================================  ==========================  ====================================================

Release 3.1
-----------

Release 3.1 is a low-power stepping of release 3.0 (:doc:`specification`,
section Low-power stepping). It has the function, speed grade, outline,
pins, pin order and bump points of release 3.0, and its LEF abstract equals
that of release 3.0 below its header line, so your chip floorplan takes
release 3.1 in place of release 3.0 unchanged. Releases 1.0 to 3.0 stay
buildable and signed off beside it. Release 3.1 is commit b4ac2f9, and it
takes the place of releases 2.1 and 3.0 as the release for new
integration.

Each SRAM is clocked through a gate of its own inside the macro, and every
cell and wire is laid out again, so the timing views, the netlist and the
SPEF of release 3.1 are its own. Its constraints are release 3.0's
(``constraints/aqe_rev3_func.sdc`` and ``constraints/aqe_shift.sdc``), and
``make lp-handoff`` copies them into the hand-off. Time the macro with the
views of release 3.1, and budget its power at release 3.1's workload figure,
which the document Releases (Release 3.1) gives beside release 3.0's.

===========  ===================  ======================  ==============  ==================================
Release      Target               Built into              Committed in    Built from
===========  ===================  ======================  ==============  ==================================
3.1          ``make lp-handoff``  ``build/lp/handoff/``   ``views/lp/``   The routed layout of release 3.1
===========  ===================  ======================  ==============  ==================================

``make lp-views`` copies the LEF and the SS, TT and FF Liberty views into
``views/lp/``. Sign-off compares them with their rebuild in ``aqe_lp``.
Deliver them only from the layout that passed that sign-off: the SHA-256 of
``build/lp/handoff/aqe.gds`` must equal the digest of ``6_final.gds`` among
the inputs of ``build/signoff/aqe_lp/report.json``.

Software sees no change. ``ID`` still reads ``0x4151_4502``, and no
register of ``aqe`` shows the stepping. The power figure of release 3.1
rests on the SRAM views' clock-pin energy, which has no condition on the
chip enable. If your memories cost less on an unselected cycle than these
views say, the gates save less, and the SRAMs' assumed powers for the drop
analysis stay as the limits give them in either case.

The targets of release 3.0 stand for release 3.1, with one more: the
workload's power at TT must be at most 88.0 mW, with an aim of 84 mW,
against 117 mW for release 3.0.

Release 4.0
-----------

Release 4.0 is release 3.1 on a smaller L, for a chip floorplan that takes
about 4,200 um² back from each instance while the lookahead motion-search
block keeps its slot (:doc:`specification`, section Smaller outline). It has
the function, speed grade, ports, port order on each edge, SRAMs and power
targets of release 3.1. Releases 1.0 to 3.1 stay buildable and signed off
beside it, and release 3.1 stays the release for chips that keep the
present floorplan.

.. table:: Outline of release 4.0, in its own frame

   =====================  ==================================================================
   Item                   Extent
   =====================  ==================================================================
   Die                    (0, 0), (231.66, 0), (231.66, 104.76), (113.4, 104.76),
                          (113.4, 223.02), (0, 223.02)
   Bounding box           231.66 x 223.02, 51,664.8 um², of which the L covers 37,679.4 um²
   Core                   The same L, 2.16 um inside the die edge
   Notch                  x 113.4 to 231.66 and y 104.76 to 223.02, 118.26 um square
   =====================  ==================================================================

Place the notch and the L's northeast corner where release 3.1 has them.
The west edge then moves 4.86 um east and the south edge 13.5 um north, and
a point at (x, y) in release 4.0's frame lies at (x + 4.86, y + 13.5) in
release 3.1's. Every pin keeps its edge, its layer and its place in the
order along the edge, so your wiring to the block keeps its order, and no
pin lies on a notch edge. ``make rev4-lef-ports`` holds the abstract to
release 3.1's ports, edges, layers and order. Neighbouring pixel pins stand
0.144 or 0.192 um apart.

.. table:: Pin centres of release 4.0, in its own frame, in um

   ===================================  =====  ==================
   Pins                                 Edge   Along the edge
   ===================================  =====  ==================
   Handshakes                           West   y 171.804 to 172.812
   Pixel 0                              West   y 173.004 to 175.788
   Pixel ``k``, 1 to 14                 West   about 2.97 um a pixel
   Pixel 15                             West   y 217.548 to 220.380
   ``clk``, ``rst_n``                   South  x 94.764, 95.340
   Offset stream                        South  x 96.540 to 116.892
   Ring                                 South  x 118.044 to 129.420
   Scan                                 South  x 130.620 to 149.772
   ===================================  =====  ==================

``clk`` lands 0.03 um from the x of the L's centroid (94.79 um). Your chip's
bumps stay where they are, so in release 4.0's frame the bump centres move
4.86 um west and 13.5 um south: VDD at (20.14 + 50i, 11.5 + 50j) um and VSS
at (45.14 + 50i, 36.5 + 50j) um. The block takes its supply from the 16 VDD
and 12 VSS bumps that lie wholly over its core, as release 3.1 does, at the
crossings of its own M9 straps under each bump (64 and 48 feed points,
``signoff/aqe_rev4.power.toml``). The 3% drop limit holds for that pattern.

===========  =====================  ========================  ===============  ==================================
Release      Target                 Built into                Committed in     Built from
===========  =====================  ========================  ===============  ==================================
4.0          ``make rev4-handoff``  ``build/rev4/handoff/``   ``views/rev4/``  The routed layout of release 4.0
===========  =====================  ========================  ===============  ==================================

The LEF, Liberty, netlist and SPEF of release 4.0 are its own, and its
constraints are release 3.0's (``constraints/aqe_rev3_func.sdc`` and
``constraints/aqe_shift.sdc``). ``make rev4-views`` copies the LEF and the
SS, TT and FF Liberty views into ``views/rev4/``, and sign-off compares
them with their rebuild in ``aqe_rev4``. Deliver them only from the layout
that passed that sign-off: the SHA-256 of ``build/rev4/handoff/aqe.gds``
must equal the digest of ``6_final.gds`` among the inputs of
``build/signoff/aqe_rev4/report.json``. Time the macro with these views and
budget its power at release 4.0's workload figure, which the document
Releases (Release 4.0) gives beside release 3.1's.

Software sees no change. ``ID`` still reads ``0x4151_4502``, and no
register of ``aqe`` shows the outline. The targets of release 3.1 stand for
release 4.0, with two more: the L must be at most 37,760 um² with the notch
at least 118.26 um square (``make rev4-outline``), and the bounding box at
most 51,746 um².

Releases 3.2 and 4.1
--------------------

Releases 3.2 and 4.1 take the places of releases 3.1 and 4.0 unchanged:
the same outlines, pins, pin order on each edge, bumps and feed points,
and LEFs equal to those of 3.0 (3.2) and held to 3.1's ports and order
(4.1). Only the pixel ports behave differently, as the specification
(Frames) and the interface (Disagreeing ports) give: after one lost, added
or wrongly flagged beat on one port the ports are in step again within two
frames, where releases 1.0 to 4.0 stay a frame apart until a core reset.
Take 3.2 or 4.1 in place of 3.1 or 4.0. Nothing in software changes, and
``ID`` still reads ``0x4151_4502``.

===========  ======================  =========================  ================  ==================================
Release      Target                  Built into                 Committed in      Built from
===========  ======================  =========================  ================  ==================================
3.2          ``make lp2-handoff``    ``build/lp2/handoff/``     ``views/lp2/``    The routed layout of release 3.2
4.1          ``make rev41-handoff``  ``build/rev41/handoff/``   ``views/rev41/``  The routed layout of release 4.1
===========  ======================  =========================  ================  ==================================

Deliver the views only from the layout that passed its sign-off
(``aqe_lp2`` or ``aqe_rev41``), as for release 4.0, and budget power at
the release's workload figure in the README (Targets and results). The
targets of releases 3.1 and 4.0 stand for 3.2 and 4.1.
