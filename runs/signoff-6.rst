Sign-off 6: closure from a clean checkout
=========================================

Commit 35f33ca was cloned afresh, ``build/`` was pointed at an empty folder,
and ``make signoff SIGNOFF_ARGS=--record`` rebuilt every stage: synthesis,
the layout to GDS, the project's own checks, the hand-off views, the
equivalence of the routed netlist, the sign-off command and the clock
report. The command passed, and its figures were recorded in
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The die-area goal of the limits (at most 55,942 um2) now counts, and the
bounding box of the L measures 55,941.7 um2. The committed LEF and Liberty
views equal the ones that ``make handoff`` rebuilt from this layout.

The project's own checks on the same layout passed: the scan shift
simulation through all 16 chains, the SLVT share (7.03% of 51,050 cells),
the slice displacement (0.00 rows over 3,045 bits), the floorplan check,
the four-state reset check, the global-route overflow (none) and the clock
report::

    clock      scene      group         pins   min (ps)   max (ps) skew (ps)
    clk        typical    all           6611      181.7      230.4      48.7
    clk        slow       all           6611      241.9      306.6      64.6
    clk        fast       all           6611      147.7      189.0      41.2
    Clock-pin slew at scene 'typical': 7013 pins, 0 over 60.0 ps.
    clock_report: PASS

What changed since run signoff-5
--------------------------------

The register path's three register sets are behind clock gates (RTL change
after the freeze, ``doc/specification.rst``), the clock tree is built to the
plan of the floorplan guide (``runs/clock-1.rst``), the weight map's pin
channels, the line buffer's M6 straps, the statistics array's slices and
the scan chain ends changed to clear the global route's overflow and the
worst placed paths (``runs/route-5.rst``), the scan outputs are buffered at
their pins, and the threshold swaps after the tree aim at 25 ps.

==============================  ==================  ==================
Figure                          Run signoff-5       Run signoff-6
==============================  ==================  ==================
Setup, ``func``, SS             +33.3 ps            +29.3 ps
Setup, ``func``, TT             +128.0 ps           +115.2 ps
Setup, ``func``, FF             +169.1 ps           +162.8 ps
Hold, ``func``, SS              +17.7 ps            +25.9 ps
Hold, ``func``, TT              +12.5 ps            +15.4 ps
Hold, ``func``, FF              +8.7 ps             +8.7 ps
Setup, ``shift``, SS            +4.87 ns            +4.86 ns
Hold, ``shift``, FF             +8.7 ps             +8.7 ps
Skew over all clk sinks, SS     89.1 ps             64.6 ps
Insertion, SS                   271.5 to 360.6 ps   241.9 to 306.6 ps
Skew at port registers, SS      20.6 ps             8.5 ps
Global-route overflow           151 tracks          0
Static drop, VDD / VSS          2.68% / 2.58%       2.72% / 2.75%
SLVT share                      19.4%               7.0%
Hold buffers                    5,075               4,842
Synthesized cells               40,197              40,851
Placed cells                    48,962              51,050
Cell area                       7,060.8 um2         7,327.8 um2
Power, workload at TT           107.2 mW            107.7 mW
==============================  ==================  ==================

Setup at SS is 4.0 ps below run signoff-5. The planned tree needs far fewer
threshold swaps, and with a 25 ps margin on the whole repair after the tree
the global route overflowed again by one track, so only the swaps aim at
25 ps. The worst path is now the offset port's ``qp_tready`` input to
``u_readout.out_last``. The drop rose by 0.04 points on VDD and 0.17 on
VSS, still at the column accumulator CA1 on the south edge, whose grid is
unchanged; the cell area grew by 3.8% with the clock gates, the ICGx4 gates
of the tree and the scan-output buffers, and the cause of the rise was not
isolated further.
