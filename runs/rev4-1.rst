Release 4.0 run 1: the outline, the estimate's correlation and the trials that set the release 4.0 flow
=======================================================================================================

Release 4.0 lays out release 3.1's netlist (``build/lp/synth/aqe.v``,
copied into ``build/rev4/synth/``) on a smaller L with ``flow/rev4.mk``,
whose settings in ``flow/rev4/config.mk`` stand over those of release 3.1.
This record gives the first global routes of the two arrangements that the
outline was chosen between, the correlation of the flow's wire estimate with
sign-off's extraction before and after its correction, every trial that
decided something, failed ones included, and the adopted layout. The
adopted settings are those of trial J with the SRAM arrival step after
routing, and ``make rev4-final`` rebuilt them from the committed files into
``build/rev4/flow``.

How the figures were read
-------------------------

* Overflow and density by region: ``scripts/route_regions.py`` on the
  global route's congestion reports and the placed DEF. The regions are the
  inner corner (10 um round the core's inner corner), the corridor (from
  the weight map's halo to the notch, above the corner), the north band
  (above the weight map), the strip (under the line buffer), the weight
  map and the line buffer's region.
* Route margin: ``make rev4-route-margin``, the global route of the same
  placement again with every layer 5 points narrower. In the trials it ran
  on the global-route database (``REV4_MARGIN_AFTER``).
* Setup by class at SS: ``scripts/timing_classes.tcl`` on the global-route
  database with the router's estimate, then ``scripts/timing_classes.py``.
  Trials A to E read the platform's layer values, as the flow then did.
  From trial F the flow and the classes read ``flow/rev4/set_rc.tcl``
  (``CLASSES_FLOW_DIR=flow/rev4``).
* Routed figures: ``signoff run`` on a copy of ``signoff/aqe_rev4.toml``
  that names the trial's DEF, GDS and power sources, with ``--only
  timing,power,ir,parasitics,placement,routing,goals``. These are
  sign-off's own figures, not a sign-off.
* Tree depth: the tree builder's ``Max level`` in the clock-tree log, and
  ``scripts/clock_levels.tcl`` on the routed database.

Every trial ran in a folder of its own under the build disk
(``REV4_FLOW=``), with the overrides named below on make's command line.

First routes of the two arrangements
------------------------------------

Both arrangements are release 3.1's settings on the new legs, with nothing
else changed. The equal legs are 108.54 um; the wider west leg is 113.4 um
with a south leg of 104.76 um (L of 37,452.8 and 37,679.4 um²).

=====================================  ===========================  ===========================
Figure                                 Equal legs (trial A)         Wider west leg (trial B)
=====================================  ===========================  ===========================
Corridor rows                          11.9 um                      16.7 um
Strip under the line buffer            20.2 um                      16.4 um
Overflow, first global route           46 edges: corridor 26,       1 edge: inner corner
                                       weight map 16, others 4
Overflow after the route's repair      34 edges: corridor 20,       1 edge: inner corner
                                       weight map 13, north band 1
Overflow, 5 points less capacity       181 edges (211 tracks):      41 edges (43 tracks):
                                       corridor 93, weight map 53,  corridor 29, north band 11,
                                       inner corner 8, line         inner corner 1
                                       buffer 8, others 19
North band's cell density (placed)     54.3%                        53.9%
Pixel pins' span, closest pair         52.32 um, 0.144 um           48.58 um, 0.144 um
Setup at SS after the tree             -27.3 ps                     +7.8 ps
Setup at SS at global route            -35.8 ps                     +2.4 ps
=====================================  ===========================  ===========================

Setup at SS by class at global route, platform layer values:

=====================================  ==============  ==============
Class (start unit to end unit)         Trial A         Trial B
=====================================  ==============  ==============
Window unit to window unit             -37.5 ps (191)  +2.2 ps
Pixel port to statistics array         -30.2 ps (188)  +2.6 ps
Block stage to block stage             -29.8 ps (31)   +9.6 ps
Block stage to readout                 -28.5 ps (34)   +10.0 ps
Statistics array to itself             -20.4 ps (51)   +9.5 ps
Readout to readout                     -19.2 ps (25)   +15.4 ps
=====================================  ==============  ==============

In parentheses, the failing ends of the class. At equal legs the corridor
holds most of the overflow and the window unit's stages squeezed into it
miss by up to 37.5 ps. The wider west leg gives the corridor 40% more rows
for 3.8 um less of strip, whose cells move up beside the line buffer
without overflow there. Release 4.0 takes the wider west leg.

Correlation of the estimate with sign-off
-----------------------------------------

``make rc-correlation`` times the routed database of a layout twice in the
layout tool, one corner a session, once on the global-route estimate
(``estimate_parasitics -global_routing``) with a layer file and once on
sign-off's SPEF, and gives the difference by class of net. On release 3.1's
layout the estimate with the platform's values read the worst setup end at
SS (``g_wm[3]`` ``addr_in[1]``) at -2.18 ps where the extraction gives
+14.38 ps (sign-off itself +14.9).

There are two causes. Every net's capacitance is high in the estimate: the
platform's layer values read 15 to 20% more capacitance than the extraction
on every class, 48% on the other SRAMs' short inputs. And the long write
data of the weight map, one net to all four macros, lose most of their gap
to layer assignment: the global route runs their vertical trunks on M3 and
routing lays them on M7, so ``net1165`` reads 4,632 ohm and 146 ps to its
far macro in the estimate against 2,408 ohm and 64 ps extracted. Detour is
not a cause (the global route of those 34 nets is 4% longer than the
routed wire), nor the rules' resistance a micron of the routed layers.
``flow/rev4/set_rc.tcl`` corrects the first cause: M2 to M7 fitted over all
55,812 nets to the extraction. Its resistance on M2, M3 and M5 lies below
the rules' sheet values, since it prices the layer lift on average.

Release 3.1's layout, estimate minus extraction (``make rc-correlation`` and
``make rc-correlation-before``):

========================  =====  ===============  ===============  ==================
Class                     Nets   C ratio          Elmore mean      Elmore worst
                                 before, after    before, after    before, after
========================  =====  ===============  ===============  ==================
Weight map inputs         97     1.201, 1.072     +6.12, +2.22 ps  +81.8, +39.2 ps
Of which to all four      34     1.149, 1.026     +15.59, +6.48    +81.8, +39.2
Other SRAM inputs         561    1.480, 1.215     +0.23, -0.07     +8.3, -4.2
Clock nets                438    1.203, 1.056     +1.42, +0.56     +25.8, +12.9
Other signal nets         54716  1.186, 1.030     +0.11, -0.07     +34.5, +15.9
========================  =====  ===============  ===============  ==================

======================================  ==========  ========  ========
Worst end, release 3.1                  Extracted   Before    After
======================================  ==========  ========  ========
Setup at SS (``g_wm[3]/addr_in[1]``)    +14.38      -2.18     +11.02
Hold at FF (a pixel port register)      +8.31       +11.68    +3.73
Verdict (5 ps)                                      FAIL      PASS
======================================  ==========  ========  ========

The hold repair after global route adds to the constraints' 8 ps the hold
that the estimate overstates at the SRAM inputs. After the correction the
estimate overstates it at FF by up to 27.2 ps on the weight map's shared
nets (53.8 before), 13.4 ps on its other nets and 9.4 ps at the other SRAMs
(21.7 before). The weight map's uncertainty therefore comes down from 38 to
36 ps (8 + 28) in the same change, and the other SRAMs' 18 ps (8 + 10) now
covers their gap. On release 3.0's layout, which the fit did not see, the
correction takes the worst setup end from -16.2 to -4.7 ps below the
extraction. The flow's own slack report loads both corners in one session,
and there the worst hold end reads 5.4 ps below the extraction.

On release 4.0's adopted layout (before the SRAM arrival step) the same
comparison reads the worst setup end 43.8 ps below the extraction on the
platform's values and 9.3 ps below on the fitted ones, and the worst hold
end 1.6 ps above. The worst estimated ends are the window unit's squares
(``stage2_square_x_high``), 4 to 7 ps low, where the worst extracted end
(``stage7_weighted[2][16]``, +10.0 ps) reads 3.8 ps high. At the other
SRAMs the estimate overstates hold by up to 13.4 ps, more than the 10 ps
allowed for, at pins with at least 11.9 ps of extracted hold slack. Both
gaps are listed below as open.

Trials
------

From trial F on, every trial reads the fitted layer values and 36 ps of
hold uncertainty at the weight map. Overflow is the flow's own global route
after its repair, and then with 5 points less capacity.

=====  ===================================================  =========  =========  =========  ======  ================
Trial  Change against the trial named                       Overflow   5 pts      GR setup   Levels  Routed (SS / FF)
=====  ===================================================  =========  =========  =========  ======  ================
A      3.1's settings, equal legs                           34         181        -35.8      9       -
B      3.1's settings, wider west leg                       1          41         +2.4       9       -
C      B, window unit's bands by sites, statistics          3          54         -1.0       10      -
       array's last column at 0.93
D      B, west leg 114.48 um, south 103.68, cells swell     1          8          -18.2      11      -
       at 0.7 of capacity
E      B, cells swell at 0.7                                0          12         -26.0      10      -
F      B with the fitted layers, leaf clusters of 30        6          -          -17.2      9       -
       within 50 um
G      E with the fitted layers, clusters as F              0          9          +1.4       11      +8.2 / +10.1
H      F without the cluster settings                       6          -          +11.5      10      -
I      H, window unit's bands by sites                      3          -          +14.9      9       -
J      E with the fitted layers (adopted)                   0          16         +3.2       9       +10.0 / +10.4
K      J, window unit's bands by sites                      1          -          +8.4       9       -
L      J, corner's blockage 8 um below the corner           5          -          +1.7       10      -
M      J, statistics array's sub-columns six widths apart   6          -          -14.5      10      -
=====  ===================================================  =========  =========  =========  ======  ================

Setup in ps. A dash: not run, because the flow's own route overflowed and
the route stage stopped. All but A, C and D have the statistics array's
last column at 0.93 instead of 0.95; at 0.95 it ran 1.6 um past the notch.

**Corridor (C, I, K).** The route with 5 points less capacity overflowed
over the corridor where the window unit's stage 0 hands over to stage 1,
about 50 um above the corner. Bands that hold each stage's share of the
window's sites, not of its height, moved the hot spot down to the corner
and raised the overflow to 54 edges (C), and with the fitted layers they
left one to three edges at the corner in the flow's own route (I, K). Not
kept.

**Swelling at 0.7 of capacity (D, E, G, J).** At 0.8, as in release 3.1,
the flow's own route kept six or seven edges in the north band over the
statistics array once the fitted layers were in (F, H). Letting cells swell
where the placer's route estimate passes 0.7 cleared the flow's route on
every placement tried (E, G, J) and took the narrowed route from 41 to 9 to
16 edges. On the platform's layer values it cost up to 28 ps at global
route (E); on the fitted values, which read the same placements about 15 ps
better, trial J met +10.0 ps at SS on sign-off's extraction. Kept.

**Wider west leg still (D).** One more step west, to the least south leg
that still gives the pixel pins three M4 tracks (47.5 um of span), took the
narrowed route to 8 edges, but the flow's own route kept one edge in the
north band and setup fell to -18.2 ps. Not kept.

**Leaf clusters (F, G).** Clusters of at most 30 sinks within 50 um, meant
to fix the tree's depth, drew 9 levels on one placement and 11 on another,
and on the same placement (F against H) setup at global route fell from
+11.5 to -17.2 ps. Not kept; the plan of 9 levels is held by a check
instead (below).

**Route margin (C, D, E, J, L, M).** Three different attempts at the
narrowed route's overflow (bands by sites, a wider west leg, swelling at
0.7), and then a deeper corner blockage (L, 5 edges in the flow's own
route) and wider statistics sub-columns (M, 6 edges and -14.5 ps), each
kept edges or failed the flow's own route. The adopted layout keeps 16
edges with 5 points less capacity, 8 at the inner corner, 7 in the north
band and 1 in the corridor, and the flow's own route none. The item stands
in ``tb/pending`` as ``route_overflow``.

**Power recovery.** Release 3.1's recovery by sizing down changed no cell.
The tool's log shows why: run with a setup margin of 20 ps on trial J's
global-route database, whose worst end reads +0.7 ps there, its table
counts 396 ends under the margin, tries to bring them up (rows ``s``,
``bx``, ``rx``, ``fx``), takes every move back and then gives nothing away,
because it recovers only slack above the margin while ends miss it. With a
margin of 0 the same command resized 18,464 cells (10,720 down, 5,461
threshold swaps, 2,283 up), cut cell area by 1.3% and the estimate's power
at SS from 215 to 194 mW. That margin gives every path's slack away down to
the estimate's own zero, and release 4.0 meets +10 ps at SS by 0.03 ps on
the extraction, so the recovery is left out of release 4.0's flow. Release
4.0's power, 77.14 mW, is under release 3.1's 77.82 without it.

SRAM arrivals after routing
---------------------------

On trial J's layout sign-off's clock report put ``lb2``'s clock pin at
252.1 ps at SS, 2.0 ps before the earliest register (254.1 to 289.3 ps), so
``make rev4-sram-clocks`` failed. The SRAM gates' feeds are chosen before
routing, by the mean arrival at the nearest leaf's registers. The route
stage's hook (``flow/rev4/post_detail_route.tcl``) now extracts the routed
wires with the platform's rules, reads the registers' span and each SRAM's
arrival at SS, and steps the feed buffer of an SRAM within 2 ps of either
end one threshold slower or faster, which keeps its footprint and every
wire. On trial J's routed database it read the span at 251.7 to 287.6 ps
and ``lb2`` at 249.1 ps, 2.4 and 3.0 ps under sign-off's figures, and it
stepped two feeds from LVT to RVT:

========================  ==============  ==============
SRAM                      Before (ps)     After (ps)
========================  ==============  ==============
``lb2``                   249.1           261.7
``g_ca[1]``               252.9           265.0
========================  ==============  ==============

Clock tree
----------

The adopted placement draws a tree 9 levels deep: 3,812 of the 6,623
``clk`` sinks lie 8 levels below the port and 2,802 lie 9 levels below.
``make rev4-clock-levels`` holds the deepest register to the plan of 9 and
fails otherwise. It was seen to fail on trial G's layout (11 levels) and on
release 3.1's (8):

.. code-block:: text

   clock_levels: 6623 clk sinks behind 592 tree cells, the deepest 11 levels down (u_line_buffer.queue_read_slot\[0\]$_SDFF_PP0_/CLK)
   clock_levels: FAIL, the tree is 11 levels deep, the plan 9
   clock_levels: 6623 clk sinks behind 404 tree cells, the deepest 8 levels down (u_readout.scale_data\[7\]$_DFF_P_/CLK)
   clock_levels: FAIL, the tree is 8 levels deep, the plan 9

Adopted layout
--------------

``make rev4-final`` from the committed settings without the SRAM arrival
step gave a final DEF and GDS equal to trial J's (``scripts/layout_digest.py``
against digests written from trial J). ``signoff run signoff/aqe_rev4.toml``
on it passed 30 checks, with ``record`` failing only because
``runs/signoff.csv`` had no row for ``aqe_rev4`` yet, and ``make
rev4-checks`` failed only ``rev4-sram-clocks``, on ``lb2``.

With the SRAM arrival step in the route stage, ``make rev4-final`` rebuilt
the layout (the same placement, tree and routes, two feed buffers on RVT).
``signoff run signoff/aqe_rev4.toml`` on it passed 30 checks, again with
``record`` failing only for the missing row, and ``make rev4-checks``
passed all 18 checks. ``make rev4-slack-check`` read +3.8 ps of setup at SS
and +12.0 ps of hold at FF on the flow's estimate, with no pending row.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 142 s
   PASS  ir           2 of 2 items passed, 767 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40563 die_area_um2=51665
     core_area_um2=49719 cell_area_um2=7219.8 wire_length_um=3.9144e+05 power_mw=77.141 period_ns=0.666
     setup_slack_ns=0.01 hold_slack_ns=0.01039
   SIGNOFF FAIL aqe_rev4 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   rev4-checks: PASS, 18 checks

============================================  ===============================  ===============================
Figure (sign-off, ``make rev4-checks``)       Release 4.0                      Release 3.1
============================================  ===============================  ===============================
Setup at SS, ``func``                         +10.0 ps                         +14.9 ps
Hold at FF, ``func``                          +10.4 ps                         +8.70 ps
Power, workload at TT                         77.14 mW                         77.82 mW
Drop, VDD and VSS                             1.21%, 1.31%                     1.24%, 1.17%
Skew at SS, insertion                         69.9 ps, 219.4 to 289.3 ps       68.8 ps, 205.4 to 274.2 ps
SRAM arrivals late at SS                      258.2 to 273.5 ps                240.9 to 256.8 ps
Registers' late arrivals at SS                254.1 to 289.3 ps                -
Worst clock-pin slew at TT                    48.5 ps (``g_wm[0]``)            44.7 ps (``g_wm[0]``)
SLVT without spares                           6.40%                            3.79%
Hold cells                                    1,532                            1,422
Spare clusters, worst reach                   80, 12.20 um                     97, 12.85 um
============================================  ===============================  ===============================

Power by group (``make rev4-power-table``) against release 3.1's, in mW:

=========================  ===========  ===========
Group                      Release 3.1  Release 4.0
=========================  ===========  ===========
SRAM views                 10.37        10.33
Assumed SRAM powers        33.24        33.24
Clock buffers              4.78         5.53
Clock gates                0.26         0.17
Registers                  12.08        12.17
Hold cells                 0.51         0.52
Combinational              16.58        15.18
**Total**                  **77.82**    **77.14**
=========================  ===========  ===========

The shorter wires of the smaller L take 1.40 mW from the combinational
cells, and the clock tree's 547 buffers, 168 more than release 3.1's 379, add
0.75 mW.

Open
----

* The route with 5 points less capacity keeps 16 edges over capacity
  (``tb/pending``, ``route_overflow``).
* On release 4.0's own layout the fitted estimate reads the worst setup end
  9.3 ps below the extraction, outside the 5 ps that release 3.1's layout
  meets, and at the other SRAMs it overstates hold at FF by up to 13.4 ps
  against the 10 ps allowed for. Both lie on the safe side at sign-off.
* The weight map's shared write data keep up to 27 ps of the estimate's
  hold gap, from the global route's M3 trunks that routing lays on M7. Global
  routing by slack moved those trunks to M6 and M7 on release 3.1's
  database but was not tried in a layout, since it overflowed at the inner
  corner in release 3.0.
* Each trial is a single placement draw.
