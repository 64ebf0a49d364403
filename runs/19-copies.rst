Run 19: the ECO with load-count slew margins and buffer copies, on run 17's routed database
===========================================================================================

In run 17's clone, fast-forwarded to commit ``94947bf``. Its flow files
differ from run 17's (``d924571``) only in the ECO: commit ``3afa8b1`` (the
list of nets over or near a slew or load limit, run 18) and commit
``a07d0b0`` (slew margins widened by a net's load count, and buffer copies).
Every stage before the ECO has the same inputs as in run 17, so the routed
database before the ECO (``5_3_fillcell.odb``) and the SDC after global route
were copied back over ``5_route.odb`` and ``5_route.sdc``, and ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` ran the ECO, the final stage, GDS, the
whole sign-off, the views and the own checks from there.

Why the change
--------------

Run 18's ECO route pushed net ``net11214`` (101 loads behind one BUFx10)
from 242 ps of slew at FF to 345 ps, with the same wire capacitance
(19.5 and 19.2 fF) and the same total resistance (9.27 and 9.34 kOhm): the
far loads hung further down the new tree. The flow's own extraction gave the
same 344.79 ps as the sign-off's on run 18's final database, so the
difference is the wiring, not the extraction. Over all nets with three loads
or more and over 100 ps at FF, the worst slew of a net grew by up to 1.44
times between the two routes with 64 loads or more, 1.16 with 32 to 63 and
1.10 below, and the high-fanout nets held the largest changes. These were
measured with ad-hoc sessions on run 17's pre-ECO database (with the ECO's
own extraction) and run 18's final database (with the sign-off's FF
parasitics); the scripts were not kept.

Commit ``a07d0b0`` divides the slew bound of a pin by 1.5, 1.2 or 1.1 by its
net's load count, and a net whose driver is a buffer and whose loads make
more than one local group gets copies of that buffer, one at the centre of
each group but the nearest, all on the buffer's input, so that no load gets
an extra stage. Before the ECO, the worst hold slack through the 37 nets
named by the FF figures above was +57.7 ps at FF, and the worst setup slack
through them -48.2 ps at SS (on ``net12084``, which the setup sizing mends).

ECO
---

The slow session gave run 17's sizing (91 cells, -48.4 to +15.9 ps) and
named 51 nets; the fast session added two. 51 of the 53 nets were driven by
the placement's buffers and took 328 copies; the other two took 3 buffers.
With 64 hold and 57 scan port buffers, 788 nets were touched, and the wires
of all 144,974 signal nets were destroyed and routed again from the guides:
1 h 6 min at 12 threads (peak 46.7 GB), 44,752 violations after the first
pass, 0 at the end, 705,561 um of wire, in the first attempt.

Sign-off
--------

``SIGNOFF FAIL`` (not signed off): 25 checks passed; slack and electrical
failed; goals open (the ``offsets`` run, under its pending row).

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - TT hold
     - FF hold
   * - ``func``
     - -44.0
     - +140.6
     - +191.5
     - +4.5
     - +3.5
     - +1.2
   * - ``shift``
     - +836.1
     - +887.4
     - +914.3
     - +4.5
     - +3.5
     - +1.2

Slew: 136 pins over 0.32 ns at SS, 20 at TT and 23 at FF, in both modes;
worst ``eco_copy_229/A`` at 0.394 ns (SS) and ``place13446/A`` at 0.373 ns
(FF). Load: no pin over its limit (worst ``_180369_/Y``, 20.72 fF at FF).
Setup at SS: 24 endpoints miss, worst -44.0 ps, from
``u_loader_b.group_limit[1]`` to ``u_sequencer.u_window_intake.skid_data_q[227]``,
through ``place11250`` (a BUFx2 that now drove 26 pins, 43.2 fF, with
0.276 ns of slew and 130 ps of delay) and ``place11248``.

The copies moved the problem up one level. The placement's buffers form
trees, and the input of a BUFx10 that drove 100 loads was often driven by a
BUFx2; its copies, 1.4 fF each and spread over the loads' area, put that
BUFx2 and its wire over the slew limit and slowed the paths behind it.

The rest passed: LVS, DRC on the 112 windows drawn (38,442 stock markers not
judged), equivalence, gate-level simulation 24 of 24, routing, IR drop
1.32%, 123.5 mW, clocks, constraints, crossings. 145,997 cells placed,
20,424 um2 of cells, 51.85% of the core. Own checks: scan flush 64 of 64,
four-state run, idle 4.87% and Haar 61.81%, floorplan and cell checks, clock
report (``clk`` 453.1 to 543.7 ps slow, skew 90.5 ps), views built.

Next (commit ``d62d535``, run 20): no copies; the group nearest to the driver
stays on it, and every other group goes behind a buffer at its centre, on
the driver's own net, so that the driver's input net is unchanged.
