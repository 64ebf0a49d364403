Specification of the temporal prefilter
=======================================

The temporal prefilter (``mctf``) denoises a group of video frames before the
encoder codes them. It runs a temporal wavelet along the motion trajectories
between frames. The odd frames are predicted from their even neighbours and
replaced by high bands, the even frames are updated with those bands, and the
group is then synthesized back with the high bands soft-thresholded. Noise that
does not follow the motion ends up in the high bands and is removed there. The
SoC carries two instances, one for each encode pipe, and each is sized for
4Kp120 4:2:0 video with 10-bit samples. The block is hardened as one flat macro
in ASAP7 at 1.0 GHz.

What the block shows at its ports and registers (ports, passes, stream orders,
registers and resets) is given in *Interface of the temporal prefilter*, which
is part of this specification. Its tables are not repeated here. This document
explains how the block is built to meet it, and gives the sizes, budgets and
rules that the RTL, the flow and the testbench work to.

Operation
---------

Software runs the block one pass at a time. A pass applies one lifting step to
each 16x16 tile of one picture plane. The block takes the target samples on
the target stream and returns one result for each of them on the result
stream, with two motion-compensated operands formed from the window stream and
the vector stream. Forward and inverse, predict and update passes all use the
same datapath, since each is the same step with a different sign, shift and
operand source (*Interface of the temporal prefilter*, section Passes).

A 5/3 group runs as a series of passes. For frames 0 to 4, for example,
software runs a forward predict of frame 1 (operands frames 0 and 2) and of
frame 3 (operands 2 and 4), which turns them into high bands. A forward update
of frame 2 then takes those two high bands as operands. Synthesis runs the
inverse passes in reverse order, the inverse update of frame 2 before the
inverse predict of its odd neighbours, with thresholding enabled. A Haar group
pairs each odd frame with one even frame and has a single operand. The block knows nothing of frame numbers. Software orders
the passes, and the frame-store DMA sends the right frames in windows A and B.

Predict passes interpolate their operands from the even frames at quarter-pel
positions, with one vector for each tile and operand. Update passes gather
their operands from the high bands at integer positions, following the odd
blocks' vectors backwards through the connection map.

Thresholding
~~~~~~~~~~~~

Thresholding is applied only in inverse passes, and only when the descriptor
enables it. An inverse predict pass thresholds its target (the high band) with
the tile's own threshold. An inverse update pass thresholds each gathered
operand with the threshold of the odd block that the sample came from. Forward
passes never threshold, whatever the descriptor says.

We threshold the synthesis inputs because thresholding inside the analysis
would cancel the update. Take a Haar pair with zero motion, an even sample of
110 and an odd sample of 100, and a threshold of 20:

.. list-table::
   :header-rows: 1

   * - step
     - threshold in synthesis (as built)
     - threshold in analysis
   * - forward predict, h = 100 - 110
     - h = -10
     - h = -10, thresholded to 0
   * - forward update, l = 110 + ((h + 1) >>> 1)
     - l = 105
     - l = 110
   * - inverse update, even = l - ((h' + 1) >>> 1)
     - h' = 0, even = 105
     - h' = 0, even = 110
   * - inverse predict, odd = h' + even
     - odd = 105
     - odd = 110

With the threshold in the analysis, the update and the inverse update both use
the thresholded band and cancel. The even frame comes back unfiltered and its
noise is copied into the odd frame. With the threshold in the synthesis both
samples become 105, which is the filtered pair.

Arithmetic
----------

Lifting step
~~~~~~~~~~~~

A pass computes ``y = clip(t + s * ((a + b + h) >>> k))`` for each target
sample ``t``, with ``h = 2^(k-1)`` for ``k > 0`` and 0 for ``k = 0``. This is
the general lifting step of *A Unified FPGA-Based System Architecture for 2-D
Discrete Wavelet Transform* (section 3, Design of the Basic Lifting Unit,
Eq. 1), in which one sample is corrected by a weighted sum of two neighbours of
the other phase. Here the neighbours are the motion-compensated operands, and
the weight is a power of two, so the multiplier becomes a shift.

The signs and shifts come from the lifting factorization of the LeGall (CDF)
5/3 wavelet. The predict factor is -1/2 on each of two operands and the update
factor is 1/4 on each, as in *Discrete wavelet transform realisation using
run-time reconfiguration of field programmable gate array (FPGA)s* (section 2,
Lifting-based wavelet transform, and section 4 with its Fig. 2c, the CDF 5/3
factorisation) and in the LeGall 5/3 rows of Table 1 of *A Unified FPGA-Based
System Architecture for 2-D Discrete Wavelet Transform*. Hence ``s = -1, k = 1``
for a 5/3 predict and ``s = +1, k = 2`` for a 5/3 update. The Haar steps are
the one-operand case of the same form, with factors -1 and 1/2, so
``s = -1, k = 0`` and ``s = +1, k = 1`` with ``b = 0``. The cited documents give
the 5/3 and 9/7 factorizations but do not list the Haar one. The 9/7 wavelet is
not used, and the rest of those documents is background.

Rounding
~~~~~~~~

Every rounding in the block adds half of the divisor, shifts right
arithmetically, and clips where the result can leave its range. In a 5/3 predict
with operands 517 and 520 the correction is ``(517 + 520 + 1) >>> 1 = 519``. In
a 5/3 update with bands -7 and -6 it is ``(-13 + 2) >>> 2 = -3``, since the
arithmetic shift rounds toward minus infinity. The clip range is -2048 to 2047
in forward passes and 0 to 1023 in inverse passes.

Exact inversion
~~~~~~~~~~~~~~~

The rounded correction ``(a + b + h) >>> k`` depends only on the operands. An
inverse pass sees the same operands as its forward pass, because the passes
run in reverse order. The inverse update runs before the inverse predict, so
the even frames are already restored when the inverse predict reads them. The
inverse pass subtracts the same integer that the forward pass added. Provided
that the forward pass did not clip, ``t`` comes back unchanged, and with zero
thresholds analysis followed by synthesis returns the input.

The forward pass does not clip. With targets and picture operands in 0 to 1023
(interpolation is a convex combination, so interpolated operands stay in 0 to
1023), and high bands in -1023 to 1023:

.. list-table::
   :header-rows: 1

   * - forward pass
     - correction range
     - output range
   * - Haar predict, ``t - a``
     - 0 to 1023
     - -1023 to 1023
   * - 5/3 predict, ``t - ((a + b + 1) >>> 1)``
     - 0 to 1023
     - -1023 to 1023
   * - Haar update, ``t + ((h + 1) >>> 1)``
     - -511 to 512
     - -511 to 1535
   * - 5/3 update, ``t + ((h1 + h2 + 2) >>> 2)``
     - -511 to 512
     - -511 to 1535

All forward outputs lie in -1023 to 1535, well inside the 12-bit band range,
so the forward clip cannot act on 10-bit inputs. Even a band operand anywhere in
-2048 to 2047 keeps a forward update within -1024 to 2047. The model checks the
range over all target values and the operands' end points, and the step is
monotonic in each operand, so the end points suffice. The inverse clip to 0 to
1023 only acts when thresholding has changed the bands.

Soft threshold
~~~~~~~~~~~~~~

The threshold ``T`` is 11 bits (0 to 2047), and the result is
``sign(v) * max(|v| - T, 0)``. A band value of 37 with ``T = 20`` gives 17, and
-10 gives 0. The lane forms ``v - T`` and ``v + T`` together and picks one by
the sign of ``v``, so the sign test only steers a multiplexer.

Motion compensation
-------------------

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

A predict operand is the bilinear interpolation given in *Interface of the
temporal prefilter* (section Passes). The operand engine computes it in two
separable steps. Along each footprint row it forms

``H = (4 - fx) * p0 + fx * p1``

for the 16 positions of the tile (0 to 4092, 12 bits). An interpolator lane then
combines the H values of two neighbouring footprint rows:

``a = ((4 - fy) * H0 + fy * H1 + 8) >> 4``

Expanding the second line gives the four-term formula of the interface term by
term, and no rounding happens between the steps, so the two agree for all
inputs. For ``fx = 1``, ``fy = 2`` and corner samples 100, 104 (top) and
108, 112 (bottom), ``H0 = 404`` and ``H1 = 436`` and the operand is
``(808 + 872 + 8) >> 4 = 105``, as the four-term formula also gives.

The separable form lets the engine compute each H row once and use it for two
output rows, and it keeps the per-lane hardware to one two-term sum.

Update connection
~~~~~~~~~~~~~~~~~

An update pass follows the odd frames' motion backwards. Each odd block ``c``
has a vector toward the even frame being updated, rounded to whole pels as
``ux = (vx + 2) >>> 2`` (-32 to +32, 7 bits) and ``uy = (vy + 2) >>> 2``
(-4 to +4, 4 bits). A 6-bit ``ux`` would wrap +32 to -32. The block covers even
position ``p`` when ``q = p - u`` lies inside it, and then ``p`` is connected
to the band value at ``q``.

Because ``|ux| <= 32`` and ``|uy| <= 4``, only blocks in block columns -2 to +2
and block rows -1 to +1 around the tile can cover one of its positions, so each
side has 15 candidates. Their ``q`` lie in rows -4 to +19 and columns -32 to +47
of the tile, which is the window.

Where several candidates cover ``p``, the one whose ``q`` has the lowest raster
index wins. The raster index orders ``q`` by row and then by column, and
``q = p - u`` with ``p`` fixed, so the lowest index belongs to the largest
``uy``, and among equal ``uy`` to the largest ``ux``. The order depends on ``u``
alone and not on ``p``. The mapper therefore sorts the tile's candidates once
by ``(uy, ux)``, row first and descending, and that one order decides all
positions of the tile. Two candidates with the same ``u`` cannot cover the
same ``p``, since their ``q`` would be the same sample in two blocks.

A position that no candidate covers is unconnected on that side, and its
operand is 0. A candidate is dropped when its vector's valid bit is 0 or when
the block lies outside the frame (block column below 0 or at or above
``width``, block row below 0 or at or above ``height``). The mapper decides the
second case from its own tile counters and the pass geometry. The vector stream
still carries a beat for each outside block, in the order of *Interface of the
temporal prefilter* (section Vector stream), and the mapper ignores its
content.

For example, two neighbouring odd blocks at columns 0 to 15 and 16 to 31, with
rounded vectors (3, 0) and (4, 0), cover even columns 3 to 18 and 20 to 35. Column 19 is left unconnected,
so each row of the tile at columns 16 to 31 has three runs: the first block at
columns 0 to 2, nothing at column 3, and the second block from column 4.

The map holds one 32-bit word for each row and side of a tile, with up to four
runs. A run is a start column (4 bits) and a candidate index (4 bits, 15 for
unconnected), and it ends where the next one starts. A row with more than four
runs takes a further word. The mapper writes the next tile's map while the
operand engines read the current one, in the other macro of the ping-pong pair.

Formats and geometry
--------------------

Window
~~~~~~

A window holds one operand frame around the current tile row, in 24 rows and a
sliding range of columns. The rows run from -4 to +19 around the tile, because
a predict vector reaches ``iy = -4`` to ``+3`` and the interpolation needs one
row below. Rows outside the picture come padded from the DMA. The window holds
picture columns only. A predict footprint row of tile ``k`` starts at picture
column ``s = 16k + ix`` (``ix = -32`` to ``+31``) and takes 17 columns, or 16
when ``fx = 0``. The engine fetches the words that hold the columns clamped to
0 to ``16 width - 1``, and the rotator repeats the edge column's sample into
the positions outside the picture. For tile 0 with ``ix = -5`` the first five
positions take column 0 and the rest columns 0 to 11. Update passes read only
samples of blocks inside the frame (see Update connection), so their reads
never leave the picture and need no clamp.

The window stores its samples in words of 128 bits, packed by pass type:

.. list-table::
   :header-rows: 1

   * - pass
     - samples a word (S)
     - group columns (G)
     - words a group row (WG)
     - group slots (SLOTS)
   * - predict
     - 12 ten-bit samples, bits 127:120 zero
     - 48
     - 4
     - 5
   * - update
     - 8 sixteen-bit containers (12-bit band values)
     - 16
     - 2
     - 10

Group ``n`` of a tile row holds picture columns ``G n`` to ``G n + G - 1``. A
predict group of 48 columns is three window beats wide, so the loader has whole
words to write (the macros have no write mask). The last predict group of a
row holds the rest of the picture, one, two or three beats a row for ``width
mod 3`` of 1, 2 and 0. The loader then writes words 0 and 1 or words 0 to 2,
with zero fill after the last column, and never writes the others. Twelve
samples a word is what makes the predict bank budget close (see Memories).

Circular addressing
~~~~~~~~~~~~~~~~~~~

Each window row has 20 word places, split over the even and odd bank. Groups
are counted from 0 at the start of the pass across all tile rows,
``g = j * NG + n`` for group ``n`` of tile row ``j``, and window row ``r`` (0 to
23) is picture row ``16j - 4 + r``. Word ``w`` of group ``g`` has the global
index ``gw = g * WG + w`` and the circular index ``cw = gw mod 20``. It is
stored in bank ``(cw + r) mod 2`` (0 is the even macro) at address
``r * 10 + (cw >> 1)``. Addresses 240 to 255 are not used.

The bank alternates along a row and swaps on odd rows. A fetch of three
consecutive words puts two on one bank and one on the other, and the swap hands
the heavier share to the other bank on the next row, so both banks carry the
same load over a footprint.

Since ``SLOTS * WG = 20``, group ``g`` and group ``g + SLOTS`` share their word
places. Two counts keep the loader and the engine apart:

* The loader reports ``groups_loaded``, the number of groups completely written,
  and the engine reads a tile only once ``groups_loaded`` exceeds the tile's
  highest footprint group.
* The engine reports ``group_floor``, the lowest group that any outstanding or
  future read can still need, and the loader writes no word of group ``g``
  unless ``g < group_floor + SLOTS``.

A predict tile ``k`` needs groups ``floor(c(16k - 32) / 48)`` to
``floor(c(16k + 47) / 48)`` of its row, where ``c`` clamps a column to the
picture, and an update tile needs groups ``max(k - 2, 0)`` to
``min(k + 2, width - 1)``. The first tile of a pass also waits for the pass's
second group. Its own footprint needs only group 0, but tiles 2 to 4 need
group 1, which the window stream delivers 72 beats later, and the lanes would
otherwise start early and then wait.

A word place that a short group leaves unwritten holds an older group's word.
No fetch reaches it, because the clamp keeps every fetch inside the picture's
last column.

Next tile row
~~~~~~~~~~~~~

The window stream runs from one tile row into the next without a gap, and the
next row's first groups are loaded into free word places while the current
row's last tiles run. We show that the first footprint of the next row always
fits.

In predict passes a tile row has ``NG = ceil(width / 3)`` groups, and the last
tile's highest group is ``NG - 1``. While the last tile runs, ``group_floor``
is at least its lowest group ``n_lo``, and ``NG - n_lo`` is 1 when ``width mod
3 = 0`` and 2 otherwise. The next row's first tile needs only its group 0,
which is pass group ``NG`` of the current row's count, and ``NG <= n_lo + 2``
leaves two of the five slots to spare.

In update passes ``NG = width``. While the last tile runs, ``group_floor`` is
``max(width - 3, 0)``, and the next row's first tile needs groups ``width`` to
``width + min(2, width - 1)``, all below ``width - 3 + 10``.

For ``width = 64`` in a predict pass, ``NG = 22`` and the last tile uses groups
20 and 21 (the last one of a single beat a row). The slots then hold groups 20
to 24, and the next row's first tile needs group 22. Within a row, a tile's
highest group is at most two above the lowest group of the tile before it (five
in update passes), so the next tile can always be loaded while the current one
runs.

Streams and vectors
~~~~~~~~~~~~~~~~~~~

Sample containers, beat layouts and stream orders are given in *Interface of
the temporal prefilter*. Inside the block a window beat is split into window
A's 16 columns and window B's, and the sequencer hands each half to its loader.
In predict passes the sequencer sends a vector beat's two vectors to the
operand engines and its threshold to the lifting side. In update passes it
sends the whole beat to the mapper. The frame-store DMA pads rows at the top
and bottom picture edges, and the engines clamp predict columns (see Window).
No vector is clipped.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - unit
     - modules
     - job
   * - window loaders A and B
     - ``mctf_window_loader`` (``u_loader_a``, ``u_loader_b``)
     - take one window's half of each window beat, pack it into words, write
       each bank through a short queue, report ``groups_loaded``
   * - operand engines A and B
     - ``mctf_operand_engine`` (``u_engine_a``, ``u_engine_b``),
       ``mctf_interp_lane``
     - own a window's two banks and arbitrate reads against writes, fetch
       footprint rows (predict) or runs (update), rotate, form H, queue row
       pairs, feed six interpolator lanes, report ``group_floor``
   * - connection mapper
     - ``mctf_mapper``
     - store the vector beats, round and sort the 15 candidates of each side,
       write the next tile's map, send runs to the engines
   * - threshold lanes
     - ``mctf_threshold_lane``
     - soft threshold of the target (inverse predict) and of each gathered
       operand (inverse update)
   * - lifting lanes
     - ``mctf_lift_lane``
     - the lifting step, pipelined as sum, round and add, clip
   * - gearboxes
     - ``mctf_gearbox_in``, ``mctf_gearbox_out``
     - 8-sample beats to six lanes and back, partial lane groups after two
       idle cycles
   * - lifting side
     - ``mctf_lift``
     - holds the lanes and gearboxes, the target and result streams, and the
       tile thresholds of predict passes
   * - pass sequencer
     - ``mctf_sequencer``
     - pass context, tile counters, window and vector intake through skid
       buffers, vector routing, clock-gate enables, ``pass_start``
   * - register file
     - ``mctf_regfile``
     - the registers, start handling and errors
   * - register bridge
     - ``mctf_reg_bridge``
     - the four-phase crossing from ``cfg_clk`` into the core
   * - wrappers
     - ``mctf_ram_256x128``, ``mctf_ram_256x32``, ``mctf_ram_64x28``,
       ``mctf_clock_gate``, ``mctf_sync``, ``mctf_reset_sync``,
       ``mctf_revision_bit``
     - SRAM macros, integrated clock gates, synchronizers, the tie-cell
       pairs of ``REVISION.layout``

The lane count is the parameter ``LANES``, set to 6. The tile time is then
``256 / 6 = 42.67`` cycles, and Memories shows why the banks cannot feed more.

Operand engine
~~~~~~~~~~~~~~

In a predict pass the engine fetches 17 footprint rows for each tile. Each
fetch reads one to three consecutive words of one window row through per-bank
read queues, so the banks work independently and writes fill the idle bank
cycles. The SRAM output is registered, rotated to the 17 samples of the row
with the edge sample repeated where the footprint leaves the picture, and
turned into 16 H values. The engine keeps the previous row's H values and pushes
each output row's pair (``H_top``, ``H_bot`` and ``fy``) into a row-pair queue.

The gearbox then takes the next six sample positions from the queue's head and
the entry behind it. Each lane picks its own row pair and its own ``fy``, so a
lane group can straddle two output rows, or the last row of one tile and the
first row of the next, without a bubble. Six lanes on a single row pair would
take three groups for each 16-sample row (6, 6 and 4) and 48 cycles a tile.

In an update pass the engine fetches one run at a time from the mapper, reads
its source words in the same way, and assembles the 16 gathered values of an
output row, with each position's threshold, into the same queue. The
interpolator lanes pass update values through unchanged.

The engines run ahead of the targets and fill a short operand queue for each
lane. Operand group ``q`` holds samples ``6q`` to ``6q + 5`` of the pass, tile
after tile.

Latency
~~~~~~~

A target beat is accepted only when the operands of every lane group that
holds one of its samples are queued. The operand engines are therefore off the latency path, and a gap
in the window or vector stream delays the acceptance of targets but not their
results. Latency is counted as in *Interface of the temporal prefilter*
(section Operation), and the limit is 14 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register (target beat)
     - 1
   * - input gearbox, 8 samples to a six-lane group
     - 1
   * - threshold
     - 1
   * - sum ``a + b + h``
     - 1
   * - round and add (shift, then add or subtract to the target)
     - 1
   * - clip
     - 1
   * - output gearbox, six lanes to an 8-sample beat
     - 1
   * - output register (``res_valid``)
     - 1
   * - the beat's last lane group, one group behind its first
     - 1
   * - **total**
     - **about 9**

A beat of eight samples spans two lane groups, and a lane group can need
samples from two target beats. If the next target beat is late, the samples at
the end of a beat would wait for it. The input gearbox therefore issues a
partial lane group once two cycles pass without a new target beat, so a gap in
the target stream adds at most two cycles and the latency stays at about 11
cycles. These counts are derived from the planned stages. The measured figure
is the testbench's ``latency_cycles``, and the pipeline may gain or lose a stage
where timing needs it as long as that figure stays within 14.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - use
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - window A even and odd, window B even and odd
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 2
     - connection map, ping-pong
   * - ``fakeram7_64x28``
     - 14.63 x 6
     - 1
     - vector store: for each side, 3 block rows by 10 block columns
       (circular), each word a vector and its threshold

Each macro sits behind its wrapper. The macros are single-port, so a read and
a write cannot share a cycle, and its output is registered before any logic. The kit's
simulation model of the 256x128 ORs writes into the old word and the 64x28
ships no model, so the testbench and gate-level simulation use our own models
behind the wrappers.

Bank budget
~~~~~~~~~~~

Each window bank serves both the loader's writes and the engine's reads on its
single port. We count one operand window's busier bank for each tile.

In a predict pass the window advances 16 columns a tile. Over 24 rows that is
384 samples, or 32 words at 12 a word, 16 on each bank. A footprint row of 17
samples inside the picture starts at word offset ``o = (16k + ix) mod 12``. It
spans two words (one on each bank) for ``o`` from 0 to 7, and three words for
``o`` from 8 to 11. Over the 17 rows of a tile, the bank that takes two words
alternates, so the busier bank reads 17 words (two-word offsets) to
9 x 2 + 8 = 26 words (three-word offsets).

.. list-table::
   :header-rows: 1

   * - pass
     - writes
     - reads, busier bank
     - bank cycles a tile
     - tile time
   * - predict
     - 16 to 16.5
     - 17 to 26
     - 33 to 42.5
     - 42.67
   * - update, smooth field
     - 24
     - about 24
     - about 48
     - 64 on average

The writes follow from the window stream carrying picture columns only. A row
of ``W`` tiles is ``ceil(4W / 3)`` words, so a bank takes
``12 x ceil(4W / 3) / W`` writes a tile, which is 16 when ``W mod 3 = 0``,
``16 + 8 / W`` when it is 1 and ``16 + 4 / W`` when it is 2. That is 16.5 at
16 tiles, 16.125 at 64 and 16 at 120 (a 4K chroma plane) and 240. With 26
reads the busier bank then needs 42.5 cycles a tile at 8 and 16 tiles and 42 at
120 and 240, against the 42.67 of the lanes. At 2, 4, 5, 7 and 10 tiles it
needs more (44, 44, 42.8, 43.1 and 42.8), so pictures that narrow miss the tile
time at the worst offsets. The ``offsets`` run measures every one of these
widths.

At 8 and 16 tiles the busier bank is busy 99.6% of the time, so every read
that waits for a write delays the lanes. When reads and writes contend, a
write therefore wins only one cycle in five in predict passes (two in update
passes), and the loader's lead of several groups absorbs the delay to its
writes. With two in five, the 16 and 64-wide passes lost two cycles each and
the 13 by 4 pass two. A pass of 32 tiles has 31 tile intervals, so whole cycles
keep even a schedule at the lane bound at 1323 cycles, or 42.68 a tile. The
``offsets`` run therefore also prints each pass's late cycles, its cycles past
``ceil(256 (tiles - 1) / 6)``.

The sequencer hands a window beat on only once both loaders have taken it, so
a loader that holds a beat back also holds the other window's loader. A loader
therefore takes a beat as soon as the write queues of the banks that the beat
writes have room, whatever the other queue holds. Two of the three beats of a
predict group row write one bank only, and a loader that waited for both
queues left the other window's banks without writes while its engine waited
for a group. That cost the margin above wherever the footprints jump between
three-word offsets from tile to tile, so the ``offsets`` run also has passes
that do.

Before this layout the window stream also carried 32-column margins and
rounded each row up to whole 48-column groups, which cost ``16 x 3 x
ceil((W + 4) / 3) / W`` writes a tile, 24 at 8 tiles. The ``offsets`` run then
measured 48.33 cycles a tile at 8 tiles wide.

At the worst offsets six lanes leave at most 0.67 cycles of margin, 0.17 at 8
and 16 tiles and 0.05 at 13. Eight lanes would give 32 cycles, which no
schedule reaches, because a predict tile needs at least 16 writes and 17 reads
on one bank. Seven would give 36.6 cycles, which the three-word offsets (up to
42) miss. This is why ``LANES`` is 6, the lowest count that the specification
allows and the only one that meets the tile time at every offset.

An update window stores 8 containers a word, so the 16 new columns of 24 rows
are 48 words, 24 on each bank, at every width. A run of 16 samples reads two
words when it starts on a word boundary and three otherwise, so a smooth field
reads about 24 words on the busier bank. Extra runs on divergent fields add reads, which the
average of 64 cycles absorbs. The testbench's ``fields`` run measures this.

The map macros see one read and one write for each row and side, about 32 of
each a tile, split over the two macros. The vector store takes 6 writes a tile
(three beats, two sides) and at most 30 candidate reads, well within the tile.

Throughput
~~~~~~~~~~

One tile position of a 5/3 frame pair (512 samples, one odd and one even) needs
four passes: forward predict, forward update, inverse update and inverse
predict. At 42.67 cycles for each predict tile and about 52 for each update
tile (an estimate that allows for extra runs and tile-row starts above the bank
bound of 48), that is 189 cycles, or 2.70 samples a cycle, which is 2.70
Gsample/s at 1.0 GHz. At the update limit of 64 it is still 2.40 Gsample/s.
4Kp120 4:2:0 needs 3840 x 2160 x 1.5 x 120 = 1.49 Gsample/s.

The next row's first groups are loaded while the current row's last tiles run,
so a tile row start costs at most a cycle or two. In the smooth passes of the
``offsets`` run the longest interval at a row start is 45 cycles against the
steady 42 and 43.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
   * - core
     - ``clk``
     - 1.000 ns
     - 10 ns
   * - configuration
     - ``cfg_clk``
     - 4.000 ns, asynchronous to ``clk``
     - 10 ns

The register port crosses into the core by a four-phase handshake, with
request and acknowledge each passed through a two-flop synchronizer
(``mctf_sync``) and address and data held by the requester.

Setup uncertainty is 30 ps and hold uncertainty 10 ps on both clocks. Timing
uses 5% early and late derates, and 10% on the SRAMs because their timing views
are typical only. Setup is checked at SS (0.63 V, 100 C), and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - mode
     - use
     - case analysis
   * - ``func``
     - normal operation
     - ``test_mode = 0``, ``scan_en = 0``
   * - ``shift``
     - scan shift at 100 MHz on both clocks
     - ``test_mode = 1``, ``scan_en = 1``

The scan chains are inserted after synthesis. The first synthesis gave about
20,500 flops in the core domain, so the block has 64 chains: 63 core chains of
at most 400 flops (up to 25,200 flops) and one chain for the register port's
domain. A chain stays within one clock
domain and does not end on a synchronizer's first stage.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer (``mctf_reset_sync``). The synchronizer's output resets
the domain's control flops synchronously, so all other flops can be
ordinary scan flops. Data flops have no reset. The outcome at the ports is given
in *Interface of the temporal prefilter* (section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``rst_n``
     - core
     - abandons the pass, clears the core's control flops and registers, and
       discards accepted beats. Stream readies and ``res_valid`` fall with
       ``rst_n`` itself. Register requests wait.
   * - ``cfg_rst_n``
     - configuration
     - clears the register port's handshake state, and ``reg_ack`` falls with
       ``cfg_rst_n`` itself. The core goes on with its pass.

Every ready, valid and acknowledge output comes from a flop and is ANDed with
its domain's raw reset and with a copy of the synchronizer's output
(``rst_port_n``), which falls at once through the synchronizer's
asynchronous clear and rises an edge after the domain's flops have taken
their reset. Without the raw reset a transfer could complete on the edge at
which the flops take the reset. Without the copy a pulse with no clock edge
inside it would release the flops' old values when it ended, while the domain
still waited for its synchronous reset.

The clock-gate wrapper (``mctf_clock_gate``) holds its gate open while its
domain is in reset. Gated flops reset synchronously, so a gate closed through
reset would leave them at their power-up values. This happens at power-up,
when the block is idle and the operand-path gates are closed, and in mid-run,
when a stalled stage has its enable low.

Floorplan and clocking
----------------------

Size
~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - macro area
     - 6,408 um2
     - 4 x 16.72 x 84 + 2 x 8.36 x 42 + 14.63 x 6, from the kit's LEF
   * - standard cells
     - 143,006 synthesized, 20,958 flops
     - run 24 (ABC mapping, LVT, slow corner)
   * - outline
     - 196.614 x 275.4 um (die, 54,147.5 um2), 192.294 x 271.08 um (core)
     - fixed at the limit of 54,150 um2, the outline that run 21 sized at 48%
   * - starting utilization
     - 49.17%
     - run 24, cells with scan flops plus macros over the core
   * - core height needed
     - 176 um
     - two 84 um macros stacked, with their halos

The statement of work estimates about 50,000 cells, and the plan expected
about 40,000 at six lanes. The first synthesis gave about three and a half
times that (run 01), and the window stream change of run 22 added about
8,000 more (the edge replication and the footprint clamp in the engines). The
table below, from run 37's final netlist (``make unit-sizes``), shows where
the cells are. The difference is in the buffering of the data flow rather than
in the arithmetic. The two operand engines hold more than half of all cells:
each has about 5,800 flops in its per-bank read and returned-word queues, its
descriptor queue and its row-pair queue (four entries of two 16-sample rows),
and each flop with a load enable also costs a mux. The mapper keeps the 15
candidates of each side in flops and sorts them, about 3,500 flops. The
lifting path proper is small, about 500 cells a lane, and the lifting side's
gearboxes and target and operand queues take the rest of ``u_lift``. The flow
adds about 27,000 cells of clock tree, port, hold and repair buffers (run 37),
of which 16,570 are hold buffers (10,804 in run 24, release 1.0, whose ECO
aimed hold at 6 ps rather than 14 ps).

.. Table written by scripts/unit_sizes.py (make unit-sizes) from run 37's 6_final.v and 6_final.def.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
     - share
     - SRAMs (um2)
   * - window loader A (u_loader_a)
     - 4,520
     - 702
     - 621.7
     - 2.9%
     - 
   * - window loader B (u_loader_b)
     - 4,561
     - 702
     - 622.4
     - 2.9%
     - 
   * - operand engine A (u_engine_a)
     - 38,815
     - 5,771
     - 5,393.6
     - 25.0%
     - 2 (2,809.0)
   * - operand engine B (u_engine_b)
     - 39,402
     - 5,773
     - 5,447.7
     - 25.3%
     - 2 (2,809.0)
   * - mapper (u_mapper)
     - 18,820
     - 3,472
     - 2,802.6
     - 13.0%
     - 3 (790.0)
   * - lifting side, outside the lanes (u_lift)
     - 14,982
     - 2,932
     - 2,241.4
     - 10.4%
     - 
   * - lifting lane 0 (u_lift.g_lane[0])
     - 476
     - 64
     - 67.5
     - 0.3%
     - 
   * - lifting lane 1 (u_lift.g_lane[1])
     - 451
     - 64
     - 64.7
     - 0.3%
     - 
   * - lifting lane 2 (u_lift.g_lane[2])
     - 472
     - 64
     - 67.1
     - 0.3%
     - 
   * - lifting lane 3 (u_lift.g_lane[3])
     - 520
     - 64
     - 72.8
     - 0.3%
     - 
   * - lifting lane 4 (u_lift.g_lane[4])
     - 463
     - 64
     - 64.8
     - 0.3%
     - 
   * - lifting lane 5 (u_lift.g_lane[5])
     - 518
     - 64
     - 70.8
     - 0.3%
     - 
   * - sequencer (u_sequencer)
     - 4,304
     - 1,010
     - 684.1
     - 3.2%
     - 
   * - register file (u_regfile)
     - 52
     - 23
     - 10.1
     - 0.0%
     - 
   * - register bridge (u_bridge)
     - 461
     - 108
     - 71.6
     - 0.3%
     - 
   * - pass contexts (u_context_*)
     - 1,010
     - 71
     - 124.8
     - 0.6%
     - 
   * - clock gates and their copies (u_gate_*)
     - 200
     - 0
     - 52.5
     - 0.2%
     - 
   * - reset synchronizers (u_core_reset, u_cfg_reset)
     - 25
     - 6
     - 3.4
     - 0.0%
     - 
   * - logic between units
     - 105
     - 0
     - 9.4
     - 0.0%
     - 
   * - clock tree, balance and SRAM clock buffers
     - 4,119
     - 0
     - 1,131.0
     - 5.2%
     - 
   * - port buffers
     - 777
     - 0
     - 56.6
     - 0.3%
     - 
   * - hold buffers
     - 16,570
     - 0
     - 1,208.0
     - 5.6%
     - 
   * - timing and slew repair cells
     - 5,198
     - 0
     - 672.6
     - 3.1%
     - 
   * - tie-cell copies
     - 9
     - 0
     - 0.4
     - 0.0%
     - 
   * - total
     - 156,830
     - 20,954
     - 21,561.5
     - 100.0%
     - 7 (6,407.9)

The table leaves out the physical-only cells: 99,714 decap cells
(19,568.3 um2), 94,603 fill cells (1,961.2 um2) and 6,772 tap cells
(197.5 um2). Synthesis cells carry no unit in their names, so the script
gives each the unit that most of its inputs come from (106,240 cells), or the
one it feeds when its inputs are tied between units (2,645); 105 lie between
units. This is a heuristic, not the RTL hierarchy.

Placement
~~~~~~~~~

Data flows from west to east. Window A's two banks form a pair in the
north-west and window B's pair sits in the south-west. In each pair the even
bank is placed at the west edge mirrored (MY) and the odd bank further east
unmirrored (R0), so that both pin edges face a shared channel of 20 to 25 um.
The channel holds that window's write queue, read registers and rotator, and
the hold buffers on the SRAM inputs (about five on each input at each corner,
about 1,400 in each channel). The target stream enters the west edge between
the pairs and runs east to the lanes.

The interpolator lanes of A and B sit east of their pairs, the threshold and
lifting lanes east of centre, and the result register at the east edge. The
vector store, both map macros and the mapper sit under the north edge beside
the vector pins, and the register bridge and sequencer in the north-east.
Macros are placed by script on the manufacturing grid with a halo, and are not
rotated by 90 degrees.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - window stream, target stream
     - 644
   * - east
     - result stream
     - 130
   * - north
     - vector stream, register port (with ``cfg_clk`` and ``cfg_rst_n``)
     - 143
   * - south
     - ``clk``, ``rst_n``, test
     - 132

The west edge is the busiest. Its 644 pins need about 62 um of edge at one pin
every 0.096 um (every second M4 track), against about 271 um available.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. Every third M7 track over the whole outline belongs
to the top level's pipe-to-pipe buses. The floorplan script blocks those tracks
for routing and for the grid, and the abstract LEF leaves them open. M7 has a
0.064 um pitch, so two free tracks lie between reserved ones, and only a
minimum-width (0.032 um) wire fits there because a wider M7 wire needs 0.072 um
of spacing. M7 therefore carries no straps.

The grid has M1 and M2 rails along the cell rows and M5 and M6 straps. The M6
straps lie directly under the top's M8 straps, at the pitch that the flow sets
for them, and short M7 stubs on free tracks join each M6 strap to the M8 strap
above. The stubs are the block's supply pins and the feed points for IR
analysis. The integration notes give the pitch and what the top must do with
it.

Static IR drop is limited to 3% of the supply on each rail, and the grid is
designed for 2%, because the top's own drop adds to the block's. Macro power
for the analysis is taken as 6 mW for each 256x128, 2 mW for each 256x32 and
1 mW for the 64x28, all estimates. If the top's M8 straps could fall anywhere,
one 2.7 um from the nearest M6 strap would need a 2.7 um link of minimum-width
M7 (about 12.5 ohm/um) and drop about 5 mV (0.7%) in M7 alone. This is why the
M6 straps sit directly under the M8 straps and the stubs are short.

Clock tree
~~~~~~~~~~

Each clock has one tree from its port. A unit's clock gate drives thousands
of registers spread over its region, so the flow cuts each gate into copies
before the tree is built, one for each cluster of at most 128 of its
registers, placed at the cluster's centre. The five gates become 200 copies,
all with the unit's enable, so the function is that of the RTL. The tree
builder then sees small gated subtrees of like depth. After the tree is built,
the flow measures the mean clock arrival at each copy's registers and puts
buffers ahead of the early copies' clock pins, so that the copies arrive
within about one buffer delay of the latest. The registers under one copy lie
within a few ps of each other.

The SRAM clock pins are sinks of the same register tree. They are held off
the tree while it is built, because the builder would otherwise give them a
macro tree of their own, and are then joined to the leaf net nearest each pin
under the gate copy nearest the SRAM. No separate macro tree is built. Flops
and clock buffers are LVT.

Scan chains cross from one gate copy to the next, so the skew between copies
becomes hold to repair on the chain steps. The balance keeps that to a few
hundred buffers. The mean clock arrival moves with the balance, and the port
budgets follow it because the constraints are read again once the tree is
built.

Power
-----

Flops are gated by pipeline stage and by operand path, through
``mctf_clock_gate`` on ``ICGx1_ASAP7_75t_R``, and at least 90% of flops sit
behind a gate. The groups follow the units of the pipeline, so a stage or an
operand path with no work in a pass does not clock. The enables are registered
a cycle ahead, so each gate's enable check has a full cycle.

.. list-table::
   :header-rows: 1

   * - gate group
     - clock runs
   * - loader and engine A, lifting side
     - during a pass
   * - loader and engine B
     - during a 5/3 pass
   * - mapper
     - during an update pass
   * - sequencer, register file, bridge, synchronizers
     - always (not gated)

In Haar passes operand engine B, window B's loader and B's threshold lanes are
gated off and their outputs held, and the lifting lanes take ``b`` as 0 rather
than relying on a frozen B register. The idle path then neither clocks nor
toggles. With no pass running all gated groups are stopped, so idle power is
mostly the clock tree above the gates and the ungated control.

The limits are standard-cell power at idle of at most 15% of full load, and in
Haar passes at most 75% of full load, where full load is sustained 5/3 traffic.
Power is measured at TT on the routed design with extracted parasitics, with
activity from the testbench's ``workload``, ``idle`` and ``haar`` runs. Cells
are LVT first, and SLVT is used only for timing repair, on at most 25% of
cells.

Verification
------------

The Python reference model (``model/mctf.py``) is written from this
specification and the interface document, bit for bit, and it generates the
testbench cases in ``tests/cases``. It checks the forward range above, the
zero-threshold round trip on each case's frames, and each case's own streams
against its expected results.

The self-checking testbench (``mctf_tb``) is written from this specification
and the interface document, not from the RTL. It drives the four streams and
the register port, compares each result beat with the case, checks the
handshake and reset rules at the ports, and ends each run with ``BENCH PASS``
or ``BENCH FAIL``. Every run prints ``FIGURE cycles``. In every predict pass
it also checks that no tile's first target beat is taken before the window
group that the tile's footprint needs at the least has been taken: tile ``k``
of tile row ``j`` reaches at least column ``c(16k - 17)``, so it needs group
``floor(c(16k - 17) / 48)`` of row ``j`` or a higher one (section Circular
addressing), and a target beat is accepted only once its operands are ready.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - run
     - what it exercises
     - figures
   * - ``workload``
     - sustained 5/3 traffic on 64 by 2 tiles (forward predict of frames 1 and
       3, forward update of 2, inverse update of 2, inverse predict of 1), the
       zero-threshold round trip, and the activity for full-load power
     - ``predict_tile_cycles``, ``update_tile_cycles``, ``latency_cycles``
   * - ``haar``
     - a Haar group on 16 by 2 tiles, the activity for Haar power
     - ``latency_cycles``
   * - ``idle``
     - clocks running with no pass, the activity for idle power
     -
   * - ``threshold``
     - Haar and 5/3 groups with nonzero thresholds and the threshold bit set in
       every pass, which forward passes must ignore
     -
   * - ``fields``
     - 5/3 update passes on a zoom field, a divergent field and a fast field
       (side A 28 to 32 pels right, side B left)
     - ``fields_update_tile_cycles``, ``fields_longest_tile_cycles``
   * - ``stalls``
     - random gaps on all input streams and ``res_ready`` low 40% of the time,
       and the window stream held back for 2000 cycles before the first beat
       of each tile row after the first, so that the block finishes the row
       above and must wait for the next row's groups (the run fails if a gap
       ends before the block has taken the target beats of every tile of the
       row above but its last)
     -
   * - ``gaps``
     - target gaps of up to 20 cycles, window gaps, a 5/3 and a Haar predict,
       then a 5/3 predict whose last window group is sent after its last result
     - ``latency_cycles``
   * - ``core_reset``
     - ``rst_n`` at a random point of a cycle with the lanes stalled and every
       valid high, a register read waiting through the reset, then a new pass,
       then four ``rst_n`` pulses of 0.1 to 0.8 ns between two ``clk`` edges
       with every valid high, each where a different ready or ``res_valid`` is
       high, followed by a register access and offered beats, then a new pass
     -
   * - ``cfg_reset``
     - ``cfg_rst_n`` during a read and during a write's acknowledge while a
       pass runs, and an access right after each, then four ``cfg_rst_n``
       pulses of 0.1 to 2 ns that start 50 ps after the edge at which
       ``reg_ack`` rose, each followed at once by a write that is read back
     -
   * - ``registers``
     - reset values, decoding, read-only and unmapped addresses, a start while
       busy, descriptor and geometry writes in mid-pass, zero geometry, the
       ``REVISION`` value, writes to it that change nothing, and the first
       unmapped address above it (0x1C)
     -
   * - ``offsets``
     - every footprint row of every tile at a three-word offset, on 8 by 2
       tiles and then on pictures 16, 64, 120, 240, 2, 4, 5, 7 and 10 tiles
       wide (2 high) and 13 by 4, with footprints that move smoothly along a
       pan, then jump passes whose footprints move between three-word offsets
       from tile to tile: 13 by 4 with each tile's highest and lowest such
       ``ix`` on the two sides, and 64, 120, 240, 2, 4, 5, 7 and 10 tiles wide
       with the offsets drawn for each tile
     - ``offsets_predict_tile_cycles`` and ``offsets_late_cycles`` (8 wide),
       ``offsets_W_predict_tile_cycles`` and ``offsets_W_late_cycles`` for each
       other width ``W``, ``offsets_jump_W_predict_tile_cycles`` and
       ``offsets_jump_W_late_cycles`` for the jump passes
   * - ``edges``
     - every stream's first beat offered before each start, a 5/3 predict on a
       picture 1 tile wide and 2 tall as the first pass after reset, then
       3 by 3 tiles with every edge block's vectors pointing out of the
       picture, decoy beats for blocks outside the frame, ignored bits filled,
       a 5/3 predict and update on a picture 1 tile wide and 18 tall, and 5/3
       predicts on 4, 5 and 6 by 3 tiles whose last column is far brighter
       than the rest, with the last two tiles' footprints reaching past it,
       and a 5/3 predict on 1 by 3 tiles after the 6-wide pass
     -

The limits are ``predict_tile_cycles`` at most 42.67, ``update_tile_cycles`` at
most 64, and ``latency_cycles`` at most 14 in every run that prints it. The
same limits hold for ``fields_update_tile_cycles`` and for the ``offsets``
tile figures at 8, 64, 120 and 240 tiles wide and 13 by 4, smooth and jump
alike, and their late cycles and the 16-wide pass's are at most 0. The
narrower widths are printed without a limit, since the bank budget shows
which of them can meet it. The testbench fails ``workload``, ``haar``, ``fields`` and ``gaps`` when
one of their figures exceeds its limit. The ``offsets`` figures are held to
their limit by goals of the sign-off configuration instead, so that a miss is
reported without stopping the mutant and coverage runs, which need every run
to pass. Latency is measured
only in runs that hold ``res_ready`` high.

The sign-off command judges the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing, layout, the power grid
and IR drop. The project's own scripts cover the rest: a scan shift simulation
through every chain, a four-state Icarus run in which no control output is
unknown after reset (on a generic gate netlist that Yosys makes from the RTL,
because Icarus does not take the RTL's variable indices into packed arrays), the idle and Haar power ratios, the SLVT and gated-flop
shares, and the floorplan checks (utilization, outline ratio, core height, pin
sides, macro orientation, keep-outs, the M7 reservation and chain lengths).
Measured figures are given in the README with the commit and run that gave
them, and in the run records.
