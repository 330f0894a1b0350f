Release 2.0 run 1: the trials that set the release 2.0 flow
===========================================================

Release 2.0 is the netlist of release 1.1 placed and routed again with
``flow/rev2.mk``, its settings in ``flow/rev2/config.mk`` over those of
release 1.0 and its own hooks in ``flow/rev2/``. This record lists every
trial layout that decided a setting, failed ones included, in the order they
were run, and gives the cause found for each change. The adopted settings
are those of trial t27; ``make rev2-final`` rebuilt it from the committed
files of commit e28cc35 with a routed DEF and netlist identical to the
trial's (t19 was rebuilt the same way from commit 1a645e2).

How the figures were read
-------------------------

* Hold cells: ``make rev2-hold-cells`` (``scripts/hold_cells.py``) on the
  routed netlist, split by flow step from the repair messages of the tree
  step and the global-route step.
* Overflow: the flow's global route, checked by ``scripts/route_overflow.py``
  in the route stage, and ``make rev2-route-margin``, which routes the routed
  placement globally again with every layer's capacity 5 points lower.
* "GR setup": the layout tool's worst setup slack on its global-route
  estimate at the end of the global-route step, in ps.
* Routed slack, trials r1 to t13: the layout tool's timing on the SPEF that
  the project's own extraction wrote from the routed DEF with sign-off's
  rules (``make hold-loss``), at FF and SS.
* Routed slack, trials b1 to t28: ``signoff run`` with ``--only timing`` on
  a copy of ``signoff/aqe_rev2.toml`` that names the trial's DEF and GDS,
  which times the extracted layout and checks slew and load as sign-off
  does. These are sign-off's own figures for the trial, not a sign-off.
* Skew: the project's clock report (``scripts/clock_report.tcl``) on the
  trial's DEF with the SPEF of that timing run: the latest late arrival less
  the earliest early arrival over all ``clk`` register and SRAM clock pins
  at SS, against the plan's limit of 75 ps.

Trials r1 to t13 ran before the build disk was replaced. Their folders are
gone, so their figures, read at the time, cannot be read again; the flow
files of those trials are in the history of ``flow/rev2/``. Trials b1 to t28
ran from commit 76cd943 on, each with the flow files of its time and the
overrides named in the table.

Trials
------

Margins are the hold margins of the repair after the tree and after global
route, in ps. "Missed only" is the hold repair's option that pads only the
ends that miss the margin (``tools/rev2_tools.mk``).

=====  =================================================  ===========  =======================  ===========  =============================================
Trial  Change against the trial before                    Hold cells   Route margin (5 points)  GR setup     Routed slack (ps)
                                                          (tree + GR)
=====  =================================================  ===========  =======================  ===========  =============================================
r1     First 2.0 layout: spares, chains by clock leaf,    2,454        not run                  \-           hold FF +8.7, SS +25.6
       delay cells for hold, margins 10/10, stock repair  (1,150 +
                                                          1,304)
t3     Missed only, margins 10/10                         1,301        \-                       \-           hold FF +5.2
t4     Margins 0/12                                       1,458        \-                       \-           hold FF +4.8
t5     Margins 12/12                                      1,455        4 edges over (inner      21.2         hold FF +5.4
                                                          (1,306 +     corner, top of the
                                                          149)         west leg)
t6     Margins 15/15                                      1,761        \-                       \-           hold FF +5.7
t7     t5 with the clock nets balanced at global route    \-           \-                       \-           clock skew estimate 51.9 to 50.9 ps; dropped
t8     t5 with the SRAM clocks 10 ps early                1,460        flow route: 1 edge over  9.9          dropped: no hold gain, setup lost
                                                                       (statistics array)
t11    t8, global route by congestion alone               1,752        1 edge over              \-           \-
t12    t11, placement swells cells above 0.8 of the       1,881        0                        \-           setup SS +23.8, hold FF +6.8
       route estimate
t13    t12 with 0.85                                      \-           over                     \-           \-
b1     t12 without the early SRAM clocks (the settings    2,094        1 edge over: M3 at       1.1          setup SS +16.6, hold FF +2.0, SS +28.3;
       committed at the start of this run)                (1,196 +     (114.6, 118.0), 26                    slew fails at 6 pins
                                                          898)         wires on 25 tracks
t15    b1, global route by slack                          \-           1 edge over at           \-           \-
                                                                       (116.9, 118.0)
t16    b1, inner corner at half density                   2,432        0                        6.9          \-
                                                          (1,179 +
                                                          1,253)
t17    t16 with a hard partial blockage                   \-           \-                       \-           failed: detailed placement refuses the fixed
                                                                                                             slices under it
t18    t16, global route by slack                         1,778        0                        12.1         setup SS +34.4, hold FF +6.7, SS +19.7;
                                                          (1,179 +                                           slew passes; the DEF's soft partial blockage
                                                          599)                                               stops sign-off's DEF reader
t19    t18, blockage removed after global placement,      1,760        0                        20.0         setup SS +27.6, hold FF +4.4, SS +24.2;
       slew mended with a 10% margin after the hold       (1,149 +                                           slew passes; clk skew at SS 84.1 ps, over
       repair at global route                             611)                                               the 75 ps limit
t20    t19 with margins 15/15                             2,160        1 edge over (top of the  5.9          setup SS +32.8, hold FF +4.5; dropped
                                                          (1,483 +     west leg)
                                                          677)
t21    t19, each SRAM's clock buffer beside the leaf      1,719        0                        9.9          setup SS +17.1, hold FF +6.5, SS +25.1;
       that feeds it                                                                                         skew 79.9 ps
t22    t21, repair at global route aims at 20 ps of       \-           2 M4 edges over (top     \-           not read: a later check rebuilt the folder
       setup, and the feed chosen from the leaf and its                of the west leg)                      before its figures were read
       parent by the estimated arrival
t23    t22 without the cell swelling in placement         \-           \-                       \-           not read, as t22
t24    t22 with up to three stages above the leaf         1,522        1 M4 edge over           24.7         setup SS +37.4, hold FF +5.5, SS +24.2;
                                                                                                             skew 83.8 ps: SRAMs up to 40 ps early
t25    t24 with the clock wires estimated on M5           1,522        1 edge over              24.7         as t24: the same feeds and sizes
t26    t22 with the leaf's feed only                      1,713        0                        29.6         setup SS +37.9, hold FF +5.9, SS +26.0;
                                                                                                             skew 81.5 ps: SRAMs 31 and 59 um from their
                                                                                                             leaf 7.8 and 15.4 ps after the latest
                                                                                                             register
t27    t26, SRAMs over 30 um from their leaf fed from     1,708        0                        29.9         setup SS +38.3, hold FF +7.1, SS +28.5;
       the leaf's parent                                                                                     skew 73.3 ps; lb3 clock pin 74.4 ps at TT.
                                                                                                             Adopted
t28    t27 with 40 um                                     1,409        0                        -21.7        setup SS +6.6, hold FF -14.3: the path to
                                                                                                             ``lb3`` write data missed setup against its
                                                                                                             earlier clock and hold repair stopped short.
                                                                                                             Dropped
t29    t27, far SRAMs on the strongest buffer             1,771        1 edge over (corner)     30.3         setup SS +40.0, hold FF +8.0; skew 74.6 ps;
                                                                                                             lb3 clock pin 71.5 ps at TT
t30    t29 and a buffer beside each far SRAM's pin        1,347        1 M4 edge over           22.5         hold FF -12.8: the slew repair after the
                                                                                                             hold repair resized 98 cells; pins under 34 ps
t31    t27, a buffer beside the pin of SRAMs over 45 um   1,403        over                     22.8         setup SS +36.5, hold FF +8.2; skew 76.9 ps;
       (lb3), and hold repaired again after the slew                                                         pins under 58 ps
       repair
t32    t31 with cells swelling above 0.7                  \-           flow route: 1 edge over  \-           dropped
t33    t31 without the second hold repair                 1,357        over                     22.8         hold FF -12.8; skew 76.0 ps
=====  =================================================  ===========  =======================  ===========  =============================================

A dash means that the figure was not read for that trial.

What each step decided
----------------------

**Hold repair keeps only what is missed.** On r1 the stock repair put 1,304
cells in at global route, most at ends that already met the margin on the
estimate: it keeps slack in hand. With missed-only repair (t3) the same
margins took 1,301 cells in all, and the routed worst fell from +8.7 to
+5.2 ps at FF.

**Margin 12 ps.** The routed loss at the ends that repair left under 15 ps
was 8.4 to 9.2 ps at FF on t3 to t6, and up to 14 to 16.6 ps at ends that
had 15 to 30 ps. Margins of 12 ps (t5) kept +5.4 ps at FF for 1,455 cells;
15 ps (t6) gained 0.3 ps for 306 more cells. On the final settings, 15 ps
(t20) again left the worst end where it was (+4.5 against +4.4 ps), cost
400 cells and 14 ps of setup at global route, and its route margin failed.
The worst ends of t19 and t20 are the weight map's write data from
``u_block_stage.pack``: one register drives the same bit of all four
weight-map SRAMs, and that net's delay on the extracted wires is about
10 ps longer at FF than on the global-route estimate, which no margin on the
estimate reaches without padding every such net.

**Chains by clock leaf.** The order by clock leaf after the tree cut the
changes of leaf along the chains from 3,074 to 612 on the first layouts, and
the scan-input hold cells from 1,824 on release 1.0 to 374 on t19.

**Clock balance and early SRAM clocks dropped.** Balancing the clock nets
again at global route moved the skew estimate by 1 ps (t7). Clocking the
SRAMs 10 ps early (t8) did not lower the hold cells and cost 11 ps of setup
at global route.

**The inner corner of the L.** With 5 points less capacity the global route
overflowed, by one track, at the inner corner of the L on t5, b1 and t15, and
at the top of the west leg on t5, t8 and t20. Routing by congestion alone
(t11) and swelling cells above 0.8 of the estimate (t12) cleared it once,
but b1, the same settings without the early SRAM clocks, kept one M3 edge
just above the corner at 26 wires on 25 tracks. The cause is the corner
itself: every wire between the west and the south leg passes it, and the
window unit's slice column stands against the west leg's edge there with
its adders, slew buffers and setup repair's buffers around it (312 movable
cells in the 8 x 12 um at the corner). A soft placement blockage at half
density over that area (t16) left 93 of them there, and the margin route
passed with its tightest spot elsewhere at 88%.

**Route by slack again.** Routing by congestion alone had been taken for the
corner. With the corner thinned it was no longer needed, and it cost: b1
needed 2,094 hold cells and signed off at +16.6 ps setup at SS, below the
+19.3 ps goal; t16 needed 2,432. Routed by slack, t18 needed 1,778 and read
+34.4 ps.

**Blockage removed after global placement.** The soft partial blockage
stayed in t18's DEF, which sign-off's DEF reader rejects (a placement
blockage may not be both soft and partial). It serves global placement
only, so ``flow/rev2/post_global_place.tcl`` removes it.

**Slew margin after the hold repair.** On b1, six delay cells (HB3) that the
hold repair at global route put on long nets to the write data of two line
buffer SRAMs came out at 320.2 to 344.1 ps at SS against the cells' 320 ps
limit. Hold repair judged their slew on the estimate. ``repair_design
-slew_margin 10`` after it, inside the same incremental route, mends such
nets with 10% in hand.

**The SRAM clocks.** The SRAM clock pins are taken off the tree before it is
built and each is hung, after it, on a buffer fed from the input net of the
nearest leaf buffer of the register tree. On t19 the buffer stood beside the
SRAM, so the wire to it (3 to 59 um) hung on that input net. Three of the
line buffer's SRAMs took the same leaf, 3, 31 and 59 um away, and the
wires slowed the parent buffer (a BUFx6f) that drives the net: its
registers, the line buffer's queue among them, came out up to 24 ps after
the rest of the tree, and the SRAMs up to 347 ps late at SS, for 84.1 ps of
skew where the registers alone had 76. The project's clock report failed.
Beside the leaf instead (t21), the wire hangs on the new buffer, and the
registers came back to 64.5 ps, but the far SRAMs stayed late (lb3 at
340 ps). Choosing the feed by the arrival that the layout tool estimates
after the tree (t22, t24, t25) misjudged the long clock wires by up to
40 ps, and SRAMs fed from higher up came out that much early. A fixed rule
does better: an SRAM whose clock pin lies more than 30 um from its leaf is
fed one stage up, from the input net of the leaf's parent (t27). 30 um is
where the leaf-fed SRAMs of t26 began to come out after the latest
register. t28 (40 um) shows how close this sits to a setup path: fed from
its leaf, ``lb2`` kept the path from ``u_line_buffer.queue_read_slot`` to
its write data in hand, but the sizes chosen there left that path to
``lb3`` 21.7 ps short at global route.

**The clock pin of lb3.** On t27 the project's clock report failed on one
pin: the clock pin of ``u_line_buffer.lb3`` reads 74.4 ps of slew at TT
against the plan's 60 ps (sign-off's own slew check judges register clock
pins only, and passed). lb3's clock pin lies 59 um from the nearest leaf
buffer, and its buffer drives that wire. Three attempts missed: the
strongest buffer on the far SRAMs (t29, 71.5 ps: the wire dominates), a
second buffer beside the pin of every far SRAM (t30; the pins then read
under 34 ps, but the slew repair after the hold repair resized 98 cells and
hold failed at FF by 12.8 ps), and a second buffer at lb3's pin alone with
hold repaired once more after the slew repair (t31: pins under 58 ps and
hold met, but skew 76.9 ps over the 75 ps limit and the route margin
failed; t33 without the second hold repair failed hold again). Each change
near the SRAM clocks moved the repair after global route enough to move the
margin route's tightest edge and the skew by several ps, so t27 is the
release layout and the pin stays open, listed in ``tb/pending`` as
``clock-report:slew:u_line_buffer.lb3.u_macro/clk``, which the clock report
of release 2.0 reads. A buffer put in by an ECO on the routed layout, which
leaves the placement and the margin route alone, was not tried for want of
time.

**Setup margin at global route.** The repair at global route aimed at 0 ps,
and sign-off then read anywhere from 7 to 22 ps above the estimate (b1
+16.6, t21 +17.1, below the +19.3 ps goal). It aims at 20 ps from t22 on,
and t26 and t27 signed off near +38 ps.

The adopted layout (t27)
------------------------

Hold cells by path kind, from ``make hold-breakdown`` on the rebuilt layout
(margin 12 ps, placement parasitics with every hold cell removed):

===================================  ==========  ============================
Path kind                            Hold cells  Median unrepaired slack (ps)
===================================  ==========  ============================
Register to SRAM input               913         -30.6
Input port to register               355         -25.3
Scan input                           340         8.0
Register to register                 100         11.7
Total                                1,708
===================================  ==========  ============================

1,237 were added after the tree and 471 at global route: 378 of those by the
setup repair, which pads the hold ends that its own changes break, and 93
by the hold repair. The slew repair after them found four nets over their
limit less 10% and resized four cells. 1,271 serve func at FF (586 of them
at SS too), 315 serve shift, and 122 pad ends that met 12 ps unrepaired on
placement parasitics. The cells are 487 HB1, 103 HB2, 99 HB3 and 407 HB4
delay cells and 612 buffers. The chains change clock leaf 619 times.

The SRAM inputs lead. The SRAM views ask 50 ps of hold at every corner
and do not get faster at FF while the logic does, so these ends miss at FF
by about 31 ps at the median, whatever the chain order or the margin.

Hold loss on the adopted layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-loss`` on the rebuilt layout, with the SPEF of its sign-off run
(``HOLD_CHANGED`` empty, since no endpoint was changed by an ECO):

======  =====  ======  =========  ==========  ============  ===========  =====
Repair  Mode   Corner  Endpoints  Worst loss  Near margin   Worst        < 10
                                              (under 15)    routed
======  =====  ======  =========  ==========  ============  ===========  =====
Tree    func   FF      14,712     88.2        5.3           6.9          6
Global  func   FF      14,712     27.4        5.2           6.9          6
Global  func   SS      14,712     43.0        \-            28.4         0
======  =====  ======  =========  ==========  ============  ===========  =====

Shift equals func within 0.2 ps. The ends that the repair left under 15 ps
lost at most 5.3 ps, so the 12 ps margin keeps about 7 ps at those ends;
the worst routed end (+6.9 ps at FF, weight map ``g_wm[3]`` write data) had
more in hand after repair and lost more. No endpoint is under 5 ps.

What was not done
-----------------

* The clock pin of ``lb3`` stays over the 60 ps slew target (74.4 ps at
  TT), listed in ``tb/pending``.
* The skew over all ``clk`` sinks was not brought to the 50 ps aim: 73.3 ps
  on t27 at SS, of which the derate between early and late arrivals takes
  about 43 ps at every pin (5% each way on about 300 ps of insertion). The
  registers alone spread 66.4 ps. A shorter tree or a smaller derate would
  be needed; neither was tried.
* The figures of t22 and t23 were lost when a later check, run on their
  folders, rebuilt them with the hook of its time. The checks of later
  trials name every stage as done, so nothing is rebuilt.
* The cause of t28's stop of hold repair at global route was not traced
  beyond the setup path named above.
* No trial padded the weight map's write-data nets on their own, or split
  their one driver into one per SRAM, which would take the last ~10 ps of
  loss off the worst hold ends.
