Run 17: make signoff from a clean checkout, with the ECO that routes every signal net again
===========================================================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``d924571`` with an empty ``build/``. Every stage ran with the files of
that commit, the first whose ECO destroys every signal wire after its edits
and routes from the guides (``MCTF_ECO_FULL_REROUTE``, commit ``4c7b624``).

Run 16 was the same command on the same commit. It was stopped at 80% of the
ECO route's first pass, when the session had to land, and gave no result.
Up to that point its stages and the ECO's edits equalled this run's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 137,053 cells, as run 15
   * - floorplan and placement
     - 11 min
     -
   * - clock tree and repair
     - 9 min
     -
   * - global route and repair
     - 13 min 47 s
     - no overflow, 949,852 um of guides (as run 15)
   * - detailed route
     - 1 h 15 min at 12 threads, 48.2 GB peak (with 24 GB of swap)
     - 0 violations
   * - ECO, slow corner
     - 3 min
     - 92 endpoints below 15 ps of setup slack (worst -48.4 ps); 91 cells
       sized, +15.9 ps on the ECO's own extraction; 4 nets over the slew
       limit
   * - ECO, fast corner
     - 1 min
     - 63 endpoints below 3 ps of hold slack; 64 hold buffers, 57 scan port
       buffers, 36 slew buffers on 5 nets; 248 cells legalized, at most
       19.3 um
   * - ECO route
     - 1 h 8 min (router 1 h 3 min at 12 threads, 46.2 GB peak)
     - wires of all 145,066 signal nets destroyed, guides kept; violations
       after each pass 44,992, 6,700, 5,320, 259, 17, 1, 1, 0
   * - final stage, GDS
     - 6 min
     -
   * - sign-off run beside the views and the own checks
     - 33 min
     - see below

The ECO route passed the point where the targeted reroutes of run 15 stopped
with DRT-1231 (the start of the third pass) and ended clean. In those
attempts the router stopped on scan pins of flops that the ECO had not
touched, where a wire of the first route met the pin. The router's check
that raises DRT-1231 takes a pin whose access points all lie outside the
routing window that holds it. With every wire routed again from the guide,
each pin is reached at an access point of the session that routes it.

Sign-off
--------

Verdict of the whole run: ``SIGNOFF FAIL mctf (not signed off): 25 passed;
failed: slack, electrical; open: goals``. Slack failed only because the
pending rows for setup and hold had nothing left under them. Electrical
failed for the same reason on the slew and port-buffer rows, and on one pin
over its load limit at FF. The pending list was then brought up to date (the
rows that no longer fail removed, the load row given run 17's figure). A
second run with ``--only electrical,slack --out build/signoff-r17check`` on
the same database gave ``PASS slack`` (39 of 39) and ``OPEN electrical`` (11
of 13, both misses under their pending row). Goals stays open for the
``offsets`` run (48.33 cycles against 42.67, architectural; see run 14).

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
     - +18.1
     - +149.0
     - +210.7
     - +4.8
     - +4.1
     - +1.6
   * - ``shift``
     - +834.3
     - +885.9
     - +913.2
     - +4.8
     - +4.1
     - +1.6

Slack in ps; no endpoint misses. The worst setup path at SS is
``res_ready`` to ``u_lift.res_row[7]``. The worst hold path at FF is a scan
step between two rotator flops of engine A.

Electrical: no pin over the 0.32 ns slew limit (worst 0.297 ns at FF, was
0.392 ns), all 57 scan ports buffered, and one pin over its load limit at FF
in both modes: ``_180534_/Y``, an AOI21x1 with 10 loads and 17.06 fF of
wire, 23.37 fF against 23.04 (22.28 fF at SS, 22.71 fF at TT).

Other figures: 145,702 instances, 20,370 um2 of standard cells and 6,408 um2
of SRAMs (51.75% of the core), 703,901 um of wire and 1,494,170 vias, 0
router violations, DRC passed on the 112 drawn windows of 560 (38,560
markers in 17 rules that stock blocks also break, not judged), LVS passed,
equivalence to the synthesised netlist and to the RTL passed (32 of 63,304
RTL compare points rest on 20,000 random cycles), gate-level simulation 24
of 24, static IR drop 1.21% (VDD) and 1.32% (VSS), 123.3 mW at full load
(44.4 mW of it SRAMs at their stated power), clock slew 51.3 ps at the
registers, port skew 37.8 ps at SS.

Beside it: views at SS, TT and FF and the abstract LEF (1,024 reserved M7
tracks left open), floorplan check 0 failures (47.98%), gated flops 98.98%,
SLVT 0.48% (694 of 145,702), scan flush 64 of 64 chains (through the new
port buffers), four-state run passed (569 samples after release), idle
4.88% and Haar 61.79% of full-load standard-cell power (78.80 mW full load,
3.84 mW idle, 48.69 mW Haar), ``clk`` insertion 452.8 to 544.8 ps slow (mean
500.9, skew 92.0) and 284.0 to 329.0 ps fast (mean 310.3, skew 45.0).

The load miss
-------------

The ECO buffers the loads of every net whose driver or loads are over a
limit, from ``report_check_types -max_slew -max_capacitance -violators`` at
each corner. On this run's final database, read alone at the fast corner
with its SPEF and the ``func`` SDC, that report lists no load violator and
``sta::max_capacitance_violation_count`` gives 0, while the same command
without ``-violators`` names ``_180534_/Y`` at 23.37 fF against 23.04 (slack
-0.33 fF), the sign-off's figure. The pin is not constant under the mode's
case analysis. So the ECO never saw the pin, in this run or in run 15.
Commit ``3afa8b1`` takes the ECO's list from the plain report of the 5,000
worst pins instead, with a margin of 2% of each limit. On this database that
list holds ``_124902_`` (the pin's net) at FF and no net at SS; the list
stops the ECO on a line it cannot read and when a section is empty or ends
within the margin, and both were seen on bad input. That commit has not run
in the flow.

Not run: the ECO with the new list, and the sign-off on its database.
