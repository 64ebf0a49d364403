Run 15: make signoff from a clean checkout, with the setup sizing and the ECO route in its own session
======================================================================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone with an
empty ``build/``, started at commit ``0cbca48`` ("ECO reads the project SDC
on the extracted wiring ..."). During detailed routing, before the ECO
stage, the clone was fast-forwarded to ``3305679`` ("ECO routes in a session
of its own ..."). Between the two commits only the ECO's files
(``flow/eco_hold.tcl``, the new ``flow/eco_route.tcl`` and one ECO variable
in ``flow/config.mk``), documents and the reason of one pending row changed,
so every stage ran with the files of ``3305679``. ``make`` itself was not
restarted. For five minutes early in detailed routing the router was held
(SIGSTOP) while a trial of the ECO on run 12's database finished its second
pass; it resumed unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - same netlist as run 12 (database checksum equal after synthesis,
       floorplan and placement)
   * - clock tree and repair
     - 9 min 17 s
     - 505 balancing buffers, gate copies at 533.4 to 553.5 ps (as run 12)
   * - global route and repair
     - 14 min 52 s
     - no overflow, 949,852 um of guides
   * - detailed route
     - 1 h 18 min at 12 threads, 48.9 GB peak
     - 0 violations
   * - ECO, slow corner
     - 3 min
     - 92 endpoints below 15 ps of setup (worst -48.4 ps); 91 cells sized,
       worst +15.9 ps on the ECO's own extraction
   * - ECO, fast corner and route
     - 2 h 12 min
     - failed, see below; the routed database went on unchanged
   * - final stage, GDS
     - 6 min
     -
   * - sign-off run, views and own checks
     - see below
     - see below

The setup sizing
----------------

Run 12 missed setup at SS by 48.4 ps on input port paths into the intake,
while the flow's own timing of the routed database, with the SDC that the
flow had written after the tree, gave -2 ps on the same endpoint. That SDC
names the register that was nearest the mean clock arrival when the tree was
built. On the routed tree the sign-off picks another, clocked later, and the
port budgets start from it. The ECO now reads the project's SDC again on the
extracted wiring, so its view starts from the same register as the
sign-off's, and it gave exactly -48.4 ps before sizing. Sizing the 92
endpoints below 15 ps (cell sizes and threshold voltages only, with the
flow's list of cells not to use) took 91 cells and reached +15.9 ps. In a
trial on run 12's database a margin of 5 ps took 50 cells and reached +5.5
ps. The sizes are applied in the fast-corner session and routed with the
hold buffers, so none of this reached the final database of this run.

The ECO route
-------------

The fast-corner session found 63 endpoints below 3 ps of hold, added 64 hold
buffers, 57 scan port buffers and 36 slew buffers (the fast corner added
``net12084``, with the load miss, to the slow corner's four slew nets),
legalized the new and resized cells (at most 19.3 um), and had 450 nets to
reroute. Each route attempt ran in its own session and stopped at the start
of the router's third pass:

.. list-table::
   :header-rows: 1

   * - attempt
     - time
     - violations after passes 1 and 2
     - stopped on
   * - 1
     - 40 min
     - 2,616, 1,502
     - ``u_engine_a.u_bank_odd.held[0][13]/SI``,
       ``u_engine_b.u_pairs.top[3][108]/SE``
   * - 2
     - 43 min
     - as 1
     - ``u_engine_a.u_bank_odd.queue_floor[2][14]/SE``
   * - 3
     - 46 min
     - 2,642, 1,502
     - ``u_mapper.u_map_builder.order[26]/SE``

Before attempts 2 and 3 the wires of every net on the named pins' cells were
destroyed, as planned. Each attempt then stopped on a new scan pin of a flop
that the ECO had not touched, in a third place of the die by attempt 3, so
destroying wires pin by pin does not converge here. The first two pins are
the ones run 12 and the trial on its database stopped on, with one free site
beside each new cell, so the padding did not remove them either. The ECO now
destroys every signal wire after its edits and routes from the guides, as
the flow's detailed route does (commit ``4c7b624``); that costs about as much
as the first detailed route and has not run yet.

Sign-off
--------

The sign-off run (``--record``) took about 33 minutes beside the views and the own
checks. Verdict: ``SIGNOFF OPEN mctf (not signed off): 25 passed; open:
slack, electrical, goals``. Every failing item stands under a pending row,
and ``make signoff`` fails for the ECO stage. The database is run 12's in all
but the names of the tree's new nets, and every figure equals run 12's;
``runs/signoff.csv`` was written again and did not change.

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
     - -48.4 (49 endpoints)
     - +73.3
     - +127.7
     - -4.2 (1)
     - -6.2 (2)
     - -9.8 (12)
   * - ``shift``
     - +837.0
     - +887.0
     - +914.0
     - -4.2 (1)
     - -6.2 (2)
     - -9.8 (12)

Slack in ps, endpoints that miss in brackets. Electrical: 125 pins over the
0.32 ns slew limit at SS (worst 0.392 ns), ``_180534_/Y`` at 23.45 fF against
23.04 fF at FF, 57 scan ports without a buffer. Goals: ``offsets`` at 48.33
cycles (run 14). Other figures: 145,545 instances, 20,356 um2 of standard
cells and 6,408 um2 of SRAMs (51.7% of the core), 700,395 um of wire, 0
router violations, DRC passed on the drawn windows (38,472 stock markers),
LVS passed, IR drop 1.32% (VSS), 123.2 mW at full load, clock slew 51.3 ps,
port skew 38.4 ps.

Beside it: views at SS, TT and FF and the abstract LEF (1,024 reserved M7
tracks left open), floorplan check 0 failures (47.98%), gated flops 98.98%,
SLVT 0.43%, scan flush 64 of 64 chains, four-state run passed (569 samples
after release), idle 4.88% and Haar 61.79% of full-load standard-cell power,
``clk`` insertion 452.8 to 544.2 ps slow (mean 501.6, skew 91.4).

Not run: the ECO with every signal net rerouted, and the sign-off on a
database with the ECO.
