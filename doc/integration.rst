Integration notes
=================

The temporal prefilter is delivered as one hard macro, ``mctf``, and the SoC
places one instance for each encode pipe. It has one supply (``VDD`` and
``VSS``), two clocks and two resets, and it takes its windows, targets and
vectors from the frame-store DMA and gives its results to the coding pipe. Its
function, ports and registers are given in *Interface of the temporal
prefilter*, and its design in *Specification of the temporal prefilter*.

Every figure below names the run that measured it. Run 37 is the run of
release 1.3: ``make signoff`` from a clean checkout with the release's RTL,
constraints and flow, whose final database the hand-off views come from (see
the README for its verdict, ``runs/36-repairs.rst`` for the run and
``runs/release-1.3.rst`` for the release). Figures of an earlier run are
named as such where run 37 has none of its own.

Layouts
-------

Release 1.3 is a new layout of the current RTL, signed off by run 37. Its
RTL mends three faults of release 1.2's: one-tile-wide predict passes,
reset pulses that hold no clock edge, and the tile time where footprints
jump between three-word offsets (``runs/36-repairs.rst``). It carries the
read-only ``REVISION`` register at 0x18 (*Interface of the temporal
prefilter*, section Registers) in the RTL itself, with ``layout`` at 2.
Release 1.2 is release 1.1's layout with ``REVISION`` added by a
functional ECO, with ``layout`` at 1 there; it is not signed off (run 33),
and it has the three faults. Releases 1.0 and 1.1 have no ``REVISION``.

Every release comes from the same flow scripts, which set the outline, the
pin counts on each edge and the grid. Each layout has its own pin positions
along the edges, cells, wiring and timing views, so the top must take the
views of the layout that it integrates.

The four layout bits come from tie-cell pairs
(``u_regfile.gen_layout[N].u_bit.u_high`` and ``u_low``), so a later
metal-only change can move a bit from one cell to the other.

Outline and pins
----------------

The outline is 196.614 by 275.4 um (width by height, 54,147.5 um2), fixed at
the specification's area limit of 54,150 um2, and the abstract LEF gives the
final outline, pins and obstructions. The block is drawn for placement without rotation (R0), and every
position below is in the block's own coordinates with its origin at the lower
left corner.

Data flows from west to east, from the frame-store DMA to the coding pipe.
Signal pins are 0.024 by 0.084 um shapes on the edge, mostly at 0.096 um
(every second track), as the LEF of run 37 places them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (run 37)
   * - west
     - window stream (``win_valid``, ``win_data[511:0]``, ``win_ready``) and
       target stream (``tgt_valid``, ``tgt_data[127:0]``, ``tgt_ready``)
     - 644
     - M4
     - y = 97.4 to 274.6 um
   * - east
     - result stream (``res_valid``, ``res_data[127:0]``, ``res_ready``)
     - 130
     - M4
     - y = 166.3 to 227.3 um
   * - north
     - vector stream (``vec_valid``, ``vec_data[63:0]``, ``vec_ready``) and
       register port (``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``)
     - 143
     - M5
     - x = 99.3 to 195.8 um
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[63:0]``,
       ``scan_out[63:0]``
     - 132
     - M5
     - x = 0.8 to 194.4 um

Signals inside the block use M1 to M7. The block has no shapes on M8 or M9,
so the top can route over it on those layers, apart from the supply straps
below.

Supply
------

Straps and supply pins
~~~~~~~~~~~~~~~~~~~~~~

The block's grid has M1 and M2 rails along the cell rows, M5 straps and
horizontal M6 straps. The M6 straps are laid directly under the places where
the top's M8 straps must run, and short minimum-width M7 stubs join each M6
strap to the M8 strap above. The stubs are the block's ``VDD`` and ``VSS``
pins, 2,450 for each net in run 37 (98 stub columns on 25 straps).

The top must run horizontal M8 straps of both nets over the whole width of the
block at the positions below, and connect them to every stub with a V7 via.
Each strap must cover the stub's length (0.288 um, the M6 strap width),
centred on it. The pitch is the flow parameter ``TOP_M8_STRAP_PITCH``, and
``VDD`` and ``VSS`` alternate at half of it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - M8 strap pitch, each net
     - 10.8 um
   * - ``VSS`` strap centres
     - y = 4.86 + 10.8 n um, n = 0 to 24 (4.86 to 264.06 um)
   * - ``VDD`` strap centres
     - y = 10.26 + 10.8 n um, n = 0 to 24 (10.26 to 269.46 um)
   * - stub columns
     - x = 3.92 + 1.92 k um, k = 0 to 97 (3.92 to 190.16 um), on free M7
       tracks
   * - M9
     - not used by the block; the top's M9 straps can run at any pitch that
       feeds its M8 straps

A strap anywhere else has no stub under it, and the block's IR figure no longer
holds. For example, a strap 2.7 um away from the nearest M6 strap would need a
link of minimum-width M7, which drops about 5 mV (0.7%) on its own (the
specification's estimate).

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every third M7 track over the whole outline belongs to the top's pipe-to-pipe
buses. The block puts no wire, via or stub on those tracks, and the LEF leaves
them open while it blocks the rest of M7. M7 tracks lie on a 0.064 um pitch
from x = 0.016 um, so the reserved tracks are at x = 0.016 + 0.192 n um,
n = 0 to 1023 (1,024 tracks, all open in the LEF of run 37). The top must place
the block so that its bus tracks fall on those positions, which puts the
block's x position on a 0.192 um grid. Only a minimum-width (0.032 um) wire fits
on the two free tracks between reserved ones, which is why the block has no M7
straps.

IR drop
~~~~~~~

The specification limits static IR drop to 3% of the supply on each rail
(21 mV at 0.7 V). The drop inside the block, from the stubs to the cells, and
the top's drop from its supply to the stubs add, so the top has the 3% less the
block's own drop. The block's drop is analysed at TT with the stubs as ideal
feed points, the ``workload`` run's standard-cell activity and the SRAMs at
their stated power.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (run 37)
     - left for the top (run 37)
     - worst point in the block (run 37)
   * - ``VDD``
     - 1.20% (8.39 mV)
     - 1.80% (12.61 mV)
     - ``u_mapper.u_vector_store.u_vector_ram.u_macro`` at (120.4, 266.6)
   * - ``VSS``
     - 1.24% (8.68 mV)
     - 1.76% (12.32 mV)
     - ``u_mapper.u_vector_store.u_vector_ram.u_macro`` at (120.4, 266.3)

The grid is designed for 2%. The top's allowance follows the block's own
drop, so it must be taken from the run that is handed off.

Clocks
------

``clk`` is the core clock at 1.0 GHz and carries the four streams.
``cfg_clk`` is the register port's clock at 250 MHz. The two are asynchronous,
so the top needs no phase or frequency relationship between them. A reset of
the register port needs ``clk`` to run at least as fast as ``cfg_clk``, as it
does at the rated frequencies; otherwise the next access after it can be
acknowledged without being performed. Either clock may stop and restart at any
time. A pass and a register access in flight go on when the clocks run again.
In scan shift both run at 100 MHz.

Each clock has one tree from its port. The insertion delay below runs from the
port to the clock pins of the registers, with extracted parasitics, in run 37.
The columns for all registers come from the project's clock report
(``make clock-report`` on the final database and the flow's parasitics); the
port-register columns are the sign-off's ``clocks`` check, which extracts the
layout itself and puts the registers earlier at SS than the clock report
does (71.0 against 77.0 ps for ``u_bridge.hold_wdata[20]`` on
``cfg_clk``).

.. list-table::
   :header-rows: 1

   * - clock, corner
     - all registers, min to max (mean)
     - skew
     - port registers, mean
     - port-register skew
   * - ``clk``, SS
     - 450.0 to 541.5 ps (503.6 ps)
     - 91.5 ps
     - 467.6 ps (1,510 registers)
     - 42.0 ps (limit 50 ps)
   * - ``clk``, FF
     - 285.2 to 340.7 ps (313.7 ps)
     - 55.6 ps
     - 292.4 ps
     - 22.9 ps (limit 50 ps)
   * - ``cfg_clk``, SS
     - 77.0 to 79.9 ps (78.6 ps)
     - 2.9 ps
     - 72.2 ps (53 registers)
     - 1.2 ps (limit 200 ps)
   * - ``cfg_clk``, FF
     - 46.8 to 50.3 ps (48.7 ps)
     - 3.5 ps
     - 45.0 ps
     - 1.7 ps (limit 200 ps)

The Liberty views carry the clock port's load and its insertion delay to the
port registers as clock-tree-path arcs (``make view-figures`` lists them). At
SS, ``clk`` presents 2.30 fF and its arcs run from 408.9 ps (minimum, rising)
to 546.3 ps (maximum, falling), at TT 2.40 fF and 313.7 to 408.7 ps, and at FF
2.55 fF and 260.7 to 337.3 ps; ``cfg_clk`` presents 4.01 fF with arcs of 55.1
to 68.7 ps at SS and 4.47 fF with 36.2 to 43.0 ps at FF (run 37). The views were written from
the final constraints with propagated clocks and without
``set_driving_cell``, so they take the clock at the port as an ideal edge, and
their setup and hold values at the data ports are single numbers that do not
vary with the clock's transition. The block's own sign-off drives every input,
the clock ports included, from ``BUFx4_ASAP7_75t_R``, so the top's clock
driver at the port should be at least that strong.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Each is asserted
asynchronously and released through a two-flop synchronizer inside the block,
so the top can assert and release either at any time, in any order, without
timing it to a clock. The block's ready, valid and acknowledge outputs fall
with the reset itself and stay 0 until the synchronizer has released the
domain, so no transfer completes while a domain is in reset, even after a
pulse shorter than a clock period. The core is idle three ``clk`` edges after ``rst_n`` rises, and a
register request raised during the core reset waits and is served then. A
reset of the register port alone leaves a running pass untouched. The outcome
of each case is given in *Interface of the temporal prefilter* (section
Resets).

The constraints bound each reset from its port to 1 ns without clock latency
and check no hold or removal on it, which the synchronizers make safe. During
scan shift both resets must be held high.

Port budgets
------------

The block's constraints assume that the top uses at most the delay below
outside the block on each port, from its launching flop to the pin for an
input and from the pin to its capturing flop for an output, and at least 0 ns
for hold. The delays count from the mean clock arrival at the block's
registers, so the block's insertion delay is already inside them. Every input
is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
5 fF. Setup uncertainty is 30 ps and hold uncertainty 10 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - inputs
     - outputs
   * - window stream
     - ``clk``
     - 0.50 ns
     - 0.50 ns
   * - target stream
     - ``clk``
     - 0.45 ns
     - 0.45 ns
   * - vector stream
     - ``clk``
     - 0.45 ns
     - 0.45 ns
   * - result stream
     - ``clk``
     - 0.40 ns
     - 0.40 ns
   * - register port
     - ``cfg_clk``
     - 1.6 ns
     - 1.6 ns
   * - scan ports in ``func`` (chain 63 on ``cfg_clk``, the others on ``clk``)
     - ``clk`` or ``cfg_clk``
     - 0.50 ns
     - 0.50 ns
   * - every port in ``shift``
     - either clock at 10 ns
     - 3.0 ns
     - 3.0 ns

The top's own paths to and from these ports must close in the rest of the
cycle at SS (0.63 V, 100 C), with hold checked at FF as well. Inside the
block, run 37 (release 1.3) leaves +16.5 ps of setup at SS and +6.4 ps of
hold at FF (+18.5 ps at SS, +13.8 ps at TT, the same in ``func`` and
``shift``), so a flat analysis at the top that differs from the block's own
by more than a few picoseconds can show hold misses inside it; the top's
hold analysis should include the block's internal paths. A flat analysis
with the block's parasitics beside the top's has read hold inside an ASAP7
block 4 to 6 ps worse than the block alone, so the block's sign-off asks
for 6 ps of hold at every corner, which release 1.3 meets with 0.4 ps to
spare at FF (release 1.1 with 1.7 ps in run 29); release 1.0 (run 24:
+13.0 ps of setup at SS, +3.8 ps of hold at FF) does not. ``test_mode``
and ``scan_en`` are constants in each mode's constraints and have no budget,
so the block's timing does not cover a change of either while the clocks
run.

Register port crossings
-----------------------

A register access is a four-phase handshake on ``cfg_clk``. Inside the block
the request crosses into ``clk`` and the acknowledge back into ``cfg_clk``,
each through a two-flop synchronizer. Write enable, address and data are not
synchronized. They are held by the requester from the rise of ``reg_req`` until
``reg_ack`` rises, and the core's read data is loaded before the acknowledge
rises and stays still until the request falls. The constraints bound every path
between the two clocks to 1 ns without clock latency and check no hold on
them, which the handshake makes safe. The top must hold ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable for the whole request, as *Interface of
the temporal prefilter* (section Registers) requires.

Scan
----

The block has 64 scan chains, each within one clock domain. Chains 0 to 62
shift on ``clk`` and chain 63, the register port's flops, on ``cfg_clk``. In
run 37, 41 chains hold 332 flops, 22 hold 331 and chain 63 holds 54 (20,948
flops in all). The six
reset synchronizer flops are not on a chain.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and both resets
at 1, and runs both clocks at 100 MHz. ``scan_en`` opens every clock gate,
and ``test_mode`` selects the test mode in the constraints alone. In capture
(``test_mode`` 1, ``scan_en`` 0) the gates follow their functional enables.
Chain ``n`` goes from ``scan_in[n]`` to ``scan_out[n]``, and a full load takes
332 shifts (run 37). The chains are in the netlist, and no ATPG patterns or test
protocol file are delivered. A shift simulation through every chain of the
final netlist passed on 64 of 64 chains (run 37).

Frame-store DMA
---------------

Window stream
~~~~~~~~~~~~~

A window beat carries 16 consecutive columns of one window row for both
operands. ``win_data[16m+15:16m]`` is window A's column ``c0 + m`` and
``win_data[256+16m+15:256+16m]`` is window B's. Which frames go in window A and
window B for each pass is given in *Interface of the temporal prefilter*
(section Passes).

For tile row ``j`` the DMA sends window rows ``16j - 4`` to ``16j + 19``
(24 rows) and picture columns 0 to ``16 width - 1``, in column groups. Group
``n`` starts at column ``G n``. Within a group the rows go from top to bottom,
and within a row the beats go from left to right. Tile row ``j + 1`` follows
tile row ``j`` without a gap.

.. list-table::
   :header-rows: 1

   * - pass
     - G
     - groups a tile row
     - last group
     - beats a group
   * - predict
     - 48
     - ceil(width / 3)
     - 16, 32 or 48 columns
     - 72 (the last group 24, 48 or 72)
   * - update
     - 16
     - width
     - 16 columns
     - 24

Either way a tile row takes ``24 width`` beats and a pass ``24 width height``.
For ``width = 64`` a predict tile row has 22 groups, 21 of 48 columns and one
of 16, and an update tile row has 64 groups, both 1,536 beats. For
``width = 8`` the predict groups are 48, 48 and 32 columns wide.

Rows outside the picture (above row 0 in the first tile row and below row
``16 height - 1`` in the last) must be padded by the DMA by repeating the
nearest picture row, for frames and high bands alike, and the block uses them
as sent. Columns outside the picture are not sent. The block replicates
column 0 to the left of the picture and column ``16 width - 1`` to the right,
as far as the windows reach, so a vector that points past a side edge reads
the edge column.

``busy`` falls only once the pass's last window beat has been accepted, so the
DMA must send every beat of the pass. Window beats can run ahead of the targets
as far as the block's buffers allow, and ``win_ready`` holds the DMA back when
they are full.

Latency and tile times
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted as in *Interface of the temporal prefilter* (section
Operation), from the transfer of a target beat to the result beat that holds
its last sample, with ``res_ready`` high. The guaranteed latency is 14 cycles,
the specification's limit, whatever the gaps in the target, window and vector
streams. The measured latency is 8 cycles (run 37).

With every stream valid and ``res_ready`` high, the block's tile times are
held to the limits below. At 24 window beats a tile, a predict pass at
42.67 cycles a tile takes a window beat every 1.78 cycles on average, which is
the rate that the DMA must sustain to keep the block busy. This average is a
lower bound; the DMA must also make up the beats that ``win_ready`` held
back.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - predict tile time, after the first tile
     - 42.67 cycles
     - 42.67 (``workload``, run 37)
   * - predict tile time at three-word window offsets (``offsets`` run)
     - 42.67 cycles
     - smooth footprints: 42.67 at 8, 64, 120 and 240 tiles wide and 13 by
       4, 42.68 at 16 (its lane bound in whole cycles); footprints that jump
       from tile to tile: 42.67 at 13 by 4, 64, 120 and 240 tiles wide; no
       late cycle (run 37)
   * - update tile time, averaged over the pass
     - 64 cycles
     - 50.50 (``workload``, run 37)
   * - update tile time on the testbench's motion fields
     - 64 cycles
     - 51.51 (run 37)
   * - longest single tile, tile row starts included
     - none
     - 65 (run 37)

At the worst footprint offsets, every row three words, the window banks leave
room for 42.67 cycles a tile only on pictures 1, 3, 6, 8, 9 and 11 or more
tiles wide (*Specification of the temporal prefilter*, section Bank budget).
Up to release 1.1 the block has no format bit for the window stream, so a
DMA built for the earlier stream, which also carried 32 margin columns on
each side, is not detected and its results are wrong. From release 1.2,
software reads ``REVISION.format`` (1 for the stream of picture columns
only) before it starts a pass; a 0 there means release 1.0 or 1.1, which
carry the same stream.

Power
-----

Power is taken at TT on the routed design with extracted parasitics and
propagated clocks, from a gate-level run of each bench run. Standard-cell
power is OpenSTA's, split into its sequential, combinational and clock groups.
The SRAMs are counted at the specification's stated power (6 mW for each
256x128, 2 mW for each 256x32 and 1 mW for the 64x28, 29 mW in all), the same
in every run, and these are estimates.

.. list-table::
   :header-rows: 1

   * - bench run
     - total
     - sequential
     - combinational
     - clock
     - SRAMs (estimate)
   * - ``workload`` (full load)
     - 109.54 mW (run 37)
     - 25.37 mW (run 37)
     - 20.64 mW (run 37)
     - 34.54 mW (run 37)
     - 29.0 mW
   * - ``idle``
     - 33.17 mW (run 37)
     - 0.40 mW (run 37)
     - 0.21 mW (run 37)
     - 3.56 mW (run 37)
     - 29.0 mW
   * - ``haar``
     - 78.68 mW (run 37)
     - 16.00 mW (run 37)
     - 10.27 mW (run 37)
     - 23.40 mW (run 37)
     - 29.0 mW

The standard-cell totals are 80.54, 4.17 and 49.68 mW (run 37), so idle and
Haar take 5.17% and 61.68% of full load, within the specification's 15% and
75%. Each run is taken whole, reset included, and the activity is that of a
zero-delay simulation, so glitches are not counted. The hand-off views hold
each run's report and the SAIF file that it came from.

Hand-off views
--------------

``make views`` builds the views from the final routed database and writes
them to the views folder of the build, and ``make signoff`` builds them beside
the sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout
   * - abstract LEF
     - outline, pins with the supply stubs, obstructions on M1 to M7 with the
       reserved M7 tracks open
   * - Liberty
     - one file for each corner (``mctf_slow.lib``, ``mctf_typ.lib`` and
       ``mctf_fast.lib``: SS, TT and FF), each written in its own session
       with that corner alone, from the final constraints without
       ``set_driving_cell``, which the timing model would otherwise count
       into every arc of the clock port
   * - netlist
     - the final netlist with scan chains
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - one file for each mode (``func`` and ``shift``), and the final
       constraints that the Liberty views were written from
   * - power
     - ``power/power.rpt`` with the three bench runs side by side, one report
       for each run (``workload.power.rpt``, ``idle.power.rpt``,
       ``haar.power.rpt``) with OpenSTA's table and the SRAMs' stated power,
       the SAIF files in ``power/activity``, and ``power/manifest.json``,
       which gives each file's bench run, cycle count and SHA-256 checksum
       with those of the netlist and parasitics

The Liberty views time the paths at the ports only. Paths inside the block are
judged by the block's own sign-off, so timing at the top through these views
leaves them out.

SRAM models behind the figures
------------------------------

The seven SRAMs (four ``fakeram_256x128`` window banks, two
``fakeram7_256x32`` map macros and one ``fakeram7_64x28`` vector store) are
the ASAP7 platform's example memories. They come as a LEF abstract, one
typical Liberty view and a behavioural model, with no layout and no transistor
netlist, and their cells in the GDS of run 37 are empty. Several figures rest
on those views.

.. list-table::
   :header-rows: 1

   * - figure
     - what it rests on
   * - setup and hold slack at every corner, and the Liberty views
     - the SRAMs' typical timing views, used at SS and FF alike with a 10%
       derate each way
   * - SRAM power, and the totals that include it
     - the specification's stated power for each macro, not a model
   * - static IR drop
     - the stated SRAM power, drawn at the SRAMs' M4 supply bars
   * - standard-cell power
     - TT only, with behavioural SRAM models in the gate-level runs, whose
       read data is 0 instead of unknown on write and idle cycles, and no
       activity on the SRAM read-data pins and their loads
   * - DRC and LVS
     - the abstracts' pin and blockage shapes, so nothing inside an SRAM
       outline is checked
   * - macro area (6,407.9 um2, run 37)
     - the abstracts' outlines

Not provided
------------

* No UPF or power switching. The block has one always-on supply.
* No ATPG patterns or test protocol file. The chains are in the netlist.
* No CCS or noise models. The Liberty views are NLDM.
* No LVS report from the flow itself, whose LVS target does not run as
  installed. LVS is checked by the sign-off command.
