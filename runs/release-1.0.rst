Release 1.0
===========

Release 1.0 of ``aqe`` is commit a47a089. It was cloned afresh, ``build/``
was pointed at an empty folder, and ``make signoff SIGNOFF_ARGS=--record``
rebuilt every stage from the RTL to the GDS, ran the project's own checks,
built the hand-off views and proved the routed netlist equal to the RTL.
The sign-off command then ran a second time with the release bars
(``signoff run signoff/aqe.toml --release``), which leave nothing open.

The release commit differs from the commit of run signoff-6 (35f33ca) only
in the documents and in the shift mode's two hold exceptions on the
synchronizers' first stages, which now name the launching clock, so that no
exception covers a path inside one clock. The layout is the same, and so
are the figures, but for the number of endpoints under an exception (544
against 549). The ``--record`` of the first run wrote that into
``runs/signoff.csv``, which the release run then compared against, and the
file is committed with this record. The project's own checks passed in the
first run: the scan shift simulation, the SLVT share, the slice
displacement, the floorplan check, the four-state reset check, the route
overflow check, the views' ports, the equivalence of the routed netlist and
the clock report. CI (``.ci/run``) on a clean clone of the same commit with
an empty ``HOME`` passed 12 steps of 12 in about 10 minutes.

Closing lines of ``make signoff``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock_report: PASS

Closing lines of the release run::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40851
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7327.8 wire_length_um=3.8625e+05
      power_mw=107.74 period_ns=0.709 setup_slack_ns=0.02929 hold_slack_ns=0.008736
      timed_endpoints=29432 exceptions=14 excepted_endpoints=544 max_delays_ns=7.773
    SIGNOFF PASS aqe: 30 passed; not applicable: frozen, antenna, levels, faults

The views that integration receives are the ones that ``make handoff``
builds from this layout: the merged GDS, the LEF abstract of the L and the
SS, TT and FF timing views (committed in ``views/``, equal to the rebuilt
ones), the final netlist with scan, one SPEF for each corner and the SDC of
each mode (``doc/integration.rst``).

What is still open is listed in the document Releases (Limits of releases
1.0 to 3.0) and in the README (Known limits): the clock
skew over all sinks (64.6 ps at SS against an aim of 50 ps), the placed
timing before repair (-55.5 ps against an aim of -35 ps), the cell count
against the plan's estimate, the flip-flops without a gated clock, the four
mutants that sign-off's proof does not settle, and the figures that rest on
the SRAMs' typical-only views.
