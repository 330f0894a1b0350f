Placement 1: synthesis settings for placed timing
=================================================

The first full-size placements on the L floorplan (commit 54a57d5 and the
two before it) showed that synthesis, not the floorplan, set placed timing.
Each netlist was placed by ``make place`` in its own build folder, with scan
flip-flops swapped in, slices fixed and chains stitched, and timed at SS
with ideal clocks and placement wires, before any timing repair.

Failing paths
-------------

With RVT in synthesis and the plain period as its aim, 1,144 endpoints
failed, most of them by 100 to 280 ps::

    -279.3    90 u_readout.mean_part
    -254.9    12 u_stat_array.stage1_sum_y
    -254.1    30 u_window_unit.stage6_log
    -202.3    10 u_pixel_in.blocks_unread
    -184.9   197 u_stat_array.stage1_product_xy
    -183.2    14 u_pixel_in.prepared_groups

The worst path, a 27x12 partial product of the weight sum, runs through a
chain of RVT full adders. So does the 16-pixel sum of the statistics array:
each ``FAx1`` of RVT took about 100 ps at its placed load. Synthesis had
estimated -48 ps, because it aimed at the full period and priced every path
as if placement added nothing.

Fix
---

Synthesis now reads only the LVT and SLVT views and aims at 85% of the
period (``SYNTH_AIM``), with a leakage price of 0.4 to hold the SLVT share
down. Two RTL changes followed the remaining paths: the hold-off's group and
block counts are registered from the prepared register set, and the readout
forms strength times reciprocal in two registered halves.

==========================  ======  ========  ======  ======  ==========
Synthesis                   Cells   SLVT      WNS     TNS     Datapath
==========================  ======  ========  ======  ======  ==========
LVT, RVT, SLVT; aim 1.0     39,764  20.1%     -279    -83.3   -279
LVT, RVT, SLVT; aim 0.85    39,766  27.1%     -119    -2.1    -52
LVT, SLVT; aim 0.85, 0.15   40,032  31.6%     -118    -2.4    -59
LVT, SLVT; aim 0.85, 0.4    42,069  16.3%     -129    -0.8    -33
LVT, SLVT; aim 0.85, 1.0    42,389  11.4%     -138    -1.4    -53
==========================  ======  ========  ======  ======  ==========

Slacks are in ps and TNS in ns, placed at SS. "Datapath" is the worst
register-to-register path that is not a scan connection. The fourth row is
the setting kept.

What is still open
------------------

The worst placed endpoints are now the scan outputs (-129 ps) and scan-in
pins of a few flip-flops (-53 ps): the chains are cut from one serpentine
over the whole L, so some end 150 to 200 um from their south-edge pin and
some hops are 100 um long. Before repair these wires have no buffers. The
functional budget of 50% of the period on ``scan_out`` comes from the
specification's limits, so the chain ends stay timed.
