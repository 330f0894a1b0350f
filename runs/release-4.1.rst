Release 4.1
===========

Release 4.1 of ``aqe`` is release 3.2's netlist on release 4.0's L: the
same outline, pins, pin order and LEF as release 4.0, laid out again by
release 4.0's flow and settings (``flow/rev4.mk``, ``flow/rev4/``) in
``build/rev41/``, with a step of its own after detailed routing
(``flow/rev41/``, Clock skew below). Its layout, views and record rows
are those of commit 4a8d0f8, at which they were built and signed off in
the working checkout. Release 4.1 is commit cde4a71, whose sources add
``eco/lp2/pace.patch`` and leave the netlist at C = 4 byte for byte
unchanged (Pace after a wait, below).

Layout
------

``make rev41-final`` ran release 4.0's settings on the release 3.2 netlist.
The flow's own global route kept 4 edges over capacity, one track each,
where release 4.0 had none::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (110.6, 103.7) (112.9, 106.0) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

The edges lie at the west leg's edge 0 to 2.8 um north of the inner corner.
The nets on them are long north-south wires of the repair's buffers
between the line buffer's registers in the south leg and the window unit
and pixel ports in the west leg, the clock trunk ``clknet_1_0_0_clk`` and a
scan-enable leaf. The corner's blockage (10% density within 10 um west,
6 um below and 24 um above the corner) keeps placement out, but the
repair's buffers land there after it is taken off. Four variants were
judged at global route, each in a folder of its own:

=====  ==========================================  =========  ===============================
Trial  Change from release 4.0's settings          Overflow   Setup at SS, router's estimate
=====  ==========================================  =========  ===============================
\-     none (adopted)                              4 edges    +1.0 ps at global route,
                                                              -13.6 ps routed
T1     corner blockage at 0%                       0          -21.4 ps at global route
T2     cells swell at 0.65 of capacity             3 edges    \-
T3     corner blockage at 5%                       0          -11.0 ps at global route,
                                                              -12.8 ps routed
T4     corner blockage at 0%, 12 um above          3 edges    -6.6 ps at global route
V2     T2 and T3 together                          2 edges    -25.4 ps at global route
V3     corner blockage at 7.5%                     1 edge     -34.7 ps at global route
=====  ==========================================  =========  ===============================

T3 was routed and taken through sign-off's extraction, where it failed
setup at SS by 7.2 ps on 22 ends (``u_stat_array.stage2_sum_yy``). T1's
route with 5 points less capacity kept 17 edges. The setup of the other
draws moved by up to 35 ps with each change, so no blockage was kept, and
release 4.1 keeps release 4.0's placement settings. The four edges stand in
``tb/pending`` as release 4.1's clause of ``route_overflow``, which the
route stage reads (``make rev41-route``), and detailed routing left no
violation.

On the router's estimate this first routed layout had one negative setup
end::

    u_readout.g_wm[1].u_wm.u_macro/addr_in[5] (fakeram7_2048x39)  877.1  890.7  -13.6 (VIOLATED)

Sign-off on the extracted wires gave every end at least +10.7 ps, and the
weight map's address is the estimate's known gap (``runs/rev4-1.rst``). The
route with 5 points less capacity keeps 15 edges, 9 at the inner corner, 4
in the corridor and 2 in the north band, against release 4.0's 16 (release
4.1's clause of ``route_overflow``). The outline, the tree's 9 levels and
the LEF's ports and order pass::

    outline_check: notch 118.260 x 118.260 um, legs 113.400 um west and 104.760 um south
    clock_levels: PASS, 9 levels as planned
    lef_pin_order: PASS, 418 signal pins

Clock skew
----------

The first routed layout passed sign-off (SIGNOFF PASS, 30, setup +10.7 ps
at SS, 78.50 mW), but ``make rev41-checks`` failed its clock report::

    clk        slow       all           6627      232.4      317.0      84.6
    Failure: clock clk has 84.6 ps of skew at scene slow, over 75.0 ps

The latest sinks were the pixel ports' buffer registers behind their slot
gates (up to 317.0 ps late at SS, ``u_pixel_in.g_port[0].g_slot[1]``) and
the valid registers of the statistics array and window unit, on the
``clk`` leaves 21 to 32, under LVT branch buffers near the inner corner and
the slot gates' LVT subtrees. Release 4.0 read 69.9 ps. ``flow/rev41/``
therefore adds a step after detailed routing, after release 4.0's SRAM
step: each register later than the earliest early arrival by more than
72 ps has the nearest buffer above it that can go faster stepped one
threshold faster, within its footprint, in up to three passes. Run on the
first layout's routed database alone, on the step's own extraction, it
stepped 30 buffers from LVT to SLVT, took the skew from 80.8 to 67.3 ps,
and moved setup at SS from +1.0 to -3.2 ps and hold at FF from +10.2 to
+7.9 ps on that extraction, which read setup 9.7 ps lower than sign-off's.
The flow then ran again with the step::

    post_detail_route: pass 1, clk arrivals 232.3 to 313.1 ps at SS, skew 80.8 ps against 72.0
    post_detail_route: pass 2, clk arrivals 232.3 to 306.1 ps at SS, skew 73.8 ps against 72.0
    post_detail_route: pass 3, clk arrivals 232.3 to 299.5 ps at SS, skew 67.3 ps against 72.0

The step moves the SRAMs' clocks too where they hang below a stepped
buffer. On the router's estimate the routed layout now reads -18.2 ps at
the same address pin of ``g_wm[1]``, whose required time moved 4.6 ps
earlier, and -25.8 ps over four ends (``g_wm[3]`` -5.8 ps, the statistics
array -0.7 ps, ``g_wm[0]`` -0.5 ps). The clause of ``flow_setup_slack``
gives those figures. The route with 5 points less capacity keeps the same
15 edges.

Sign-off
--------

``signoff run signoff/aqe_rev41.toml --record`` on the layout with the
step::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        7 of 7 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40343 die_area_um2=51665
      power_mw=78.549 period_ns=0.666 setup_slack_ns=0.006741 hold_slack_ns=0.007595 ...
    SIGNOFF PASS aqe_rev41: 30 passed; not applicable: antenna, levels, faults, record

Against the first layout, setup at SS fell from +10.7 to +6.7 ps, under
the aim of +10 ps (``u_stat_array.stage2_sum_xy[0][14]`` to
``stage3_sum_xy[21]``), and hold at FF from +9.7 to +7.6 ps, above the aim
of +5 ps. ``make rev41-checks`` passed its 18 checks on that layout and
sign-off run, among them::

    vt_share: 1200 spare and tie cells; without them SLVT 1677 of 51884 cells, 3.23%
    clk        slow       all           6627      232.4      302.9      70.5
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 438 to 439 flip-flops
    hold_cells: 1543 hold cells of 53094 instances, limit 2421
    route_overflow: 15 overflowing edges, within the row's 15
    lef_pin_order: PASS, 418 signal pins
    outline_check: PASS
    clock_levels: PASS, 9 levels as planned
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    rev4-checks: PASS, 18 checks

``make rev41-equiv-final`` proved the routed netlist of the layout with the
step equal to the release 3.2 RTL (``Verdict: EQUIVALENT (exit 0)``).

The release run in the working checkout at commit 4a8d0f8, ``signoff run
signoff/aqe_rev41.toml --release`` (its own output folder), passed with
nothing open, and ``signoff lock`` passed::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_rev41: 31 passed; not applicable: antenna, levels, faults
    pass files: 0 of 36 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Pace after a wait
-----------------

Release 4.1 takes release 3.2's sources, so it takes ``eco/lp2/pace.patch``
too (the release 3.2 record, Pace after a wait). Its netlist at C = 4 is
release 3.2's, byte for byte equal to the one laid out, so no stage of the
layout ran again. ``make rev41-equiv-final`` proved the routed netlist
equal to the mended RTL (``Verdict: EQUIVALENT (exit 0)``).

Sign-off ran again on the mended sources. ``signoff run signoff/aqe_rev41.toml
--record`` gave ``SIGNOFF PASS`` (30) with every figure as before, so the
row of ``runs/signoff.csv`` stayed as it was, and ``make rev41-checks``
passed its 18 checks. The release run (``--release``, its own output
folder) and ``signoff lock`` gave::

    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40343 die_area_um2=51665
      power_mw=78.549 period_ns=0.666 setup_slack_ns=0.006741 hold_slack_ns=0.007595 ...
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_rev41: 31 passed; not applicable: antenna, levels, faults
    pass files: 0 of 36 locked files are missing or changed
    LOCK PASS

No whole ``make signoff`` of the nine releases ran from a fresh clone.
