Scan
====

Every flip-flop of ``aqe`` except those of the reset synchronizers is a mux-D
scan cell, and the cells form 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains shift on the rising edge while ``scan_en`` is
high. ``scan_en`` is also the test enable of every clock gate, so every
gated register shifts. When you shift, both ``clk`` and ``ring_clk`` must
carry the shift clock (100 MHz, in phase), because the chains cross between
the two domains.

Insertion
---------

Scan is inserted in the layout flow by two scripts, which the flow sources
as hooks. Both find cells by query on their masters and instance names.

.. list-table::
   :header-rows: 1

   * - Script
     - Flow step
     - Work
   * - ``flow/scan_swap.tcl``
     - after the floorplan (``POST_FLOORPLAN_TCL``)
     - Swaps each ``DFFHQNx1``, ``x2`` and ``x3`` for ``SDFHx1``, ``x2`` and
       ``x3`` of the same threshold flavour, keeping the instance name. SE
       goes on ``scan_en``. SI is held on the ground net until the chains are
       stitched.
   * - ``flow/scan_stitch.tcl``
     - after the first global placement (``POST_GLOBAL_PLACE_TCL``)
     - Orders, cuts and connects the chains, adds the lockup latches and the
       ``scan_en`` buffer tree, and writes the chain description.

The flip-flops under ``u_*reset*sync`` keep their plain masters and stay out
of the chains. Any other flip-flop master stops the swap with an error,
since it has no SDFH twin (``DFFHQx4`` must be a don't-use cell in synthesis
for this reason). The stitch stops with an error if a plain flip-flop is left
or a scan cell is not placed.

Chain order
-----------

The flip-flops are sorted by clock first. Registers behind a clock gate
belong to the gate's master clock, so there are two domains, ``clk`` and
``ring_clk``. Within a domain the cells are ordered in horizontal bands, four
times the mean cell spacing high, that run east and west in turn from the
south edge of the core. The smallest domain comes first. Each later domain
follows it from whichever of its two ends lies nearer the last cell so far,
which keeps the wire between the domains short. The whole order is then cut
into 16 chains of ``N div 16`` or ``N div 16 + 1`` flip-flops, the longer
chains first.

Each chain then starts on the flip-flop nearest its ``scan_in`` pin and ends
on the one nearest its ``scan_out`` pin. The cell that held that end trades
places with it, wherever it stood, so a chain keeps its length and its order
of clocks, and only single flip-flops of the same clock trade. Before this,
a chain could end across the die from its pin, and the wire to
``scan_out[14]`` was the worst placed path in the functional mode.

The first stage of each ``sync_2ff`` (the register ``stage1``) is always
followed directly by its own ``stage2``. The first stage then feeds no cell
but the second, and no chain ends on it. Where a pair would overrun a chain
by one cell, the next single flip-flop is taken into that chain ahead of the
pair.

Lockup latches
--------------

Where a chain passes from one clock to the other, a ``DLLx1`` latch
(``scan_lockup_<chain>_<n>``) sits between the two cells. Its clock is the
launching cell's clock net, and it is transparent while that clock is low, so
the bit launched at a rising edge reaches the next domain half a cycle later
and the capture has a half cycle of hold margin against clock skew between
the trees. The latch does not invert.

The order changes clock once, so one chain holds one latch and no other
chain changes clock.

Inversion
---------

SDFH cells have only a QN output, and QN drives the next cell's SI directly.
Every flip-flop therefore inverts the bit it shifts. A chain of ``L``
flip-flops returns the pattern unchanged when ``L`` is even and inverted when
``L`` is odd. The lockup latches do not count.

Scan enable tree
----------------

``scan_en`` fans out to every SE pin and every clock gate. The stitch script
splits the loads by location into clusters of at most 24, each driven by a
``BUFx4f`` at the cluster's centre, and groups those buffers again under
``BUFx12f`` cells of at most 12 loads until the port (or its port buffer)
drives 13 or fewer. The tree's buffers and the lockup latches are marked
don't-touch, so that later buffer removal and sizing keep them.

Chain description
-----------------

The stitch writes ``scan_chains.txt`` to the flow's results folder
(``build/flow/results/asap7/aqe/base``), or to ``SCAN_CHAINS_FILE`` when that
is set. Each chain is a header line, one line for each cell in shift order,
and an ``end`` line.

=========================================================  =================================================
Line                                                       Meaning
=========================================================  =================================================
``chain I scan_in[I] scan_out[I] flops L lockups K``       Chain ``I``, its ports, flip-flops and latches
``flop NAME CLOCK X Y``                                    A scan flip-flop, its clock port and its
                                                           location in um after global placement
``lockup NAME CLOCK X Y``                                  A lockup latch and the clock that opens it
``end``                                                    End of the chain
=========================================================  =================================================

Results
-------

The first full-size run of the flow, on a side of 235.44 um, gave the
figures below. On the signed-off layout (``runs/signoff-6.rst``) the RTL
has 6,994 scan flip-flops in two chains of 438 and fourteen of 437,
with one lockup latch in chain 0, and the shift simulation passes through
every chain.

=============================  ==========================================
Item                           Result
=============================  ==========================================
Scan flip-flops                6,326 (6,114 ``SDFHx1``, 198 ``x2``, 14
                               ``x3``)
Kept out of scan               8, the two stages of each of the four
                               reset synchronizers
Chains                         16: six of 396 and ten of 395 flip-flops
Clock domains                  ``clk`` 5,929 and ``ring_clk`` 397
Lockup latches                 1, in chain 1 from ``ring_clk`` to ``clk``
Synchronizer pairs held        5 (two on ``clk``, three on ``ring_clk``)
``scan_en`` loads              6,365 (6,326 SE pins and 39 clock gates)
``scan_en`` tree               266 ``BUFx4f`` leaves under 25 ``BUFx12f``
                               in two levels
Shift simulation               Passes on the placed and the routed netlist
=============================  ==========================================

Shift simulation
----------------

``scripts/scan_shift/scan_shift.py`` flushes a pattern through every chain
of a netlist. It reads the chain description, writes the chain lengths and
polarities into ``scan_chains.svh``, makes a run-time copy of the ASAP7 cell
models for each threshold flavour in the netlist, and runs
``scripts/scan_shift/scan_shift_tb.sv`` with the ICG model from ``sim/``.

The testbench holds ``scan_en`` high and both resets released, clocks
``clk`` and ``ring_clk`` together at 10 ns, and drives a different 16-bit
LFSR sequence into each ``scan_in``. It shifts three times the longest chain
plus 64 cycles. Once a chain of ``L`` cells is full, the bit seen at
``scan_out`` must equal the bit driven ``L`` cycles before, inverted when
``L`` is odd. An unknown bit counts as wrong. The run fails when any bit is
wrong or any chain was compared on fewer bits than the longest chain holds.

The simulator command comes from ``SCAN_SHIFT_SIM``, a template in which
the script fills in ``{files}``, ``{top}`` and ``{seed}`` (see
``tools/README.rst`` for the value). Generated files go to
``build/checks/scan_shift``. You run it on the final netlist as follows:

.. code-block:: sh

   scripts/scan_shift/scan_shift.py \
     --netlist build/flow/results/asap7/aqe/base/6_final.v \
     --chains build/flow/results/asap7/aqe/base/scan_chains.txt

Any netlist written after the stitch serves, since later steps only add
buffers and clock tree cells.

Before the simulation the script checks that the netlist holds exactly as
many SDFH cells as the description lists, and traces each chain back from
``scan_out`` to ``scan_in`` through the netlist (across buffers, inverters
and lockup latches). The traced cells must be the described ones in the same
order, with an even number of inverters. The description must therefore come
from the same run as the netlist. The run ends with ``scan_shift: PASS`` or
``scan_shift: FAIL``, with exit status 0 or 1, and passes only when both the
trace and the simulation pass.

With ``--cut-chain N`` the script simulates a copy of the netlist in which
the middle flip-flop of chain ``N`` is bypassed. That run must fail on chain
``N`` alone, which shows that both checks see a broken chain. On the first
full-size netlist, cutting chain 9 left 394 traced cells against 395
described, and the simulation read 439 wrong bits of 857 on chain 9 and none
elsewhere.

Release 2.0
-----------

Release 2.0 keeps the swap, the lockup latches, the enable tree and the
chain description of release 1.0, and states its scan rule in
``flow/rev2/scan_rule.txt``:

===============  ===========================================================
Rule             Release 2.0
===============  ===========================================================
Chains           16, of ``N div 16`` or ``N div 16 + 1`` flip-flops
Left out         The reset synchronizers' flip-flops and the spare
                 flip-flops (``spare_<NNN>_dff``)
Lockup latches   One wherever the clock changes along a chain, none elsewhere
Chain ends       No chain ends on a synchronizer's first stage, and every
                 first stage is followed by its own second stage
Order            By clock leaf, set after the clock tree and before hold
                 repair
===============  ===========================================================

The stitch (``flow/rev2/scan_stitch.tcl``) runs after the first global
placement as in release 1.0 and skips the spare flip-flops. After the tree
is built and the SRAM clocks are hung, ``flow/rev2/scan_order.tcl`` orders
each run of a chain again, a run being the flip-flops between two fixed ends
(a chain end or a lockup latch). Within a run it walks from the first
flip-flop to its nearest neighbour on the same clock leaf until that leaf is
used up, then to the nearest flip-flop of another leaf, and so on, with the
run's last flip-flop kept last. A synchronizer pair moves as one unit. The
scan inputs are then reconnected, buffers that repair left on an old scan
input are removed, and the chain description is written again with the note
that the order was set after the tree.

The reason is hold. In release 1.0 the chains followed location bands, so a
chain changed clock leaf at about every other flip-flop (3,074 changes on the
first release 2.0 layout before the reorder). A scan path is one
clock-to-output of about 31 ps at FF, against the skew between two leaves,
and the scan inputs took 1,824 of release 1.0's 4,842 hold buffers
(``runs/hold-1.rst``). After the reorder the chains change leaf 612 times
and the scan inputs take about 400 hold cells.

``make rev2-scan-rule`` runs ``scripts/scan_rule.py`` on the routed layout
(in CI too). It fails when the chain count differs from the rule, a flip-flop
that the rule keeps is on no chain or a left-out one is on a chain, a chain is
out of balance, a lockup latch is missing or stands where the clock does not
change, a chain ends on a first stage, or the flip-flops of one leaf are
split within a run. The shift simulation reads the same rule
(``--rule``), so that the spare flip-flops are not counted as chain members.

Limits
------

The shift simulation runs without delays, so it proves the connections and
the order of each chain, not shift timing. Shift setup and hold are timed by
sign-off in the ``shift`` mode. Capture is not simulated, and no patterns
are generated for manufacturing test.
