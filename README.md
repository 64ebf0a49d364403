# mctf: motion-compensated temporal prefilter

`mctf` is the temporal prefilter of a video encoder SoC. It denoises a group
of frames by temporal lifting along motion trajectories (Haar or 5/3): each
pass applies one lifting step to a stream of 16x16 tiles, with two
motion-compensated operands, and synthesis passes soft-threshold the high band.
One instance serves one encode pipe at 4Kp120 4:2:0 10-bit. It is a hard macro
in ASAP7 at 1.0 GHz with seven SRAM macros, built with OpenROAD-flow-scripts and
judged by the `signoff` command.

Release 1.3 (commit `6e3fbc0`, layout revision 2) is a new layout of the
RTL at `ffcf358`, which mends three faults of release 1.2 and carries
release 1.2's `REVISION` register in the RTL itself, with its `layout`
field at 2. **Release 1.3 is signed off.** Run 37, `make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record` from a clean checkout with the same
RTL, constraints and flow, ended `SIGNOFF PASS mctf: 28 passed`, with every
goal met (26 of 26) and every own check passed, and `make release` on its
build ended `SIGNOFF PASS mctf: 29 passed` (`runs/36-repairs.rst`,
`runs/release-1.3.rst`). Every figure in this README is run 37's, on the
content of `6e3fbc0`, unless it names another run. Run 38 ran the bench,
coverage and mutants on the testbench of `feb1bb8` with the same RTL
(`runs/38-row-gap.rst`).

The three faults, each mended at its cause and each with a bench test that
fails on release 1.2's RTL and passes now:

* A predict pass one tile wide read every tile row after the first from the
  window of the row above, when the vector stream was valid before the
  start. The fetch derived its row geometry through a chain of registers
  that settled one edge after the first row change; each register is now
  loaded straight from the pass context. Test: `edges`, which offers every
  stream's first beat before each start and runs a 1 by 2 pass right after
  reset and a 1 by 3 pass after a 6-wide one.
* A reset pulse that held no clock edge let the stream readies,
  `res_valid` and `reg_ack` out at their old values, since they were ANDed
  with the reset port alone. They are now also ANDed with a copy of the
  domain's synchronized reset. The exception from `cfg_rst_n` to `reg_ack`
  has a true reason, and `make reset-paths` holds that path to 1 ns at SS.
  Tests: `core_reset` and `cfg_reset`, with pulses of 0.1 to 2 ns between
  two edges.
* At footprints that jump between three-word offsets from tile to tile a
  predict pass missed the tile time (13 by 4 in 2215 cycles against 2176),
  because a window loader held a beat for a bank write queue that the beat
  does not use, and so held the other window's loader. A loader now waits
  only for the queues that the beat writes; the 13 by 4 pass takes 2176
  cycles. Test: nine jump passes in `offsets`, with sign-off goals on the
  13 by 4, 64, 120 and 240-wide ones (and on the smooth 13 by 4 pass).

ECO 1 (`eco/`, `signoff/mctf_eco1.toml`) is no longer part of the build or
CI. Its scripts and patches stay in the tree and run at `0da0d60`, where
`make signoff` builds release 1.1's database and applies ECO 1 to it.
`signoff/mctf_eco1.toml` keeps release 1.2's goals, as it runs there; the
goals on the 13 by 4 passes are in `signoff/mctf.toml`, the one sign-off
configuration of the build.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `473bbc0` | 24 (`runs/24-clean-run.rst`, `runs/release-1.0.rst`) | `SIGNOFF PASS`, 28 passed; release run `SIGNOFF PASS`, 29 passed. Hold at FF +3.8 ps, under the 6 ps that the sign-off asks for since release 1.1 |
| 1.1 | `276d036` | 29 (`runs/29-release-1.1.rst`, `runs/release-1.1.rst`) | `SIGNOFF PASS`, 28 passed; release run `SIGNOFF PASS`, 29 passed. Hold +19.0 / +16.0 / +7.7 ps at SS / TT / FF, setup +16.8 ps at SS |
| 1.2 | `0da0d60` | 33 (`runs/33-release-1.2.rst`, `runs/release-1.2.rst`) | `SIGNOFF OPEN mctf_eco1`, 28 passed, open: the goal `nets_rerouted` (63,693 nets rerouted, at most 191); release run `SIGNOFF FAIL` on that goal. Not signed off, and has the three faults above |
| 1.3 | `6e3fbc0` (RTL of `ffcf358`) | 37 (`runs/36-repairs.rst`, `runs/release-1.3.rst`) | `SIGNOFF PASS`, 28 passed; release run `SIGNOFF PASS`, 29 passed, record 61 of 61. Hold +18.5 / +13.8 / +6.4 ps at SS / TT / FF, setup +16.5 ps at SS |

Each release rebuilds from its commit with `make signoff` on a clean
checkout. Run 37 was built from commits whose build inputs equal those of
`6e3fbc0` (`runs/release-1.3.rst`). Release 1.0's `make signoff` ends with an error from its
unit-size report (mended in `319345f`) after the sign-off itself has
passed.

![routed layout](doc/layout.png)

Routed layout of run 37 (release 1.3), cells coloured by unit: engine A red,
engine B orange, loader A purple, loader B pink, mapper blue, lifting lanes
green, sequencer yellow, clock buffers and gates black, other logic grey.
The four window banks are the dark blocks in the west, the map and vector
SRAMs those under the north edge.

## Targets and results

Every figure comes from run 37: `make signoff NUM_CORES=12
SIGNOFF_ARGS=--record` from a clean checkout with the build inputs of
`6e3fbc0` (release 1.3, `runs/36-repairs.rst`), its sign-off run and its
own checks on the final database. The main figures of run 37 are in
`runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | no negative slack at 1.0 GHz (`clk`) and 250 MHz (`cfg_clk`); goal at least 10 ps | +16.5 ps (SS), +140.1 ps (TT), +206.9 ps (FF) | run 37 |
| setup, `shift` | no negative slack at 100 MHz | +828.4 ps (SS), +881.5 ps (TT), +910.5 ps (FF) | run 37 |
| hold, every corner and mode | no negative slack; goal at least 6 ps (the top's flat analysis) | +18.5 ps (SS), +13.8 ps (TT), +6.4 ps (FF), in `func` and `shift` alike | run 37 |
| predict tile time | at most 42.67 cycles | 42.67 (`workload`) | run 37, bench |
| predict tile time, every footprint row at a three-word offset | at most 42.67 cycles, and no cycle past `ceil(256 (tiles - 1) / 6)` | smooth footprints: 42.67 at 8, 64, 120 and 240 tiles wide and 13 by 4, 42.68 at 16 (its lane bound in whole cycles); footprints jumping from tile to tile: 42.67 at 13 by 4, 64, 120 and 240; no late cycle (`offsets`) | run 37, bench |
| update tile time | at most 64 cycles | 50.50 (`workload`), 51.51 (`fields`) | run 37, bench |
| latency, target to result | at most 14 cycles | 8 | run 37, bench |
| synthesised cells | at most 150,000 (1.5 times the locked 100,000) | 142,980 (129,950 buffers and ties aside) | run 37 |
| die area | at most 54,150 um2, fixed outline | 196.614 x 275.4 um, 54,147.5 um2; 49.49% starting utilization | run 37, floorplan check |
| gated flops | at least 90% | 98.98% (20,740 of 20,954) | run 37, `scripts/check_cells.py` |
| SLVT cells | at most 25% | 0.41% (636 of 156,830) | run 37, `scripts/check_cells.py` |
| port skew | at most 50 ps (`clk`, `func`) | 42.0 ps at SS, 29.9 ps at TT, 22.9 ps at FF (1,510 port registers, mean 467.6 ps at SS) | run 37 |
| clock tree (own measurement) | none set | `clk` insertion 450.0 to 541.5 ps (mean 503.6, skew 91.5) slow, 285.2 to 340.7 ps (mean 313.7, skew 55.6) fast | run 37, `scripts/clock_report.tcl`, extracted |
| clock slew at the registers | at most 60 ps at TT | 52.2 ps | run 37 |
| reset port to `reg_ack` (own check) | at most 1 ns at SS | 93.2 ps | run 37, `make reset-paths` |
| line and branch coverage | at least 90% | 99.52% lines, 99.32% branches | runs 37 and 38 alike; also in CI (`make ci`) |
| mutants caught | 85% of all, 70% of control | 100% (30 of 30), 90% (18 of 20) | runs 37 and 38 alike |
| idle and Haar standard-cell power | at most 15% and 75% of full load | 5.17% and 61.68% (80.54 mW at full load, 4.17 mW idle, 49.68 mW Haar) | run 37, `scripts/power_ratios.py` |
| power at full load | none set | 124.9 mW by the sign-off, which adds the SRAMs' stated 29 mW to their Liberty power; 109.54 mW in the hand-off power views, which count the SRAMs at their stated power only | run 37 |
| static IR drop | at most 3% a rail | 1.20% VDD (8.39 mV), 1.24% VSS (8.68 mV) | run 37 |
| routing | no router violation, no net above M7 | 0 violations, 0 opens, 0 shorts, 823,827 um of wire | run 37 |
| routed area | none set | 21,561.5 um2 of standard cells, 6,407.9 um2 of SRAMs (53.66% of the core), 156,830 cells | run 37 |
| final netlist against the RTL and the synthesised netlist | proved equal | passed both; 32 of 64,266 compare points rest on 20,000 random cycles | run 37 |
| gate-level simulation | every bench run passes on the final netlist | passed, 24 of 24 items | run 37 |
| LVS (metal traced to the cells' pins) | clean | passed, 0 of 156,848 nets open | run 37 |
| DRC | no class beyond a stock block's | passed on the 112 windows that the deck drew of 560 (38,566 markers in 15 rules that stock blocks also break, not judged) | run 37 |
| electrical | Liberty's and the SDC's limits | passed: worst slew 0.285 ns at SS (limit 0.32), worst load 20.39 fF at FF (limit 23.04), every port buffered | run 37 |
| scan flush | every chain shifts | 64 of 64 chains | run 37, `scripts/scan_flush.py` |
| four-state reset | no control output unknown after reset | passed: 569 samples after release, 6 register reads, on a generic netlist of the RTL | run 37, `make four-state` |
| hand-off views | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC, power of `workload`, `idle` and `haar` with their activity | built | run 37, `make views` |

Power of the three workloads at TT on the routed design with extracted
parasitics (hand-off views of run 37, `power/power.rpt`); the SRAMs are at
their stated power, an estimate:

| bench run | total | sequential | combinational | clock | standard cells | share of full load | SRAMs |
|---|---|---|---|---|---|---|---|
| `workload` | 109.54 mW | 25.37 mW | 20.64 mW | 34.54 mW | 80.54 mW | 100% | 29.0 mW |
| `idle` | 33.17 mW | 0.40 mW | 0.21 mW | 3.56 mW | 4.17 mW | 5.17% | 29.0 mW |
| `haar` | 78.68 mW | 16.00 mW | 10.27 mW | 23.40 mW | 49.68 mW | 61.68% | 29.0 mW |

Each comes from the SAIF activity of its bench run, in `power/activity`, whose
name and SHA-256 checksum `power/manifest.json` gives.

Verdict of run 37: `SIGNOFF PASS mctf: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`. Every goal passed (26 of 26).

## Status

The RTL, testbench and test cases at `ffcf358` hold the three repairs and
their tests, and later commits add bench tests and documents only. Release
1.3 is their new layout, signed off by run 37 (`SIGNOFF PASS` in `make
signoff` and in `make release`). `signoff/pending` holds no row.

Closed:

* Specification, interface, design review (R1 to R10, F1 to F4, L1 to L3
  and C1 to C7 for the window stream change, each with its test or run) and
  reference model, with the test cases that the model writes.
* The three faults of release 1.2 in the RTL and in `constraints/func.sdc`,
  each with its bench test (`runs/36-repairs.rst`). No bench figure slowed:
  latency 8 cycles, predict 42.67 and update 50.50 cycles a tile in
  `workload`, 51.51 in `fields`.
* The `offsets` tile time at the worst offsets, with smooth and jumping
  footprints: every pass that the bank budget allows meets 42.67 cycles a
  tile with no late cycle, in simulation. The sign-off holds 8, 16, 64,
  120 and 240 tiles wide and 13 by 4, and the jump passes at 13 by 4, 64,
  120 and 240, by goals, and every one of them passed in run 37.
* Full RTL at six lanes. Every bench run passes, with 99.52% of lines and
  99.32% of branches covered and mutants caught above their limits (100% of
  all, 90% of control); CI runs coverage and mutants with the bench. The
  `gaps` run holds a pass's last window group, which no result needs, back
  past its last result, and checks that `busy` falls within 4 `clk` cycles
  of that beat. The `stalls` run holds the window stream back for 2000
  cycles before each tile row after the first, and every predict pass
  checks that no tile's first target beat comes before the least window
  group that its footprint needs; a predict row stride of half a row's
  groups in `mctf_row_fetch` fails it (run 38, `runs/38-row-gap.rst`).
* Constraints for `func` and `shift`, and the flow from RTL to GDS with the
  fixed outline, the designed floorplan, scan, clock tree, routing, a
  scripted ECO that checks the detailed route's database first and runs no
  round when it keeps every margin, balances the port registers at their
  clock gates on the
  extracted wiring, repairs setup, hold, slew and load, checks its own route
  at SS, FF and TT, mends slew and setup at SS by threshold voltage without
  a route, and runs again while hold, slew or load is short, fill, GDS and
  the hand-off views with the power of the three workloads.
* Release 1.3, the new layout of the mended RTL, signed off (run 37,
  `SIGNOFF PASS` in `make signoff` and `make release`), with its hand-off
  views, the integration notes and the unit sizes of the specification
  taken from it. Release 1.1 was signed off too (run 29).

Open:

* Release 1.2 is not signed off (`SIGNOFF OPEN mctf_eco1` in run 33, on
  the goal `nets_rerouted`: ECO 1's route rebuilt every signal net after
  three attempts at routing only the changed nets failed,
  `runs/30-eco1-revision.rst`). Release 1.3 replaces it and needs no ECO
  of that kind, so `signoff/pending` holds no row. Nothing else is open.

Known weaknesses, not sign-off items:

* The two window loaders are still coupled: the sequencer hands a window
  beat on only once both have it. The repair removes the needless stalls,
  but the 8, 16 and 13-wide passes finish exactly at the lane bound, so a
  later change to the banks' arbitration can reopen the miss. The bank
  scheduler's priority phase is not cleared at a pass start, so the same
  pass can take a few cycles more or less after another pass (2215 cycles
  inside the `offsets` run against 2225 first after reset, both on release
  1.2's RTL).
* Pictures 2, 4, 5, 7 and 10 tiles wide cannot meet 42.67 cycles a predict
  tile at the worst offsets (bank budget); the 2-wide jump pass takes 43.60.
* The rule that a register-port reset needs `clk` at least as fast as
  `cfg_clk` is stated (integration notes, Clocks), not designed out.
* Hold at FF, +6.4 ps in run 37, is 0.4 ps over the 6 ps goal (run 29:
  +7.7 ps); the hold ECO aims at 14 ps and its full reroute took 7.6 ps
  of that in run 37.
  The ECO rebuilds the wiring of every signal net in a round (2 h 42 min
  of detailed route in run 37), so its buffers are chosen on wiring that its
  own route then changes, and a round may need a second round or leave a
  miss that the threshold-voltage step cannot mend, as in run 27.
* The flow's hold repair before the detailed route does not leave the
  margin that the routed database needs, so every run so far has needed a
  round of the hold ECO with its full reroute. On run 37's databases, read
  with one corner a session: after the global route (its estimated
  wiring) hold at FF was +4.1 ps with 268 endpoints under 6 ps and at SS
  +5.7 ps; after the detailed route -17.0 ps at FF with 474 under 6 ps,
  and -18.8 ps at SS on one scan input (round 0 and probe reports, not
  committed). With the detailed route and the reroute at about 2.5 h each
  on this machine, `make signoff` from a clean checkout takes about 9 h
  (run 37: 7 h 33 min to the GDS, then 92 min of sign-off run).
* Release 1.0's hold at FF has 3.8 ps left inside the block (run 24), under
  the 6 ps that the sign-off now asks for.
* Mutant survivors in control logic: `u_lift.tgt_tile_end` stuck at 0, whose
  pass-end and tile-start terms the operand credit already implies, and
  `u_sequencer.enable_b` without its reset, which only runs engine B's
  clock while it is idle until the next start. No legal use of the ports
  was found that shows either; neither is proved equivalent (the
  sign-off's proof was undecided).
* The bench's `edges` run holds `res_ready` at 75% and draws gaps, so its
  one-tile-wide passes do not run with every stream valid, and no committed
  run puts a one-tile-wide update pass first after reset.
* The `stalls` run's window gaps (run 38) have run on the RTL only:
  release 1.3's gate-level simulation (run 37) used the testbench of
  `ffcf358`.
* The RTL proof leaves 32 of 64,266 compare points to random cycles (run
  37). DRC is judged on 112 of 560 windows. The four-state run uses a
  generic netlist of the RTL. The SRAMs' power is their stated figure and
  their timing views are typical only.

## Using the repository

| path | contents |
|---|---|
| `doc/` | specification, interface (ports, streams, registers), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `mctf` |
| `tb/` | self-checking testbench `mctf_tb`, the SRAM, clock-gate and tie-cell models, the four-state reset testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, the floorplan, grid, scan, clock-gate and clock-tree hooks, and the hold ECO (`eco_rounds.py`, `eco_hold.tcl`, `eco_route.tcl`, `eco_check.tcl`, `eco_vt.tcl`, `eco_access.py`) |
| `scripts/` | the project's own checks (floorplan, cells, clock report, four-state run, scan flush, power ratios, the reset path to `reg_ack`) and the hand-off reports (power views, unit sizes, view figures) |
| `eco/` | ECO 1 on release 1.1's layout, outside the build and CI; it runs at `0da0d60` with `signoff/mctf_eco1.toml` |
| `signoff/` | sign-off configuration `mctf.toml`, locked limits, open items (`pending`, empty), and ECO 1's configuration |
| `runs/` | runs table and run records |

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS`
signs the block off), Verilator, Icarus Verilog, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
KLayout, Python 3.11.

The test command, which CI runs through `.ci/run`:

    make ci

It first checks the sign-off and release recipes as the shell gets them
(`make check-recipes`), then runs `signoff run signoff/mctf.toml --only
lock,design,bench,coverage,mutants` (the bench, coverage and mutants) beside
the flow through global placement, then `signoff run --early` on the placed
database, the floorplan check and the gated-flop and SLVT check. Other
targets: `make cases` regenerates the test cases from the model, `make
cts`, `make grt`, `make route`, `make eco`, `make gds`, `make views`, `make
clock-report`, `make four-state`, `make reset-paths`. `make signoff` builds
everything from a clean checkout to GDS and runs `signoff run
signoff/mctf.toml` (output in `build/signoff.log`) beside the hand-off
views (`build/flow/views`) and the project's own checks on the final
database. Run 37 took 7 h 33 min to the GDS at `NUM_CORES=12`, of which
2 h 25 min in detailed routing and 3 h 38 min in the hold ECO (its check of
the routed database, one round with a full reroute of 2 h 42 min, and the
threshold-voltage step), then 92 min for the sign-off run (run 29: 4 h 42
min in all, 78 min of detailed routing), and detailed routing needs about 48 GB of memory
(with swap), in the flow and in the hold ECO alike. The hold ECO
(`flow/eco_rounds.py`) first checks the detailed route's database at SS,
FF and TT (round 0): hold, slew and load as after a round, and also setup
at SS and the port registers' clock spread, since nothing has sized or
balanced it yet. If every margin holds, at once or after the
threshold-voltage step (`flow/eco_vt.tcl`), no round runs and no wire is
routed again. Otherwise it runs rounds while its check finds hold, slew or
load short, up to `ECO_MAX_ROUNDS` (3), each a whole detailed route
(`ECO_ROUNDS=1` or more runs that many rounds whatever round 0 finds);
after a round whose check is short only on slew or setup at SS it first
tries the threshold-voltage step, and it writes `5_eco.odb` for the final stage. `make eco`, `make final` and
`make gds` run their step only when the content of its inputs has changed
since it last ended well (`scripts/stage.py`). `make unit-sizes` writes the
size table by unit, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make release` runs `signoff run signoff/mctf.toml --release` on the build
that `make signoff` left (output in `build/signoff-release.log`) and lists
the hand-off folder's files with their sizes; `make view-figures` prints
the views' pins by edge and clock-port arcs for the integration notes.
