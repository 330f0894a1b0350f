Mutants 1: the survivors of sign-off 5
======================================

The mutants check of sign-off run signoff-5 drew 30 one-bit mutants over all
modules and 20 in control logic. Five of them passed every run of the bench,
two of the 30 and three of the 20. One of the five changes the ring ports
and is now caught by the ``ring_reset`` run. The other four change no port
value in any cycle for any legal input, so no test can catch them, and the
reasons are given below. The RTL was not changed.

=======  ========  ==========================================================  ======================
Mutant   Draw      Change                                                      Now
=======  ========  ==========================================================  ======================
20       all       ``rtl/stat_array.sv:32``, ``pass`` resets to 1 instead      no port effect
                   of 0
31       all       ``rtl/block_stage.sv:266``, ``col_block`` stuck at 1 in     no port effect
                   the multiplier stage's clock-gate enable
98       control   ``rtl/block_stage.sv:215``, ``col_keep`` stuck at 1 in      no port effect
                   ``ca_write``
105      control   ``rtl/block_stage.sv:198``, ``col_valid`` loses its reset   no port effect
106      control   ``rtl/ring_node.sv:53``, ``in_packet`` stuck at 1           caught, ``ring_reset``
=======  ========  ==========================================================  ======================

Mutant 106: a packet cut by a ring reset
----------------------------------------

With ``in_packet`` stuck at 1 the node still takes no command from a run of
bytes that was under way when ``ring_rst_n`` ended, because ``target`` is set
only where the frame rises. It does pass that run on with ``ring_out_frame``
high, though. The Bauru-AQE specification (section Resets) and the
Bauru-AQE interface (section Packet against a ring reset) ask for those
bytes to leave with the frame low, so that the next node does not take a
payload byte for a hop byte.

The bench already released a ring reset in the middle of a packet, but its
ring model accepted the frame high or low on the skipped bytes. It now
expects every such byte with ``ring_out_frame`` low and its data unchanged.
The bytes sent across the release are a whole write packet to hop 0 instead
of seven zero bytes, so that a wrong data byte shows too. The run fails if
no skipped byte follows the release, which keeps the case from going quiet
if the timing of the run moves. Four bytes are skipped at the default seed
and at seeds 2 to 13. On the mutant::

    BENCH FAIL ring_reset: ring cycle 96: ring output 1/26, expected 0/26 (time 382.489 ns)

Mutants with no effect at the ports
-----------------------------------

Each argument below holds with ``scan_en`` low, as in functional use.

**20.** At ``C = 4`` a group takes one pass, so ``pass_index`` is 0 and
``pass`` only enters through ``pass_valid = grp_valid | (pass != 0)``. With
the mutant, ``pass`` is 1 throughout the reset, so in the first cycle
after it one slot with no group enters the array as valid, and ``pass``
returns to 0. Its tag is zero, because ``grp_tag`` is cleared by the reset
and no group can be joined while ``tready`` is low. The slot therefore
carries no frame start and sits at stripe 0, column 0, with no last flag.
It queues a line-buffer write of column 0, passes the window unit as a slot
that closes no window, and sets the block stage's ``row_sum`` to zero
without a column end or a frame start. The pipeline never stalls, so the
slot runs ahead of every real group, and every frame starts with group
(0, 0). That group rewrites the same line-buffer word before (1, 0) reads
it, reloads the window unit's column registers before any window uses them
and restarts ``row_sum``.

**31.** The multiplier stage's gate opens on every column end instead of
only on those that end a block. Its registers (``prod_low``, ``prod_high``,
``mul_last``, ``mul_buf``) are read only through the weight stage, whose
gate opens on ``mul_valid``, and through ``write_valid`` and ``done``, both
qualified by ``mul_valid``. ``mul_valid`` is high exactly in the cycle after
a block's column end, when both designs have just loaded the same values
from the column stage, which the mutant does not touch. The extra loads are
followed by a cycle with ``mul_valid`` low and are overwritten at the next
block end. This is a clock-gate enable whose extra loads nothing uses.

**98.** The column accumulators are also written at the column ends of a
block row's last stripe, with the block's whole sum. The next stripe opens
a block row, or is stripe 0 of the next frame, so it reads no accumulator
(``ca_read`` is skipped when the target stripe opens a block row) and
writes its own row sum to every block column of the frame. The extra word
is never read. It cannot delay a read either: it is written in the cycle
after a column end, reads come only at column ends, and two column ends
are at least two cycles apart (``W`` is even and at least 16, so the
closest pair is ``g = W-3`` and ``g = W-1``).

**105.** ``col_valid`` takes ``column_end`` during a reset as well.
``sc_valid`` is cleared by the window unit's reset, so ``column_end`` can be
high only in the first cycle of a reset and ``col_valid`` only in the
second. From the third cycle on, both designs hold ``col_valid`` low, and a
reset lasts at least six cycles. In that one cycle ``col_valid`` reaches
``mul_valid``, which is held in reset, the multiplier gate, which the reset
opens anyway, and ``ca_write``, which writes one accumulator word. The
accumulators are dead after a core reset in both designs (the unmutated
one can write a word in the first reset cycle too), because the next frame
starts at stripe 0, which writes before any read, as for mutant 98.

These four were backed up by simulation. A scratch copy of the RTL held all
five changes, each switched on by a plusarg, and a hash of every output
port at every ``clk`` and ``ring_clk`` edge, valid or not. With the new
bench, the twelve runs at their default seeds and ``core_reset``,
``both_resets``, ``random`` and ``stall`` at seeds 2 to 9 gave the same
hashes for mutants 20, 31, 98 and 105 as for the unmutated design, 176
comparisons in all, and all of them passed. Mutant 106 changed the ring
hash of ``ring_reset`` only, and with the old bench that run still passed.

Sign-off run
------------

The whole set was run at commit 0371d59, which holds the new bench, with
``signoff run signoff/aqe.toml --only lock,design,bench,coverage,mutants -j 3
--out build/signoff-mut``. Its summary and the two mutant items of its
report::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 365 s

    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The lock check had nothing to compare. The verdict was ``SIGNOFF PARTIAL``,
since only these groups were run.

The mutants' file gives ``106,control,caught,test=ring_reset``, and its
repeat command fails with the ``BENCH FAIL`` line quoted above. Mutants 20,
31, 98 and 105 are still counted as survivors, because the check's own
proof did not replace them.

==========================  ========================  ========================
Figure                      signoff-5                 This run
==========================  ========================  ========================
Mutants, all                28 of 30 (93.3%)          28 of 30 (93.3%)
Mutants, control            17 of 20 (85%)            18 of 20 (90%)
Line coverage               96.5% (1,145 of 1,186)    96.5% (1,145 of 1,186)
Branch coverage             93.8% (591 of 630)        93.8% (591 of 630)
Twelve runs, summed         16.7 s                    14.7 s
==========================  ========================  ========================

The run times are the summed wall times of the twelve runs as the check ran
them, three at a time, so they vary with the machine's load. The twelve
runs also pass in the four-state simulator (``make sim``). Gate-level
simulation and the layout checks were not run for this change, which
touches only the bench.
