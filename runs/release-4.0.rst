Release 4.0
===========

Release 4.0 of ``aqe`` is release 3.1 on a smaller L: release 3.1's
netlist laid out again by ``flow/rev4.mk`` on an L of 37,679.4 um² with a
west leg of 113.4 um, a south leg of 104.76 um and the lookahead block's
notch of 118.26 um, keeping release 3.1's ports and their order on each
edge (``runs/rev4-1.rst``). Release 4.0 is commit c635c28, at which its
layout, views and record row were built and signed off in the working
checkout. The whole ``make signoff`` of the seven releases from a fresh
clone of c635c28 passed, and the release run of ``aqe_rev4`` passed at
that commit, as the sections below give.

Sign-off of the release 4.0 layout
----------------------------------

In the working checkout, ``make rev4-final`` built the layout from the
committed settings, ``make rev4-views`` wrote the committed views, and
``signoff run signoff/aqe_rev4.toml --record`` passed and wrote the 16
figures of ``aqe_rev4`` into ``runs/signoff.csv``::

    PASS  frozen       2 of 2 items passed
    PASS  goals        7 of 7 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40563
      die_area_um2=51665 core_area_um2=49719 cell_area_um2=7219.8 wire_length_um=3.9144e+05
      power_mw=77.141 period_ns=0.666 setup_slack_ns=0.01 hold_slack_ns=0.01039 ...
    SIGNOFF PASS aqe_rev4: 30 passed; not applicable: antenna, levels, faults, record

``make rev4-checks`` passed its 18 checks on that layout and sign-off run,
the narrowed route's edges passing as listed in ``tb/pending``::

    vt_share: 1200 spare and tie cells; without them SLVT 3123 of 48809 cells, 6.40%
    clk        slow       all           6623      219.4      289.3      69.9
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1532 hold cells of 50019 instances, limit 2421
    route_overflow: overflow listed as route_overflow in tb/pending
    lef_pin_order: PASS, 418 signal pins
    outline_check: notch 118.260 x 118.260 um, legs 113.400 um west and 104.760 um south
    clock_levels: PASS, 9 levels as planned
    power_table: PASS
    lp-gate-check: PASS, 2 wrong enables caught by the assertion
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    rev4-checks: PASS, 18 checks

The release run in the working checkout at c635c28, ``signoff run
signoff/aqe_rev4.toml --release`` (its own output folder), passed with
nothing open, and ``signoff lock`` passed::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_rev4: 31 passed; not applicable: antenna, levels, faults
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

CI
--

A dry run of f81f69f, whose files differ from c635c28 only in the runs
table and sign-off's record rows, in a clean clone with an empty ``HOME``
(``.ci/run``) passed 66 of 66 steps in 27 minutes 58 seconds, while a
sign-off of ``aqe_rev4`` ran beside it. The lane of releases 1.0 to 2.1
summed 1,675 s and that of releases 3.0, 3.1 and 4.0 1,535 s, of which
release 4.0's eleven steps took 427 s and its layout through detailed
route 254 s. CI therefore keeps the layout steps of releases 1.0 and 1.1.

The whole run at c635c28
------------------------

Commit c635c28 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` ran there with
one sign-off at a time. It took 171 minutes (10,272 s), and the memory in
use peaked at 31.4 GB while the release run of the working checkout ran
beside it for 40 minutes. It rebuilt all seven releases, and the layouts
of releases 1.0, 2.0, 2.1, 3.0 and 3.1 came out equal to their committed
digests (six ``layout_digest: PASS`` lines). Release 4.0's final DEF and
GDS equal those of the working checkout, and its LEF and Liberty views the
committed ones. After ``--record``, ``runs/signoff.csv`` in the clone was
unchanged::

    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    SIGNOFF PASS aqe_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    rev2-checks: PASS, 11 checks
    SIGNOFF PASS aqe_eco2: 30 passed; not applicable: antenna, levels, faults, record
    eco2-checks: PASS, 12 checks
    SIGNOFF PASS aqe_rev3: 30 passed; not applicable: antenna, levels, faults, record
    rev3-checks: PASS, 13 checks
    SIGNOFF PASS aqe_lp: 30 passed; not applicable: antenna, levels, faults, record
    lp-checks: PASS, 16 checks
    SIGNOFF PASS aqe_rev4: 30 passed; not applicable: antenna, levels, faults, record
    rev4-checks: PASS, 18 checks

The clone's own release run of ``aqe_rev4`` was stopped unfinished when
the whole run ended, since the release run at the same commit had passed
in the working checkout.
