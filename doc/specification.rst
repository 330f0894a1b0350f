Bauru-AQE specification
=======================

Bauru-AQE is the adaptive quantization engine of a cloud transcoding ASIC.
It compares each source frame with the same frame after the encoder's
temporal prefilter, scores the structural similarity (SSIM) of every 8x8
window, averages the scores of each 32x32 block, and at the end of the frame
streams one QP offset and one Lagrange multiplier scale per block to rate
control. The ASIC carries two instances, one per encoder cluster, built from
one GDS.

The block is one flat macro, ``aqe``, on ASAP7. The core clock ``clk`` runs
at 1.41 GHz (709 ps at SS, 0.63 V, 100 C) in releases 1.0 to 2.1, and at
1.5 GHz (666 ps) in releases 3.0 to 4.1, a faster speed grade of the same
block (see `Speed grades`_). A register ring on its own clock ``ring_clk`` (250 MHz,
asynchronous to ``clk``) configures it. The design holds ten SRAMs and about
80,000 cells.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The behaviour at the ports
and registers, including every case in which two requests meet, is given in
:doc:`interface`.

Normal operation
----------------

You set the frame size and the SSIM, strength and reciprocal registers over
the ring and commit them. The DMA then sends each frame on the two pixel
ports, one 4x4 group of source pixels and the matching group of prefiltered
pixels per beat. A group is taken when both ports hold a beat. Groups arrive
in four-row stripes, left to right across each stripe, stripe after stripe
down the frame.

For each group the statistics array forms five exact sums. The line buffer
keeps the sums of the previous stripe, so that every group except those of
the first stripe and the first group of each stripe closes an 8x8 window of
four groups. The window unit turns the window's sums into a 12-bit score,
the block stage averages the scores of each 32x32 block into a 13-bit weight
and writes it to a double-buffered weight map, and at the end of the frame
the readout streams one 32-bit word per block, in raster order, one per
cycle while ``qp_tready`` is high.

The pipeline never stalls inside. Empty cycles travel down it as invalid
slots. The next frame can stream in while the last one is read out.

Ports
-----

=====================  =====  ============  ==========================================================
Port                   Dir    Clock         Use
=====================  =====  ============  ==========================================================
``clk``                in                   Core clock, 709 ps (666 ps in releases 3.0 to 4.1)
``rst_n``              in     async         Core reset, active low
``ring_clk``           in                   Ring clock, 4.0 ns
``ring_rst_n``         in     async         Ring reset, active low
``pix_src_tdata``      in     ``clk``       160 bits, one group of source pixels
``pix_src_tvalid``     in     ``clk``
``pix_src_tready``     out    ``clk``       Registered
``pix_src_tlast``      in     ``clk``       Last group of a stripe
``pix_src_tuser``      in     ``clk``       First group of a frame
``pix_flt_*``          ...    ``clk``       Same five signals for the prefiltered pixels
``qp_tdata``           out    ``clk``       32 bits, one block
``qp_tvalid``          out    ``clk``       Registered
``qp_tready``          in     ``clk``
``qp_tlast``           out    ``clk``       Last block of a frame
``ring_in_data``       in     ``ring_clk``  8 bits
``ring_in_frame``      in     ``ring_clk``  High for each byte of a packet
``ring_out_data``      out    ``ring_clk``  8 bits, registered
``ring_out_frame``     out    ``ring_clk``  Registered
``scan_en``            in                   Scan shift enable; also the clock gates' test enable
``scan_in[15:0]``      in                   Scan chain inputs
``scan_out[15:0]``     out                  Scan chain outputs, tied low in the RTL until insertion
=====================  =====  ============  ==========================================================

Either clock may run slower than its rated period, and every cycle count
holds, provided that ``clk`` stays faster than ``ring_clk``. The rule in
`Resets`_ for a commit that a ring reset interrupts relies on that limit.

The top-level parameter ``C`` (1, 2 or 4, default 4) sets the columns of a
group that the statistics array takes per cycle. Below 4 a group takes 4/C
cycles. In releases 3.2 and 4.1 each pixel port then accepts at most one
group every 4/C cycles, and only into an empty buffer in time for the
join's next slot, so a beat joins in the cycle after its transfer unless it
waits for the other port or for a frame start.

Pixel format
~~~~~~~~~~~~

Pixels are unsigned 10-bit values. A beat carries the group in column order:
the pixel in row ``r`` and column ``c`` of the group (both 0 to 3, row 0 at
the top, column 0 on the left) sits in bits ``[40c+10r+9 : 40c+10r]``. Column
``c`` of a group therefore occupies bits ``[40c+39 : 40c]``, which lets the
array take whole columns when ``C`` is below 4.

Offset word
~~~~~~~~~~~

============  ======  ========================================================
Bits          Field   Meaning
============  ======  ========================================================
``[15:0]``    scale   Lagrange multiplier scale, unsigned U5.11
``[20:16]``   offset  QP offset, two's complement, -12 to +12
``[31:21]``   frame   Frame number modulo 2048 (see `Frames`_)
============  ======  ========================================================

``qp_tlast`` is high with the last block of each frame.

Frames
------

The frame size comes from the ``FRAME_SIZE`` register as a width ``W`` in
groups and a height ``H`` in stripes. The core uses the values clamped to
the legal range, and the width with its lowest bit cleared:

* ``W = min(max(FRAME_SIZE.width & ~1, 16), 1024)`` (64 to 4096 pixels, a multiple of 8)
* ``H = min(max(FRAME_SIZE.height, 2), 576)`` (8 to 2304 pixels, a multiple of 4)

A frame holds ``W x H`` groups. The group in stripe ``s`` (0 to ``H-1``) and
column ``g`` (0 to ``W-1``) arrives as group number ``s*W + g``.

A frame starts on a beat that carries ``tuser`` on at least one port.
Every frame then takes exactly ``W x H`` groups, counted by the core,
whatever ``tuser`` and ``tlast`` say later. The core expects ``tuser`` on
group 0 only and ``tlast`` on every group with ``g = W-1``. These rules
apply in releases 3.2 and 4.1:

1. While the core waits for a frame start and the hold-off below allows a
   start, each port accepts beats, and in each cycle the core looks at the
   beat at the head of each port, among the beats that the ports took at
   earlier edges. Drops go on in every cycle, and group 0 waits for the
   pace of ``4/C`` cycles below ``C = 4``, as every group does.

   * Two beats with ``tuser`` form group 0.
   * A beat without ``tuser`` is dropped and counted as one error when the
     other port holds no beat or a beat without ``tuser``, when it carries
     ``tlast``, or when its port is behind (rule 4).
   * Otherwise the beat without ``tuser`` forms group 0 with the other
     port's ``tuser`` beat. It is taken as a first beat whose ``tuser`` was
     lost, or as the beat that follows a lost first beat.

2. A group is a pair of beats, one from each port. A pair in which any of
   the four flags (``tuser`` and ``tlast`` of each port) differs from its
   expected value counts as one error. The pair is used as data. Group 0 is
   checked like every other pair, so ``tlast`` on it counts one error.
3. Inside a frame, when one port presents a beat with ``tuser`` and the
   other a beat without, the ``tuser`` beat has either run ahead of lost
   beats or carries a stray flag.

   * In the first stripe the flag is taken as stray. In a frame whose
     group 0 used a beat that this rule held at the end of the frame
     before, it is taken as stray everywhere except from column 2 of the
     last stripe on. Both beats are consumed, and the port with the stray
     flag is behind (rule 4).
   * Elsewhere the ``tuser`` beat is used as the pair's data but stays at
     the head of its port, and only the other port's beat is consumed.

   The pair counts one error, as in rule 2. When both present ``tuser``,
   both are consumed.
4. After group ``W x H - 1`` the core waits for the next frame start. A
   port is behind until that start when rule 3 took a flag of it as stray
   in the frame, or when its beat in the frame's last group lacked
   ``tlast`` and was consumed.

One fault on one port therefore costs at most the frame in which it falls
and the next one. After that the ports are in step again and every frame is
exact, also when frames come back to back:

* A beat lost inside a frame, or a frame cut short after its first stripe,
  costs that frame. The frame ends on count, and the port that ran ahead
  holds the next frame's first beat at its head (rule 3).
* A lost first beat costs that frame, which starts on the second beat
  (rule 1). A first beat without ``tuser`` starts the frame in its place,
  so the frame is exact with one error.
* A beat added inside a frame leaves its port one beat behind. Its beat in
  the last group lacks ``tlast``, so the left-over beat is dropped before
  the next start (rules 1 and 4). The same holds for a ``tuser`` beat sent
  twice.
* A stray ``tuser`` in the first stripe costs one error. Later in the frame
  it cannot be told from lost beats, so its beat is held to the end of the
  frame and starts the next one. Rule 3 then takes that port's real first
  beat as stray, and the rest of the port's frame is dropped before the
  start after it, so the two frames are lost and the third is exact.
* A wrong ``tlast`` costs one error.

Two faults can shift the ports by a whole frame until a core reset, which
no flag can show. Two cases are known: a frame cut short inside its first
stripe on one port, and a loss that takes a frame's first beat together
with the last beats of the frame before.

Releases 1.0 to 4.0 start a frame only on ``tuser`` at both ports and hold
every lone ``tuser`` beat inside a frame. In them a lost first beat or a
stray ``tuser`` shifts the ports for good (see the Releases document).

The frame number counts frame starts modulo 2048, and the first frame after
a core reset is frame 0. The frame's registers are taken from the core's
shadow set at the frame start (see `Register transfer`_) and hold for the
whole frame, through its readout.

Hold-off
~~~~~~~~

The weight map holds two frames. A frame's first group is held off until
both of these hold:

* at most one earlier frame is not yet completely read out, so that the
  weight-map buffer that the new frame will write is free, and
* the blocks of earlier frames not yet read out are no more than the new
  frame's group count ``W x H``.

The first rule keeps a stalled offset port from losing weights. The second
keeps the turnaround: the new frame's last group comes at least ``W x H``
cycles later, by which time the earlier frame has been read out at one block
a cycle. Back-to-back frames of one size never wait. While a start is held
off, each port can still take the beat that follows a frame's last group
into its buffer, on the edge after that group, and then holds ``tready``
low. The rules are evaluated one cycle ahead, so a start comes at the
earliest one cycle after they allow it. The core also holds the
ports off until it holds a register set (after a core reset).

Arithmetic
----------

Every value is an exact integer. Division is written as a floor
(``floor``, or ``>>`` on a two's complement value) and rounding as an
explicit half added before the floor.

Group sums
~~~~~~~~~~

For the 16 pixel pairs ``(x, y)`` of a group (``x`` source, ``y``
prefiltered):

==========  =====  ==================
Sum         Bits   Largest value
==========  =====  ==================
``Sx``      14     16 x 1023 = 16,368
``Sy``      14
``Sxx``     24     16 x 1023² = 16,744,464
``Syy``     24
``Sxy``     24
==========  =====  ==================

The five sums form a 100-bit word, ``{Sxy, Syy, Sxx, Sy, Sx}`` with ``Sx``
in bits ``[13:0]``. The line buffer stores this word.

Windows
~~~~~~~

The group at ``(s, g)`` with ``s >= 1`` and ``g >= 1`` closes the window made
of groups ``(s-1, g-1)``, ``(s-1, g)``, ``(s, g-1)`` and ``(s, g)``, an 8x8
pixel window at a stride of 4. Groups of stripe 0 and of column 0 close no
window. A frame has ``(W-1) x (H-1)`` windows. The window sums are the sums
of the four groups' sums: ``Sx`` and ``Sy`` up to 65,472 (16 bits), ``Sxx``,
``Syy`` and ``Sxy`` up to 66,977,856 (26 bits).

SSIM terms
~~~~~~~~~~

With ``N = 64`` pixels, SSIM is the product of two ratios. Multiplied through
by ``N²`` they become four exact terms, with ``C1`` and ``C2`` from their
registers already scaled by ``N²``:

* ``A = 2·Sx·Sy + C1`` (luminance numerator)
* ``B = 2·(64·Sxy - Sx·Sy) + C2`` (structure numerator)
* ``Cd = Sx² + Sy² + C1`` (luminance denominator)
* ``D = 64·(Sxx + Syy) - Sx² - Sy² + C2`` (contrast denominator)

``A``, ``Cd`` and ``D`` lie between 0 and 2^34 - 1. ``B`` lies between
-8,573,165,568 and 2^34 - 1, so it needs 35 bits signed. ``B`` is negative
when the two windows are anti-correlated, and any term can be 0 when ``C1``
or ``C2`` is 0. **A term below 1 is replaced by 1 before its logarithm**, so
its logarithm is 0.

The typical constants, ``(0.01·1023)²·4096`` and ``(0.03·1023)²·4096``,
are ``C1 = 428,658`` and ``C2 = 3,857,925``. Both registers are 26 bits.

Logarithm
~~~~~~~~~

For a term ``v`` (1 to 2^34 - 1):

* ``e`` is the position of the leading one (0 to 33).
* ``m`` is the eight bits below the leading one, zero-filled when ``e < 8``:
  ``m = floor(v · 2^8 / 2^e) - 256``.
* ``T[m] = floor(256 · log2(1 + m/256))``, a 256-entry table (0 to 255,
  truncated).
* ``L = 256·e + T[m]``, unsigned Q6.8 in 14 bits.

The table is generated by ``model/aqe_model.py``, which the RTL's table is
checked against by the testbench's vectors.

Score
~~~~~

The coefficient register holds four signed Q2.6 bytes, ``kA``, ``kB``,
``kC`` and ``kD``. The default, ``+1, +1, -1, -1`` (64, 64, -64, -64), gives
``log2 SSIM``. With ``Σ = kA·LA + kB·LB + kC·LC + kD·LD`` in units of 2^-14,
the score is rounded half up to units of 2^-4 and saturated to 12 bits:

``score = clamp(floor((Σ + 2^9) / 2^10), -2048, 2047)``

Blocks
------

Block ``(br, bc)`` holds stripes ``8br`` to ``8br+7`` and columns ``8bc`` to
``8bc+7`` of the frame, cut at the frame's edges. A frame has ``BW =
ceil(W/8)`` block columns, ``BH = ceil(H/8)`` block rows and ``NB = BW·BH``
blocks, at most 128 x 72 = 9,216. Block ``b = br·BW + bc`` is the raster
index.

**A window belongs to the block that holds its closing group** ``(s, g)``.
Block ``(br, bc)`` therefore holds ``n = rows·cols`` windows, where ``rows``
counts the stripes ``s`` of the block with ``s >= 1`` and ``cols`` the columns
``g`` with ``g >= 1``. Every block holds 1 to 64 windows (the top-left block
49), and the frame's last block completes with its last group.

The block sum is the sum of its windows' scores (18 bits signed). Its weight
is the mean score in units of 2^-5, by a 64-entry reciprocal table:

* ``R[n] = floor(2^17 / n + 1/2)`` (``R[1] = 131,072``, ``R[64] = 2,048``)
* ``weight = clamp(floor((sum · R[n] + 2^15) / 2^16), -4096, 4095)``, 13 bits signed

The frame's weight sum ``wsum`` is the sum of all its blocks' weights (27
bits signed).

Readout
-------

The readout uses the frame's ``STRENGTH`` (unsigned U4.8, 12 bits) and
``RECIP`` (unsigned U0.24, 24 bits, set by software to about ``2^24 / NB``).
With ``mean = wsum · RECIP / 2^24``, the offset is ``strength · (weight -
mean)`` rounded to the nearest step, with ties rounded away from zero. In
exact form, where one step of ``Dv`` is 2^13:

* ``SR = STRENGTH · RECIP`` (36 bits, formed once a frame)
* ``P = floor(wsum · SR / 2^24)`` (signed)
* for each block, ``Dv = STRENGTH · weight - P``
* ``offset = clamp(floor((Dv + 2^12 - [Dv < 0]) / 2^13), -12, +12)``, where
  ``[Dv < 0]`` is 1 for a negative ``Dv`` and 0 otherwise
* ``scale = SCALE[offset + 12]``, where ``SCALE[i] = floor(2048 · 2^(-(i-12)/3) + 1/2)``

The scale table, from offset -12 to +12:

``32768 26008 20643 16384 13004 10321 8192 6502 5161 4096 3251 2580 2048 1625
1290 1024 813 645 512 406 323 256 203 161 128``

For 3840x2160, ``W = 960``, ``H = 540``, ``BW = 120``, ``BH = 68``, ``NB =
8,160`` and ``RECIP = floor(2^24 / 8160 + 1/2) = 2,056``.

The offset formula above is that of release 1.1. Release 1.0 (commit
a47a089) has no ``[Dv < 0]`` term and rounds every tie up. The two differ
only at a negative tie, where ``Dv`` is negative and exactly halfway between
two steps. There release 1.1 gives an offset one step lower, unless the
clamp holds both at -12. The scale follows the offset through the same table.

.. table:: Offset at the ties, by release

   ================  ===========  ===========
   ``Dv`` in steps   Release 1.0  Release 1.1
   ================  ===========  ===========
   -12.5             -12          -12
   -11.5             -11          -12
   -0.5              0            -1
   0                 0            0
   +0.5              +1           +1
   +11.5             +12          +12
   +12.5             +12          +12
   ================  ===========  ===========

Ties are common. With ``STRENGTH`` at 1.0, ``Dv`` is a multiple of 2^8
whenever ``P`` is, and with ``RECIP`` at 0 as well, ``Dv = 256 · weight`` and
every block whose weight is 16 modulo 32 is a tie.

The offset stage of the RTL forms the difference ``X = Dv + 2^12``, as
``STRENGTH · weight`` less a frame term that holds ``P - 2^12``, and takes
``floor(X / 2^13)`` from bits 27 to 13 of ``X``. A tie is negative when
``X[12:0]`` is zero and ``X <= 0``, and the stage then takes one step off
before the result is registered in ``off_steps``. Note that the sign bit of
``X`` alone misses the tie at -0.5 steps, where ``X`` is 0.

Register ring
-------------

The register ring is an 8-bit daisy chain on ``ring_clk``. Each node
forwards every byte one cycle later. Packets are addressed by hop count, so
the two instances of the ASIC, which share one GDS, need no strap.

Packet
~~~~~~

A packet is seven bytes with ``ring_in_frame`` high on each, in one run:

=====  ==========  ===============================================================
Byte   Field       Meaning
=====  ==========  ===============================================================
0      hop         Bit 7 is the done flag. Bits 6:0 count the nodes still to pass.
1      command     1 write, 2 read, 3 commit; any other value does nothing
2      address     Register address
3..6   data        32-bit value, least significant byte first
=====  ==========  ===============================================================

A node that receives a hop byte with the done flag set forwards it unchanged.
With the flag clear, a node forwards a nonzero count decremented by one,
and with a count of zero it is the target: it forwards the hop byte with
the done flag set (``0x80``) and carries out the command.

* Write: the target writes the staging register at ``address`` with the data
  when byte 6 arrives, and forwards the bytes unchanged.
* Read: the target replaces bytes 3 to 6 with the staging register's value
  (the status register's, for ``STATUS``).
* Commit: the target publishes the staging set when byte 6 arrives (see
  `Register transfer`_). Bytes 2 to 6 are forwarded unchanged.

A packet starts where ``ring_in_frame`` rises, that is, on a byte with the
frame high after a cycle with it low. A packet whose frame falls before
byte 6 has no effect at the target. Bytes after byte 6 in the same run are
forwarded unchanged. While the frame is low the node forwards the data bits
as they come.

Registers
~~~~~~~~~

===========  ========  ==========  ==========================  =============
Address      Name      Bits        Field                       Reset
===========  ========  ==========  ==========================  =============
0x00         ID        [31:0]      read only                   0x4151_4502
0x01         FRAME     [10:0]      width in groups             960
                       [25:16]     height in stripes           540
0x02         C1        [25:0]      luminance constant          428,658
0x03         C2        [25:0]      structure constant          3,857,925
0x04         COEF      [7:0]       ``kA``, signed Q2.6         0x40
                       [15:8]      ``kB``                      0x40
                       [23:16]     ``kC``                      0xC0
                       [31:24]     ``kD``                      0xC0
0x05         STRENGTH  [11:0]      unsigned U4.8               256 (1.0)
0x06         RECIP     [23:0]      unsigned U0.24              2,056
0x08         STATUS    [15:0]      frames read out             0
                       [31:16]     pixel port errors           0
===========  ========  ==========  ==========================  =============

Bits outside the fields read as 0 and are ignored on write. Reads of an
address that isn't listed return 0, and writes to it, to ``ID`` or to
``STATUS`` do nothing. The reset values describe a 3840x2160 frame.

``ID`` reads ``0x4151_4502`` in releases 2.1 to 4.1 and ``0x4151_4501`` in
releases 1.0 to 2.0, so that software can tell a part whose error count
stops and restarts (below) from one whose count wraps.

Register transfer
~~~~~~~~~~~~~~~~~

The ring domain holds a staging set, written by packets, and a published
set. The core holds a shadow set, which it copies into a frame's registers
at each frame start.

A commit copies the staging set into the published set and starts a
transfer: ``cfg_sync`` toggles a request into the core, the core copies the
published set into its shadow set and toggles an acknowledge back. The
published set does not change from the request to the acknowledge. A commit
that arrives during a transfer is held, and is carried out when the
acknowledge arrives, from the staging set as it is then. The last commit
therefore wins, as a whole set, and a frame never sees a mix of two sets.

The core asks for a transfer by itself while it holds no set. That is the
case after every core reset. The core's request is a level, so its fetch,
cut off by a reset of either domain, starts again once both halves of the
crossing are out of reset.

Status (frames read out and pixel port errors) returns the same way: the
core sends a copy whenever a count changes and whenever the crossing leaves
reset. ``STATUS`` shows the last copy that arrived, and reads 0 after a ring
reset until the next one.

Error count
~~~~~~~~~~~

The pixel port error count, ``STATUS[31:16]``, adds the errors of each
cycle: one for each port that drops a beat by rule 1, and one for a pair
with wrong flags by rules 2 and 3, group 0 included. A cycle either drops
beats or takes a pair, so it adds at most 2.

In releases 2.1 to 4.1 the count stops at 65,535. The next count is
``min(count + errors, 65535)``, so 65,533 plus 2 gives 65,535, 65,534 plus
1 or 2 gives 65,535, and 65,535 stays. The count restarts at 0 in the cycle
in which the core takes a register set, that is, copies the published set
into its shadow set: once per transfer after a commit, and once after each
core reset. The restart wins over errors in that same cycle. Writes to
``STATUS`` still do nothing, so you read ``STATUS`` and then commit (the same
set, if nothing changes) to start a new count.

Releases 1.0 to 2.0 count errors modulo 2^16 and restart the count only at a
core reset. A source that sends no ``tuser`` while the core waits adds 2 a
cycle and wraps that count in 32,768 cycles (23 us), well inside a frame.

The frames-read-out count, ``STATUS[15:0]``, counts modulo 2^16 in every
release, since software takes differences of it.

The reference model gives both counts and the ``ID`` by release
(``error_count_next``, ``frames_read_next`` and ``register_id`` in
``model/aqe_model.py``).

Resets
------

Each reset input is synchronized into each clock domain that it clears by two
flip-flops, on both edges of the reset: assertion as well as release. A
reset therefore acts at a clock edge, and the ports change only after a
clock edge. For ``rst_n`` falling before rising edge E1 of ``clk``:

* transfers on the pixel and offset ports can still complete at E1 and E2,
* from E3 on none completes, and the logic behind the ports is in reset.

After the rise the logic is still in reset at E1 and E2, and the first
transfer can complete at E3. ``ring_rst_n`` acts on the ring ports in the
same way with ``ring_clk``.

Each reset must be held low for at least **6 rising edges of** ``clk``
**and 6 rising edges of** ``ring_clk``. That covers the two-flip-flop
synchronizer in each domain and one cycle of synchronous reset.

====================  ===========================================================  ==========================================
Reset                 Clears                                                       Keeps
====================  ===========================================================  ==========================================
``rst_n`` alone       Every core register: pixel ports, pipeline, block stage,     The ring, staging and published sets.
                      readout (frames in flight and unread offsets are lost),      After the reset the core fetches the
                      shadow set, frame number, counts; the crossing's flip-flops  published set; the pixel ports stay off
                      on both sides.                                               until it arrives.
``ring_rst_n`` alone  The ring node, the staging and published sets (to their      The core's shadow and frame registers,
                      reset values), ``STATUS``; the crossing's flip-flops on      its pipeline and its readout.
                      both sides.
both                  Both of the above.
====================  ===========================================================  ==========================================

After a reset the ring node takes a packet start only where ``ring_in_frame``
was low in the cycle before, so a reset released in mid-packet skips the
rest of that packet. It forwards those bytes with ``ring_out_frame`` low, so
that the next node skips them too. A packet may start at E3 after
``ring_rst_n`` rises. A ring reset drops any commit that the crossing had
not yet acknowledged.

Throughput and latency
----------------------

At ``C = 4`` the core takes one group (16 pixel pairs) per cycle. A
3840x2160 frame takes 518,400 cycles, so one frame of each of 8 streams of
4Kp60 takes less than 3 ms of a 16.7 ms frame time at either speed grade.
`Speed grades`_ gives the pixel rate and the frame time of each.

The turnaround is counted, for a frame in which no error is counted, from
the rising edge that accepts the frame's last group to the first cycle in
which ``qp_tvalid`` is high with the frame's first block, with
``qp_tready`` high. It is at most 24 cycles at ``C = 4``, and in releases
3.2 and 4.1 at most 25 at ``C = 2`` and 27 at ``C = 1``. The requirements
allow 25 cycles, which ``C = 1`` misses, so the block is built with
``C = 4``. The budget:

=============================================  ======
Step                                           Cycles
=============================================  ======
Skid buffer and join                           1
Statistics array (three stages at C = 4)       3
Register between regions                       1
Window sums                                    1
SSIM terms                                     3
Logarithm                                      2
Weighted sum and rounding                      2
Register between regions                       1
Last block's weight                            3
Weight sum times the strength-reciprocal       3
Offset steps                                   1
Clamp and scale table                          1
Output register                                1
**Total**                                      **23**
=============================================  ======

The line-buffer read for a group is issued when the group enters, and the
frame's first weight-map word is read before the mean is known, so neither
adds to the total. The first block's strength times weight takes three
cycles (lane select, partial products, sum) beside the mean, so it adds
nothing either. Below ``C = 4`` the input adds ``4/C - 1`` cycles.

The table counts register stages. The turnaround also counts the cycle in
which ``qp_tvalid`` is first high, so the 23 stages read as 24 cycles, one
inside the limit.

Speed grades
------------

Release 3.0 is a faster speed grade of release 2.1. It has the same
function, registers and footprint, and it is closed at 666 ps (1.5 GHz) at
SS, 0.63 V and 100 C on a new base layout. Every cycle count in this
specification holds for both grades, with the one exception that `Layout
and RTL`_ allows, and the reference model's release 2.1 entries apply to
release 3.0. Software cannot tell the two apart, since ``ID`` reads
``0x4151_4502`` in both. The speed grade is a part number outside the
block.

The pixel rate at ``C = 4`` is 16 pixels a cycle divided by the period.
Sign-off holds release 3.0 to at least 23.76 pixels per ns, measured as
``bench_pixels_per_cycle / period_ns``, which is the throughput goal of
15.84 pixels a cycle at 1.5 GHz. The inside budget of a port path, the
time left to the path inside the macro, is the period less the outside
budget and the 21 ps of setup uncertainty. The ring ports are timed on
``ring_clk``, so their inside budget does not change. The offset port keeps
the least, and ``qp_tready`` into the readout's last-word logic has been the
worst path of an earlier layout.

.. table:: Figures by speed grade

   ============================================  ===================  ===================
   Figure                                        709 ps, releases     666 ps, release 3.0
                                                 1.0 to 2.1
   ============================================  ===================  ===================
   Core clock                                    1.41 GHz             1.5 GHz
   Pixel rate, 16 pixels a cycle                 22.57 Gpixel/s       24.02 Gpixel/s
   3840x2160 frame, 518,400 cycles               367.5 us             345.3 us
   Turnaround, 24 cycles of at most 25           17.02 of 17.73 ns    15.98 of 16.65 ns
   Inside budget, pixel ports (285 ps outside)   709 - 285 - 21 =     666 - 285 - 21 =
                                                 403 ps               360 ps
   Inside budget, offset port (355 ps outside)   709 - 355 - 21 =     666 - 355 - 21 =
                                                 333 ps               290 ps
   Inside budget, ring ports (1.8 ns outside)    4000 - 1800 - 21 =   The same
                                                 2,179 ps
   ============================================  ===================  ===================

Constraints
~~~~~~~~~~~

The functional constraints of release 3.0 (``constraints/aqe_rev3_func.sdc``)
differ from those of releases 1.0 to 2.1 (``constraints/aqe_func.sdc``) only
in the core period and the bounds derived from it. A path between ``clk``
and ``ring_clk`` ends at a synchronizer's first stage or at a register that
loads a held word, and it is bounded by one core period without clock
latency, which keeps the bits of a word within one cycle of each other. The
ring reset also enters the core's reset synchronizer, and that path gets its
outside budget of 2 ns plus one core period. The test ports and the core
reset have an outside budget of half the core period (355 ps at 709 ps, 333
ps at 666 ps), and the core reset and ``scan_in`` enter the ring domain with
that budget plus one ring period.

=========================================  =========================  ========  ========
Bound, without clock latency               Derivation                 709 ps    666 ps
=========================================  =========================  ========  ========
``clk`` to ``ring_clk``, and back          One core period            709 ps    666 ps
``ring_rst_n`` into the core               2 ns and one core period   2,709 ps  2,666 ps
Test ports and ``rst_n``, outside          Half a core period         355 ps    333 ps
``rst_n`` and ``scan_in`` into the ring    4 ns and half a core       4,355 ps  4,333 ps
                                           period
=========================================  =========================  ========  ========

Everything else is kept in absolute time for both grades: the 5% derate on
cells and wires early and late (10% on the SRAMs), 21 ps of setup and 8 ps
of hold uncertainty, ``ring_clk`` at 4 ns (250 MHz), and the outside budgets
of 285 ps on the pixel ports, 355 ps on the offset port and 1.8 ns on the
ring ports. Hold must be met at SS and FF in both modes. The shift mode
keeps ``constraints/aqe_shift.sdc``, with both clocks at 10 ns (100 MHz).

Power and drop
~~~~~~~~~~~~~~

The workload's power at TT must be at most 117 mW in release 3.0. Release
2.1 draws 106.47 mW at 709 ps, which scales with the clock to
106.47 x 709 / 666 = 113.3 mW, and 3.7 mW is allowed on top for faster
cells, more repair and a stronger clock tree.

The drop analysis gives each SRAM a fixed power on top of what its view
gives. These estimates scale with the access rate by 1.5 / 1.41 and are
rounded up:

====================  ============  ===========================
SRAM                  709 ps        666 ps
====================  ============  ===========================
``fakeram7_2048x39``  4.0 mW        4.26 mW
``fakeram_256x128``   3.5 mW        3.73 mW (3.72 rounded up)
``fakeram7_64x28``    0.6 mW        0.64 mW
====================  ============  ===========================

Release 2.0 has 2.72% of static drop on VDD and 2.74% on VSS, worst at the
supply pins of the column accumulator CA1 itself, on the south edge. Scaled
with power, VSS would reach about 2.92% at 113.3 mW and 3.01% at 117 mW,
against the limit of 3% per rail. Release 3.0 therefore gives CA0 and CA1
finer straps from the first layout on. Their M5 straps stand at 0.675 um,
half the pitch of the other SRAMs', and M6 straps of their own at 1.35 um,
half the core grid's pitch, join them to M7. The aim is 2.85% per rail.

Clock tree
~~~~~~~~~~

Every clock pin of the tree must see at most 60 ps of transition at TT,
the pins of the ten SRAMs included. Releases 2.0 and 2.1 left the pin of
``u_line_buffer.lb3`` at 74.4 ps. The skew over all ``clk`` sinks at SS must
be at most 75 ps, with an aim of 50 ps, and the clock report gives the
insertion delay beside it. The 5% derate on early and late arrivals takes
about 40 ps of the 73 ps of skew in release 2.0, at about 290 ps of
insertion. A skew of 50 ps leaves about 20 ps for the derate, which needs
about 140 ps of insertion at SS.

Layout and RTL
~~~~~~~~~~~~~~

Spare cells, scan and hold repair follow release 2.0. Every functional cell
lies within 15 um of a spare cluster. The 16 scan chains hold 437 or 438
flip-flops each, ordered by clock leaf, with a lockup latch wherever the
clock changes along a chain. The layout holds at most 2,421 hold cells. The
SLVT cells stay at most 25% of all cells, and the slice registers within one
row of their sites.

Release 3.0 is built from the sources of release 2.1, and a change to its
RTL for timing is a patch in ``eco/rev3/``. Such a change must keep every
cycle count that this specification states, so that the locked testbench
passes unchanged. The only exception is one register stage on the path from
a frame's last group to its first offset. It would use the turnaround's
cycle in hand, and it would then be added for release 3.0 to the budget in
`Throughput and latency`_. The window unit's first square and the partial
products of the weight sum both lie on that path. At most one of them gets
a stage, and the other must close in the layout.

Low-power stepping
------------------

Release 3.1 is release 3.0 with its power recovered. It has the same
function, cycle counts, speed grade (666 ps at SS, 0.63 V and 100 C),
outline, pins, pin order and LEF, on a new base layout, so a chip's
floorplan takes release 3.1 in place of release 3.0 unchanged. ``ID`` still
reads ``0x4151_4502``, and software sees no change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Power is the workload's power at TT from sign-off, with each SRAM's assumed
power from the limits added whatever its activity. Each SRAM's timing view
charges 1.345 pJ on its clock pin at every rising and every falling edge,
with no condition on the chip enable, so a clocked SRAM costs 4.04 mW at
1.5 GHz whether it is selected or not. The workload selects the column
accumulators in 10.8% of the cycles, ``lb0`` and ``lb2`` in 98.8%,
``g_wm[0]`` and ``g_wm[2]`` in 0.5%, and never ``lb1``, ``lb3``, ``g_wm[1]``
or ``g_wm[3]``, because its frames are narrower than 512 columns and its
weight maps shorter than 2,048 words. ``make lp-power-table`` splits
sign-off's per-instance power by group:

=======================================  ============  ============
Group, mW                                Release 3.0   Release 3.1
=======================================  ============  ============
SRAM views                               41.91         10.37
of which the ten clock pins              40.39         8.91
SRAM assumed powers (limits)             33.24         33.24
Clock buffers                            5.41          4.78
Clock gates                              0.20          0.26
Registers                                12.51         12.08
Hold cells                               0.59          0.51
Combinational cells                      15.39         16.58
Spares and ties                          0.00          0.00
**Total**                                **109.24**    **77.82**
=======================================  ============  ============

The saving is measured on the views' clock-pin energy, which has no
condition on the chip enable. A memory whose unselected cycles cost less
than this view says would save less from its gate, and the SRAM figures of
both releases are estimates. The standard-cell leakage is 0.08 mW of the
total in release 3.1, so the threshold of a cell matters for its internal
and switching power, not for its leakage.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the ten SRAM wrappers holds a clock gate (``clock_gate``, with its
test enable on ``scan_en``) in front of the macro's clock pin, and a
flip-flop that opens it. The parent unit computes the chip enable that the
next cycle will give from the next state of its registers and drives it
into the wrapper's ``ce_next`` input, and the flip-flop loads it a cycle
ahead. Outside reset the gate is therefore open for exactly the cycles in
which the chip enable is high. Reset opens every gate.

====================  ===========================================================
SRAMs                 Next-cycle select
====================  ===========================================================
``g_ca[0..1]``        A read from the window unit's last pipeline stage, which
                      the score register loads next, and a write from this
                      cycle's column end
``lb0`` to ``lb3``    A read from the request that the line buffer takes next,
                      and a write from the queue counts and queue heads that
                      this cycle's pushes and pops leave
``g_wm[0..3]``        A write from the block stage's write flag, buffer and word
                      address as they will stand, and a read from the readout's
                      next fetch, buffer and address
====================  ===========================================================

Each SRAM still sees its chip enable, write enable, address and data as in
release 3.0, and no cycle count changes. A gated SRAM holds its read data
through an idle cycle, where a clocked one would give unknown data. Every
consumer of read data is release 3.0's and uses it only after a read. An
assertion in each wrapper fails whenever the chip enable is high at a clock
edge while the gate is closed.

In the layout each gate stands beside its SRAM's clock pin, just outside
the SRAM's halo, as the SRAM's last clock driver, and its enable flip-flop
stands on the row below it. The gate is fed from the register tree by a
buffer of its own, taken from far enough up the tree that the SRAM's pin
arrives with the registers of the nearest leaf (:doc:`floorplan`). The
enable flip-flop is clocked from the register tree, so its path to the
gate's enable has most of a cycle.

Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 also clocks the pixel port's prepared register set (141 bits)
and its group and block counts (34 bits) through two gates, since the
shadow set that they follow changes only at a fetch or a reset. The
prepared set is clocked in the cycle after one, and the counts a cycle
later. In release 3.0 these registers drew 0.33 mW on the free clock. Of
the 7,014 flip-flops of release 3.1, 395 are clocked straight from ``clk``
or ``ring_clk``:

==========================  ==========  =====  =======
Unit                        Flip-flops  Gated  Ungated
==========================  ==========  =====  =======
``u_pixel_in``              1,422       1,349  73
``u_stat_array``            1,526       1,521  5
``u_line_buffer``           562         536    26
``u_window_unit``           1,519       1,509  10
``u_block_stage``           236         227    9
``u_readout``               1,162       1,054  108
``u_ring_node``             74          0      74
``u_reg_file``              283         281    2
``u_cfg_sync``              222         142    80
Four ``reset_sync``         8           0      8
**Total**                   **7,014**   6,619  **395**
==========================  ==========  =====  =======

The ten gate-enable flip-flops and the two flags that open the prepared
set's gates are among the ungated ones, since they decide the gates. The
registers that ``qp_tready`` loads through ``out_free`` stay on the free
clock: the output word, its last flag, both valid bits and the frame count.
A gate's clock leads its registers by about 60 ps and its enable must settle
earlier than a flip-flop's data, so gating them would take about 90 ps from
the offset port's input path, which keeps 29 ps at global route against its
fixed outside budget of 355 ps. All 395 ungated flip-flops draw 0.60 mW
together in the workload of release 3.1, and no group of them more than
0.06 mW (``status_hold``, ``spare_data`` and ``out_data``), so another
gate and its enable would save little. The other groups of the table of
release 1.0 keep their reasons.

Smaller outline
---------------

Release 4.0 is release 3.1 on a smaller L. It has the same function,
registers, speed grade (666 ps at SS, 0.63 V, 100 C), ports, pin order on
each edge, SRAMs and power targets, and software sees no change: ``ID``
still reads ``0x4151_4502`` and no register shows the outline. Every cycle
count of release 3.1 holds.

The chip's next floorplan needs about 4,200 um² back from each instance
while the lookahead motion-search block keeps its slot. The notch therefore
stays 118.26 x 118.26 um at the northeast, and the L's two legs narrow.
This L is no longer the square less its northeast quarter that `Floorplan`_
describes: the notch keeps the lookahead block's side and becomes about 51%
of the bounding box's width. That departure is the purpose of the
derivative, and releases 1.0 to 3.1 keep the square's L.

.. table:: Outline of release 4.0

   ============================  =============================  =============================
   Figure                        Release 3.1                    Release 4.0
   ============================  =============================  =============================
   West leg, south leg           118.26 um, 118.26 um           113.40 um, 104.76 um
   Notch at the northeast        118.26 x 118.26 um             118.26 x 118.26 um
   Bounding box                  236.52 x 236.52 um             231.66 x 223.02 um
   L, at most 37,760 um² in 4.0  41,956.3 um²                   37,679.4 um²
   ============================  =============================  =============================

In the chip the notch and the L's northeast corner stay where they are, so
the block's west edge moves 4.86 um east and its south edge 13.5 um north.
Each pin keeps its edge, layer and place in the order along that edge, and
its coordinates in the block's frame are new. The chip's supply bumps stay
where they are too, and the block takes its supply from the 16 VDD and 12
VSS bumps that lie wholly over its core, as release 3.1 does.

The weight map stays at the southwest, the line buffer under the notch
with its pins facing west, the column accumulators on the south edge and
the slices east of the pixel pins. The corridor between the weight map and
the notch, through which the window unit and the line buffer's data turn
south, narrows from 21.6 um of rows to 16.7 um, and the strip under the
line buffer from 29.9 um to 16.4 um. :doc:`floorplan` (Release 4.0) derives
these figures.

Memories
--------

========  ================  =====  =========  ==========================================
Instance  Macro             Words  Bits used  Use
========  ================  =====  =========  ==========================================
LB0..LB3  fakeram_256x128   256    100        Previous stripe's group sums. LB0 holds even
                                              columns 0 to 510, LB1 even columns 512 to 1022,
                                              LB2 and LB3 the odd columns alike.
CA0, CA1  fakeram7_64x28    64     18         Column sums of the current block row, by
                                              block-column parity
WM0..WM3  fakeram7_2048x39  2048   39         Weight map. Buffer 0 is WM0 and WM1, buffer 1
                                              WM2 and WM3; a buffer holds 4,096 words.
========  ================  =====  =========  ==========================================

Each line-buffer bank (even or odd columns) is read once per group of its
parity, when the group enters, and written with the group's sums a few
cycles later. The read always wins. A write waits in a queue of at most two
entries until a cycle in which its bank is not read, so single-port macros
serve both. With ``W`` even, a bank's reads and writes alternate across the
end of a stripe. The read of ``(s, g)`` returns the sums of ``(s-1, g)``,
written a whole stripe (at least 16 groups) earlier. The RTL asserts the
queue bound and this read-after-write order.

Weights are packed three to a word: block ``b`` is lane ``b mod 3`` (bits
``[13·lane+12 : 13·lane]``) of word ``b div 3``. Frame number ``k`` writes
buffer ``k mod 2``. A word is written once its three lanes are filled, or
at the frame's last block. The readout reads a word every three blocks. When
a frame's first word is still in the packing register at readout, the
readout takes it from there.

The column accumulators are read once per block column per stripe and
written once, as the row sum of the block column in that stripe is added.
The first stripe of a block row writes the row sum instead of adding it.

Clocks, resets and test
-----------------------

``clk`` enters on the south edge near the centre of the L and drives one
balanced tree. ``ring_clk`` has its own small tree. Clock gates
(``clock_gate``, an ICG cell with its test enable on ``scan_en``) sit on
every pipeline stage group, keyed by the stage's valid bit, and on the
register banks. The ring's staging and published sets and the core's shadow
set each have a gate of their own, opened by a write, a publish or a fetch
respectively. Each gate's enable includes the domain's reset, so gated
registers reset too.

Of the 7,002 flip-flops in the synthesized netlist, 6,444 take their clock
from one of the 45 clock gates. The other 558 are clocked straight from
``clk`` or ``ring_clk``:

==========================  ==========  =====  =======
Unit                        Flip-flops  Gated  Ungated
==========================  ==========  =====  =======
``u_pixel_in``              1,420       1,174  246
``u_stat_array``            1,526       1,521  5
``u_line_buffer``           558         536    22
``u_window_unit``           1,519       1,509  10
``u_block_stage``           234         227    7
``u_readout``               1,158       1,054  104
``u_ring_node``             74          0      74
``u_reg_file``              283         281    2
``u_cfg_sync``              222         142    80
Four ``reset_sync``         8           0      8
**Total**                   **7,002**   6,444  **558**
==========================  ==========  =====  =======

The published and shadow sets have 140 flip-flops each in the netlist, since
the core never reads the lowest bit of the width. The ungated flip-flops fall
into the groups below.

=====  ==================================  ==================================================
Bits   Group                               Reason
=====  ==================================  ==================================================
8      Reset synchronizers, two stages     Their output is the reset that opens every gate of
       in each of the four                 the domain, so they run on the free clock.
10     Crossing synchronizers              Each stage samples on every edge, or a toggle
       (``sync_2ff``, five in              could be held back or lost.
       ``u_cfg_sync``)
8      One-bit handshake registers         They toggle or load every cycle, and a gate costs
       (``u_cfg_sync``: six;               more than the multiplexer of one bit.
       ``u_reg_file``: ``commit_held``,
       ``pub_new``)
37     Valid bits and flags of the         They load every cycle, and many of them are the
       pipelines (``stage*_valid``,        enables of the gates downstream.
       ``sc_valid``, ``grp_valid`` and
       the readout's and block stage's)
91     Counters, pointers and state bits   They load every cycle or in most cycles of
       (frame position, skid and write     traffic, or are one to three bits wide.
       queues, hold-off and error
       counts, the statistics array's
       pass, the readout's fetch state,
       ring packet state, ``frame_buf``)
202    Free-running registers              They load every cycle: ``u_pixel_in``'s prepared
                                           set (178 bits, copied from the shadow set with its
                                           size products), the line-buffer read requests
                                           (12), the readout's macro select (2) and the ring
                                           node's output byte and frame edge (10).
202    Registers on enables                The output word and its spare with their last
                                           flags (66), the status copy ``status_hold`` and
                                           ``status_word`` (64), the ring node's address,
                                           write data and read data (56) and the readout's
                                           frame count (16) still load through enable
                                           multiplexers.
=====  ==================================  ==================================================

The counts come from the netlist that ``make synth`` writes. You can repeat
them with ``scripts/ungated_flops.py``, which follows the clock pin of every
flip-flop back through buffers and inverters to a clock gate's output or to
a clock port, and fails on a clock that any other cell drives.
``--registers`` lists every ungated register with its clock and bits::

    python3 scripts/ungated_flops.py build/synth/aqe.v --registers

Full scan has 16 chains, balanced to within one flip-flop, stitched by
location after the first global placement. The reset synchronizers are kept
out of the chains. ``scan_out`` is tied low in the RTL.

Every register that needs a reset uses a synchronous one. The only
flip-flops that sample an asynchronous input are the first stages of the
reset synchronizers and of the crossing's synchronizers (``sync_2ff``).

Floorplan
---------

The die is an L: a square of side ``S`` less its northeast quarter, which
holds the lookahead motion-search block. ``S`` follows from 63% starting
utilization of the L-shaped core, counting the synthesized cell area and
the macro area (19,342 um²). With about 9,000 um² of cells, ``0.75·S²·0.63
= 28,342`` gives ``S`` of about 245 um. The value used is derived in
:doc:`floorplan` from the synthesized area and frozen with the RTL.

* The four 166.6 um weight-map macros stand on the south edge of the west
  leg, in two facing pairs. No other place of the L is tall enough.
* The pixel pins run along the west edge above them, pixel by pixel, each
  pixel's ten source bits beside its ten prefiltered bits.
* The statistics array runs east from the pixel pins in bit-aligned slices,
  and the window unit's slices turn south at the notch's corner.
* The line-buffer macros sit in the south-east leg, their tops against the
  notch edge, pins facing west to the window unit.
* The block stage, column accumulators, readout and ring sit in the south
  band. The offset and ring pins are on the south edge near the readout,
  ``clk`` and ``rst_n`` near the middle of the south edge. No pin goes on a
  notch edge.

Signals route on M1 to M7. M8 and M9 carry only power.

Internal interfaces
-------------------

The units are joined as below. Internal resets are active-high synchronous
signals from ``reset_sync``.

* ``pixel_in`` gives each accepted group to ``stat_array`` and the line
  buffer with a tag: frame start, ``s``, ``g``, last column (``g = W-1``) and
  last stripe (``s = H-1``). It also presents the frame's registers (the
  ``cfg_t`` set with ``W`` and ``H`` clamped, and the frame number), loaded
  at each frame start and held until the next.
* Each unit switches to a new frame's registers when the frame-start tag
  reaches it. A frame lasts at least 32 cycles, longer than the pipeline,
  so the presented set is still the new frame's when its tag arrives.
* ``window_unit`` gives ``block_stage`` one slot per group: valid, whether
  the group closes a window, the score and the group's tag.
* The readout reports each block handshake and each frame's last to
  ``pixel_in`` for the hold-off, and counts frames read out.
* ``cfg_sync`` gives the core the shadow set and a flag that one is held,
  and takes the two counts back.

RTL freeze
----------

The RTL is frozen at commit e16381a, the last change to ``rtl/``. At that
commit synthesis gives 40,207 cells at ``C = 4`` with 5,777.5 um² of cell
area, and 63% starting utilization of the L-shaped core gives a side ``S``
of 236.52 um. The die's bounding square is therefore 236.52 x 236.52 um,
55,941.7 um², of which the L covers 41,956.3 um². ``FLOORPLAN_SIDE`` in
``flow/flow.mk`` holds the side. A later change to the RTL needs a reason
from a report, a review or a failing test.

The changes after the freeze are listed below.

================================  ====================================================
Change                            Reason and effect
================================  ====================================================
Clock gates on the staging,       The requirements call for clock gating throughout,
published and shadow register     and the three sets, 141 bits each, still loaded
sets (``u_staging_gate`` and      through enable multiplexers. Each gate's enable is
``u_published_gate`` in           the set's former load condition, and register names
``reg_file``, ``u_shadow_gate``   and behaviour are unchanged. Synthesis gives 40,861
in ``cfg_sync``)                  cells with 5,822.4 um² of cell area, which fills
                                  63.0% of the frozen L core, and the outline stays.
Release 1.1: a negative tie of    Release 1.1 rounds ties half away from zero, so that
the offset rounds one step down   blocks half a step above and below the mean get
(``eco/eco1/rtl.patch``, in       offsets of opposite sign. Rounding half up gave them
``readout.sv``)                   +1 and 0, which moves a frame with many ties upward.
                                  Only the next state of ``u_readout.off_steps``
                                  changes, and no register is added.
================================  ====================================================

Release 1.0 (commit a47a089) is built from this RTL, and its ``rtl/`` and
``tb/`` stay frozen for release 1.1 too. A lock compares both folders byte
for byte. Every change that release 1.1 makes to the RTL or the testbench
is a patch in ``eco/eco1/``, which ``make eco1-source`` applies to a copy of
both folders in ``build/eco1/``. The copy is then built as a functional ECO
on the routed layout of release 1.0, as the ECO guide describes
(:doc:`eco`). Nothing changes at the ports' names, widths or timing, only
the value of a negative tie's offset and scale.
