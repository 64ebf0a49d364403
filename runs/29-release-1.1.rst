Run 29: release 1.1, the clean run of 276d036
=============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``276d036`` with an empty build folder, from 17:39 UTC, then ``make
release`` on its build. Against run 27 (``eeea578``) the only change to the
build is the ECO's threshold-voltage step (``d2f9a90``, ``5a46b10``; see
``27-release-1.1.rst``); ``rtl/``, ``constraints/`` and the flow up to the
ECO are those of release 1.0 (run 24, ``473bbc0``).

Stages
------

Up to the ECO's first check the run repeated run 27 figure for figure
(9,540 hold buffers at the clock tree, 613 at global route, 724,916 um of
wire after the detailed route, the same ECO buffers and check figures), as
runs at a fixed thread count do. The threshold-voltage step after round 1
chose the same two swaps as a trial of it on run 27's first-round database,
made by hand in a separate build folder at 3 threads while this run's ECO
sized its round (19:41 to 19:51 UTC; the same check figures).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 17:39 to 17:57 UTC
   * - clock tree
     - 9,540 hold buffers after repair, 17:57 to 18:06 UTC
   * - global route
     - no overflow, 613 hold buffers, 18:06 to 18:22 UTC
   * - detailed route
     - 0 violations, 724,916 um of wire, 18:22 to 19:40 UTC (78 min, peak
       47.6 GB)
   * - ECO, round 1
     - port balancing: copies -20.4 to +17.9 ps from the mean of 1,513 port
       registers (441.2 ps at SS), one buffer ahead of
       ``u_gate_intake.u_cell_clone2``, then -11.7 to +16.7 ps; setup at SS
       +6.1 ps before sizing, +17.6 ps after 105 cells resized; 6,356
       endpoints under 14 ps of hold at FF, 6,567 hold buffers, 57 scan port
       buffers, 320 slew buffers; 13,678 touched nets, every signal net's
       wiring (143,260 nets) rebuilt on kept guides: detailed route 73.3 min,
       peak 47.8 GB, 0 violations, 805,127 um of wire; 19:41 to 21:05 UTC
       (setup session 3.1 min, hold session with the route 81.2 min)
   * - ECO check after round 1
     - SS: hold +19.0 ps, setup +12.4 ps (1 endpoint under the 15 ps
       reported), slew 0.6% over its limit on 1 pin (short), load 15.1%
       under; FF: hold +7.7 ps, setup +214.6 ps; TT: hold +16.0 ps, setup
       +147.2 ps; 21:05 to 21:10 UTC. Short only on slew at SS with setup
       at SS under 15 ps, and hold and load kept at every corner, so the
       threshold-voltage step ran
   * - threshold-voltage step
     - choose (197 s): the one short pin, ``eco_hold_516/A`` at 0.6% over,
       is driven by ``_146618_`` (``AO21x1``), swapped to its SLVT twin, and
       no pin was then within 1% of its limit; 1 endpoint under 15 ps of
       setup at SS (+12.4 ps), and the resizer's threshold-voltage move
       swapped ``_217974_`` (``OA21x2``), giving +16.8 ps. Apply (7 s): 2
       cells swapped in the database, 156,938 nets with wires before and
       after
   * - ECO check after the step
     - SS: hold +19.0 ps, setup +16.8 ps, slew 3.7% and load 15.1% under
       their limits; FF: hold +7.7 ps, setup +214.6 ps, slew 16.2% under;
       TT: hold +16.0 ps, setup +147.2 ps; margins kept at every corner, so
       no second round ran and ``5_eco.odb`` is the step's database;
       21:13 to 21:19 UTC
   * - final stage and GDS
     - 21:19 to 21:27 UTC, one GDS merge
   * - sign-off run, views and own checks
     - 21:27 to 22:21 UTC (the routing check ended last, 54 min after the
       start)

The ECO took 98.7 min in all: one round of 84.3 min (setup session 3.1
min, hold session with its route 81.2 min) and its check 5.1 min, then the
threshold-voltage step 3.4 min and its check 5.9 min (run 27: three rounds,
3 h 49 min). The whole run took 4 h 42 min at ``NUM_CORES=12`` (run 24:
5 h 24 min, run 27: 6 h 47 min).

Sign-off
--------

``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and ``make signoff`` exited 0: the ECO stage
wrote no ``5_eco.failed`` and every own check passed. ``--record`` wrote
41 figures to ``runs/signoff.csv``, which is committed from this run.

* slack: setup and hold in both modes at SS, TT and FF, below. The worst
  hold path at FF runs from ``u_loader_a.u_even_queue.entry[0][133]`` to
  the address pin ``addr_in[5]`` of window bank ``u_engine_a.u_bank_even``,
  and at SS and TT from ``u_loader_b.hold[36]`` to the scan input of
  ``u_sequencer.u_window_intake.out_data[483]``; the worst setup path at
  SS is in ``u_engine_b.u_rotator`` (``gather_offset[2]`` to
  ``row_samples[38]``).
* electrical: no pin over its limit; worst slew 0.3081 ns at SS on
  ``eco_slew_7/A`` (limit 0.32), worst load 20.24 fF at FF (limit 23.04).
* goals: 16 of 16, with ``hold_slack_ns`` 0.007717 (at least 0.006) and
  ``setup_slack_ns`` 0.016842 (at least 0.01).
* clocks: port skew of ``clk`` 47.5 ps at SS, 34.6 ps at TT, 26.3 ps at FF
  (limit 50 ps); clock slew at the registers 50.9 ps at TT (limit 60).
* ir: 1.19% on ``VDD`` (8.35 mV), 1.23% on ``VSS`` (8.62 mV).
* routing: 0 violations, 0 shorts, 0 of 157,150 signal nets open; lvs: 0
  of 157,152 nets open.
* drc: passed on the 112 windows that the deck drew of 560 (38,262 markers
  in 13 rules that stock blocks also break, not judged).
* Also passed: bench 16 of 16 with the same cycle figures as runs 24 and 27,
  coverage (99.58% of lines, 99.29% of branches), mutants (100%, 80% of
  control; the four control survivors are listed in the README), equivalence, the RTL proof
  (32 of 64,261 compare points on random cycles), gate-level simulation 24
  of 24, power (125.2 mW, ``workload`` at TT), exceptions, constrained, sdc.

``make release`` on the same build (22:22 to 23:18 UTC): ``SIGNOFF PASS
mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the release bars and the record check (43 of 43 figures
against the ``runs/signoff.csv`` that this run wrote); every figure but
the RTL simulation's time equals the sign-off run's. The release is told in ``release-1.1.rst``.

Own checks on the final database: floorplan 0 failures, gated flops 98.99%
(20,746 of 20,958), SLVT 0.47% (733 of 157,107), scan flush 64 of 64
chains, four-state run passed, power ratios 5.10% (idle) and 61.63% (Haar)
of 80.75 mW, clock report ``clk`` 419.5 to 540.1 ps (skew 120.5 ps) slow and
266.4 to 341.3 ps (skew 74.8 ps) fast. The hand-off views were built.

Before and after
----------------

Run 24 (release 1.0, ``473bbc0``), run 27 (``eeea578``, not released) and
run 29 (release 1.1), from each run's sign-off report unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 27
     - run 29
   * - verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF FAIL``, 26 passed (electrical, goals)
     - ``SIGNOFF PASS``, 28 passed
   * - hold, ``func`` and ``shift`` alike: SS / TT / FF
     - +7.9 / +6.5 / +3.8 ps
     - +18.3 / +15.5 / +12.2 ps
     - +19.0 / +16.0 / +7.7 ps
   * - setup, ``func``: SS / TT / FF
     - +13.0 / +150.9 / +218.0 ps
     - +9.9 / +148.8 / +215.9 ps
     - +16.8 / +147.2 / +214.6 ps
   * - setup, ``shift``: SS / TT / FF
     - +833.9 / +886.0 / +913.8 ps
     - +833.9 / +885.0 / +913.1 ps
     - +833.8 / +885.4 / +913.3 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.3136 ns
     - 0.3209 ns (over)
     - 0.3081 ns
   * - port skew, ``clk`` at SS
     - 46.8 ps
     - 47.1 ps
     - 47.5 ps
   * - ECO rounds, time
     - 2, 2 h 46 min
     - 3, 3 h 49 min
     - 1 and the threshold-voltage step, 1 h 39 min
   * - ECO hold buffers (and slew buffers)
     - 652 (368)
     - 7,129 (395)
     - 6,567 (320)
   * - cells swapped to SLVT by the ECO
     - none
     - none
     - 2
   * - hold buffers in all, flow and ECO (unit-size table)
     - 10,804
     - not taken
     - 16,719
   * - nets rerouted
     - every signal net in each round (touched: 1,784 and 350)
     - every signal net in each round (touched: 13,678, 876 and 342)
     - every signal net once (143,260; touched: 13,678)
   * - peak memory of a detailed route
     - about 47 GB
     - 47.8 GB (48.9 GB in the flow's own route)
     - 47.8 GB (47.6 GB in the flow's own route)
   * - placed cells
     - 151,240
     - 157,744
     - 157,107 (+3.9%)
   * - standard-cell area
     - 20,985.7 um2
     - 21,460.8 um2
     - 21,411.0 um2 (+2.0%)
   * - wire
     - 749,764 um
     - 809,365 um
     - 805,128 um (+7.4%)
   * - power, ``workload`` at TT (sign-off)
     - 124.3 mW
     - 125.2 mW
     - 125.2 mW (+0.7%)
   * - standard-cell power, ``workload`` / idle / Haar (own power-ratio run)
     - 79.93 mW / 5.13% / 61.74%
     - 80.83 mW / 5.10% / 61.63%
     - 80.75 mW / 5.10% / 61.63%
   * - IR drop, worst rail
     - 1.23% (8.62 mV)
     - 1.23% (8.62 mV)
     - 1.23% (8.62 mV)
   * - whole run at ``NUM_CORES=12``
     - 5 h 24 min
     - 6 h 47 min (sign-off shared with another run)
     - 4 h 42 min

So the ECO's higher hold aim and its threshold-voltage step give what the
release asked for in one round: hold at least +7.7 ps at every corner in
both modes (goal 6 ps), setup +16.8 ps at SS (goal 10 ps), slew and load
within their limits. The cost of the margin against release 1.0 is 5,915
more hold buffers (16,719 against 10,804), 5,867 more cells (+3.9%),
425.3 um2 of standard-cell area (+2.0%), 55,364 um of wire (+7.4%) and
0.8 mW at full load (+0.7%; +0.82 mW of standard-cell power in the own
run). The run took 42 min less than run 24, since one round was enough.

Hold at FF, +7.7 ps, is the least margin left: 1.7 ps over the goal. It
is the FF figure of the ECO's first-round check, which the flat analysis of
the top may read 4 to 6 ps worse; the ECO aims at 14 ps at FF and its own
full reroute takes up to about 7 ps of that (run 24: 7.1 ps, run 29: 6.3 ps).
The worst FF hold path ends at a window bank's address pin, whose SRAM
timing is the typical view with a 10% derate.
