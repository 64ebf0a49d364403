Run 21: clean run of commit d62d535, signed off but for the offsets goal
=========================================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
commit ``d62d535`` with an empty build folder (``build/`` a link to a new
folder under ``/var/cache``), from 02:37 to 06:29 UTC: 3 h 52 min. The
commit's flow files differ from run 17's (``d924571``) only in the ECO
(``flow/eco_hold.tcl`` and the ECO's settings in ``flow/config.mk``), so
every stage before the ECO had run 17's inputs. The ECO's slow session gave
the figures of run 17's (-48.4 ps before sizing, 91 cells sized, +15.9 ps on
its view) and of run 20's trial (51 nets named, 330 slew buffers, 790 nets
touched), which also ran on run 17's routed database.

Run 20
------

Run 20 ran the same ECO on run 17's routed database (``d62d535``, in run
17's clone). Its route reached 0 violations; the machine restarted during
its final stage, and the build folder was lost with it, so it has no
verdict. Run 21 repeats it from a clean checkout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - notes
   * - synthesis to detailed placement
     - 14 min
     - 137,053 cells synthesised
   * - clock tree
     - 7.6 min
     - designed tree, repair after it
   * - global route
     - 11.8 min
     - no overflow, timing and hold repair, 0 antenna violations
   * - detailed route
     - 1 h 17 min
     - 0 violations, peak 48.6 GB (with swap)
   * - ECO
     - 1 h 13 min
     - 91 cells sized, 64 hold, 57 scan port and 330 slew buffers; every
       signal net (145,020) routed again from the guides, 0 violations in
       the first attempt, 1 h 4 min of router time, peak 46.6 GB
   * - final stage and GDS
     - 8 min
     -
   * - sign-off, views, own checks
     - 41 min
     - sign-off run 2,105 s, beside the views and the own checks

Slew buffers
------------

The ECO listed 51 nets at SS and two more at FF whose pins were over, or
within their margin of, the slew or load limit. The slew margin of a pin
was 2% of the limit, widened by 1.5 times for a net of 64 loads or more,
1.2 from 32 and 1.1 below (``MCTF_ECO_SLEW_SPREAD``). Each net's loads were
cut into groups of at most 16 pins within 30 um; the group nearest to the
driver stayed on it and each other group went behind a BUFx4f at its
centre, on the driver's own net. Run 19's copies of the driving buffer,
which loaded the buffer trees of the placement, were not used.

Sign-off
--------

``SIGNOFF OPEN mctf (not signed off): 27 passed; open: goals; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The only
open item is the ``offsets`` run's predict tile time, 48.33 cycles against
42.67, under its row in ``signoff/pending``. Nothing failed.

Slack in ps, worst of each kind of check (``slack``, 39 of 39 items):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - TT hold
     - FF hold
   * - ``func``
     - +17.1
     - +139.3
     - +190.6
     - +5.3
     - +3.6
     - +0.4
   * - ``shift``
     - +834.9
     - +887.7
     - +914.5
     - +5.3
     - +3.6
     - +0.4

The worst setup path at SS runs from ``u_context_lift.update`` to a
lifting lane's ``step_1`` register; the worst hold path at FF and SS from
``u_loader_a.groups_loaded[4]`` to the scan input of
``u_engine_a.u_fetch.vector_word[5]``. Hold at FF has 0.4 ps left: the ECO
buffers endpoints below 3 ps of hold slack on its extraction of the wiring
before the ECO, and does not read the wiring that its own route produces,
so its margin is not kept after that route. This endpoint was not compared
between the two extractions.

Electrical (13 of 13): slew worst ``place13323/A`` 0.2645 ns at SS and
``_143781_/B`` 0.2439 ns at FF (limit 0.32); load worst ``_180369_/Y``
20.78 fF at FF (limit 23.04); every port has its buffer.

Clocks (16 of 16): port skew 38.5 ps at SS (limit 50), clock slew at the
registers 50.3 ps at TT (limit 60), mean ``clk`` arrival 466.1 ps (SS),
352.5 ps (TT), 289.8 ps (FF).

Other checks: LVS (metal traced to the cells' pins), DRC (0 markers outside
the 17 rules that stock blocks break too, 38,481 markers in those, not
judged; the deck ran on 112 of the die's 560 windows), equivalence to the
synthesised netlist and to the RTL (20,846 of 20,878 RTL registers proved,
the rest on 64 random runs of 20,000 cycles), gate-level simulation 24 of
24, routing (0 violations, 0 opens, 0 shorts, nothing above M7), power
123.3 mW (``workload``, TT, of which 44.4 mW the SRAMs' stated power), IR
drop 1.21% VDD and 1.32% VSS, crossings, constraints, corners, parasitics,
placement, grid, macros, bench, coverage (99.57% of lines, 99.53% of
branches) and mutants (100%, 85% of control).

Size: 145,996 cells placed, 20,404.7 um2 of standard cells and
6,407.9 um2 of SRAMs, 51.82% of the core; 705,410 um of wire,
1,495,966 vias.

Own checks
----------

* Floorplan check on the final database: utilization 47.98%, 64 scan
  chains traced with 20,656 of 20,656 flops, 0 failures.
* Cells: 98.98% of flops gated (20,450 of 20,660), 0.48% SLVT (694 of
  145,996), 0 failures.
* Scan flush on the final netlist: 64 of 64 chains, 54 to 328 flops long.
* Four-state reset run: 569 samples after release, 6 of 6 register reads,
  no unknown control output.
* Power ratios (TT, extracted, propagated clocks): idle 4.88% and Haar
  61.81% of the full load's 78.82 mW of standard-cell power.
* Clock report (extracted): ``clk`` 452.8 to 544.7 ps, mean 501.7, skew
  91.8 ps slow; 284.0 to 329.2 ps, mean 310.9, skew 45.2 ps fast;
  ``cfg_clk`` mean 72.8 ps slow and 44.3 ps fast.
* Views: GDS, abstract LEF with 1,024 reserved M7 tracks open, Liberty at
  SS, TT and FF (one session a corner), netlist, SPEF, each mode's SDC.

``make signoff`` exits non-zero for the sign-off's verdict (``OPEN``), as
it must while a goal is open; the ECO, the views and every own check
passed. ``runs/signoff.csv`` holds this run's main figures (``--record``).

After this run
--------------

Commit ``b7bb3a5`` lets the ECO run in several rounds (``ECO_ROUNDS``,
default 1); with one round the stage does what it did here. A second round
has not been run.
