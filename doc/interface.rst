Bauru-AQE interface
===================

This page gives what you see at the ports and registers of ``aqe``, so that
the block can be verified from it alone. The arithmetic and the formats are
in :doc:`specification`. Every case in which two requests meet on one
address or resource is listed with its outcome, or with the statement that
the order is free.

Pixel ports
-----------

Both pixel ports are AXI4-Stream receivers. A beat transfers on a rising
edge of ``clk`` at which ``tvalid`` and ``tready`` are both high. ``tready``
comes from a register, so it never depends on ``tvalid`` in the same cycle,
and you may hold ``tvalid`` high without waiting for ``tready``. Each port
has a two-entry buffer, so a port can accept up to two beats ahead of the
other.

============================  ==========================================================
Situation                      What the core does
============================  ==========================================================
Both ports hold a beat         The two form a group, taken on the next edge at ``C = 4``
One port holds a beat          It waits, and the port's buffer fills. At two beats
                               ``tready`` of that port goes low.
No register set yet            Both ``tready`` stay low
Waiting for a frame start      A beat with ``tuser`` on either port starts the frame.
                               Beats without ``tuser`` on both ports are dropped, one
                               error each (see below).
Hold-off (see below)           Both ``tready`` stay low until the rules allow the start
============================  ==========================================================

At ``C = 4`` the core takes one group per cycle. At ``C = 2`` or 1 it takes
one group every 2 or 4 cycles. In releases 3.2 and 4.1 each port then holds
at most one beat, and its ``tready`` stays low for at least 1 or 3 cycles
after each transfer and until the core has taken that beat. It rises only
where a beat taken at the next edge can join in the cycle after, so a beat
waits longer only for the other port's beat or for a frame start.

Disagreeing ports
~~~~~~~~~~~~~~~~~

The core checks ``tuser`` and ``tlast`` of each port against its own
counters, and a frame always takes ``W x H`` groups. The table gives the
outcome of one fault on one port in releases 3.2 and 4.1, with frames back
to back, in the terms of the specification (section Frames). A lone beat
is a beat with ``tuser`` while the other port's beat has none. Group ``k``
lies in stripe ``s``.

=================================================  ===========================================  ==================================
Case                                               Outcome                                      Errors
=================================================  ===========================================  ==================================
Beats without ``tuser`` on both ports, waiting     Both dropped                                 1 per beat
Lone beat while waiting, the other port's beat     The other beat is dropped, and the lone      1 per dropped beat
carries ``tlast`` or its port is behind            beat waits
Lone beat while waiting, otherwise                 The two beats form group 0                   1 for the pair
``tuser`` on both, waiting                         Group 0 of a new frame                       0
``tlast`` missing, extra, or on one port only      The pair is data                             1
Lone beat in the first stripe, or anywhere up to   Both consumed as data, its port is behind    1
column 1 of the last stripe in a frame that
started on a held beat
Any other lone beat inside a frame                 Held at its port's head as data to the end   1 per held pair
                                                   of the frame, then starts the next frame
``tuser`` on both ports inside a frame             Both consumed as data                        1
A beat lost in group ``k`` inside a frame          The ports stay one beat apart, the lone      2 per stripe from ``s`` on, 1 less
                                                   beat is held in the last group, and the      if ``k`` is a stripe's last group
                                                   next frame is exact
The first beat of a frame lost                     The frame starts on the second beat, as      1 more than for a beat lost in
                                                   above, and the next frame is exact           group 1
The first beat of a frame without ``tuser``        The frame is exact                           1
A frame cut short after ``n`` groups, ``n >= W``   The lone beat is held to the end of the      ``W x H - n``
                                                   frame, and the next frame is exact
A copy of group ``k``'s beat added before it       Its port ends behind, the left-over beat     As for a beat lost in group ``k``
                                                   is dropped, and the next frame is exact
A ``tuser`` beat sent twice                        The second is a lone beat in the first       1 more than for a beat lost in
                                                   stripe, and the next frame is exact          group 1
A beat without flags added before a frame's        It forms group 0 with the other port's       2 more than for a beat lost in
first beat on one port, with the other port's      first beat, its port ends behind, and the    group 1
first beat at its head                             next frame is exact
A stray ``tuser`` in stripe 1 or later             Its beat starts the next frame, whose rest   1 for each pair with wrong flags
                                                   of that port is dropped after it. The third  and each dropped beat, in both
                                                   frame is exact.                              frames (rules 1 to 4)
=================================================  ===========================================  ==================================

Two faults that take a frame's first beat together with the last beats of
the frame before, or a frame cut short inside its first stripe, can shift
the ports by a whole frame until a core reset. Releases 1.0 to 4.0 keep
earlier rules, in which a lost first beat or a stray ``tuser`` shifts the
ports for good (see the Releases document).

A pair with several wrong flags counts one error. In releases 2.1 to 4.1
the count stops at 65,535 and restarts at 0 when the core takes a register
set, which wins over errors in that cycle. Releases 1.0 to 2.0 count errors
modulo 2^16 (specification, Error count).

Hold-off
~~~~~~~~

A frame's first group is taken only when at most one earlier frame is still
being read out, and when the blocks of earlier frames that are not yet read
out number no more than the new frame's ``W x H`` groups. Until then each
port takes at most the one beat that follows the previous frame's last
group into its buffer, on the edge after that group, and then holds
``tready`` low. The rules are evaluated one cycle ahead, so the start comes
at the earliest one cycle after they allow it. Two consequences matter to you:

* With ``qp_tready`` low, the pixel ports stop at the second frame after
  the one being read out. No weight is overwritten before it is read.
* With ``qp_tready`` high, every frame meets the turnaround below,
  including a small frame after a large one.

Offset port
-----------

``qp_*`` is an AXI4-Stream transmitter with a registered ``qp_tvalid``. Once
``qp_tvalid`` is high, ``qp_tdata`` and ``qp_tlast`` hold until the
transfer. Words come in frame order, and within a frame in raster block
order, ``NB`` words per frame, with ``qp_tlast`` on the last. The frame
field of each word is the frame number.

The turnaround of a frame in which no error is counted, from the edge that
accepts the frame's last group to the first cycle with ``qp_tvalid`` high
for that frame, is at most 24 cycles at ``C = 4`` when ``qp_tready`` is
high and no earlier frame is still being read out (specification,
Throughput and latency, for ``C = 2`` and 1). With
``qp_tready`` high from then on, the frame's words come one per cycle.

Offsets by release
~~~~~~~~~~~~~~~~~~

Release 1.1 rounds the offset half away from zero, and release 1.0 (commit
a47a089) rounds it half up. The words of the two releases differ only for
a block whose ``Dv`` is a negative tie, halfway between two steps below
zero. Under release 1.1 its offset is one step lower, so -0.5 steps give -1
rather than 0 and -11.5 steps give -12 rather than -11, and its scale is
the one of that offset. The formula and every tie case are in
:doc:`specification` (section Readout). The ports, their widths, the word
format and the timing above are the same in both releases.

Register ring
-------------

Each byte that enters on ``ring_in_data`` and ``ring_in_frame`` at a rising
edge of ``ring_clk`` leaves on ``ring_out_data`` and ``ring_out_frame`` after
the next edge, changed only as the packet rules say. A host that sends a
packet to hop ``h`` sees it return with the done flag set after the ring's
full length, with read data in bytes 3 to 6.

=======================================  =============================================================
Case                                     Outcome
=======================================  =============================================================
Write, then read of the same register    The read returns the written value. A read in the same
                                         packet stream returns the staging set, committed or not.
Commit while no transfer is running      The staging set is published and sent to the core.
Commit during a transfer                 Held. Published from the staging set as it is when the
                                         transfer ends, and sent at once.
Several commits during one transfer      One publish, from the latest staging set. The last wins.
Write in the cycle a held commit is      The write is not in that publish. The next commit carries
published                                it.
Commit and a frame start close together  The frame uses either the old or the new set, whole (see
                                         below).
Read of ``STATUS``                       The last copy that reached the ring domain. It can lag the
                                         core's counts by up to two transfers, 8 cycles of
                                         ``ring_clk`` and 16 of ``clk``.
Read of ``STATUS``, then a commit        Releases 2.1 to 4.1: the error count restarts at 0 when
                                         the core takes the set, and the next copy shows the errors
                                         after that cycle only.
Packet shorter than seven bytes          No effect at the target. Up to the cut, its bytes leave as
                                         those of a whole packet would.
Unknown command                          No effect. The hop byte leaves by the hop rules and the
                                         other bytes unchanged.
Read of an unlisted address              The data bytes return as 0.
=======================================  =============================================================

Commit against a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core copies its shadow set into a frame's registers when it accepts the
frame's first group. A frame's first group is accepted at the edge at which
the core joins its two beats, which can come later than the edges at which
the ports took them. A commit reaches the shadow set within 4 cycles of
``ring_clk`` plus 8 of ``clk`` (22 ns with ``clk`` at 709 ps, 21 ns at
666 ps) after the edge that takes the commit packet's byte 6, when no
transfer is running, and within twice that when one is.

* A frame whose first group is accepted before that edge uses the old set.
* A frame whose first group is accepted after that window uses the new set.
* Inside the window either set is used, whole. The order is free.

Each frame then keeps its set to the end of its readout, including the
strength and reciprocal used for its offsets.

Resets at the ports
-------------------

Both resets act on clock edges, through two-stage synchronizers in each
domain. For a reset that falls before edge E1 of a clock, transfers of that
domain's ports can complete at E1 and E2, and none completes from E3 until
the reset has ended and been seen. Hold each reset low for at least 6
rising edges of ``clk`` and 6 of ``ring_clk``.

====================  =============================================================================
Reset                 Seen at the ports
====================  =============================================================================
``rst_n`` alone       Pixel ``tready`` and ``qp_tvalid`` low from E3. Groups in flight and unread
                      offsets are lost. After release the core asks the ring domain for the
                      published set, and ``tready`` rises once it has arrived, within 4 cycles of
                      ``ring_clk`` and 8 of ``clk`` after the release is seen in both domains.
                      The frame number restarts at 0. The ring forwards bytes throughout.
``ring_rst_n`` alone  ``ring_out_frame`` and ``ring_out_data`` low from E3 of ``ring_clk``. The
                      staging and published sets return to their reset values and ``STATUS``
                      reads 0 until the core's next copy. The pixel and offset ports go on, with
                      the core's own set.
both                  Both of the above. The core then receives the reset values.
====================  =============================================================================

Packet against a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A packet cut by the reset has no effect, and its remaining bytes are not
  forwarded while the node is in reset.
* If ``ring_in_frame`` is still high when the reset ends, the rest of that
  packet is skipped. Its bytes are forwarded with ``ring_out_frame`` low, so
  the next node does not take them for a packet either. The node takes the next
  packet whose frame rises after a low cycle.
* A packet may start at E3 after ``ring_rst_n`` rises, if ``ring_in_frame``
  was low at E2.
* A commit that the core had not yet acknowledged is dropped, and the core
  keeps its set.

Memory conflicts
----------------

These resources are shared inside the core. None is visible at the ports,
but each has a fixed outcome that the testbench checks through the offsets.

=====================================  ===================================================================
Meeting                                 Outcome
=====================================  ===================================================================
Line-buffer read and a queued write     The read wins. The write waits, at most two deep per bank, and
on one bank                             always lands before the same column is read in the next stripe.
Line-buffer write of ``(s, g)`` and      Always the written value: the read comes at least 16 groups later.
read of ``(s+1, g)``
Weight-map write and read               A buffer is written only after the frame it held has been read
                                        out completely, by the hold-off. Reads and writes of one buffer
                                        never meet.
Weight-map read of a word still being   The readout takes it from the packing register.
packed
Column accumulator read and write       Reads and writes of one block column fall on different cycles,
                                        and neighbouring block columns use different macros.
=====================================  ===================================================================
