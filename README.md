# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

**Release 1.0 is signed off; release 1.1 is not.** Run 24,
`make signoff` from a clean checkout of the release commit `473bbc0`, gave
`SIGNOFF PASS mctf: 28 passed`, and the release run on its build (`make
release`) gave `SIGNOFF PASS mctf: 29 passed` with the release bars and the
record check. Main's sign-off now asks for 6 ps of hold at every corner and
10 ps of setup at SS (see Status). Run 27, the clean build of the release
1.1 candidate `eeea578`, met the hold goal (+12.2 ps at FF, release 1.0:
+3.8 ps) but gave `SIGNOFF FAIL`: one pin 0.3% over its slew limit at SS and
setup at SS 0.13 ps under its 10 ps goal, both left by the ECO's third full
reroute. Main since adds a threshold-voltage step to the ECO that mends
such misses without a route (`5a46b10`); no clean build of main has run
with it yet. The figures below are release 1.0's.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `473bbc0` | 24 (`runs/24-clean-run.rst`, `runs/release-1.0.rst`) | `SIGNOFF PASS`, 28 passed; release run 29 passed. Hold at FF +3.8 ps, under the 6 ps that main's sign-off now asks for |
| 1.1 | candidate `eeea578` | 27 (`runs/27-release-1.1.rst`) | `SIGNOFF FAIL`, 26 passed; failed electrical (slew 0.3209 ns at SS, limit 0.32) and goals (setup 9.9 ps at SS, at least 10). Hold +18.3 / +15.5 / +12.2 ps at SS / TT / FF. Not released |

Release 1.0 stays buildable from its commit: `git checkout 473bbc0` and
`make signoff` (which there ends with an error from its unit-size report,
fixed in `319345f`, after the sign-off itself has passed).

![routed layout](doc/layout.png)

Routed layout of run 24, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 24: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit `473bbc0`, unless a row names another source
(see `runs/24-clean-run.rst`). Main has since changed the ECO, the
post-route stages and two sign-off goals (hold at least 6 ps, setup at least
10 ps), not `rtl/` or `constraints/`; no build of main has been signed off,
so every figure here is release 1.0's. The main figures of run 24 are in
`runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`) | +13.0 ps (SS), +150.9 ps (TT), +218.0 ps (FF) | run 24 |
| setup, `shift` | no negative slack at 100 MHz | +833.9 ps (SS), +886.0 ps (TT), +913.8 ps (FF) | run 24 |
| hold, every corner and mode | no negative slack | +7.9 ps (SS), +6.5 ps (TT), +3.8 ps (FF), in `func` and `shift` alike | run 24 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench, run 24 |
| predict tile time, every footprint row at a three-word offset | at most 42.67 cycles, and no cycle past `ceil(256 (tiles - 1) / 6)` | 42.67 at 8, 64, 120 and 240 tiles wide, 42.68 at 16 (its lane bound in whole cycles), no late cycle (`offsets`) | bench, run 24 |
| update tile time | at most 64 cycles | 50.50 (`workload`), 51.51 (`fields`) | bench, run 24 |
| latency, target to result | at most 14 cycles | 8 | bench, run 24 |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 143,006 (130,063 buffers and ties aside) | run 24 |
| die area | at most 54,150 um2, fixed outline | 196.614 x 275.4 um, 54,147.5 um2; 49.17% starting utilization | run 24, floorplan check |
| gated flops | at least 90% | 98.99% (20,746 of 20,958) | run 24, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.48% (729 of 151,240) | run 24, `scripts/check_cells.py` |
| port skew | at most 50 ps (`clk`, `func`) | 46.8 ps at SS, 34.0 ps at TT, 25.8 ps at FF (1,511 port registers, mean 441.9 ps at SS) | run 24 |
| clock tree (own measurement) | none set | `clk` insertion 420.3 to 540.2 ps (mean 476.4, skew 119.9) slow, 266.8 to 341.1 ps (mean 297.0, skew 74.3) fast | run 24, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 49.2 ps | run 24 |
| line and branch coverage | at least 90% | 99.58% lines, 99.29% branches | run 24, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 80% | run 24 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 5.13% and 61.74% (79.93 mW at full load, 4.10 mW idle, 49.35 mW Haar) | run 24, `scripts/power_ratios.py` |
| power at full load | none set | 124.3 mW by the sign-off, which adds the SRAMs' stated 29 mW to their Liberty power (44.3 mW for the SRAMs in all); 108.93 mW in the hand-off power views, which count the SRAMs at their stated power only | run 24 |
| static IR drop | at most 3% a rail | 1.19% VDD (8.35 mV), 1.23% VSS (8.62 mV) | run 24 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 749,764 um of wire | run 24 |
| routed area | none set | 20,985.7 um2 of standard cells, 6,407.9 um2 of SRAMs (52.93% of the core), 151,240 cells | run 24 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 64,261 compare points rest on 20,000 random cycles | run 24 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 24 |
| LVS (metal traced to the cells' pins) | clean | passed | run 24 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (37,958 markers in 13 rules that stock blocks also break, not judged) | run 24 |
| electrical | Liberty's and the SDC's limits | passed: worst slew 0.3136 ns at SS (limit 0.32), worst load 20.89 fF at FF (limit 23.04), every port buffered | run 24 |
| scan flush | every chain shifts | 64 of 64 chains | run 24, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 24, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC, power of `workload`, `idle` and `haar` with their activity | built | run 24, `make views` |

Power of the three workloads at TT on the routed design with extracted
parasitics (hand-off views of run 24, `power/power.rpt`); the SRAMs are at
their stated power, an estimate:

| bench run | total | sequential | combinational | clock | standard cells | share of full load | SRAMs |
|---|---|---|---|---|---|---|---|
| `workload` | 108.93 mW | 25.33 mW | 20.23 mW | 34.36 mW | 79.93 mW | 100% | 29.0 mW |
| `idle` | 33.10 mW | 0.40 mW | 0.21 mW | 3.50 mW | 4.10 mW | 5.13% | 29.0 mW |
| `haar` | 78.35 mW | 16.00 mW | 10.09 mW | 23.25 mW | 49.35 mW | 61.74% | 29.0 mW |

Each comes from the SAIF activity of its bench run, in `power/activity`, whose
name and SHA-256 checksum `power/manifest.json` gives.

Verdict of run 24: `SIGNOFF PASS mctf: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`. Every goal passed (14 of 14).

## Status

Release 1.0 is commit `473bbc0`, built by run 24 from a clean checkout
(`make signoff` and then `make release`, both `SIGNOFF PASS`). The record of the release is
`runs/release-1.0.rst`, and of the run `runs/24-clean-run.rst`.

RTL freeze: the RTL is frozen at commit `4e9894d` ("Result counts advanced a
cycle after each transfer ..."), the last commit that changed `rtl/`, which
runs 23 and 24 used. The freeze before it (`f7a2ba2`, run 22) was lifted for
run 22's placed timing at SS: -29.8 ps from `u_context_engine_b.update` to
the rotator's `row_samples` and -23.8 ps from `res_ready` to the result row
counter, both named in its record. The RTL, the testbench and the test
cases are now locked beside the limits (`rtl/`, `tb/`, `tests/cases/`), so
no later change touches them; items that may stay open are kept in
`signoff/pending`.

Release 1.1, on main (run 27 built `eeea578`, before the threshold-voltage step):

* Sign-off goals: `hold_slack_ns` at least 0.006 (6 ps at every corner in
  both modes, for the top's flat analysis, which has read hold inside an
  ASAP7 block 4 to 6 ps worse than the block's own) and `setup_slack_ns` at
  least 0.010.
* ECO: aims hold at 14 ps (release 1.0: 6 ps), since its route rebuilds the
  wiring of every signal net and took up to 7.1 ps of hold from its first
  round in run 24; puts a hold buffer in only where 12 ps of setup at SS
  stay; its check after each round reads SS, FF and TT and asks for 6 ps of
  hold. Run 26's trial of one round at that aim on run 26's routed database
  put in 6,567 hold buffers (run 24's first round: 510) and left hold at
  +19.0 ps SS, +7.7 ps FF and +16.0 ps TT and setup at +12.4 ps SS on its
  own check, with one pin 0.6% over its slew limit at SS, which starts a
  second round. Run 27 (clean, `eeea578`): three rounds, 7,129 hold
  buffers (run 24: 652), hold +12.2 ps at FF, 157,744 cells (151,240),
  21,460.8 um2 (+2.3%), 809,365 um of wire (+7.9%), 125.2 mW (124.3); its
  record has the table against run 24.
* ECO threshold-voltage step (`flow/eco_vt.tcl`, `d2f9a90` and `5a46b10`):
  after a round whose check is short only on slew, or reads setup at SS
  under 15 ps, with hold and load kept everywhere, the drivers of the short
  pins and the cells of the short setup paths are swapped for their SLVT
  twins, which in this library differ only in implant layers, so no wire
  changes; the check then runs again and no further round is needed when it
  keeps every margin. One session chooses the swaps and another applies
  them to the database alone, since the resizer's own swaps destroyed the
  wires of the swapped cells' nets (run 28's first trial).
* Stages that keep their outputs: the ECO writes a database of its own
  (`5_eco.odb`), the final stage reads it and `5_route.odb` stays as the
  detailed route wrote it; `eco`, `final` and `gds` run once for the content
  of their inputs (`scripts/stage.py`, `flow/eco_rounds.py`), so nothing is
  rebuilt while the sign-off reads the layout. The cause of run 25's three
  GDS merges was the flow's GDS rule, which depends on a phony target, called
  through three of our targets (`runs/26-incremental-eco.rst`).
* The ECO's round control is `flow/eco_rounds.py`, called by `make eco`.

Closed:

* Specification, interface, design review (R1 to R10, F1 to F4, L1 to L3
  and C1 to C7 for the window stream change, each with its test or run) and
  reference model, with the test cases that the model writes.
* The `offsets` tile time (R10): the window stream carries picture columns
  only and the engines repeat the edge column, so a bank takes 16 to 16.5
  writes a tile at 8 tiles and wider. The `offsets` run measures 8, 16, 64,
  120 and 240 tiles wide and more; all meet their goals (run 24).
* Full RTL at six lanes. Every bench run passes, with 99.58% of lines and
  99.29% of branches covered and mutants caught above their limits (100% of
  all, 80% of control, run 24); CI runs coverage and mutants with the bench.
* Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  fixed outline, the designed floorplan, scan, clock tree, routing, a
  scripted ECO that balances the port registers at their clock gates on the
  extracted wiring, repairs setup, hold, slew and load, checks its own route
  at SS and FF and runs again while hold, slew or load is short, fill, GDS
  and the hand-off views with the power of the three workloads.
* Sign-off: run 24 gave `SIGNOFF PASS` with every check that applies
  passed (28) and every goal met, and every own check passed on its final
  database: floorplan with the fixed outline, gated-flop and SLVT shares,
  scan flush, four-state reset run, power ratios and the clock report.
* Port skew: the ECO balances the port registers at their clock-gate copies
  on the extracted wiring (one buffer in run 24), which took port skew at SS
  from 52.3 ps (run 22) to 46.8 ps.
* Hand-off: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC
  by mode and the power of the three workloads with their activity, from run
  24; integration notes (`doc/integration.rst`) and the size table by unit in
  the specification from the same run.
* `make signoff` on the release commit ended with an error from its
  unit-size report (the ECO's second-round cell names); fixed in `319345f`.

Open:

* Release 1.1: run 27, the clean `make signoff NUM_CORES=12
  SIGNOFF_ARGS=--record` of `eeea578` (`runs/27-release-1.1.rst`), gave
  `SIGNOFF FAIL`: slew 0.3209 ns at SS on one net (limit 0.32), the output
  of the scan flop `u_engine_b.u_bank_even.held_rd[1]` (`SDFHx1`, the only
  size), and setup at SS +9.9 ps (goal at least 10 ps). Each of its three
  ECO rounds rebuilt every signal net, and slew and setup moved with each
  new wiring while hold stayed above 6 ps. The threshold-voltage step on
  main answers both without a route (run 28, a trial by hand on run 27's
  third-round database: 4 cells swapped, ECO check margins kept at every
  corner, every sign-off check that had reported passed, no verdict), but a clean `make signoff` of
  main with it, then `make release`, the integration notes from that run and
  the README's targets from it are still to come. `runs/signoff.csv` keeps
  release 1.0's figures (run 24) until a build of main is signed off.
* An ECO that routes only what it changed: three attempts did not serve
  (`runs/26-incremental-eco.rst`). Run 15 destroyed the wires of the nets on
  the pins that stopped the router (DRT-1231) and tried again, and found a
  new pin each time. Run 26's first trial checked every kept wire against
  the pins' access points first and still stopped on three scan pins of
  flops that the ECO had not touched, after 43 min and at the full route's
  memory (47 GB). Its second trial, keeping the first route's pin access and
  giving each changed cell a placed twin's, found no twin for 287 of 1,960
  changed cells. The full reroute stays, with the higher hold aim. Not yet
  tried: routing the changed nets in a session read from the DEF with every
  other net made special (its wires as special wires, so the router keeps
  them and computes no access for them) and splicing the result back; it
  needs a routed database and the machine's memory to itself.

Known weaknesses, not sign-off items:

* The ECO rebuilds the wiring of every signal net in each round (57 to 66
  min of detailed route a round in run 27), so its buffers are chosen on
  wiring that its own route then changes; the higher aim pays for that in
  hold buffers (7,129 in run 27, 6,567 of them in the first round), and
  slew and setup at SS move with each new wiring (run 27: slew from 0.6%
  to 12.2% over and back to 0.3% over, setup +12.4, +16.5, +9.9 ps).
* The threshold-voltage step's swaps are chosen on the ECO's own
  extraction; only a clean run of main will show them under the sign-off's.
* Release 1.0's hold at FF has 3.8 ps left inside the block (run 24), under
  the 6 ps that main's sign-off now asks for.
* Pictures 2, 4, 5, 7 and 10 tiles wide cannot meet 42.67 cycles a predict
  tile at the worst offsets (bank budget), and the block has no format bit,
  so a DMA built for the earlier window stream is not detected.
* Mutant survivors in control logic: `u_lift.tgt_tile_end` stuck at 0 in an
  earlier draw, and three in the sequencer's pass-end and clock-enable logic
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
| `flow/` | ORFS configuration, the floorplan, grid, scan, clock-gate and clock-tree hooks, and the hold ECO (`eco_rounds.py`, `eco_hold.tcl`, `eco_route.tcl`, `eco_check.tcl`, `eco_access.py`) |
| `scripts/` | the project's own checks (floorplan, cells, clock report, four-state run, scan flush, power ratios) and the hand-off reports (power views, unit sizes, view figures) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | runs table and run records |

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS`
signs the block off), Verilator, Icarus Verilog, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
KLayout, Python 3.11.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mctf.toml --only lock,design,bench,coverage,mutants`
(the bench, coverage and mutants), the flow through global placement,
`signoff run --early` on the placed database, the floorplan check and the
gated-flop and SLVT check. Other targets: `make cases` regenerates the test
cases from the model, `make cts`, `make grt`, `make route`, `make eco`,
`make gds`, `make views`, `make clock-report`, `make four-state`, and
`make signoff`: everything from a clean checkout to GDS, then the whole
sign-off run (output in `build/signoff.log`) with the hand-off views and the
project's own checks beside it. Run 24 took 5 h 24 min at `NUM_CORES=12`,
of which 1 h 11 min in detailed routing and 2 h 46 min in the ECO's two
rounds, and detailed routing needs about 47 GB of memory (with swap), in the
flow and in the ECO alike. The ECO (`flow/eco_rounds.py`) runs `ECO_ROUNDS` rounds
and more while its check finds hold, slew or load short, up to
`ECO_MAX_ROUNDS` (3), each a whole detailed route, and writes `5_eco.odb`
for the final stage. `make eco`, `make final` and `make gds` run their step
only when the content of its inputs has changed since it last ended well
(`scripts/stage.py`), so they can be called again at no cost. `make unit-sizes` writes the size table by unit, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make release` runs
`signoff run signoff/mctf.toml --release` on the build that `make signoff`
left (output in `build/signoff-release.log`) and lists the hand-off folder's
files with their sizes; `make view-figures` prints the views' pins by edge
and clock-port arcs for the integration notes.
