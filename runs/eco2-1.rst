Run eco2-1: release 2.1 as a metal-only change of release 2.0
=============================================================

This run built release 2.1 (the error count held at 65,535 and restarted
when the core takes a register set, ID ``0x4151_4502``) on the routed
database of release 2.0 (commit 34a01c9) with the stages of
``flow/eco2.mk`` (``doc/eco.rst``, section Release 2.1), and signed it off
with ``signoff/aqe_eco2.toml``. It decided the gate-level patch, the way the
listed nets are routed with every other wire held, and the structure of the
count's full-scale term, which the setup goal forced in five trials.

Patch
-----

The patched RTL was synthesized with release 2.0's settings
(``build/eco2/synth/aqe.v``, 39,815 cells, 7,002 registers). The patch
itself was found on the release 2.0 netlist. The fan-in of the 16
``err_count`` flip-flops is 146 nets over 55 leaves, and simulating it on
random leaves, with counts drawn near full scale, showed the increment
entering the bit-0 full adder ``_47041_`` as two active-low terms
(``_10210_`` on A, ``_10208_`` on CI) and a third active-high term
(``net4332``) that is never set with them. The increment never exceeded 2
outside reset. The incrementer's group terms ``_10289_``, ``_10300_`` and
``_10312_`` are ``~&count[3:1]``, ``~&count[7:4]`` and ``~&count[11:8]``,
and the count's reset enters through three nets (``net3119``, ``net3821``,
``net5200``) at 20 pins whose gates feed the count alone. The shadow set's
clock-gate enable is ``fetch | core_reset``, and ``_09177_``, the input of
its last inverter, is the complement that the restart needs. On the ring
side, ``_09389_`` is low at address 0 only, and it sits in the read data's
bit-0 term (C1 of ``_46227_``); bit 1 has no address-0 term, and B of
``_46254_`` takes one.

Before any routing, the patch wired into the routed release 2.0 database
(``make eco2-patch``) was proved equal to the release 2.1 RTL by the
equivalence checker (``Verdict: EQUIVALENT``, 10 boxes compared at their
pins), and sign-off's frozen check on that unrouted DEF named exactly the
18 changed registers (16 of ``err_count``, ``out_data[0]`` and
``out_data[1]``), none of the spares.

The final patch (``eco/eco2/patch.txt``) uses 19 spares in 6 clusters and
moves 27 pins of release 2.0 cells:

===========  =====  ===================================================
Cluster      Cells  Roles
===========  =====  ===================================================
055          7      count[7:1], count[12:8] (NOR2), count[12:1] (NAND2),
                    term A (OAI22), A's inverter, flag's inverter, restart
                    buffer (BUFx2)
054          6      count[14:13], near full (NOR2), count[15:13] (NAND2),
                    count[15] and near full's complement (INVx2), term CI
                    (OAI22)
059          2      zero without A (NOR2), flag (OAI22)
053          1      CI's inverter
050          1      the constant one of the ID (INVx2, input on the tie)
040          2      ID bit 1 (NAND2 and INVx2)
===========  =====  ===================================================

By master: 7 INVx2, 5 NOR2x1, 3 NAND2x1, 3 OAI22x1, 1 BUFx2 (all LVT). No
XOR2, AOI22, delay cell or spare flip-flop is used.

Trials for setup
----------------

The count's full-scale term runs from the count's own flip-flops through
the group terms, which arrive about 200 ps after the clock, into the adder
and the carry to bit 15. Sign-off's goal is +28.3 ps at SS.

====  ==========================================================  ==============  ==============
Try   Change                                                      Flow, SS (ps)   Sign-off, SS
====  ==========================================================  ==============  ==============
t1    18 spares: five levels to ``count[15:1]``, one inverter     +1.5            +13.1 ps
      driving three AOI22s, each AOI22 and an inverter into the
      adder
t2    three levels, one NOR2 driving the three AOI22s             -7.2            not run
t3    that NOR2 once beside each AOI22, placement over passes     +3.6            not run
t4    NOR2 and an INVx2 driving the complement into three         +4.2            not run
      OAI22s, which drive the adder directly
t5    the OAI22s anchored at the adder (``@_47041_``,             +26.9           **+37.2 ps**
      ``@_47105_``)
====  ==========================================================  ==============  ==============

The flow's figure is ``make eco2-slack-check`` (its own extraction, no
derate on the launch side), which read 11 to 12 ps below sign-off on the
same layouts. The causes, read from the worst path of each try:

* t1: five gates after the group terms (112 ps) and an AOI22 with its
  inverter (48 ps).
* t2: a NOR2x1 at 10.5 fF (three clusters) took 70 ps with a 129 ps slew.
* t3: the NAND2x1 before the duplicated NOR2s took 82 ps at 12.6 fF.
* t4: the OAI22x1 for CI stood in cluster 053, 27 um west of the adder,
  next to the increment terms, and took 56 ps with a 99 ps slew at 7.4 fF.
* t5: the OAI22s stand in clusters 054 and 055, 6 and 11 um from the
  adder, and the INVx2s carry the terms across. The worst path now starts
  at ``u_pixel_in.read_slot[1]`` and runs through the A term.

Route
-----

``make eco2-route`` routed the 42 nets whose pins changed (19 new nets, the
23 old ones that gained or lost pins, the five clusters' tie nets among
them) with the other 52,854 nets held as special wiring and 954 blockages
for the clock trunks' spacing::

    eco_route: 42 nets listed
    eco_route: 52854 nets held as special wiring, 954 blockages for non-default spacing
    eco_route: global route took 0.805 s
    eco_route: detailed route took 4.853 s
    eco_route: 0 DRC violations
    eco_route: 0 listed nets break an antenna rule

The global route had no overflow. ``scripts/eco_nets.py compare`` found no
net outside the list changed against the patched DEF, against release 2.0's
routed DEF and, after the final stage, against release 2.0's final DEF, and
the special nets and the M8, V8 and M9 shapes unchanged. Sign-off counted
42 rerouted nets, the listed ones exactly (goal at most 200), and its
frozen check kept ports, pins, pin order, outline, clock tree, base layers,
logic (18 changes, all under ``except``) and the three power layers. The
wire length rose from 387,106 to 387,398 um and the vias from 443,098 to
443,447. The whole change, patch to GDS, takes about 1.5 minutes.

Timing and power
----------------

Sign-off of release 2.0 (release run of 34a01c9) against this run:

==============================  ===============  ===============
Figure                          Release 2.0      Release 2.1
==============================  ===============  ===============
Setup, ``func``, SS / TT / FF   +38.3 / +123.9   +37.2 / +125.5
                                / +165.6 ps      / +165.6 ps
Hold, ``func``, SS / TT / FF    +28.5 / +17.2    +28.5 / +17.2
                                / +7.05 ps       / +7.08 ps
Setup, ``shift``, SS            +4.796 ns        +4.796 ns
Hold, ``shift``, SS / TT / FF   +28.5 / +17.2    +28.5 / +17.2
                                / +7.05 ps       / +7.08 ps
Setup to ``err_count[15]``, SS  +145.7 ps        +37.2 ps
Setup to the shadow gate, SS    +295.2 ps        +174.4 ps
Power (workload, TT)            106.47 mW        106.47 mW
IR drop VDD / VSS               2.72 / 2.74%     2.72 / 2.74%
Clock-pin slew, registers, TT   26.7 ps          26.7 ps
==============================  ===============  ===============

The two patched paths were read with the project's timing script on
sign-off's parasitics. Hold on the changed registers at FF is at least
+34.2 ps (``err_count[10]``) and +24.9 ps (``out_data[0]``), so no hold
repair was needed, and no spare delay cell or buffer was used for it.

The six ends that release 2.0 left under 10 ps of hold at FF, after the
route, in both modes (the two modes read the same figures):

================================================  ========  ========  ========
End                                               2.0       2.1 func  2.1 shift
================================================  ========  ========  ========
``u_readout.g_wm[3].u_wm.u_macro/wd_in[11]``      +7.05     +7.08     +7.08
``u_readout.g_wm[2].u_wm.u_macro/wd_in[11]``      +7.13     +7.16     +7.16
``u_block_stage.g_ca[0].u_ca.u_macro/wd_in[5]``   +8.29     +8.29     +8.29
``u_stat_array.stage2_sum_yy[0][11]/SI``          +9.09     +9.09     +9.09
``u_readout.first_word[15]/D``                    +9.51     +9.50     +9.50
``u_line_buffer.lb3.u_macro/wd_in[32]``           +9.55     +9.52     +9.52
================================================  ========  ========  ========

None of these nets was routed again. The small moves come from the
extraction of the changed neighbourhood.

Other checks
------------

The full sign-off run of ``aqe_eco2`` passed 30 checks and failed only
``record``, which needs the release run's ``--record``. Bench 12 of 12
(Verilator 28.3 s), coverage 96.7% of lines and 93.9% of branches, both
arms of the stop and of the restart taken, mutants 93.3% (28 of 30) and
90% of control (18 of 20), with no mutant drawn in the new logic. The
routed netlist equals the release 2.1 RTL (``make eco2-equiv-final`` and
sign-off's ``equiv`` and ``rtl``). The spare report passed with the patch's
list, and on the same DEF it failed without the list (``a cluster's wiring
breaks the convention``) and with a list whose NAND2 pins were swapped
(``a listed spare is not wired as the patch list gives``).

What failed or went unchecked
-----------------------------

* The first final stage asked the flow for ``6_final.gds`` as a target,
  and the flow rebuilt every stage from synthesis in the ECO's folder
  before its final report. The stage now runs the flow's GDS step alone,
  as release 1.1's ECO does, and the folder was cleared.
* Putting the router's option into ``tools/rev2_tools.mk`` changed release
  2.0's stage digests, so release 2.0 rebuilt. It gave the same DEF and GDS
  digests, and the option moved to ``tools/eco2_tools.mk``.
* The first slack check read no wire parasitics (the extraction was not
  loaded into timing) and showed hold misses of -31 ps at FF; the check
  now writes and reads the SPEF.
* The kit's LEFs hold no antenna rules, so the antenna check passes
  without testing anything; the route script's remedy (routing a net again
  from M3) was tried only on made-up rules.
* The bench does not show the frames-read-out count's wrap, which needs
  65,536 frames, and cannot tell a restart that counts its own cycle's
  errors from a correct restart one cycle earlier.
