Sign-off 5: the first pass
==========================

The routed macro of commit 333fe5e passed the whole sign-off command in both
modes at all three corners, with the workload's power and the static drop
from the bump points::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS aqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were recorded in ``runs/signoff.csv`` with ``--record``.

From run 3 to run 5
-------------------

Run 4 (commit 0c015b1 with the SLVT budget in the flow) failed two checks::

    FAIL  ir          drop/VDD: 3.0019 % (at most 3), 21 mV at u_block_stage.g_ca[1].u_ca.u_macro
    FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The column accumulators still set the worst drop, at the south edge. Their
SRAM grid's M5 straps went from 2.7 to 1.35 um, and the drop fell to 2.68%
on VDD and 2.58% on VSS. The scan stitch connects each chain after the flow
has buffered the ports, so ``scan_in[0]`` reached a flip-flop directly; the
stitch now puts a buffer at each scan input, and setup repair keeps
buffers.

=====================  ==========  ==========
Figure                 Run 4       Run 5
=====================  ==========  ==========
Setup, func SS         +25.4 ps    +33.3 ps
Hold, func FF          +9.0 ps     +8.7 ps
IR drop, VDD           3.002%      2.676%
Port buffers           1 missing   0
SLVT share             18.3%       19.4%
Power                  107.3 mW    107.2 mW
=====================  ==========  ==========

The project's own checks on the same layout: SLVT share 19.37% (limit 25%),
slice registers 0.00 rows off their sites (3,045 bits), the scan shift
simulation through all 16 chains, the floorplan check and the four-state
reset check all pass. Sign-off's clock check measured 30.4 ps of clock-pin
slew at the typical corner and 20.6 ps of skew at the port registers.

The project's clock report (``make clock-report``) was then run on the same
layout with sign-off's extracted parasitics::

    clock      scene      group         pins   min (ps)   max (ps) skew (ps)
    clk        typical    all           6611      193.2      262.1      68.9
    clk        slow       all           6611      271.5      360.6      89.1
    clk        fast       all           6611      149.3      207.1      57.8
    ring_clk   typical    all            402       72.8       91.5      18.8
    Clock-pin slew at scene 'typical': 7013 pins, 0 over 60.0 ps.
    clock_report: PASS

The skew over all registers and SRAM clock pins (69 ps at TT) is wider than
the skew at the port registers that sign-off bounds (20.6 ps), since the
tree balances gated and free branches coarsely.

Global routing of this layout ended with 151 tracks over the adjusted
capacity on 149 gcell edges (0.3% of the die above 100%, the tightest at
x 111, y 157 um beside the notch corner), with no edge short of physical
tracks, and detailed routing finished with 0 violations. The overflow
against the adjusted capacity is still open.
