Run 32: ECO 1 (release 1.2 candidate), the clean run of 0b24101
===============================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``0b24101`` with an empty build folder, from 05:26 UTC: release 1.1's
database rebuilt by the base flow, then ECO 1 on it (``eco/eco1.mk``) with
the route that rebuilds every signal net's wiring on the kept guides
(``ECO1_ROUTE=full``, the fallback after the three attempts of run 30 and
31, ``30-eco1-revision.rst``), and ``signoff run signoff/mctf_eco1.toml``
with the project's own checks. ``make release`` ran on its build beside the
end of the sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis of the patched copy and of the frozen RTL
     - 05:26 to 05:37 UTC (patched copy first)
   * - base flow, synthesis to the final stage
     - 05:37 to 08:42 UTC: floorplan and placement to 05:51, clock tree to
       05:59, global route to 06:12, detailed route to 07:20 (0 violations,
       724,916 um of wire), hold ECO round 1 to 08:27 (6,567 hold buffers,
       every signal net rerouted, 0 violations), its check, the
       threshold-voltage step and its check to 08:38, final stage to 08:42.
       Every figure repeats run 29's, and ``6_final.odb`` is byte for byte
       run 29's (SHA-256 ``8700a5d4...``)
   * - ECO 1: change finder and edits
     - the same 6 changed registers, 62 gates and 8 tie cells as in run 30;
       70 cells and 130 fill cells added, 18 gates and 67 fill cells
       removed, 107 nets with changed pins; edits at 08:42
   * - ECO 1: route (``ECO1_ROUTE=full``, 12 threads)
     - every signal net's wiring rebuilt on the kept guides, violations
       after each pass 47,408, 6,380, 4,475, 105, 4, 0; 62.0 min, peak
       46.7 GB, 08:42 to 09:44 UTC
   * - ECO 1: check at SS, FF and TT on its own extraction
     - margins kept at every corner: hold +18.2 / +7.3 / +15.3 ps at SS /
       FF / TT (at least 6), setup +18.5 ps at SS (the check's 15 ps), slew
       3.8% and load 9.9% under their limits at the least; 09:44 to 09:49
       UTC, no ``5_eco.failed``
   * - ECO 1: final stage and GDS
     - 09:49 to 09:54 UTC, one GDS merge
   * - sign-off run
     - 09:54:47 to 10:54:59 UTC (the routing check ended last, 60 min
       after the start)
   * - ``make signoff``'s own steps beside it
     - power ratios (passed), hand-off views of the ECO's database, then
       the recipe's faults (below); the target ended at 10:37 UTC, before
       the sign-off run, with exit 2
   * - own checks, by hand on the same build with the mended recipe
       (``6531627``)
     - from 10:43 UTC (below)

The base flow and ECO 1 up to the GDS took 4 h 28 min (05:26 to 09:54
UTC), the sign-off run 60 min more: 5 h 28 min to the verdict at
``NUM_CORES=12`` (run 29: 4 h 42 min to release 1.1's verdict). ECO 1's
own part after the base flow took 72 min: edits 0.3 min, route 62.0 min
at 46.7 GB, check 4.5 min, final stage and GDS 5 min (the patched
synthesis, 5 min, and the change finder ran at the start).

Sign-off
--------

``SIGNOFF OPEN mctf_eco1 (not signed off): 28 passed; open: goals; not
applicable: antenna, rebuilt, levels, faults, record``. The one open item
is the goal ``nets_rerouted``, listed in ``signoff/pending`` since run 31:
63,693 nets whose wiring changed (at most 191), the cost of the full
reroute. The other 20 goals passed: ``cells_moved`` 0, ``cells_resized`` 0,
``cells_added`` 70 (at most 70), ``cells_removed`` 18 (at most 18), hold
0.007301 ns (at least 0.006) and setup 0.018477 ns (at least 0.010).
``--record`` wrote the 41 figures of ``mctf_eco1`` to ``runs/signoff.csv``,
which is committed from this run.

* frozen: ports, pins, pin order, outline, placement and clock tree as
  release 1.1 has them, with the 18 removed gates the only changes that
  its ``except`` list allows.
* equiv: the final netlist equals the patched RTL's synthesis, and rtl:
  that synthesis equals the patched RTL (32 of 64,261 compare points on
  random cycles, as in run 29).
* slack: below, in both modes at SS, TT and FF; electrical 13 of 13;
  clocks 16 of 16, port skew of ``clk`` 47.3 ps at SS (limit 50), clock
  slew at the registers 52.4 ps at TT (limit 60).
* routing: 0 violations, 0 of 157,202 signal nets open; drc: passed on the 112 windows that the deck drew
  of 560 (38,550 markers in 14 rules that stock blocks also break, not
  judged; run 29: 38,262 in 13); lvs: 0 of 157,204 nets open.
* Also passed: lock, size, placement, structure, grid, bench (16 of 16,
  the same cycle figures as run 29), design, mutants (100%, 80% of control,
  the same four control survivors), crossings, coverage (99.58% of lines,
  99.29% of branches), macros, gatesim 24 of 24, parasitics, corners,
  power (125.2 mW), ir (1.23%, 8.62 mV), exceptions, constrained, sdc.

``make release`` on the same build (10:03 to 11:05 UTC, started 8 min
after the sign-off run so that its record check would read the rows that
``--record`` wrote at 10:55): ``SIGNOFF FAIL mctf_eco1 (not signed off): 29
passed; failed: goals; not applicable: antenna, rebuilt, levels,
faults``. The release bars allow nothing open, so the pending goal
``nets_rerouted`` fails there; the record check passed (43 of 43 figures
against the ``mctf_eco1`` rows of ``runs/signoff.csv``), and every other
check passed. The target then listed the hand-off folder
(``build/flow/views-eco1``) and exited 2 on the same ``exit`` fault as
``make signoff``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes, release 1.2 candidate (run 32)
     - bytes, release 1.1 (run 29)
   * - ``6_final.gds``
     - 202,427,650
     - 202,412,012
   * - ``6_final.spef``
     - 250,231,765
     - 250,207,143
   * - ``6_final.v``
     - 19,028,608
     - 19,021,660
   * - ``6_views.sdc``, ``func.sdc``, ``shift.sdc``
     - 371,480, 5,153, 4,555
     - the same
   * - ``mctf.lef``
     - 2,159,249
     - 2,152,512
   * - ``mctf_fast.lib``, ``mctf_slow.lib``, ``mctf_typ.lib``
     - 624,235, 625,183, 624,624
     - 624,230, 625,183, 624,625
   * - ``power/activity/*.saif`` (haar, idle, workload)
     - 81,078,012, 77,153,157, 86,629,864
     - 81,062,311, 77,137,582, 86,613,823
   * - ``power/*.rpt``, ``power/manifest.json``
     - 2,120, 2,120, 713, 2,130; 1,755
     - 2,120, 2,120, 713, 2,130; 1,757

Faults of ``make signoff`` in this run
--------------------------------------

``make signoff`` exited 2 at 10:37 UTC, 18 min before the sign-off run it
had started ended, for two faults of the project's own recipe that no
earlier run had reached (trial run 30 did not run these steps):

* The sign-off and release recipes are macros called with ``$(call)``,
  which expands ``$$$$`` to ``$$`` and passes that to the shell, where
  ``$$`` is its process number. So the loop over the own checks asked make
  for ``6936check`` four times, the extra steps (the ``[frozen]`` list
  check and the views comparison) for ``6936extra``, ``wait`` was given
  ``6936run`` and did not wait for the sign-off run, and ``exit
  6936status`` ended the recipe with an error. ``make release`` has the
  same ``exit``. Mended in ``f5ef81d``, with ``make check-recipes`` in
  ``make ci``, which expands both recipes and fails when the shell would
  get ``$$`` (it failed on copies with the old escape in either macro).
* The size table by unit stopped on the 62 ECO gates (``eco1__NNN_``),
  whose names matched no unit and no flow step. They are now counted as
  synthesis gates and given the unit their inputs come from (``6531627``).

Neither fault touches the database or the sign-off run, whose verdict and
figures stand. The own checks that the recipe skipped then ran by hand on
the same build, from a clone advanced to ``6531627`` (``make check-floorplan
check-cells scan-flush four-state VARIANT=eco1`` with the ECO's final
database, ``make unit-sizes VARIANT=eco1``, ``make eco1-except`` and ``make
eco1-views-compare``). This run is therefore not the clean run of a release
commit that ends with ``make signoff`` exiting 0; that run is still to be
made, on a commit with both mends.

Own checks on the ECO's final database:

* power ratios (in the target): idle 5.10% (limit 15%), Haar 61.63%
  (limit 75%) of 80.75 mW of standard-cell power at full load, passed;
* clock report (in the target): ``clk`` 419.7 to 539.5 ps (mean 476.4,
  skew 119.8) slow, 266.6 to 340.7 ps (mean 297.0, skew 74.2) fast;
  ``cfg_clk`` skew 2.6 and 2.8 ps;
* floorplan: 0 failures, 64 chains with 20,954 of 20,954 scan flops;
* cells: gated flops 98.99% (20,746 of 20,958), SLVT 0.47% (733 of
  157,159), 0 failures;
* scan flush: 64 of 64 chains pass on the final netlist;
* four-state run on the patched RTL: passed (569 samples after release, 6
  register reads, 0 errors);
* unit sizes: 157,159 cells and 21,414.5 um2, the ECO's gates with the
  register file and bridge;
* ``[frozen]`` list: matches the 18 removed cells;
* views comparison (``eco/compare_views.py`` on release 1.1's views, made
  from this build's base database, and the ECO's): LEF differs (65,803 and
  65,967 lines), all in the obstructions; 1,051 pins, 0 differ. Liberty
  tables moved: 3,410 of 3,430 at SS (largest 10.1 ps, ``scan_en`` setup
  against ``cfg_clk``), 3,414 at TT (11.2 ps), 3,405 at FF (13.0 ps); data
  ports up to about 5 ps; one pin capacitance moved (``cfg_clk``, 0.0021
  fF). The compare ran from the script on the finished views while the
  target's power run of release 1.1's views was still going (11:14 UTC).

Before and after
----------------

Run 29 (release 1.1, ``276d036``), trial run 30 (the ECO with the route of
the changed nets, on a copy of run 29's build) and run 32, from each run's
sign-off report unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 30 (trial)
     - run 32
   * - verdict
     - ``SIGNOFF PASS mctf``, 28 passed
     - ``SIGNOFF FAIL mctf_eco1``, 25 passed
     - ``SIGNOFF OPEN mctf_eco1``, 28 passed, open: goals
       (``nets_rerouted``)
   * - cells added, removed, moved, resized
     - none
     - 70, 18, 0, 0
     - 70, 18, 0, 0 (and 130 fill cells for 67)
   * - nets rerouted (wiring changed), wires kept
     - none
     - 123; every other net's wire kept
     - 63,693 of 157,202 signal nets; the others' wiring came out
       the same
   * - hold, ``func`` and ``shift`` alike: SS / TT / FF
     - +19.0 / +16.0 / +7.7 ps
     - +19.0 / +16.0 / +7.7 ps
     - +18.2 / +15.3 / +7.3 ps
   * - setup, ``func``: SS / TT / FF
     - +16.8 / +147.2 / +214.6 ps
     - +16.8 / +146.9 / +214.5 ps
     - +18.5 / +151.3 / +218.2 ps
   * - setup, ``shift``: SS / TT / FF
     - +833.8 / +885.4 / +913.3 ps
     - +833.8 / +885.4 / +913.3 ps
     - +833.6 / +886.1 / +914.2 ps
   * - port skew, ``clk`` at SS; clock slew at TT
     - 47.5 ps; 50.9 ps
     - not taken
     - 47.3 ps; 52.4 ps
   * - placed cells
     - 157,107
     - 157,159
     - 157,159
   * - standard-cell area
     - 21,411.0 um2
     - 21,414.5 um2
     - 21,414.5 um2 (+3.5 um2)
   * - wire
     - 805,128 um
     - 805,386 um
     - 805,433 um (+305 um)
   * - power, ``workload`` at TT (sign-off)
     - 125.2 mW
     - 125.2 mW
     - 125.2 mW
   * - standard-cell power at full load, idle and Haar ratios (own run)
     - 80.75 mW, 5.10%, 61.63%
     - not run
     - 80.75 mW, 5.10%, 61.63%
   * - IR drop, worst rail
     - 1.23% (8.62 mV)
     - 1.23%
     - 1.23% (8.62 mV)
   * - ECO's route: time, peak memory
     - hold ECO's reroute 73.3 min, 47.8 GB
     - 21 min in two sessions, about 10 GB
     - 62.0 min, 46.7 GB
   * - ECO's time, edits to GDS
     - hold ECO 98.7 min
     - about 43 min
     - 72 min (edits 0.3, route 62.0, check 4.5, final stage and GDS 5)
   * - whole run at ``NUM_CORES=12``
     - 4 h 42 min from a clean checkout
     - 1 h 37 min on the copied build
     - 5 h 28 min from a clean checkout to the verdict

The full reroute took 0.4 ps of hold at FF (+7.7 to +7.3 ps), 0.8 ps at
SS and 0.7 ps at TT, and gave 1.7 ps of setup at SS; every margin of the
release stays (hold at least 6 ps, setup at least 10 ps). Run 32's wiring
differs from run 29's on 63,693 nets, about two fifths of them: the router
rebuilt every signal net on the same guides at the same thread count, and
the rest came out as before.
