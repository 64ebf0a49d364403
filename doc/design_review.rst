Design review
=============

The architecture was reviewed as a plan, before any design work started, by
working concrete cases through it and recomputing its budgets against the
block's targets. Only faults that could be shown with a failing case were
kept, and the plan was revised for each of them before the RTL was begun. The
findings are R1 to R9 and the two minor items m1 and m2. F1 to F4 come from a
second review of the plan, which worked further cases through it in the same
way. A later change to the architecture gets the same review, and L1 to L3 are
the faults that the first bench runs and layouts showed in the design. R10 is
a fault of the bank budget that the ``offsets`` run showed. The change that
answers it, a window stream of picture columns only with the columns outside
the picture repeated in the engines, was reviewed on paper from the
requirements, the specification and the proposed change alone before it was
built, and C1 to C7 are that review's findings.

Run names refer to the testbench runs in *Specification of the temporal
prefilter* (section Verification).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - Haar, zero motion, even 110, odd 100, threshold 20. Thresholding in the
       analysis gives 110 and 110, so the update and inverse update cancel and
       no even frame is filtered.
     - high
     - Forward passes never threshold. Inverse predict thresholds its target
       with the tile's threshold, and inverse update each gathered operand with
       its source block's threshold.
     - ``threshold`` against the model, and the zero-threshold round trip in
       ``workload``
   * - R2
     - Neighbouring odd blocks at (3, 0) and (4, 0) leave a column unconnected
       in every row. At one run a map word, 64 runs a tile use up the 64-cycle
       update budget.
     - high
     - One map word for each row and side with up to four runs (start column
       and 4-bit candidate index, 15 unconnected), a further word only for
       more runs, and the 15 candidates of each side in flops.
     - ``fields`` (zoom and divergent fields), with
       ``fields_update_tile_cycles`` at most 64 and
       ``fields_longest_tile_cycles``
   * - R3
     - The first tile of each tile row needs a window fill of at least 120
       beats, about 150 cycles more, which a steady-state tile figure hides. On
       a picture 16 tiles wide that is about 9 cycles a tile.
     - medium
     - ``predict_tile_cycles`` counts from the end of each pass's first tile
       with tile-row starts included, ``update_tile_cycles`` covers whole
       passes, and the next row's fill is loaded while the current row ends.
     - ``workload`` on 64 by 2 tiles, ``predict_tile_cycles`` and
       ``update_tile_cycles``
   * - R4
     - At power-up the operand-path gates are closed, so a synchronous reset
       never reaches the flops behind them. A stage stalled by ``res_ready``
       keeps its beats through a reset pulse.
     - high
     - The clock-gate wrapper opens every gate while its domain is in reset.
       The lifting lanes take ``b`` as 0 in Haar passes instead of relying on a
       frozen B register.
     - ``core_reset`` (reset with the lanes stalled, then a new pass), and
       sign-off's gate-level runs from random starts
   * - R5
     - ``rst_n`` falls 0.2 ns after an edge with ``tgt_valid`` and
       ``tgt_ready`` high. The sender counts a transfer on the next edge while
       the block's flops take reset, and the beat is lost. ``reg_ack`` can stay
       high in the same way.
     - medium
     - Every ready, valid and acknowledge output is ANDed with its domain's
       raw reset.
     - ``core_reset`` and ``cfg_reset`` (reset in mid-cycle with valids high,
       then an access right after the reset)
   * - R6
     - Chroma geometry (120 by 68 tiles) written while a luma pass (240 by 135)
       runs. The column counter misses its end, and the beat order leaves the
       DMA's.
     - medium
     - Descriptor and geometry are captured together when a pass starts.
     - ``registers`` (geometry and descriptor written in mid-pass)
   * - R7
     - With 8 samples a word and 8 lanes, a predict tile needs 24 writes and up
       to 26 reads on the busier single-port bank, 50 cycles against 32.
     - high
     - Predict windows store 12 samples a word (16 writes and 17 to 26 reads,
       33 to 42 cycles a tile), and ``LANES`` is 6, so the tile time is 42.67
       cycles.
     - ``workload``'s ``predict_tile_cycles``, and ``offsets`` with every
       footprint row at a three-word offset (see R10)
   * - R8
     - Between reserved M7 tracks only a 0.032 um wire fits. An M8 strap
       2.7 um from the nearest M6 strap drops about 5 mV (0.7%) in M7 alone,
       on top of the top level's own drop.
     - medium
     - No M7 straps. M6 straps lie under the top's M8 straps, short M7 stubs
       join them and are the supply pins. The limit stays 3% and the design
       aims at 2%.
     - sign-off's ir check with the stubs as feed points, and the CI
       floorplan check that no block shape uses a reserved M7 track
   * - R9
     - The fallback of side-by-side window pairs below 190 um takes about
       115 um of a 136 um width and leaves 20 um for all the lanes, at the
       height the outline reaches once scan flops are counted.
     - medium
     - Fallback dropped. The stacked pairs need a core at least 176 um tall,
       and the outline is sized at 48% on the netlist after scan insertion.
     - CI floorplan check (utilization, outline ratio, core height, macro
       orientation)
   * - R10
     - A predict pass 8 tiles wide with every footprint row at a three-word
       offset. The loader writes the DMA-padded margins and rounds each row
       up to whole 48-column groups, so a bank takes 24 writes a tile beside
       26 reads, and the ``offsets`` run measured 48.33 cycles a tile. A 4K
       chroma plane (120 tiles) would need 42.8.
     - high
     - The window stream carries picture columns only, and rows end at word
       granularity (a last group of 1, 2 or 3 beats a row). The engines clamp
       footprint columns to the picture and repeat the edge sample. A bank
       takes 16 to 16.5 writes a tile at 8 tiles and wider.
     - ``offsets`` at 8, 16, 64, 120 and 240 tiles wide: 42.67 cycles a tile
       (42.68 at 16, the lane bound in whole cycles) and no late cycle
   * - C1
     - The writes are ``16 + 8 / W`` or ``16 + 4 / W`` a tile when ``W mod 3``
       is 1 or 2, so with 26 reads pictures 2, 4, 5, 7 and 10 tiles wide
       still need 42.8 to 44 cycles a tile.
     - medium
     - None in the design. The interface's throughput target names the
       widths at which the banks leave room for it.
     - ``offsets`` passes at 2, 4, 5, 7 and 10 tiles wide (43.33, 42.71,
       42.67, 42.69 and 42.68, printed without a limit)
   * - C2
     - Footprint offsets become ``(16k + ix) mod 12``, so the old ``offsets``
       vectors fall on two-word offsets and the run would pass without the
       worst case. Edge tiles whose footprints leave the picture read fewer
       words.
     - medium
     - The ``offsets`` vectors are chosen for the new offsets, inside the
       picture where the tile allows it, with ``fx`` and ``fy`` nonzero.
     - ``offsets``, whose case counts 26 reads on the busier bank on every
       tile side
   * - C3
     - At 8 tiles wide the budget leaves 0.17 cycles a tile, 1.33 a tile row,
       for every row start and the pass start.
     - medium
     - The pass's first tile waits for the second group, since tiles 2 to 4
       need it and the stream delivers it 72 beats after the first. Row starts
       need no wait, because the next row's groups load early. A write wins
       one contested bank cycle in five in predict passes.
     - ``offsets`` at 8 by 2 and 13 by 4 (42.67 each, no late cycle)
   * - C4
     - The window stream's column range, group count and beat count change,
       and a DMA built to the old stream is not detected. It would be read 32
       columns off, with no error set.
     - medium
     - Interface sections Window stream, Passes and Operation changed
       together with the model and every case. The DMA and the block must
       change together. Up to release 1.1 the block has no format bit;
       release 1.2 adds ``REVISION``, whose ``format`` field reads 1 for this
       stream, while earlier releases read 0 at its address.
     - every bench run, and the testbench's check of each pass's beat count
       (``24 width height``) against the interface
   * - C5
     - Columns outside the picture are repeated by the block, but rows are
       padded by the DMA. Corner samples equal a two-dimensional edge
       repetition only if the DMA repeats rows too.
     - medium
     - The interface requires rows outside the picture to be padded by
       repeating the nearest picture row.
     - every case pads rows that way. No run pads rows any other way.
   * - C6
     - Only the right-edge clamp keeps fetches off word places that a short
       last group never writes, which hold older groups' words, and off the
       zero fill.
     - low
     - The fetch covers the clamped columns only, and the rotator repeats
       column ``16 width - 1``.
     - ``edges`` passes at 4, 5 and 6 by 3 tiles with a last column of 1023
       and the rest at most 500, the last two tiles at ``ix`` 0 to 31 and
       ``fx`` 0, 1 and 3, after passes of other widths
   * - C7
     - The loader's count of beats in a short group is control state. A
       reset in mid-pass leaves stale words in unwritten places.
     - low
     - The count is reset with the loader, and a new pass writes its first
       group before any read.
     - ``core_reset`` (4 tiles wide, so its rows end in a short group). A
       reset exactly at a short group's first beat is not aimed at.
   * - m1
     - A rounded ``ux`` of +32 in 6 bits wraps to -32 and connects the wrong
       block.
     - minor
     - ``ux`` is 7 bits (-32 to +32) and ``uy`` 4 bits (-4 to +4).
     - ``edges`` (vectors at the extremes)
   * - m2
     - Each SRAM input needs about five hold buffers at every corner, about
       3,400 in all and 1,400 in each window channel, which a narrow channel
       cannot place.
     - minor
     - The window channels are 20 to 25 um wide.
     - sign-off's hold check at the slow and fast corners
   * - F1
     - A target beat's last two samples share a lane group with the next
       beat's first four. A 20-cycle gap before the next target beat holds
       them back, and the latency passes 14 cycles.
     - high
     - The input gearbox issues a partial lane group after two cycles without
       a new target beat.
     - ``gaps`` (target gaps up to 20 cycles), ``latency_cycles`` at most 14
   * - F2
     - In an update pass at tile column 0, a beat for block column -1 with its
       valid bit set and ``ux`` of +16 would cover the tile and gather padding,
       since the interface leaves outside beats' content free.
     - high
     - The mapper marks blocks outside the frame unconnected from its tile
       counters and the pass geometry. The vector stream still carries their
       beats, and their content is ignored.
     - ``edges`` (decoy beats for blocks outside the frame)
   * - F3
     - With one vertical row pair at a time, six lanes take three groups for
       each 16-sample row (6, 6 and 4), 48 cycles a tile against 42.67.
     - high
     - A row-pair queue. Each lane selects from the head two entries with
       their own ``fy``, so groups straddle rows and tiles.
     - ``workload``'s ``predict_tile_cycles``, and ``offsets``
   * - F4
     - A start written while a pass runs would restart the counters in
       mid-stream, and the block's beat order would leave the DMA's.
     - medium
     - The start is ignored and sets ``ERROR.start_busy``. Software waits for
       ``busy`` to clear before the next start.
     - ``registers`` (start while busy)
   * - L1
     - In an update pass of 3 by 3 tiles, the last tile needs no beat of the
       last group's bottom rows. The pass ended with four of its 504 window
       beats not yet taken, and the next pass counted them as its own.
     - high
     - A pass ends once its last result beat has left and both intakes have
       taken every beat of the pass. Beats past the last footprint are dropped
       at the intake after the last result.
     - ``edges`` (every input stream offers an extra beat after each pass)
   * - L2
     - 32 scan ports hold 12,400 core flops in chains of 400, and the first
       synthesis gave 20,533 core flops.
     - medium
     - 64 scan ports: 63 core chains and one for the register port's domain.
     - the floorplan check (chain lengths), run 02
   * - L3
     - The loader and the engine of a window had separate clock gates. The
       loader's subtree was two levels shallower, so write data reached the
       SRAM pins about 100 ps before their clock, against 50 ps of hold.
     - high
     - One gate for each window's loader and engine, and level balancing
       across the gates in the tree builder.
     - run 04, and the hold slack of the next clock-tree run
