Release 3.1
===========

Release 3.1 of ``aqe`` is the low-power stepping of release 3.0: release
2.1's RTL with the patch of ``eco/lp/``, in which each SRAM is clocked
through a gate of its own and the pixel port's prepared set is gated,
synthesized for 666 ps and laid out again by ``flow/lp.mk`` inside release
3.0's outline, with its pins, pin order, bumps and LEF (``runs/lp-1.rst``).
Release 3.1 is commit b4ac2f9. Its layout and views are those of commit
11957f5; the commits from 11957f5 to b4ac2f9 change only the build of an
empty folder, the sign-off target and the records. The whole ``make
signoff`` of the six releases from a fresh clone of b4ac2f9 passed, and the
release run of ``aqe_lp`` passed in that clone, as the sections below give.

Sign-off of the release 3.1 layout
----------------------------------

In the working checkout, ``make lp-final`` rebuilt the layout from the
committed settings equal to trial 4's (final DEF and GDS digests), ``make
lp-views`` rebuilt views equal to the committed ones, and ``signoff run
signoff/aqe_lp.toml --record`` passed and wrote the 16 figures of
``aqe_lp`` into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40563
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7591.5 wire_length_um=3.8701e+05
      power_mw=77.817 period_ns=0.666 setup_slack_ns=0.014888 hold_slack_ns=0.0087 ...
    SIGNOFF PASS aqe_lp: 30 passed; not applicable: antenna, levels, faults, record

``make lp-checks`` then passed its 16 checks on that layout and sign-off
run, the narrowed route's edge passing as listed in ``tb/pending``::

    vt_share: 1455 spare and tie cells; without them SLVT 1953 of 51548 cells, 3.79%
    slice_report: PASS
    clk        slow       all           6623      205.4      274.2      68.8
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1422 hold cells of 53013 instances, limit 2421
    route_overflow: overflow listed as route_overflow in tb/pending
    lp-lef-same: PASS, the release 3.1 LEF equals release 3.0's below the header line
    power_table: PASS
    lp-gate-check: PASS, 2 wrong enables caught by the assertion
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    lp-checks: PASS, 16 checks

The release run in the working checkout, ``signoff run
signoff/aqe_lp.toml --release`` (its own output folder), passed with
nothing open, and ``signoff lock`` passed::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_lp: 31 passed; not applicable: antenna, levels, faults
    LOCK PASS

The first fresh clones
----------------------

Commit 11957f5 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` started. It
rebuilt releases 1.0 to 3.0 (releases 1.0, 2.0 and 2.1 equal to their
digests) and stopped after 22 minutes, before release 3.1's floorplan: no
rule made ``build/lp/synth/aqe.v``, which the working checkout and CI had
always built before the layout. Commit 82f0e49 adds the rule. The clone was
moved to 82f0e49 and ``make signoff`` run again in it, with the folders of
the first run in place. It built release 3.1's synthesis, layout, views and
equivalence proof, and release 3.0's layout equal to its digests, and it
was stopped when its first sign-off began, to run the sign-offs three at a
time (commit 90975c5, ``SIGNOFF_JOBS``). The clone was moved to 90975c5 and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` run there. Its
layouts, views and proofs were up to date, and three sign-offs started
beside the release run of ``aqe_lp`` and ``make lp-checks`` in the working
checkout. The machine's 47 GB of memory ran out, and the sign-offs of
``aqe_eco1`` and ``aqe_rev2`` were killed; no sign-off of that run
finished.

What the clone showed: release 3.1's final DEF and GDS equal those of the
working checkout, its built Liberty views equal the committed ones, its
routed netlist is equivalent to the release 3.1 RTL (the equivalence
checker's verdict EQUIVALENT), and the layouts of releases 1.0, 2.0, 2.1
and 3.0 equal their committed digests. Not run in it: the six sign-offs
and the project's checks.

CI
--

A CI dry run of commit 4021c91 (the release 3.1 layout and checks with the
first documents) in a clean clone with an empty HOME passed 54 steps in 23
minutes 9 seconds: 32 in the lane of releases 1.0 to 2.1 (23 minutes) and
22 in the lane of releases 3.0 and 3.1 (13 minutes 30 seconds), side by
side under one ``make -j2``. Release 3.1's eleven steps took 6 minutes 28
seconds (sign-off of sources and bench 91 s, the wrong-enable runs 2 s,
synthesis 18 s, layout through detailed route 209 s, equivalence 44 s, the
rest 24 s). Its routed slack on the router's estimate read -2.2 ps and its
narrowed route one edge over, both passed as listed in ``tb/pending``.
Commits after 4021c91 add the rule for release 3.1's netlist, which CI's
order of steps never needed, the sign-off target's jobs and records.

A CI dry run of commit 849f0b1 (release 3.1 with its release records) in
a clean clone with an empty HOME passed 54 of 54 steps in 21 minutes 33
seconds: the lane of releases 1.0 to 2.1 summed 1,289 seconds over its 32
steps and the lane of releases 3.0 and 3.1 747 seconds over its 22, side
by side under one ``make -j2``. Release 3.1's eleven steps took 389
seconds (sign-off of sources and bench 88 s, the wrong-enable runs 2 s,
synthesis 19 s, layout through detailed route 211 s, equivalence 43 s,
the rest 26 s).

The whole run at b4ac2f9
------------------------

Commit b4ac2f9 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` (one sign-off at
a time, the default) rebuilt all six releases from the RTL to the GDS,
built the hand-off views of each, proved each routed netlist equal to its
RTL, signed off each configuration and ran the project's checks on each
layout. Nothing else ran on the machine. It took 122 minutes (2:02:11): 25
minutes for the layouts, views and proofs, and the rest for the six
sign-offs and their checks. Its largest process held 9.6 GB, and the
machine's memory in use peaked at 20.4 GB, during the layouts.

Every configuration passed, every check passed, and the layouts of
releases 1.0, 2.0, 2.1 and 3.0 equalled their committed digests. Release
3.1's final DEF and GDS equalled those of the working checkout (trial 4's
digests), every LEF and Liberty view of the six releases equalled the
committed one in ``views/``, and the 16 recorded figures of each
configuration equalled the committed rows of ``runs/signoff.csv`` (the
clone's copy was unchanged after ``--record``). Closing lines, in the
log's order; the five digest lines come from the layout builds before
the sign-offs: release 1.0, release 2.0, release 2.0 again as the base
that release 2.1's patch starts from, release 2.1 and release 3.0. The
clone printed the route margin's line with its own absolute path to
``tb/pending``, which is shown here relative::

    layout_digest: PASS, the layout equals the committed one
    layout_digest: PASS, the layout equals the committed one
    layout_digest: PASS, the layout equals the committed one
    layout_digest: PASS, the layout equals the committed one
    layout_digest: PASS, the layout equals the committed one
    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    SIGNOFF PASS aqe_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    rev2-checks: PASS, 11 checks
    SIGNOFF PASS aqe_eco2: 30 passed; not applicable: antenna, levels, faults, record
    eco2-checks: PASS, 12 checks
    SIGNOFF PASS aqe_rev3: 30 passed; not applicable: antenna, levels, faults, record
    rev3-checks: PASS, 13 checks
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40563
      die_area_um2=55942 core_area_um2=53917 cell_area_um2=7591.5 wire_length_um=3.8701e+05
      power_mw=77.817 period_ns=0.666 setup_slack_ns=0.014888 hold_slack_ns=0.0087
      timed_endpoints=29504 exceptions=14 excepted_endpoints=544 max_delays_ns=7.665
      pixels_per_ns=24.024
    SIGNOFF PASS aqe_lp: 30 passed; not applicable: antenna, levels, faults, record
    vt_share: 1455 spare and tie cells; without them SLVT 1953 of 51548 cells, 3.79%
    clk        slow       all           6623      205.4      274.2      68.8
    hold_cells: 1422 hold cells of 53013 instances, limit 2421
    route_overflow: overflow listed as route_overflow in tb/pending
    power_table: views 44.577 mW, assumed SRAM power 33.240 mW, together 77.817 mW against sign-off's 77.817 mW
    lp-gate-check: PASS, 2 wrong enables caught by the assertion
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    lp-checks: PASS, 16 checks
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:02:11

The release run of ``aqe_lp`` then ran in the same clone, in its own
output folder (``signoff run signoff/aqe_lp.toml --release --out
build/signoff-lp-release``, 15 minutes), and ``signoff lock`` after it::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  frozen       4 of 4 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  power        4 of 4 items passed, 704 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  mutants      2 of 2 items passed, 917 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aqe_lp: 31 passed; not applicable: antenna, levels, faults
    pass files: 0 of 32 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Figures of the hand-off table
-----------------------------

The README's table of release 3.1's targets (Targets and results) takes
its figures from the lines above and from the lines below. These lines of ``make lp-checks`` in
the whole run at b4ac2f9 give the slice placement, scan shift, spare
reach, the SRAM clocks and the flow's own global route (``make
lp-final``)::

    route_overflow: congestion table 1 totals 0
    scan_shift: 16 chains of 437 to 438 flip-flops, 1 lockup latches
    scan_shift: 16 chains, longest 438, shifting 1378 cycles
    scan_shift: PASS
    slice_report: 3045 register bits, worst 0.00 rows (u_stat_array.pass[0]$_SDFFE_PP0P_), 0 over 1 row
    spare_report: 97 clusters, 97 with the expected mix and wiring
    spare_report: distance to the nearest cluster: 51548 cells, worst _53149_ at 12.85 um from cluster 021, ...
    Registers of clk: 6613, late arrival at SS 239.3 to 274.2 ps
    SRAM                                 SS (ps)   gate in   TT slew
    u_block_stage.g_ca\[0\].u_ca.u_macro   251.2     193.8      41.8
    u_block_stage.g_ca\[1\].u_ca.u_macro   256.8     197.3      41.9
    u_line_buffer.lb0.u_macro             251.9     192.7      42.0
    u_line_buffer.lb1.u_macro             251.2     192.7      41.1
    u_line_buffer.lb2.u_macro             247.7     181.0      41.8
    u_line_buffer.lb3.u_macro             245.1     180.4      41.6
    u_readout.g_wm\[0\].u_wm.u_macro       240.9     173.3      44.7
    u_readout.g_wm\[1\].u_wm.u_macro       255.6     193.0      43.4
    u_readout.g_wm\[2\].u_wm.u_macro       251.6     191.6      43.5
    u_readout.g_wm\[3\].u_wm.u_macro       253.3     193.2      43.0

The SRAM table is shown without its column of clock-pin drivers, each of
which is the SRAM's own clock gate. The equivalence proof of the routed
netlist against the release 3.1 RTL (``make lp-equiv-final``) in the same
run ended with the verdict EQUIVALENT.

The clone of b4ac2f9 was removed before its sign-off reports were read
item by item, so the items below come from sign-off's report of
``aqe_lp`` in the whole run at c635c28 (``runs/release-4.0.rst``), which
rebuilt release 3.1's layout equal to its digests and gave the same 16
recorded figures. They are printed as check, item and text, with the
folders of the mutants' table and the deck's markers and the ends of the
port registers' texts left out. The last line holds four of the report's
figures::

    slack     setup/func/SS              0.014888 ns (at least 0), u_block_stage.write_valid$_SDFF_PP0_/QN to u_readout.g_wm[3].u_wm.u_macro/addr_in[1]
    slack     output_setup/func/SS       0.097544 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to qp_tvalid
    slack     hold/func/SS               0.023324 ns (at least 0), u_readout.g_bank[0].bank_strength[3]$_DFFE_PP_/QN to u_readout.spare_valid$_SDFF_PP0_/SI
    slack     setup/func/TT              0.11234 ns (at least 0), qp_tready to u_readout.frames[10]$_SDFFE_PP0P_/D
    slack     hold/func/TT               0.014839 ns (at least 0), u_readout.g_bank[0].bank_strength[3]$_DFFE_PP_/QN to u_readout.spare_valid$_SDFF_PP0_/SI
    slack     setup/func/FF              0.14932 ns (at least 0), qp_tready to u_readout.frames[10]$_SDFFE_PP0P_/D
    slack     hold/func/FF               0.0087 ns (at least 0), pix_flt_tuser to u_pixel_in.g_port[1].g_slot[1].stored[161]$_DFF_P_/D
    slack     output_hold/func/FF        0.041323 ns (at least 0), u_block_stage.col_block$_DFF_P_/QN to scan_out[4]
    slack     setup/shift/SS             4.9043 ns (at least 0), u_reg_file.pub_cfg[96]$_SDFF_PP0_/QN to scan_lockup_0_0/D
    slack     hold/shift/SS              0.023324 ns (at least 0), u_readout.g_bank[0].bank_strength[3]$_DFFE_PP_/QN to u_readout.spare_valid$_SDFF_PP0_/SI
    slack     setup/shift/TT             4.9234 ns (at least 0), u_reg_file.pub_cfg[96]$_SDFF_PP0_/QN to scan_lockup_0_0/D
    slack     hold/shift/TT              0.014839 ns (at least 0), u_readout.g_bank[0].bank_strength[3]$_DFFE_PP_/QN to u_readout.spare_valid$_SDFF_PP0_/SI
    slack     setup/shift/FF             4.9351 ns (at least 0), u_reg_file.pub_cfg[96]$_SDFF_PP0_/QN to scan_lockup_0_0/D
    slack     hold/shift/FF              0.0087 ns (at least 0), pix_flt_tuser to u_pixel_in.g_port[1].g_slot[1].stored[161]$_DFF_P_/D
    clocks    port_skew/func/SS/ring_clk 0.0017772 ns (at most 0.2), ...; 0 of 92 port registers over
    clocks    port_skew/func/SS/clk      0.018804 ns (at most 0.0333), ...; 0 of 742 port registers over
    clocks    slew/func/TT               33.284 ps (at most 60), u_window_unit.stage1_column_x[14]$_DFF_P_/CLK; 0 of 7015 pins over
    ir        drop/VDD                   1.2401 % (at most 3), 8.68 mV at u_line_buffer.lb2.u_macro (197.846, 73.968)
    ir        drop/VSS                   1.1709 % (at most 3), 8.2 mV at u_line_buffer.lb0.u_macro (141.578, 73.968)
    power     total                      77.82 mW on the run test=workload, mode func, corner TT
    routing   rules                      0 violations
    drc       deck                       ran 258 rules
    lvs       opens                      0 of 55973 nets open
    coverage  lines                      96.748 % (at least 90), 1190 of 1230 covered
    coverage  branches                   94.037 % (at least 90), 615 of 654 covered
    mutants   all                        90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants   control                    95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
    rtl       outputs                    45 of 45 outputs proved equal to the RTL
    rtl       random                     0 differences from the RTL in 64 random runs of 20000 cycles
    figures   bench_pixels_per_cycle=16 bench_turnaround_cycles=24 pixels_per_ns=24.024 die_area_um2=55941.7

Release 4.0's outline check, run by hand on the final DEF of release 3.1
from the whole run at c635c28 (its digest equal to
``signoff/aqe_lp.layout.digests``) with release 3.1's own bounds
(``--max-area 41957 --min-notch 118.26 --max-box 55942``), gives the
outline that the README compares with release 4.0's::

    outline_check: 6 vertices, bounding box 236.520 x 236.520 um (55941.7 um2), outline 41956.3 um2
    outline_check: notch 118.260 x 118.260 um, legs 118.260 um west and 118.260 um south
    outline_check: PASS

Still open
----------

The items that release 3.1 leaves open are those of the README (Closed
and open items, Known limits): the skew aim of 50 ps (68.8 ps), the one M2
edge over capacity in the global route with 5 points less capacity (``route_overflow``), the
routed slack on the router's estimate (-2.2 ps, ``flow_setup_slack``), the
power recovery by sizing down, which changed no cell in the flow, and the
trials' single placement draws (``runs/lp-1.rst``).
