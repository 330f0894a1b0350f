Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked later
against the plan and the requirements. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Every bench run named in the first two reviews passed in run
signoff-6, the last sign-off run before release 1.0, with the figures given
in its run record.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle bubble, an even write lag, or an odd width at a stripe
       wrap puts a read and an earlier write on one single-port line-buffer
       macro in one cycle, and one access is lost.
     - serious
     - Reads win. Each bank's write waits in a queue of at most two entries.
       Widths are even. The RTL asserts the queue bound and the
       read-after-write order.
     - Bench run ``test=linebuf`` (widths 16, 18, 960, 1024 with random
       bubbles, assertions live)
   * - R2
     - A register copy at frame start reaches the previous frame's tail and
       readout, so 3840x2160 followed by 1920x1080 with new settings is read
       out with the wrong mean and ``qp_tlast``.
     - serious
     - A frame-start tag carries the switch down the pipeline, and the
       readout's fields are stored with each weight-map buffer.
     - Bench run ``test=commits``
   * - R3
     - A small frame after a large one waits thousands of cycles for its
       first offset.
     - serious
     - A frame's first group is held off until the unread blocks of earlier
       frames are no more than its group count.
     - Bench run ``test=sizes`` (a large frame, then 16x2 groups), with
       ``FIGURE turnaround_cycles``
   * - R4
     - The latency count left out the registers between regions and the
       reciprocal multiply, leaving no reserve.
     - serious
     - Strength times reciprocal is formed once a frame. The budget was 22
       stages. Pipelining the readout's multiplies for the slow corner later
       added one, so the turnaround reads 24 cycles, one in reserve.
     - ``FIGURE turnaround_cycles`` in every run (24), against the goal of 25
   * - R5
     - A port completes a transfer on the edge after its reset is asserted.
     - serious
     - Changed by S5 below: the reset acts on a clock edge in every domain,
       and the port outputs are gated by the synchronized reset, so the
       ports stop in the same cycle as the logic behind them is reset.
     - Bench runs ``test=core_reset`` and ``test=ring_reset``: no handshake
       from the third edge after the fall
   * - R6
     - A reset of one domain breaks the crossing's toggle handshake.
     - serious
     - Both halves of the crossing are cleared by either reset. The core
       asks for a set by a level while it holds none.
     - Bench runs ``test=ring_reset`` and ``test=both_resets``, a reset in
       each cycle of a transfer
   * - R7
     - After a ring reset the node reads a payload byte as a hop count.
     - serious
     - The node takes a packet start only after a cycle with the frame low.
     - Bench run ``test=ring_reset`` (release in mid-packet)
   * - R8
     - Edge blocks with no windows leave their weight undefined.
     - moderate
     - A window belongs to the block of its closing group, so every block
       holds 1 to 64 windows.
     - Vectors ``v00`` to ``v07`` and bench run ``test=sizes`` (sizes of
       1 mod 8)
   * - R9
     - A beat lost on one port misaligns every later frame.
     - moderate
     - Releases 1.0 to 4.0 start a frame only on ``tuser`` at both ports,
       which still shifts the ports for good after a lost first beat or a
       stray ``tuser``. Releases 3.2 and 4.1 start on ``tuser`` at either
       port, take a lone ``tuser`` in the first stripe as stray, and drop
       the rest of a port that ended a frame behind (specification, Frames),
       so one fault costs at most two frames.
     - Bench run ``test=errors`` of release 3.2, whose twelve single faults
       (``+fault=``) are each followed by exact frames back to back, and
       ``make lp2-before-check``, in which each of them fails on release
       3.1's RTL
   * - R10
     - Gated registers miss a synchronous reset.
     - moderate
     - Every clock gate's enable includes the reset.
     - Four-state simulation after a mid-traffic reset (``make xcheck``) and
       sign-off's gate simulation from random starts
   * - R11
     - The smallest frame reads a weight-map word still being packed.
     - minor
     - The readout takes the frame's first word from the packing register.
     - Bench run ``test=sizes`` and vector ``v00`` (16x2 groups)
   * - R12
     - SRAM clock pins read over 60 ps of slew at SS.
     - minor
     - The tree is built and measured for 60 ps at the typical corner, which
       sign-off judges.
     - Sign-off's clock check on the routed layout (clock-pin slew at the
       typical corner within 60 ps): passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``qp_tready`` held low, 3840x2160 frames back to back: frame 2
       passes the unread-block rule and overwrites frame 0's weights before
       they are read.
     - serious
     - A frame's first group also waits until at most one earlier frame is
       unread, so the buffer it writes is free.
     - Bench run ``test=stall``
   * - S2
     - The core's reset ends before the ring's. The fetch toggled by the core
       is cleared by the ring reset and never repeated, so ``tready`` stays
       low.
     - serious
     - The core asks by a level (no set held), cleared only by the core
       reset, so the fetch starts again when the crossing leaves reset.
     - Bench run ``test=both_resets`` (``rst_n`` released 100 ns before
       ``ring_rst_n``, and a ring reset during the fetch)
   * - S3
     - An anti-correlated window gives a negative structure term, and a flat
       black window with zero constants a zero term, whose logarithm is
       undefined.
     - moderate
     - A term below 1 is replaced by 1, so its logarithm is 0. Stated in the
       specification and the model.
     - Vectors with negative and zero terms, and the model's own tests
   * - S4
     - A second commit before the first is taken is lost, or mixes two
       sets.
     - serious
     - The published set is frozen from request to acknowledge. A commit
       during a transfer is held and published from the staging set when the
       transfer ends. The acknowledge comes when the core captures the set
       into its shadow, not at frame start.
     - Bench run ``test=commits`` (two commits close together)
   * - S5
     - An asynchronous reset assertion drops ``tready`` in mid-cycle, inside
       a neighbour's setup window.
     - serious
     - Reset assertion is synchronized too. The ports and the logic behind
       them change on the same clock edge. The minimum reset length counts
       the synchronizer.
     - Bench runs ``test=core_reset`` and ``test=ring_reset``; the
       crossing check of sign-off (reset scheme)

Release 1.1 review
------------------

The plan for release 1.1 was reviewed by one reviewer, who read the
requirements, the plan and the released project and ran nothing. Each
case below passed in the release 1.1 sign-off of commit fc6fff8
(``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A separate rounding run would be the bench's thirteenth. Sign-off
       allows twelve, so the design check of release 1.1 fails.
     - serious
     - The tie frames join the ``arith`` run.
     - The design and bench checks of the release 1.1 sign-off
   * - E2
     - The arithmetic probes sit on the ties that release 1.1 moves. For a
       downward move ``edge_p`` puts a block at ``Dv = -4096``. Under
       release 1.1 both ``w`` and ``w - 1`` give -1, the probe is never
       placed, and ``arith`` fails with "no reciprocal probe found".
     - serious
     - The patched bench puts a downward move on the +0.5 edge, which
       separates the two weights under both roundings.
     - Bench run ``test=arith`` on the patched bench, and on the release
       1.0 bench unchanged
   * - E3
     - Both releases would share one set of hand-off views. ``make
       handoff`` fed from the ECO's database would make the rebuilt check
       of release 1.0 compare the views of release 1.1, and would overwrite
       the GDS and netlist of release 1.0.
     - moderate
     - The views of release 1.1 go to ``build/eco1/handoff/`` from a target
       of their own (``make eco1-handoff``), are committed under
       ``views/eco1/`` and are named under ``[[rebuilt]]`` of ``aqe_eco1``.
     - The rebuilt check of both configurations
   * - E4
     - A hold goal 5 ps below release 1.0 is tighter than an incremental
       route allows. The hold slack of release 1.0 is +8.7 ps at FF, the
       router moves neighbours and clock trunks in an ECO, and a reroute
       after a pin without access moves slack by up to 7 ps.
     - moderate
     - The limits alone bound hold. The setup goal is 10 ps below
       release 1.0 (+19.3 ps at SS). The ECO destroys the wires of a net
       with a pin that has no access and routes the net again.
     - The sign-off run of the ECO and its run record (run eco1-1)
   * - E5
     - The proof that only the offset changed aimed at the wrong register
       and tool. ``off_steps`` is the register whose next state changes,
       not ``scale_data``, and an equivalence run expected to fail would be
       a check of the project's own making.
     - minor
     - The ``[frozen]`` table keeps ``logic`` with ``u_readout.off_steps*``
       under ``except``, so the sign-off command proves it against the
       release 1.0 layout.
     - The frozen check of ``aqe_eco1``

Release 2.0 review
------------------

The plan for release 2.0 was reviewed by one reviewer, who had the
requirements and the plan with a few figures of the released layout, read
them and ran nothing. The ids below are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare grid's count and reach left out the SRAMs and their pin
       channels. The L core is about 40,080 um², of which 19,342 um² is
       SRAM, so a 24 um grid gives about 36 clusters (1% of the cells, not
       2%), and a register in a 9 um wide, 84 um tall pin channel is about
       42 um from the nearest grid cluster.
     - serious
     - Clusters by region: a 17 um grid over the open rows, one cluster per
       17 um of each SRAM pin channel, and more wherever a row is still out
       of reach. The spare report names the worst cell and fails above
       15 um.
     - ``make spare-report`` on the release 2.0 layout, in CI and in
       ``make rev2-checks``
   * - S2
     - The SLVT share rises when cells are removed. Taking out 2,421 buffers
       that are not SLVT raises any share by 5%, and a share above 23.8%
       would then break the 25% cap (release 1.0 has 7.0%).
     - minor
     - The share is recomputed on release 2.0's cells, given with and
       without the spare and tie cells, and the larger figure is judged.
     - ``make vt-check`` with ``--spares`` in ``make rev2-checks``
   * - S3
     - A hold margin taken from the change in the worst slack understates
       the loss. Release 1.0 repaired to +10 ps and ended at +8.7 ps at FF,
       which shows only the worst endpoint's loss. An endpoint left at
       +1.3 ps that loses 6 ps in routing ends at -4.7 ps.
     - serious
     - The loss is measured endpoint by endpoint, at FF and SS in both
       modes, on release 1.1 and again on the first release 2.0 layouts,
       and the margin covers the worst loss at the endpoints that repair
       leaves near it, with hold slack kept for a metal-only change.
     - ``make hold-loss`` (``runs/hold-1.rst``, ``runs/rev2-1.rst``), the
       slack check of sign-off
   * - S4
     - An ``[[allow]]`` entry for ``spare_*`` matches nothing, because the
       structure check judges constant outputs and unread inputs at the
       block's ports, and a listed name that matches nothing fails.
     - serious
     - No entry. The floorplan guide and the spare report give the reason
       for the tied inputs and open outputs.
     - The structure check of ``aqe_rev2``
   * - S5
     - The proof that release 1.0 rebuilds unchanged could not pass and was
       made once. The stream step writes the run's time into the GDS, so
       two builds differ by checksum, and a later edit to a shared hook
       (a scan swap that must skip the spare flip-flops) would escape a
       one-time comparison.
     - serious
     - No file that the release 1.0 flow reads changes, and release 2.0
       has its own copy of each hook that differs. ``make signoff`` and CI
       compare release 1.0's final DEF with a committed digest and its GDS
       with the time fields cleared.
     - ``make layout-unchanged`` (``signoff/aqe.layout.digests``)
   * - S6
     - A spare flip-flop hung on the nearest clock leaf may sit behind a
       clock gate, and then captures only while that gate is enabled.
     - minor
     - The spare report lists, for each cluster, the nearest leaf of each
       clock's ungated tree and of each clock gate.
     - The spare report of the release 2.0 layout
   * - S7
     - The scan plan was both kept and changed: release 1.0's stitch by
       location after the first global placement, and an order by clock
       leaf after the tree.
     - minor
     - Release 2.0 states its own scan rule (``flow/rev2/scan_rule.txt``,
       ``doc/scan.rst``), which the scan rule check and the shift
       simulation read.
     - ``make rev2-scan-rule`` in CI, the shift simulation in
       ``make rev2-checks``

Release 2.1 review
------------------

The plan for release 2.1, a metal-only change on the routed release 2.0
layout, was reviewed once by one reviewer, who had the requirements, the
plan and the released project, read them and ran nothing. The ids below
are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare buffer on the clock pin of ``u_line_buffer.lb3`` makes its
       slew worse. The pin is 25 fF, and the only spare buffer, BUFx2
       (LVT), gives about 89 ps of rise transition into 23 fF at TT,
       against 74.4 ps now and 60 ps planned. Its delay of about 60 ps at
       TT would move skew past 75 ps and hold on ``lb3``'s 138 inputs past
       zero.
     - serious
     - The item stays open in release 2.1 and goes to the next base
       layout. ``clock_tree`` is kept in ``[frozen]``, and the clock report
       of release 2.1 reads the same pending row.
     - The frozen check and the clock report of ``aqe_eco2``
   * - M2
     - A count that stops can never restart. After 32,768 cycles of double
       drops ``STATUS[31:16]`` reads 65,535 until ``rst_n``, since writes to
       ``STATUS`` do nothing, and a core reset loses frames in flight.
     - serious
     - The count restarts at 0 when the core takes a register set, and the
       restart wins over errors in that cycle. Software reads ``STATUS``,
       then commits.
     - The bench's commit after a full-scale count, also with an error in
       the commit's cycle
   * - M3
     - The goal for rerouted nets came from the ECO's own list, not from
       sign-off's count. Release 1.1's ECO listed 315 nets and sign-off
       counted 435, because the router also moves neighbours and clock
       trunks, and release 2.0's hold at FF is +7.05 ps with six ends under
       10 ps.
     - moderate
     - A goal of at most 200 rerouted nets as sign-off counts them. Clock
       nets and nets outside the list keep their wires, and the run record
       lists any other net touched and the six ends at FF in both modes.
     - The ``nets_rerouted`` goal of ``aqe_eco2`` and ``runs/eco2-1.rst``
   * - M4
     - Hand-made mutants would copy sign-off's mutant check. The bench
       cannot reach inside the design, so each hand-made mutant needs a
       patched copy and a harness that runs it.
     - moderate
     - No hand-made mutants. The bench reads ``STATUS`` exactly at 65,533,
       65,534 and 65,535 for each kind of increment, and sign-off's own
       mutants and coverage judge it.
     - Sign-off's coverage and mutants on ``aqe_eco2``
   * - M5
     - The count's patch was described wrongly. Detecting ``count >=
       65534`` and forcing ones turns 65,534 with no error into 65,535. The
       release 2.0 adder is truncated to 16 bits, so it has no carry to
       take, and forced ORs cost two cells a bit, about 42 cells.
     - minor
     - The increment is blocked near full scale instead, and the restart
       rides on the count's reset term. The patch uses 19 spare cells
       (``eco/eco2/patch.txt``), and equivalence with the release 2.1 RTL
       proves it.
     - ``equiv`` and ``rtl`` of ``aqe_eco2``, ``make eco2-equiv-final`` in CI

Release 3.0 review
------------------

The plan for release 3.0, the 1.5 GHz speed grade of release 2.1 on a new
base layout, was reviewed once by one reviewer, who had the requirements,
the plan, the locked limits and the released project. The ids below are
this review's own. The runs that cover them belong to the sign-off of
release 3.0, and the document Releases (Release 3.0) gives their
results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 3.0 would run its bench and workload at 709 ps. The locked
       design description of release 2.1 has ``clk`` at 0.709 ns, and
       sign-off clocks every bench run at that period. The power check
       needs the SDC's 666 ps within 1% and finds it 6.5% off, so power and
       the drop fail, and ``pixels_per_ns`` would read 16.00 / 0.709 =
       22.57, under the goal of 23.76.
     - serious
     - Release 3.0 has a design description of its own,
       ``eco/rev3/design.json``, with ``clk`` at 0.666 ns as period and
       target, and ``make rev3-sim`` takes its period from it.
     - Sign-off of ``aqe_rev3`` with ``--only lock,design,bench`` in CI,
       and the power check and the goals in the release run
   * - F2
     - The plan claimed to close the skew aim of 50 ps. The skew of release
       2.0, 73.3 ps, is about 30 ps of spread in the late arrivals and about
       40 ps of derate on about 290 ps of insertion. A skew of 50 ps leaves
       about 20 ps for the derate, which needs about 140 ps of insertion at
       SS.
     - moderate
     - The claim is dropped. 75 ps stays the check and 50 ps the aim, and
       the specification states the insertion that the aim needs.
     - The clock report of release 3.0 (``make rev3-checks``)
   * - F3
     - The power ceiling and the drop limit disagree. Scaled with power, VSS
       reads 2.74 x 113.3 / 106.47 = 2.92%, above the aim of 2.85%, and
       2.74 x 117 / 106.47 = 3.01% at the ceiling, above the limit of 3%.
     - moderate
     - Finer straps over CA0 and CA1 from the first trial, with an aim of
       2.85% at the power of release 3.0.
     - The drop on the first routed trial and in the release run
   * - F4
     - The chains of the CI fallback are not independent. Releases 2.0 and
       2.1 read the synthesized netlist of release 1.1, and release 3.0
       reads the patched sources of release 2.1, so separate makes race on
       the same folders. The thread count enters the stage digests, so
       another count reruns releases 1.0 and 2.0, and three flows at 6
       threads need 18 of the 15 cores.
     - moderate
     - One ``make -j`` with explicit prerequisites, at most two flows at
       once, and each release at a pinned thread count of its own. The CI
       steps of release 3.0 are timed on the first trial.
     - The CI record of the first release 3.0 commit
   * - F5
     - Two named risks with one stage in hand. The turnaround is 24 of 25
       cycles, and the window unit's first square and the partial products
       of the weight sum both lie on the path from a frame's last group to
       its first offset. A stage for each gives 26 cycles.
     - moderate
     - At most one stage is added on that path. The other risk must close
       in the layout.
     - ``FIGURE turnaround_cycles`` in every sign-off run, and the locked
       goal of 25 cycles
   * - F6
     - A pending bench row cannot be released. A bench row in the pending
       list gives ``SIGNOFF OPEN``, and ``--release`` allows nothing open.
     - moderate
     - A change to the RTL keeps every cycle count that the specification
       states, and the locked testbench passes unchanged.
     - The release run of ``aqe_rev3``
   * - F7
     - Three figures that follow from the period were wrong or unexplained.
       The crossings' ``set_max_delay`` is one core period and stood at
       709 ps (2,709 ps on the ring reset). The SRAM powers were rounded up
       without saying so (3.5 x 1.5 / 1.41 = 3.72, locked as 3.73). The
       frame time at 666 ps is 345.3 us.
     - minor
     - The constraints change the period and the bounds derived from it,
       the rounding is stated, and the frame time is corrected.
     - The derivation of the release 3.0 constraints in the specification
       (section Speed grades) and ``constraints/aqe_rev3_func.sdc``

Release 3.1 review
------------------

The plan for release 3.1, the low-power stepping of release 3.0 on a new
base layout, was reviewed once by one reviewer, who had the requirements,
the plan, the locked limits and the released project. The review found the
power split, the SRAM views' clock-pin energy, the access rates and the
saving of about 31 mW sound. L5 was found in writing the plan. The runs
that cover these findings belong to the sign-off of release 3.1, and the
document Releases (Release 3.1) gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The SRAM clock hooks would cut the new gates out. Release 3.0's
       hook before the tree takes every macro's ``clk`` pin off its net,
       which is the gate's output once a gate stands in front, and its SRAM
       clock hook then stops on a pin that no clock port feeds. Pointed
       back at ``clk``, it would hang each SRAM on the tree past its gate.
       Those hooks are in the tree-stage digests of releases 1.0, 2.0 and
       3.0.
     - serious
     - Release 3.1 has hooks of its own in ``flow/lp/``. ``pre_cts.tcl``
       finds each gate that clocks one SRAM, places it beside the SRAM's
       clock pin and takes only the gate's clock input off the tree, and
       ``cts_sram_clocks.tcl`` feeds that input from the register tree. The
       hooks of releases 1.0 to 3.0 are unchanged.
     - Equivalence of the routed netlist with its RTL in CI
       (``make lp-equiv-final``), the layout digests of releases 1.0, 2.0,
       2.1 and 3.0 in ``make signoff`` and CI, and the power of the release
       run of ``aqe_lp``
   * - L2
     - The gate's delay is not in the tree plan. An ICGx4 into the SRAM's
       25.5 fF takes 55 to 64 ps at SS, so a near SRAM fed from its leaf's
       net would arrive that much later and push the skew past 75 ps, and
       the delayed SRAMs' inputs would lose about 31 ps of hold at FF.
     - serious
     - The tree hook tries a feed buffer on the input net of the leaf
       nearest the gate and of each of its four ancestors, at every buffer
       size, and keeps the one that brings the SRAM's pin closest to the
       mean arrival at that leaf's registers.
     - The clock report of release 3.1 and ``make lp-sram-clocks`` (both in
       ``make lp-checks``), which gives each SRAM's arrival behind its gate
       and fails on an SRAM not driven by a gate of its own, hold at FF in
       sign-off, and the hold-cell count
   * - L3
     - An enable equal to the chip enable falls on the line buffer's
       near-critical class. The gate's setup falls about 59 ps before the
       SRAM's pin, and the line buffer's chip enable comes from the
       queue-head logic, whose class kept 48.2 ps in release 3.0.
     - serious
     - Each gate takes its enable from a flip-flop in the SRAM wrapper,
       loaded a cycle early with the chip enable that the registers'
       next state gives. That state tells the chip enable exactly for all
       ten SRAMs, so outside reset no enable is wider than its chip
       enable.
     - The gate enables as a class of their own in ``runs/lp-1.rst``, and
       setup at SS in sign-off
   * - L4
     - The plan named a path that does not exist, and its standard-cell
       step would create one. ``qp_tready`` reaches only ``out_free``,
       which loads the output word, its last flag and both valid bits, and
       gating them would take about 90 ps from a path that kept 43.4 ps.
     - serious
     - The registers that ``qp_tready`` loads stay ungated, the frame count
       among them, and the specification's table of ungated registers
       gives that reason.
     - The ``qp_tready`` input class in ``runs/lp-1.rst``, and setup at SS
       in sign-off
   * - L5
     - A gated SRAM hides a use of stale read data. The SRAM models make
       read data unknown after an idle cycle, but with the clock gated no
       edge comes on an idle cycle and the read data holds. A gate closed
       on a cycle with the chip enable high would lose an access.
     - moderate
     - An assertion in each SRAM wrapper fails whenever the chip enable is
       high at a clock edge while the gate is closed. The consumers of read
       data are release 3.0's.
     - The assertion in every bench run of release 3.1, and
       ``make lp-gate-check``, whose two wrong enables must each make a
       bench run fail on it (``runs/lp-1.rst``)

Release 4.0 review
------------------

The plan for release 4.0, release 3.1 on a smaller L with the notch kept at
118.26 um, was reviewed once by one reviewer, who had the requirements, the
plan and the released project. The review found the L at equal legs of
108.54 um (37,452.8 um², 89.3% of release 3.1's), the corridor and strip
widths, the pixel pins' span and the count of pads inside the L sound. The
runs that cover these findings belong to the sign-off of release 4.0, and
``runs/rev4-1.rst``, the README (Targets and results) and the document
Releases (Release 4.0) give their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The corridor at the inner corner cannot meet the route aims as
       planned. The weight map's 90.36 um is fixed, so every um taken from
       the west leg comes out of the corridor: 11.9 um of rows at equal
       legs against 21.6 um in release 3.1, whose corridor already kept
       one edge over capacity with 5 points less.
     - serious
     - Two arrangements went through global route at full capacity and at
       5 points less before the outline was chosen: equal legs and a west
       leg of 113.4 um with a south leg of 104.76 um. The wider west leg
       was taken, and the route margin falls under the three-attempt rule.
     - The first trials' routes by region in ``runs/rev4-1.rst``, the
       route stage's overflow check, ``make rev4-route-margin``, and the
       ``route_overflow`` row of ``tb/pending``
   * - R4-2
     - The plan's cell density on the free rows was wrong. The core's whole
       loss comes out of the free rows, so the cells go from 37.5% to about
       48% of them, and release 3.1's placement density and keepouts had
       headroom that release 4.0 lacks.
     - moderate
     - The density and keepouts were set against each region's cells in
       release 3.1 over its rows in release 4.0 (:doc:`floorplan`, Release
       4.0), and cells swell for the route at 0.7 of capacity.
     - The density by region of the first trial and of the adopted layout
       in ``runs/rev4-1.rst``, and the floorplan check's utilization rule
       of 70% to 82%
   * - R4-3
     - The estimate's correction would count the weight map's gap twice.
       The hold repair carries 38 ps of uncertainty at the weight map's
       inputs and 18 ps at the other SRAMs' because of the estimate's gap,
       and a correction that kept them would pad the weight map's shared
       nets, which carry the worst setup class.
     - serious
     - ``make rc-correlation`` compares the estimate with sign-off's
       extraction by class. The layer values were fitted to the extraction
       (``flow/rev4/set_rc.tcl``), and in the same change the weight map's
       uncertainty came down to 36 ps by the 2 ps that the fit removes
       there. The rest of its gap is the global route's M3 trunks that
       routing lays on M7.
     - The correlation tables before and after in ``runs/rev4-1.rst``,
       ``make rev4-slack-check`` with no pending row, and hold at FF and
       setup at SS in sign-off
   * - R4-4
     - Feed points moved with the pads fall off the M9 straps. The mesh is
       anchored to the block's origin, so a point of release 3.1 moved by
       the legs' change misses its strap by about 1.7 um.
     - moderate
     - The bumps keep their places relative to the notch's inner corner,
       and ``floorplan.py`` writes the crossings of release 4.0's own M9
       straps under each bump (``make rev4-power-sources``).
     - The floorplan check's feed-point rule on release 4.0, and ``ir`` in
       sign-off of ``aqe_rev4``
   * - R4-5
     - The outline departs from the requirements, and the shared scripts
       assumed the old L, placing the notch at half the side. At a side of
       226.8 um they would draw a 113.4 um notch and an L over the cap,
       while the goal on the bounding box still passed.
     - moderate
     - The specification states the departure as the derivative's purpose.
       The notch is a figure of the floorplan script, the slice placement,
       the corner's blockage and the floorplan check, whose default is the
       requirements' L, and ``make rev4-outline`` reads the L and the notch
       from the routed DEF.
     - ``make rev4-outline`` (seen to fail on an L with a 113.4 um notch,
       ``tests/cases/checks/outline/``), and the layout digests of
       releases 1.0 to 3.1 in ``make signoff`` and CI
