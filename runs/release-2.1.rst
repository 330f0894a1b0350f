Release 2.1
===========

Release 2.1 of ``aqe`` is commit 916fd4b. It is release 2.0's routed
layout with a change in the metal layers alone: 19 spare cells wired in and
42 nets routed again, so that the pixel port error count stops at 65,535
and restarts when the core takes a register set, and ``ID`` reads
``0x4151_4502`` (``runs/eco2-1.rst``). The commit was cloned afresh,
``build/`` was an empty folder, and ``make signoff SIGNOFF_ARGS=--record``
rebuilt all four releases from the RTL to the GDS: release 1.0 through its
flow (checked against its committed layout digests), release 1.1 by its
ECO on the routed 1.0 database, release 2.0 through its own flow (checked
against its committed digests, by the sign-off target and again by the
release 2.1 patch stage before it starts), and release 2.1 by its patch,
route and final stages on the routed 2.0 database. It built the hand-off
views of each, proved each routed netlist equal to its RTL, signed off
``signoff/aqe.toml``, ``signoff/aqe_eco1.toml``, ``signoff/aqe_rev2.toml``
and ``signoff/aqe_eco2.toml`` and ran the project's checks on each layout.
It took 69 minutes. The sign-off command then ran on ``aqe_eco2`` with the
release bars (``--release``), on the same build from a checkout of the same
commit beside the locked files, with the recorded figures.

The clone of the ``make signoff`` run had no locked files beside it, so
``lock`` read N/A there (28, 29, 28 and 29 checks passed); the release run
and ``signoff lock`` compared the lock and passed.

The ``--record`` run wrote the 15 figures of ``aqe_eco2`` into
``runs/signoff.csv`` for the first time, and wrote those of ``aqe``,
``aqe_eco1`` and ``aqe_rev2`` again, equal to the committed ones. The
recorded figures of ``aqe_eco2`` equal those of run eco2-1 on the layout
built in the working checkout (setup 37.222 ps, hold 7.080 ps, power
106.474 mW, wire 387,398 um), so the change repeats exactly from a clean
checkout.

Closing lines of ``make signoff``::

    layout_digest: PASS, the layout equals the committed one
    SIGNOFF PASS aqe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    clock_report: PASS
    SIGNOFF PASS aqe_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    SIGNOFF PASS aqe_rev2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    rev2-checks: PASS, 11 checks
    eco_route: 42 nets listed
    eco_route: 52854 nets held as special wiring, 954 blockages for non-default spacing
    eco_route: 0 DRC violations
    eco_route: 0 listed nets break an antenna rule
    PASS  frozen       11 of 11 items passed, 192 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=39805
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7199.5 wire_length_um=3.874e+05
      power_mw=106.47 period_ns=0.709 setup_slack_ns=0.037222 hold_slack_ns=0.00708
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.773
    SIGNOFF PASS aqe_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
    vt_share: SLVT 6.94% of cells, limit 25.00%
    clk        slow       all           6611      256.2      329.4      73.2
    Pending: clock-report:slew:u_line_buffer.lb3.u_macro/clk has 74.4 ps at scene typical, over 60.0 ps, and is listed as pending
    clock_report: OPEN
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1708 hold cells of 49639 instances, limit 2421
    eco2-lef-same: PASS, the release 2.1 LEF equals release 2.0's below the header line
    eco2-checks: PASS, 12 checks

The project's checks on release 2.1 (``make eco2-checks``): the four-state
reset check of the release 2.1 RTL and of the routed netlist, the scan
shift through all 16 chains with release 2.0's scan rule, the SLVT share
(6.94% with the spare and tie cells, 7.14% without them), the slice
displacement, the floorplan check, the clock report (skew 73.2 ps at SS
against 75, and the one clock pin over the slew target that ``tb/pending``
lists, reported as OPEN), the spare report against ``eco/eco2/spares.txt``
(every listed spare wired as listed, every other spare tied), the scan
rule, the hold-cell count (1,708, none added), the views' ports and the LEF
against release 2.0's. Releases 1.0, 1.1 and 2.0 passed their checks as in
their own releases.

Closing lines of the release run of ``aqe_eco2`` (15 minutes) and of the
lock comparison::

    signoff run signoff/aqe_eco2.toml --release
    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       11 of 11 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=39805
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7199.5 wire_length_um=3.874e+05
      power_mw=106.47 period_ns=0.709 setup_slack_ns=0.037222 hold_slack_ns=0.00708
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.773
    SIGNOFF PASS aqe_eco2: 31 passed; not applicable: antenna, levels, faults
    signoff lock
    pass files: 0 of 25 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

A CI dry run of commit d4328f4, which differs from the release commit only
in documents, records, a picture target and the tools notes, passed its 31
steps in 22 minutes 12 seconds in a clean clone with an empty HOME, among
them release 2.1's sign-off of sources and bench, its change through
detailed route, release 2.0's digests, the slack check, the equivalence of
its routed netlist with the release 2.1 RTL and the spare report against
the patch's list. A second dry run, of commit 932ac6e (the release commit
with the tests of the spare mapping and these records), passed the same 31
steps in 21 minutes 15 seconds.
