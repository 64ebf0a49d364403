# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

![routed layout](doc/layout.png)

Routed layout of run 21, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 21: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit `d62d535`, unless a row names another run or
command (see `runs/21-clean-run.rst`). Its ECO sized 91 cells, added 64
hold, 57 scan port and 330 slew buffers, and routed every signal net again,
clean. Later commits change the ECO's stage only by letting it run in
rounds (`ECO_ROUNDS`, default 1, which does what run 21 did) and add the
records. The runs are recorded in `runs/`, the main figures of run 21 in
`runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func`, every corner | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`) | met: +17.1 ps (SS), +139.3 ps (TT), +190.6 ps (FF); the ECO sized 91 cells (was -48.4 ps at SS before it) | run 21 |
| setup, `shift` | no negative slack at 100 MHz | met: +834.9 ps (SS), +887.7 ps (TT), +914.5 ps (FF) | run 21 |
| hold, every corner and mode | no negative slack | met: +5.3 ps (SS), +3.6 ps (TT), +0.4 ps (FF), both modes; the ECO added 64 hold buffers | run 21 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench, run 21 |
| update tile time | at most 64 cycles | 51.99 (`workload`), 59.67 (`fields`) | bench, run 21 |
| predict tile time, every row at a three-word offset | at most 42.67 cycles | 48.33 (`offsets`, a picture 8 tiles wide), a listed miss; see run 14 | bench, run 21 |
| latency, target to result | at most 14 cycles | 8 | bench, run 21 |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 137,053 cells (124,594 without buffers and ties) | run 21 |
| floorplan | 48% utilization, outline 1.4 : 1, core at least 176 um tall | 47.98% (floorplan check on the final database), die 196.6 x 275.4 um, 54,147 um2 | run 21 |
| gated flops | at least 90% | 98.98% (20,450 of 20,660) | run 21, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.48% (694 of 145,996) | run 21, `scripts/check_cells.py` |
| clock tree (own measurement) | none set | `clk` insertion 452.8 to 544.7 ps (mean 501.7, skew 91.8) slow, 284.0 to 329.2 ps (mean 310.9, skew 45.2) fast; `cfg_clk` mean 72.8 ps slow | run 21, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 50.3 ps (was 85.2 ps in run 09) | run 21 |
| port skew | at most 50 ps (`clk`, `func`) | 38.5 ps (SS) | run 21 |
| line and branch coverage | at least 90% | 99.57% lines, 99.53% branches | run 21, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 85% | run 21 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 4.88% and 61.81% (78.82 mW at full load, 3.85 mW idle, 48.72 mW Haar; TT, extracted, propagated clocks, gate-level activity of `workload`, `idle` and `haar`) | run 21, `scripts/power_ratios.py` |
| power at full load | none set | 123.3 mW in all, of which 44.4 mW SRAMs at their stated power (`workload`, TT, extracted) | run 21 |
| static IR drop | at most 3% a rail | 1.21% VDD, 1.32% VSS | run 21 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 705,410 um of wire | run 21 |
| routed area | none set | 20,404.7 um2 of standard cells, 6,407.9 um2 of SRAMs (51.82% of the core), 145,996 cells | run 21 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 20,878 RTL registers rest on 64 random runs of 20,000 cycles | run 21 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 21 |
| LVS (metal traced to the cells' pins) | clean | passed | run 21 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (38,481 markers in 17 rules that stock blocks also break, not judged) | run 21 |
| electrical | Liberty's and the SDC's limits | met in both modes at every corner: slew worst 0.2645 ns at SS (limit 0.32), load worst 20.78 fF at FF (limit 23.04), every port buffered | run 21 |
| scan flush | every chain shifts | 64 of 64 chains | run 21, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 21, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC | built (1,024 reserved M7 tracks open in the LEF) | run 21, `make views` |

Verdict of run 21: `SIGNOFF OPEN mctf (not signed off)`, 27 checks passed,
none failed; open: goals, for the `offsets` run under its row in
`signoff/pending`; not applicable: frozen, antenna, rebuilt, levels,
faults, record. `make signoff` exits non-zero for that verdict; the ECO,
the views and every own check passed.

## Status

RTL freeze: the RTL is frozen at commit `d93ce8e` ("One clock gate for each
window's loader and engine"), the last commit that changed `rtl/`, which runs
05 to 21 all used. From here an RTL change needs a reason from a report, a
review or a failing test, given in its commit.

Closed:

* Specification, interface, design review (R1 to R9, F1 to F4, L1 to L3,
  each with its test or run) and reference model, with the test cases that
  the model writes.
* Full RTL at six lanes, with the clock gates, synchronizers and SRAM
  wrappers. Every bench run passes, with 99.57% of lines and 99.53% of
  branches covered and mutants caught above their limits (100% of all,
  85% of control, run 21); CI runs coverage and mutants with the bench
  (`make ci`).
* Constraints for `func` and `shift`, and the flow from RTL to GDS:
  synthesis that keeps the RTL's register names, the designed floorplan,
  scan swapped in and stitched by location (64 chains), a designed clock
  tree (gates cloned by location and balanced, SRAM clocks on copies of
  their leaf drivers, far registers on their own buffers, `scan_en` free),
  routing with no overflow and no router violation, a scripted ECO on the
  routed database (setup sizing read at SS; hold, scan port and slew
  buffers read at SS and FF; every signal net routed again), fill, GDS and
  the hand-off views, all from `make signoff` on a clean checkout in
  3 h 52 min at `NUM_CORES=12` (run 21).
* Timing: setup and hold are met in both modes at SS, TT and FF (run 21,
  worst +17.1 ps setup at SS and +0.4 ps hold at FF).
* Electrical: slew and load limits are met in both modes at every corner,
  and every scan port has its buffer (run 21). Runs 18 and 19 missed the
  slew limit after the ECO's reroute; run 21's ECO widens its slew margin
  by a net's load count and puts the far groups of a net's loads behind
  local buffers.
* Every check of the sign-off passes on run 21: lock, design, size, bench, coverage,
  mutants, structure, crossings, equivalence to the synthesised netlist and
  to the RTL, gate-level simulation, placement, grid, macros, routing, LVS,
  DRC (on the windows drawn), parasitics, corners, power, IR drop, slack,
  clocks, electrical and constraints.
* Own checks on run 21: scan flush (64 of 64 chains), four-state reset
  run, idle and Haar power ratios (4.88% and 61.81%), gated-flop and SLVT
  shares, floorplan (including the routed wiring's M7 reservation), and the
  clock report. Each of the checks among them was seen to fail on a bad
  input (earlier runs, and run 11 for the routed wiring).
* The main figures are recorded in `runs/signoff.csv` (run 21, `--record`).

Open, in `signoff/pending` with its figure:

* The `offsets` directed run measures 48.33 cycles a predict tile against
  42.67. Its picture is 8 tiles wide, and there the loader's margin writes
  give each bank 24 writes a tile beside up to 26 reads. No bank cycle is
  lost to arbitration (run 14), so no scheduler setting meets it. A second
  write port or wider words in the window banks would, and both are beyond
  the frozen RTL. The workload meets 42.67. This is the only item that keeps
  the verdict at `OPEN`.

Known weaknesses, not sign-off items:

* Hold at FF has 0.4 ps left (run 21). The ECO chooses its hold, slew and
  load buffers from its extraction of the wiring before it, then routes
  every signal net again, and does not read the wiring that this route
  produces; its 3 ps hold margin and its slew margins are not checked after
  the route by the ECO itself, only by the sign-off. `ECO_ROUNDS=2` would
  run the ECO again on the routed result; a second round has not been run.
* The slew margins by load count (1.5, 1.2, 1.1) come from one pair of
  routes (run 17's route and run 18's ECO route). The ad-hoc sessions that
  measured them were not kept as scripts.
* The RTL proof leaves 32 registers to random cycles, and some SRAM address
  inputs are always unknown in its random cycles, so they are not compared
  there.
* DRC is judged on 112 of 560 windows.
* The four-state run uses a generic netlist of the RTL, since Icarus does
  not take the RTL's variable indices into packed arrays.
* The SRAMs' power is their stated figure, not simulated; their timing
  views are typical only, covered by a 10% derate.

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
project's own checks beside it. Run 21 took 3 h 52 min at `NUM_CORES=12`,
of which 1 h 17 min in detailed routing and 1 h 13 min in the ECO, and
detailed routing needs about 48 GB of memory (with swap), in the flow and
in the ECO alike; `ECO_ROUNDS=N` runs the ECO N times;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
