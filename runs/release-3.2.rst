Release 3.2
===========

Release 3.2 of ``aqe`` is release 3.1 with the pixel ports mended: the
frame rules of the specification (Frames) and one transfer every 4/C
cycles at each port below C = 4 (``eco/lp2/rtl.patch``), taken only in
time for the join's next slot (``eco/lp2/pace.patch``), with the bench's
new cases (``eco/lp2/tb.patch``). It keeps release 3.1's outline, pins, pin
order and LEF, and it is laid out again by release 3.1's flow with the
settings of ``flow/lp2/``. Release 3.2's layout, views and digests are
those of commit 74d1e45, and its rows of ``runs/signoff.csv`` those of
commit 14c0226. The sources are those of commit cde4a71, which adds
``eco/lp2/pace.patch`` and leaves the netlist at C = 4 unchanged (Pace
after a wait, below). The sign-off runs of the layout, Layout and Sign-off
below, ran in the working checkout at commits 74d1e45 and 14c0226, and
those of Pace after a wait at commit cde4a71.

The frame rules
---------------

A model of the rules in Python (``model/frames.py``), written before the
RTL, joins two beat streams as the rules say, with both heads always
present. Its tests (``model/test_frames.py``, run by ``make test-scripts``)
apply every single fault of one port in frames of 16 x 2 and 18 x 3
groups, five frames back to back: a beat lost at each position, a beat
added at each position with each of the four flag values, ``tuser`` or
``tlast`` flipped on each beat, and the first beat sent twice, in the
first, second and third frame. Every case is in step again by the second
frame after the fault, with every beat taken. The tests also cut a 24 x 6
frame short after each group from the first stripe's end, run a lost
first source beat and a stray source ``tuser`` on group 289 in frames of
32 x 16 groups, and show release 3.1's rules leaving the ports a frame
apart on both. With the rule for a frame that starts on a held beat
taken out of the model, 13 of its 16 tests fail.

Before the RTL, the model compared candidate rules on the same cases. One
held a lone ``tuser`` only in the last stripe from column 2 on. It passed
every single fault but left a frame cut short after the first stripe a
frame apart for good, so the hold is kept everywhere after the first
stripe, and a frame that starts on a held beat takes a second lone
``tuser`` as stray. The model's cases were not run in the simulator, and
the model leaves out the pace and the hold-off.

Bench
-----

``make lp2-sim`` passed all 14 runs on the release 3.2 RTL: the 12 runs of
the design description, whose ``+test=errors`` now holds 15 single-fault
cases in 32 x 16 frames, and ``+test=pace`` at C = 2 and C = 1, which checks
that each port takes one group every 4/C cycles and that the turnaround is
at most 25 and 27 cycles. ``make lp2-before-check`` ran the 13 cases that
release 3.1 gets wrong and both pace runs on release 3.1's RTL, and each
failed as expected::

    lp2-before-check: PASS, 13 frame faults and 2 pace runs fail on release 3.1

The lost and flagless first beats fail on a wrong offset word (``frame 0
(32x16) block 0: expected 00148000, seen 000c0080``), the stray and doubled
``tuser`` on an offset word with no frame pending, and the pace runs on
``pix_src took a beat 1 cycles after its last one``. With the rate check
taken out of a scratch copy of the bench, release 3.1 read turnarounds of 27
cycles at C = 2 and 33 at C = 1, over 25 and 27. The two cases of a frame
cut short after its first stripe pass on release 3.1 too, whose rules
already handle them.

Sign-off's first run of ``aqe_lp2`` left control mutant 90 alive
(``~hold[0]`` stuck at 0 in the stray flag's mark). The case
``+fault=src_tuser_stripe_start`` puts the stray ``tuser`` on the first
group of stripe 2, where only that mark makes the port drop its rest, and a
copy of the RTL with the mutant fails it on an offset word with no frame
pending.

Pace after a wait
-----------------

The pace rule of ``eco/lp2/rtl.patch`` alone let a port take a beat every
4/C cycles, which is also the join's pace. Once a beat had waited past the
skid buffer's cycle, every later beat of that port waited as long while
the DMA streamed at full rate. The pace runs did not show it, since their
ports start from idle. With ``pix_src`` pausing for 4/C cycles before
group 1 of a 16 x 2 frame and losing that frame's last beat, rule 3 holds
the next frame's first source beat as the last group's data. After its
join slot, each prefiltered beat waits two cycles for its join instead of
one, in every frame after, and those frames read 26 cycles at C = 2 and 28
at C = 1. A start that comes later than the beats it joins does the same.

``eco/lp2/pace.patch`` lets a port take a beat below C = 4 only into an
empty buffer, 4/C cycles after its last one, and when the pace of the next
cycle is at most 1. A beat taken at the next edge then joins in the cycle
after, unless it waits for the other port or for a frame start. The terms
sit in the generate for C < 4, and at C = 4 the new pace term drives
nothing.

The pace run gains that case: six 16 x 2 frames back to back, the first
with the pause and the lost last beat on ``pix_src``. The first frame must
count one error, the five after it must read out exact with no beat left
waiting, and each of them must have its turnaround measured, which the
scoreboard holds to 25 cycles at C = 2 and 27 at C = 1.

==========================================  ==========================  ======================
Run at commit cde4a71                       Without ``pace.patch``      Release 3.2
==========================================  ==========================  ======================
Pace, C = 2, frames after the lost beat     26 cycles, BENCH FAIL       25 25 25 25 25
Pace, C = 1, frames after the lost beat     28 cycles, BENCH FAIL       27 27 27 27 27
``make lp2-sim``                                                        14 of 14 pass
==========================================  ==========================  ======================

``make lp2-before-check`` now also runs both pace runs on release 3.2's
RTL with ``eco/lp2/pace.patch`` reversed, and each fails on the
scoreboard's limit::

    BENCH FAIL pace: frame 9 turnaround 26 cycles, over 25 (time 616.051 ns)
    BENCH FAIL pace: frame 9 turnaround 28 cycles, over 27 (time 1042.291 ns)
    lp2-before-check: PASS, 13 frame faults and 2 pace runs fail on release 3.1, and 2 pace runs without eco/lp2/pace.patch

At C = 4, ``make lp2-synth`` on the mended sources gave a netlist byte for
byte equal to the one that release 3.2 and release 4.1 were laid out from,
so no stage of either layout ran again, and ``make lp2-layout-unchanged``
passed. ``make lp2-equiv-final`` and ``make rev41-equiv-final`` proved both
routed netlists equal to the mended RTL (``Verdict: EQUIVALENT (exit
0)``).

Sign-off ran again on the mended sources. ``signoff run
signoff/aqe_lp2.toml --record`` gave ``SIGNOFF PASS`` (30) with every
figure as before, so the row of ``runs/signoff.csv`` stayed as it was, and
``make lp2-checks`` passed its 16 checks. The release run (``--release``,
its own output folder) gave::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40343 die_area_um2=55942
      power_mw=76.832 period_ns=0.666 setup_slack_ns=0.022404 hold_slack_ns=0.009507 ...
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_lp2: 31 passed; not applicable: antenna, levels, faults

The case covers a pause on ``pix_src`` only. A start later than the beats
it joins, and the same pause and loss on ``pix_flt``, have no case of their
own. The scoreboard holds every measurable frame to the limit, those that
count errors too, which is stricter than the specification.

Layout
------

``make lp2-final`` ran release 3.1's flow on the release 3.2 netlist
(40,343 cells). The first routed layout passed sign-off with setup +22.4 ps
at SS, but ``make lp2-checks`` failed its SRAM clock check::

    FAIL: u_readout.g_wm\[1\].u_wm.u_macro arrives at 249.2 ps at SS, outside the registers' 256.3 to 287.1 ps

``flow/lp2/config.mk`` therefore adds release 4.0's step after detailed
routing, which steps an SRAM's clock feed to a slower or faster threshold
of the same footprint when the SRAM lands within 2 ps of either end of the
registers' span or outside it. The second layout's log::

    post_detail_route: registers of clk at 251.5 to 282.9 ps at SS, margin 2.0 ps
    post_detail_route: u_line_buffer.lb1.u_macro at 251.8 ps, feed clkbuf_sram_3 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R
    post_detail_route: u_readout.g_wm\[0\].u_wm.u_macro at 252.1 ps, feed clkbuf_sram_6 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R
    post_detail_route: u_readout.g_wm\[1\].u_wm.u_macro at 246.2 ps, feed clkbuf_sram_7 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R
    post_detail_route: u_readout.g_wm\[1\].u_wm.u_macro at 256.3 ps

The flow's routed slack on the router's estimate reads +6.1 ps at SS and
+12.0 ps of hold at FF, and the route with 5 points less capacity has no
edge over (``make lp2-slack-check``, ``make lp2-route-margin``).

Sign-off
--------

``signoff run signoff/aqe_lp2.toml --record`` on the second layout::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40343 die_area_um2=55942
      power_mw=76.832 period_ns=0.666 setup_slack_ns=0.022404 hold_slack_ns=0.009507 ...
    SIGNOFF PASS aqe_lp2: 30 passed; not applicable: antenna, levels, faults, record

``make lp2-checks`` passed its 16 checks on that layout and sign-off run,
among them::

    vt_share: 1455 spare and tie cells; without them SLVT 2327 of 48309 cells, 4.82%
    clk        slow       all           6627      221.8      287.1      65.3
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 438 to 439 flip-flops
    hold_cells: 970 hold cells of 49774 instances, limit 2421
    lp-lef-same: PASS, the release 3.2 LEF equals release 3.0's below the header line
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    lp-checks: PASS, 16 checks

``make lp2-equiv-final`` proved the routed netlist equal to the release 3.2
RTL, and ``make rev41-equiv-final`` release 4.1's (``Verdict: EQUIVALENT
(exit 0)``).

The release run in the working checkout, ``signoff run
signoff/aqe_lp2.toml --release`` (its own output folder), passed with
nothing open, and ``signoff lock`` passed::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_lp2: 31 passed; not applicable: antenna, levels, faults
    pass files: 0 of 36 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

CI
--

A dry run of 4a8d0f8 in a clean clone with an empty ``HOME``
(``.ci/run``) passed 88 of 88 steps in 30 minutes 21 seconds. The lane of
releases 1.0 to 2.1 summed 1,263 s and that of releases 3.0 to 4.1
1,822 s, of which release 3.2's eleven steps took 327 s (its layout
through detailed route 169 s, equal to its committed digests) and release
4.1's eleven steps 283 s (its layout 137 s). The model's tests, among them
those of the frame rules, ran in the first step. Commit a874da7 adds to
the second lane release 3.2's bench runs with the pace runs at C = 2 and
C = 1 and ``make lp2-before-check``, and a dry run of it passed 90 of 90
steps in 22 minutes 59 seconds (lanes 938 s and 1,375 s), the two new
steps taking 10 s and 6 s. Commit cde4a71 adds the pace case to
``make lp2-sim`` and two runs to ``make lp2-before-check``. A dry run of it
passed 90 of 90 steps in 41 minutes 56 seconds, while the sign-off runs of
releases 3.2 and 4.1 ran beside it (lanes 1,572 s and 2,515 s). Release
3.2's layout through detailed route took 365 s and equalled its committed
digests, and the two changed steps took 15 s and 11 s. A dry run of
218a6f9, which adds only records to cde4a71, passed 90 of 90 steps in 28
minutes 1 second with nothing beside it (lanes 1,153 s and 1,681 s).
