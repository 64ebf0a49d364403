# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

![routed layout](doc/layout.png)

Routed layout of run 17, cells coloured by unit: engine A red, engine B
orange, loader A purple, loader B pink, mapper blue, lifting lanes green,
sequencer yellow, clock buffers and gates black, other logic grey. The four
window banks are the dark blocks in the west, the map and vector SRAMs those
under the north edge.

## Targets and results

Figures come from run 17: `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit `d924571`, unless a row names another run or
command. Its ECO sized 91 cells, added 157 buffers and routed every signal
net again, clean (see `runs/17-clean-run.rst`). Commit `3afa8b1` changes how
the ECO lists the nets over or near a slew or load limit. Run 18 ran that ECO
on run 17's routed database, with the sign-off of electrical and slack only
(`runs/18-eco-list.rst`): it met setup (+15.8 ps at SS), hold (+1.4 ps at
FF) and every load limit, but 19 pins at SS and 46 at FF went over the slew
limit (worst 0.345 ns at FF) on a net that the ECO had not touched and its
reroute made longer. `signoff/pending` follows run 18, the flow's result at
its commit. The runs are recorded in `runs/`, the main figures of run 17 in
`runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func`, every corner | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`) | met: +18.1 ps (SS), +149.0 ps (TT), +210.7 ps (FF); the ECO sized 91 cells (was -48.4 ps at SS before it) | run 17 |
| setup, `shift` | no negative slack at 100 MHz | met: +834.3 ps (SS), +885.9 ps (TT), +913.2 ps (FF) | run 17 |
| hold, every corner and mode | no negative slack | met: +4.8 ps (SS), +4.1 ps (TT), +1.6 ps (FF), both modes; the ECO added 64 hold buffers | run 17 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | bench |
| update tile time | at most 64 cycles | 51.99 (`workload`), 59.67 (`fields`) | bench |
| predict tile time, every row at a three-word offset | at most 42.67 cycles | 48.33 (`offsets`, a picture 8 tiles wide), a listed miss; see run 14 | bench |
| latency, target to result | at most 14 cycles | 8 | bench |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 137,053 cells (124,594 without buffers and ties), 23,362 um2 | run 17 |
| floorplan | 48% utilization, outline 1.4 : 1, core at least 176 um tall | 47.98% (floorplan check on the final database), die 54,147 um2 | run 17 |
| gated flops | at least 90% | 98.98% (20,450 of 20,660) | run 17, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.48% (694 of 145,702) | run 17, `scripts/check_cells.py` |
| clock tree (own measurement) | none set | `clk` insertion 452.8 to 544.8 ps (mean 500.9, skew 92.0) slow, 284.0 to 329.0 ps (mean 310.3, skew 45.0) fast; `cfg_clk` 72.3 ps slow | run 17, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 51.3 ps (was 85.2 ps in run 09) | run 17 |
| port skew | at most 50 ps (`clk`, `func`) | 37.8 ps (SS) | run 17 |
| line and branch coverage | at least 90% | 99.57% lines, 99.53% branches | run 17, also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100%, 85% | run 17 |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 4.88% and 61.79% (78.80 mW at full load, 3.84 mW idle, 48.69 mW Haar; TT, extracted, propagated clocks, gate-level activity of `workload`, `idle` and `haar`) | run 17, `scripts/power_ratios.py` |
| power at full load | none set | 123.3 mW in all, of which 44.4 mW SRAMs at their stated power (`workload`, TT, extracted) | run 17 |
| static IR drop | at most 3% a rail | 1.21% VDD, 1.32% VSS | run 17 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 703,901 um of wire | run 17 |
| routed area | none set | 20,370 um2 of standard cells, 6,408 um2 of SRAMs (51.75% of the core), 145,702 instances | run 17 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 63,304 RTL compare points rest on 20,000 random cycles | run 17 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 17 |
| LVS (metal traced to the cells' pins) | clean | passed | run 17 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (38,560 markers in 17 rules that stock blocks also break, not judged) | run 17 |
| electrical | Liberty's and the SDC's limits | missed at FF only: one pin over its load limit, `_180534_/Y` at 23.37 fF against 23.04 (both modes); slew met (worst 0.297 ns against 0.32), every scan port buffered | run 17 |
| scan flush | every chain shifts | 64 of 64 chains | run 17, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 17, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC | built (1,024 reserved M7 tracks open in the LEF) | run 17, `make views` |

Verdict of run 17: `SIGNOFF FAIL` (not signed off), 25 checks passed. Slack
and electrical failed in that run because pending rows for setup, hold, slew
and port buffers had nothing left under them, and electrical also for the one
load miss. With the pending list brought up to date, `signoff run --only
electrical,slack` on the same database gave slack `PASS` (39 of 39) and
electrical `OPEN` (the load miss, under its pending row); goals stays open
for the `offsets` run. `make signoff` failed for the sign-off's verdict only:
the ECO, views and own checks passed.

## Status

RTL freeze: the RTL is frozen at commit `d93ce8e` ("One clock gate for each
window's loader and engine"), the last commit that changed `rtl/`, which runs
05 to 17 all used. From here an RTL change needs a reason from a report, a
review or a failing test, given in its commit.

Closed:

* Specification, interface, design review (R1 to R9, F1 to F4, L1 to L3,
  each with its test or run) and reference model, with the test cases that
  the model writes.
* Full RTL at six lanes, with the clock gates, synchronizers and SRAM
  wrappers. Every bench run passes, with 99.57% of lines and 99.53% of
  branches covered and mutants caught above their limits (100% of all,
  85% of control, run 17); CI runs coverage and
  mutants with the bench (`make ci`).
* Constraints for `func` and `shift`, and the flow from RTL to GDS:
  synthesis that keeps the RTL's register names, the designed floorplan,
  scan swapped in and stitched by location (64 chains), a designed clock
  tree (gates cloned by location and balanced, SRAM clocks on copies of
  their leaf drivers, far registers on their own buffers, `scan_en` free),
  routing with no overflow and no router violation, a scripted ECO on the
  routed database (setup sizing read at SS, hold, scan port and slew
  buffers read at FF, every signal net routed again), fill, GDS and the
  hand-off views, all from `make signoff` on a clean checkout (run 17).
* Timing: setup and hold are met in both modes at SS, TT and FF (run 17,
  worst +18.1 ps setup at SS and +1.6 ps hold at FF).
* The sign-off's checks of function, structure, crossings, equivalence to
  the synthesised netlist and to the RTL, gate-level simulation, placement,
  grid, macros, routing, LVS, DRC (on the windows drawn), parasitics,
  corners, power, IR drop, slack, clocks and constraints pass on run 17.
* Electrical: every scan port has its buffer (runs 17 and 18); load
  limits are met in run 18.
* Own checks on run 17: scan flush (64 of 64 chains), four-state reset run,
  idle and Haar power ratios (4.88% and 61.79%), gated-flop and SLVT shares,
  floorplan (including the routed wiring's M7 reservation), and the clock
  report. Each of the checks among them was seen to fail on a bad input
  (earlier runs, and run 11 for the routed wiring).
* The main figures are recorded in `runs/signoff.csv` (run 17, `--record`).

Open, each in `signoff/pending` with its figure:

* Slew (run 18): 19 pins over 0.32 ns at SS and TT and 46 at FF, worst
  `_157875_/B` at 0.345 ns (FF), on a net that met its limit before the ECO.
  The ECO chooses its buffers from the wiring before it, then routes every
  signal net again, and does not look at the wiring it produced. Run 17, with
  the old list, met slew and missed one load limit (`_180534_/Y`, 23.37 fF
  against 23.04 at FF), which the new list (commit `3afa8b1`) buffers and run
  18 meets. Next is a check of the limits after the ECO route, with a buffer
  pass on what it finds. The rest of the sign-off has not run on run 18's
  database.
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
