Hold 1: where the hold buffers come from, and what routing takes back
=====================================================================

The routed layout of release 1.0 carries 4,842 hold buffers (2,957
``BUFx2`` and 1,885 ``BUFx4``, RVT), close to a tenth of its 51,050 cells.
3,250 of them were added by the hold repair after the clock tree
(``flow/post_cts.tcl``, placement parasitics, 10 ps margin) and 1,592 by the
stock flow's repair after global routing, with the same margin. Release 1.1
keeps all of them. This run sorted every buffer by the mode and corner that
demanded it, by the units at the two ends of its path, by path kind and by
flow step. It then measured, endpoint by endpoint, how much hold slack the
routing took away from what the repair left. The scripts are those of commit
aac97d6.

What was run
------------

Both targets ran on the released layouts in the working checkout's build
folder. The paths are the targets' defaults, written out::

    make hold-breakdown \
      HOLD_CTS_DB=build/flow/results/asap7/aqe/base/4_1_cts.odb \
      HOLD_GRT_DB=build/flow/results/asap7/aqe/base/5_1_grt.odb
    make hold-loss \
      HOLD_CTS_DB=build/flow/results/asap7/aqe/base/4_1_cts.odb \
      HOLD_GRT_DB=build/flow/results/asap7/aqe/base/5_1_grt.odb \
      HOLD_FINAL_DEF=build/eco1/flow/results/asap7/aqe/base/6_final.def \
      HOLD_SPEF_DIR=build/signoff/aqe_eco1/parasitics

Every session runs in the layout tool (``$(LAYOUT_RUN)``) with the kit's SS
libraries as the slow corner and FF as the fast one, the SRAMs' single view
in both. The SDC is read after ``::clock_tree_built`` is set, with
propagated clocks, so the port budgets count from the built tree's mean
arrival as in the flow. The breakdown takes about 10 s and the loss about
25 s.

The breakdown works on ``5_1_grt.odb``, which holds all 4,842 buffers:

1. Each buffer is traced back through other hold buffers to the driver that
   it pads, and forward to the loads below it.
2. All of them are removed from the copy in memory (``remove_buffers``),
   placement parasitics are estimated, and the design is timed once with
   ``aqe_func.sdc`` and once with ``aqe_shift.sdc``.
3. For each buffer, the worst hold path to every endpoint reached through its
   loads is found at each corner.
4. A buffer counts as added after the tree when its name is in ``4_1_cts.odb``.

A hold check on an SI pin serves shift only, because the cell captures SI
only while ``scan_en`` is high, and so does an endpoint that only the shift
SDC times. Every other endpoint serves func. Note that the kit's SDFH cells
carry, besides the SE-conditioned hold arcs, one arc on SI and one on D
without a condition, so both SDCs time both pins. A buffer is put under func
when one of its func endpoints misses the margin under the func SDC, else
under shift when one of its shift endpoints misses it under the shift SDC,
else under the mode of its worst endpoint. Its corners are those at which
an endpoint of its mode is below 10 ps (the margin, with the SDC's 8 ps
uncertainty inside the slack). The start and end units and the path kind
come from the worst path of its mode. The script fails when a breakdown's
rows do not add up to the count of buffers in the layout.

Buffers by mode and corner
--------------------------

======================================  =======  ===========  ===========
Mode, corners where unrepaired < 10 ps  Buffers  After tree   At global
                                                              route
======================================  =======  ===========  ===========
func, slow and fast                     1,591    1,151        440
func, fast                              1,006    814          192
func, neither                           421      44           377
shift, fast                             1,326    1,133        193
shift, slow and fast                    130      81           49
shift, neither                          368      27           341
unclassified                            0        0            0
Total                                   4,842    3,250        1,592
======================================  =======  ===========  ===========

Every buffer of the shift rows pads an SI pin. 1,458 of those 1,824 also
miss the margin under the func SDC, through the unconditioned SI arc, which
is how a repair that read only ``aqe_func.sdc`` came to add them. 718 of the
789 buffers whose endpoints meet 10 ps unrepaired were added at global
route, where the repair timed global-route parasitics. Their unrepaired
slack on placement parasitics lies between 10 and 20 ps for 549 of them.

Buffers by path kind and unit
-----------------------------

===================================  =======  ===========  ==================
Path kind                            Buffers  After tree   Median unrepaired
                                                           slack (ps)
===================================  =======  ===========  ==================
Scan input                           1,824    1,241        6.0
Input port to register               1,414    960          -26.7
Register to SRAM input               1,254    1,025        -5.7
Register to register                 350      24           18.3
SRAM output to register              0        0            \-
Register to output port              0        0            \-
Crossing between clk and ring_clk    0        0            \-
unclassified                         0        0            \-
===================================  =======  ===========  ==================

===============  =======  ===================  =======
Start unit       Buffers  End unit             Buffers
===============  =======  ===================  =======
ports            1,462    u_pixel_in           2,390
u_line_buffer    1,399    u_line_buffer        1,436
u_pixel_in       1,093    u_readout            529
u_readout        401      u_window_unit        145
u_block_stage    142      u_block_stage        120
u_cfg_sync       111      u_cfg_sync           82
u_window_unit    87       u_reg_file           71
u_stat_array     76       u_stat_array         60
u_reg_file       59       u_ring_node          5
u_ring_node      12       u_core_reset_sync    2
\-               \-        u_ring_reset_sync    2
===============  =======  ===================  =======

The ports' buffers are the pixel data: 700 on ``pix_src_tdata`` and 695 on
``pix_flt_tdata``. Of the SRAM inputs, 1,008 are the line buffer's write
data (``wd_in``) and 129 its address. ``make hold-breakdown`` writes every
buffer with its classes and worst path to ``build/checks/hold/buffers.tsv``.

Hold loss from repair to routing
--------------------------------

``make hold-loss`` timed every endpoint after repair (``4_1_cts.odb`` on
placement parasitics, and ``5_1_grt.odb`` on the layout tool's estimate from
the global routes saved in it) and on the routed release 1.1 layout with
the SPEF of its sign-off run, one corner per session. The loss is the slack
after repair less the routed slack. The 15 data pins of
``u_readout.off_steps``, whose fan-in the ECO rebuilt, are left out. No
endpoint is present on one side only. The shift rows equal the func rows
within 0.1 ps, since hold does not depend on the period and both SDCs time
the same pins. Shift adds only the two chain steps between the clocks.

============  =====  ======  =========  =====  ====  ====  =====  ======  ======  ===  ===  ====
Repair        Mode   Corner  Endpoints  Worst  p50   p99   p99.9  Near    Worst   < 0  < 5  < 10
                                        loss                      margin  routed
============  =====  ======  =========  =====  ====  ====  =====  ======  ======  ===  ===  ====
After tree    func   SS      14,697     99.6   1.4   40.2  81.5   \-      25.9    0    0    0
After tree    func   FF      14,697     78.1   0.7   36.7  69.6   4.1     8.7     0    0    11
After tree    shift  SS      14,699     99.6   1.4   40.2  81.5   \-      25.9    0    0    0
After tree    shift  FF      14,699     78.1   0.7   36.7  69.6   4.1     8.7     0    0    11
Global route  func   SS      14,697     42.0   1.5   21.5  32.3   \-      25.9    0    0    0
Global route  func   FF      14,697     27.9   0.6   12.7  16.8   3.1     8.7     0    0    11
Global route  shift  SS      14,699     42.0   1.5   21.5  32.3   \-      25.9    0    0    0
Global route  shift  FF      14,699     27.9   0.6   12.7  16.8   3.1     8.7     0    0    11
============  =====  ======  =========  =====  ====  ====  =====  ======  ======  ===  ===  ====
  

Losses and slacks are in ps, and the last three columns count the routed
endpoints under 0, 5 and 10 ps. "Near margin" is the worst loss at
endpoints that had under 15 ps after repair (none had at SS). The report names the endpoints::

    cts func FF: worst loss 78.1 ps at u_readout.g_wm[0].u_wm.u_macro/wd_in[16] (135.4 after repair, 57.4 routed); worst routed 8.7 ps at u_line_buffer.g_bank[1].g_slot[1].stored[57]$_DFF_P_/SI
    cts func FF: worst loss under 15 ps after repair 4.1 ps at u_readout.g_bank[0].bank_strength_recip[11]$_DFFE_PP_/SI (14.4 after repair, 10.4 routed)
    cts func SS: worst loss 99.6 ps at u_readout.g_wm[0].u_wm.u_macro/wd_in[33] (299.1 after repair, 199.5 routed); worst routed 25.9 ps at u_block_stage.prod_high[2]$_DFF_P_/SI
    grt func FF: worst loss 27.9 ps at u_stat_array.stage1_tag[8]$_SDFF_PP0_/D (121.4 after repair, 93.5 routed)
    grt func SS: worst loss 42.0 ps at u_pixel_in.g_port[1].g_slot[1].stored[132]$_DFF_P_/SI (312.5 after repair, 270.5 routed)

Diagnosis
---------

Scan inputs lead, with 1,824 buffers. SDFH drives the next cell's SI from
QN with almost no wire, so the path is one clock-to-Q (31 ps at FF) against
the skew between two neighbours of a chain that hang on different gates and
leaves, plus 8 ps of uncertainty and 5.6 ps of hold time. A typical case
at FF, unrepaired::

    u_pixel_in.last_column_index[5]/CLK  159.2  (u_frame_gate, leaf 11)
    u_pixel_in.grp_tag[10]/SI            190.4  arrival
    u_pixel_in.grp_tag[10]/CLK           191.4  (u_group_gate, leaf 15)
    slack                                 -7.7

The pixel ports come next, with 1,414. Their minimum input delay is 0 from
the mean arrival, which the SDC takes at a reference register
(``u_cfg_sync.cfg_shadow[34]``, 161.1 ps early at FF). The pixel slot
registers sit behind the slot gates at the late end of the tree (192.4 ps),
and the port path holds only the port buffer (18 ps), so
``pix_src_tdata[6]`` to ``u_pixel_in.g_port[0].g_slot[0].stored[6]`` reads
-25.4 ps unrepaired. Each bit loads several slot registers, and each load
gets its own buffers. The SRAM inputs follow with 1,254. The SRAM views give
a 50 ps hold time at every corner, and the SRAM clock pins arrive about
35 ps after the line buffer's registers, so ``addr_in[7]`` of ``lb0`` reads
-10.3 ps at FF. The SRAM view does not get faster at FF, while the logic
does, so these buffers are mostly demanded at fast. Of the 350
register-to-register buffers, 326 were added at global route, and 324 of
the 350 meet the margin unrepaired on placement parasitics. No buffer sits
on a crossing between the clocks: the two chain steps between them read
4.97 ns (behind the lockup latch) and 49.3 ps routed at FF.

The routing loss that matters for a margin is the one at endpoints close to
it. Endpoints under 15 ps after the tree's repair lost at most 4.1 ps, and
those under 15 ps after the repair at global route at most 3.1 ps. The
large losses (up to 78 ps at FF and 100 ps at SS) fall on SRAM write data
with 135 ps or more in hand. The routed worst is +8.7 ps at FF, with 11
endpoints under 10 ps and none under 5 ps. The 10 ps margin therefore covers
the measured loss with about 6 ps to spare. Endpoints that had 15 to 30 ps
after repair lost up to 11.5 ps (at ``u_pixel_in.last_column_index[4]/SI``
from global route), so a path of that kind left exactly at the margin could
end near -1.5 ps. A margin of 12 ps would cover every loss measured under
30 ps. A margin under 6 ps is not supported by this one layout.

What was not checked
--------------------

* The corner of each buffer was not timed on global-route parasitics. With
  the buffers out, the layout tool reports that 339 nets have left their
  global routes, so that estimate would be stale.
* All buffers were removed at once, which puts their loads back on the
  drivers and slows them. Unrepaired slack is therefore somewhat better than
  what the repair saw. Sizing and setup repair done after the hold repair
  stay in the copy.
* The routed slacks come from the layout tool on sign-off's SPEF, not from
  sign-off's own timing. On the func FF corner OpenROAD read the same
  worst slack (8.74 against 8.75 ps) and agreed within 0.1 ps at 12,697 of
  14,712 endpoints. The layout tool never read more than 0.83 ps above
  OpenROAD, and it read more than 5 ps below at 308 endpoints. Among them
  are the ``scan_out`` ports (up to 17.7 ps), because the two tools pick
  different reference registers for the port budgets, and ``u_stat_array``
  sums (19.3 ps), where the layout tool times a full adder's ``SN`` arc at
  -8.4 ps. OpenROAD with the kit's libraries cannot stand in for shift,
  because it drops the gated clocks there (the clock gate's arc has a
  condition on SE) and times only 1,465 endpoints.
* The typical corner, the routed release 1.0 layout and removal of buffers
  one at a time were not tried.
* ``scripts/hold_cells.py`` counts 4,842 hold cells in the routed netlists
  of both releases. It is not yet part of CI or of ``make own-checks``,
  since no limit has been chosen.
