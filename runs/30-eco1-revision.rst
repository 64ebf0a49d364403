Run 30: ECO 1, the REVISION register on release 1.1's layout
============================================================

Release 1.2 adds a read-only ``REVISION`` register at 0x18 (*Interface of
the temporal prefilter*, section Registers) as a functional ECO on release
1.1's final database. The frozen RTL, bench and flow stay as they are; the
change is two patches in ``eco/`` that ``make`` applies to copies under
``build/eco1/src``, and the ECO is a script on the database that the base
flow rebuilds (``eco/eco1.mk``). Its sign-off configuration is
``signoff/mctf_eco1.toml``.

Every trial below ran on a copy of run 29's build (release 1.1, ``276d036``),
whose database a clean ``make`` rebuilds at 12 threads. This is a trial of
the ECO on that database, not the clean run of the release commit, which is
still to be made.

The patch
---------

``eco/rtl.patch`` decodes 0x18 in the register file, reads
``{24'd0, layout, format}`` there, and takes each of the four layout bits
from its own pair of tie cells in the wrapper ``mctf_revision_bit`` (both
cells kept through synthesis, the bit's net on one of them). The format
field is a constant (1). ``eco/tb.patch`` moves the bench's first unmapped
address to 0x1C and adds the REVISION checks to the ``registers`` run,
since the bench already has the twelve runs that the sign-off allows. The
checks were written from the register table: the read value, writes of ones
and zeros that change nothing (``DESCRIPTOR``, ``GEOMETRY`` and ``STATUS``
read back the same), no ``ERROR.unmapped`` after either, and 0x1C still
unmapped for reads and writes. On the unpatched RTL the patched
``registers`` run fails with nine errors, the first ``REVISION: address 18
reads 00000000, expected 00000011``; on the patched RTL every run passes,
and the FIGURE lines of every other run are those of the frozen bench
(``registers`` itself runs 600 cycles longer, 3,292 against 2,692).

Finding the change
------------------

The patched copy goes through the base's synthesis settings (``make
eco1-synth``, 5 min). ``eco/changed_cones.py`` compares it with release
1.1's synthesised netlist register by register: each register's next state
as a function of register outputs, ports, macro outputs and the new tie
cells. Resynthesis maps most of the design with other gates (19,536 of
21,875 endpoints differ in structure), so structure alone says little. The
script first groups registers that synthesis treats as equal (it kept
``lane_frac_y[0]`` and ``[1]`` of engine B in release 1.1 and ``[8]`` and
``[11]`` in the patched netlist; 150 registers in 48 classes, checked by one
step of induction on random values), then compares the endpoints on 4 x
4,096 random patterns with each class read through one value:

.. code-block:: text

   structurally different: 19536
   changed in random patterns (4 x 4096): 6
   different in structure, same in every pattern (kept, not proved here): 19530
   gates to copy: 62; tie cells: 8; leaves read: 30
   gates of the frozen netlist that only the changed registers read: 18
   changed u_bridge.rdata_core_q[0]$_SDFFCE_PN0P_/D
   changed u_bridge.rdata_core_q[4]$_SDFFCE_PN0P_/D ... [7]
   changed u_regfile.error_q[2]$_SDFF_PN0_/D

That is the read data of bits 0 and 4 to 7 and ``ERROR.unmapped``, as the
patch asks. Random patterns are not a proof: the endpoints that agree on
every pattern keep their cones, and the sign-off's equivalence check of the
result against the patched netlist is what proves every register. On a copy
of the patched netlist with one ``AND2x2`` changed to ``OR2x2`` in engine B
the script reported 58 changed registers instead of 6, so it does see a
change that the patch did not make.

The edits
---------

``eco/apply.tcl`` reads release 1.1's ``6_final.odb``, creates the 62 gates
and 8 tie cells, moves the six D pins onto the new cones and removes the 18
gates that nothing reads any more, in a session that follows the changes
with ``global_route -start_incremental`` and ``-end_incremental``. Each new
cell takes the sites of fill cells (filler and decap cells of its threshold
voltage) nearest to the existing cells that its nets reach, with one fill
site left on each side, and the leftover of those fill runs gets narrower
fill cells; every existing cell stays where it is. Result: 70 cells and 130
fill cells added, 18 gates and 67 fill cells removed, 107 nets whose pins
changed (70 new, 26 existing nets that the new gates read, 11 of the old
read path). The tie cells sit within 2.2 um of their targets next to the
read-data logic of the register file.

Routing only what changed
-------------------------

Attempt 1 was the plain incremental route: the 107 nets' wires destroyed,
every other wire kept, ``detailed_route`` on the whole design at 12 threads
(``eco/route_incremental.tcl``), and on DRT-1231 the named pin's net
destroyed too and the route run again.

* 1a (8 threads): pin access, then DRT-1231 at 20% of the first pass on
  ``u_lift.u_queue_b.entry[1][18]/SE``, a scan pin 144 um from the nearest
  new cell; 16.0 min, peak 45.5 GB.
* 1b (12 threads, that pin's net ``net16267`` destroyed too): the first
  pass ended with 1,584 violations (492 metal spacing on M1, 973 on M2),
  the second with 1,487 (the M1 and M2 spacing counts unchanged), and the
  third stopped at its start with DRT-1231 on
  ``u_lift.u_queue_b.entry[2][54]/SE``, the pin that stopped run 26's
  trial 1 as well; 47.5 min, peak 46.7 GB. The violations did not fall
  and each retry finds a new pin, as in runs 15 and 26, so the attempt
  was stopped there.

Attempt 2 was the method that run 26 left untried (``eco/route_special.py``).
The placed database is written as DEF and read into a scratch design.
Every net but the ones to route is made special, with its wiring copied
as special shapes and its own wire set aside, so the router keeps those
shapes and computes pin access only for the 2,935 pins of the routed nets.

* 2a: 107 nets; violations after each pass 135, 36, 25, 8, 6, 6, then 2 to
  14 until the router's last pass, ending with two M2 shorts against held
  wires: ``_020437_`` (an existing net that a new gate reads) against
  ``_100294_`` next to the new ``AO21x1``, and the new buffer's output
  ``eco1__098721_`` against the hold buffer output ``eco_hold_461_out``
  one site away; 17.1 min, peak 10.0 GB. Copying the wires back into the
  database with the wire decoder also failed, since its rectangle patches
  cannot be read from Python.
* 2b: the two held nets released within the same session and the route run
  again: the router kept its first pin access (2,935 pins, the same guides)
  and four shorts stayed; stopped after 23 min.
* 2c: a new session with the two held nets routed with the 107 (109 nets).
  Violations after each pass 123, 30, 21, 4, 4, 0: clean in 4.6 min, peak
  7.7 GB. The held nets then get their own wires back (a wire detached and
  attached again within one database, so nothing is copied between
  databases), and the design is written from the scratch session.

Trial run 30 then built the whole ECO with ``make signoff`` on the copy of
run 29's build (the base stages marked as made): the route of attempt 2 in
two sessions (107 nets, then 109), its check at SS, FF and TT (below), the
final stage, the GDS and the sign-off run. ``SIGNOFF FAIL mctf_eco1: 25
passed; failed: frozen, grid, routing, drc, record``:

* grid: the 130 new fill cells had no supply connection, since the edits
  ran ``global_connect`` before placing them. Mended in ``eco/apply.tcl``.
* frozen: the check counts gates and not fill cells, so the 67 fill cells
  in the ``except`` list matched nothing. The list now names the 18 gates
  alone, and the goals count 70 added and 18 removed cells.
* record: ``runs/signoff.csv`` had no row for ``mctf_eco1``; the clean run
  writes them with ``--record``.
* routing and drc: 18 corner-spacing violations on M2 (3) and M3 (15)
  between a rerouted net and a held one, for example ``_018635_`` and
  ``_020440_`` at (114.687, 242.629), where a new via's M3 enclosure comes
  19.7 nm from a held via's corner (20 nm wanted, LEF58 corner spacing).
  The deck's one marker is the same place (``M3.S.6``). The router applies
  that rule between its own shapes but not against special wiring, so
  attempt 2 cannot see it.

Everything else passed, among them equivalence (the final netlist against
the patched RTL's synthesis), the RTL proof, gate-level simulation, LVS,
slack in both modes at every corner, clocks, electrical, the bench,
coverage and mutants, and every goal: ``cells_moved`` 0, ``cells_resized``
0, ``cells_added`` 70, ``cells_removed`` 18 and ``nets_rerouted`` 123 (66
new nets with wires, 37 existing nets whose pins changed, 18 nets that went
with the removed gates, and the 2 held nets of the second session).

Against run 29 (release 1.1), from the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 30 (trial)
   * - cells added, removed, moved, resized
     - none
     - 70, 18, 0, 0 (and 130 fill cells for 67)
   * - nets routed again
     - none
     - 123 (every other wire kept)
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +19.0 / +16.0 / +7.7 ps
     - +19.0 / +16.0 / +7.7 ps
   * - setup, ``func``, SS / TT / FF
     - +16.8 / +147.2 / +214.6 ps
     - +16.8 / +146.9 / +214.5 ps
   * - setup, ``shift``, SS / TT / FF
     - +833.8 / +885.4 / +913.3 ps
     - +833.8 / +885.4 / +913.3 ps
   * - standard-cell area
     - 21,411.0 um2
     - 21,414.5 um2
   * - wire
     - 805,128 um
     - 805,386 um
   * - power at full load (sign-off)
     - 125.2 mW
     - 125.2 mW
   * - idle and Haar ratios
     - 5.10%, 61.63%
     - not run (the own power-ratio run was not made in the trials)
   * - ECO time
     - hold ECO 98.7 min
     - synthesis 5 min, change finder 0.5 min, edits 0.3 min, route 21
       min (two sessions), check 6 min, final stage and GDS about 10 min
   * - whole run
     - 4 h 42 min from a clean checkout
     - 1 h 37 min on top of the copied build (02:01 to 03:38 UTC), the
       sign-off run 60 min of it

Attempt 3 added a check of that rule to the route's session: after a clean
route, any held net with an M2 or M3 corner within 20 nm of a routed
shape's corner is routed again with the changed nets in another session.
With every rectangle corner taken as a corner and the released nets routed
from scratch, it did not converge: 43, 27 and about 30 more held nets in
sessions 2, 3 and 4 (109, 152, 179 and 209 nets routed), each rerouted net
bringing new neighbours, and it was stopped in its fifth session. The
check now takes only the corners of each net's outline (a corner that
another rectangle of the same net covers is not one), and a released net
keeps its wire, so that the router changes it only where it meets a
changed net (run 31). Each session also limits the router to 24
iterations (``-droute_end_iter``), since no session that still had
violations by then cleared them later (2 to 14 markers from the 7th pass
to the 64th).

.. list-table::
   :header-rows: 1

   * - session
     - nets routed
     - violations after each pass
     - held nets released for the next session
     - time, peak memory
   * - 1
     - 107
     - 135, 36, 25, 8, 6, 6, 2 ... 5 (last pass)
     - 2 (shorts: ``_100294_``, ``eco_hold_461_out``)
     - 7.2 min, 10.1 GB
   * - 2
     - 109
     - 129, 48, 27, 9, 9, 3, 2 ... 0 (14th pass)
     - 7 within the corner spacing (one a clock net)
     - 6.6 min, 10.2 GB
   * - 3
     - 116
     - 131, 34, 24, 9, 9, 3, 2 ... 0
     - 1 (``clknet_4_14__leaf_clk_regs``)
     - 6.7 min, 10.2 GB
   * - 4
     - 117
     - 129, 50, 20, 5, 5, 3, 2 ... 0
     - 4
     - 6.6 min, 7.9 GB
   * - 5
     - 121
     - 148, 30, 23, 5, 5, 3, 2 ... 0
     - 3 (``_097007_``, ``_100217_``, ``_100287_``)
     - 7.6 min, 8.0 GB

After run 31 the script's shape walking was gathered into one function;
its first two sessions on the same database then repeated run 31's exactly
(the same violation counts and the same released nets). Every session
routed its nets clean by the router's own rules, and every one
left new corners within 20 nm of a held net, so the route did not converge
within its five sessions (35 min) and wrote no database. The count does not
fall (2, 7, 1, 4, 3), since each pass of the router also moves the changed
nets' shapes next to other held nets.

Verdict and fallback
--------------------

Three attempts at routing only the changed nets failed: the plain
incremental route (DRT-1231 and no fall in violations), the route with every
other net held special (clean to the router, 18 corner-spacing violations
at the sign-off), and that route with the corner-spacing release (no
convergence). The goal ``nets_rerouted`` stands in ``signoff/pending`` with
its best figure (123, run 30) and this cause, and the ECO falls back to the
hold ECO's method, a reroute of every signal net on the kept guides
(``ECO1_ROUTE=full``, the default). In run 29 the same reroute of the
hold ECO took 73.3 min at 47.8 GB and moved hold at FF by about 6 ps, so
the ECO's check after it (6 ps of hold at every corner) could have come out
short at FF, where release 1.1 has 7.7 ps; ``make signoff`` would then still
run the sign-off and fail at its end on ``5_eco.failed``. A trial of the
fallback on this copy was stopped after 36 min, when the clean run 32 reached
its own detailed route and the two routes together would not fit in memory.
Run 32 then ran it on the clean build: 62.0 min, 46.7 GB, hold at FF +7.3
ps (``32-release-1.2.rst``).

Whether the hold ECO could use the route of the changed nets: attempt 2
routes a change of tens of cells in about 5 min at 10 GB where the full
route needs 75 min at 48 GB, and its cost grows with the routed nets, not
with the design. The hold ECO changes about 13,700 nets, and the router's
blind spot for corner spacing against special wiring would leave violations
next to many of them, each costing a further session (in the hundreds with
thousands of new cells spread over the core); until that rule can be
enforced against held wiring, neither ECO can use it. It has not been tried
on the hold ECO.

What was not run
----------------

* The clean ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``, the
  release run and the hand-off views with their comparison against release
  1.1's: made afterwards by run 32 with the fallback route
  (``32-release-1.2.rst``).
* The own checks of ``make signoff`` on the ECO's database (power ratios,
  clock report, floorplan and cell checks, scan flush) ran on neither trial;
  the four-state run on the patched RTL passed (``make four-state
  VARIANT=eco1``).
* In trial run 30 an own sub-make of the hand-off views, which does not
  inherit ``make -o``, started the base flow again in the copied build
  folder and was stopped at its detailed route; synthesis, floorplan,
  placement and the clock tree came out byte for byte as run 29's.
