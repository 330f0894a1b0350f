Route 5: a global route without overflow, and placed timing
============================================================

The layout of run signoff-5 (commit 333fe5e) passed sign-off, but its global
route left 151 tracks over the adjusted capacity on 149 gcell edges, and its
placed timing before any repair read -162 ps. This record follows both from
the congestion map and the placed paths to the layout of commit c12e5cd.
Every trial ran the whole flow from the floorplan to detailed routing at six
threads, and was judged at placement and global route.

Overflow
--------

All 130 overflowing edges of run signoff-5 lay between x 100 and 120 um and
y 100 and 170 um. That is the corridor between the fourth weight-map SRAM
(east edge 104.5 um) and the notch (118.3 um), through which the window
unit's slices and the line buffer's data turn south, and the inner corner
below it::

    violation type: Horizontal congestion
        comment: capacity:19 usage:22 congestion:3
        bbox = (117.9900, 114.0000) - (118.5600, 114.5700) on Layer -
    [INFO GRT-9011] Tightest area (110.6, 156.2) (112.9, 158.5) um: 107% ...

The weight map's two 10 um pin channels held rows in which placement had
left stray logic, the pixel port's ready logic among it. Narrowing them to
4 um, the two halos, widened the corridor to 25.7 um and took the overflow
to 10. What was left moved with each change of placement, between the
statistics array's stage-1 block and the line-buffer SRAMs:

* Over the first line-buffer SRAM, the edges held 7 tracks on M6 against a
  capacity of 6. The SRAMs block M1 to M4, so the wires from the pins of the
  eastern three cross it on M6 alone, and the core grid's M6 straps took
  28% of those tracks. An SRAM grid over the line buffer now replaces them
  with M6 straps at 8.1 um, joined to M7. With the scan outputs buffered
  the edges there overflowed again by one track, so the straps now stand at
  16.2 um. M5 and M7 both run north, so the grid cannot skip M6.
* In the statistics array, the overflowing edges stood on the x of the
  stage-1 sub-columns, where 1,080 flip-flops stood two widths apart in
  every row and the bins held 60% cells, against 20% in the east of the
  leg. The sub-columns now stand four widths apart from 0.33 of the band,
  every other row is shifted by half a pitch, and global placement pads each
  cell by one site.

==============================================  ==============  ==================
Trial                                           Overflow        Placed WNS, TNS
==============================================  ==============  ==================
Run signoff-5 layout                            151 tracks      -162.0, -6,625 ps
4 um channels, chain ends at their ports        10              -151.4, -2,551
and a routability target of 0.9 in placement    11              -149.8, -2,881
stage 1 at 0.42 instead of 0.50                 161             -91.9, -5,283
stage 1 at 0.36, sub-columns 2.5 widths         11              -134.5, -5,263
the same, with a region adjustment on M6        575             (routing only)
over the line buffer
stage 1 at 0.36, 2.5 widths, line-buffer grid   7               -134.8, -5,237
stage 1 at 0.33, 3 widths                       8               -48.5, -1,627
the same, gated register sets (new netlist)     23              -69.0, -927
and one site of padding                         9               -43.8, -564
and staggered rows                              1               -78.7, -4,282
and the planned clock tree                      7               -78.7, -4,282
the same without padding                        12              -65.1, -2,623
a partial blockage (45%) over stage 1           failed          detailed placement
                                                                (DPL-0033)
four widths, padding, stagger, clock tree       0               -54.0, -218
and a buffer at each scan output                4               -54.8, -206
and the line-buffer M6 straps at 16.2 um        0               -55.5, -203
and setup repair to 25 ps above zero            1               (same placement)
threshold swaps alone to 25 ps                  0               (same placement)
==============================================  ==============  ==================

The routability target in global placement changed nothing, and the
region adjustment only takes capacity away, so both were dropped. Each of
these changes moved the remaining single-track edges from one spot to
another, so every later change was routed again before it was kept: the
buffers at the scan outputs, which sign-off's port-buffer check asks for,
brought one track back over the first line-buffer SRAM, and a 25 ps setup
margin on the whole repair after the tree brought one back in the array.
The straps over the line buffer now stand at 16.2 um, and only the
threshold swaps, which keep every footprint, aim at the 25 ps margin. The route
stage now runs ``scripts/route_overflow.py`` on its log and fails on any
overflowing edge that ``signoff/pending`` does not name.

Placed timing
-------------

Before any repair the worst placed path of run signoff-5 was the wire from
the last flip-flop of chain 14 to ``scan_out[14]`` (-162 ps), because the
chains were cut from one order across the die. Each chain now starts on the
flip-flop nearest its ``scan_in`` pin and ends on the one nearest its
``scan_out`` pin, and no scan port is among the failing ends.

The pixel ports' ready path was next (-143 ps). Its cells sat in the weight
map's pin channel, at x 29 um, while the port's count and ready registers
were beside them and the control that they read lay at the notch corner,
so the path crossed 50 um three times. With no rows left in the channels
it improved to -55.5 ps, and it is still the worst placed path::

    Startpoint: u_pixel_in.last_stripe_index[9]$_SDFF_PP0_
    Endpoint: u_pixel_in.ready[0]$_SDFF_PP0_
      u_pixel_in.last_stripe_index[9]$_SDFF_PP0_/QN   153.3    77.5
      _77289_/B (XNOR2x2)                               97.4   180.1
      _78554_/B2 (OA331x1)                             114.1   116.9
      u_pixel_in.ready[0]$_SDFF_PP0_/D                  89.4   173.3
                             -55.5   slack (VIOLATED)

``last_stripe_index`` shares its clock gate with the frame registers that
the south-east leg reads, and placement puts it among them, 120 um from the
stripe compare. The ready decision then reads the frame end, which compares
the stripe count with it. This path limits the placed WNS, and the aim of
-35 ps (5% of the period) is not met before repair. The next paths
are ``u_block_stage.col_sum[17]`` (-32.8 ps) and twelve more, 15 failing
ends in all. A registered stripe compare would take the
XNOR and AND5 off the ready path, since the stripe count and its limit stay
still for at least four groups before a frame can end; it was not made.

Result
------

====================================  ====================  ====================
Figure                                Run signoff-5         Commit c12e5cd
====================================  ====================  ====================
Global-route overflow                 151 tracks, 149       0
                                      edges
Placed WNS before repair (SS)         -162.0 ps             -55.5 ps
Placed TNS before repair              -6,625 ps             -203.0 ps
Failing placed ends                   259                   15
Routed setup, flow estimate (SS)      +11.1 ps              +19.0 ps
Routed hold, flow estimate (FF)       +10.0 ps              +10.1 ps
Router DRC violations                 0                     0
====================================  ====================  ====================

The partial blockage failed the detailed placer's check and was not looked
into further. Sign-off of this layout is in its own record.
