Release 1.1
===========

Release 1.1 of ``aqe`` is commit fc6fff8. It rounds each block's offset
half away from zero, and its layout is the routed layout of release 1.0
with the ECO of ``doc/eco.rst`` applied (run ``runs/eco1-1.rst``). The
commit was cloned afresh beside the locked files, ``build/`` was pointed at
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt both
releases from the RTL to the GDS: release 1.0 through its flow, then
release 1.1 from the patched copy, its synthesis, the netlist comparison
and the ECO stages on the routed 1.0 database. It built both sets of
hand-off views, proved both routed netlists equal to their RTL, signed off
``signoff/aqe.toml`` and ``signoff/aqe_eco1.toml`` and ran the project's
checks on both layouts. The sign-off command then ran again on each
configuration with the release bars (``--release``).

Both runs of ``aqe_eco1`` passed the frozen check against the routed 1.0
database, with only ``u_readout.off_steps`` and the 103 removed gates under
``except``, and the locked RTL and testbench of release 1.0 are unchanged
(``lock``). The ``--record`` run wrote the 15 figures of ``aqe_eco1`` into
``runs/signoff.csv``, which is committed with this record. The figures of
``aqe`` were written again and equal the committed ones. Another clone of
the same commit, built the same way in a folder where the locked files
were out of reach, gave the same figures, verdicts and views (lock then
read as not applicable), so the ECO repeats exactly from a clean checkout.

Closing lines of ``make signoff``::

    PASS  lock         3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock_report: PASS
    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 103 changes
            note: logic: frozen.except allows 15 changes
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40414
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7339.3 wire_length_um=3.8716e+05
      power_mw=107.74 period_ns=0.709 setup_slack_ns=0.029268 hold_slack_ns=0.008736
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.773
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks

The project's own checks passed on both layouts: the scan shift through
all 16 chains, the four-state reset check (the patched RTL and the ECO's
final netlist for release 1.1), the SLVT share (7.03% and 7.08%), the slice
displacement (0.00 rows over 3,045 bits), the floorplan check, the clock
report, the route overflow check of both global routes, the router DRC
check of the ECO, the frozen list's match with the gates that the ECO
removed, the views' ports and the equivalence of both routed netlists with
their RTL.

Closing lines of the release runs, on the same build with the recorded
figures::

    signoff run signoff/aqe_eco1.toml --release
    PASS  lock         2 of 2 items passed
    PASS  frozen       8 of 8 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aqe_eco1: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/aqe.toml --release
    SIGNOFF PASS aqe: 30 passed; not applicable: frozen, antenna, levels, faults

The views that integration receives for release 1.1 are the ones that
``make eco1-handoff`` builds from its layout into ``build/eco1/handoff/``:
the merged GDS, the LEF abstract, the SS, TT and FF timing views (committed
in ``views/eco1/`` and equal to the rebuilt ones), the final netlist with
scan, one SPEF for each corner and the SDC of each mode. Release 1.0's
views in ``views/`` were rebuilt equal as well.

What stays open is listed in the document Releases (Limits of releases 1.0
to 3.0) and in the README (Known limits). For release
1.1 it adds that sign-off's draw of mutants has none in the new rounding
logic (the bench caught 18 made by hand, ``runs/bench-eco1.rst``) and that
the ECO's reroute fallback for a pin without access has not met a real
stop of the router.
