Integration notes
=================

This page is for you if you place ``aqe`` in the transcoding ASIC. The chip
carries two instances, one per encoder cluster, built from one GDS. Nothing
in the macro tells the two apart: the register ring addresses each by its
hop count.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the routed
database:

==============  ===============================================================
View            Contents
==============  ===============================================================
GDS             The merged layout with the kit's cells, top cell ``aqe``
LEF             The abstract: the L outline, pins, and obstructions on M1 to M7
Liberty         Timing views at SS, TT and FF, written from the routed layout
Netlist         The final Verilog netlist, with scan stitched
SPEF            Parasitics at each corner
SDC             The constraints of each mode (``func`` and ``shift``)
==============  ===============================================================

The SRAM timing comes from typical-only views with a 10% derate, so every
figure that rests on them is an estimate.

Outline and pins
----------------

The macro is an L: a square of side ``S`` less its northeast quarter, where
the lookahead motion-search block sits. :doc:`floorplan` gives ``S`` and the
pin spans. No pin lies on the two notch edges.

==========================================  ================================================
Pins                                        Edge
==========================================  ================================================
``pix_src_*``, ``pix_flt_*``                West, above the weight-map macros. Pixel by
                                            pixel, each pixel's ten source bits beside its
                                            ten prefiltered bits, in the order agreed with
                                            the lookahead DMA.
``qp_*``, ``ring_*``                        South, near the readout
``clk``, ``rst_n``                          South, near the centre of the L
``ring_clk``, ``ring_rst_n``                South, beside the ring pins
``scan_en``, ``scan_in``, ``scan_out``      South, east of the offset port
==========================================  ================================================

Signals use M1 to M7. M8 and M9 carry only power, so you can route over the
macro on M8 and above only where your own power mesh allows it.

Power
-----

VDD and VSS arrive on an M9 mesh, which you feed from the package bumps on
a 50 um pitch, the two rails offset by 25 um. The sign-off IR analysis feeds
each rail at the points of ``signoff/aqe.power.toml``, on the M9 straps under
each 16 um pad. The static drop limit of 3% per rail is this macro's share.
Your own grid's drop comes on top of it.

Timing budgets
--------------

The budgets count from the mean clock arrival at the macro's registers.

=====================  =========================  ======================================
Ports                  Outside the macro          Note
=====================  =========================  ======================================
``pix_*``              285 ps, in and out          The DMA adjoins the west edge
``qp_*``               355 ps, in and out          Rate control sits across the die
``ring_*``             1.8 ns, in and out          On ``ring_clk``
Other ports, ``func``  50% of the period           Resets and scan pins
Every port, ``shift``  2.0 ns                      Both clocks at 10 ns
=====================  =========================  ======================================

``clk`` is 709 ps and ``ring_clk`` 4.0 ns. The two are asynchronous. Scan
shift runs both at 100 MHz with ``scan_en`` high.

Resets and bring-up
-------------------

Hold ``rst_n`` and ``ring_rst_n`` low for at least 6 rising edges of ``clk``
and 6 of ``ring_clk``, with both clocks running. Either order of release
works. After a core reset the pixel ports stay off until the core has
fetched the published register set, which takes a few cycles of each clock.
The reset values describe a 3840x2160 frame, so the block is usable before
any register write. :doc:`interface` gives what each reset alone does.

Scan
----

Sixteen chains of about 400 flip-flops each run from ``scan_in[i]`` to
``scan_out[i]``. The SDFH scan cells have only an inverted output, so a
chain of odd length inverts its data. :doc:`scan` lists the chains and the
lockup latch. Hold ``scan_en`` low in functional mode.
