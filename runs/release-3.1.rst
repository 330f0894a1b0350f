Release 3.1
===========

Release 3.1 of ``aqe`` is the low-power stepping of release 3.0: release
2.1's RTL with the patch of ``eco/lp/``, in which each SRAM is clocked
through a gate of its own and the pixel port's prepared set is gated,
synthesized for 666 ps and laid out again by ``flow/lp.mk`` inside release
3.0's outline, with its pins, pin order, bumps and LEF (``runs/lp-1.rst``).
Its layout and views are those of commit 11957f5, and later commits change
only the build of an empty folder, the sign-off target and the records.
The whole ``make signoff`` of the six releases from a fresh clone has not
passed yet, as the runs below show, so release 3.1 is not released.

Sign-off of the release 3.1 layout
----------------------------------

In the working checkout, ``make lp-final`` rebuilt the layout from the
committed settings equal to trial 4's (final DEF and GDS digests), ``make
lp-views`` rebuilt views equal to the committed ones, and ``signoff run
signoff/aqe_lp.toml --record`` passed and wrote the 16 figures of
``aqe_lp`` into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40563
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7591.5 wire_length_um=3.8701e+05
      power_mw=77.817 period_ns=0.666 setup_slack_ns=0.014888 hold_slack_ns=0.0087 ...
    SIGNOFF PASS aqe_lp: 30 passed; not applicable: antenna, levels, faults, record

``make lp-checks`` then passed its 16 checks on that layout and sign-off
run, the narrowed route's edge passing as listed in ``tb/pending``::

    vt_share: 1455 spare and tie cells; without them SLVT 1953 of 51548 cells, 3.79%
    slice_report: PASS
    clk        slow       all           6623      205.4      274.2      68.8
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1422 hold cells of 53013 instances, limit 2421
    route_overflow: overflow listed as route_overflow in tb/pending
    lp-lef-same: PASS, the release 3.1 LEF equals release 3.0's below the header line
    power_table: PASS
    lp-gate-check: PASS, 2 wrong enables caught by the assertion
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    lp-checks: PASS, 16 checks

The release run in the working checkout, ``signoff run
signoff/aqe_lp.toml --release`` (its own output folder), passed with
nothing open, and ``signoff lock`` passed::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_lp: 31 passed; not applicable: antenna, levels, faults
    LOCK PASS

The fresh clone
---------------

Commit 11957f5 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` started. It
rebuilt releases 1.0 to 3.0 (releases 1.0, 2.0 and 2.1 equal to their
digests) and stopped after 22 minutes, before release 3.1's floorplan: no
rule made ``build/lp/synth/aqe.v``, which the working checkout and CI had
always built before the layout. Commit 82f0e49 adds the rule. The clone was
moved to 82f0e49 and ``make signoff`` run again in it, with the folders of
the first run in place. It built release 3.1's synthesis, layout, views and
equivalence proof, and release 3.0's layout equal to its digests, and it
was stopped when its first sign-off began, to run the sign-offs three at a
time (commit 90975c5, ``SIGNOFF_JOBS``). The clone was moved to 90975c5 and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` run there. Its
layouts, views and proofs were up to date, and three sign-offs started
beside the release run of ``aqe_lp`` and ``make lp-checks`` in the working
checkout. The machine's 47 GB of memory ran out, and the sign-offs of
``aqe_eco1`` and ``aqe_rev2`` were killed; no sign-off of that run
finished.

What the clone showed: release 3.1's final DEF and GDS equal those of the
working checkout, its built Liberty views equal the committed ones, its
routed netlist is equivalent to the release 3.1 RTL (the equivalence
checker's verdict EQUIVALENT), and the layouts of releases 1.0, 2.0, 2.1
and 3.0 equal their committed digests. Not run in it: the six sign-offs
and the project's checks.

CI
--

A CI dry run of commit 4021c91 (the release 3.1 layout and checks with the
first documents) in a clean clone with an empty HOME passed 54 steps in 23
minutes 9 seconds: 32 in the lane of releases 1.0 to 2.1 (23 minutes) and
22 in the lane of releases 3.0 and 3.1 (13 minutes 30 seconds), side by
side under one ``make -j2``. Release 3.1's eleven steps took 6 minutes 28
seconds (sign-off of sources and bench 91 s, the wrong-enable runs 2 s,
synthesis 18 s, layout through detailed route 209 s, equivalence 44 s, the
rest 24 s). Its routed slack on the router's estimate read -2.2 ps and its
narrowed route one edge over, both passed as listed in ``tb/pending``.
Commits after 4021c91 add the rule for release 3.1's netlist, which CI's
order of steps never needed, the sign-off target's jobs and records.

Still to run
------------

* ``make signoff`` from a fresh clone with an empty ``build/``, one
  sign-off at a time, for all six configurations (about two hours on this
  machine when nothing else runs).
