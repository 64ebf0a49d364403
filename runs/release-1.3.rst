Release 1.3
===========

Release 1.3 of ``mctf`` is commit ``6e3fbc0`` ("Record: runs/signoff.csv
from run 37 ..."), layout revision 2. It is a new layout of the RTL at
``ffcf358``, which mends three faults of release 1.2: one-tile-wide predict
passes, reset pulses that hold no clock edge, and the tile time where
footprints jump between three-word offsets (``36-repairs.rst``). It carries
the read-only ``REVISION`` register in the RTL itself, with its ``layout``
field at 2. Against release 1.1 (``276d036``) these changed:

* ``rtl/``, ``tb/`` and ``tests/cases/``: the three repairs, their tests
  and ``REVISION``;
* the reset-path exception in ``constraints/func.sdc``;
* the sign-off configuration: the reset synchronizers' copy for the
  handshakes, and the goals on the ``offsets`` passes at 13 by 4 and on
  the jump passes;
* the hold ECO: its check of the routed database before any round, with
  the port-register procedures in ``flow/port_registers.tcl``;
* the synthesis stubs of the tie cells that give ``REVISION.layout``;
* the Makefile's recipes, with the own check ``make reset-paths`` added.

ECO 1 and its configuration are no longer in the build. The release was
built and judged on 2026-12-26 by run 37.

Commands
--------

Run 37 began on a fresh clone of ``5c3e1e8`` with ``build`` a link to an
empty folder, moved to ``46fb1be`` before the hold ECO's first round, and
ran its sign-off run from a fresh clone of ``e631168`` on the same build
folder, after its first session had ended. No stage ran twice (see
``36-repairs.rst``). These commits and ``6e3fbc0`` have the same RTL,
constraints, flow and sign-off configuration, and every input of a build
stage is the same. Between them only documents, records, the hold ECO's
round 0 (``46fb1be``, which ran) and the own check's script
``scripts/reset_paths.tcl`` (``fdc5007``, which ran) differ, and
``6e3fbc0`` adds the ``runs/signoff.csv`` that run 37 wrote::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--record   # 10:31 to 18:04 UTC to the GDS, sign-off run 19:14 to 20:46 UTC
    make release                                      # 20:47 to 22:22 UTC

``make release`` runs ``signoff run signoff/mctf.toml --release --out
build/signoff-release`` on the build that ``make signoff`` left, then lists
the hand-off folder with the sizes of its files. Its record check compares
the build with ``runs/signoff.csv`` of the same clone, which ``--record``
had just written, and which ``6e3fbc0`` holds byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` (sign-off run)
     - ``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``; every goal met (26 of 26), every
       own check passed (floorplan, gated flops and SLVT, scan flush,
       four-state run, reset path to ``reg_ack``, power ratios, clock
       report), and the output of ``make signoff`` has no error line
   * - ``make release`` (release run)
     - ``SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with the release bars (nothing open) and
       the record check (61 of 61 figures against ``runs/signoff.csv`` of
       the sign-off run). Every figure equals the sign-off run's (setup
       +16.5 ps at SS, hold +6.4 ps at FF, 124.9 mW, 142,980 synthesised
       cells) but the RTL simulation's time (4.50 s against 4.84 s)

Hand-off folder
---------------

``build/flow/views`` of run 37, as ``make release`` listed it (sizes in
bytes):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
   * - ``6_final.gds``
     - 204,993,558
     - layout
   * - ``6_final.spef``
     - 255,283,987
     - extracted parasitics
   * - ``6_final.v``
     - 19,062,092
     - final netlist with scan chains
   * - ``6_views.sdc``
     - 359,580
     - final constraints that the Liberty views were written from
   * - ``func.sdc``
     - 5,258
     - constraints, mode func
   * - ``mctf.lef``
     - 2,151,588
     - abstract LEF, reserved M7 tracks open
   * - ``mctf_fast.lib``
     - 624,325
     - Liberty, FF, written in a session of its own
   * - ``mctf_slow.lib``
     - 625,350
     - Liberty, SS, written in a session of its own
   * - ``mctf_typ.lib``
     - 624,754
     - Liberty, TT, written in a session of its own
   * - ``power/activity/haar.saif``
     - 81,926,355
     - activity of bench run haar (6,608 cycles)
   * - ``power/activity/idle.saif``
     - 77,956,213
     - activity of bench run idle (3,320 cycles)
   * - ``power/activity/workload.saif``
     - 87,557,820
     - activity of bench run workload (30,496 cycles)
   * - ``power/haar.power.rpt``
     - 2,120
     - power of haar at TT
   * - ``power/idle.power.rpt``
     - 2,120
     - power of idle at TT
   * - ``power/manifest.json``
     - 1,758
     - bench run, cycles and SHA-256 of each file, with the netlist's and parasitics'
   * - ``power/power.rpt``
     - 713
     - the three power results side by side
   * - ``power/workload.power.rpt``
     - 2,130
     - power of workload at TT
   * - ``shift.sdc``
     - 4,555
     - constraints, mode shift

The power results, from ``power/power.rpt`` (TT, routed, extracted
parasitics; SRAMs at their stated 29 mW, an estimate)::

    run         total mW   seq mW  comb mW  clock mW  cells mW  SRAM mW
    workload      109.54    25.37    20.64     34.54     80.54    29.00
    idle           33.17     0.40     0.21      3.56      4.17    29.00
    haar           78.68    16.00    10.27     23.40     49.68    29.00

What the top sees change against release 1.1 is the register map
(``REVISION`` at 0x18), the pins' positions along each edge (the same 1,051
pins on the same edges and layers), the timing views and the IR figures; the integration notes give run 37's. What the release
leaves open is listed in the README (Status): no sign-off item, and the
known weaknesses with their figures.
