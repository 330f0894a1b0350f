Release 4.0
===========

Release 4.0 of ``aqe`` is release 3.1 on a smaller L: release 3.1's
netlist laid out again by ``flow/rev4.mk`` on an L of 37,679.4 um² with a
west leg of 113.4 um, a south leg of 104.76 um and the lookahead block's
notch of 118.26 um, keeping release 3.1's ports and their order on each
edge (``runs/rev4-1.rst``). Release 4.0 is commit c635c28, at which its
layout, views and record row were built and signed off in the working
checkout. The whole ``make signoff`` of the seven releases from a fresh
clone of c635c28 passed, and the release run of ``aqe_rev4`` passed at
that commit, as the sections below give.

Sign-off of the release 4.0 layout
----------------------------------

In the working checkout, ``make rev4-final`` built the layout from the
committed settings, ``make rev4-views`` wrote the committed views, and
``signoff run signoff/aqe_rev4.toml --record`` passed and wrote the 16
figures of ``aqe_rev4`` into ``runs/signoff.csv``::

    PASS  frozen       2 of 2 items passed
    PASS  goals        7 of 7 items passed
    figures: bench_pixels_per_cycle=16 bench_turnaround_cycles=24 synth_cells=40563
      die_area_um2=51665 core_area_um2=49719 cell_area_um2=7219.8 wire_length_um=3.9144e+05
      power_mw=77.141 period_ns=0.666 setup_slack_ns=0.01 hold_slack_ns=0.01039 ...
    SIGNOFF PASS aqe_rev4: 30 passed; not applicable: antenna, levels, faults, record

``make rev4-checks`` passed its 18 checks on that layout and sign-off run,
the narrowed route's edges passing as listed in ``tb/pending``::

    vt_share: 1200 spare and tie cells; without them SLVT 3123 of 48809 cells, 6.40%
    clk        slow       all           6623      219.4      289.3      69.9
    clock_report: PASS
    spare_report: PASS
    scan_rule: PASS, 16 chains of 437 to 438 flip-flops
    hold_cells: 1532 hold cells of 50019 instances, limit 2421
    route_overflow: overflow listed as route_overflow in tb/pending
    lef_pin_order: PASS, 418 signal pins
    outline_check: notch 118.260 x 118.260 um, legs 113.400 um west and 104.760 um south
    clock_levels: PASS, 9 levels as planned
    power_table: PASS
    lp-gate-check: PASS, 2 wrong enables caught by the assertion
    sram_clocks: PASS, 10 SRAMs each behind a gate of its own
    rev4-checks: PASS, 18 checks

The release run in the working checkout at c635c28, ``signoff run
signoff/aqe_rev4.toml --release`` (its own output folder), passed with
nothing open, and ``signoff lock`` passed::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aqe_rev4: 31 passed; not applicable: antenna, levels, faults
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

CI
--

A dry run of f81f69f, whose files differ from c635c28 only in the runs
table and sign-off's record rows, in a clean clone with an empty ``HOME``
(``.ci/run``) passed 66 of 66 steps in 27 minutes 58 seconds, while a
sign-off of ``aqe_rev4`` ran beside it. The lane of releases 1.0 to 2.1
summed 1,675 s and that of releases 3.0, 3.1 and 4.0 1,535 s, of which
release 4.0's eleven steps took 427 s and its layout through detailed
route 254 s. CI therefore keeps the layout steps of releases 1.0 and 1.1.

The whole run at c635c28
------------------------

Commit c635c28 was cloned afresh beside the locked files, with ``build/``
an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` ran there with
one sign-off at a time. It took 171 minutes (10,272 s), and the memory in
use peaked at 31.4 GB while the release run of the working checkout ran
beside it for 40 minutes. It rebuilt all seven releases, and the layouts
of releases 1.0, 2.0, 2.1, 3.0 and 3.1 came out equal to their committed
digests (six ``layout_digest: PASS`` lines). Release 4.0's final DEF and
GDS equal those of the working checkout, and its LEF and Liberty views the
committed ones. After ``--record``, ``runs/signoff.csv`` in the clone was
unchanged::

    SIGNOFF PASS aqe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS aqe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    eco1-checks: PASS, 8 checks
    SIGNOFF PASS aqe_rev2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    rev2-checks: PASS, 11 checks
    SIGNOFF PASS aqe_eco2: 30 passed; not applicable: antenna, levels, faults, record
    eco2-checks: PASS, 12 checks
    SIGNOFF PASS aqe_rev3: 30 passed; not applicable: antenna, levels, faults, record
    rev3-checks: PASS, 13 checks
    SIGNOFF PASS aqe_lp: 30 passed; not applicable: antenna, levels, faults, record
    lp-checks: PASS, 16 checks
    SIGNOFF PASS aqe_rev4: 30 passed; not applicable: antenna, levels, faults, record
    rev4-checks: PASS, 18 checks

The clone's own release run of ``aqe_rev4`` was stopped unfinished when
the whole run ended, since the release run at the same commit had passed
in the working checkout.

Figures of the hand-off table
-----------------------------

The README's table of release 4.0's targets (Targets and results) takes
its figures from the lines above and from the lines below. These lines of ``make rev4-checks``
and ``make rev4-final`` in the whole run at c635c28 give the slice
placement, scan shift, spare reach, the SRAM clocks and the flow's own
global route::

    route_overflow: congestion table 1 totals 0
    scan_shift: 16 chains of 437 to 438 flip-flops, 1 lockup latches
    scan_shift: 16 chains, longest 438, shifting 1378 cycles
    scan_shift: PASS
    slice_report: 3045 register bits, worst 0.00 rows (u_stat_array.pass[0]$_SDFFE_PP0P_), 0 over 1 row
    spare_report: distance to the nearest cluster: 48809 cells, worst _73184_ at 12.20 um from cluster 060, ...
    route_overflow: congestion table 1 totals 16
    outline_check: 6 vertices, bounding box 231.660 x 223.020 um (51664.8 um2), outline 37679.4 um2
    clock_levels: sinks by levels 6 3 7 6 8 3812 9 2802
    power_table: views 43.901 mW, assumed SRAM power 33.240 mW, together 77.141 mW against sign-off's 77.141 mW
    Registers of clk: 6613, late arrival at SS 254.1 to 289.3 ps
    SRAM                                 SS (ps)   gate in   TT slew
    u_block_stage.g_ca\[0\].u_ca.u_macro   268.8     209.3      41.9
    u_block_stage.g_ca\[1\].u_ca.u_macro   267.8     204.5      42.1
    u_line_buffer.lb0.u_macro             258.2     201.3      42.6
    u_line_buffer.lb1.u_macro             263.7     206.2      41.7
    u_line_buffer.lb2.u_macro             264.6     201.0      42.7
    u_line_buffer.lb3.u_macro             258.7     193.3      41.6
    u_readout.g_wm\[0\].u_wm.u_macro       267.5     203.7      48.5
    u_readout.g_wm\[1\].u_wm.u_macro       266.6     205.2      43.5
    u_readout.g_wm\[2\].u_wm.u_macro       273.4     212.4      43.3
    u_readout.g_wm\[3\].u_wm.u_macro       273.5     210.6      43.7

The first ``route_overflow`` line is the flow's own global route and the
second the route with 5 points less capacity. The SRAM table is shown
without its column of clock-pin drivers, each of which is the SRAM's own
clock gate. The equivalence proof of the routed netlist against the
release 3.1 RTL (``make rev4-equiv-final``) in the same run ended with the
verdict EQUIVALENT.

These items come from sign-off's report of the release run at c635c28 in
the working checkout, printed as check, item and text, with the folders of
the mutants' table and the deck's markers and the ends of the port
registers' texts left out. The last line holds four of the report's
figures::

    slack     setup/func/SS              0.01 ns (at least 0), u_window_unit.stage6_coef[17]$_DFFE_PP_/QN to u_window_unit.stage7_weighted[2][16]$_DFF_P_/D
    slack     output_setup/func/SS       0.075794 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to qp_tvalid
    slack     hold/func/SS               0.029518 ns (at least 0), u_block_stage.prod_high[8]$_DFF_P_/QN to u_block_stage.prod_high[9]$_DFF_P_/SI
    slack     setup/func/TT              0.10328 ns (at least 0), qp_tready to u_readout.frames[9]$_SDFFE_PP0P_/D
    slack     hold/func/TT               0.017552 ns (at least 0), u_pixel_in.grp_flt[80]$_DFF_P_/QN to u_pixel_in.grp_flt[77]$_DFF_P_/SI
    slack     setup/func/FF              0.13897 ns (at least 0), qp_tready to u_readout.frames[9]$_SDFFE_PP0P_/D
    slack     hold/func/FF               0.01039 ns (at least 0), u_stat_array.pass[0]$_SDFFE_PP0P_/QN to u_pixel_in.g_port[1].g_slot[0].stored[34]$_DFF_P_/SI
    slack     output_hold/func/FF        0.04124 ns (at least 0), u_block_stage.ca_data[0][0]$_DFFE_PP_/QN to scan_out[0]
    slack     setup/shift/SS             4.8865 ns (at least 0), scan_lockup_0_0/Q to u_readout.read_macro[1]$_DFF_P_/SI
    slack     hold/shift/SS              0.029518 ns (at least 0), u_block_stage.prod_high[8]$_DFF_P_/QN to u_block_stage.prod_high[9]$_DFF_P_/SI
    slack     setup/shift/TT             4.9273 ns (at least 0), u_reg_file.pub_cfg[73]$_SDFF_PP0_/QN to scan_lockup_0_0/D
    slack     hold/shift/TT              0.017552 ns (at least 0), u_pixel_in.grp_flt[80]$_DFF_P_/QN to u_pixel_in.grp_flt[77]$_DFF_P_/SI
    slack     setup/shift/FF             4.9388 ns (at least 0), u_reg_file.pub_cfg[73]$_SDFF_PP0_/QN to scan_lockup_0_0/D
    slack     hold/shift/FF              0.01039 ns (at least 0), u_stat_array.pass[0]$_SDFFE_PP0P_/QN to u_pixel_in.g_port[1].g_slot[0].stored[34]$_DFF_P_/SI
    clocks    port_skew/func/SS/ring_clk 0.0016449 ns (at most 0.2), ...; 0 of 92 port registers over
    clocks    port_skew/func/SS/clk      0.018073 ns (at most 0.0333), ...; 0 of 742 port registers over
    clocks    slew/func/TT               24.625 ps (at most 60), u_cfg_sync.cfg_shadow[90]$_SDFF_PP0_/CLK; 0 of 7015 pins over
    ir        drop/VDD                   1.2087 % (at most 3), 8.46 mV at u_line_buffer.lb0.u_macro (136.718, 60.48)
    ir        drop/VSS                   1.3104 % (at most 3), 9.17 mV at rebuffer3614 (7.182, 215.46)
    power     total                      77.14 mW on the run test=workload, mode func, corner TT
    routing   rules                      0 violations
    drc       deck                       ran 258 rules
    lvs       opens                      0 of 53354 nets open
    coverage  lines                      96.748 % (at least 90), 1190 of 1230 covered
    coverage  branches                   94.037 % (at least 90), 615 of 654 covered
    mutants   all                        90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants   control                    95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
    rtl       outputs                    45 of 45 outputs proved equal to the RTL
    rtl       random                     0 differences from the RTL in 64 random runs of 20000 cycles
    figures   bench_pixels_per_cycle=16 bench_turnaround_cycles=24 pixels_per_ns=24.024 die_area_um2=51664.8

The survivors are mutants 7, 21 and 32 of the full draw and 107 of the
control draw, the same as in release 3.1's sign-off. Mutant 21 resets
``pass`` in the statistics array to 1, and mutant 107 takes the reset off
``col_valid`` in the block stage, which are the changes of release 1.0's
mutants 20 and 105 (``runs/mutants-1.rst``). Mutants 7 and 32 change the
block stage's half prediction for the weight map's clock gates
(``wm_next_half``). ``runs/mutants-2.rst`` shows through the RTL that no
legal frame reaches the term that 7 and 32 change. It also says that the
reasoning of ``runs/mutants-1.rst`` for 20 and 105 was not worked through
again on release 3.1's RTL, so 21 and 107 stay without a shown reason.
