Run 14: where the offsets run loses its bank cycles
===================================================

The ``offsets`` run measures 48.33 cycles a predict tile against 42.67 (runs
12 and 13). We put a temporary bind probe on each bank scheduler, fetch
generator, rotator and loader, in a scratch copy of the RTL, and counted the
port cycles from the end of tile 0 (cycle 317) to the end of tile 15 (cycle
1042). Nothing of the probe is kept.

Tile ends are 42 or 43 cycles apart, except for one gap of 128 cycles between
tiles 6 and 7, where the first tile of the second row needs column group 5.
That gap is the whole miss: (725 - 85) / 15 = 42.67.

.. list-table:: Engine A, even bank, cycles a tile (the other banks are within a cycle)
   :header-rows: 1

   * - cycles
     - tiles 1 to 6
     - tile 7
     - tiles 8 to 15
     - window
   * - read
     - 23.50
     - 24
     - 22.75
     - 23.13
   * - write
     - 17.17
     - 72
     - 10.88
     - 17.47
   * - idle, read held by a full returned-word queue
     - 2.00
     - 0
     - 6.00
     - 4.00
   * - idle, nothing to do
     - 0
     - 32
     - 3.00
     - 3.73
   * - idle, write offered and refused
     - 0
     - 0
     - 0
     - 0

No cycle is lost to arbitration. Each bank takes 384 writes in the pass, 24 a
tile, because the loader writes the windows' margins too (twelve column
groups for a row of eight tiles). With up to 26 reads that is about 48 port
cycles a tile, so the figure follows from the picture's width. The
specification's bank budget now gives the write count for a row of W tiles.

Variants tried in scratch copies (offsets, workload predict, workload update,
fields update, in cycles a tile):

.. list-table::
   :header-rows: 1

   * - change
     - offsets
     - predict
     - update
     - fields
     - bench
   * - none
     - 48.33
     - 42.67
     - 51.99
     - 59.67
     - 16 of 16
   * - ``RETURN_DEPTH`` 8
     - 49.33
     - 42.67
     - 52.50
     - 60.07
     - passes
   * - ``QUEUE_DEPTH`` 16
     - 48.33
     - 42.67
     - 51.96
     - 59.67
     - passes
   * - ``WRITE_WINS`` 1
     - 49.13
     - 42.67
     - 56.43
     - 60.27
     - passes
   * - ``WRITE_WINS`` 3
     - 48.33
     - 42.68
     - 49.68
     - 59.43
     - workload fails
   * - ``WRITE_WINS`` 5
     - 48.20
     - 43.11
     - 49.77
     - 60.27
     - workload fails

Generated cases of other widths, also only in scratch, gave 50.65 (8 by 4
tiles), 47.32 (16 by 4), 43.62 (32 by 2) and 42.83 (64 by 2). Holding a
pass's first fetch until four groups are loaded gives 42.67 in the measured
window but only moves the stall ahead of tile 0 (the pass ends 56 cycles
later), so it was not taken. The idle, registers and cfg_reset runs were not
run on the variants.

No RTL changed. The row stays pending. A second write port (1R1W macros) or
24-sample words in the window banks would meet it, both beyond an ECO of the
frozen RTL.
