Runs 34 to 37: three repairs and a new layout
=============================================

Release 1.2 (``0da0d60``) had three faults in its RTL and one in its
constraints, found after its release. Each is mended at its cause, each
has a test in the project's bench that fails on release 1.2's RTL and
passes on the mended one, and all of them go into one new layout instead
of an ECO. The new layout also carries release 1.2's ``REVISION`` register
in the RTL itself, with its ``layout`` field at 2, so ECO 1 (``eco/``,
``signoff/mctf_eco1.toml``) leaves the build and CI; its scripts run at
``0da0d60``.

The faults
----------

One tile wide. ``mctf_row_fetch`` derived three row-geometry registers from
the pass width in a chain of three stages, the last settling on the third
edge after the unit's context copy. At width 1 every tile ends its tile
row, and with the vector stream valid from before the start the first row
change comes on the third edge after ``pass_start`` rises, one edge before
``words_per_row_circle`` had settled. Every later tile row then read the
words of the row above. Each register is now loaded straight from the
context copy (the word step modulo 20 from residues of the width, without
a multiply). The settling of every register that depends on the pass
context was listed for the fetch, the loaders, the sequencer's intakes,
the mapper and the lifting side, in the fastest case; the three registers
of the fetch were the only ones late. The bench's ``edges`` run now offers
every stream's first beat before each start and begins with a 1 by 2 pass
right after reset, and ends with a 1 by 3 pass after a 6-wide one. On
release 1.2's RTL it fails::

    ERROR at 208.500 ns (cycle 208): pass 0 tile 1 (column 0, row 1) beat 0:
      expected fff6fffefff2fff90002fff6fff3ffee, got ff8cff90ff7dff78ff76ff63ff5dff55
    pass 0 (1 by 2 tiles, first beats offered before the start): 32 of 64 result beats differ from the case
    pass 14 (1 by 3 tiles, first beats offered before the start): 64 of 96 result beats differ from the case

Reset pulses between clock edges. The stream readies, ``res_valid`` and
``reg_ack`` were ANDed with the raw reset port alone, while the flops
behind them reset synchronously. A pulse that held no clock edge left the
flops set, and the AND released them with the port. They are now also
ANDed with a copy of the domain's synchronized reset (``rst_port_n``, a
flop of its own in ``mctf_reset_sync`` beside ``rst_sync_n``, cleared
asynchronously and released an edge after it). The exception from
``cfg_rst_n`` to ``reg_ack`` in ``constraints/func.sdc`` said that the path
had no clock at either end, which was not true, since ``reg_ack`` has an
output delay on ``cfg_clk``. Its reason now says why no bound can hold it
(that output delay is longer than the 1 ns bound of the asynchronous
inputs), and ``make reset-paths`` holds the path to 1 ns at SS on the final
database without the output delay. The bench's ``core_reset`` run adds
four ``rst_n`` pulses of 0.1 to 0.8 ns, 50 ps after a rising ``clk`` edge,
in mid-traffic, and ``cfg_reset`` four ``cfg_rst_n`` pulses of 0.1 to 2 ns,
50 ps after the edge at which ``reg_ack`` rose, each followed by an access
and offered beats. On release 1.2's RTL::

    ERROR at 1347.651 ns (cycle 1348): 1 ps after rst_n rose: win_ready 1, vec_ready 0,
      tgt_ready 0, res_valid 1; expected all 0 from the fall of rst_n until the next start
    ERROR at 1348.500 ns (cycle 1348): clk edge after the rst_n pulse: beat accepted
      (window 1, vector 0, target 0) after rst_n fell; expected none
    ERROR at 782.520 ns (cycle 783): reg_ack is 1 after the cfg_rst_n pulse, expected 0
      from the fall of cfg_rst_n until a new request is served
    ERROR at 820.370 ns (cycle 820): DESCRIPTOR written right after the cfg_rst_n pulse:
      address 08 reads 00000003, expected 0000000c

Tile time at the worst offsets. A window loader took a beat only when both
of its bank write queues had room, though two of the three beats of a
predict group row write one bank only. The sequencer hands a beat on only
once both loaders have it, so a beat held for the other bank's full queue
also held the other window's loader, whose banks then stood without writes
while its engine waited for a group. Footprints that move smoothly along a
pan did not reach this; footprints that jump between three-word offsets
from tile to tile lost the bank budget's margin. A loader now waits only
for the queues that the beat writes. The ``offsets`` run adds nine jump
passes: 13 by 4 with each tile's highest and lowest three-word ``ix`` on
the two sides, and 64, 120, 240, 2, 4, 5, 7 and 10 tiles wide with the
offsets drawn for each tile. The sign-off configuration gains goals on the
13 by 4 pass, smooth and jump, and on the 64, 120 and 240-wide jump
passes. Three other repairs were tried in simulation and dropped: writes
first when either fetch waits (13 by 4 jump pass at 42.82 cycles a tile, 8
late), writes first while only the needed group is loaded (worse, since
the writes starved the lanes) and deeper write queues (met the goals, but
cost 2,100 to 4,400 cells and slowed the 2-wide pass from 43.33 to 43.67).

.. list-table:: Jump passes, cycles a tile / late cycles (bench)
   :header-rows: 1

   * - pass
     - release 1.2's RTL
     - mended RTL
   * - 13 by 4
     - 43.43 / 39 (2215 cycles; 2225 as the first pass after reset)
     - 42.67 / 0 (2176)
   * - 64 by 2
     - 42.92 / 32
     - 42.67 / 0
   * - 120 by 3
     - 42.85 / 66
     - 42.67 / -1
   * - 240 by 2
     - 43.22 / 262
     - 42.67 / -1
   * - 10 by 3
     - 43.03 / 10
     - 42.66 / -1
   * - 2 by 3
     - 43.60 / 4
     - 43.60 / 4 (bank budget 44)

Every other bench figure is unchanged: latency 8 cycles, predict 42.67 and
update 50.50 cycles a tile in ``workload``, 51.51 in ``fields``, and every
smooth ``offsets`` pass as before. ``make verify`` on the mended RTL
(the content of ``ffcf358``) passed the bench, coverage (lines 99.58%,
branches 99.58%) and mutants (30 of 30 caught over all modules, 16 of 20 in
control logic). The four control survivors are those of release 1.1
(``u_lift.tgt_tile_end`` stuck at 0, and three in the sequencer's
``results_done_q`` and ``enable_b`` logic).

Mutants
-------

The mutant check on the mended RTL left the four control survivors of
release 1.1. Two of them, ``results_done_q`` never set and its clear
inverted, show only when a pass's last window or vector beats come after
its last result, which no run did. The ``gaps`` run now ends with a 4 by 2
pass whose vectors all point 19 to 24 pels left, so that no result needs
the last window group of the last tile row, and holds those 24 beats back
for 1,000 cycles. The block must take them after the last result, and
``STATUS`` must read ``busy`` 0 four cycles after the last one. Both
mutants now fail it::

    ERROR at 13956.370 ns (cycle 13956): pass 2: STATUS reads 00080001 from 4 cycles
      after the last window beat, which came after the last result; expected 00080000

``make verify`` at ``c3712c1``: mutants 30 of 30 over all modules and 18 of
20 in control logic (was 16 of 20), lines 99.52% and branches 99.32%. The
two left, ``u_lift.tgt_tile_end`` stuck at 0 and ``enable_b`` without its
reset, showed no difference at the ports in any run or in a cycle-by-cycle
comparison of the lift's ready decision (180,100 cycles), and no legal use
was found that shows them; they are listed as known weaknesses, not proved.

Runs
----

Run 34 (``01902d9``, the ``REVISION`` register and the reset gating, 8
threads) went through synthesis (143,569 cells) and placement, and the
early sign-off on its placed database passed (lock, placement, exceptions,
constrained, sdc). It was stopped when the fetch mend landed. Run 35
(``6d767fc``, with the fetch mend, 10 threads; 142,922 cells) was stopped
in the clock tree stage when the loader mend landed.

Run 36 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh
clone of ``ffcf358`` with an empty build folder, from 01:56 UTC on
2026-12-26. The machine had no swap at first; a 24 GB swap file was added
by hand at 03:44 UTC, in the detailed route's first pass, which later used
up to 47.2 GB. Detailed routing has been far slower than run 29's (78 min
in all there): its first two passes took about an hour each.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 142,987 cells (run 29: 143,006), 01:56 to 02:08 UTC
   * - floorplan and placement
     - to 02:33 UTC
   * - clock tree
     - 9,703 hold buffers (run 29: 9,540), to 02:53 UTC
   * - global route
     - no overflow, 406 hold buffers (run 29: 613), 999,334 um of global
       route, to 03:12 UTC
   * - detailed route
     - 03:23 to 06:21 UTC (178 min, peak 47.8 GB); 47,597 violations after
       the first pass, 6,659 after the second and 4,972 after the third,
       then 0; 737,276 um of wire (run 29: 724,916)
   * - hold ECO, round 1, setup session
     - port balancing: 40 gate copies -22.0 to +16.3 ps from the mean of
       1,512 port registers (467.4 ps at SS), one buffer, then -17.8 to
       +16.3 ps; setup at SS -19.0 ps before sizing (run 29: +6.1), +16.0
       ps after 41 cells resized (run 29: +17.6 after 105); 30 endpoints
       below 14 ps of hold at SS
   * - hold ECO, round 1, hold session and its full reroute
     - 195 slew buffers, 12,998 touched nets, then the wires of all 143,636
       signal nets destroyed with the guides kept; the reroute's first pass
       left 49,148 violations (52 min) and its second 6,781 (86 min)
   * - final stage, GDS, sign-off run, own checks
     - not reached

The session that ran it ended soon after 06:35 UTC and stopped the ECO. A later
session resumed it at 07:17 UTC from the saved ``5_route.odb`` in the
same build folder, with the checkout at ``5c3e1e8`` (the same RTL,
constraints, flow and sign-off configuration as ``ffcf358``; only bench
tests and documents differ), with ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record``. The ECO round repeated its figures exactly (one
port balancing buffer, 41 cells resized, +16.0 ps of setup at SS, 195
slew buffers, 12,998 touched nets). Its reroute began at 07:29 UTC and
was in its third pass when that session ended at about 10:20 UTC, which
stopped the run and emptied the build folder. Run 36 has no verdict, and
nothing of its layout is judged here.

Run 37 is the same command on a fresh clone of ``5c3e1e8`` with an empty
build folder and the 24 GB swap file in place from the start, from 10:31
UTC on 2026-12-26, on a machine that runs the flow faster than run 36's
(synthesis 8 min against 12, placement done after 30 min against 37).
Every figure to the global route repeats run 36's exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 142,987 cells, 10:31 to 10:39 UTC
   * - floorplan and placement
     - to 11:01 UTC
   * - clock tree
     - 9,703 hold buffers, to 11:17 UTC
   * - global route
     - no overflow, 406 hold buffers, 999,334 um, to 11:39 UTC
   * - detailed route
     - 11:42 to 14:16 UTC (2 h 25 min, peak 47.9 GB); 47,597 violations
       after the first pass, 6,659 after the second, 4,972 after the
       third, then 0; 737,276 um of wire, as run 36
   * - hold ECO, round 0 (``46fb1be``)
     - check of the detailed route's database, 14:16 to 14:29 UTC: below
       margin (table below), so round 1 runs
   * - hold ECO, round 1
     - from 14:29 UTC: port balancing, setup sizing and the figures of its
       setup session as run 36's (one buffer ahead of
       ``u_gate_window_b.u_cell_clone40``, 22.0 ps early; 75 endpoints below
       15 ps of setup at SS, -19.0 ps before sizing, 41 cells resized). Hold
       session: 6,114 endpoints below 14 ps of hold at FF, 6,462 hold
       buffers, 56 scan port buffers, 195 slew buffers, 12,998 touched nets,
       then the wires of all 143,636 signal nets destroyed with the guides
       kept. Its reroute, 14:49 to 17:31 UTC (2 h 42 min, peak 47.8 GB),
       left 49,148 violations after the first pass (as run 36's), 6,781
       after the second, 5,135 after the third, then 0; 823,826 um of wire
   * - hold ECO, round 1, check
     - 17:33 to 17:42 UTC: hold, slew and load met at every corner, setup
       at SS -39.9 ps (reported), so the threshold-voltage step ran
   * - threshold-voltage step and its check
     - 17:42 to 17:54 UTC: 15 cells to SLVT, no wire changed, setup at SS
       +16.5 ps; every margin kept (table below)
   * - final stage and GDS merge
     - 17:54 to 18:04 UTC
   * - sign-off run, hand-off views and own checks
     - started at 18:04 UTC and stopped when the session ended; run again
       from 19:14 to 20:46 UTC in a new session on the same build folder
       (below)

The run was started at ``5c3e1e8``, whose hold ECO always runs one round
with a full reroute, which takes as long as the detailed route. The ECO of
``46fb1be`` first checks the detailed route's database itself (round 0)
and runs no round when every margin holds, at once or after the
threshold-voltage step. Its first round was stopped three seconds after it
started, the checkout moved to ``46fb1be`` (which changes only the hold
ECO, its check, the Makefile's ECO defaults and the documents), and
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran again from the
saved ``5_route.odb``; no stage before the ECO ran again.

.. list-table:: Round 0: the detailed route's database (``5_eco_check0_*.rpt``)
   :header-rows: 1

   * - corner
     - hold (margin 6 ps)
     - setup (margin 15 ps)
     - port spread (margin 45 ps)
     - slew, least room (margin 1%)
     - load, least room (margin 1%)
   * - SS
     - -18.8 ps, 6 endpoints below 6 ps: SHORT
     - -19.0 ps, 75 below: SHORT
     - 42.7 ps: met
     - 3.1%: met
     - 14.8%: met
   * - FF
     - -17.0 ps, 474 below: SHORT
     - +211.7 ps: met
     - 22.5 ps: met
     - -3.8%, 23 pins: SHORT
     - 10.7%: met
   * - TT
     - -15.7 ps, 23 below: SHORT
     - +145.3 ps: met
     - 30.5 ps: met
     - 2.3%: met
     - 13.2%: met

Hold is short at every corner, so the threshold-voltage step cannot serve
and round 1 runs. At SS a single endpoint misses hold, the scan input of
``u_lift.u_gearbox_out.beat_q[28]`` (-18.8 ps); the next five are at +1.1
to +4.2 ps, all scan inputs (a probe report on the same database and
parasitics, not committed). The port row was seen to fail on a bad bound:
the fast-corner check on the same database with
``MCTF_ECO_CHECK_PORT_SPREAD=10`` reported ``port 22.5ps 10.0ps 97
SHORT``.

.. list-table:: After round 1 and the threshold-voltage step (``5_eco_check1_*.rpt``, ``5_eco_check1v_*.rpt``)
   :header-rows: 1

   * - corner
     - hold (margin 6 ps)
     - setup (margin 15 ps), after round 1 / after the step
     - port spread (45 ps, reported only)
     - slew, least room
     - load, least room
   * - SS
     - +18.5 ps
     - -39.9 ps / +16.5 ps
     - 45.4 ps, 2 registers beyond 45 ps
     - 10.9%
     - 15.6%
   * - FF
     - +6.4 ps
     - +206.8 ps
     - 24.4 ps
     - 11.9%
     - 11.5%
   * - TT
     - +13.8 ps
     - +140.1 ps
     - 32.7 ps
     - 14.6%
     - 14.0%

Round 1's sizing had left +16.0 ps of setup at SS on the wiring before it;
its full reroute took that to -39.9 ps, and the threshold-voltage step
brought it back to +16.5 ps without a wire (156,634 nets kept their
wires). ``5_eco.odb`` is ``5_eco_1v.odb``. The final stage and the GDS
merge ran from 17:54 to 18:04 UTC.

``make reset-paths`` on run 37's final database (``6_final.odb`` and its
SPEF, written at 17:54 and 17:56 UTC). Its script first stopped with a
segmentation fault when it read a path's slack: the ``report_checks`` that
came between ``find_timing_paths`` and the read had freed the paths. The
report now comes first. Then, with ``RESET_BOUND_PS=1`` (a bound too short
to meet) it fails as it should, ``longest 93.2 ps, bound 1 ps ... FAIL``,
exit 2; with the default bound of 1,000 ps it passes, ``longest 93.2 ps,
bound 1000 ps``, ``reset_paths: PASS``.

Sign-off of run 37
------------------

The sign-off run that began at 18:04 UTC was stopped when its session
ended. Its build folder survived, and a new session ran the same command,
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``, from 19:14 UTC on a
fresh clone of ``e631168`` with ``build`` linked to that folder. Between
``46fb1be`` and ``e631168`` only documents, records and the own check's
script ``scripts/reset_paths.tcl`` changed. The checkout's files were dated
before the build's, so that the flow's own stages, which go by file dates,
found nothing to do. The hold ECO, the final stage and the GDS merge found
the content of their inputs unchanged (keys ``bfa9c14bd2c9``,
``1aeead735a55`` and ``e39a3793fad0``) and did not run again. The sign-off
run, the hand-off views and the own checks ran from 19:14 to 20:46 UTC; the
routing check ended last, after 92 min.

``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The output of ``make signoff`` has no error line
from make and no failure line from its recipe: the ECO wrote no
``5_eco.failed``, and every own check passed. ``--record`` wrote 59 figures
to ``runs/signoff.csv``, which is committed from this run (``6e3fbc0``).

.. list-table:: Slack of run 37 (``func``; ``shift`` has the same hold)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - setup in ``shift``
   * - SS
     - +16.5 ps
     - +18.5 ps
     - +828.4 ps
   * - TT
     - +140.1 ps
     - +13.8 ps
     - +881.5 ps
   * - FF
     - +206.9 ps
     - +6.4 ps
     - +910.5 ps

* The worst setup path at SS runs in ``u_engine_b.u_rotator``
  (``gather_update[0]`` to ``row_samples[62]``). The worst hold path at FF
  is a scan input, ``u_loader_b.u_odd_queue.entry[1][2]`` to the scan input
  of ``entry[1][31]``. At SS it is the scan input of
  ``u_lift.u_gearbox_in.entry[13][1]``, from
  ``u_sequencer.u_window_intake.out_data[177]``.
* goals: 26 of 26, with ``hold_slack_ns`` 0.006432 (at least 0.006) and
  ``setup_slack_ns`` 0.0165 (at least 0.01). Every ``offsets`` goal is met,
  among them the 13 by 4 pass and the jump passes at 13 by 4, 64, 120 and
  240 tiles wide (42.67 cycles a tile, no late cycle).
* clocks: port skew of ``clk`` 42.0 ps at SS, 29.9 ps at TT, 22.9 ps at FF
  (limit 50 ps, 1,510 port registers, mean 467.6 ps at SS); clock slew at
  the registers 52.2 ps at TT (limit 60).
* electrical: no pin over its limit. Worst slew 0.285 ns at SS (limit
  0.32), worst load 20.39 fF at FF (limit 23.04).
* ir: 1.20% on ``VDD`` (8.39 mV), 1.24% on ``VSS`` (8.68 mV), both at the
  vector SRAM under the north edge.
* routing: 0 violations, 0 shorts, 0 of 156,846 signal nets open. lvs: 0 of
  156,848 nets open, every one of the 1,051 ports labelled on its pin.
* drc: passed on the 112 windows of 560 that the deck drew. 38,566 markers
  in 15 rules that stock blocks also break were not judged.
* size: 129,950 cells with buffers and ties aside (at most 150,000); 142,980
  synthesised cells in the record. Routed: 21,561.5 um2 of standard cells
  and 6,407.9 um2 of SRAMs, 53.66% of the core's 52,127.1 um2, with
  823,827 um of wire.
* Also passed: bench 16 of 16 with the same cycle figures as the mended
  RTL's ``make verify``, coverage (99.52% of lines, 99.32% of branches), and
  mutants (100%, and 90% of control). The two control survivors are those
  that the README lists. Also passed: equivalence with the synthesised
  netlist, the RTL proof (32 of 64,266 compare points on 20,000 random
  cycles), gate-level simulation 24 of 24, power (124.9 mW, ``workload``
  at TT), grid, macros, crossings, exceptions, constrained and sdc.

Own checks on the final database, from the same ``make signoff``:

* floorplan: 0 failures, starting utilization 49.49%, 64 scan chains
  traced with 20,948 flops.
* gated flops 98.98% (20,740 of 20,954); SLVT 0.41% (636 of 156,830
  cells).
* scan flush: 64 of 64 chains, lengths 54 to 332.
* four-state run: passed, with 569 samples after release and 6 register
  reads.
* ``reset-paths``: 93.2 ps from ``cfg_rst_n`` to ``reg_ack`` at SS, bound
  1,000 ps.
* power ratios: 5.17% (idle) and 61.68% (Haar) of 80.54 mW of standard
  cells at full load.
* clock report: ``clk`` 450.0 to 541.5 ps (mean 503.6, skew 91.5) slow and
  285.2 to 340.7 ps (mean 313.7, skew 55.6) fast; ``cfg_clk`` 77.0 to 79.9
  ps slow and 46.8 to 50.3 ps fast.

``make release`` on the same build, 20:47 to 22:22 UTC: ``SIGNOFF PASS
mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the release bars and the record check (61 of 61 figures
against the ``runs/signoff.csv`` that this run wrote). Every figure equals
the sign-off run's but the RTL simulation's time. Run 37's layout is
release 1.3 (``release-1.3.rst``).
