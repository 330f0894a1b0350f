Route 1: closing setup under the SLVT cap
=========================================

The first routed layouts met setup only by turning far more cells into SLVT
than the product's leakage budget allows. Each row is one run of the flow to
detailed routing, timed at SS on global-route wires by ``make slack-check``;
the SLVT share is ``scripts/vt_share.py`` on the routed netlist.

==================================================  =====================  ======  =========
Run                                                 WNS                    TNS     SLVT
==================================================  =====================  ======  =========
One repair after the tree, every Vt allowed         +10.9                  0       35.1%
Same, SLVT barred in the whole flow                 -61.3                  -11.8   about 16%
Sizing and buffering first, then Vt swaps           +13.7                  0       42.3%
Same, then power recovery                           +10.5                  0       39.4%
Readout pipelined, stat array columns split         -74.5                  -0.13   24.4%
Same, with the port crossings bounded (below)       see the table of runs
==================================================  =====================  ======  =========

WNS in ps and TNS in ns. With SLVT barred, 532 endpoints missed, and the
readout's multiplies led them (mean term -61 ps on 82 bits, strength times
reciprocal -42 ps, strength times weight -41 ps), then the statistics
array's first stage (-45 ps, 135 bits). The repair then spent SLVT on these
paths by the thousand. The readout's multiplies were pipelined (a radix-4
Booth product over three stages for the mean term, one more cycle of
turnaround), and the statistics array now sums each column's pixels in its
first stage. With the same flow the share fell to 24.4% and every
register-to-register path met setup (+10.2 ps worst).

Two crossing paths from ports then missed their set_max_delay of one core
period: ``rst_n`` into the ring's reset synchronizer (-59.9 ps) and
``scan_in[0]`` into the first flip-flop of the chain that starts in the ring
domain (-74.5 ps). Both ports are budgeted in core cycles, so each path now
gets one ring period beyond its outside budget, as ``ring_rst_n`` already
had into the core.
