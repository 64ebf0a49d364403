# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

**Release 1.1 is signed off.** Run 29, `make signoff NUM_CORES=12
SIGNOFF_ARGS=--record` from a clean checkout of the release commit
`276d036`, gave `SIGNOFF PASS mctf: 28 passed` with every goal met (16 of
16) and every own check passed, and the release run on its build (`make
release`) gave `SIGNOFF PASS mctf: 29 passed` with the release bars and the
record check. It keeps at least 6 ps of hold at every corner
in both modes (+19.0 / +16.0 / +7.7 ps at SS / TT / FF), for the top's flat
analysis, and +16.8 ps of setup at SS. Its ECO needed one round and a
threshold-voltage step (two cells swapped to SLVT, no wire changed), where
run 27 needed three rounds and still failed. The figures below are run 29's
(`runs/29-release-1.1.rst`, `runs/release-1.1.rst`). Commits after
`276d036` add ECO 1 (`eco/`, `signoff/mctf_eco1.toml`, the `signoff`,
`signoff-base` and `release` targets) and change documents and records; the
base flow's scripts are those of `276d036` but for the opening line of
`flow/eco_rounds.py`, which changes no database. Figures of ECO 1
(release 1.2) come from run 33, the clean `make signoff NUM_CORES=12
SIGNOFF_ARGS=--record` of the release commit `0da0d60`
(`runs/33-release-1.2.rst`, `runs/release-1.2.rst`), whose databases are
byte for byte those of run 32 (`0b24101`, `runs/32-release-1.2.rst`), and
trial runs 30 and 31.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `473bbc0` | 24 (`runs/24-clean-run.rst`, `runs/release-1.0.rst`) | `SIGNOFF PASS`, 28 passed; release run `SIGNOFF PASS`, 29 passed. Hold at FF +3.8 ps, under the 6 ps that the sign-off asks for since release 1.1 |
| 1.1 | `276d036` | 29 (`runs/29-release-1.1.rst`, `runs/release-1.1.rst`) | `SIGNOFF PASS`, 28 passed; release run `SIGNOFF PASS`, 29 passed. Hold +19.0 / +16.0 / +7.7 ps at SS / TT / FF, setup +16.8 ps at SS |
| 1.2 | `0da0d60` | 33 (`runs/33-release-1.2.rst`, `runs/release-1.2.rst`); before it run 32 (`runs/32-release-1.2.rst`) and trials 30 and 31 (`runs/30-eco1-revision.rst`) | `SIGNOFF OPEN mctf_eco1`, 28 passed, open: the goal `nets_rerouted` (63,693 nets rerouted, at most 191; pending after three failed attempts at routing only the changed nets); release run `SIGNOFF FAIL`, 29 passed, the same goal failed under the release bars. Hold +18.2 / +15.3 / +7.3 ps at SS / TT / FF, setup +18.5 ps at SS. Not signed off |

Run 27, the clean build of the earlier candidate `eeea578` (before the
threshold-voltage step), gave `SIGNOFF FAIL` and was not released
(`runs/27-release-1.1.rst`). Release 1.0 stays buildable from its commit:
`git checkout 473bbc0` and `make signoff` (which there ends with an error
from its unit-size report, fixed in `319345f`, after the sign-off itself
has passed); release 1.1 from `276d036` in the same way, where `make
signoff` exits 0 (at that commit `make signoff` signs off release 1.1's
own database); release 1.2 from `0da0d60`, where `make signoff` builds
release 1.1's database, applies ECO 1 and signs off `mctf_eco1`.

**Release 1.2 is commit `0da0d60`, built by run 33; it is not signed
off.** It adds a read-only `REVISION` register at 0x18 (window-stream
format and a four-bit layout revision from tie cells) as a functional ECO
on release 1.1's routed layout, with every cell of release 1.1 kept in
place (`eco/`, `signoff/mctf_eco1.toml`, `runs/release-1.2.rst`,
`runs/33-release-1.2.rst`). Routing only the changed nets failed in three
attempts (`runs/30-eco1-revision.rst`), so the ECO reroutes every signal
net on the kept guides, and its goal `nets_rerouted` stays open in
`signoff/pending`; the release went on with that item open, as the
fallback for three failed attempts provides. Run 33, `make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record` on a clean checkout of `0da0d60`,
rebuilt release 1.1's database and then the ECO's, each byte for byte as
run 32 had, and gave `SIGNOFF OPEN mctf_eco1 (not signed off): 28 passed;
open: goals` with every own check passed: 70 cells added, 18 removed, 0
moved, 0 resized; 63,693 nets rerouted against the goal of 191, the one
open item; hold +18.2 / +15.3 / +7.3 ps at SS / TT / FF in both modes and
setup +18.5 ps at SS; `make signoff` ended at 17:41 UTC with exit 0 (its output has no error line from make, which make writes for any recipe that fails). `make release` on its build gave
`SIGNOFF FAIL mctf_eco1: 29 passed; failed: goals`, the pending goal alone,
since the release bars allow nothing open (record check 43 of 43). Against
release 1.1's views the ECO's abstract LEF has the same 1,051 pins and
outline and other obstructions, and most Liberty tables moved by up to 13
ps, since every net was rerouted (`doc/integration.rst`).

![routed layout](doc/layout.png)

Routed layout of run 29 (release 1.1), cells coloured by unit: engine A red,
engine B orange, loader A purple, loader B pink, mapper blue, lifting lanes
green, sequencer yellow, clock buffers and gates black, other logic grey.
The four window banks are the dark blocks in the west, the map and vector
SRAMs those under the north edge.

## Targets and results

Figures come from run 29: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit `276d036` (release 1.1), unless a row names
another source (see `runs/29-release-1.1.rst`, which also has the table
against release 1.0, run 24). The main figures of run 29 are in
`runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`); goal at least 10 ps | +16.8 ps (SS), +147.2 ps (TT), +214.6 ps (FF) | run 29 |
| setup, `shift` | no negative slack at 100 MHz | +833.8 ps (SS), +885.4 ps (TT), +913.3 ps (FF) | run 29 |
| hold, every corner and mode | no negative slack; goal at least 6 ps (the top's flat analysis) | +19.0 ps (SS), +16.0 ps (TT), +7.7 ps (FF), in `func` and `shift` alike | run 29 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench, run 29 |
| predict tile time, every footprint row at a three-word offset | at most 42.67 cycles, and no cycle past `ceil(256 (tiles - 1) / 6)` | 42.67 at 8, 64, 120 and 240 tiles wide, 42.68 at 16 (its lane bound in whole cycles), no late cycle (`offsets`) | bench, run 29 |
| update tile time | at most 64 cycles | 50.50 (`workload`), 51.51 (`fields`) | bench, run 29 |
| latency, target to result | at most 14 cycles | 8 | bench, run 29 |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 143,006 (130,063 buffers and ties aside) | run 29 |
| die area | at most 54,150 um2, fixed outline | 196.614 x 275.4 um, 54,147.5 um2; 49.17% starting utilization | run 29, floorplan check |
| gated flops | at least 90% | 98.99% (20,746 of 20,958) | run 29, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.47% (733 of 157,107) | run 29, `scripts/check_cells.py` |
| port skew | at most 50 ps (`clk`, `func`) | 47.5 ps at SS, 34.6 ps at TT, 26.3 ps at FF (1,511 port registers, mean 441.9 ps at SS) | run 29 |
| clock tree (own measurement) | none set | `clk` insertion 419.5 to 540.1 ps (mean 476.4, skew 120.5) slow, 266.4 to 341.3 ps (mean 297.1, skew 74.8) fast | run 29, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 50.9 ps | run 29 |
| line and branch coverage | at least 90% | 99.58% lines, 99.29% branches | run 29, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 80% | run 29 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 5.10% and 61.63% (80.75 mW at full load, 4.12 mW idle, 49.77 mW Haar) | run 29, `scripts/power_ratios.py` |
| power at full load | none set | 125.2 mW by the sign-off, which adds the SRAMs' stated 29 mW to their Liberty power; 109.75 mW in the hand-off power views, which count the SRAMs at their stated power only | run 29 |
| static IR drop | at most 3% a rail | 1.19% VDD (8.35 mV), 1.23% VSS (8.62 mV) | run 29 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 805,128 um of wire | run 29 |
| routed area | none set | 21,411.0 um2 of standard cells, 6,407.9 um2 of SRAMs (53.37% of the core), 157,107 cells | run 29 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 64,261 compare points rest on 20,000 random cycles | run 29 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 29 |
| LVS (metal traced to the cells' pins) | clean | passed, 0 of 157,152 nets open | run 29 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (38,262 markers in 13 rules that stock blocks also break, not judged) | run 29 |
| electrical | Liberty's and the SDC's limits | passed: worst slew 0.3081 ns at SS (limit 0.32), worst load 20.24 fF at FF (limit 23.04), every port buffered | run 29 |
| scan flush | every chain shifts | 64 of 64 chains | run 29, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 29, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC, power of `workload`, `idle` and `haar` with their activity | built | run 29, `make views` |

Power of the three workloads at TT on the routed design with extracted
parasitics (hand-off views of run 29, `power/power.rpt`); the SRAMs are at
their stated power, an estimate:

| bench run | total | sequential | combinational | clock | standard cells | share of full load | SRAMs |
|---|---|---|---|---|---|---|---|
| `workload` | 109.75 mW | 25.33 mW | 21.03 mW | 34.39 mW | 80.75 mW | 100% | 29.0 mW |
| `idle` | 33.12 mW | 0.40 mW | 0.21 mW | 3.51 mW | 4.12 mW | 5.10% | 29.0 mW |
| `haar` | 78.77 mW | 16.00 mW | 10.49 mW | 23.27 mW | 49.77 mW | 61.63% | 29.0 mW |

Each comes from the SAIF activity of its bench run, in `power/activity`, whose
name and SHA-256 checksum `power/manifest.json` gives.

Verdict of run 29: `SIGNOFF PASS mctf: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`. Every goal passed (16 of 16).

## Status

Release 1.2 (ECO 1, the `REVISION` register) is commit `0da0d60`, built
by run 33 (`runs/33-release-1.2.rst`, `runs/release-1.2.rst`) and not
signed off: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` on a clean
checkout rebuilt release 1.1's database and ECO 1's, both byte for byte
run 32's, and gave `SIGNOFF OPEN mctf_eco1 (not signed off): 28 passed;
open: goals`. Every check passed, among them frozen (ports, pins, pin
order, outline, placement and clock tree kept, the 18 removed gates the
only changes), equivalence with the patched RTL's synthesis, routing, DRC,
LVS, slack and electrical, and 20 of 21 goals; the open one is
`nets_rerouted` (63,693, at most 191), listed in `signoff/pending` because
three attempts at routing only the changed nets failed
(`runs/30-eco1-revision.rst`, best 123 nets in trial run 30). Every own
check passed on the ECO's final database (floorplan, gated flops and
SLVT, scan flush, four-state run on the patched RTL, power ratios, clock
report, the `[frozen]` list, the views comparison); `make signoff` ended at 17:41 UTC with exit 0 (its output has no error line from make, which make writes for any recipe that fails). `make
release` gave `SIGNOFF FAIL mctf_eco1: 29 passed; failed: goals` on the
same goal, since the release bars allow nothing open, with the record
check passed (43 of 43). Run 32 (`0b24101`) had the same verdict and
figures but its `make signoff` exited 2 on faults of its recipe, mended in
`f5ef81d` and `6531627`; `0da0d60` also mends `make check-recipes` for a
checkout without a build folder. The hold ECO's round control
(`flow/eco_rounds.py`) opens with one line; its options and steps are
described below and in the run records.

Release 1.1 is commit `276d036`, built by run 29 from a clean checkout
(`make signoff` and then `make release`, both `SIGNOFF PASS`). The record
of the release is `runs/release-1.1.rst`, and of the run
`runs/29-release-1.1.rst`. Release 1.0 is commit `473bbc0` (run 24,
`runs/release-1.0.rst`).

RTL freeze: the RTL is frozen at commit `4e9894d` ("Result counts advanced a
cycle after each transfer ..."), the last commit that changed `rtl/`, which
runs 23 to 29 used. The freeze before it (`f7a2ba2`, run 22) was lifted for
run 22's placed timing at SS: -29.8 ps from `u_context_engine_b.update` to
the rotator's `row_samples` and -23.8 ps from `res_ready` to the result row
counter, both named in its record. The RTL, the testbench and the test
cases are locked beside the limits (`rtl/`, `tb/`, `tests/cases/`), so
no later change touches them; items that may stay open are kept in
`signoff/pending`, which holds one row, ECO 1's `nets_rerouted`.

What release 1.1 changed against release 1.0 (`rtl/` and `constraints/`
are the same):

* Sign-off goals: `hold_slack_ns` at least 0.006 (6 ps at every corner in
  both modes, for the top's flat analysis, which has read hold inside an
  ASAP7 block 4 to 6 ps worse than the block's own) and `setup_slack_ns` at
  least 0.010.
* ECO: aims hold at 14 ps (release 1.0: 6 ps), since its route rebuilds the
  wiring of every signal net and took up to 7.1 ps of hold from its first
  round in run 24 (6.3 ps in run 29); puts a hold buffer in only where
  12 ps of setup at SS stay; its check after each round reads SS, FF and
  TT and asks for 6 ps of hold. Run 29's one round put in 6,567 hold
  buffers (run 24's first round: 510).
* ECO threshold-voltage step (`flow/eco_vt.tcl`, `d2f9a90` and `5a46b10`):
  after a round whose check is short only on slew, or reads setup at SS
  under 15 ps, with hold and load kept everywhere, the drivers of the short
  pins and the cells of the short setup paths are swapped for their SLVT
  twins, which in this library differ only in implant layers, so no wire
  changes; the check then runs again and no further round is needed when it
  keeps every margin. One session chooses the swaps and another applies
  them to the database alone, since the resizer's own swaps destroyed the
  wires of the swapped cells' nets (run 28's first trial). In run 29 it
  followed round 1 (one pin 0.6% over its slew limit at SS, setup +12.4 ps
  at SS), swapped 2 cells and left slew 3.7% under its limit and setup at
  +16.8 ps, so no second round ran.
* Stages that keep their outputs: the ECO writes a database of its own
  (`5_eco.odb`), the final stage reads it and `5_route.odb` stays as the
  detailed route wrote it; `eco`, `final` and `gds` run once for the content
  of their inputs (`scripts/stage.py`, `flow/eco_rounds.py`), so nothing is
  rebuilt while the sign-off reads the layout (run 29: one GDS merge). The
  cause of run 25's three GDS merges was the flow's GDS rule, which depends
  on a phony target, called through three of our targets
  (`runs/26-incremental-eco.rst`).
* The ECO's round control is `flow/eco_rounds.py`, called by `make eco`.
* Cost of the margin against release 1.0 (run 29 against run 24): 16,719
  hold buffers in all (10,804), 157,107 cells (151,240, +3.9%), 21,411.0
  um2 of standard cells (20,985.7, +2.0%), 805,128 um of wire (+7.4%),
  125.2 mW at full load (124.3).

Closed:

* Specification, interface, design review (R1 to R10, F1 to F4, L1 to L3
  and C1 to C7 for the window stream change, each with its test or run) and
  reference model, with the test cases that the model writes.
* The `offsets` tile time (R10): the window stream carries picture columns
  only and the engines repeat the edge column, so a bank takes 16 to 16.5
  writes a tile at 8 tiles and wider. The `offsets` run measures 8, 16, 64,
  120 and 240 tiles wide and more; all meet their goals (run 29).
* Full RTL at six lanes. Every bench run passes, with 99.58% of lines and
  99.29% of branches covered and mutants caught above their limits (100% of
  all, 80% of control, run 29); CI runs coverage and mutants with the bench.
* Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  fixed outline, the designed floorplan, scan, clock tree, routing, a
  scripted ECO that balances the port registers at their clock gates on the
  extracted wiring, repairs setup, hold, slew and load, checks its own route
  at SS, FF and TT, mends slew and setup at SS by threshold voltage without
  a route, and runs again while hold, slew or load is short, fill, GDS and
  the hand-off views with the power of the three workloads.
* Sign-off: run 29 gave `SIGNOFF PASS` with every check that applies
  passed (28) and every goal met (16), hold at least 6 ps at every corner,
  and every own check passed on its final database: floorplan with the
  fixed outline, gated-flop and SLVT shares, scan flush, four-state reset
  run, power ratios and the clock report.
* Release 1.1: `make signoff` and `make release` on a clean checkout of
  `276d036` (run 29), records in `runs/29-release-1.1.rst` and
  `runs/release-1.1.rst`.
* Port skew: the ECO balances the port registers at their clock-gate copies
  on the extracted wiring (one buffer in runs 24 and 29), which took port
  skew at SS from 52.3 ps (run 22) to 46.8 ps (run 24) and 47.5 ps (run 29).
* Hand-off: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC
  by mode and the power of the three workloads with their activity, from run
  29; integration notes (`doc/integration.rst`) and the size table by unit in
  the specification from the same run.
* The ECO's rounds and stages: one round and the threshold-voltage step in
  run 29; the ECO writes `5_eco.odb` and leaves `5_route.odb` as routed;
  the final stage and the GDS merge ran once.

Open:

* Release 1.2 is not signed off: `SIGNOFF OPEN mctf_eco1` in run 33, and
  `SIGNOFF FAIL` in its release run, on the one pending goal below.
* An ECO that routes only what it changed (`signoff/pending`, goal
  `nets_rerouted` of `mctf_eco1`). For the hold ECO, three attempts did not
  serve (`runs/26-incremental-eco.rst`). For ECO 1 (`runs/30-eco1-revision.rst`):
  the plain incremental route stopped on DRT-1231 at scan pins far from any
  new cell and its violations did not fall (1,584 and 1,487 after two
  passes, 47.5 min, 46.7 GB); the route with every other net held as
  special wiring routes the changed nets clean in about 5 min at 10 GB, but
  the router does not apply the M2 and M3 corner spacing against special
  wiring, and run 30's sign-off found 18 such violations; releasing the held
  nets that come that close and routing again found new ones in each of
  five sessions. A way to enforce that rule against held wiring is the
  missing piece.

Known weaknesses, not sign-off items:

* ECO 1's route rebuilds every signal net (63,693 nets with new wiring in
  runs 32 and 33), so the top sees new Liberty views (tables moved by up to 13 ps)
  and new obstructions in the LEF for a change of 70 cells; hold at FF is
  +7.3 ps there, 1.3 ps over the goal.
* Hold at FF, +7.7 ps in run 29, is 1.7 ps over the 6 ps goal: the ECO
  aims at 14 ps, and its full reroute takes about 6 to 7 ps of that. The
  worst FF hold path ends at a window bank's address pin, whose SRAM
  timing is the typical view with a 10% derate.
* The ECO rebuilds the wiring of every signal net in a round (73.3 min of
  detailed route in run 29), so its buffers are chosen on wiring that its
  own route then changes; the higher aim pays for that in hold buffers
  (6,567 in run 29's round), and slew and setup at SS move with the new
  wiring (run 29: slew 0.6% over on one pin and setup +12.4 ps after the
  round, mended by the threshold-voltage step). A round with new wiring
  may need a second round or leave a miss that the step cannot mend, as
  in run 27.
* The threshold-voltage step's swaps are chosen on the ECO's own
  extraction; in run 29 the sign-off's extraction agreed with the ECO's
  check at every corner (hold +19.0 / +16.0 / +7.7 ps, setup +16.8 ps at
  SS), but nothing guarantees that in general.
* Release 1.0's hold at FF has 3.8 ps left inside the block (run 24), under
  the 6 ps that the sign-off now asks for.
* Pictures 2, 4, 5, 7 and 10 tiles wide cannot meet 42.67 cycles a predict
  tile at the worst offsets (bank budget). Releases 1.0 and 1.1 have no
  format bit, so a DMA built for the earlier window stream is not detected;
  release 1.2's `REVISION.format` answers that.
* ECO 1's change finder (`eco/changed_cones.py`) compares next states on
  random patterns, not by proof: 19,530 registers whose logic synthesis
  built otherwise agreed on 16,384 patterns and keep their gates. The
  sign-off's equivalence check of the result against the patched RTL's
  synthesis is the proof (passed in run 30). The same script pairs
  registers that synthesis merged by one step of induction on random
  values.
* The patched bench adds the `REVISION` checks to the `registers` run,
  since the bench already has the twelve runs that the sign-off allows.
* Mutant survivors in control logic: `u_lift.tgt_tile_end` stuck at 0, and
  three in the sequencer's pass-end and clock-enable logic
  (`results_done_q`, `enable_b` under reset); the operand credits and the
  clock gates make their effects unobservable at the ports in every run.
* The RTL proof leaves 32 of 64,261 compare points to random cycles. DRC
  is judged on 112 of 560 windows. The four-state run uses a generic netlist of
  the RTL. The SRAMs' power is their stated figure and their timing views
  are typical only.

## Using the repository

| path | contents |
|---|---|
| `doc/` | specification, interface (ports, streams, registers), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `mctf` |
| `tb/` | self-checking testbench `mctf_tb`, the SRAM and clock-gate models, the four-state reset testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, the floorplan, grid, scan, clock-gate and clock-tree hooks, and the hold ECO (`eco_rounds.py`, `eco_hold.tcl`, `eco_route.tcl`, `eco_check.tcl`, `eco_vt.tcl`, `eco_access.py`) |
| `scripts/` | the project's own checks (floorplan, cells, clock report, four-state run, scan flush, power ratios) and the hand-off reports (power views, unit sizes, view figures) |
| `eco/` | ECO 1 on release 1.1's layout (the `REVISION` register): the RTL and bench patches, the patched design file, the change finder (`changed_cones.py`), the database edits (`apply.tcl`), the route of the changed nets (`route.py`, `route_special.py`), the view comparison and the targets (`eco1.mk`) |
| `signoff/` | sign-off configurations (`mctf.toml` for release 1.1's database, `mctf_eco1.toml` for the ECO), locked limits and open items |
| `runs/` | runs table and run records |

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS`
signs the block off), Verilator, Icarus Verilog, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
KLayout, Python 3.11.

The test command, which CI runs through `.ci/run`:

    make ci

It first checks the sign-off and release recipes as the shell gets them
(`make check-recipes`), then runs `signoff run signoff/mctf.toml --only lock,design,bench,coverage,mutants`
(the bench, coverage and mutants), `signoff run signoff/mctf_eco1.toml
--only lock,design,bench` on the ECO's patched RTL and bench (`make
eco1-bench`), the flow through global placement,
`signoff run --early` on the placed database, the floorplan check and the
gated-flop and SLVT check. Other targets: `make cases` regenerates the test
cases from the model, `make cts`, `make grt`, `make route`, `make eco`,
`make gds`, `make views`, `make clock-report`, `make four-state`, and the
two sign-off targets. `make signoff` builds everything from a clean
checkout: release 1.1's database, then ECO 1 on it (`eco/eco1.mk`: the
patched copies, their synthesis, the changed cones, the edits, the route of
the changed nets, the ECO's check at SS, FF and TT, the final stage and the
GDS), and runs `signoff run signoff/mctf_eco1.toml` (output in
`build/signoff-eco1.log`) with the hand-off views of the ECO's database
(`build/flow/views-eco1`), the project's own checks on it, the check of the
`[frozen]` list against the removed gates and the comparison of release
1.1's views with the ECO's (`build/eco1_views_compare.txt`). `make
signoff-base` signs off release 1.1's own database with
`signoff/mctf.toml` (output in `build/signoff.log`). Run 29 (release 1.1)
took 4 h 42 min at `NUM_CORES=12`, of which 1 h 18 min in detailed routing
and 1 h 39 min in the hold ECO's one round and its threshold-voltage step,
and detailed routing needs about 48 GB of memory (with swap), in the flow
and in the hold ECO and ECO 1's route alike. The hold ECO (`flow/eco_rounds.py`) runs
`ECO_ROUNDS` rounds and more while its check finds hold, slew or load
short, up to `ECO_MAX_ROUNDS` (3), each a whole detailed route; after a
round whose check is short only on slew or setup at SS it first tries the
threshold-voltage step (`flow/eco_vt.tcl`), and it writes `5_eco.odb` for
the final stage. ECO 1's route (`eco/route.py`) rebuilds every signal
net's wiring (`ECO1_ROUTE=full`, 62.0 min and 46.7 GB in run 32, 71.8 min and
46.7 GB in run 33 on the same database);
`ECO1_ROUTE=special`, the route of the changed nets with every other net
held, needs about 10 GB and leaves corner-spacing violations. `make eco`, `make final`, `make gds` and the ECO 1
stages run their step only when the content of its inputs has changed since
it last ended well (`scripts/stage.py`), so they can be called again at no
cost. `make unit-sizes` writes the size table by unit, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make release` runs
`signoff run signoff/mctf_eco1.toml --release` on the build that `make
signoff` left (output in `build/signoff-eco1-release.log`), `make
release-base` the same for release 1.1 (`build/signoff-release.log`), and
each lists its hand-off folder's files with their sizes; `make
view-figures` prints the views' pins by edge and clock-port arcs for the
integration notes.
