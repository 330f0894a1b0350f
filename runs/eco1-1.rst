ECO run eco1-1: release 1.1 on the routed release 1.0 layout
============================================================

This run built release 1.1 (offsets rounded half away from zero) as a
functional ECO on the routed database of release 1.0, with the stages of
``flow/eco.mk`` (``doc/eco.rst``), and signed it off with
``signoff/aqe_eco1.toml`` against that database. It decided that the ECO
needs no timing repair: the patched path meets setup with 65 ps to spare at
SS, and the design's worst slack is the one of release 1.0.

Netlist comparison
------------------

The synthesized netlists of release 1.0 and release 1.1 were compared
register by register (``make eco1-compare``). Synthesis maps the whole
design again for a one-line change, so the two netlists share almost no
gate names, and only a functional comparison can tell which registers
changed. All 15,042 compare points were decided, none was left open, and
both netlists hold the same 7,047 registers and SRAM pins. Exactly the 15
bits of ``u_readout.off_steps`` differ::

    NOT-EQUIVALENT (mode strict)
      golden: aqe with 61 outputs, 7047 stores, 842 box inputs
      candidate: aqe with 61 outputs, 7047 stores, 842 box inputs
      diagnosis (unchecked): points that differ, with registers paired by name or behaviour (15):
        u_readout.off_steps[0]$_DFF_P_:data, ... and 11 more

Their fan-in in the new netlist, back to registers, SRAM outputs and ports,
is 228 cells with 80 inputs (``make eco1-cone``): the bank mux of
``mean_term``, the 28-bit difference, the low-bit compare and the step
taken off a negative tie. 40 of the 228 are SLVT, as synthesis chose them.

Layout
------

``make eco1-patch`` read the routed 1.0 database, took the fill out, added
the 228 cells, moved the 15 data inputs onto them and removed the gates
that then drove nothing, back from the old data inputs. Each new cell
started at the mean of the cells that it joins, and the detailed placer
put it in a free site with every start cell locked::

    eco: 228 new cells for 15 registers
    eco: removed 103 gates that drove nothing
    eco: new cells placed, the farthest 4.78 um from its start
    eco: 315 nets to route again

The new cells sit in the south band under the readout, between x = 118 and
159 um (picture below, new cells in red). The incremental global route of
the 315 nets had no overflow (``Total 3345632 4134 0.12% 0 / 0 / 0``), and
the detailed router reached 0 violations in its second pass (31, then 5,
then 0). No pin without access stopped it, so the fallback that destroys
and reroutes such nets did not run. Fill went back into the free sites,
and the frozen flow's final stage wrote the DEF, the netlist and the GDS.

.. image:: ../doc/images/eco1_cells.png
   :width: 600

Picture: ``make eco1-picture`` on this run, the 228 new cells over the
cells of the south band.

Sign-off
--------

The sign-off run of ``signoff/aqe_eco1.toml`` (groups logic, timing and
layout, run ``build/signoff-eco1-lt``) passed every check that it ran. The
frozen check first failed on the 103 removed gates, which the start
database still holds::

    FAIL  frozen       7 of 8 items passed
            fail placement: 103 changes: _47678_ (removed), _47732_ (removed), ... and 98 more
            note: logic: frozen.except allows 15 changes

``scripts/eco_frozen.py`` now writes them, with ``u_readout.off_steps*``,
into ``signoff/aqe_eco1.frozen.toml`` from the ECO's list of removed gates,
and the patch stage fails if the committed file differs. With it::

    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 103 changes
            note: logic: frozen.except allows 15 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed

The fill cells, which the ECO took out and put back, do not count as start
cells in the frozen check. The routed netlist was also proved equal to the
patched RTL by ``make eco1-equiv-final``.

=========================  ==============  ==============
Figure                     Release 1.0     Release 1.1
=========================  ==============  ==============
Setup func SS / TT / FF    +29.3 / +115.2  +29.3 / +114.6
                           / +162.8 ps     / +162.8 ps
Hold func SS / TT / FF     +25.9 / +15.4   +25.9 / +15.4
                           / +8.7 ps       / +8.7 ps
Setup shift SS             +4.861 ns       +4.860 ns
Hold shift FF              +8.7 ps         +8.7 ps
Cells added / removed      .               228 / 103
Cells resized / moved      .               0 / 0
Nets rerouted              .               435
Placed cells               51,050          51,175
Global-route overflow      0               0
Router violations          0               0
IR drop VDD / VSS          2.72% / 2.75%   2.72% / 2.75%
SLVT share of cells        7.03%           7.08%
``clk`` skew at SS         64.6 ps         64.4 ps
Power                      107.74 mW       107.74 mW
Mutants, all / control     28/30, 18/20    28/30, 18/20
Coverage, lines, branches  96.5%, 93.8%    96.5%, 93.8%
=========================  ==============  ==============

The worst path of the design is untouched, so the worst slack stays within
0.1 ps of release 1.0 (the goal is at least +19.3 ps). On the patched path
alone, timed with the sign-off parasitics of each layout and a 5% derate,
setup to ``off_steps`` went from +99.5 ps to +64.8 ps at SS, because the
step taken off a tie follows the difference, and hold from +38.2 ps to
+64.8 ps at FF::

    release 1.0  u_readout.off_steps[13]$_DFF_P_/D   940.86  841.37   99.49 (MET)
    release 1.1  u_readout.off_steps[6]$_DFF_P_/D    939.41  874.65   64.77 (MET)

The whole sign-off of ``signoff/aqe_eco1.toml`` then ran on the same
layout with the patched bench (run ``build/signoff/aqe_eco1``). Every check
passed but ``record``, which has no figures of ``aqe_eco1`` until a run with
``--record``; that is left to the release run (``runs/release-1.1.rst``).
``make eco1-checks`` passed its eight checks on this layout: the four-state
check of the patched RTL and of the final netlist, the scan shift through
all 16 chains, the SLVT share (7.08%), the slice displacement (0.00 rows
over 3,045 bits), the floorplan check (67.2% over the L with the fill left
out), the clock report and the views' ports.

The SLVT cells that synthesis chose for the new fan-in (40) were kept. The
path has 65 ps to spare, so they could go to LVT or RVT, but the share
moves only from 7.03% to 7.08% and no swap was scripted. The reroute
fallback for a pin without access has not run on a real stop of the router.
