Release 1.1 ECO
===============

Release 1.1 of ``aqe`` is release 1.0 (commit a47a089) with the next state
of one register changed. ``u_readout.off_steps`` now takes a negative tie
one step down, so that the offset rounds ties half away from zero
(:doc:`specification`, section Readout). Release 1.1 is built as a functional ECO on the routed
layout of release 1.0, not by a new run of the flow. The outline, the pins,
the clock tree and every cell that the patch keeps stay where they are,
and only the fan-in of ``off_steps`` is replaced.

Patched sources
---------------

The RTL and the testbench of release 1.0 are frozen, and a lock compares
``rtl/`` and ``tb/`` byte for byte, so you never edit them. Every change for
release 1.1 is a patch in ``eco/eco1/``, beside the design description:

==================  ===========================================================
File                Contents
==================  ===========================================================
``rtl.patch``       The offset stage in ``readout.sv``: the tie test and the
                    step taken off a negative tie
``tb.patch``        The testbench: the scoreboard's rounding, the release 1.1
                    vectors, the tie frames of the ``arith`` run and its
                    probes moved to the +0.5 edge (``runs/bench-eco1.rst``)
``design.json``     The design description of release 1.1, which names the
                    patched copy in ``build/eco1/``
==================  ===========================================================

A patch is a unified diff that ``patch -p1`` applies, with the labels
``a/rtl/FILE`` and ``b/rtl/FILE`` (or ``a/tb/FILE`` and ``b/tb/FILE``) and no
dates. To change a file, run ``make eco1-source``, edit the file in the
copy, and make its patch again from the frozen file and the copy::

    diff -u --label a/rtl/readout.sv --label b/rtl/readout.sv \
      rtl/readout.sv build/eco1/rtl/readout.sv > eco/eco1/rtl.patch

Keep every change to one file in one patch, or the patch made again from
the copy would carry another patch's change as well.

``make eco1-source`` copies ``rtl/`` and ``tb/`` into ``build/eco1/`` and
applies every ``eco/eco1/*.patch`` in name order. It remakes the copy
whenever a source file or a patch changes, and it stops at a patch that
does not apply.

Two targets check the patched sources before any layout work:

=============================  =================================================
Target                         Does
=============================  =================================================
``make eco1-sim``              The testbench's twelve runs on the patched RTL
                               and bench
``make eco1-signoff-front``    The sign-off groups lock, design, bench, mutants
                               and coverage on ``signoff/aqe_eco1.toml``, into
                               ``build/signoff-eco1-front``
=============================  =================================================

The bench stays at twelve runs, the most that sign-off takes, so new cases
for release 1.1 join an existing run instead of adding one.

Building the ECO
----------------

The ECO starts from the routed database of release 1.0 in ``build/flow/``,
which ``make eco1-patch`` brings up to date first. Every stage of the ECO
is a make target that reruns only when the content of its inputs changes,
and asking for a stage runs the ones before it:

=========================  =====================================================
Target                     Stage
=========================  =====================================================
``make eco1-source``       The patched copy in ``build/eco1/``
``make eco1-synth``        Synthesis of the copy into ``build/eco1/synth/``
``make eco1-compare``      The registers whose next state differs between the
                           two synthesized netlists
``make eco1-cone``         The fan-in of those registers in the new netlist,
                           written as a patch for the layout
``make eco1-patch``        The patch put into the routed release 1.0 database,
                           dead gates removed, new cells placed, incremental
                           global route
``make eco1-route``        Detailed route and fill
``make eco1-final``        Final reports, extraction and GDS
=========================  =====================================================

The layout stages save their databases, logs and reports in
``build/eco1/flow/`` and never write to ``build/flow/``, so release 1.0's
layout, views and sign-off stay as they are. The route's overflow and the
slack check fail on any miss, and the router's violations pass only where
the list of open items (``tb/pending``) names them.

Synthesis
~~~~~~~~~

``make eco1-synth`` synthesizes the patched copy with the settings of
release 1.0 (the same script, corner, ``C = 4`` and register naming) into
``build/eco1/synth/aqe.v``. That netlist is the synthesized netlist of
``aqe_eco1``, so sign-off proves the final netlist of the ECO equal to it.

Comparing the netlists
~~~~~~~~~~~~~~~~~~~~~~

``make eco1-compare`` compares the netlists of release 1.0
(``build/synth/aqe.v``) and release 1.1 register by register, and its
report in ``build/eco1/flow/compare/`` names every register whose next state
differs. Only the bits of ``u_readout.off_steps`` are expected, and no
flip-flop is added. If any other register is named, the patch reaches
further than the rounding, and the ECO must not go on until you know why.
A difference is the expected outcome of this stage, so it fails only when
the comparison is undecided or does not run.

Patching the database
~~~~~~~~~~~~~~~~~~~~~

``make eco1-cone`` takes the fan-in of each changed register from the
release 1.1 netlist, back to registers, SRAMs, clock gates and input ports.
Register names match between the two netlists, but gate and net names do
not, so the new gates and nets are named afresh with the prefix ``eco1_``.
``build/eco1/flow/eco_cone.txt`` lists the registers, the fan-in's cells by
kind and its inputs.

``make eco1-patch`` adds these gates to a copy of the routed release 1.0
database, moves each changed register's data input onto its new fan-in,
and removes the gates of the old fan-in that no longer drive anything. The
new gates are placed in free sites beside the logic that they join, with
every cell of release 1.0 locked, so none of those cells moves. The nets
whose pins changed lose their wires, and an incremental global route takes
them. The stage fails on any overflow of the global route.

Routing
~~~~~~~

``make eco1-route`` routes the changed nets in detail, mends any antenna
fault on the new wires, and fills the sites that are free again. Note that
the router also moves wires of neighbouring nets and the clock trunks, so
the timing of untouched paths can change too. Where the router stops on a
pin without access, the stage destroys the wires of the nets on that pin
and routes them again. The stage fails on any violation in the router's
DRC report. ``make eco1-slack-check`` then times the routed layout and
fails on negative slack.

Final stage
~~~~~~~~~~~

``make eco1-final`` runs the final stage of the release 1.0 flow on the
routed ECO: final reports, extraction and the GDS. The final DEF, netlist
and GDS stand in ``build/eco1/flow/results/asap7/aqe/base/``, where
``signoff/aqe_eco1.toml`` reads them. ``make eco1-equiv-final`` proves the
final netlist equal to the patched RTL, and ``make eco1-picture`` draws the
new cells over the layout (``doc/images/eco1_cells.png``).

CI runs the sign-off of the patched sources and bench (``make
eco1-signoff-ci``), the ECO through ``make eco1-route``, the slack check and
the equivalence of the routed netlist. ``make signoff`` builds both
releases from a clean checkout, signs off ``aqe`` and then ``aqe_eco1``, and
ends with the project's checks on the ECO layout (``make eco1-checks``).

Sign-off
--------

Release 1.1 is signed off with its own configuration, from the project's
root::

    signoff run signoff/aqe_eco1.toml

The report goes to ``build/signoff/aqe_eco1/``. The configuration takes the
same locked limits and power sources as release 1.0, and the same modes,
crossings and scan entries. Only ``SIGNOFF PASS`` counts.

Frozen layout
~~~~~~~~~~~~~

The ``[frozen]`` table compares the ECO's final layout with the routed
DEF of release 1.0 (``build/flow/results/asap7/aqe/base/6_final.def``) and
keeps the items below.

===============  ===========================================================
Item             Held against release 1.0
===============  ===========================================================
``ports``        The ports of the top
``pins``         The pin shapes
``pin_order``    The edge and order of the pins
``outline``      The die and the core
``clock_tree``   The clock tree's cells, places and sinks
``placement``    No start cell moved or removed
``logic``        Only sizes, buffers, inverter pairs, cloned gates and swaps
                 of like pins differ, and registers keep their names
===============  ===========================================================

Two sets of names are listed under ``except``. ``u_readout.off_steps*`` is
there because its fan-in is replaced, and the gates that the ECO removes
are there because ``placement`` counts a removed cell. Everything else is
held against release 1.0, so the frozen check shows that the ECO changed no
logic outside the fan-in of ``off_steps``.

The list stands in ``signoff/aqe_eco1.frozen.toml``, which the configuration
includes. ``scripts/eco_frozen.py`` generates it from the gates that
``make eco1-patch`` removed (``eco_removed.txt`` in the ECO's results
folder), and the patch stage fails when the committed file differs. When
the removed gates change, write the file again and commit it::

    python3 scripts/eco_frozen.py --removed build/eco1/flow/results/asap7/aqe/base/eco_removed.txt \
      --register 'u_readout.off_steps*' --out signoff/aqe_eco1.frozen.toml

Goals
~~~~~

Besides the limits of release 1.0, ``aqe_eco1`` has two goals of its own:

=============================  =============================
Figure                         Bound
=============================  =============================
``cells_added``                At most 500
``setup_slack_func_SS_ns``     At least 0.0193 ns (+19.3 ps)
=============================  =============================

The setup goal lies 10 ps below the +29.3 ps of release 1.0 at SS. Hold
has no goal, and the limits alone hold its slack at or above zero at every
corner. The hold slack of release 1.0 is only +8.7 ps at FF, the router
moves neighbours and clock trunks in an ECO, and a reroute after a pin
without access moves slack by up to 7 ps, so a hold goal near release 1.0's
figure is tighter than an incremental route allows (:doc:`design_review`,
section Release 1.1 review).

Hand-off views
--------------

``make eco1-handoff`` builds the views of release 1.1 from the ECO's routed
layout into ``build/eco1/handoff/``. Its LEF and Liberty are committed under
``views/eco1/``, and the ``[[rebuilt]]`` entries of ``aqe_eco1`` compare them
with each rebuild. ``make handoff`` and ``views/`` stay with release 1.0.
:doc:`integration` (section Release 1.1) says which views to deliver.

Release 2.1
-----------

Release 2.1 is a change in the metal layers alone, made on the routed
layout of release 2.0 (commit 34a01c9). The pixel port error count stops at
65,535 and restarts when the core takes a register set, and ``ID`` reads
``0x4151_4502`` (:doc:`specification`, section Error count). No cell is
added, removed, moved or resized, and the fill stays. The new logic is
built from the spare cells that release 2.0 placed in clusters over the
core (:doc:`floorplan`, section Spare cells), and only the nets whose pins
change are routed again.

Patched sources
~~~~~~~~~~~~~~~

The patches of ``eco/eco2/`` go on top of those of ``eco/eco1/``:

==================  ===========================================================
File                Contents
==================  ===========================================================
``rtl.patch``       The error count in ``pixel_in.sv`` (held at full scale,
                    restarted by ``err_restart``), the ``cfg_fetch`` output of
                    ``cfg_sync.sv`` that drives it, their wiring in
                    ``aqe.sv``, and the ID in ``reg_file.sv``
``tb.patch``        The testbench's new cases and its reference of the count
                    and the ID
``design.json``     The design description of release 2.1, which names the
                    patched copy in ``build/eco2/``
``patch.txt``       The gate-level patch of the release 2.0 netlist, written
                    by hand, gate by gate
``spares.txt``      The spare cells that carry it and their connections,
                    generated from ``patch.txt``
==================  ===========================================================

``make eco2-source`` builds the copy in ``build/eco2/`` by applying every
patch of ``eco/eco1/`` and then of ``eco/eco2/``. ``make eco2-synth``
synthesizes it with the settings of release 2.0 into
``build/eco2/synth/aqe.v``, the reference for equivalence, and ``make
eco2-sim`` runs the twelve bench runs on it.

The gate-level patch
~~~~~~~~~~~~~~~~~~~~

No tool writes a patch onto spare cells, so ``eco/eco2/patch.txt`` holds
it by hand, in terms of the nets of the release 2.0 netlist. It was found
by tracing the fan-in of the changed registers and simulating each net of
it, and equivalence with the release 2.1 RTL proves it. It has three parts,
19 gates in all:

* The count's increment enters the bit-0 full adder of the count as two
  active-low terms and one active-high term that is never set with them.
  Eight gates form ``count[15:1]`` all ones from the incrementer's own
  group terms and the top four bits, in three levels, and an INVx2 drives
  its complement. At 65,535 all three increment terms are blocked, and at
  65,534 one term of a double increment is blocked, so the count never
  wraps (seven more gates, three of them OAI22s beside the adder).
  Forcing the sum's bits to ones instead would take about two cells a bit
  (:doc:`design_review`, M5).
* The clock gate of the shadow register set is enabled by ``fetch`` or the
  core reset, and the complement of that enable already exists as a net.
  One spare buffer drives it onto the 20 reset pins of the count's logic,
  in place of the core reset, so the restart wins over errors in its cycle
  as the reset does.
* The read data's bits 1:0 for address 0 are swapped: a spare inverter
  with its input on the tie net gives a constant one that takes the
  address-0 term out of bit 0, and a NAND2 and an inverter put it into
  bit 1.

The count's term is timing-critical, because it reaches the carry into bit
15 and the spare clusters stand 6 to 27 um from the adder. A gate line may
therefore end in ``@CELL``, which places that gate at the cluster nearest
the named cell alone (``runs/eco2-1.rst`` gives the trials).

``scripts/eco_spares.py`` maps each gate onto a free spare of its kind in
the cluster nearest the cells that it joins (the drivers of its inputs, the
pins that take its output and, from the second pass on, the spares that
read it), in file order, until the choice settles, and writes
``eco/eco2/spares.txt``: a ``spare`` line names each used spare and the nets
of its pins, a ``move`` line an input pin of a release 2.0 cell and the net
that it moves to. An input that a ``spare`` line does not name stays on its
cluster's tie net. ``make eco2-spares`` fails when the committed list
differs from the one that the script gives, and ``make eco2-spares-write``
writes it again.

Building the change
~~~~~~~~~~~~~~~~~~~

=========================  =====================================================
Target                     Stage
=========================  =====================================================
``make eco2-patch``        Checks release 2.0's final DEF and GDS against
                           ``signoff/aqe_rev2.layout.digests``, then wires the
                           listed spares and moves the listed pins in a copy
                           of the routed release 2.0 database, and lists the
                           nets whose pins changed (``eco_2_nets.txt``)
``make eco2-route``        Routes the listed nets again, globally and in
                           detail, splices their wiring into the patched DEF
                           and compares the result net by net with the
                           patched DEF and with release 2.0's final DEF
``make eco2-final``        Final reports, netlist and GDS by release 2.0's
                           last stage, and the comparison once more
=========================  =====================================================

The router moves neighbouring wires and clock trunks when it routes on a
routed database, whatever their wire type. ``flow/eco2/route_listed.tcl``
therefore reads the patched DEF into a session of its own, takes the old
wiring off the listed nets, and turns every other net into special wiring
of the same shapes, which the router treats as fixed. The clock trunks'
wider spacing would be lost that way, so each of their shapes is covered
by a blockage that carries it while the router runs. The blockages are then
removed and the wiring is checked again (``eco_route_drc.rpt``); the
router's own report counts each blockage against the wire under it, so it
is kept apart. A listed net that still breaks an antenna rule is routed
again from M3, and the session fails if one is left, if a listed net is
unrouted or if the cell count changes.

``scripts/eco_nets.py splice`` copies the listed nets' new wiring into the
patched DEF and leaves every other line as it was. ``scripts/eco_nets.py
compare`` then reads two DEFs whole and fails on any net outside the list
whose pins or wiring differ, on any change of the special nets or of the
M8, V8 and M9 shapes, and on any line that it cannot read. The stage fails
on an overflow of the global route and on a violation in the wiring check.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/aqe_eco2.toml`` takes the same locked limits, power sources,
modes, macros and crossings as release 2.0. Its ``[frozen]`` table compares
the final layout with release 2.0's routed DEF and keeps ports, pins, pin
order, outline, the clock tree, the base layers (the same cells in the same
places, fill included) and the logic, with the wires and vias of M8, V8 and
M9. ``except`` names the registers whose next state changes,
``u_pixel_in.err_count*`` and ``u_ring_node.out_data[0]`` and ``[1]``. The
logic check names no spare cell, since the spares lie inside those
registers' fan-in.

=============================  ===========================================
Figure                         Bound
=============================  ===========================================
``setup_slack_func_SS_ns``     At least 0.0283 ns, 10 ps below release 2.0
``power_mw``                   At most 106.97 mW, release 2.0's plus 0.5
``nets_rerouted``              At most 200, as sign-off counts them
=============================  ===========================================

``make eco2-checks`` runs the project's checks on release 2.1 as release
2.0's do, and the spare report reads ``eco/eco2/spares.txt``: every listed
spare must be wired as listed and every other spare tied.

``make eco2-slack-check`` times the routed layout on wires that the flow
extracts, since the database comes from the spliced DEF and holds no global
route, and fails on any negative slack. ``make
eco2-equiv-final`` proves the final netlist equal to the release 2.1 RTL,
and ``make eco2-picture`` draws the used spares over the layout
(``doc/images/eco2_spares.png``). CI signs off the release 2.1 sources and
bench, builds the change through ``make eco2-route``, checks release 2.0's
digests, the slack, the equivalence and the spare report. ``make signoff``
builds and signs off all four configurations and ends with ``make
eco2-checks``.

``make eco2-handoff`` builds the views of release 2.1 into
``build/eco2/handoff/``, and ``make eco2-views`` copies the LEF and Liberty
into ``views/eco2/``. ``make eco2-lef-same`` holds the LEF equal to release
2.0's below its header line.
