# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

![routed layout](doc/layout.png)

Routed layout of run 12, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 12: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout, with the RTL, constraints and flow of commit `ac926f1`
(its record, `runs/12-clean-run.rst`, says which stage ran with which
commit), unless a row names another run or command. Commits after `ac926f1`
change the ECO stage, which has not run since. The runs are recorded in
`runs/`, the main figures in `runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func`, every corner | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`) | missed at SS: -48.4 ps, 49 of 42,181 endpoints, input ports into the intake and register bridge flops; met at TT (+73.3 ps) and FF (+127.7 ps) | run 12 |
| setup, `shift` | no negative slack at 100 MHz | met: +837.0 ps (SS), +887.0 ps (TT), +914.0 ps (FF) | run 12 |
| hold, every corner and mode | no negative slack | missed: -4.2 ps (SS), -6.2 ps (TT), -9.8 ps (FF), 1, 2 and 12 endpoints; the ECO that answers them stopped in its route | run 12 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench |
| update tile time | at most 64 cycles | 51.99 (`workload`), 59.67 (`fields`) | bench |
| predict tile time, every row at a three-word offset | at most 42.67 cycles | 48.33 (`offsets`), a listed miss | bench |
| latency, target to result | at most 14 cycles | 8 | bench |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 137,053 cells (124,594 without buffers and ties), 23,362 um2 | run 12 |
| floorplan | 48% utilization, outline 1.4 : 1, core at least 176 um tall | 47.98% (floorplan check on the final database), die 54,147 um2 | run 12 |
| gated flops | at least 90% | 98.98% (20,450 of 20,660) | run 12, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.43% (621 of 145,545) | run 12, `scripts/check_cells.py` |
| clock tree (own measurement) | none set | `clk` insertion 452.8 to 544.2 ps (mean 501.6, skew 91.4) slow, 284.0 to 328.9 ps (mean 310.9, skew 44.9) fast; `cfg_clk` 72.2 ps slow | run 12, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 51.3 ps (was 85.2 ps in run 09) | run 12 |
| port skew | at most 50 ps (`clk`, `func`) | 38.4 ps (SS) | run 12 |
| line and branch coverage | at least 90% | 99.57% lines, 99.53% branches | run 12, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 85% | run 12 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 4.88% and 61.79% (78.75 mW at full load, 3.84 mW idle, 48.66 mW Haar; TT, extracted, propagated clocks, gate-level activity of `workload`, `idle` and `haar`) | run 12, `scripts/power_ratios.py` |
| power at full load | none set | 123.2 mW in all, of which 44.4 mW SRAMs at their stated power (`workload`, TT, extracted) | run 12 |
| static IR drop | at most 3% a rail | 1.21% VDD, 1.32% VSS | run 12 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 700,395 um of wire | run 12 |
| routed area | none set | 20,356 um2 of standard cells, 6,408 um2 of SRAMs (51.7% of the core), 145,545 instances | run 12 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 63,304 RTL compare points rest on 20,000 random cycles | run 12 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 12 |
| LVS (metal traced to the cells' pins) | clean | passed | run 12 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (38,472 markers in 17 rules that stock blocks also break, not judged) | run 12 |
| electrical | Liberty's and the SDC's limits | missed: 125 pins over the 0.32 ns slew limit on four nets (worst 0.392 ns), one pin 23.45 fF against 23.04 fF at FF, 57 scan ports without a buffer | run 12 |
| scan flush | every chain shifts | 64 of 64 chains | run 12, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 12, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC | built (1,024 reserved M7 tracks open in the LEF) | run 12, `make views` |

Verdict of run 12: `SIGNOFF FAIL`. 23 checks passed. rtl, clocks and record
failed only for pending rows that the run had closed (the RTL proof, clock
slew and the record), which are removed; slack, electrical and goals failed
on the misses that `signoff/pending` now lists. `make signoff` also failed
for the ECO stage. Run 13 ran the checks that had failed again with the
pending list as it stands (`--only rtl,clocks,slack,electrical,record,goals`):
rtl, clocks and record pass, slack and electrical are open (every failing
item pending), and goals could not be judged because `bench` was left out
of that run (in run 12 it was open, for the `offsets` row alone). Its
verdict is `SIGNOFF FAIL` for that reason; see `runs/13-pending.rst`.

## Status

RTL freeze: the RTL is frozen at commit `d93ce8e` ("One clock gate for each
window's loader and engine"), the last commit that changed `rtl/`, which runs
05 to 12 all used. From here an RTL change needs a reason from a report, a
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
  hand-off views, all from `make signoff` on a clean checkout (run 12).
* The sign-off's checks of function, structure, crossings, equivalence to
  the synthesised netlist and to the RTL, gate-level simulation, placement,
  grid, macros, routing, LVS, DRC (on the windows drawn), parasitics,
  corners, power, IR drop, clocks and constraints pass on run 12.
* Own checks on run 12: scan flush (64 of 64 chains), four-state reset run,
  idle and Haar power ratios (4.88% and 61.79%), gated-flop and SLVT shares,
  floorplan (including the routed wiring's M7 reservation), and the clock
  report. Each of the checks among them was seen to fail on a bad input
  (earlier runs, and run 11 for the routed wiring).
* The main figures are recorded in `runs/signoff.csv` (run 12, `--record`).

Open, each in `signoff/pending` with its figure:

* Setup at SS misses by 48.4 ps on 49 input port paths into the intake and
  the register bridge: the intake's clock-gate copy is clocked 82 ps before
  the register that sets the port budgets. Not yet addressed.
* Hold misses by up to 9.8 ps (12 endpoints at FF), slew on four nets (125
  pins, worst 0.392 ns), one pin 0.41 fF over its load limit at FF, and 57
  scan ports without a buffer. The ECO stage that answers all but the load
  miss ran in run 12 but its route stopped with DRT-1231 on two flops' scan
  pins next to new buffers; the final database therefore has no ECO, and
  `make signoff` fails for it. The ECO now keeps a free site beside each new
  cell; that version has not run.
* The `offsets` directed run measures 48.33 cycles a predict tile against
  42.67: with every footprint row at a three-word offset the banks need more
  than the tile time. The workload meets 42.67.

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
project's own checks beside it. It takes about four hours at
`NUM_CORES=12` and needs about 48 GB of memory in detailed routing;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
