First synthesis
===============

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against
``constraints/aqe_func.sdc`` at 709 ps, from commit 9e8d94b. You can repeat it
with ``make synth``, and the trials with ``make synth C=2`` and
``make synth C=1``. The tool's own lines are kept in the synthesis log
excerpt in ``tools/logs``.

Results
-------

Cells are standard cells without the ten SRAMs. Logic cells leave out
buffers and tie cells, as the size check of sign-off counts them. Area is
the standard-cell area. The SRAMs add 19,069.7 um2 by their Liberty views.

=====  ======  ===========  =====  ======  =========  =============  ==========
C      Cells   Logic cells  Flops  SLVT    Area um2   Slack, est.    WNS ideal
=====  ======  ===========  =====  ======  =========  =============  ==========
4      39,364  39,214       6,539  20.1%   5,621.2    -48 ps         -134 ps
2      33,720  33,462       5,938  23.2%   4,807.2    -42 ps         -148 ps
1      30,858  30,671       5,654  25.0%   4,400.5    -40 ps         -195 ps
=====  ======  ===========  =====  ======  =========  =============  ==========

"Slack, est." is the synthesis estimate with wires, a clock tree and port
buffers. "WNS ideal" times the netlist with ideal clocks and fan-out wires
before any repair, so it reads worse than the estimate. The TNS at C = 4 is
-27.7 ns by the same ideal timing.

At effort ``high`` the same RTL gave 38,163 cells, 5,464.4 um2, 13.8% SLVT
and an estimate of -44 ps in 43 s. The default stays at ``medium`` until a
layout of each is compared.

Choice of C
-----------

Every value of C gives well under half of the 80,000 cells that the plan
expected, so C = 4, the largest legal value, comes nearest and stays. The
standard-cell area at C = 4 is 5,600 um2 against the 9,000 um2 that the
first floorplan estimate assumed, which shrinks the outline side S that the
floorplan derives from the netlist.

SLVT share
----------

The SLVT share follows its leakage price in synthesis. With the full RTL as
it stood before the last revision of ``pixel_in`` and ``readout``:

===================  ======
Leakage price        SLVT
===================  ======
0.10                 23.1%
0.15                 17.9%
0.20                 13.2%
===================  ======

The price of 0.15 leaves five points of the 25% limit for repair in the
layout at C = 4, with the same timing estimate as 0.10 within the noise of a
build. At C = 1 it gives exactly 25.0%, so a build below C = 4 needs a
higher price.

Timing
------

The estimate misses the clock by 47 ps. Its latest path runs from the core
reset synchronizer's output to ``qp_tvalid``, which the reset gates at the
port. The estimate charges the whole clock tree against an output, while
the SDC counts the port budget from the mean clock arrival, so this path is
expected to close in the layout. The latest register paths are the window
unit's squares and products in its second stage and the readout's mean
product, all within 135 ps of the period under ideal timing before repair.

Checks
------

=============================  =========================================
Check                          Result
=============================  =========================================
Sign-off, lock and design      PASS
Sign-off, early (sdc,          PASS (21, 19 and 3 items), no slack judged
constrained, exceptions)
Sign-off, size                 PASS, 39,214 logic cells
Sign-off, structure and        PASS, on a floorplan DEF written from this
crossings                      netlist without placement
Equivalence with the RTL       PASS in 20 s, both resets held, scan_en
                               at 0, the ten SRAMs compared at their pins
Sign-off, gate simulation      PASS, 22 runs on this netlist and on the
                               floorplan DEF's netlist
=============================  =========================================

The equivalence job first gave no answer: without a named reset the checker
found no relation between the registers after five minutes, and with the
resets but ``golden_x: free`` it was still searching after twenty. The RTL
reads past the end of a word in ``stat_array`` and ``readout``, which the
reference writes as x, so the job now lets an x of the RTL take any value,
and it passes in 20 s.

Gate simulation first failed on the earlier testbench. Every run stopped in
cycle 2 on "offset word changed before its transfer", because that bench
judged the offset port while a drawn start state still held a valid word,
before the core reset had passed its two synchronizer stages. The committed
testbench (c8885c0) passes every run on the netlist.

Not yet run: slack with parasitics, and every layout check.
