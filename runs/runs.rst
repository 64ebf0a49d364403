Runs
====

One line for each run that decided something. Timing is ``func`` at the slow
corner for setup and the fast corner for hold, with ideal clocks before the
tree; area is the standard-cell area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, area
   * - 01
     - "Full RTL of mctf at six lanes"
     - synthesis
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - 137,801 cells, 17,198 um2
   * - 02
     - "Full RTL of mctf at six lanes"
     - global placement, stopped in the scan stitcher
     - not reached
     - not reached
     - not reached
     - none routed
     - none routed
     - 136,383 instances
   * - 03
     - "64 scan chains; tests for the mutant survivors"
     - detailed placement
     - -82.3
     - -7,146
     - -8.9 (slow corner)
     - none routed
     - none routed
     - 136,405 instances, core 192.5 x 271.3 um
   * - 04
     - 32-chain netlist, ``-noabc`` (flow trial)
     - clock tree, stopped in hold repair
     - -19 after the tree
     - not read
     - -152, not converging
     - none routed
     - none routed
     - 151,409 cells
   * - 05
     - "One clock gate for each window's loader and engine"
     - detailed placement
     - +3.0
     - 0
     - -10.8
     - none routed
     - none routed
     - 137,038 instances, 17,313 um2 of cells, core 193.2 x 272.2 um
   * - 06
     - "One clock gate for each window's loader and engine"
     - clock tree, stopped in hold repair
     - +1.78 after repair
     - not read
     - -116 (repair), -155.7 (fast, own session)
     - none routed
     - none routed
     - 15,599 hold buffers, +6.5% area
   * - 07
     - "Clock gates cloned by location and balanced at their clock pins"
     - clock tree; global route stopped (``scan_en`` unbuffered)
     - +0.08 after repair
     - 0
     - -29.8 after repair
     - not converging
     - none routed
     - 200 gate copies, 702 balancing and 887 hold buffers
   * - 08
     - "Clock gates cloned by location and balanced at their clock pins"
     - detailed route, fill, GDS
     - +19.5 (SS, sign-off)
     - 0
     - -34.2 (SS), -17.8 (FF), sign-off
     - 0
     - 0 router violations
     - 146,566 instances, 27,133 um2 of cells and SRAMs (52% of the core)
   * - 09
     - run 08's database
     - whole sign-off run
     - as run 08
     - as run 08
     - as run 08
     - 0
     - see its record
     - IR drop 1.05% VDD, 2.38% VSS
   * - 10
     - "RVT fillers in the fill list; ECO buffers scan ports and nets over their slew limit"
     - hold ECO on run 08, stopped in the incremental route (DRT-1231)
     - not reached
     - not reached
     - 147 endpoints below 3 ps found
     - not reached
     - not reached
     - 209 cells added before the stop

   * - 11
     - "Hand-off views at the typical corner too"
     - trials on copies: RTL proof of the synthesised netlist, tree, ECO placement, floorplan check
     - not timed
     - not timed
     - tree repair -29.8 as run 08
     - not routed
     - not routed
     - rtl 7 of 7 items on the synthesised netlist
   * - 12
     - ``ac926f1``, from a clean checkout (see its record)
     - whole flow, ECO failed (DRT-1231), final stage, GDS, views, whole sign-off run
     - -48.4 (SS, sign-off)
     - -1,003 (SS, 49 endpoints)
     - -4.2 (SS), -9.8 (FF), sign-off
     - 0
     - 0 router violations
     - 145,552 instances

   * - 13
     - run 12's database
     - the checks that failed in run 12, with the new pending list
     - as run 12
     - as run 12
     - as run 12
     - 0
     - see its record
     - rtl, clocks, record pass; slack, electrical open
   * - 14
     - ``0cbca48``, scratch copies of the RTL
     - bench only, port-cycle probe on the window banks
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - offsets 48.33 cycles, 24 writes a tile a bank
   * - 15
     - ``3305679``, from a clean checkout (see its record)
     - whole flow, ECO sizing 91 cells (+15.9 ps on its view), ECO route failed three times (DRT-1231), final stage, GDS, views, whole sign-off run
     - -48.4 (SS, sign-off)
     - -1,003 (SS, 49 endpoints)
     - -4.2 (SS), -9.8 (FF), sign-off
     - 0
     - 0 router violations
     - 145,545 instances; ``SIGNOFF OPEN``, 25 checks passed
   * - 16
     - ``d924571``, from a clean checkout
     - stopped at 80% of the ECO route's first pass, at the session's end; no result
     - as run 17 up to there
     - as run 17 up to there
     - not timed
     - 0
     - 0 router violations before the ECO
     - not finished
   * - 17
     - ``d924571``, from a clean checkout
     - whole flow, ECO (91 cells sized, 157 buffers) routed clean with every signal net rerouted, final stage, GDS, views, whole sign-off run
     - +18.1 (SS, sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - 0 router violations
     - 145,702 instances; slack passes, one load miss at FF, offsets goal open
   * - 18
     - ``aa6e16d`` on run 17's routed database
     - ECO with the new limit list (38 slew buffers), route clean, final stage, GDS; sign-off of electrical and slack only
     - +15.8 (SS, sign-off)
     - 0
     - +1.4 (FF, sign-off)
     - 0
     - 0 router violations
     - load limits met; 19 slew pins over at SS, 46 at FF

   * - 19
     - ``94947bf`` on run 17's routed database
     - ECO with load-count slew margins and buffer copies (328 copies, 3 buffers), route clean, final stage, GDS, whole sign-off run
     - -44.0 (SS, sign-off)
     - see its record (24 endpoints)
     - +1.2 (FF, sign-off)
     - 0
     - 0 router violations
     - 145,997 cells; 136 slew pins over at SS, 23 at FF; ``SIGNOFF FAIL``
   * - 20
     - ``d62d535`` on run 17's routed database
     - ECO with local buffers behind the driver (330 slew buffers), route reached 0 violations; stopped in the final stage by a machine restart, no verdict
     - not reached
     - not reached
     - not reached
     - 0
     - 0 router violations
     - not finished
   * - 21
     - ``d62d535``, from a clean checkout
     - whole flow, ECO (91 cells sized, 64 hold, 57 port and 330 slew buffers) routed clean with every signal net rerouted, final stage, GDS, views, whole sign-off run
     - +17.1 (SS, sign-off)
     - 0
     - +0.4 (FF, sign-off)
     - 0
     - 0 router violations
     - 145,996 cells, 20,405 um2; ``SIGNOFF OPEN``, 27 passed, only the offsets goal open
   * - 22
     - ``f7a2ba2``, from a clean checkout (a first attempt of ``c821e6d`` stopped after global routing)
     - whole flow on the fixed outline, ECO stopped in its hold session on a bus net name (fixed in ``272a588``), final stage, GDS, views, whole sign-off run
     - -9.4 (SS, sign-off, no ECO)
     - -67.9
     - -22.3 (FF), -31.4 (SS), sign-off, no ECO
     - 0
     - 0 router violations
     - 151,636 cells, 21,061 um2; ``SIGNOFF FAIL``, 25 passed, slack, clocks and electrical failed, every goal passed
   * - 23
     - ``724f9d7``, from a clean checkout
     - whole flow to the ECO's first route, stopped there by a machine restart; no verdict (told in run 24's record)
     - +2.1 (SS, placed, own STA); +17.6 (SS, ECO before its route)
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
   * - 24
     - ``473bbc0``, from a clean checkout (release 1.0)
     - whole flow, ECO in two rounds (second after hold at FF fell to -1.1 ps on its first route), final stage, GDS, views, whole sign-off run, release run
     - +13.0 (SS, sign-off)
     - 0
     - +3.8 (FF, sign-off)
     - 0
     - 0 router violations
     - 151,240 cells, 20,985.7 um2; ``SIGNOFF PASS``, 28 passed
   * - 25
     - ``439794f``, from a clean checkout (main after release 1.0)
     - whole flow with the ECO, final stage, GDS, views, whole sign-off run: a repeat of the release build, 5 h 9 min at 12 threads, exit 0; the GDS was merged three times (twice under the ``gds`` target, once more when ``make views`` ran the final stage again while the sign-off read the layout)
     - +13.0 (SS, sign-off)
     - 0
     - +3.8 (FF, sign-off)
     - 0
     - 0 router violations
     - as run 24, every sign-off figure equal; ``SIGNOFF PASS``, 29 passed
   * - 26
     - ``439794f`` (flow of ``473bbc0``), then main's ECO changes by hand
     - detailed route, then ECO trials on its database: an incremental route that stopped with DRT-1231 at its third pass, one that could not start (no pin-access twin for 287 changed cells), and a full reroute at the new hold aim
     - +6.1 (SS, ECO's extraction before sizing); +17.6 after 105 cells sized
     - not reached
     - not reached
     - 0
     - 0 router violations after detailed route (78.9 min, 47.8 GB)
     - 724,916 um of wire at detailed route
   * - 27
     - ``eeea578``, from a clean checkout (release 1.1 candidate)
     - whole flow, ECO in three rounds (the second and third started by slew at SS alone), final stage, GDS, views, whole sign-off run, own checks; 6 h 47 min at 12 threads; no release run
     - +9.9 (SS, sign-off; goal at least 10)
     - 0
     - +12.2 (FF, sign-off)
     - 0
     - 0 router violations; slew 0.3209 ns at SS on one net (limit 0.32)
     - 157,744 cells, 21,460.8 um2; ``SIGNOFF FAIL``, 26 passed (electrical, goals)
   * - 28
     - ``d2f9a90``, then ``5a46b10``: the ECO's threshold-voltage step by hand on run 27's third-round database
     - threshold-voltage step, ECO check, final stage, GDS, sign-off run; first trial's sign-off found 12 nets open (the resizer's swaps had removed their wires), which ``5a46b10`` answers
     - +15.0 (SS, ECO check after the step)
     - 0
     - +12.2 (FF, ECO check)
     - 0
     - second trial: no open net at LVS, electrical 13 of 13, goals met so far; its sign-off had no verdict at the end of the session (routing check still running, folder shared with the first trial's run for 4 min)
     - 157,744 cells, 4 of them swapped to SLVT
   * - 29
     - ``276d036``, from a clean checkout (release 1.1)
     - whole flow, ECO in one round and its threshold-voltage step (2 cells swapped to SLVT after the round's check was short on one pin's slew at SS), final stage, GDS once, views, whole sign-off run, own checks, release run; 4 h 42 min at 12 threads
     - +16.8 (SS, sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 0 router violations
     - 157,107 cells, 21,411.0 um2; ``SIGNOFF PASS``, 28 passed
   * - 30
     - ``6eed752`` (ECO 1, trial on a copy of run 29's build)
     - ECO 1: patched synthesis, changed cones, edits, route of the changed nets with every other net held (two sessions, 109 nets), ECO check, final stage, GDS, whole sign-off run of ``mctf_eco1``; route attempts 1 and 2 before it
     - +16.8 (SS, sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 0 router violations; 18 corner-spacing violations found by the sign-off (M2 3, M3 15) between rerouted and held nets
     - 70 cells added, 18 removed, 0 moved; ``SIGNOFF FAIL``, 25 passed (frozen, grid, routing, drc, record)
   * - 31
     - ECO 1 route with the corner-spacing release (trial on the same copy)
     - route attempt 3: rectangle corners, released nets routed anew, stopped in its fifth session; then outline corners with released nets keeping their wires: see ``30-eco1-revision.rst``
     - see the record
     - 
     - see the record
     - 
     - see the record
     - see the record
   * - 32
     - ``0b24101``, from a clean checkout (ECO 1, release 1.2 candidate)
     - whole flow (release 1.1's database, byte for byte run 29's), ECO 1 with the full reroute (62.0 min, 46.7 GB), ECO check, final stage, GDS once, whole sign-off run of ``mctf_eco1``: ``SIGNOFF OPEN``, 28 passed, open goal ``nets_rerouted`` (63,693); ``make signoff`` exited 2 on faults of its recipe, own checks then by hand; 5 h 28 min to the verdict at 12 threads
     - +18.5 (SS, sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 0
     - 0 router violations
     - 157,159 cells (70 added, 18 removed, 0 moved), 21,414.5 um2; ``SIGNOFF OPEN``, 28 passed

   * - 33
     - ``0da0d60``, from a clean checkout (release 1.2)
     - the same as run 32, with the mended recipe: release 1.1's database and ECO 1's, both byte for byte run 32's, full reroute 71.8 min (66.5 in the router) at 46.7 GB, whole sign-off run of ``mctf_eco1``: ``SIGNOFF OPEN``, 28 passed, open goal ``nets_rerouted`` (63,693); every own check passed, ``make signoff`` exited 0; ``make release``: ``SIGNOFF FAIL`` on the pending goal under the release bars, record 43 of 43
     - +18.5 (SS, sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 0
     - 0 router violations
     - 157,159 cells (70 added, 18 removed, 0 moved), 21,414.5 um2; ``SIGNOFF OPEN``, 28 passed
   * - 34
     - ``01902d9`` (``REVISION`` in the RTL, reset gating)
     - placement and the early sign-off (passed: lock, placement, exceptions, constrained, sdc); stopped for the fetch mend
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - 143,569 cells synthesised
   * - 35
     - ``6d767fc`` (with the fetch mend)
     - stopped in the clock tree stage for the loader mend
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - 142,922 cells synthesised
   * - 36
     - ``ffcf358``, from a clean checkout (the three repairs, new layout)
     - clock tree 9,703 hold buffers, global route with no overflow and 406 hold buffers (999,334 um), detailed route 03:23 to 06:21 UTC with 0 violations (737,276 um), hold ECO round 1: setup at SS -19.0 ps before sizing and +16.0 ps after; resumed from its routed database at ``5c3e1e8``, stopped in the ECO's reroute when its sessions ended, no verdict
     - not timed
     - not timed
     - not timed
     - 0
     - 0 after the detailed route
     - 142,987 cells synthesised
   * - 37
     - ``5c3e1e8``, from a clean checkout (the RTL, constraints and flow of ``ffcf358``), its hold ECO from ``46fb1be``
     - figures to the global route as run 36's; detailed route 11:42 to 14:16 UTC with 0 violations (737,276 um); hold ECO round 0 on the routed database: hold short at every corner; round 1 (6,462 hold buffers, full reroute 14:49 to 17:31 UTC, 0 violations, 823,826 um) and the threshold-voltage step kept every margin (setup at SS +16.5 ps, hold at FF +6.4 ps); final stage and GDS 17:54 to 18:04 UTC; whole sign-off run, views and own checks 19:14 to 20:46 UTC on the same build folder (``e631168``, no stage ran again): ``SIGNOFF PASS``, 28 passed, goals 26 of 26; every own check passed; ``make release`` 20:47 to 22:22 UTC: ``SIGNOFF PASS``, 29 passed, record 61 of 61 (release 1.3)
     - +16.5 (SS, sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0
     - 0 router violations
     - 156,830 cells, 21,561.5 um2; ``SIGNOFF PASS``, 28 passed
   * - 38
     - ``feb1bb8`` (the RTL of ``ffcf358``)
     - bench only: ``stalls`` holds the window back 2000 cycles before each tile row after the first, and every predict pass checks each tile's first target beat against its least window group; ``make verify`` 10:26 to 10:32 UTC: every run passed, coverage 99.52% and 99.32%, mutants 100% and 90%; a predict row stride of half the groups fails ``stalls``
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - no synthesis

Records: ``01-first-synthesis.rst`` to ``24-clean-run.rst`` beside this file
(run 16 is told in run 17's record, run 20 in run 21's, run 23 in run 24's;
run 25 has no record of its own: the row above is all it showed;
run 26 is ``26-incremental-eco.rst``, runs 27 and 28 ``27-release-1.1.rst``,
run 29 ``29-release-1.1.rst``, runs 30 and 31 ``30-eco1-revision.rst``, run 32 ``32-release-1.2.rst``, run 33 ``33-release-1.2.rst``, runs 34 to 37 ``36-repairs.rst``, run 38 ``38-row-gap.rst``), and ``release-1.0.rst``,
``release-1.1.rst``, ``release-1.2.rst`` and ``release-1.3.rst`` for the releases.
