Run 33: release 1.2, the clean run of 0da0d60
=============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``0da0d60`` with an empty build folder, from 11:30 UTC on 2026-12-25, then
``make release`` on its build. ``0da0d60`` has both mends of run 32's
recipe faults (``f5ef81d``, ``6531627``) and the mend of ``make
check-recipes`` for a checkout without a build folder; the base flow, the
ECO scripts and the configurations are those of run 32's commit
``0b24101``. The ECO's route is the full reroute on the kept guides
(``ECO1_ROUTE=full``), the fallback after the three attempts of runs 30 and
31 (``30-eco1-revision.rst``). The run shared the machine with a local CI
run (``.ci/run`` on a fresh clone of ``0da0d60``, rc 0) from 11:31 to
11:56 UTC.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis of the patched copy and of the frozen RTL
     - 11:30 to 11:43 UTC (patched copy to 11:37)
   * - base flow, floorplan to the final stage
     - floorplan and placement 11:43 to 11:57, clock tree to 12:06, global
       route to 12:23, detailed route to 13:30, hold ECO round 1 13:33 to
       14:43, its check to 14:48, the threshold-voltage step and its check
       to 14:56, final stage to 15:03. ``5_route.odb`` and ``6_final.odb``
       are byte for byte run 29's and run 32's (``6_final.odb`` SHA-256
       ``8700a5d4...``)
   * - ECO 1: change finder and edits
     - the same 6 changed registers, 62 gates and 8 tie cells as in runs
       30 and 32; 70 cells added, 18 gates removed; edits ended 15:04
   * - ECO 1: route (``ECO1_ROUTE=full``, 12 threads)
     - every signal net's wiring rebuilt on the kept guides, violations
       after each pass 47,408, 6,380, 4,475, 105, 4, 0 (as in run 32);
       15:04 to 16:16 UTC, 71.8 min, of which 66.5 min in the router,
       peak 47,819 MB (46.7 GiB, as in run 32; run 32: 62.0 min, 57.8 in
       the router; the same passes ran about 15% slower here, with the same
       results). ``5_eco.odb`` is byte for
       byte run 32's (SHA-256 ``536d4be2...``)
   * - ECO 1: check at SS, FF and TT on its own extraction
     - margins kept: hold +18.2 / +7.3 / +15.3 ps at SS / FF / TT, setup
       +18.5 ps at SS, slew 3.8% and load 9.9% under their limits at the
       least; 16:16 to 16:20 UTC
   * - ECO 1: final stage and GDS
     - 16:20 to 16:28 UTC, one GDS merge
   * - sign-off run
     - 16:28:16 to 17:21:50 UTC (the routing check ended last, 3,222 s after the start)
   * - ``make signoff``'s own steps beside it
     - power ratios (idle 5.10%, Haar 61.63% of 80.75 mW, passed), hand-off
       views of the ECO's database, unit sizes (157,159 cells, 21,414.5
       um2), floorplan (0 failures), cells (gated flops 98.99%, SLVT 0.47%,
       0 failures), scan flush (64 of 64 chains), four-state run on the
       patched RTL (passed), clock report (``clk`` 419.7 to 539.5 ps slow,
       skew 119.8 ps), the ``[frozen]`` list (matches the 18 removed
       cells), and the comparison of release 1.1's views with the ECO's
       (the same as run 32's: LEF 65,803 and 65,967 lines, 1,051 pins, 0
       differ; 3,410 / 3,414 / 3,405 of 3,430 Liberty tables moved at SS /
       TT / FF, largest 10.1 / 11.2 / 13.0 ps, ``scan_en`` against
       ``cfg_clk``). Every one passed; the target waited for the sign-off
       run, printed its end and ended at 17:41 UTC with exit 0 (its output
       has no error line from make)
   * - ``make release``
     - 16:36:16 to 17:31:02 UTC, started 8 min after the sign-off run:
       ``SIGNOFF FAIL mctf_eco1 (not signed off): 29 passed; failed: goals;
       not applicable: antenna, rebuilt, levels, faults``. The release bars
       allow nothing open, so the pending goal fails there; the record
       check passed 43 of 43 against the rows that ``--record`` wrote, and
       every other check passed. The target listed the hand-off folder (the
       same files and sizes as run 32's, ``release-1.2.rst``) and exited
       with an error, as it must on a verdict other than ``SIGNOFF PASS``

The base flow and ECO 1 up to the GDS took 4 h 58 min (11:30 to 16:28
UTC), the sign-off run 54 min more: 5 h 52 min from the clean checkout to
the verdict at ``NUM_CORES=12`` (run 32: 5 h 28 min). The difference is in
the routers' passes, about 15% slower here for the same results, and in
the local CI run that shared the machine during the first 25 minutes.
ECO 1's own part after the base flow took 85 min: edits 1 min (15:03 to
15:04), route 71.8 min, check 4 min, final stage and GDS 8 min.

Sign-off
--------

``SIGNOFF OPEN mctf_eco1 (not signed off): 28 passed; open: goals; not
applicable: antenna, rebuilt, levels, faults, record``, the same verdict and
the same figures as run 32, since the databases are the same. The one open
item is the goal ``nets_rerouted``, listed in ``signoff/pending``: 63,693
nets whose wiring changed (at most 191), the cost of the full reroute. The
other 20 of 21 goals passed: ``cells_moved`` 0, ``cells_resized`` 0,
``cells_added`` 70 (at most 70), ``cells_removed`` 18 (at most 18), hold
0.007301 ns (at least 0.006), setup 0.018477 ns (at least 0.010), and the
bench goals. ``--record`` wrote the 41 figures of ``mctf_eco1`` to
``runs/signoff.csv``; they equal the rows from run 32 byte for byte, so the
file did not change.

* frozen 7 of 7: ports, pins, pin order, outline, placement and clock tree
  as release 1.1 has them, the 18 removed gates the only changes.
* equiv 6 of 6 and rtl 7 of 7: the final netlist equals the patched RTL's
  synthesis, and that synthesis the patched RTL.
* slack 39 of 39, electrical 13 of 13, clocks 16 of 16 (port skew of
  ``clk`` 47.3 ps at SS, limit 50; clock slew at the registers 52.4 ps at
  TT, limit 60), corners 11 of 11, exceptions, constrained, sdc.
* routing 6 of 6 (0 violations, 0 of 157,202 signal nets open), lvs 7 of
  7, drc 3 of 3 on the 112 windows that the deck drew of 560 (38,550
  markers in 14 rules that stock blocks also break, not judged), ir 2 of 2
  (1.19% VDD, 1.23% VSS, 8.62 mV).
* lock, size, placement, structure, grid, bench 16 of 16, design 14 of
  14, crossings, coverage, mutants, macros, gatesim 24 of 24, parasitics,
  power (125.2 mW).

Figures by mode and corner (sign-off report):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``func``
     - +18.5 / +151.3 / +218.2 ps
     - +18.2 / +15.3 / +7.3 ps
   * - ``shift``
     - +833.6 / +886.1 / +914.2 ps
     - +18.2 / +15.3 / +7.3 ps

Standard-cell area 21,414.5 um2 (release 1.1: 21,411.0), 157,159 cells
(157,107), 805,433 um of wire (805,128), power 125.2 mW at full load
(``workload`` at TT, the same as release 1.1).
