Run 12: make signoff from a clean checkout
==========================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone, with
an empty ``build/``. The clone was started at commit "Synthesis maps register
arrays to flops before memory_share widens their words" and brought forward
between stages, each time to a commit whose changes only later stages read:

* before the clock tree, to "Tree: each SRAM clock gets a copy of its nearest
  leaf driver ..." and then "ECO: hold endpoints from both corners ..." (the
  tree's, the ECO's and the views' files), and make was restarted after
  placement so that it ran with ``--record``;
* before the sign-off step, to "Hand-off views at the typical corner too",
  whose ``make signoff`` runs the views and the own checks beside the
  sign-off run;
* after the first final stage, to "Final stage renames any net that shares
  its name with a cell" (commit ``ac926f1``): the final stage and GDS were
  built again, the sign-off run started over, and every figure below comes
  from that second final stage.

Every stage thus ran with the files of commit ``ac926f1``, except the clock
tree, which ran with ``flow/cts_post.tcl`` as of commit "Tree: each SRAM
clock ...": that version named each new clock buffer's net like the buffer,
which is the fault that the final stage's renaming answers.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min
     - 137,060 cells, 23,362 um2
   * - floorplan, placement
     - 15 min
     - 128,935 placed cells before the tree; early sign-off passes (5 of 5
       checks)
   * - clock tree and repair
     - 14 min 35 s
     - 195 gate copies, 7 SRAM clock buffers, 1 far-register buffer, 505
       balancing buffers (mean arrival at the gate copies 533.4 to 553.5
       ps), 4,767 hold buffers, hold met to the 5 ps margin in repair
   * - global route and repair
     - 22 min
     - no overflow, 949,852 um of guides; 315 setup endpoints repaired, 593
       hold buffers
   * - detailed route
     - 1 h 43 min at 12 threads, 48.1 GB peak
     - 0 violations, 700,395 um of wire
   * - hold ECO
     - 5 min (slow corner) and 40 min (fast corner)
     - failed, see below; the routed database went on unchanged
   * - final stage and GDS
     - 6 min, then again after the net renaming
     - 8 nets renamed apart from cells of the same name
   * - sign-off run, views and own checks
     - see below
     - see below

The ECO
-------

The slow-corner session listed 7,724 endpoints within 200 ps of setup, 3
below 3 ps of hold, and 4 nets over their slew or load limit. The fast-corner
session found 60 endpoints below 3 ps of hold, added 61 hold buffers, 57
scan port buffers and 28 slew buffers (the four nets had 91, 102, 102 and 52
loads), legalized only the new cells (146 moved, at most 19.1 um), and had
266 nets to reroute. The router's first pass took 16 min 45 s and left 1,969
violations, the second 13 min and 1,484; at the start of the third it
stopped with::

    [ERROR DRT-1231] Pin u_engine_a.u_bank_odd.held\[0\]\[13\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_engine_b.u_pairs.top\[3\]\[108\]$_DFFE_PP_/SE does not have access point

The ECO's retry looked for the pins in the error it caught, which names none,
so it gave up; ``make`` then went on with the routed database, wrote
``5_eco.failed``, and ``make signoff`` fails at its end for it. Both pins
belong to flops that a new buffer was legalized against. The ECO now keeps
one free site on each side of a new cell and reads the pins from its log;
that version has not run yet.

The net names
-------------

The tree's new buffers (``mctf_ram_clk_0`` to ``_6``, ``mctf_clk_far_0``)
drove nets of their own names. The first sign-off run on this layout stopped
in every netlist check: Yosys cannot add a cell whose name a wire already
has. The SPEF reader had also taken those nets' nodes for the cells' pins
(STA-1652) in the ECO's and the final stage's sessions, so their timing saw
those clock nets without parasitics. The final stage now renames such nets,
and the tree names them apart.

Sign-off
--------

The sign-off run (``--record``) took 29 minutes beside the views and the own
checks. Verdict: ``SIGNOFF FAIL``, 23 checks passed. rtl, clocks and record
failed only for pending rows that this run closed: the RTL proof now passes
(32 of 63,304 compare points rest on random cycles), the clock slew is 51.3
ps against 60 at TT, and the figures are recorded in ``runs/signoff.csv``.
Those rows are removed.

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

Slack in ps, endpoints that miss in brackets. The setup misses are input
port paths into the intake and the register bridge (worst ``win_valid`` to
``u_sequencer.u_window_intake.in_ready_q``): the intake's clock-gate copy is
clocked 82 ps before the register from which the sign-off counts the port
budgets, while the flow's repair counted from the mean arrival. The hold
misses are chain steps into ``u_lift.u_gearbox_in``.

Electrical: 125 pins over the 0.32 ns slew limit at SS (worst 0.392 ns) on
the four nets that the ECO had found, one pin at 23.45 fF against 23.04 fF at
FF (``_180534_/Y``, met at SS), 57 scan ports without a buffer.

Other figures: 145,545 instances, 20,356 um2 of standard cells and 6,408 um2
of SRAMs, 51.7% of the core; 700,395 um of wire, 0 router violations, 0
opens, 0 shorts; DRC passed on the 112 windows that the deck drew of 560
(38,472 markers in 17 rules that stock blocks also break); LVS passed; IR
drop 1.21% VDD and 1.32% VSS; 123.2 mW at full load (``workload``, TT), of
which 44.4 mW SRAMs at their stated power and 34.1 mW clock.

Beside it: hand-off views at SS, TT and FF and the abstract LEF (1,024
reserved M7 tracks left open); floorplan check 0 failures (47.98%, 64 chains
traced, no wire on a reserved M7 track); gated flops 98.98% (20,450 of
20,660); SLVT 0.43% (621 of 145,545); scan flush 64 of 64 chains; four-state
run passed (569 samples after release, 6 register reads); idle 4.88% and
Haar 61.79% of full-load standard-cell power (78.75 mW); clock insertion
452.8 to 544.2 ps slow (mean 501.6) and 284.0 to 328.9 ps fast (mean 310.9),
``cfg_clk`` 72.2 ps slow.
