# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

![routed layout](doc/layout.png)

Routed layout of run 15, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 15: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout, with the files of commit `3305679` at every stage (the
clone was started at `0cbca48` and fast-forwarded during detailed routing;
only the ECO's files differ, see `runs/15-clean-run.rst`), unless a row names
another run or command. Its final database has no ECO, since the ECO's route
stopped, and every sign-off figure equals run 12's. Commit `4c7b624` changes
the ECO's route, which has not run since. The runs are recorded in `runs/`,
the main figures in `runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func`, every corner | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`) | missed at SS: -48.4 ps, 49 of 42,181 endpoints, input ports into the intake and register bridge flops; met at TT (+73.3 ps) and FF (+127.7 ps); the ECO's sizing reached +15.9 ps on its own extraction but did not land | run 15 |
| setup, `shift` | no negative slack at 100 MHz | met: +837.0 ps (SS), +887.0 ps (TT), +914.0 ps (FF) | run 15 |
| hold, every corner and mode | no negative slack | missed: -4.2 ps (SS), -6.2 ps (TT), -9.8 ps (FF), 1, 2 and 12 endpoints; the ECO that answers them stopped in its route | run 15 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench |
| update tile time | at most 64 cycles | 51.99 (`workload`), 59.67 (`fields`) | bench |
| predict tile time, every row at a three-word offset | at most 42.67 cycles | 48.33 (`offsets`, a picture 8 tiles wide), a listed miss; see run 14 | bench |
| latency, target to result | at most 14 cycles | 8 | bench |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 137,053 cells (124,594 without buffers and ties), 23,362 um2 | run 15 |
| floorplan | 48% utilization, outline 1.4 : 1, core at least 176 um tall | 47.98% (floorplan check on the final database), die 54,147 um2 | run 15 |
| gated flops | at least 90% | 98.98% (20,450 of 20,660) | run 15, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.43% (621 of 145,545) | run 15, `scripts/check_cells.py` |
| clock tree (own measurement) | none set | `clk` insertion 452.8 to 544.2 ps (mean 501.6, skew 91.4) slow, 284.0 to 328.9 ps (mean 310.9, skew 44.9) fast; `cfg_clk` 72.2 ps slow | run 15, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 51.3 ps (was 85.2 ps in run 09) | run 15 |
| port skew | at most 50 ps (`clk`, `func`) | 38.4 ps (SS) | run 15 |
| line and branch coverage | at least 90% | 99.57% lines, 99.53% branches | run 15, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 85% | run 15 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 4.88% and 61.79% (78.75 mW at full load, 3.84 mW idle, 48.66 mW Haar; TT, extracted, propagated clocks, gate-level activity of `workload`, `idle` and `haar`) | run 15, `scripts/power_ratios.py` |
| power at full load | none set | 123.2 mW in all, of which 44.4 mW SRAMs at their stated power (`workload`, TT, extracted) | run 15 |
| static IR drop | at most 3% a rail | 1.21% VDD, 1.32% VSS | run 15 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 700,395 um of wire | run 15 |
| routed area | none set | 20,356 um2 of standard cells, 6,408 um2 of SRAMs (51.7% of the core), 145,545 instances | run 15 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 63,304 RTL compare points rest on 20,000 random cycles | run 15 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 15 |
| LVS (metal traced to the cells' pins) | clean | passed | run 15 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (38,472 markers in 17 rules that stock blocks also break, not judged) | run 15 |
| electrical | Liberty's and the SDC's limits | missed: 125 pins over the 0.32 ns slew limit on four nets (worst 0.392 ns), one pin 23.45 fF against 23.04 fF at FF, 57 scan ports without a buffer | run 15 |
| scan flush | every chain shifts | 64 of 64 chains | run 15, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 15, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC | built (1,024 reserved M7 tracks open in the LEF) | run 15, `make views` |

Verdict of run 15: `SIGNOFF OPEN` (not signed off). 25 checks passed, and
slack, electrical and goals are open: every item that fails stands in
`signoff/pending` with its figure. `make signoff` itself failed, for the ECO
stage, whose route stopped (see below). Runs 12 and 13 came before it on the
same layout; see `runs/12-clean-run.rst` and `runs/13-pending.rst`.

## Status

RTL freeze: the RTL is frozen at commit `d93ce8e` ("One clock gate for each
window's loader and engine"), the last commit that changed `rtl/`, which runs
05 to 15 all used. From here an RTL change needs a reason from a report, a
review or a failing test, given in its commit.

Closed:

* Specification, interface, design review (R1 to R9, F1 to F4, L1 to L3,
  each with its test or run) and reference model, with the test cases that
  the model writes.
* Full RTL at six lanes, with the clock gates, synchronizers and SRAM
  wrappers. Every bench run passes, with 99.57% of lines and 99.53% of
  branches covered and every mutant class caught; CI runs coverage and
  mutants with the bench (`make ci`).
* Constraints for `func` and `shift`, and the flow from RTL to GDS:
  synthesis that keeps the RTL's register names, the designed floorplan,
  scan swapped in and stitched by location (64 chains), a designed clock
  tree (gates cloned by location and balanced, SRAM clocks on copies of
  their leaf drivers, far registers on their own buffers, `scan_en` free),
  routing with no overflow and no router violation, fill, GDS and the
  hand-off views, all from `make signoff` on a clean checkout (run 15).
* The sign-off's checks of function, structure, crossings, equivalence to
  the synthesised netlist and to the RTL, gate-level simulation, placement,
  grid, macros, routing, LVS, DRC (on the windows drawn), parasitics,
  corners, power, IR drop, clocks and constraints pass on run 15.
* Own checks on run 15: scan flush (64 of 64 chains), four-state reset run,
  idle and Haar power ratios (4.88% and 61.79%), gated-flop and SLVT shares,
  floorplan (including the routed wiring's M7 reservation), and the clock
  report. Each of the checks among them was seen to fail on a bad input
  (earlier runs, and run 11 for the routed wiring).
* The main figures are recorded in `runs/signoff.csv` (runs 12 and 15,
  `--record`, with equal figures).

Open, each in `signoff/pending` with its figure:

* Setup at SS misses by 48.4 ps on 49 input port paths into the intake and
  the register bridge. The sign-off counts the port budgets from a register
  clocked later than the one named in the SDC that the flow writes after
  the tree. The ECO now reads the project's SDC on the extracted wiring,
  where it sees the same -48.4 ps, and sizes 91 cells to reach +15.9 ps
  there (run 15), but its route did not finish, so the sizing is not in the
  final database.
* Hold misses by up to 9.8 ps (12 endpoints at FF), slew on four nets (125
  pins, worst 0.392 ns), one pin 0.41 fF over its load limit at FF, and 57
  scan ports without a buffer. The ECO answers all of them (64 hold, 57
  port and 36 slew buffers in run 15). Its route, which rerouted only the
  nets that the ECO touched, stopped with DRT-1231 in each of three attempts,
  each time on a new scan pin of a flop that the ECO had not touched. The
  final database therefore has no ECO, and `make signoff` fails for it. The
  ECO now routes every signal net again from its guide, as the flow's
  detailed route does (about 80 minutes at 12 threads); that version has
  not run.
* The `offsets` directed run measures 48.33 cycles a predict tile against
  42.67. Its picture is 8 tiles wide, and there the loader's margin writes
  give each bank 24 writes a tile beside up to 26 reads. No bank cycle is
  lost to arbitration (run 14), so no scheduler setting meets it. A second
  write port or wider words in the window banks would, and both are beyond
  the frozen RTL. The workload meets 42.67.

Known weaknesses, not sign-off items: the RTL proof leaves 32 compare points
to random cycles, and some SRAM address inputs are always unknown in its
random cycles, so they are not compared there; DRC is judged on 112 of 560
windows; the four-state run uses a generic netlist of the RTL, since Icarus
does not take the RTL's variable indices into packed arrays; the SRAMs'
power is their stated figure, not simulated.

The block is flat, so there is no flat timing across a hierarchy to run.


## Using the repository

| path | contents |
|---|---|
| `doc/` | specification, interface (ports, streams, registers), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `mctf` |
| `tb/` | self-checking testbench `mctf_tb`, the SRAM and clock-gate models, the four-state reset testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock-gate and clock-tree hooks |
| `scripts/` | the project's own checks: floorplan, cells, clock report, four-state run, scan flush, power ratios |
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
project's own checks beside it. Run 15 took five hours at `NUM_CORES=12`,
2 h 12 min of them in the ECO's three route attempts, and detailed routing
needs about 48 GB of memory, in the flow and in the ECO alike;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
