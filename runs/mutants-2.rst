Mutants 2: the survivors of releases 3.1 and 4.0
================================================

Sign-off's mutants check draws its mutants from the RTL that a
configuration names, so releases 3.1 and 4.0, which share release 3.1's
RTL, draw the same set. In the release run of release 4.0 and in the whole
run at c635c28 (``runs/release-4.0.rst``), four of them passed every run of
the bench: 27 of 30 were caught in the draw over all modules and 19 of 20
in control logic. This record reads the four through the RTL of release
3.1 (``build/lp/rtl/``, release 2.1's sources with ``eco/lp/rtl.patch``).
Nothing was simulated for it, and no file of the design or the bench
changed.

=======  ========  ==============================================================  ==========================
Mutant   Draw      Change                                                          Now
=======  ========  ==============================================================  ==========================
7        all       ``block_stage.sv``, ``first_block`` stuck at 0 in the term      no port effect, below
                   ``~first_block`` of ``wm_next_half``
21       all       ``stat_array.sv``, bit 0 of ``pass`` resets to 1                release 1.0's mutant 20
32       all       ``block_stage.sv``, ``word_addr[6]`` stuck at 0 in              no port effect, below
                   ``&word_addr[10:0]`` of ``wm_next_half``
107      control   ``block_stage.sv``, ``col_valid`` loses its reset               release 1.0's mutant 105
=======  ========  ==============================================================  ==========================

Mutants 21 and 107
------------------

These make the changes of release 1.0's mutants 20 and 105, which
``runs/mutants-1.rst`` shows to have no effect at the ports of release
1.0. ``stat_array.sv`` is the same in release 3.1 as in release 1.0, and
so are the lines of ``block_stage.sv`` that set ``col_valid``. Release 3.1
adds the SRAMs' clock gates, whose selects follow the pipeline's valid
bits, and the argument of ``runs/mutants-1.rst`` was not worked through
again on release 3.1's RTL. For releases 3.1 and 4.0 these two therefore
stay survivors without a shown reason.

Mutants 7 and 32
----------------

Each argument below holds with ``scan_en`` low, as in functional use.

The block stage packs three block weights into each weight-map word.
``lane`` counts the blocks of a word, and ``word_addr`` takes the address
of a new word when the word's first block (lane 0) arrives. Both restart
at every frame,
because ``lane`` returns to 0 and ``first_block`` is set on the frame's
last block (``mul_last``) and by the reset. So block ``k`` of a frame goes
into lane ``k mod 3`` of word ``k div 3``.

``wm_next_half`` tells the readout which half of the weight map the write
of the next cycle goes to, so that only that SRAM's clock gate opens. The
readout uses it only together with ``wm_next_valid``, in
``wm_ce_next[i] = (wm_next_valid & ({wm_next_buf, wm_next_half} == i)) | ...``,
and nothing else reads it. ``wm_next_valid`` is
``mul_valid & (mul_last | lane == 2)``. In lane 2, ``wm_next_half`` is
``word_addr[11]``, which neither mutant touches. Its other branch, the one
that both mutants change, is taken only in lane 0, so a mutant can change
a clock gate only where a block in lane 0 is the last of its frame. That
block is alone in its word, and it is block ``NB - 1`` of a frame of ``NB``
blocks, with ``NB - 1`` a multiple of 3.

Mutant 7 changes the branch only while ``first_block`` is set, that is,
for the first block of a frame. The first block is also the last one only
in a frame of one block. The Bauru-AQE specification (Frames) clamps the
width to 16 to 1024 groups and the height to 2 to 576 stripes, so that a
frame has ``BW = ceil(W/8)`` of 2 to 128 block columns and ``BH =
ceil(H/8)`` of 1 to 72 block rows. No frame has fewer than 2 blocks, since
the clamp applies to whatever the register holds.

Mutant 32 makes ``&word_addr[10:0]`` always 0. The branch then differs
only where ``word_addr[10:0]`` is all ones, that is, where the last block
of a frame opens word 2,048 or word 4,096, in a frame of 3 x 2,048 + 1 =
6,145 or 3 x 4,096 + 1 = 12,289 blocks. The largest frame has
128 x 72 = 9,216 blocks, and 6,145 is 5 x 1,229 with 1,229 prime, so no
count of block columns up to 128 and block rows up to 72 gives it. A short
enumeration of every legal pair confirms both counts::

    $ python3 -c "s={bw*bh for bw in range(2,129) for bh in range(1,73)}; \
        print(min(s), max(s), [n for n in s if n%3==1 and (n-1)//3 in (2048,4096)], 1 in s)"
    2 9216 [] False

The reset clears ``mul_valid`` and ``col_valid``, and the Bauru-AQE
specification (Resets) has it clear the pipeline's valid bits, so the first
block after a reset starts a frame as well. Neither mutant can therefore
change which SRAM is clocked, and neither can change an output port.
Sign-off's own proof does not settle them, so its mutants check still
counts both as survivors.
