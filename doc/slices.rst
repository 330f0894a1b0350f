Slice placement
===============

The pipeline registers of the statistics array and the window unit are
placed by script as bit-aligned slices before global placement, and fixed,
so that the rest of the logic is placed around them. The statistics array
runs east from the pixel pins, one slice for each pixel, with its stages in
columns. The window unit takes the array's sums at the east end of the
northwest band and runs south through the corner of the L, its stages in
bands one below the other.

``flow/slice_place.tcl`` does the placement. The flow sources it after the
power grid (``POST_PDN_TCL``), once the pins, macros and tap cells are
placed. ``scripts/slice_report.py`` measures the result after detailed
placement.

Finding the registers
---------------------

Every flip-flop whose instance name starts with ``u_stat_array`` or
``u_window_unit`` is a slice register. Its name is read as
``UNIT.BASE[ELEMENT][BIT]``, after the suffix that synthesis appends (``$``
and what follows) and any ``_reg`` are dropped. A name with one index has
only a bit, and a name with none is a single bit.

The stage is the number in a ``stageN_`` prefix. The registers named
otherwise have a fixed stage:

==================  ===============  =====
Unit                Register prefix  Stage
==================  ===============  =====
``u_stat_array``    ``pass``         0
``u_stat_array``    ``sum_``         3
``u_window_unit``   ``sc_``          9
==================  ===============  =====

A register that matches neither rule stops the script with an error, so a
renamed register in the RTL is caught at the floorplan.

Statistics array
----------------

Pixel ``k`` of a beat is bits ``[10k+9:10k]`` of both ``pix_src_tdata``
and ``pix_flt_tdata``. Its band is the span of rows between the lowest and
highest of those 20 pins, widened by half a pin pitch. The script reads the
pin positions from the database, so the pins must be placed first.

Stage ``s`` is a column at a fixed fraction of the distance from the core's
west edge to 2 um short of the notch corner:

=====  ========  =========================================================
Stage  Fraction  Registers
=====  ========  =========================================================
0      0.10      Pass counter
1      0.33      Products and squares of each pixel, pixel sums, tag
2      0.78      Column sums of four pixels, pixel sums, tag
3      0.95      Group sums and tag, which run north to south at the east end
=====  ========  =========================================================

Within a column, a register array whose element count divides 16 is split
by element. At ``C = 4`` the 16 elements of ``stage1_square_x``,
``stage1_square_y`` and ``stage1_product_xy`` give one slice for each pixel
(element ``k`` in pixel ``k``'s band), and the four elements of the stage 2
column sums each take the band of four pixels (``4c`` to ``4c+3``). Every
other register spans the bands of all 16 pixels. Each group's bits are
sorted by register name, element and bit, and laid down the band's rows in
the direction in which the pin bits count, filling as many sub-columns as
needed and spread evenly over them. The per-pixel groups take the first
sub-columns of the column, the four-pixel groups the next ones, and the
whole-band registers the last. Sub-columns are four flip-flop widths
apart, and every other row is shifted half a pitch east, so that the pins of
a sub-column do not stack up in one column of routing cells. Stage 1 holds
about 1,080 of the array's 1,526 bits in seven sub-columns. With the
sub-columns two widths apart and the stage at 0.50, half of that block was
flip-flops and global routing overflowed where the pixel data cross it east,
so the stage now starts at 0.33 and spreads over about 40 um
(``runs/route-5.rst``).

Window unit
-----------

The window unit's region lies between the weight-map macros and the line
buffer. It starts 2 um east of the weight-map macros (their halo) and ends
7 um west of the line-buffer macros, which leaves a 5 um channel for the
line buffer's pins. It reaches from one pin pitch below the lowest pixel pin
down to the line buffer's south edge. Above the notch corner it ends 2
um west of the corner, and everywhere it keeps to the rows that exist. In a
database without macros, fixed fractions of the side stand in: 0.42 to 0.56
of the side, down to 0.16, which is x 105 to 140 um and y 40 um at a side of
250 um.

The region is cut into ten bands of equal height, stage 0 at the north and
the output register (``sc_*``) at the south. In each band the registers are
taken in name order and their bits run west to east, row after row going
south. The slots are two flip-flop widths apart, or one and a half or one
where a band would otherwise be too small, and the bits are spread evenly
over them.

Legal sites
-----------

Each register goes to the free site nearest its slot. The search looks
along the slot's row first, up to 200 sites either way, and then in the
rows above and below, moving outward. A site is free when the cell fits
inside a row segment and overlaps no placed instance (tap cells, and macros
with their halo), no hard placement blockage and no obstruction on M1. The
cell takes the row's orientation and is set FIXED.

The script writes each register's site to ``slice_sites.txt`` in the flow's
results folder (``SLICE_SITES_FILE`` overrides it), one line each:
instance, x and y of the lower-left corner in um, and the row index from
the lowest row.

Displacement report
-------------------

After detailed placement, you measure the slices with

.. code-block:: sh

   scripts/slice_report.py \
     --sites build/flow/results/asap7/aqe/base/slice_sites.txt \
     --def build/flow/results/asap7/aqe/base/3_place.def \
     --out build/flow/reports/asap7/aqe/base/slice_report.txt

The report lists each slice register with its site, its placed location and
its displacement, which is ``(|dx| + |dy|)`` divided by the row height. It
prints the worst and ends with ``slice_report: PASS`` or ``FAIL`` (exit
status 0 or 1). It fails when any register is more than one row from its
site, when a flip-flop of either unit has no site or is missing from the
DEF, and when either input is empty or cannot be read.

Results
-------

The first full-size run of the flow, on a side of 235.44 um, gave the
figures below. The worst displacement was the same after detailed
placement (``3_place.def``) and after routing (``6_final.def``).

=================  =============  ===============================================  ==================
Unit               Register bits  Sites                                            Worst displacement
=================  =============  ===============================================  ==================
``u_stat_array``   1,458          x 19 to 110 um, y 173 to 233 um                  0.00 rows
``u_window_unit``  1,519          x 105 to 124 um, y 31 to 173 um                  0.00 rows
=================  =============  ===============================================  ==================

Legalization put every register within 5.1 rows of its slot, the farthest
ones moved along their own row.

Because the registers are FIXED, detailed placement does not move them, and
the report guards against a later step that unfixes, moves, replaces or
renames one of them.
