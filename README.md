# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

**The block is not signed off.** The last clean run (run 22) gave
`SIGNOFF FAIL`, because its ECO stopped on a script fault and the routed
design went on without it; every goal, the `offsets` tile times among them,
passed. The fault is fixed in a later commit, and the clean run that follows
has not been made yet.

![routed layout](doc/layout.png)

Routed layout of run 22, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 22: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit `f7a2ba2`, unless a row names another run
(see `runs/22-clean-run.rst`). Its ECO stopped before it changed anything, so
the timing and electrical rows are those of the routed design without the
ECO. Later commits fix that fault (`272a588`) and renew the documents and
records; none changes `rtl/`. The main figures of run 22 are in
`runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`) | **missed at SS**: -9.4 ps on 14 endpoints (`u_context_engine_b.update` to `u_engine_b.u_pairs`); +134.9 ps (TT), +191.6 ps (FF) | run 22, no ECO |
| setup, `shift` | no negative slack at 100 MHz | +832.8 ps (SS), +884.9 ps (TT), +912.9 ps (FF) | run 22 |
| hold, every corner and mode | no negative slack | **missed**: -31.4 ps (SS), -23.2 ps (TT), -22.3 ps (FF), 1, 9 and 63 endpoints, from `scan_in[62]` | run 22, no ECO |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench, run 22 |
| predict tile time, every footprint row at a three-word offset | at most 42.67 cycles, and no cycle past `ceil(256 (tiles - 1) / 6)` | 42.67 at 8, 64, 120 and 240 tiles wide, 42.68 at 16 (its lane bound in whole cycles), no late cycle (`offsets`) | bench, run 22 |
| update tile time | at most 64 cycles | 50.50 (`workload`), 51.51 (`fields`) | bench, run 22 |
| latency, target to result | at most 14 cycles | 8 | bench, run 22 |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 145,346 | run 22 |
| die area | at most 54,150 um2, fixed outline | 196.614 x 275.4 um, 54,147.5 um2; 49.64% starting utilization | run 22, floorplan check |
| gated flops | at least 90% | 98.99% (20,745 of 20,957) | run 22, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.48% (723 of 151,636) | run 22, `scripts/check_cells.py` |
| clock tree (own measurement) | none set | `clk` insertion 380.5 to 473.1 ps (mean 438.7, skew 92.6) slow, 238.7 to 303.7 ps (mean 275.1, skew 65.0) fast | run 22, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 49.0 ps | run 22 |
| port skew | at most 50 ps (`clk`, `func`) | **missed**: 52.3 ps at SS (24 of 1,533 port registers) | run 22 |
| line and branch coverage | at least 90% | 99.58% lines, 99.29% branches | run 22, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 80% | run 22 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 4.59% and 61.70% (79.26 mW at full load, 3.63 mW idle, 48.90 mW Haar) | run 22, `scripts/power_ratios.py` |
| power at full load | none set | 123.7 mW by the sign-off, which adds the SRAMs' stated 29 mW to their Liberty power (15.3 mW); 108.26 mW in the hand-off power views, which count the SRAMs at their stated power only | run 22 |
| static IR drop | at most 3% a rail | 1.19% VDD, 1.55% VSS (10.8 mV) | run 22 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 727,254 um of wire | run 22 |
| routed area | none set | 21,060.9 um2 of standard cells, 6,407.9 um2 of SRAMs (53.07% of the core), 151,636 cells | run 22 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 64,255 compare points rest on 20,000 random cycles | run 22 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 22 |
| LVS (metal traced to the cells' pins) | clean | passed | run 22 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (37,220 markers in 14 rules that stock blocks also break, not judged) | run 22 |
| electrical | Liberty's and the SDC's limits | **missed**: slew over 0.32 ns on 19 pins at SS and 44 at FF (worst 0.3407 ns), 58 `scan_out` ports without a buffer | run 22, no ECO |
| scan flush | every chain shifts | 64 of 64 chains | run 22, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 22, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC, power of `workload`, `idle` and `haar` with their activity | built | run 22, `make views` |

Verdict of run 22: `SIGNOFF FAIL mctf (not signed off): 25 passed; failed:
slack, clocks, electrical`; not applicable: frozen, antenna, rebuilt,
levels, faults, record. Every goal passed (14 of 14).

## Status

RTL freeze: the RTL is frozen at commit `f7a2ba2` ("Target intake off the
late tgt_valid input"), the last commit that changed `rtl/`, which run 22
used. The freeze before it (`d93ce8e`, runs 05 to 21) was lifted for the
`offsets` run's failing goal in run 21 (48.33 cycles a predict tile against
42.67), and the commits from `a3f0f17` to `f7a2ba2` give each change with
its reason. From here an RTL change needs a reason from a report, a review
or a failing test, given in its commit.

Closed:

* Specification, interface, design review (R1 to R10, F1 to F4, L1 to L3
  and C1 to C7 for the window stream change, each with its test or run) and
  reference model, with the test cases that the model writes.
* The `offsets` tile time (R10): the window stream carries picture columns
  only and the engines repeat the edge column, so a bank takes 16 to 16.5
  writes a tile at 8 tiles and wider. The `offsets` run measures 8, 16, 64,
  120 and 240 tiles wide and more; all meet their goals (run 22).
* Full RTL at six lanes. Every bench run passes, with 99.58% of lines and
  99.29% of branches covered and mutants caught above their limits (100% of
  all, 80% of control, run 22); CI runs coverage and mutants with the bench.
* Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  fixed outline, the designed floorplan, scan, clock tree, routing, a
  scripted ECO that now checks its own route at SS and FF and runs again
  while hold, slew or load is short, fill, GDS and the hand-off views with
  the power of the three workloads.
* Own checks on run 22: floorplan with the fixed outline, gated-flop and
  SLVT shares, scan flush, four-state reset run, power ratios and the clock
  report, all passed.

Open:

* Sign-off. Run 22's ECO stopped on a net whose bus name STA gives without
  the database's escapes, so setup (-9.4 ps at SS), hold (-31.4 ps at SS),
  slew (44 pins at FF), the scan port buffers and port skew (52.3 ps) were
  left as routed. Commit `272a588` fixes the lookup; a trial of the ECO's
  sessions on run 22's routed database then added 154 resized cells, 589
  hold, 58 scan port and 312 slew buffers, but its route was not run, so
  none of these items is shown closed. Port skew is not among what the ECO
  repairs and may need the clock tree's port registers balanced.
* The release run (`signoff run --release`) cannot pass while the sign-off
  fails, so there is no release yet.
* The unit-size table of the specification is from run 22's final netlist,
  made by the fixed script after the run (the run's own attempt failed on
  eight repair cells it did not know).

Known weaknesses, not sign-off items:

* Placed timing at SS is -29.8 ps (run 22, own STA session) from
  `u_context_engine_b.update` to the rotator's `row_samples` and -23.8 ps
  from `res_ready` to the result row counter; repair after the clock tree
  closes both. Local copies of the pass type in the rotator and result
  counts advanced a cycle late, as the target counts now are, would remove
  them; they were tried in simulation only and are not in the RTL.
* The ECO's hold target is 6 ps and its check after the route 3 ps; whether
  6 ps is enough to avoid a second round (a whole detailed route) has not
  been seen in a run.
* Pictures 2, 4, 5, 7 and 10 tiles wide cannot meet 42.67 cycles a predict
  tile at the worst offsets (bank budget), and the block has no format bit,
  so a DMA built for the earlier window stream is not detected.
* Mutant survivors in control logic: `u_lift.tgt_tile_end` stuck at 0 in an
  earlier draw, and three in the sequencer's pass-end and clock-enable logic
  (`results_done_q`, `enable_b` under reset); the operand credits and the
  clock gates make their effects unobservable at the ports in every run.
* The RTL proof leaves 32 compare points to random cycles. DRC is judged on
  112 of 560 windows. The four-state run uses a generic netlist of the RTL.
  The SRAMs' power is their stated figure and their timing views are
  typical only.

## Using the repository

| path | contents |
|---|---|
| `doc/` | specification, interface (ports, streams, registers), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `mctf` |
| `tb/` | self-checking testbench `mctf_tb`, the SRAM and clock-gate models, the four-state reset testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock-gate and clock-tree hooks |
| `scripts/` | the project's own checks (floorplan, cells, clock report, four-state run, scan flush, power ratios) and the hand-off reports (power views, unit sizes) |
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
project's own checks beside it. Run 21 took 3 h 52 min at `NUM_CORES=12`,
of which 1 h 17 min in detailed routing and 1 h 13 min in the ECO, and
detailed routing needs about 48 GB of memory (with swap), in the flow and
in the ECO alike. The ECO runs `ECO_ROUNDS` rounds and more while its check
finds hold, slew or load short, up to `ECO_MAX_ROUNDS` (3), each a whole
detailed route. `make unit-sizes` writes the size table by unit, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
