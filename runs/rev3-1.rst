Release 3.0 run 1: the first trial at 666 ps and the trials that set the release 3.0 flow
=========================================================================================

Release 3.0 is release 2.1's RTL synthesized again for 666 ps
(``make rev3-synth``, release 2.0's synthesis settings) and laid out by
``flow/rev3.mk``, whose settings in ``flow/rev3/config.mk`` stand over those
of release 2.0. This record gives the first trial, the classes of its
failing ends before any fix, every later trial that decided a setting,
failed ones included, and the adopted layout's figures. The adopted settings
are those of trial P with the hold margin of trial R; ``make rev3-final``
rebuilt them from the committed files into ``build/rev3/flow``.

How the figures were read
-------------------------

* Classes: ``scripts/timing_classes.tcl`` in the layout tool on a stage's
  database at the slow corner, with the functional constraints of release
  3.0 (``constraints/aqe_rev3_func.sdc``), then ``scripts/timing_classes.py``.
  The placed database is timed on ideal clocks
  (``CLASSES_CLOCKS=ideal``) and placement parasitics, the tree's database
  on propagated clocks and placement parasitics, the global-route database
  on propagated clocks and the router's estimate. Each end is counted once,
  under the first kind that fits in the order input port, output port, SRAM
  read, SRAM write, clock gate, crossing, register to register.
* "GR setup" and "GR hold": the layout tool's worst slack on its
  global-route estimate at the end of the global-route step, in ps.
* Overflow: the flow's global route, checked by ``scripts/route_overflow.py``
  in the route stage, and ``make rev3-route-margin``, which routes the
  placement globally again with every layer's capacity 5 points lower.
* Routed figures: ``signoff run`` with ``--only timing,power,ir`` on a copy
  of ``signoff/aqe_rev3.toml`` that names the trial's DEF and GDS. These are
  sign-off's own figures for the trial, not a sign-off. Latency is
  sign-off's ``clock_latency_ns`` at SS.
* Clock pins: the slew and late arrival of the SRAM clock pins and the
  latest register clock pin, on the global-route estimate at SS.

Every trial ran in a folder of its own under the build disk, with the flow
files of its time and the overrides named below on make's command line
(``REV3_FLOW=`` for the folder). The trials are deterministic at six
threads: ``make rev3-final`` on the adopted settings repeated trial P's
global route figure for figure.

First trial and its classes
---------------------------

The first trial is release 2.1's RTL synthesized for 666 ps and laid out by
the release 2.0 flow with only the period changed, and with the straps over
CA0 and CA1 that the plan puts in from the start. It ran as:

.. code-block:: text

   make rev3-cts rev3-groute REV3_FLOW=<trial folder> STAT_SUBCOLUMN_PITCH=4 \
     CORNER_KEEPOUT="8 4 8 50" POST_PDN_TCL=<checkout>/flow/rev2/post_pdn.tcl \
     POST_CTS_TCL=<checkout>/flow/rev2/post_cts.tcl \
     POST_GLOBAL_ROUTE_TCL=<checkout>/flow/rev2/post_global_route.tcl \
     GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"

Synthesis gave 41,041 cells (release 2.1 at 709 ps: 39,815), with its
estimate missing 666 ps by 44 ps. The placed layout, before the repair
after the tree, failed setup at 417 ends on ideal clocks. The repair after
the tree left no failing end, nor did the repair at global route:

.. code-block:: text

   Failing ends (slack below 0 ps): 417, placed, ideal clocks
   kind                  start unit         end unit       ends  >= -20  >= -50  worst ps
   register to register  u_pixel_in         u_pixel_in       43       3      29    -247.0
   register to register  u_block_stage      u_block_stage    30      11      13    -107.3
   register to register  u_readout          u_readout        22       9      17     -75.1
   register to register  u_stat_array       u_stat_array     22      10      18     -71.7
   register to register  u_pixel_in         u_stat_array    145     115     143     -66.1
   register to register  u_core_reset_sync  u_pixel_in        1       0       1     -47.6
   register to register  u_window_unit      u_window_unit    98      61      98     -44.6
   register to register  u_window_unit      u_block_stage    17      10      17     -39.7
   register to register  u_block_stage      u_readout        22      15      22     -30.6
   SRAM write            u_block_stage      u_readout        12      11      12     -25.5
   input port            port               u_readout         5       5       5     -18.5
   all                                                      417     250     375    -247.0

   After the tree: 0 failing; worst near ends (of 1,166 under 50 ps)
   SRAM write            u_line_buffer      u_line_buffer    53                        2.1
   input port            port               u_readout        43                        7.0
   register to register  u_stat_array       u_stat_array    167                       10.5
   register to register  u_pixel_in         u_stat_array    355                       11.4

   At global route: 0 failing; worst near ends (of 943 under 50 ps)
   register to register  u_pixel_in         u_stat_array    321                       12.5
   register to register  u_window_unit      u_window_unit   224                       16.1
   register to register  u_stat_array       u_stat_array    156                       19.2
   register to register  u_block_stage      u_readout        79                       23.5

No end was an output port, an SRAM read, a clock gate or a crossing. The
worst placed class, ``u_pixel_in`` to itself, is the pixel ports' ready
and handshake logic, and the largest is the pixel data into the statistics
array's first stage. The ``qp_tready`` input (``input port`` into
``u_readout``) missed by 18.5 ps at most before repair and kept 28.7 ps at
global route. Neither the window unit's first square nor the weight sum's
partial products failed after the tree: the window unit's ends kept 16.1
ps at global route. No class called for an RTL change.

The first trial's failures were elsewhere. Its global route held +12.5 ps of
setup but -8.7 ps of hold: the slew repair at the end of the global-route
step resized the hold buffers on ten SRAM write-data nets of ``lb0`` and
``lb1`` and undid their hold (+12 ps to -5 ps on an earlier run of the same
trial). The tree had 10 levels and 323 to 334 ps of latency at SS, against
9 levels and 299 to 312 ps in release 2.0, and the far SRAMs' clock pins
read up to 66 ps of slew at SS on the estimate. An earlier run of the first
trial, before the test and reset ports' budget was corrected to half the
period (355 to 333 ps) and with the M5 and M6 straps alone over CA0 and
CA1, read -122.1 ps placed, +19.2 ps and -4.9 ps at global route and one
edge over capacity at ``lb1``'s pins.

CI time
~~~~~~~

The flow from the synthesized netlist to global route took 1 minute 42
seconds on six threads, to the final GDS about 3 minutes. Release 3.0's CI
steps (sign-off of sources and bench, synthesis, layout through detailed
route, floorplan, slack, route margin, equivalence, scan rule, spares and
hold cells) run in a lane of their own beside the earlier releases'
(``make ci``, two lanes under ``make -j2``). On a CI dry run of commit eb67ae6 in a
clean clone with an empty HOME, release 3.0's ten steps passed in 5
minutes 30 seconds (sign-off of sources and bench 82 s, synthesis 19 s,
layout through detailed route 154 s, equivalence 45 s, the rest 34 s)
while the other lane's 32 steps passed in 15 minutes, and the whole run took
15 minutes 20 seconds, against 21 minutes 15 seconds for release 2.1's
serial CI.

Trials
------

Trials A to P share a first row of settings, trial T3: the first trial with
a 3 um strip at half density in front of each line-buffer SRAM's pins, a
driver of its own at each far SRAM's clock pin, hold repaired again after
the slew repair at global route, and release 2.0's inner-corner blockage
widened to 10 6 10 25 (west, south and north of the corner in um, and the
density in percent).

=====  ==================================================  =========  ==================================  ================================================
Trial  Change against the trial named                      GR setup,  Overflow: flow / 5 points less      Routed and other figures
                                                           hold
=====  ==================================================  =========  ==================================  ================================================
T2     First trial, line-buffer pin strips, SRAM pin       +27.4,     5 edges at the inner corner / -     far SRAM pins up to 66 ps at SS, ``wm0`` and
       drivers (BUFx4f), second hold repair                +11.8                                          ``wm1`` 26 ps after the latest register
T3     T2, corner blockage 10 6 10 25, BUFx6f drivers,     +23.5,     1 edge at the corner / -            every SRAM within 16 ps of its leaf's
       feed one level further up allowed                   +10.0                                          registers
T4     T3, the strip beside the notch kept back by 10%     +21.3,     149 edges, over CA0 / -             dropped: the router's region adjustment
       less in global route                                +12.0                                          cuts capacity, it cannot restore it
A      T3, corner 16 8 16 20                               -6.9,      1 at the corner / -                 dropped
                                                           +12.0
B      T3, corner 12 8 24 20                               +18.8,     3, two by CA1 / -                   dropped
                                                           +3.3
C      T3, corner 5 6 16 5                                 +17.9,     1 at the corner / -                 dropped
                                                           +12.0
D      T3, corner 10 6 16 10                               +3.6,      0 / 1 at the corner                 setup SS +9.7, hold FF +4.2, 109.4 mW, drop
                                                           +12.0                                          3.00% (VDD at CA1, 21.0 mV), latency 310 ps
E      T3, corner 10 6 24 10                               +2.8,      0 / 2 in the statistics array       dropped
                                                           +12.0
H      D, tree builder's slew aim 55 ps                    +17.0,     0 / -                               12 levels, 344 to 354 ps: dropped
                                                           +4.2
J      D, ``clk`` tree swapped to SLVT after the tree      +6.5,      0 / -                               latest register 322 ps at SS on the
                                                           +12.0                                          estimate (D 379, release 2.0 349)
K      J, M7 straps over CA0 and CA1                       +17.5,     1 in the statistics array after     setup SS +36.9, hold FF +6.5, 110.5 mW, drop
                                                           +12.0      the repair / -                      2.57% (VSS at CA1, 18.0 mV), latency 254 ps
L      K, placement swells cells above 0.7 of the route    +11.0,     1 at the corner / 4                 dropped
       estimate                                            +8.3
M      K, corner 10 6 24 10                                +7.1,      1 at the corner / 3                 dropped
                                                           +12.0
N      M, statistics array's sub-columns 5 widths apart    +7.7,      1 at the corner / 1 at the corner   the array's edges cleared
                                                           +12.0
O      N without the line-buffer pin strips                +16.8,     0 / 2, by CA0 and at the corner     dropped
                                                           +12.0
P      N, global route by congestion alone                 +11.9,     0 / 0                               setup SS +27.4, hold FF +2.0, 109.2 mW, drop
                                                           +12.0                                          2.56%, skew 54.2 ps, latency 257 ps
R      P, hold uncertainty 18 ps at the SRAM clock pins    +11.9,     0 / 0                               setup SS +28.1, hold FF +8.1, 109.2 mW, drop
       and 38 ps at the weight map's in the hold repair    +12.0                                          2.56%, latency 258 ps, 1,623 hold cells;
       at global route                                                                                    adopted
=====  ==================================================  =========  ==================================  ================================================

A dash means that the figure was not read for that trial. Trial Q, P with
18 ps at every SRAM clock pin, added 86 hold cells and left the weight
map's worst end as it was (+1.8 ps at FF).

Causes and fixes
----------------

**Hold after the slew repair.** The first trial's hold repair at global
route reached its 12 ps margin, and the slew repair after it resized hold
buffers on the write data of ``lb0`` and ``lb1``, which undid it. The hook
now repairs hold again after the slew repair and mends slew once more
(``flow/rev3/post_global_route.tcl``). Every later trial ended the step at
+12 ps or close to it.

**Far SRAM clock pins.** In release 2.0 the buffer beside the leaf's parent
drove the whole wire to a far SRAM. Release 3.0 puts a BUFx6f beside the
pin of every SRAM more than 30 um from its leaf, and lets the buffer that
feeds it be fed one level further up, so that the extra stage does not make
the SRAM late. With BUFx4f drivers and no choice of feed (T2), ``wm0`` and
``wm1`` came 26 ps after the latest register; with both (T3) every SRAM came
within 16 ps of its leaf's registers.

**Inner corner.** Every trial's tightest area lay at the inner corner of
the L, where the window unit's slices run south past the notch with the
repair's buffers around them, at 94% to 97% of what detailed routing can
fill. A wider blockage at lower density moved the overflow but did not
remove it (A to E, M), nor did stronger cell swelling (L). Routed by slack,
the wires that the router keeps short hug the notch. Routed by congestion
alone (P), the flow's route and the route with 5 points less capacity had
no overflow, and the tightest area with less capacity fell to 89%, away from
the corner. GR setup stayed at +11.9 ps.

**Statistics array.** With 5 points less capacity, trials E, L and M
overflowed in the statistics array's stage-1 block, where the pixel data
cross east between sub-columns that stand under the M5 straps. Five
flip-flop widths between sub-columns (N) cleared it.

**Line-buffer pin strips.** Without them (O) the route with less capacity
overflowed in the pin channel by CA0 and at the corner, so they stay.

**Drop at the column accumulators.** The worst drop of release 2.1 was at
CA1's own supply pins. Finer M5 and M6 straps alone (D) left CA1 at 21.0 mV
on VDD, 3.00% at 109.4 mW: the core's M7 straps cross each accumulator only
twice. M7 straps at 2.7 um joined to M8 (K) brought VDD at CA1 to 13.3 mV
and the worst rail, VSS at CA1, to 18.0 mV (2.57%).

**Clock tree.** The tree builder's slew aim of 55 ps (H) gave a deeper tree.
Swapping the built tree's buffers for SLVT keeps its structure and balance
and speeds every level alike: the latest register came 57 ps earlier on the
estimate (J), and sign-off's latency fell from 310 ps (D) to 254 ps (K). The
swap adds about 500 SLVT cells, 1% of the cells.

**Hold at the weight map.** Trial P signed its hold at FF at +2.0 ps, on
the weight map's write data: one inverter drives bit 0 to all four macros,
and the router's estimate gave the far one 59 ps of wire delay where the
routed wire has 28, so the repair saw 31 ps of hold where 2 remained. The
hold repair at global route gives the SRAM clock pins 18 ps of hold
uncertainty, and the weight map's 38 ps, in place of the constraints' 8 ps,
for that step alone (R). The hold repair then put 36 more cells in,
and the worst end at FF became a pixel port's, at +8.1 ps, with setup at SS
unchanged within 1 ps.

Adopted layout
--------------

``make rev3-final`` from the committed settings gave a final DEF equal to
trial R's, and ``signoff run signoff/aqe_rev3.toml`` on it passed 30
checks, with ``record`` failing only because ``runs/signoff.csv`` had no row
for ``aqe_rev3`` yet (antenna, levels and faults not applicable).
``make rev3-checks`` passed its 13 checks.

.. code-block:: text

   figures: setup_slack_func_SS_ns=0.028082 setup_slack_func_TT_ns=0.116307
            setup_slack_func_FF_ns=0.152412 hold_slack_func_SS_ns=0.027556
            hold_slack_func_TT_ns=0.016266 hold_slack_func_FF_ns=0.008146
            power_mw=109.24 ir_drop_pct=2.557 pixels_per_ns=24.02
            bench_turnaround_cycles=24 clock_latency_ns=0.2578
   clock report, clk at SS: registers 230.9 to 285.5 ps, SRAMs 235.5 to
            279.6 ps, skew 54.6 ps; slew at TT 0 pins over 60 ps, worst 34.8 ps
   rev3-checks: PASS, 13 checks

The worst setup ends at SS on sign-off's extracted layout, classed as
above from its end-by-end table (463 ends under 50 ps, none failing):

.. code-block:: text

   kind                  start unit      end unit        ends  worst ps
   register to register  u_pixel_in      u_stat_array     193     28.1
   register to register  u_window_unit   u_window_unit    143     28.2
   register to register  u_stat_array    u_stat_array      63     32.8
   register to register  u_pixel_in      u_pixel_in        10     33.3
   register to register  u_block_stage   u_block_stage     24     36.7
   register to register  u_readout       u_readout         20     38.5
   input port            port            u_readout          4     43.4
   register to register  u_block_stage   u_readout          5     46.1
   SRAM write            u_line_buffer   u_line_buffer      1     48.2

============================  ======================  ========================
Figure                        Release 2.1 (709 ps)    Release 3.0 (666 ps)
============================  ======================  ========================
Setup, ``func``, SS           +37.2 ps                +28.1 ps
Hold, ``func``, FF            +7.08 ps                +8.15 ps
Power, workload at TT         106.47 mW               109.24 mW
Drop, VDD / VSS               2.72% / 2.74%           1.90% / 2.56%
Skew, ``clk`` at SS           73.2 ps                 54.6 ps
Insertion at SS               256.2 to 329.4 ps       230.9 to 285.5 ps
SRAM clock pins at TT         up to 74.4 ps           20.2 to 31.9 ps
Hold cells                    1,708                   1,623
SLVT share, without spares    7.14%                   9.39%
============================  ======================  ========================

The SRAM clock pins at TT, from the clock report's own timing with
sign-off's parasitics: ``ca0`` 30.8, ``ca1`` 22.5, ``lb0`` 23.6, ``lb1``
20.2, ``lb2`` 31.9, ``lb3`` 27.3, ``wm0`` 29.9, ``wm1`` 29.1, ``wm2`` 29.4
and ``wm3`` 27.4 ps. Every window-unit and weight-sum end kept over 28 ps,
and the ``qp_tready`` input 43.4 ps, so the RTL stays release 2.1's and
``eco/rev3/`` holds no patch.

Not checked or open
-------------------

* The trials are single draws of placement; no setting was compared over
  several seeds.
* The estimate's wire delay to the weight map's far macros is 30 ps longer
  than the routed one; only the hold margin allows for it.
* The first trial's classes were read on a rerun of it with the corrected
  test and reset budgets and the M7 straps over CA0 and CA1; the earlier run's
  databases were overwritten, and only its logged figures remain.
