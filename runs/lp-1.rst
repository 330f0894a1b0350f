Release 3.1 run 1: where the power goes, the SRAM clock gates and the trials that set the release 3.1 flow
==========================================================================================================

Release 3.1 is release 2.1's RTL with the patches of ``eco/lp/`` on top,
synthesized for 666 ps with release 3.0's settings (``make lp-synth``) and
laid out by ``flow/lp.mk``, whose settings in ``flow/lp/config.mk`` stand
over those of release 3.0. This record gives where release 3.0's power
goes, the first measurement with the SRAM gates, every trial that decided
something, failed ones included, the gate enables as a class of their own,
and the wrong-enable runs of the wrapper assertion. The adopted settings
are those of trial 4. ``make lp-final`` rebuilt them from the committed
files into ``build/lp/flow``, with a final DEF and GDS equal to trial 4's.

How the figures were read
-------------------------

* Power by group: ``make lp-power-table`` (``scripts/power_table.py``) on
  sign-off's per-instance power (``power/instances.tsv``) and activity of a
  run, with each SRAM's assumed power from the limits. Its total must match
  sign-off's ``power_mw`` within 0.5%, and it did to 0.000% on every run
  below.
* Routed figures: ``signoff run`` on the trial's DEF and GDS, either whole
  or with ``--only timing,power`` on a copy of ``signoff/aqe_lp.toml`` that
  names them. These are sign-off's own figures, not a sign-off.
* Classes: ``scripts/timing_classes.tcl`` on the global-route database at
  SS with propagated clocks and the router's estimate, then
  ``scripts/timing_classes.py``, as in ``runs/rev3-1.rst``.
* Hold cells: ``scripts/hold_cells.py``; SLVT share without spares and ties:
  ``scripts/vt_share.py --spares``.

Every trial ran in a folder of its own under the build disk, with the flow
files of its time and the overrides named below on make's command line
(``LP_FLOW=`` for the folder). A trial that changed only the routing stage
started from a copy of trial 4's folder with its route and final stamps
removed.

Where release 3.0's power goes
------------------------------

``make lp-power-table POWER_TABLE_CONFIG=aqe_rev3`` on the sign-off run of
the release 3.0 layout (its DEF and GDS equal to the committed digests of
``signoff/aqe_rev3.layout.digests``):

.. code-block:: text

   group                 cells  internal  switching  leakage     total
   SRAM macros (views)      10   40.4428     0.1825   1.2890   41.9142
   clock buffers           346    2.4279     2.9616   0.0166    5.4060
   clock gates              45    0.0723     0.1242   0.0002    0.1967
   registers              7003   10.7814     1.6948   0.0356   12.5118
   hold cells             1623    0.1768     0.4106   0.0001    0.5875
   spares                 1455    0.0000     0.0000   0.0016    0.0016
   combinational         39959    5.9739     9.3566   0.0562   15.3867
   all views            126100   59.8751    14.7302   1.3992   76.0045
   SRAM assumed power       10                                 33.2400
   grand total                                                109.2445
   sign-off power_mw                                          109.2445

   leakage by threshold: _R 0.0010, _L 0.0428, _SL 0.0664, SRAM macros 1.2890 mW

Each SRAM's clock pin ran at 3.003 G transitions a second and drew 4.039 mW
(1.345 pJ an edge), 94% to 97% of its view's power, in all 40.39 mW. The
chip enables in the workload:

==========================  ==============  ===============  ==============
SRAM                        ``ce_in`` high  ``ce_in`` edges  Assumed power
==========================  ==============  ===============  ==============
``g_ca[0]``, ``g_ca[1]``    10.83%          325 M/s          0.64 mW each
``lb0``, ``lb2``            98.76%          11.0 M/s         3.73 mW each
``lb1``, ``lb3``            0%              0                3.73 mW each
``g_wm[0]``, ``g_wm[2]``    0.52%           15.5 M/s         4.26 mW each
``g_wm[1]``, ``g_wm[3]``    0%              0                4.26 mW each
==========================  ==============  ===============  ==============

The workload's frames are narrower than 512 columns, so ``lb1`` and
``lb3`` (column bit 9 set) are never selected, and its weight maps are
shorter than 2,048 words, so ``g_wm[1]`` and ``g_wm[3]`` are never
selected. At these rates gates on all ten SRAMs save about 31.5 mW, and
``lb0`` and ``lb2`` keep most of theirs.

First measurement: the SRAM gates
---------------------------------

Trial 1 is release 3.0's flow and settings with the SRAM gates in the RTL
(``eco/lp/rtl.patch`` without the prepared-set gates) and the tree hooks of
``flow/lp/``. All twelve bench runs passed, with the wrapper assertion in
every run. Synthesis gave 41,274 cells and 7,012 flip-flops (release 3.0:
41,041 and 7,002).

.. code-block:: text

   figures: power_mw=78.463 setup_slack_ns=0.010478 hold_slack_ns=0.008342
   SIGNOFF FAIL aqe_lp (not signed off): 29 passed; failed: rebuilt, record

   SRAM macros (views)      10    8.9617     0.1558   1.2890  10.4065
   clock buffers           501    3.0634     3.0141   0.0214   6.0988
   clock gates              55    0.0835     0.0941   0.0002   0.1778
   registers              7013   10.7504     1.7487   0.0356  12.5347
   hold cells             2243    0.3067     0.4271   0.0001   0.7339
   combinational         39311    5.9836     9.2070   0.0795  15.2701

``rebuilt`` failed because ``views/lp`` did not exist yet and ``record``
because ``runs/signoff.csv`` had no row for ``aqe_lp``. The gated clock
pins ran at exactly their chip-enable rates (the accumulators at 0.326 G
transitions a second, 10.9% of the clock's), and the SRAM clock pins fell
from 40.39 to 8.91 mW. Three results were worse than release 3.0's: the
SLVT share without spares rose to 15.76% (9.39%), the hold cells to 2,243
(1,623), and setup at SS kept only +10.5 ps (+28.1).

The SLVT cells come from the repair after the tree. After its LVT repair
the tree stage still failed setup at 550 ends down to -36.4 ps (release
3.0: 311 ends, -21.4 ps), so the SLVT swap up to 25 ps took 9,382 cells,
19.3%, under the budget of 24.5% that release 3.0 never reached. The placed
layout already timed worse on ideal clocks, -138.0 ps and -10,947 ps of
TNS against -90.7 and -7,253 ps, on the pixel port's frame state and the
block stage's column sums, which the patch does not touch: a different
placement of a slightly different netlist.

Gate enables as a class
~~~~~~~~~~~~~~~~~~~~~~~

The gate enables are ends of their own: the enable flip-flops' data inputs
and the gates' enable pins. On trial 1's global-route database at SS:

====================================  ==============  ==============================
Ends                                  Worst slack     Start of the worst path
====================================  ==============  ==============================
``g_wm[0..3]`` enable flip-flops      +38.8 ps        ``u_readout.fetch_addr[0]``
``lb0`` to ``lb3`` enable flip-flops  +100.8 ps       ``u_line_buffer.queue_count``
``g_ca[0..1]`` enable flip-flops      +213.0 ps       ``u_window_unit.stage8_tag``
The ten gates' enable pins            +226.5 ps       their enable flip-flops
====================================  ==============  ==============================

The weight map's enables are the tightest, since the next fetch address
carries an 11-bit increment. The line buffer's enables, which the plan
feared on the queue-head class, kept 100 ps: their flip-flops load from the
queue state and the requests, not through the wide data multiplexers that
make the macros' own inputs tight. Three ends failed at global route, all
pixel port to statistics array (-4.1 ps), and the ``qp_tready`` input kept
+16.8 ps there (at ``u_readout.out_data[18]``).

Wrong enables
~~~~~~~~~~~~~

``make lp-gate-check`` applies each patch of ``tests/cases/lp_wrong_enable``
to a copy of the release 3.1 sources and runs one bench test, which must
fail on the wrapper assertion. Both failed as they should (the assertion's
and the bench's own messages, from the run logs):

.. code-block:: text

   lp-gate-check: block_stage without part of its enable, +test=vectors
   aqe_tb.dut.u_block_stage.g_ca[0].u_ca.a_gate_open: chip enable high at a clock
          edge with the clock gate closed
   BENCH FAIL vectors: cycle 344: qp_tdata is unknown while qp_tvalid is high
   bench-expect-fail: PASS, the run failed on the expected message
   lp-gate-check: line_buffer without part of its enable, +test=linebuf
   aqe_tb.dut.u_line_buffer.lb1.a_gate_open: chip enable high at a clock edge with
          the clock gate closed
   BENCH FAIL linebuf: cycle 15368: frame 5 (960x4) block 0: expected 00b56598 ...
   bench-expect-fail: PASS, the run failed on the expected message
   lp-gate-check: PASS, 2 wrong enables caught by the assertion

The first case drops the accumulators' write term, so the gate stays shut
on every write. The second takes the line buffer's next queue head from the
stored entry alone, missing a push into the slot that the pop exposes,
which only a frame wider than 512 columns shows (``lb1`` and ``lb3``). In
both runs the assertion fired before or with the bench's own failure.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change against the trial named
     - Result
   * - 1
     - SRAM gates, release 3.0's flow
     - 78.46 mW, setup SS +10.5 ps, hold FF +8.3 ps, 2,243 hold cells, SLVT 15.76%
   * - 2
     - 1, the clk tree left LVT (``CLOCK_TREE_VT=L``)
     - 77.63 mW, setup SS +6.3 ps, hold FF +6.9 ps, 2,407 hold cells, SLVT 14.45%
   * - 3
     - 1, SLVT kept to 9% after the tree (``SLVT_SHARE=0.09``)
     - 77.87 mW, setup SS +14.5 ps, hold FF +5.9 ps, 2,246 hold cells, SLVT 5.61%
   * - 4
     - prepared set gated in the RTL, SLVT kept to 8.5%
     - 77.82 mW, setup SS +14.9 ps, hold FF +8.7 ps, 1,422 hold cells, SLVT 3.79%; adopted
   * - 5
     - 4, power recovery by slack at global route, ahead of the hold repair, 30 ps margin
     - no cell changed
   * - 6
     - 5 with a 20 ps margin
     - no cell changed
   * - 7
     - 4, the recovery after the second hold repair
     - no cell changed
   * - 8
     - 4, the recovery at the end of the global-route step
     - no cell changed
   * - 9
     - 4, the clk tree left LVT
     - flow only: setup +4.6 and hold +5.6 ps on its estimate (4: +6.7, +9.3), 1,782 hold cells, SLVT 4.70%; not signed off
   * - 10
     - 4, corner blockage 12 8 24 10
     - the flow's global route overflowed on 4 edges
   * - 11
     - 4, corner blockage 10 8 24 10
     - 78.61 mW, setup SS +26.9 ps, hold FF +7.7 ps, 1,630 hold cells, SLVT 3.71%; route margin clear; skew 77.0 ps
   * - 12
     - 4, corner blockage 10 7 24 10
     - route margin: 4 edges over
   * - 13
     - 4, corner blockage 10 8 24 12
     - the flow's global route overflowed on 9 edges
   * - 14
     - 11, 24 sinks a leaf cluster
     - 9-level tree, 323 to 330 ps before the swap; stopped
   * - 15
     - 11, 30 sinks a leaf cluster
     - 8-level tree; route margin over again, 2,230 hold cells; not signed off

**Clock tree (2, 9).** Left LVT, the tree drew 5.12 mW where trial 1's SLVT
tree drew 6.10 mW, and the block 0.83 mW less, but setup at SS fell to
+6.3 ps, under the aim of +10 ps, and the hold cells rose by 164. On trial
4's placement (9) the LVT tree again lost setup and hold on the flow's own
estimate and needed 360 more hold cells. The tree stays SLVT, as in release
3.0; its buffers draw 4.78 mW in the adopted layout against 5.41 mW in
release 3.0.

**SLVT share (3, 4).** Returning the SLVT cells with the most slack to LVT
down to 9% of the cells after the tree (``slvt_budget``, the threshold swap
up by slack) cost nothing in setup, brought the final share to 5.61% and
saved 0.59 mW against trial 1. Release 3.1 keeps 8.5%.

**Registers on the free clock (4).** Of release 3.0's 558 ungated
flip-flops, the pixel port's prepared set and counts (175 bits) drew
0.33 mW in trial 1's workload and load a new value only after a fetch or a
reset. Two gates opened a cycle after one took them off the free clock.
Registers fell from 12.53 mW (trial 1) to 12.08 mW, and all twelve bench
runs passed. The 395 flip-flops still ungated drew 0.60 mW in all, and no
group of them more than 0.06 mW. The output word and frame count that
``qp_tready`` loads stay ungated (the specification gives why).

**Hold cells (4).** Trial 4's placement needed 1,422 hold cells, 201 fewer
than release 3.0. No setting aimed at them: trials 1 and 3, on the earlier
netlist's placement, needed 2,243 and 2,246, mostly on the pixel port's
skid slots and group registers, and trials 11 and 15 needed 1,630 and
2,230.

**Power recovery (5 to 8).** The layout tool's power recovery by slack
(``repair_timing -recover_power 100``, sizing down and threshold swaps),
inserted into the global-route step's hook with a setup margin of 30 or
20 ps, changed no cell in any of four places: each time it first tried to
bring every path to the margin, could not, and took its moves back. Run by
hand on trial 5's global-route database with the constraints that the
database carries, the same command resized 29,552 cells (12,051 down,
13,761 threshold swaps) and cut the area by 2.1%, with setup at +8.9 ps on
the estimate. No flow setting reproduced that, so the recovery hook was not
kept, and the only recovery by slack in release 3.1 is the SLVT budget.

**Route margin (10 to 15).** Trial 4's global route with every layer 5
points narrower (``make lp-route-margin``) kept one M2 edge over capacity
2.5 um below the inner corner, on 14 nets, in an area filled to 87%; the
flow's own route had none. Reaching the corner's blockage 8 um below the
corner instead of 6 cleared the edge (11), but that placement drew an
11-level clock tree (path depth 8 to 11, 358 leaf buffers, against 8
levels and 276 in trial 4), and the clock report read 77.0 ps of skew at SS
on sign-off's parasitics, over the limit of 75 ps. Its ring clock's tree
grew from 4 to 6 levels as well, so the depth followed the placement, not
the SRAM gates. Filling each leaf cluster to 30 sinks (15) brought that
placement's tree back to 8 levels, and the narrowed route then overflowed
again. Reaching 7 um below the corner (12) kept 4 edges, and reaching 12 um
west or filling the blockage to 12% (10, 13) made the flow's own route
overflow. The release goes on from trial 4, the best routed layout, and the
narrowed route's edge stands in ``tb/pending``.

**Estimate at the weight map.** On the router's estimate every release 3.1
layout misses setup at the address pins of ``g_wm[3]``: -2.2 ps in trial
4 and -14.5 ps in trial 11, with every other end above +15 ps. Sign-off on
the extracted wires gives trial 4 +14.9 ps and trial 11 +26.9 ps at worst.
The estimate puts about 30 ps more wire delay on the weight map's shared
nets than routing gives (``runs/rev3-1.rst``), so the CI check of the
routed slack on the estimate (``make lp-slack-check``) stands in
``tb/pending`` for release 3.1.

Adopted layout
--------------

``make lp-final`` from the committed settings gave a final DEF and GDS
equal to trial 4's (``scripts/layout_digest.py`` against digests written
from trial 4). ``signoff run signoff/aqe_lp.toml`` on it passed 30 checks,
with ``record`` failing only because ``runs/signoff.csv`` had no row for
``aqe_lp`` yet (antenna, levels and faults not applicable).

.. code-block:: text

   figures: power_mw=77.817 setup_slack_func_SS_ns=0.014888
            setup_slack_func_TT_ns=0.112337 setup_slack_func_FF_ns=0.149316
            hold_slack_func_SS_ns=0.023324 hold_slack_func_TT_ns=0.014839
            hold_slack_func_FF_ns=0.0087 ir_drop_pct=1.240 pixels_per_ns=24.02
            bench_turnaround_cycles=24 clock_latency_ns=0.2370 synth_cells=40563
   IR: VDD 8.68 mV (1.24%), VSS 8.20 mV (1.17%)
   clock report, clk at SS: registers 205.4 to 274.2 ps, SRAMs 211.0 to
            256.8 ps, skew 68.8 ps; at TT 57.2 ps; slew at TT 0 pins over 60 ps
   SRAM gates (make lp-sram-clocks): each SRAM behind its own ICGx4, late
            arrival at SS 240.9 to 256.8 ps (gate inputs 173.3 to 197.3 ps),
            slew at TT 41.1 to 44.7 ps

Power by group, against release 3.0 (``make lp-power-table``):

=====================================  ============  ============
Group, mW                              Release 3.0   Release 3.1
=====================================  ============  ============
SRAM views                             41.91         10.37
of which the ten clock pins            40.39         8.91
SRAM assumed powers                    33.24         33.24
Clock buffers (379 in 3.1, 346)        5.41          4.78
Clock gates (57, 45)                   0.20          0.26
Registers                              12.51         12.08
Hold cells (1,422, 1,623)              0.59          0.51
Combinational cells                    15.39         16.58
Spares and ties                        0.00          0.00
**Total**                              **109.24**    **77.82**
Leakage of the standard cells          0.11          0.08
=====================================  ============  ============

The gates saved 31.5 mW at the SRAM clock pins, the tree 0.63 mW and the
registers 0.43 mW, while the combinational cells rose by 1.19 mW with the
next-cycle select logic and a different repair. Each SRAM, with its clock
pin's rate behind the gate:

======================  ===============  ==========  ============  ==========
SRAM                    Gate open, G/s   Clock pin   Chip enable   View power
                        (of 3.003)       mW          high          mW
======================  ===============  ==========  ============  ==========
``g_ca[0]``, ``[1]``    0.326            0.439       10.83%        0.574
``lb0``, ``lb2``        2.967            3.991       98.76%        4.218, 4.177
``lb1``, ``lb3``        0.001            0.002       0%            0.130
``g_wm[0]``, ``[2]``    0.017            0.022       0.52%         0.152
``g_wm[1]``, ``[3]``    0.001            0.002       0%            0.130
======================  ===============  ==========  ============  ==========

The gates that never open for a selected SRAM still open in reset, which is
what the 0.001 G/s of ``lb1``, ``lb3``, ``g_wm[1]`` and ``g_wm[3]`` are.

The worst setup ends at SS on the global-route estimate, by class (the
gate enables and the ``qp_tready`` input are listed above):

.. code-block:: text

   Failing ends (slack below 0 ps): 2, global route, propagated clocks
   SRAM write            u_block_stage  u_readout        2      -2.2
   Near ends (slack from 0 up to 50 ps): 1278
   register to register  u_block_stage  u_readout       93       6.3
   SRAM write            u_line_buffer  u_line_buffer   11       7.3
   register to register  u_window_unit  u_window_unit  280       7.6
   register to register  u_pixel_in     u_stat_array   374      14.8
   input port            port           u_readout       23      29.1

On that estimate the enable flip-flops of the weight map kept +43.8 ps, the
line buffer's +80.5 ps and the accumulators' +195.2 ps, the gates' enable
pins +196.3 ps, and the prepared set's enable flags +124.0 ps and its gates +140.9 ps. The ``qp_tready``
input kept +29.1 ps, at the frame count, which it loads through the
handshake.

============================  ======================  ========================
Figure                        Release 3.0             Release 3.1
============================  ======================  ========================
Setup, ``func``, SS           +28.1 ps                +14.9 ps
Hold, ``func``, FF            +8.15 ps                +8.70 ps
Power, workload at TT         109.24 mW               77.82 mW
Drop, VDD / VSS               1.90% / 2.56%           1.24% / 1.17%
Skew, ``clk`` at SS           54.6 ps                 68.8 ps
Insertion at SS               230.9 to 285.5 ps       205.4 to 274.2 ps
SRAM clock pins at TT         20.2 to 31.9 ps         41.1 to 44.7 ps
Hold cells                    1,623                   1,422
SLVT share, without spares    9.39%                   3.79%
============================  ======================  ========================

Not checked or open
-------------------

* The trials are single draws of placement. Trials 1 to 3 ran on the
  netlist without the prepared-set gates, so the effect of each change is
  mixed with a new placement in trial 4.
* Release 3.1's skew, 68.8 ps at SS, is above release 3.0's 54.6 ps and
  the aim of 50 ps, and the clock tree's depth changed from 8 to 11 levels
  between placements of the same netlist.
* The narrowed global route keeps one M2 edge over capacity below the
  inner corner, and the routed slack on the router's estimate reads
  -2.2 ps at ``g_wm[3]``'s address; both stand in ``tb/pending``.
* The power recovery by slack did not act inside the flow, and its cause in
  the layout tool was not found.
* The SRAM figures rest on views whose clock-pin energy has no condition on
  the chip enable; a memory whose unselected cycles cost less would save
  less from its gate.
