Interface of the temporal prefilter
===================================

The block has two clock domains. The core runs on ``clk`` and carries the
four streams. The register port runs on ``cfg_clk``, which is asynchronous to
``clk``. Every stream is a valid/ready interface: a beat is transferred on a
rising edge of ``clk`` where both valid and ready are high. A sender must hold
valid and data until the transfer. The block's ready outputs may rise and fall
at any cycle, and a sender must not wait for ready before raising valid.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``win_valid``
     - in
     - 1
     - window beat valid
   * - ``win_data``
     - in
     - 512
     - window beat, see Window stream
   * - ``win_ready``
     - out
     - 1
     - window beat accepted
   * - ``tgt_valid``
     - in
     - 1
     - target beat valid
   * - ``tgt_data``
     - in
     - 128
     - eight target samples
   * - ``tgt_ready``
     - out
     - 1
     - target beat accepted
   * - ``vec_valid``
     - in
     - 1
     - vector beat valid
   * - ``vec_data``
     - in
     - 64
     - vector beat, see Vector stream
   * - ``vec_ready``
     - out
     - 1
     - vector beat accepted
   * - ``res_valid``
     - out
     - 1
     - result beat valid
   * - ``res_data``
     - out
     - 128
     - eight result samples
   * - ``res_ready``
     - in
     - 1
     - result beat taken by the coding pipe
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 4.000 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 64
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - scan chain outputs

``win_ready``, ``tgt_ready``, ``vec_ready`` and ``res_valid`` come from flops
and are ANDed with ``rst_n`` and with the core's synchronized reset.
``reg_ack`` comes from a flop and is ANDed with ``cfg_rst_n`` and with the
register port's synchronized reset. Each output is therefore 0 from the fall
of its domain's reset until the synchronizer has released the domain, even
for a reset pulse that holds no clock edge, and no transfer can complete on
an edge at which the domain is in reset.

Sample formats
--------------

Every stream sample sits in a 16-bit container, least significant bit first.
Sample ``m`` of a 128-bit beat is ``data[16m+15:16m]``.

.. list-table::
   :header-rows: 1

   * - kind
     - range
     - container
   * - picture sample
     - 0 to 1023
     - zero-extended; the block ignores bits 15 to 10 on input
   * - band value
     - -2048 to 2047
     - sign-extended; the block reads bits 11 to 0 on input

Results use the same containers. Forward passes produce band values and
inverse passes produce picture samples.

Passes
------

Software programs the descriptor and the frame geometry, then writes the
start bit. The block then runs one pass over a frame of ``width`` by
``height`` tiles of 16 by 16 samples. Tiles are taken in raster order, and the
samples of a tile in raster order (sample ``i`` is row ``i / 16``, column
``i % 16``). Each pass computes, for each target sample ``t``::

   y = clip(t + s * ((a + b + h) >>> k))

with ``h = 2^(k-1)`` for ``k > 0`` and 0 for ``k = 0``.

.. list-table::
   :header-rows: 1

   * - pass
     - s
     - k
     - target
     - operand A
     - operand B
     - result
   * - Haar predict, forward
     - -1
     - 0
     - odd frame 2t+1
     - even frame 2t
     - 0
     - band value
   * - Haar update, forward
     - +1
     - 1
     - even frame 2t
     - high band of 2t+1
     - 0
     - band value
   * - 5/3 predict, forward
     - -1
     - 1
     - odd frame 2t+1
     - even frame 2t
     - even frame 2t+2
     - band value
   * - 5/3 update, forward
     - +1
     - 2
     - even frame 2t
     - high band of 2t-1
     - high band of 2t+1
     - band value
   * - each inverse pass
     - opposite sign
     - same
     - the band that the forward pass produced
     - same
     - same
     - picture sample

A forward result is clipped to -2048 to 2047 and an inverse result to 0 to
1023. The hardware does not know frame numbers: the frame-store DMA sends
operand A's data in window A and operand B's data in window B, as the table
gives. In Haar passes operand B is taken as 0, and the window B half of each
window beat and the operand B fields of each vector beat are ignored.

Predict operands are interpolated from the window at quarter-pel positions.
For a tile with vector ``(vx, vy)`` in quarter pels, let ``ix = vx >>> 2``,
``fx = vx & 3``, ``iy = vy >>> 2`` and ``fy = vy & 3``. The operand at tile
position ``(x, y)`` is::

   p00 = W(y + iy,     x + ix)     p01 = W(y + iy,     x + ix + 1)
   p10 = W(y + iy + 1, x + ix)     p11 = W(y + iy + 1, x + ix + 1)
   a = ((4-fx)(4-fy) p00 + fx (4-fy) p01 + (4-fx) fy p10 + fx fy p11 + 8) >> 4

where ``W(row, column)`` is the window sample relative to the tile's top-left
sample. A column left of the picture takes the sample of picture column 0 in
the same row, and a column right of it the sample of the last column. Rows
above and below the picture are the DMA's padded rows (see Window stream).

Update operands are gathered at integer positions. Each odd block ``c`` in the
neighbourhood of the tile (block columns -2 to +2 and block rows -1 to +1
relative to the tile) has a rounded vector ``ux = (vx + 2) >>> 2`` and
``uy = (vy + 2) >>> 2``. Block ``c`` covers tile position ``p`` when
``p - (ux, uy)`` lies inside block ``c``. The operand at ``p`` is the band
value at ``q = p - (ux, uy)`` of the covering block with the largest ``uy``,
and among those the largest ``ux``, which is the covering block whose ``q``
has the lowest raster index. A position that no block covers gets 0. A block
is never a candidate when its vector's valid bit is 0 or when it lies outside
the frame (block column below 0 or at or above ``width``, block row below 0 or
at or above ``height``).

Soft thresholding is ``sign(v) * max(|v| - T, 0)``. It is applied only in
inverse passes and only when the descriptor enables it. An inverse predict
pass thresholds its target with the tile's ``T``. An inverse update pass
thresholds each gathered operand with the ``T`` of the block that it came
from.

Window stream
-------------

A window beat carries 16 consecutive columns of one window row for both
operands. ``win_data[16m+15:16m]`` is window A's column ``c0 + m`` and
``win_data[256+16m+15:256+16m]`` is window B's. Predict passes read the low
10 bits of each container and update passes the low 12.

For tile row ``j`` the DMA sends window rows ``16j - 4`` to ``16j + 19`` (24
rows) over the picture's columns 0 to ``16 width - 1``, in column groups of
``G`` columns: ``G = 48`` in predict passes and ``G = 16`` in update passes. A
tile row has ``NG`` groups:

.. list-table::
   :header-rows: 1

   * - pass
     - G
     - NG
     - beats a group
   * - predict
     - 48
     - ceil(width / 3)
     - 72, and 24, 48 or 72 in the row's last group for ``width mod 3`` of 1, 2
       and 0
   * - update
     - 16
     - width
     - 24

Group ``n`` covers columns ``G n`` to ``G n + G - 1``, and the last predict
group of a row stops at column ``16 width - 1``. Within a group the rows go
from top to bottom, and within a row the beats go from left to right (up to
three beats a row in predict passes, one in update passes). Tile row ``j + 1``
follows tile row ``j`` without a gap, so a pass carries ``24 width height``
window beats. Rows above and below the picture must be padded by repeating the
nearest picture row, for frames and high bands alike, which is the padding the
block applies to columns.

For ``width = 64`` a predict tile row has 22 groups (the last of one beat a
row) and an update tile row 64 groups, 1536 beats each.

Target and result streams
-------------------------

Each tile takes 32 target beats and gives 32 result beats. Beat ``n`` of a
tile holds samples ``8n`` to ``8n + 7``, which are the left or right half of
tile row ``n / 2``. Tiles follow in raster order with no gap between them.

Vector stream
-------------

A vector is 14 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13
     - valid; 0 marks the block as unconnected in update passes
   * - 12:5
     - ``vx``, signed, quarter pels, -32 to +31.75 pels
   * - 4:0
     - ``vy``, signed, quarter pels, -4 to +3.75 pels

Predict passes take one vector beat a tile, in tile order. Update passes take
``3 * (width + 4)`` beats a tile row: for each block column ``-2`` to
``width + 1`` in turn, the blocks of rows ``j - 1``, ``j`` and ``j + 1``. Beats
for blocks outside the frame are sent, and their content is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - predict pass
     - update pass
   * - 13:0
     - the tile's vector toward operand A
     - block's vector toward the target frame, side A
   * - 27:14
     - the tile's vector toward operand B
     - the same block position's vector, side B
   * - 38:28
     - the tile's threshold ``T``
     - side A block's threshold
   * - 49:39
     - zero
     - side B block's threshold
   * - 63:50
     - zero
     - zero

The valid bit is ignored in predict passes.

Registers
---------

A register access is a four-phase handshake on ``cfg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then drops ``reg_req``, and must wait for ``reg_ack`` to
fall before its next request. A write takes effect in the core before
``reg_ack`` rises. Addresses are byte addresses of 32-bit registers. A write
to a read-only or unmapped address has no effect, and a read of an unmapped
address returns 0. Both set ``ERROR.unmapped`` only for unmapped addresses.
An address that is not a multiple of 4 is unmapped. Bits outside the fields
are ignored on write and read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x4D435446
     - block identifier
   * - 0x04
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``start``: writing 1 starts a pass; reads as 0
   * - 0x08
     - ``DESCRIPTOR``
     - RW
     - 0
     - bit 0 ``update`` (0 predict), bit 1 ``inverse``, bit 2 ``five_three``
       (0 Haar), bit 3 ``threshold``
   * - 0x0C
     - ``GEOMETRY``
     - RW
     - 0
     - bits 7:0 ``width`` in tiles, bits 23:16 ``height`` in tiles
   * - 0x10
     - ``STATUS``
     - R
     - 0
     - bit 0 ``busy``, bits 31:16 ``tiles_done`` of the current or last pass
   * - 0x14
     - ``ERROR``
     - R, write 1 to clear
     - 0
     - bit 0 ``start_busy``, bit 1 ``bad_geometry``, bit 2 ``unmapped``
   * - 0x18
     - ``REVISION``
     - R
     - 0x21
     - bits 3:0 ``format``, the window-stream format (1: picture columns
       only); bits 7:4 ``layout``, the layout revision (2)

``REVISION`` exists from release 1.2. A read of it returns the value above
(0x11 in release 1.2, whose ``layout`` field reads 1) and a write changes
nothing; neither sets ``ERROR.unmapped``. Releases 1.0
and 1.1 treat 0x18 as unmapped, so software that reads a ``format`` of 0
there knows that it talks to one of them, and both carry the same window
stream of picture columns (format 1). Addresses from 0x1C up are unmapped
in every release. The ``layout`` field comes from tie cells, one pair for
each bit, so that a metal-only change can give a new layout its own value.

A start is taken only while ``busy`` is 0. It captures ``DESCRIPTOR`` and
``GEOMETRY`` together, sets ``busy`` and clears ``tiles_done``. Later writes to
those registers affect only the next pass. A start written while ``busy`` is
1 is ignored and sets ``ERROR.start_busy``. Software must see ``busy`` at 0
before it writes the next start. A start with a width or height of 0 is
ignored and sets ``ERROR.bad_geometry``. ``tiles_done`` counts tiles whose
last result beat has been transferred. ``busy`` falls once the pass's last
result beat has been transferred and its last window and vector beats have
been accepted, at most 4 ``clk`` cycles after the last of these transfers.

Operation
---------

While no pass runs, ``win_ready``, ``tgt_ready`` and ``vec_ready`` are 0 and
``res_valid`` is 0. Once a pass has started, each stream accepts exactly the
beats of that pass, in the orders above, and then no more until the next
start. The last results of a pass need every vector beat of the pass, those
of blocks outside the frame included. Window and vector beats may run ahead of
the targets as far as the block's buffers allow. A target beat is accepted
only when the operands of every lane group that holds one of its samples are
ready, so its result follows within the latency below. The DMA must send
window and vector beats without waiting for target or result transfers, since
a tile's last target beat can wait for the next tile's vector and window
beats.

Latency is counted from the edge at which a target beat is transferred to the
first edge at which ``res_valid`` is high with the result beat that holds its
last sample, with ``res_ready`` high throughout. It is at most 14 cycles,
whatever the gaps in the target, window and vector streams. Samples that are
waiting for the rest of their lane group are issued on their own after two
cycles without a new target beat.

Throughput targets
~~~~~~~~~~~~~~~~~~

With every stream valid and ``res_ready`` high, a predict pass produces a tile
every ``256 / 6 = 42.67`` cycles after its first tile, tile row starts
included, and an update pass averages at most 64 cycles a tile over the whole
pass on the testbench's motion fields, on pictures 8 or more tiles wide. At the worst footprint offsets (every
row three words) the window banks leave room for this only on pictures 1, 3,
6, 8, 9 and 11 or more tiles wide. The block is measured there at 8, 16, 64,
120 and 240 tiles wide and by 13 by 4 tiles, with footprints that move
smoothly and footprints that jump between offsets from tile to tile
(*Specification of the temporal prefilter*, section Bank budget).

Back-pressure
~~~~~~~~~~~~~

``res_ready`` may fall at any cycle. The lifting lanes then stop with their
results held, ``tgt_ready`` falls once the buffers fill, and the window and
vector streams go on until their buffers are full. No beat is lost or
reordered at a tile, tile row or pass boundary. A gap in any input stream
only delays the results.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer. Both resets may be asserted at any time, in any order.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - The current pass is abandoned. Stream readies and ``res_valid`` are 0
       from the edge at which ``rst_n`` falls. Every core register returns to
       its reset value, and beats already accepted are discarded. A register
       request waits, without an acknowledge, until the core reset has ended.
   * - ``rst_n`` released
     - The core is idle three ``clk`` edges later. A register request that
       waited is then served. Streams accept nothing until the next start.
   * - ``cfg_rst_n`` low
     - ``reg_ack`` is 0 at once, and the register port's handshake state is
       cleared. The core goes on with its current pass. A write that the core
       had already performed stands.
   * - ``cfg_rst_n`` released
     - The register port is idle three ``cfg_clk`` edges later and takes the
       next request. A reset of the register port needs ``clk`` to run at
       least as fast as ``cfg_clk``, as it does at the rated frequencies;
       otherwise the next access after it can be acknowledged without being
       performed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start written while a pass runs
     - ignored; ``ERROR.start_busy`` is set
   * - ``DESCRIPTOR`` or ``GEOMETRY`` written while a pass runs
     - stored; the running pass keeps the values captured at its start
   * - register read and a status change in the same cycle
     - the read returns the value before the change
   * - ``ERROR`` cleared in the cycle in which an error is set
     - the error stays set
   * - a beat offered while no pass runs, or beyond a pass's count
     - not accepted
   * - ``rst_n`` falls at an edge with valid and ready high
     - no transfer; ready is already 0 at that edge
   * - ``cfg_rst_n`` falls while ``reg_req`` is high
     - no acknowledge; the requester must repeat the access after the reset
   * - register access when ``rst_n`` falls
     - performed before the reset, whose reset values then replace what it
       wrote, or held and performed after it; which of the two is free
