Release 2.0
===========

Release 2.0 of ``aqe`` is commit 34a01c9. It has the function of release
1.1 on a new layout: spare-cell clusters for later changes in the metal
layers, chains ordered by clock leaf, delay cells for hold and 1,708 hold
cells, built by ``flow/rev2.mk`` (trial t27 of ``runs/rev2-1.rst``). The
commit was cloned afresh beside the locked files, ``build/`` was pointed at
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt all
three releases from the RTL to the GDS: release 1.0 through its flow
(checked against its committed layout digests), release 1.1 by its ECO on
the routed 1.0 database, and release 2.0 through its own flow from the
release 1.1 netlist. It built the hand-off views of each, proved each routed
netlist equal to its RTL, signed off ``signoff/aqe.toml``,
``signoff/aqe_eco1.toml`` and ``signoff/aqe_rev2.toml`` and ran the
project's checks on each layout. It took 60 minutes. The sign-off command
then ran again on ``aqe_rev2`` with the release bars (``--release``).

The ``--record`` run wrote the 15 figures of ``aqe_rev2`` into
``runs/signoff.csv`` for the first time, and wrote those of ``aqe`` and
``aqe_eco1`` again, equal to the committed ones. The recorded figures of
``aqe_rev2`` equal those of the sign-off run made before the release on the
layout built in the working checkout (setup 38.338 ps, hold 7.053 ps,
power 106.472 mW), so the layout repeats exactly from a clean checkout.

Closing lines of ``make signoff``::

    layout_digest: PASS, the layout equals the committed one
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock_report: PASS
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40414
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7199.5 wire_length_um=3.8711e+05
      power_mw=106.47 period_ns=0.709 setup_slack_ns=0.038338 hold_slack_ns=0.007053
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.773
    SIGNOFF PASS aqe_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    vt_share: SLVT 6.94% of cells, limit 25.00%
    clk        slow       all           6611      256.1      329.4      73.3
    Pending: clock-report:slew:u_line_buffer.lb3.u_macro/clk has 74.4 ps at scene typical, over 60.0 ps, and is listed as pending
    clock_report: OPEN
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1708 hold cells of 49639 instances, limit 2421
    rev2-checks: PASS, 11 checks

The project's checks on release 2.0 (``make rev2-checks``): the scan shift
through all 16 chains with release 2.0's scan rule, the four-state reset
check of the release 1.1 RTL and of the routed netlist, the SLVT share
(6.94% with the spare and tie cells, 7.14% without them, against 25%), the
slice displacement, the floorplan check, the clock report, the spare report
(97 clusters, 1,358 spares and 97 ties, every functional cell within
12.92 um of a cluster), the scan rule (619 changes of clock leaf), the
hold-cell count (1,708 against 2,421) and the views' ports. The clock
report passed on skew (73.3 ps at SS against 75) and found one clock pin
over the slew target, the one listed in ``tb/pending``; it reports that as
OPEN. The route stage found no global-route overflow. Release 1.0's and
1.1's checks passed as in their own releases.

The CI dry run of the same commit, in a clean clone with an empty HOME,
passed its 25 steps in 19 minutes 52 seconds, among them release 2.0
through detailed route, its route margin with every layer 5 points
narrower, its slack against ``tb/pending`` and the equivalence of its routed
netlist with the release 1.1 RTL.

Closing lines of the release run, on the same build with the recorded
figures (13 minutes)::

    signoff run signoff/aqe_rev2.toml --release
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40414
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7199.5 wire_length_um=3.8711e+05
      power_mw=106.47 period_ns=0.709 setup_slack_ns=0.038338 hold_slack_ns=0.007053
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.773
    SIGNOFF PASS aqe_rev2: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off's own items of note in that run: IR drop 2.72% (VDD) and 2.74%
(VSS) against 3%, coverage 96.5%, mutants 93.3% (28 of 30) and 90% (18 of
20), power 106.5 mW in the workload at TT with the spares in (SRAM figures
are estimates, as for the earlier releases).

The views that integration receives for release 2.0 are the ones that
``make rev2-handoff`` builds from its layout into ``build/rev2/handoff/``:
the merged GDS, the LEF abstract (the same pins and outline as release
1.0's), the SS, TT and FF timing views (each corner written in a session of
its own; committed in ``views/rev2/`` and equal to the rebuilt ones), the
final netlist with scan and spares, one SPEF for each corner and the SDC of
each mode.

What stays open for release 2.0:

* The clock pin of ``u_line_buffer.lb3``: 74.4 ps of slew at TT against the
  plan's 60 ps, since the SRAM's clock pin lies 59 um from the nearest
  clock leaf. Three attempts missed (``runs/rev2-1.rst``, t29 to t33), and
  it stands in ``tb/pending``. Sign-off's own clock-pin slew check, which
  judges register clock pins, passed at 26.7 ps.
* The skew over all ``clk`` sinks is 73.3 ps at SS, under the 75 ps limit
  but over the 50 ps aim; the derate between early and late arrivals takes
  about 43 ps of it.
* The limits of release 1.1 apply, as the document Releases (Limits of
  releases 1.0 to 3.0) and the README (Known limits) give them.
