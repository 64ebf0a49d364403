Release 1.0
===========

Release 1.0 of ``mctf`` is commit ``473bbc0`` ("make release: the sign-off's
release bars on the build that make signoff left ..."), with the RTL frozen
at ``4e9894d``. Commits after it change documents, records and two
report scripts (unit sizes, view figures) only. The release was built and judged on
2026-12-23 by run 24.

Commands
--------

On a fresh clone of ``473bbc0``, with ``build`` a link to an empty folder::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--record   # 15:16 to 20:40 UTC
    make release                                      # 20:40 to 21:16 UTC

``make release`` runs ``signoff run signoff/mctf.toml --release --out
build/signoff-release`` on the build that ``make signoff`` left, then lists
the hand-off folder with the sizes of its files.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` (sign-off run)
     - ``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``. Every own check passed (floorplan,
       gated flops and SLVT, scan flush, four-state run, power ratios, clock
       report); the target itself ended with an error because the unit-size
       report stopped on the ECO's second-round cell names (see run 24's
       record)
   * - ``make release`` (release run)
     - ``SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with the release bars (nothing open) and
       the record check (43 of 43 figures against ``runs/signoff.csv`` of
       the sign-off run); its slack, power and sizes equal the sign-off
       run's (setup +13.0 ps, hold +3.8 ps, 124.3 mW, 143,006 cells)

Hand-off folder
---------------

``build/flow/views`` of run 24, as ``make release`` listed it (sizes in
bytes):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
   * - ``6_final.gds``
     - 197,587,240
     - layout
   * - ``6_final.spef``
     - 243,390,734
     - extracted parasitics
   * - ``6_final.v``
     - 18,380,478
     - final netlist with scan chains
   * - ``6_views.sdc``
     - 365,222
     - final constraints that the Liberty views were written from
   * - ``func.sdc``
     - 5,153
     - constraints, mode func
   * - ``mctf.lef``
     - 2,170,299
     - abstract LEF, reserved M7 tracks open
   * - ``mctf_fast.lib``
     - 624,193
     - Liberty, FF
   * - ``mctf_slow.lib``
     - 625,142
     - Liberty, SS
   * - ``mctf_typ.lib``
     - 624,571
     - Liberty, TT
   * - ``power/activity/haar.saif``
     - 79,626,545
     - activity of bench run haar (6,608 cycles)
   * - ``power/activity/idle.saif``
     - 75,764,630
     - activity of bench run idle (3,320 cycles)
   * - ``power/activity/workload.saif``
     - 85,083,245
     - activity of bench run workload (30,496 cycles)
   * - ``power/haar.power.rpt``
     - 2,120
     - power of haar at TT
   * - ``power/idle.power.rpt``
     - 2,120
     - power of idle at TT
   * - ``power/manifest.json``
     - 1,759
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
    workload      108.93    25.33    20.23     34.36     79.93    29.00
    idle           33.10     0.40     0.21      3.50      4.10    29.00
    haar           78.35    16.00    10.09     23.25     49.35    29.00

What the release leaves open is listed in the README (Status): no sign-off
item, and the known weaknesses with their figures.
