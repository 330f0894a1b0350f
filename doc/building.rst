Building and signing off
========================

The repository builds every release of ``aqe`` from its own checkout with
make, from the RTL to the GDS and the hand-off views. Each stage reruns only
when the content of its inputs changes, because a digest of its inputs is
compared before each run. This guide gives the test command that CI runs,
the whole sign-off, and the make targets of each release.

What you need
-------------

You need the sign-off command ``signoff``, which is the project's sign-off.
Only ``SIGNOFF PASS`` signs the design off. You also need the ASAP7 kit and
OpenROAD-flow-scripts as installed on the build machine, and the tools that
``tools/README.rst`` names with their versions: synthesis, the router, the
simulator and the equivalence checker. ``make tools-check`` fails at once
when one of them is missing.

Make ``build/`` a link to a folder on a large disk before the first run. A
whole sign-off of the seven releases from a fresh clone left 27 GB there,
and the machine's memory in use reached 31.4 GB during it
(``runs/release-4.0.rst``).

Test command and CI
-------------------

The test command, which CI runs from ``.ci/run`` in a clean checkout with an
empty ``HOME``, is::

    make ci

``.ci/run`` installs the system packages that the checks use, runs ``make
tools-check`` and then ``make ci``. The test command runs the model's and the
check scripts' tests, lint, sign-off of the sources, bench, coverage and
mutants, the four-state reset check, synthesis and its equivalence with the
RTL, the layout flow to the final layout (the route stage fails on
global-route overflow), the floorplan and scan check, early sign-off of the
placed layout, the routed slack (any negative slack fails), the slice
displacement, and the equivalence of the routed netlist with the RTL. For
release 1.1 it then signs off the patched sources and bench, builds the ECO
through detailed route (failing on overflow or a router violation), checks
its routed slack and proves its routed netlist equal to the patched RTL.
For release 2.0 it checks that release 1.0's layout is unchanged, builds
2.0 through detailed route, and runs its floorplan check, slack check,
route margin, equivalence with the release 1.1 RTL, scan rule, spare report
and hold-cell count. For release 2.1 it signs off the patched sources and
bench, builds the change on spare cells through detailed route (failing on
overflow, a router violation or any changed net outside the list), checks
release 2.0's layout digests, the routed slack, the equivalence of the
routed netlist with the release 2.1 RTL and the spare report against the
patch's list, and checks release 2.1's layout digests.

For release 3.0, in a second lane that runs beside the first under one
``make -j2``, it signs off the sources and bench at 666 ps, synthesizes
them, builds the layout through detailed route, and runs its floorplan
check, slack check (any negative slack fails), route margin, equivalence with
the RTL, scan rule, spare report and hold-cell count, and checks release
3.0's layout digests. Release 3.1 follows in the same lane: sign-off of its
sources and bench, the gate assertion's wrong-enable runs, synthesis, the
layout through detailed route, and the same checks as release 3.0, and
checks release 3.1's layout digests. Its slack check and route margin read
only the clause of ``tb/pending`` that names release 3.1 and the step, and
fail on a figure worse than the clause's. Release 4.0 follows: sign-off of
its sources and bench, its layout through detailed route, its floorplan
check, the routed slack on its own estimate with no pending row, the route
margin against its own clause, equivalence with the release 3.1 RTL, the
outline, the tree's depth against its plan, scan rule, spare report and
hold-cell count. Releases 3.2 and 4.1 follow in the same lane with the
steps of releases 3.1 and 4.0 and release 3.2's layout digests, after
release 3.2's bench runs with the pace runs at C = 2 and C = 1, and its
frame and pace tests on release 3.1's RTL, each of which must fail. Each lane
ends with a count of passed and failed steps, and its output is shown whole
when it ends. The table gives the latest dry runs.

.. list-table::
   :header-rows: 1

   * - Dry run in a clean clone
     - Steps
     - Time
     - Record
   * - 218a6f9, the records of the pace after a wait
     - 90 of 90
     - 28 min 1 s, the lanes summing 1,153 s and 1,681 s
     - ``runs/release-3.2.rst``
   * - cde4a71, the pace after a wait in releases 3.2 and 4.1
     - 90 of 90
     - 41 min 56 s, beside sign-offs of ``aqe_lp2`` and ``aqe_rev41``, the lanes summing 1,572 s and 2,515 s
     - ``runs/release-3.2.rst``
   * - a874da7, with release 3.2's bench and its tests on 3.1's RTL
     - 90 of 90
     - 22 min 59 s, the lanes summing 938 s and 1,375 s
     - ``runs/release-3.2.rst``
   * - 4a8d0f8, releases 3.2 and 4.1
     - 88 of 88
     - 30 min 21 s, the lanes summing 1,263 s and 1,822 s
     - ``runs/release-3.2.rst``
   * - 5e3b2e1, the hand-off documents
     - 66 of 66
     - 18 min 13 s, the lanes summing 1,092 s and 916 s
     - this guide
   * - f81f69f, release 4.0's documents
     - 66 of 66
     - 27 min 58 s, beside a sign-off of ``aqe_rev4``
     - ``runs/release-4.0.rst``
   * - 849f0b1, release 3.1's records
     - 54 of 54
     - 21 min 33 s
     - ``runs/release-3.1.rst``

Signing off
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make signoff``
     - All nine releases from a clean checkout to GDS, then the whole sign-off of each and the project's checks

``make signoff`` builds the layouts, views and equivalence proofs of the
nine releases one at a time, since several releases read the same
synthesis folders. It then runs ``signoff run`` on each configuration in
``signoff/`` and the project's checks of that release after it, one at a
time by default (``SIGNOFF_JOBS``). ``SIGNOFF_ARGS=--record`` writes each
run's figures to ``runs/signoff.csv``, so that ``git diff`` shows any figure
that moved. From a fresh clone of c635c28 with an empty ``build/`` it took
171 minutes and gave ``SIGNOFF PASS`` for the seven configurations of
releases 1.0 to 4.0 (``runs/release-4.0.rst``). The whole run of all nine
has not been timed, and each of releases 3.2 and 4.1 adds a layout of
about 8 minutes and a sign-off of about 15 (``runs/release-3.2.rst``). Three
sign-offs at a time beside another sign-off ran out of the machine's 47 GB
of memory (``runs/release-3.1.rst``).

A release run is ``signoff run signoff/NAME.toml --release`` with an output
folder of its own (``--out``), since a run empties its folder, followed by
``signoff lock``.

Make targets
------------

The tables follow the releases in the order in which they build on each
other. The layout of each release is in ``build/`` under the release's own
folder.

Release 1.0 and the base flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make sim``
     - The testbench's twelve runs in the simulator
   * - ``make synth``
     - Synthesis at the slow corner into ``build/synth/``
   * - ``make floorplan``, ``place``, ``cts``, ``route``, ``final``
     - The layout stages into ``build/flow/``
   * - ``make equiv``
     - Equivalence of a netlist (``NETLIST=``) with the RTL
   * - ``make own-checks``
     - Scan shift, SLVT share, slice displacement, floorplan check, four-state check
   * - ``make handoff``
     - GDS, LEF, Liberty, netlist, SPEF and SDC into ``build/handoff/``
   * - ``make views``
     - The same LEF and Liberty copied into ``views/``, where sign-off compares them with a rebuild

Release 1.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make eco1-source``, ``eco1-synth``, ``eco1-sim``
     - The patched copy of release 1.1 in ``build/eco1/``, its synthesis and its bench runs
   * - ``make eco1-compare``, ``eco1-cone``, ``eco1-patch``, ``eco1-route``, ``eco1-final``
     - The ECO's stages on the routed release 1.0 layout, into ``build/eco1/flow/`` (Release 1.1 ECO)
   * - ``make eco1-equiv-final``
     - Equivalence of the ECO's routed netlist with the patched RTL
   * - ``make eco1-checks``
     - On the release 1.1 layout in ``build/eco1/flow/``: scan shift, four-state check of the patched RTL and the final netlist, SLVT share, slice displacement, floorplan check, clock report on the parasitics of the release 1.1 sign-off run, and the views' ports
   * - ``make eco1-handoff``
     - The release 1.1 views, built as ``make handoff`` builds them, into ``build/eco1/handoff/``
   * - ``make eco1-views``
     - Their LEF and Liberty copied into ``views/eco1/``

Release 2.0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make rev2-final``
     - Release 2.0's layout stages into ``build/rev2/flow/`` (Floorplan and power grid, Release 2.0)
   * - ``make rev2-route-margin``
     - Global route of release 2.0 again with every layer 5 points narrower; fails on overflow
   * - ``make rev2-checks``
     - On the release 2.0 layout: scan shift, scan rule, four-state checks, SLVT share with and without the spares, slice displacement, floorplan check, clock report, spare report, hold-cell count and the views' ports
   * - ``make rev2-handoff``, ``rev2-views``
     - The release 2.0 views into ``build/rev2/handoff/``, and their LEF and Liberty into ``views/rev2/``
   * - ``make rev2-picture``
     - ``doc/images/rev2_spares.png``

Release 2.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make eco2-source``, ``eco2-synth``, ``eco2-sim``
     - The patched copy of release 2.1 in ``build/eco2/``, its synthesis and its bench runs
   * - ``make eco2-spares``, ``eco2-patch``, ``eco2-route``, ``eco2-final``
     - The spare list checked against the patch, then the change on the routed release 2.0 layout into ``build/eco2/flow/`` (Release 1.1 ECO, section Release 2.1)
   * - ``make eco2-slack-check``, ``eco2-equiv-final``, ``eco2-spare-report``
     - Slack of the routed change, its equivalence with the release 2.1 RTL, the spare report against the patch's list
   * - ``make eco2-checks``
     - On the release 2.1 layout, the checks of release 2.0 with the patch's spare list, and the LEF against release 2.0's
   * - ``make eco2-handoff``, ``eco2-views``, ``eco2-picture``
     - The release 2.1 views, their LEF and Liberty into ``views/eco2/``, and ``doc/images/eco2_spares.png``
   * - ``make eco2-layout-unchanged``
     - Release 2.1's final DEF and GDS against ``signoff/aqe_eco2.layout.digests``

Release 3.0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make rev3-source``, ``rev3-synth``, ``rev3-sim``
     - Release 3.0's copy of the 2.1 sources in ``build/rev3/``, its synthesis for 666 ps and its bench runs at 666 ps
   * - ``make rev3-final``, ``rev3-route-margin``, ``rev3-picture``
     - Release 3.0's layout stages into ``build/rev3/flow/`` (Floorplan and power grid, Release 3.0), its route with 5 points less capacity, and ``doc/images/rev3_routed.png``
   * - ``make rev3-checks``
     - On the release 3.0 layout: the checks of release 2.0, the clock report with no pending row, the route margin and the LEF against release 2.1's
   * - ``make rev3-handoff``, ``rev3-views``, ``rev3-equiv-final``
     - The release 3.0 views, their LEF and Liberty into ``views/rev3/``, and the routed netlist's equivalence with the RTL
   * - ``make rev3-layout-unchanged``
     - Release 3.0's final DEF and GDS against ``signoff/aqe_rev3.layout.digests``

Release 3.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make lp-source``, ``lp-synth``, ``lp-sim``
     - Release 3.1's copy of the 2.1 sources with ``eco/lp/rtl.patch`` in ``build/lp/``, its synthesis for 666 ps and its bench runs
   * - ``make lp-gate-check``
     - Two wrong SRAM gate enables (``tests/cases/lp_wrong_enable/``), each of whose bench runs must fail on the wrapper assertion
   * - ``make lp-final``, ``lp-route-margin``, ``lp-picture``
     - Release 3.1's layout stages into ``build/lp/flow/`` (Floorplan and power grid, Release 3.1), its route with 5 points less capacity, and ``doc/images/lp_routed.png``
   * - ``make lp-power-table``
     - Power by group and each SRAM's clock and chip-enable activity from a sign-off run (``POWER_TABLE_CONFIG=aqe_lp`` or ``aqe_rev3``)
   * - ``make lp-sram-clocks``
     - Each SRAM behind a gate of its own, its arrival at SS and slew at TT
   * - ``make lp-checks``
     - On the release 3.1 layout: the checks of release 3.0, the LEF against release 3.0's, the power table, the wrong-enable runs and the SRAM gates
   * - ``make lp-handoff``, ``lp-views``, ``lp-equiv-final``
     - The release 3.1 views, their LEF and Liberty into ``views/lp/``, and the routed netlist's equivalence with the RTL
   * - ``make lp-layout-unchanged``
     - Release 3.1's final DEF and GDS against ``signoff/aqe_lp.layout.digests``

Release 4.0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make rev4-final``, ``rev4-groute``, ``rev4-route-margin``, ``rev4-picture``
     - Release 4.0's layout stages into ``build/rev4/flow/`` (Floorplan and power grid, Release 4.0), the global route alone for trials, the route with 5 points less capacity, and ``doc/images/rev4_routed.png``
   * - ``make rev4-power-sources``
     - ``signoff/aqe_rev4.power.toml`` from release 4.0's legs and the chip's bumps
   * - ``make rev4-outline``, ``rev4-clock-levels``, ``rev4-lef-ports``
     - The routed L's area, notch and bounding box; the tree's depth against the plan of 9; the LEF's ports, edges, layers and order against release 3.1's
   * - ``make rev4-checks``
     - On the release 4.0 layout: the checks of release 3.1 with the LEF held to 3.1's pin order, the outline, the tree's depth, the power table, the wrong-enable runs and the SRAM gates
   * - ``make rev4-handoff``, ``rev4-views``, ``rev4-equiv-final``, ``rev4-slack-check``
     - The release 4.0 views, their LEF and Liberty into ``views/rev4/``, the routed netlist's equivalence with the 3.1 RTL, and the routed slack on release 4.0's own estimate

Releases 3.2 and 4.1
~~~~~~~~~~~~~~~~~~~~

Every ``lp2-`` target is the ``lp-`` target of the same name on release
3.2's folders, and every ``rev41-`` target the ``rev4-`` target on release
4.1's. Release 3.2's sources are release 3.1's with the patches of
``eco/lp2/`` on top, in ``build/lp2/``, and release 4.1 lays out release
3.2's netlist in ``build/rev41/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make lp2-source``, ``lp2-synth``, ``lp2-sim``
     - Release 3.2's sources in ``build/lp2/``, its synthesis for 666 ps and its bench runs, the pace runs at C = 2 and C = 1 included
   * - ``make lp2-before-check``
     - Release 3.2's frame-fault cases and pace runs on release 3.1's RTL, and its pace runs on release 3.2's RTL without ``eco/lp2/pace.patch``, each of which must fail
   * - ``make lp2-final``, ``lp2-route-margin``, ``lp2-picture``
     - Release 3.2's layout on release 3.1's flow into ``build/lp2/flow/``, its route with 5 points less capacity, and ``doc/images/lp2_routed.png``
   * - ``make lp2-checks``, ``lp2-handoff``, ``lp2-views``, ``lp2-equiv-final``
     - Release 3.1's checks on the release 3.2 layout, its views into ``views/lp2/``, and the routed netlist's equivalence with the RTL
   * - ``make lp2-layout-unchanged``
     - Release 3.2's final DEF and GDS against ``signoff/aqe_lp2.layout.digests``
   * - ``make rev41-final``, ``rev41-route-margin``, ``rev41-picture``
     - Release 4.1's layout on release 4.0's flow into ``build/rev41/flow/``, its route with 5 points less capacity, and ``doc/images/rev41_routed.png``
   * - ``make rev41-checks``, ``rev41-handoff``, ``rev41-views``, ``rev41-equiv-final``, ``rev41-slack-check``
     - Release 4.0's checks on the release 4.1 layout, its views into ``views/rev41/``, the routed netlist's equivalence with the release 3.2 RTL, and the routed slack

Analysis across releases
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make hold-breakdown``
     - The hold buffers of a layout by mode and corner, unit, path kind and flow step, into ``build/checks/hold/`` (``runs/hold-1.rst``)
   * - ``make hold-loss``
     - Hold slack at every endpoint after repair against the routed slack on sign-off's parasitics, by corner and mode
   * - ``make rc-correlation``, ``rc-correlation-before``
     - The router's wire estimate against sign-off's extraction by class of net, with release 4.0's layer values or the platform's (``RC_LAYOUT_ODB``, ``RC_SPEF_DIR``, ``RC_LAYERS``)
