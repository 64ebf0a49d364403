Run 24: the freeze at 4e9894d, the ECO's port balancing and the clean run
=========================================================================

Run 22 gave ``SIGNOFF FAIL`` because its ECO stopped on a bus net name and
the routed design went on without it (fixed in ``272a588``). Its placed
timing at SS also showed two paths that repair after the clock tree had to
close, and its routed clock tree left port skew 2.3 ps over the limit. This
record covers the changes made for them, run 23, which a machine restart
stopped in the ECO's route, and run 24, the clean run of the same commit.

Changes
-------

* ``4e9894d`` (RTL, new freeze). Run 22's placed worst path at SS, -29.8 ps
  from ``u_context_engine_b.update`` to the rotator's ``row_samples``, went
  through one buffer tree from the pass type's select to all 36 samples: the
  rotator's word unpacking now takes one registered copy of the pass type
  per word, held by a keep attribute. Its second path, -23.8 ps from
  ``res_ready`` to ``u_lift.res_row[7]``, came from the result row counter's
  carry chain starting at the transfer: the result counts now advance a
  cycle after each transfer, from a registered copy of it, as the target
  counts already did. Bench 16 of 16, coverage 99.58% of lines and 99.29% of
  branches, mutants 100% and 80% of control, unchanged (``make verify``).
* ``724f9d7`` (ECO). Run 22's routed tree had the port registers under
  ``u_gate_intake``'s copy ``clone7`` 47.5 ps early at SS against the mean of
  all port registers, 24 of them over the 50 ps allowed. The ECO's slow
  session now measures the port registers of each clock-gate copy on the
  extracted wiring and puts ``BUFx2_ASAP7_75t_L`` buffers ahead of each copy
  more than 20 ps early (``MCTF_ECO_PORT_EARLY``), up to three rounds; the
  hold session puts the same buffers in before its own analysis, and the
  incremental global route starts ahead of them so that the new nets get
  guides. A trial on run 22's routed database put three buffers ahead of
  ``clone7`` and left every copy within -15.9 to +22.1 ps of the mean.
* ``473bbc0`` (hand-off). ``make release`` runs the sign-off's release bars
  on the build that ``make signoff`` left, in a folder of its own, and lists
  the hand-off folder's files with their sizes.

Run 23
------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``724f9d7`` from 12:58 UTC. A machine restart at about 15:20 UTC stopped it
in the ECO's route and removed its build folder, so it has no verdict. What
it reached, from its log:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis and placement
     - worst setup at SS +2.14 ps after placement (ideal clocks, placement
       parasitics, own STA session; run 22 -29.8 ps)
   * - clock tree
     - 682 balancing buffers (gate copies' port-register means 508.4 to
       532.8 ps), 9,540 hold buffers, setup +0.5 ps after repair
   * - global route
     - no overflow, setup +0.7 ps, 613 hold buffers, 983,060 um of wire
   * - detailed route
     - 13:33 to about 14:45 UTC
   * - ECO, round 1
     - port balancing over 1,513 port registers: copies -20.4 to +17.9 ps
       from the mean, one buffer ahead of ``u_gate_intake.u_cell_clone2``,
       then -11.7 to +16.7 ps; routed setup at SS +6.1 ps, +17.6 ps after
       105 cells resized; 510 hold, 57 scan port and 320 slew buffers; its
       route was running when the machine stopped

Run 24
------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``473bbc0`` with an empty build folder, from 15:16 UTC. Up to the ECO's first
round it repeated run 23 figure for figure (9,540 hold buffers at the clock
tree, 983,060 um of global route, the same port balancing, sizing and
buffers), as runs at a fixed thread count do.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 143,006 cells (run 22: 145,346), 15:16 to 15:19 UTC
   * - clock tree
     - 9,540 hold buffers after repair
   * - global route
     - no overflow, 983,060 um of wire
   * - detailed route
     - 0 violations, 15:56 to 17:07 UTC (71 min, about 47 GB of memory)
   * - ECO, round 1
     - port balancing: copies -20.4 to +17.9 ps from the mean of 1,513
       port registers (441.2 ps at SS), one buffer ahead of
       ``u_gate_intake.u_cell_clone2``, then -11.7 to +16.7 ps; setup at SS
       +6.1 ps before sizing, +17.6 ps after 105 cells resized; 508 hold
       endpoints under 6 ps at FF, 510 hold buffers, 57 scan port buffers,
       54 nets near their slew or load limit behind local buffers; 1,784
       nets rerouted (every signal net's wiring rebuilt on kept guides)
   * - ECO check after round 1
     - SS: hold +4.9 ps, setup +13.3 ps (2 endpoints under the 15 ps
       reported), slew 1.0% over its limit on 2 nets (short); FF: hold
       -1.1 ps on 27 endpoints (short), setup +220.6 ps. So a second round
       ran
   * - ECO, round 2
     - port balancing: copies -10.5 to +19.0 ps, no buffer; setup at SS
       +13.3 ps, +16.3 ps after 4 cells resized; 142 hold and 48 slew
       buffers, 350 nets rerouted, every signal net's wiring rebuilt again
   * - ECO check after round 2
     - SS: hold +7.9 ps, setup +13.0 ps (5 endpoints under the 15 ps
       reported), slew 2.0% and load 14.1% under their limits; FF: hold
       +3.8 ps, setup +218.0 ps, slew 24.3% and load 9.3% under; margins
       kept, 19:53 UTC
   * - final stage and GDS
     - 19:53 to about 20:00 UTC
   * - sign-off run, views and own checks
     - 20:00 to 20:40 UTC

The whole run took 5 h 24 min at ``NUM_CORES=12``, of which 2 h 46 min in
the ECO's two rounds.

Sign-off: ``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Its main figures, from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +13.0 ps (``u_engine_b.u_rotator.gather_update[0]`` to
       ``row_samples[53]``)
     - +150.9 ps
     - +218.0 ps
   * - hold, ``func``
     - +7.9 ps
     - +6.5 ps
     - +3.8 ps (``u_engine_b.u_pairs.bottom[2][38]`` to a scan input)
   * - setup, ``shift``
     - +833.9 ps
     - +886.0 ps
     - +913.8 ps
   * - hold, ``shift``
     - +7.9 ps
     - +6.5 ps
     - +3.8 ps
   * - port skew, ``clk``
     - 46.8 ps (limit 50), mean 441.9 ps
     - 34.0 ps
     - 25.8 ps
   * - slew, worst pin
     - 0.3136 ns (limit 0.32)
     - 0.2389 ns
     - 0.2422 ns

Also passed: bench 16 of 16 (predict 42.67 cycles a tile, ``offsets`` 42.67
at 8, 64, 120 and 240 tiles wide and 42.68 at 16 with no late cycle, update
50.50 and 51.51 on ``fields``, latency 8), coverage (99.58% of lines, 99.29%
of branches), mutants (100%, 80% of control), size (143,006 cells
synthesised, 130,063 buffers and ties aside), equivalence to the synthesised
netlist and to the RTL (32 of 64,261 compare points on 20,000 random
cycles), gate-level simulation 24 of 24, placement (151,240 cells, 20,985.7
um2, 52.93% of the core with the SRAMs), routing (0 violations, 749,764 um
of wire, 1,546,573 vias), LVS, DRC (on the 112 windows drawn of 560, 37,958
markers in 13 rules that stock blocks break too, not judged), electrical,
clock slew 49.2 ps at TT, power 124.3 mW (``workload``, TT; 44.3 mW of it the
SRAMs' Liberty power and stated power together), IR drop 1.19% on VDD and
1.23% on VSS (8.62 mV), and every goal (14 of 14).

Own checks on the final database: floorplan 0 failures (die and core equal to
the fixed outline, 49.17% starting utilization, 64 chains with 20,954 of
20,954 flops), gated flops 98.99% (20,746 of 20,958), SLVT 0.48% (729 of
151,240), scan flush 64 of 64 chains, four-state run passed (569 samples
after release, 6 register reads), power ratios 5.13% (idle) and 61.74%
(Haar) of 79.93 mW, clock report ``clk`` 420.3 to 540.2 ps (skew 119.9 ps)
slow and 266.8 to 341.1 ps (74.3 ps) fast. The hand-off views were built with
the three power results.

``make signoff`` ended with an error, because ``make unit-sizes`` failed: the
ECO's second round names its cells ``eco2_hold_N`` and ``eco2_slew_N`` and
its port-register balancing buffer ``eco_port_clock_0``, which the script did
not know (191 cells). A later commit teaches it those names; the size table
in the specification is that script's output on this run's final netlist.

While the sign-off ran, ``make views`` merged the GDS again from the same
final DEF (20:25 UTC). The ECO target that it depends on touched its done
marker again at that minute although every round was done, the likely cause,
not traced further. The sign-off's LVS and DRC had
read the GDS of ``make gds`` before that; the release run read the second.
