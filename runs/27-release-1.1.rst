Run 27: release 1.1, the clean run of eeea578
=============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``eeea578`` with an empty build folder, from 09:35 UTC, then ``make
release`` on its build. Main's changes since release 1.0 (run 24, commit
``473bbc0``) are the sign-off goals (hold at least 6 ps at every corner in
both modes, setup at least 10 ps at SS), the ECO's margins (hold aimed at
14 ps, 12 ps of setup kept at SS for each hold buffer, a check at SS, FF and
TT for 6 ps of hold after each round) and post-route stages that keep their
outputs and run once (``17f8046``, ``e83a738``; see
``26-incremental-eco.rst``). ``rtl/``, ``constraints/`` and the flow up to
the detailed route are those of release 1.0.

Stages
------

Up to the detailed route the run repeated run 24 figure for figure (9,540
hold buffers at the clock tree, 613 at global route), as runs at a fixed
thread count do; its detailed route equalled run 26's (724,916 um of wire).
The ECO's first round equalled run 26's trial 3 (same buffers, same check
figures).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 09:35 to 09:51 UTC
   * - clock tree
     - 9,540 hold buffers after repair, 09:51 to 09:58 UTC
   * - global route
     - no overflow, 613 hold buffers, 09:58 to 10:12 UTC
   * - detailed route
     - 0 violations, 724,916 um of wire, 10:12 to 11:24 UTC (72 min, peak
       48.9 GB with swap)
   * - ECO, round 1
     - port balancing: copies -20.4 to +17.9 ps from the mean of 1,513 port
       registers (441.2 ps at SS), one buffer ahead of
       ``u_gate_intake.u_cell_clone2``, then -11.7 to +16.7 ps; setup at SS
       +6.1 ps before sizing, +17.6 ps after 105 cells resized; 6,356
       endpoints under 14 ps of hold at FF, 6,567 hold buffers, 57 scan port
       buffers, 320 slew buffers; 13,678 touched nets, every signal net's
       wiring (143,260 nets) rebuilt on kept guides: detailed route 65.8 min,
       peak 47.8 GB, 0 violations, 805,127 um of wire; 11:24 to 12:45 UTC
   * - ECO check after round 1
     - SS: hold +19.0 ps, setup +12.4 ps (1 endpoint under the 15 ps
       reported), slew 0.6% over its limit on 1 pin (short), load 15.1%
       under; FF: hold +7.7 ps, setup +214.6 ps; TT: hold +16.0 ps, setup
       +147.2 ps. So a second round ran
   * - ECO, round 2
     - port balancing: copies -12.7 to +15.6 ps, no buffer; setup at SS
       +12.4 ps, +16.1 ps after 2 cells resized; 409 endpoints under 14 ps
       of hold at FF, 409 hold buffers, 45 slew buffers on 11 nets; 876
       touched nets, every signal net's wiring (156,516 nets) rebuilt:
       detailed route 56.6 min, peak 47.8 GB, 0 violations, 809,034 um of
       wire; 12:45 to 13:55 UTC
   * - ECO check after round 2
     - SS: hold +19.4 ps, setup +16.5 ps, slew 12.2% over its limit on 6
       pins (short), load 15.1% under; FF: hold +11.7 ps, setup +213.2 ps;
       TT: hold +16.1 ps, setup +145.2 ps. So a third round ran
   * - ECO, round 3
     - port balancing: copies -11.8 to +16.6 ps, no buffer; setup at SS
       +16.5 ps, no sizing; 153 endpoints under 14 ps of hold at FF, 153
       hold buffers, 30 slew buffers on 6 nets; 342 touched nets, every
       signal net's wiring (157,233 nets) rebuilt: detailed route 65.6 min,
       peak 47.7 GB, 0 violations, 809,365 um of wire; 13:55 to 15:14 UTC
   * - ECO check after round 3
     - SS: hold +18.3 ps, setup +9.9 ps (5 endpoints under the 15 ps
       reported), slew 0.3% over its limit (6 pins short of the 1% margin),
       load 14.2% under; FF: hold +12.2 ps, setup +215.9 ps; TT: hold
       +15.5 ps, setup +148.8 ps. The third round was the last
       (``ECO_MAX_ROUNDS``), so the stage wrote ``5_eco.failed`` and the run
       went on with the third round's database
   * - final stage and GDS
     - 15:14 to 15:21 UTC, one GDS merge
   * - sign-off run, views and own checks
     - 15:21 to 16:22 UTC (slower than run 24's 40 min: run 28's trial
       shared the machine from 15:43)

The whole run took 6 h 47 min at ``NUM_CORES=12`` (run 24: 5 h 24 min),
and the ECO 3 h 49 min in its three rounds (80.5, 69.4 and 79.2 min, each
mostly its detailed route of every signal net).

Why the rounds did not converge
-------------------------------

Hold kept its margin from the first round on (FF +7.7, +11.7, +12.2 ps after
rounds 1 to 3). Each further round was started by slew at SS alone: one pin
0.6% over its limit after round 1, six pins 12.2% over after round 2, six
pins 0.3% over after round 3. The ECO chooses its slew buffers on the
round's input wiring and then rebuilds every signal net, so the wiring that
they were chosen on is gone. Setup at SS moved the same way, from +17.6 ps
(after sizing, on round 1's input wiring) to +12.4, +16.5 and +9.9 ps on
each round's new wiring.

The six short pins after round 3 all sit on one net: the inverted output of
the scan flop ``u_engine_b.u_bank_even.held_rd[1]`` (``SDFHx1``, the only
size of the scan flop), which drives the round's slew buffers
``eco3_slew_0`` to ``eco3_slew_2`` beside its own loads. No buffer ahead of
the loads makes the flop's own output faster.

Sign-off: ``SIGNOFF FAIL mctf (not signed off): 26 passed; failed:
electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. ``make signoff`` ended with an error, from the sign-off and from
``5_eco.failed``. ``make release`` was not run on this build, since its
sign-off failed.

* electrical: ``slew/func/SS`` and ``slew/shift/SS``, 1 pin over, worst
  ``eco3_slew_0/A`` 0.3209 ns (limit 0.32 ns), the net of the scan flop
  above.
* goals: ``setup_slack_ns`` 0.009866 (at least 0.01).

Before and after, run 24 (release 1.0, ``473bbc0``) against run 27
(``eeea578``), from each run's sign-off report unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 27
   * - verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF FAIL``, 26 passed (electrical, goals)
   * - hold, ``func`` and ``shift`` alike: SS / TT / FF
     - +7.9 / +6.5 / +3.8 ps
     - +18.3 / +15.5 / +12.2 ps
   * - setup, ``func``: SS / TT / FF
     - +13.0 / +150.9 / +218.0 ps
     - +9.9 / +148.8 / +215.9 ps
   * - setup, ``shift``: SS / TT / FF
     - +833.9 / +886.0 / +913.8 ps
     - +833.9 / +885.0 / +913.1 ps
   * - worst slew at SS
     - 0.3136 ns (limit 0.32)
     - 0.3209 ns (over)
   * - port skew, ``clk`` at SS
     - 46.8 ps
     - 47.1 ps
   * - ECO rounds, time
     - 2, 2 h 46 min
     - 3, 3 h 49 min
   * - ECO hold buffers (and slew buffers)
     - 652 (368)
     - 7,129 (395)
   * - nets rerouted
     - every signal net in each round (touched: 1,784 and 350)
     - every signal net in each round (touched: 13,678, 876 and 342)
   * - peak memory of a detailed route
     - about 47 GB
     - 47.8 GB (48.9 GB in the flow's own route)
   * - placed cells
     - 151,240
     - 157,744
   * - standard-cell area
     - 20,985.7 um2
     - 21,460.8 um2 (+2.3%)
   * - wire
     - 749,764 um
     - 809,365 um (+7.9%)
   * - power, ``workload`` at TT (sign-off)
     - 124.3 mW
     - 125.2 mW
   * - standard-cell power, ``workload`` / idle / Haar (own power-ratio run)
     - 79.93 mW / 5.13% / 61.74%
     - 80.83 mW / 5.10% / 61.63%
   * - IR drop, worst rail
     - 1.23% (8.62 mV)
     - 1.23% (8.62 mV)
   * - whole run at ``NUM_CORES=12``
     - 5 h 24 min
     - 6 h 47 min (sign-off shared with another run)

Also passed: bench 16 of 16 with the same cycle figures as run 24,
coverage (99.58% of lines, 99.29% of branches), mutants (100%, 80% of
control), equivalence, gate-level simulation 24 of 24, LVS, DRC (0
violations; 38,355 markers of the stock rules, not judged), IR drop,
clocks, and every other goal (15 of 16). Own checks on the final database:
floorplan 0 failures, gated flops 98.99% (20,746 of 20,958), SLVT 0.46% (729
of 157,744), scan flush 64 of 64 chains, four-state run passed (569 samples
after release, 6 register reads), power ratios 5.10% (idle) and 61.63%
(Haar) of 80.83 mW, clock report ``clk`` 266.7 to 340.2 ps (skew 73.5 ps)
fast. The hand-off views were built.

So the higher hold aim did what it was for: hold at FF went from +3.8 to
+12.2 ps, above the 6 ps goal at every corner and in both modes, for 6,477
more hold buffers, 2.3% more cell area and 0.9 mW. What failed is what
each full reroute moves: slew on one net and setup at SS, by 0.3% and
0.13 ps.

The threshold-voltage step and run 28
-------------------------------------

``d2f9a90`` and ``5a46b10`` add a step to the ECO (``flow/eco_vt.tcl``):
after a round whose check is short only on slew, or reads setup at SS under
15 ps, with hold and load kept at every corner, it swaps the drivers of the
short pins and the cells on the short setup paths for their SLVT twins. In
the ASAP7 library a cell and its SLVT twin differ only in their implant
layers (same outline, same pins), so no wire changes and no route runs; the
check then reads SS, FF and TT again, and no further round runs when it
keeps every margin. In run 27 that step would have followed round 1, whose
check was short only on slew (one pin, 0.6%) with setup at +12.4 ps.

Run 28 is the trial of that step on run 27's third-round database, by hand
in a separate build folder (final stage, GDS and sign-off run on the
result; no ECO round ran again):

* First trial (``d2f9a90``): 4 cells swapped (the scan flop above by its
  driver rule, three AND-OR cells by ``repair_timing -sequence vt_swap``);
  the ECO check gave slew 12.2% under its limit and setup +16.4 ps at SS,
  hold +12.2 ps at FF. The sign-off then found 12 nets open (LVS) with no
  parasitics: the wires of every net on the three cells that the resizer
  swapped were gone, since the resizer runs with the global router's state
  loaded. So ``5a46b10`` splits the step: one session chooses the swaps and
  writes them to a list, and a second session, with no timer or router
  loaded, swaps the listed masters in the database alone and fails unless
  every net keeps its wire.
* Second trial (``5a46b10``): the same 4 swaps, 157,575 nets with wires
  before and after.

  Its ECO check: SS hold +18.3 ps, setup +15.0 ps, slew 12.2% and load
  14.2% under their limits; FF hold +12.2 ps, setup +215.9 ps; TT hold
  +15.5 ps, setup +148.8 ps; margins kept at every corner.
* Its sign-off run (``signoff run signoff/mctf.toml``, from 16:31 UTC) had
  not ended when this record was written (17:15 UTC): every check that had
  reported passed (lock, size, structure, placement, design, bench, grid,
  coverage, mutants, crossings, equiv, lvs with no open net, gatesim,
  macros, electrical 13 of 13, parasitics, slack, corners, power, drc, ir,
  rtl, exceptions, clocks, constrained, sdc), and its routing check was
  still running, so it has no verdict. It is not clean evidence either way:
  the first trial's sign-off was still running in the same output folder
  for its first four minutes (the second trial was started over it), which
  mixed the two runs' lines in one log and left the first run's report in
  the folder. The first trial's own verdict, ``SIGNOFF FAIL`` with the 12
  open nets, is that report.

What a release of main needs next: a clean ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` of ``5a46b10`` or later, in which the
threshold-voltage step should follow round 1 (about 1 h 20 min of ECO
instead of 3 h 49 min), then ``make release``. The release run compares the
build with ``runs/signoff.csv``, which holds run 24's figures: cell area and
wire of run 28's trial lie outside its tolerances (21,461 against 20,986 um2 within
420; 809,160 against 749,760 um within 15,000), so the csv must be the one
that the release build's ``--record`` writes.

Run 29 (``29-release-1.1.rst``) is that run, on ``276d036``: one ECO round
and the threshold-voltage step, ``SIGNOFF PASS``.
