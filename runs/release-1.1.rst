Release 1.1
===========

Release 1.1 of ``mctf`` is commit ``276d036`` ("Record: the record check's
area and wire figures are run 28's"), with the RTL frozen at ``4e9894d``
and ``rtl/``, ``tb/``, ``tests/cases/`` and the limits locked. Against
release 1.0 (``473bbc0``) it changes the sign-off goals (hold at least 6 ps
at every corner in both modes, setup at least 10 ps at SS), the ECO (hold
aimed at 14 ps, a check at SS, FF and TT after each round, the
threshold-voltage step) and the post-route stages (the ECO's own database,
each stage once for the content of its inputs); ``rtl/`` and
``constraints/`` are the same. Commits after it change documents, records
and ``runs/signoff.csv``, which the release build's ``--record`` wrote. The
release was built and judged on 2026-12-24 by run 29.

Commands
--------

On a fresh clone of ``276d036``, with ``build`` a link to an empty folder::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--record   # 17:39 to 22:21 UTC
    make release                                      # 22:22 to 23:18 UTC

``make release`` runs ``signoff run signoff/mctf.toml --release --out
build/signoff-release`` on the build that ``make signoff`` left, then lists
the hand-off folder with the sizes of its files. Its record check compares
the build with ``runs/signoff.csv`` of the same clone, which ``--record``
had just written.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` (sign-off run)
     - ``SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``; every goal met (16 of 16), every
       own check passed (floorplan, gated flops and SLVT, scan flush,
       four-state run, power ratios, clock report), and the target exited 0
   * - ``make release`` (release run)
     - ``SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with the release bars (nothing open) and
       the record check (43 of 43 figures against ``runs/signoff.csv`` of
       the sign-off run); every figure equals the sign-off run's (setup
       +16.8 ps at SS, hold +7.7 ps at FF, 125.2 mW, 143,006 synthesised
       cells) but the RTL simulation's time

Hand-off folder
---------------

``build/flow/views`` of run 29, as ``make release`` listed it (sizes in
bytes):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
   * - ``6_final.gds``
     - 202,412,012
     - layout
   * - ``6_final.spef``
     - 250,207,143
     - extracted parasitics
   * - ``6_final.v``
     - 19,021,660
     - final netlist with scan chains
   * - ``6_views.sdc``
     - 371,480
     - final constraints that the Liberty views were written from
   * - ``func.sdc``
     - 5,153
     - constraints, mode func
   * - ``mctf.lef``
     - 2,152,512
     - abstract LEF, reserved M7 tracks open
   * - ``mctf_fast.lib``
     - 624,230
     - Liberty, FF
   * - ``mctf_slow.lib``
     - 625,183
     - Liberty, SS
   * - ``mctf_typ.lib``
     - 624,625
     - Liberty, TT
   * - ``power/activity/haar.saif``
     - 81,062,311
     - activity of bench run haar (6,608 cycles)
   * - ``power/activity/idle.saif``
     - 77,137,582
     - activity of bench run idle (3,320 cycles)
   * - ``power/activity/workload.saif``
     - 86,613,823
     - activity of bench run workload (30,496 cycles)
   * - ``power/haar.power.rpt``
     - 2,120
     - power of haar at TT
   * - ``power/idle.power.rpt``
     - 2,120
     - power of idle at TT
   * - ``power/manifest.json``
     - 1,757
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
    workload      109.75    25.33    21.03     34.39     80.75    29.00
    idle           33.12     0.40     0.21      3.51      4.12    29.00
    haar           78.77    16.00    10.49     23.27     49.77    29.00

What the release leaves open is listed in the README (Status): no sign-off
item, and the known weaknesses with their figures.
