Run 22: window stream of picture columns, new RTL freeze and clean run
======================================================================

Run 21 left one item open, the ``offsets`` run's predict tile time of 48.33
cycles against 42.67 at 8 tiles wide (R10 in the design review). The loader
wrote the DMA-padded margins and rounded every tile row up to whole 48-column
groups, so each window bank took 24 writes a tile beside up to 26 reads. This
record covers the change that removed the margin writes, judged in
simulation first, and the clean run of the new RTL.

The change
----------

The window stream now carries picture columns only, and a tile row ends at
word granularity (a last predict group of 1, 2 or 3 beats a row). The
engines clamp footprint columns to the picture and the rotator repeats the
edge sample, so the results equal those of a DMA that pads columns by
repeating the edge, which is what the model and every case always assumed.
A bank now takes ``12 x ceil(4W / 3) / W`` writes a tile, 16 to 16.5 at 8
tiles and wider. The change was reviewed on paper before it was built (C1 to
C7 in the design review), and the ``offsets`` run gained passes at 16, 64,
120 and 240 tiles wide, with every footprint row inside the picture at a
three-word offset (26 reads on the busier bank on every tile side).

Each step was judged on every bench run (RTL, Verilator). Figures are cycles
a predict tile, ``offsets`` passes by width, then ``workload``:

.. list-table::
   :header-rows: 1

   * - step
     - 8
     - 16
     - 64
     - 120
     - 240
     - workload
   * - run 21's RTL (margins written)
     - 48.33
     - not run
     - not run
     - not run
     - not run
     - 42.67
   * - picture columns only, old ``offsets`` vectors
     - 43.67
     - 43.13
     - 42.80
     - 42.76
     - 42.70
     - 42.70
   * - first tile of each row waits for the row's second group
     - 42.67
     - 42.68
     - 42.68
     - 42.67
     - 42.67
     - 42.67
   * - the same, worst-case ``offsets`` vectors
     - 42.67
     - 42.77
     - 42.69
     - 42.67
     - 42.67
     - 42.67
   * - only the pass's first tile waits
     - 42.67
     - 42.74
     - 42.67
     - 42.67
     - 42.67
     - 42.67
   * - replication inside the rotation stage
     - 42.67
     - 42.68
     - 42.69
     - 42.67
     - 42.67
     - 42.67
   * - predict writes win one contested cycle in five
     - 42.67
     - 42.68
     - 42.67
     - 42.67
     - 42.67
     - 42.67

The second row's losses sat at the start of each pass. The first tile's
clamped footprint needs only group 0, so the lanes started 72 beats before
tiles 2 to 4 had their group 1 and then waited 13 cycles. Waiting at every
row start as well cost one to three cycles a row, because the next row's
group 1 was still loading; at a row start the next row's groups are already
in the slots, so only the pass's first tile waits now. At 8 and 16 tiles the
busier bank is busy 99.6% of the time, and with writes winning two
contested cycles in five the 16 and 64-wide passes and the 13 by 4 pass lost
two cycles each. Tried without gain: read priority from one, two (as before)
or three groups of lead, and write priority while the loader was no more
than one group ahead (6 to 20 cycles worse a pass).

The last step leaves no late cycle in any ``offsets`` pass from 4 tiles
wide up: each pass ends within ``ceil(256 (tiles - 1) / 6)`` cycles of its
first tile. The 16-wide pass's 42.68 is that bound in whole cycles (1323
cycles over 31 tile intervals), which is why the sign-off holds it by its
late cycles rather than by 42.67. The narrow passes, which the bank budget
shows cannot all meet 42.67, gave 43.33 (2 wide), 42.71 (4), 42.67 (5),
42.69 (7), 42.68 (10) and 42.67 (13 by 4). The update passes gave 50.50
(``workload``) and 51.51 (``fields``, was 59.67), and the latency stayed at
8 cycles.

A separate register stage for the replication cost 4,900 cells an engine in
a generic synthesis of the rotator (synthesis of the block 147,150 cells
against 137,060). As a five-stage shifter on the 10 bits of a predict
sample inside the rotation stage it costs about 2,100, and the block
synthesised to 145,387 cells.

Lifting lanes
-------------

Run 21's worst setup path at SS ran from ``u_context_lift.update`` to the
lanes' ``step_1`` registers. Each lane now registers its own shift and
subtract selects from the sequencer's pass context, on the edge that loads
``u_context_lift``, and a keep attribute holds the 18 flops through
synthesis. On run 21's RTL this took the worst path from ``update`` after
the clock tree from +3.2 to +320.1 ps. With both changes the block
synthesised to 143,706 cells (24,100 um2).

Target intake
-------------

The first attempt of the clean run (commit ``c821e6d``, started 08:15 UTC)
was stopped after global routing. Synthesis had folded the target transfer
into the target row counter's carry chain, so the late ``tgt_valid`` input
headed twelve gates to ``u_lift.tgt_row[7]``: -46.5 ps at SS after the clock
tree and -55.5 ps after global routing, which repair could not move. The
gearbox now loads a beat's samples while the stream is open, with
``tgt_valid`` only marking them present, and the target counts advance a
cycle after the transfer from a registered copy of it (commit ``f7a2ba2``).

The clean run
-------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
commit ``f7a2ba2`` with an empty build folder, from 08:46 to about 11:45 UTC.
The die is the fixed outline, 196.614 x 275.4 um, and the floorplan check
measured 49.64% starting utilization on it.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 145,346 cells
   * - placement
     - worst setup at SS -29.8 ps (ideal clocks, placement parasitics, own
       STA session), from ``u_context_engine_b.update`` to
       ``u_engine_b.u_rotator.row_samples``, and -23.8 ps from ``res_ready``
       to ``u_lift.res_row[7]``
   * - clock tree
     - setup +0.2 ps after repair, hold +5.0 ps with 8,851 hold buffers
   * - global route
     - no overflow, setup +0.1 ps, hold +5.0 ps
   * - detailed route
     - 0 violations
   * - ECO
     - stopped in its hold session: ``net pass_width[6] over its limit has
       no driver in the database``. STA names the bus bit without the escaped
       brackets that the database keeps, so the lookup failed; the routed
       database went on without the ECO, as the stage is built to do
   * - final, GDS, sign-off, views and own checks
     - done

Sign-off: ``SIGNOFF FAIL mctf (not signed off): 25 passed; failed: slack,
clocks, electrical``. Every goal passed (14 of 14), among them the
``offsets`` figures and the fixed outline. What failed is what the ECO
exists to repair:

* setup at SS -9.4 ps, 14 of 42,775 endpoints, from
  ``u_context_engine_b.update`` to ``u_engine_b.u_pairs``; TT +134.9 ps and
  FF +191.6 ps;
* hold -31.4 ps at SS, -23.2 ps at TT and -22.3 ps at FF (1, 9 and 63
  endpoints), from ``scan_in[62]`` to a scan input in ``u_lift``;
* slew over 0.32 ns on 19 pins at SS and 44 at FF (worst 0.3407 ns), and 58
  ``scan_out`` ports without a buffer, which the ECO adds;
* port skew 52.3 ps at SS against 50 (24 of 1,533 port registers).

Passed: lock, design, size, bench, coverage (99.58% of lines, 99.29% of
branches), mutants (100%, 80% of control), structure, crossings,
equivalence to the synthesised netlist and to the RTL (32 of 64,255 compare
points on 20,000 random cycles), gate-level simulation 24 of 24, placement,
grid, macros, routing (0 violations, 727,254 um of wire), LVS, DRC (on the
112 windows drawn, 37,220 markers in 14 rules that stock blocks break too),
parasitics, corners, power 123.7 mW, IR drop 1.55%, constraints, exceptions,
goals.

Own checks on the final database: floorplan 0 failures (die and core equal to
the fixed outline, 64 chains with 20,953 of 20,953 flops), gated flops
98.99%, SLVT 0.48%, scan flush 64 of 64 chains, four-state run passed, power
ratios 4.59% (idle) and 61.70% (Haar) of 79.26 mW, clock report ``clk``
380.5 to 473.1 ps (skew 92.6 ps) slow and 238.7 to 303.7 ps (65.0 ps) fast.
The hand-off views were built with the three power results; the unit-size
table failed on six cells that timing repair had cloned and two it had added
for load, which the script did not know. The power-ratio simulation ran
twice, once for the ratios and once for the views, because the views' check
of its summary did not accept the first.

After the run
-------------

Commit ``272a588`` looks a slew net up under the database's escaped name as
well, and counts the repair's clone and load cells. A trial of the ECO's
setup and hold sessions on this run's routed database passed the slew pass
that had stopped; its route was not run. The next clean run repeats this one
with the ECO.
