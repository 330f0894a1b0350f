Clock 1: the core tree built to a plan
======================================

The tree of run signoff-5 was built with the flow's stock settings. Read on
its routed layout with sign-off's parasitics, it had eight levels of RVT
buffers (BUFx2 to BUFx24), with the 42 ICGx1 gates on levels 4 to 6 and up
to two more levels behind them. Gates sat up to 25 um from the centre of
their registers (the line buffer's slot gates, the weight, product and
select gates). The tree builder gave each SRAM a leaf buffer of its own, and
the SRAMs arrived within the registers' range (332 to 349 ps late at SS).
Late arrivals at the registers spread over 35 ps, and the rest of the skew
was the derate between early and late arrivals::

    clk        typical    all           6611      193.2      262.1      68.9
    clk        slow       all           6611      271.5      360.6      89.1

The plan (floorplan guide, Clock tree) builds the tree from LVT buffers with
a BUFx24 root at the pin and a 15 ps limit on the tree builder's skew,
moves each gate to the centre of its registers at ICGx4 drive, takes the
SRAM clock pins off the clock before the tree and hangs each on a matched
buffer beside the nearest leaf after it, then evens the tree out again.

Each idea was judged on the clock tree stage with the clock report's
figures on the flow's estimates, then on the global route:

===========================================  ==========  ==========  ===========
Trial                                        SS, 4_cts   SS, GRT     Overflow
===========================================  ==========  ==========  ===========
Stock tree (run signoff-5 settings)          79.2 ps     116.7 ps    151
LVT buffers, gates moved, SRAMs hung         78.9 ps     86.1 ps     110
and gates at ICGx4                           84.2 ps     97.3 ps     179
and the tree evened out after the SRAMs      57.3 ps     84.9 ps     182
the same with SLVT tree buffers              79.6 ps     91.5 ps     133
===========================================  ==========  ==========  ===========

The SLVT buffers cut insertion by a further 10 ps but left the gated and
free branches apart, so the tree stays LVT. A tighter balance (10 ps, four
rounds) gave the same figures.

The chosen settings were routed to the final layout in
``build/flow-clock`` and timed with ``signoff run --only
parasitics,slack,clocks``, which passed. The clock report on that layout
with sign-off's parasitics::

    clk        typical    all           6611      176.8      230.8      54.0
    clk        slow       all           6611      230.4      301.2      70.8
    clk        fast       all           6611      143.9      191.4      47.5
    Clock-pin slew at scene 'typical': 7013 pins, 0 over 60.0 ps.

==============================  ==================  ==================
Figure                          Run signoff-5       Clock 1
==============================  ==================  ==================
Skew, SS                        89.1 ps             70.8 ps
Insertion, SS                   271.5 to 360.6 ps   230.4 to 301.2 ps
Skew, TT                        68.9 ps             54.0 ps
Insertion, TT                   193.2 to 262.1 ps   176.8 to 230.8 ps
Setup, SS                       +33.3 ps            +17.4 ps
Hold, SS                        +17.7 ps            +16.4 ps
Hold, FF                        +8.7 ps             +8.5 ps
Hold buffers                    5,075               4,122
SLVT share                      19.37%              6.21%
Global route overflow           151 tracks          182 tracks
==============================  ==================  ==================

The 50 ps goal was not reached. The report's skew takes the earliest early
arrival against the latest late one, with no credit for the shared trunk,
and at SS the early arrival is about 14% below the late one. At 290 ps of
insertion that alone is about 40 ps, and the late arrivals still spread
over about 25 ps. The report now fails above 75 ps at the slow scene.

Setup at SS fell by 16 ps. The flow's repair closed setup on its own
estimate with far fewer SLVT swaps, and the worst path is now the window
unit's stage 1 to stage 2 square. The global route ends with 31 more tracks
over the adjusted capacity than run signoff-5, with no edge short of
physical tracks, and detailed routing was run regardless to read the
routed tree. Where the new overflow lies was not checked, nor were the
full sign-off, DRC, LVS, IR drop and equivalence run on this layout.
