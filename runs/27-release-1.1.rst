Run 27: release 1.1, the clean run of eeea578
=============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
``eeea578`` with an empty build folder, from 09:35 UTC, then ``make
release`` on its build. Main's changes since release 1.0 (run 24, commit
``473bbc0``) are the sign-off goals (hold at least 6 ps at every corner in
both modes, setup at least 10 ps at SS), the ECO's margins (hold aimed at
14 ps, 12 ps of setup kept at SS for each hold buffer, a check at SS, FF and
TT for 6 ps of hold after each round) and post-route stages that keep their
outputs and run once (``17f8046``, ``e83a738``; see
``26-incremental-eco.rst``). ``rtl/``, ``constraints/`` and the flow up to
the detailed route are those of release 1.0.

Stages
------

Up to the detailed route the run repeated run 24 figure for figure (9,540
hold buffers at the clock tree, 613 at global route), as runs at a fixed
thread count do; its detailed route equalled run 26's (724,916 um of wire).
The ECO's first round equalled run 26's trial 3 (same buffers, same check
figures).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 09:35 to 09:51 UTC
   * - clock tree
     - 9,540 hold buffers after repair, 09:51 to 09:58 UTC
   * - global route
     - no overflow, 613 hold buffers, 09:58 to 10:12 UTC
   * - detailed route
     - 0 violations, 724,916 um of wire, 10:12 to 11:24 UTC (72 min, peak
       48.9 GB with swap)
   * - ECO, round 1
     - port balancing: copies -20.4 to +17.9 ps from the mean of 1,513 port
       registers (441.2 ps at SS), one buffer ahead of
       ``u_gate_intake.u_cell_clone2``, then -11.7 to +16.7 ps; setup at SS
       +6.1 ps before sizing, +17.6 ps after 105 cells resized; 6,356
       endpoints under 14 ps of hold at FF, 6,567 hold buffers, 57 scan port
       buffers, 320 slew buffers; 13,678 touched nets, every signal net's
       wiring (143,260 nets) rebuilt on kept guides: detailed route 65.8 min,
       peak 47.8 GB, 0 violations, 805,127 um of wire; 11:24 to 12:45 UTC
   * - ECO check after round 1
     - SS: hold +19.0 ps, setup +12.4 ps (1 endpoint under the 15 ps
       reported), slew 0.6% over its limit on 1 pin (short), load 15.1%
       under; FF: hold +7.7 ps, setup +214.6 ps; TT: hold +16.0 ps, setup
       +147.2 ps. So a second round ran
   * - ECO, round 2
     - port balancing: copies -12.7 to +15.6 ps, no buffer; setup at SS
       +12.4 ps, +16.1 ps after 2 cells resized; 409 endpoints under 14 ps
       of hold at FF, 409 hold buffers, 45 slew buffers on 11 nets; 876
       touched nets, every signal net's wiring (156,516 nets) rebuilt:
       detailed route 56.6 min, peak 47.8 GB, 0 violations, 809,034 um of
       wire; 12:45 to 13:55 UTC
   * - ECO check after round 2
     - SS: hold +19.4 ps, setup +16.5 ps, slew 12.2% over its limit on 6
       pins (short), load 15.1% under; FF: hold +11.7 ps, setup +213.2 ps;
       TT: hold +16.1 ps, setup +145.2 ps. So a third round ran
   * - ECO, round 3
     - port balancing: copies -11.8 to +16.6 ps, no buffer; setup at SS
       +16.5 ps, no sizing; 153 endpoints under 14 ps of hold at FF, 153
       hold buffers, 30 slew buffers on 6 nets; 342 touched nets, every
       signal net's wiring (157,233 nets) rebuilt; from 13:55 UTC

The third round's route, the final stage, the GDS, the sign-off run and the
release run were still running when this record was first written; their
results follow below when the run ends.
