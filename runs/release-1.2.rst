Release 1.2
===========

Release 1.2 of ``mctf`` is commit ``0da0d60`` ("make check-recipes: make
the build folder while the recipe is expanded ..."). It is release 1.1's
layout (``276d036``, run 29) with one functional ECO, ECO 1, which adds the
read-only ``REVISION`` register at 0x18 (*Interface of the temporal
prefilter*, section Registers): the window-stream format and a four-bit
layout revision, 1 here, from tie-cell pairs. ``rtl/``, ``tb/``,
``tests/cases/``, ``constraints/`` and the base flow are release 1.1's; the
RTL and bench changes are the patches in ``eco/``, which ``make`` applies
to copies under ``build/``, and the ECO is the script ``eco/eco1.mk`` on
release 1.1's final database, which the base flow rebuilds. Its sign-off
configuration is ``signoff/mctf_eco1.toml``, with the same locked limits,
the ``[frozen]`` table and the ECO's own goals. The release was built and
judged on 2026-12-25 by run 33 (``33-release-1.2.rst``).

**Release 1.2 is not signed off.** Routing only the nets that the ECO
changed failed in three attempts (runs 30 and 31,
``30-eco1-revision.rst``), so the ECO reroutes every signal net on the kept
guides, and its goal ``nets_rerouted`` is open, listed in
``signoff/pending`` with the best figure of the attempts (123 nets, run 30)
and the cause. The release went on with that one item open, as the
fallback for three failed attempts provides.

Commands
--------

On a fresh clone of ``0da0d60``, with ``build`` a link to an empty folder::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--record   # 11:30 to 17:41 UTC
    make release                                      # 16:36 to 17:31 UTC

``make release`` ran beside the end of the sign-off run, started 8 min
after it, and runs ``signoff run signoff/mctf_eco1.toml --release --out
build/signoff-eco1-release`` on the build that ``make signoff`` left, then
lists the hand-off folder (``build/flow/views-eco1``) with the sizes of its
files.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` (sign-off run)
     - ``SIGNOFF OPEN mctf_eco1 (not signed off): 28 passed; open: goals;
       not applicable: antenna, rebuilt, levels, faults, record``. Open:
       the goal ``nets_rerouted`` alone (63,693, at most 191, pending); 20
       of 21 goals met, among them ``cells_moved`` 0, ``cells_resized`` 0,
       ``cells_added`` 70, ``cells_removed`` 18, hold +7.3 ps (at least 6)
       and setup +18.5 ps (at least 10). Every own check passed (floorplan,
       gated flops and SLVT, scan flush, four-state run on the patched RTL,
       power ratios, clock report, the ``[frozen]`` list); ``make signoff`` ended at 17:41 UTC with exit 0 (its output has no error line from make, which make writes for any recipe that fails)
   * - ``make release`` (release run)
     - ``SIGNOFF FAIL mctf_eco1 (not signed off): 29 passed; failed: goals;
       not applicable: antenna, rebuilt, levels, faults``. The release bars
       allow nothing open, so the pending goal ``nets_rerouted`` fails
       there, and the target exits with an error after listing the
       hand-off folder. The record check passed (43 of 43 figures against
       ``runs/signoff.csv`` of the sign-off run), and every other check
       passed with the sign-off run's figures

Hand-off folder
---------------

``build/flow/views-eco1`` of run 33, as ``make release`` listed it (sizes
in bytes). The abstract LEF and the three Liberty views are byte for byte
those of run 32; the GDS has the same size.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
   * - ``6_final.gds``
     - 202,427,650
     - layout
   * - ``6_final.spef``
     - 250,231,765
     - extracted parasitics
   * - ``6_final.v``
     - 19,028,608
     - final netlist with scan chains
   * - ``6_views.sdc``
     - 371,480
     - final constraints that the Liberty views were written from
   * - ``func.sdc``, ``shift.sdc``
     - 5,153, 4,555
     - constraints by mode
   * - ``mctf.lef``
     - 2,159,249
     - abstract LEF, reserved M7 tracks open
   * - ``mctf_fast.lib``, ``mctf_slow.lib``, ``mctf_typ.lib``
     - 624,235, 625,183, 624,624
     - Liberty at FF, SS and TT, each written in a session of its own
   * - ``power/activity/haar.saif``, ``idle.saif``, ``workload.saif``
     - 81,078,012, 77,153,157, 86,629,864
     - activity of the bench runs haar, idle and workload
   * - ``power/*.power.rpt`` (haar, idle, workload), ``power/power.rpt``
     - 2,120, 2,120, 2,130; 713
     - power of each run at TT, and the three side by side
   * - ``power/manifest.json``
     - 1,755
     - bench run, cycles and SHA-256 of each file, with the netlist's and
       parasitics'

The power results of the hand-off views (TT, routed, extracted parasitics;
SRAMs at their stated 29 mW, an estimate), from ``power/power.rpt``; they
equal release 1.1's but for the Haar run's clock power (23.28 mW against
23.27)::

    run         total mW   seq mW  comb mW  clock mW  cells mW  SRAM mW
    workload      109.75    25.33    21.03     34.39     80.75    29.00
    idle           33.12     0.40     0.21      3.51      4.12    29.00
    haar           78.77    16.00    10.49     23.28     49.77    29.00

The idle and Haar ratios are 5.10% and 61.63% of full load (limits 15% and
75%), from the power-ratio run of ``make signoff`` on the ECO's final
database.

What the top sees change against release 1.1 is in the integration notes
(``doc/integration.rst``, Release 1.2): the register map, the same 1,051
pins and outline in the abstract LEF with other obstructions, and Liberty
tables moved by up to 13 ps after the full reroute. What the release leaves
open is listed in the README (Status, Open, Known weaknesses).
