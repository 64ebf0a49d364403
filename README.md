# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

**Release 1.0 is signed off.** Run 24, `make signoff` from a clean checkout
of the release commit `473bbc0`, gave `SIGNOFF PASS mctf: 28 passed`, and
the release run on its build (`make release`) gave `SIGNOFF PASS mctf: 29
passed` with the release bars and the record check. Every goal and every
own check passed. What stays open is listed under Status: no sign-off item,
but the `make signoff` target's error exit from its size report (fixed after
the release) and the known weaknesses.

![routed layout](doc/layout.png)

Routed layout of run 24, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 24: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit `473bbc0`, unless a row names another source
(see `runs/24-clean-run.rst`). Later commits change only documents, records
and two report scripts (unit sizes, view figures) and the targets that
call them; none changes `rtl/`, `constraints/` or `flow/`. The main figures of run 24 are in `runs/signoff.csv`.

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
counter, both named in its record. From here an RTL change needs a reason
from a report, a review or a failing test, given in its commit.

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

Open:

* No sign-off item is open, and `signoff/pending` is empty.
* `make signoff` on the release commit ends with an error although the
  sign-off passed, because its unit-size report did not know the names of
  the ECO's second-round cells (`eco2_hold_N`, `eco2_slew_N`) and of its
  port-register balancing buffer. A later commit fixes the script; the size
  table comes from the fixed script on run 24's final netlist.

Known weaknesses, not sign-off items:

* The ECO rebuilds the wiring of every signal net in each round, so its
  buffers are chosen on wiring that its own route then changes: run 24's
  first round left hold at FF -1.1 ps on 27 endpoints after its route
  (target 6 ps, check 3 ps) and a second round, a whole detailed route
  (about an hour), was needed.
* Hold at FF has 3.8 ps left inside the block (run 24). A flat analysis at
  the top, with the block's parasitics read beside the top's, can differ from
  the block's own by a few picoseconds, so the top's hold analysis should
  include the block's internal paths rather than rely on the Liberty views.
* While the sign-off ran, `make views` merged the GDS again from the same
  final DEF (run 24, 20:25 UTC). The ECO target that it depends on touched
  its done marker again at that minute although every round was done, the
  likely cause, which has not been traced further. The sign-off's
  LVS and DRC had read the first GDS; the release run read the second.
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
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock-gate and clock-tree hooks |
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
flow and in the ECO alike. The ECO runs `ECO_ROUNDS` rounds and more while its check
finds hold, slew or load short, up to `ECO_MAX_ROUNDS` (3), each a whole
detailed route. `make unit-sizes` writes the size table by unit, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make release` runs
`signoff run signoff/mctf.toml --release` on the build that `make signoff`
left (output in `build/signoff-release.log`) and lists the hand-off folder's
files with their sizes; `make view-figures` prints the views' pins by edge
and clock-port arcs for the integration notes.
