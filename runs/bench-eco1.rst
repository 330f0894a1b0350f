Bench for release 1.1: offset ties
==================================

Release 1.1 rounds a block's offset half away from zero, so a negative tie
now takes the step below (-0.5 steps gives -1, -11.5 gives -12). The frozen
bench rounds half up. On the patched RTL its ``arith`` run stops at the
first reciprocal probe that sits at -0.5 steps for a downward move::

    BENCH FAIL arith: cycle 14247: frame 16 (28x2) block 3: expected 02000800 tlast 1, seen 021f0a14 tlast 1 (time 10106.087 ns)

No frame of the committed vectors puts a block on a tie, so ``vectors``
passed with either rounding.

Changes
-------

The reference model takes the release and keeps 1.0 as its default. The
vector generator writes a release 1.1 set into ``tests/cases/release-1.1``,
which holds the eight frames of release 1.0 and a new case, ``v08``, with
``STRENGTH`` 1.0 and ``RECIP`` 0 and block weights searched onto ties. The
release 1.0 cases are unchanged, byte for byte.

The bench patch of the ECO (``eco/eco1/tb.patch``, applied after the RTL
patch) changes the frozen bench in a copy:

* The scoreboard rounds as release 1.1, and every offset word that differs
  from it names ``Dv`` and the tie.
* ``vectors`` reads the release 1.1 set and plays ``v08`` again with
  bubbles and stalls.
* ``arith`` opens with six tie frames. Three at ``STRENGTH`` 1.0 and ``RECIP``
  0 place ties at -0.5, +0.5, -11.5, +11.5, -12.5 and +12.5 steps, blocks at
  zero and blocks one weight from a tie. One at ``STRENGTH`` 8.0 places a tie
  at every half step from -12.5 to +12.5. Two at an odd ``STRENGTH`` solve
  ``RECIP`` so that ``P`` puts one block at -0.5 or -11.5 steps. The run
  counts the blocks that it sees on the offset port at each kind of tie and
  fails when a kind shows fewer than planned.
* The reciprocal and ``P`` probes use the edge at +0.5 steps (``Dv`` of 4096
  for a move down, 4095 for a move up), which parts the two weights under
  both roundings. At -0.5 steps both weights now give -1.

The run count stays at twelve. The reciprocal probes still place 39 of 46
moves, and the seven that are not placed are the seven that the bench's
guide lists as not expected.

Ties seen
---------

Counts that ``arith`` printed in the sign-off run below. Seen counts above
the plan come from the other probes, whose blocks land on ties by chance.

================  =======  ====  ===================
Dv at (steps)     Planned  Seen  ``vectors``, seen
================  =======  ====  ===================
-0.5              4        5     4
-1.5 to -10.5     10       27    6
-11.5             4        11    2
-12.5 or below    3        3     2
0                 3        49    4
+0.5              3        58    2
+1.5 to +10.5     10       27    6
+11.5             3        3     2
+12.5 or above    3        3     2
================  =======  ====  ===================

``vectors`` plans nothing. Its counts are those of ``v08``, played twice.
A scratch copy of the bench that planned 100 more ties at -0.5 steps failed
at the end of ``arith``::

    BENCH FAIL arith: 4 blocks with Dv at -0.5 steps seen on the offset port, 103 planned (time 70049.673 ns)

Runs
----

``make eco1-sim`` passed all twelve runs on the patched RTL and bench in the
four-state simulator, in 12.9 s. ``make sim``, the frozen bench on the
release 1.0 RTL, passed all twelve too, in 12.9 s. The closing lines and
wall times of the twelve runs in Verilator, as sign-off ran them:

===============  =======  ==================================================================
Run              Time     Closing line before ``BENCH PASS``
===============  =======  ==================================================================
``workload``     1.40 s   4 frames checked, 4 turnarounds measured
``vectors``      0.07 s   10 frames checked, 9 turnarounds measured
``random``       1.06 s   44 frames checked, 9 turnarounds measured
``linebuf``      0.29 s   8 frames checked, 4 turnarounds measured
``sizes``        6.42 s   2077 frames checked, 2077 turnarounds measured
``commits``      0.12 s   14 frames checked, 14 turnarounds measured, 8 starts open to two sets
``errors``       0.04 s   17 frames checked, 17 turnarounds measured
``core_reset``   0.72 s   104 frames checked, 102 turnarounds measured
``ring_reset``   0.41 s   35 frames checked, 8 turnarounds measured, 7 starts open to two sets
``both_resets``  0.10 s   10 frames checked, 7 turnarounds measured
``stall``        0.37 s   25 frames checked, 6 turnarounds measured
``arith``        5.17 s   259 frames checked, 259 turnarounds measured
===============  =======  ==================================================================

The twelve runs took 16.1 s together, against the limit of 40 s. Built by
hand with the same Verilator options and run one at a time, the two benches
compare as follows:

=========================  ================================  ================================
Figure                     Frozen bench, release 1.0 RTL     Patched bench, release 1.1 RTL
=========================  ================================  ================================
``arith`` frames checked   249                               259
``arith`` time             1.60 s                            1.70 s
Twelve runs, summed        14.1 s                            14.8 s
=========================  ================================  ================================

The ten extra frames are the six tie frames and four small-term frames,
whose random draw moved with the new probes.

The patched bench fails on the release 1.0 RTL. A scratch copy of ``rtl/``
and ``tb/`` with only the bench patch applied, built in Verilator, stops
both new checks at their first negative tie::

    BENCH FAIL arith: cycle 650: frame 0 (80x2) block 0: expected 001f0a14 tlast 0, seen 00000800 tlast 0 (Dv -4096, a tie at -0.5 steps) (time 465.814 ns)
    BENCH FAIL vectors: cycle 7675: frame 8 (48x24) block 0: expected 011f0a14 tlast 0, seen 01000800 tlast 0 (Dv -4096, a tie at -0.5 steps) (time 5446.539 ns)

Sign-off
--------

``make eco1-signoff-front`` ran at commit b728b71, which holds the bench
patch, into ``build/signoff-eco1-front``, on four cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 384 s
    SIGNOFF PARTIAL aqe_eco1 (not signed off): 5 passed; not run: gatesim, ...

    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

==========================  ========================  ========================
Figure                      Release 1.0 (mutants 1)   This run
==========================  ========================  ========================
Mutants, all                28 of 30 (93.3%)          28 of 30 (93.3%)
Mutants, control            18 of 20 (90%)            18 of 20 (90%)
Line coverage               96.5% (1,145 of 1,186)    96.5% (1,145 of 1,186)
Branch coverage             93.8% (591 of 630)        93.8% (588 of 627)
Twelve runs, summed         14.7 s                    16.1 s
==========================  ========================  ========================

The four survivors are the four of release 1.0 that change no port value
(mutants 20 and 31 of the first draw, and 97 and 104 of the control draw,
which were 98 and 105 there). The draw placed no mutant in the rounding
logic of ``readout``, so the mutant figures say nothing about it.

To cover that, 18 hand-made one-line changes of the rounding logic in a
scratch copy of the patched ``readout`` were run through all twelve runs in
the four-state simulator: ``negative_tie`` and ``low_equal`` stuck at 0 and
at 1, the sign bit and the zero compare stuck at 0 and at 1, the compare
constant at 1, 2, 4, 8 and ``15'sh4000``, the OR made an AND, the tie added
instead of subtracted, ``low_equal`` on 12 bits only, and bit 0 or bit 12 of
the compare inverted. ``arith`` and ``vectors`` failed on all 18. Fourteen
fail in these two runs alone. ``negative_tie`` and ``low_equal`` stuck at 1
fail all twelve runs, and the 12-bit compare and the inverted bit 12 fail
ten, at blocks with ``Dv = 0``.

Not checked
-----------

Gate-level simulation was not run, since the patched RTL was not
synthesized here. ``arith`` was also run in Verilator at seeds 2 to 9, and
passed, but the other runs only at their default seed. The Bauru-AQE
specification (section Readout) still gives the release 1.0 rounding at this
commit, so the bench and the model follow release 1.1's formula,
``offset = clamp(floor((Dv + 2^12 - [Dv < 0]) / 2^13), -12, +12)``.
