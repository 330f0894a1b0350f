Release 3.0
===========

Release 3.0 of ``aqe`` is commit 9047372. It is the 1.5 GHz speed grade of
release 2.1: release 2.1's RTL synthesized for 666 ps and laid out again by
``flow/rev3.mk`` inside release 2.1's outline, with its pins, pin order,
bumps and LEF (``runs/rev3-1.rst``). Releases 1.0 to 2.1 are rebuilt and
signed off beside it.

How it was run
--------------

Commit 10039d9 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt all
five releases from the RTL to the GDS (releases 1.0, 2.0 and 2.1 checked
against their committed layout digests), built the hand-off views of each,
proved each routed netlist equal to its RTL, signed off each configuration
and ran the project's checks on each layout. It took 97 minutes. Releases
1.0 to 2.1 passed. Release 3.0 failed one check, ``equiv``: sign-off left
33 of 7,003 registers' next states undecided when it compared the final
netlist with ``build/rev3/synth/aqe.v``.

The cause was in the build, not in the layout. ``make rev3-equiv-final``
called the equivalence recipe without release 3.0's constraints file, so
the synthesis stamp changed and the recipe synthesized ``build/rev3/synth``
again at 709 ps (39,805 cells) after the layout had been built from the
666 ps netlist (41,041 cells). Sign-off then compared the routed netlist
with a netlist of another structure. In the working checkout the same
target had run before the last synthesis, so its netlist stayed right and
sign-off passed there. Commit 9047372 passes the release's synthesis
settings to every make that reaches that folder (``REV3_SYNTH_ARGS``) and
changes nothing else.

The same clone was then moved to 9047372. ``make rev3-synth`` synthesized
the 666 ps netlist again, equal byte for byte to the one that the layout
was built from, the layout's stages stayed up to date (their digests hold
the netlist's content), and ``make rev3-equiv-final`` ran without
synthesizing again. ``signoff run signoff/aqe_rev3.toml --record`` and
``make rev3-checks`` then ran there, and the release run
(``--release``) after them. The whole ``make signoff`` from a fresh clone
of 9047372 ran later, as the next section gives.

Every layout of the run equals the one signed off in the working checkout:
release 3.0's final DEF and routed netlist are equal byte for byte to those
of ``runs/rev3-1.rst``.

Closing lines of the sign-off of ``aqe_rev3`` with ``--record`` and of
``make rev3-checks`` at 9047372, in that clone::

    PASS  equiv        6 of 6 items passed, 357 s
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=41041
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7324 wire_length_um=3.8822e+05
      power_mw=109.24 period_ns=0.666 setup_slack_ns=0.028082 hold_slack_ns=0.008146
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.665
      pixels_per_ns=24.024
    SIGNOFF PASS aqe_rev3: 30 passed; not applicable: antenna, levels, faults, record
    vt_share: SLVT 9.12% of cells, limit 25.00%
    clk        slow       all           6611      230.9      285.5      54.6
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1623 hold cells of 50660 instances, limit 2421
    route_overflow: PASS
    rev3-lef-same: PASS, the release 3.0 LEF equals release 2.1's below the header line
    rev3-checks: PASS, 13 checks

The ``--record`` run wrote the 16 figures of ``aqe_rev3`` into
``runs/signoff.csv``. They equal those of the sign-off of the same layout
in the working checkout (``runs/rev3-1.rst``): setup 28.082 ps, hold
8.146 ps, power 109.245 mW.

Closing lines of the release run of ``aqe_rev3`` (18 minutes) and of the
lock comparison::

    signoff run signoff/aqe_rev3.toml --release
    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_rev3: 31 passed; not applicable: antenna, levels, faults
    signoff lock
    pass files: 0 of 31 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The project's checks on release 3.0 (``make rev3-checks``): the four-state
reset check of the RTL and of the routed netlist, the scan shift through
all 16 chains with release 2.0's scan rule, the SLVT share (9.12% with the
spare and tie cells, 9.39% without), the slice displacement (0.00 rows),
the floorplan check, the clock report with no pending list (skew 54.6 ps
at SS, insertion 230.9 to 285.5 ps, no clock pin over 60 ps at TT, the SRAM
pins 20.2 to 31.9 ps), the spare report (97 clusters, worst reach 12.96
um), the scan rule, the hold-cell count (1,623 of at most 2,421), the
route margin (no overflow with 5 points less capacity), the views' ports
and the LEF against release 2.1's.

Closing lines of ``make signoff`` on commit 10039d9::

    layout_digest: PASS, the layout equals the committed one
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock_report: PASS
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    SIGNOFF PASS aqe_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    rev2-checks: PASS, 11 checks
    SIGNOFF PASS aqe_eco2: 30 passed; not applicable: antenna, levels, faults, record
    eco2-checks: PASS, 12 checks
    figures: ... synth_cells=39805 ... power_mw=109.24 period_ns=0.666
      setup_slack_ns=0.028082 hold_slack_ns=0.008146 ... pixels_per_ns=24.024
    ERROR equiv        5 of 6 items passed, 1168 s
    SIGNOFF FAIL aqe_rev3 (not signed off): 29 passed; failed: equiv; not applicable: antenna, levels, faults, record

The clone stood beside the locked files, so ``lock`` passed in every
configuration. The records of releases 1.0 to 2.1 in ``runs/signoff.csv``
were written again equal to the committed ones.

CI
--

A CI dry run of commit eb67ae6 (the release's code before the fix and the
last records) in a clean clone with an empty HOME passed 42 steps in 15
minutes 20 seconds: 32 in the lane of releases 1.0 to 2.1 (15 minutes) and
10 in release 3.0's lane (5 minutes 30 seconds), side by side under one
``make -j2``. Release 2.1's layout digests are among them. A second dry run, of the release commit 9047372, passed
the same 42 steps in 32 minutes 22 seconds; it ran beside the sign-off and
checks of ``aqe_rev3`` in the release clone, which shared the cores, and
its release 3.0 lane took 11 minutes 19 seconds and the other lane 32
minutes.

The whole run at 9047372
------------------------

Commit 9047372 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt all
five releases and signed off each. It took 161 minutes 53 seconds, beside
release 3.1's trials on the same cores. Every configuration passed, every
check passed, and the layouts of releases 1.0, 2.0 and 2.1 equalled their
digests. Release 3.0's final DEF and GDS equalled those of the working
checkout, whose digests are now committed in
``signoff/aqe_rev3.layout.digests``, and the 16 recorded figures of each
configuration equalled the committed rows of ``runs/signoff.csv``.
Closing lines::

    layout_digest: PASS, the layout equals the committed one
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    SIGNOFF PASS aqe_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    rev2-checks: PASS, 11 checks
    SIGNOFF PASS aqe_eco2: 30 passed; not applicable: antenna, levels, faults, record
    eco2-checks: PASS, 12 checks
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=41041
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7324 wire_length_um=3.8822e+05
      power_mw=109.24 period_ns=0.666 setup_slack_ns=0.028082 hold_slack_ns=0.008146
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.665
      pixels_per_ns=24.024
    SIGNOFF PASS aqe_rev3: 30 passed; not applicable: antenna, levels, faults, record
    rev3-checks: PASS, 13 checks
    real    161m53.384s

``scripts/power_table.py``, which ``make lp-power-table`` runs, gave the
same table from this run's sign-off folder of ``aqe_rev3`` as from the
working checkout's, figure for figure (``runs/lp-1.rst``).
