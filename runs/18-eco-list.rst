Run 18: the ECO with the new slew and load list, on run 17's routed database
============================================================================

In run 17's clone, fast-forwarded to commit ``aa6e16d`` (whose flow files
differ from run 17's only by commit ``3afa8b1``, the ECO's new list of nets
over or near a slew or load limit). The routed database before the ECO
(``5_3_fillcell.odb``) and the SDC after global route were copied back over
``5_route.odb`` and ``5_route.sdc``, so that the ECO started from the same
database as in run 17, and ``make gds NUM_CORES=12`` ran the ECO, the final
stage and GDS. Then ``signoff run signoff/mctf.toml --only electrical,slack
--out build/signoff-r18``. The whole sign-off, the views and the own checks
were not run on this database, for lack of time in the session; the local CI
run (``.ci/run`` on a fresh clone of ``aa6e16d`` with an empty HOME) ran
beside the ECO route's first pass and passed in 20 min.

ECO
---

The slow session gave the same sizing as run 17 (91 cells, -48.4 to +15.9
ps) and the same four nets. The fast session listed ``_124902_``, the net of
``_180534_/Y``, beside run 17's nets, and put its 10 loads behind two
local buffers: 38 slew buffers in all (36 in run 17), with the same 64 hold
and 57 scan port buffers and 453 nets touched. The wires of all 145,065
signal nets were destroyed and routed again from the guides.

The ECO route took 1 h 5 min at 12 threads (peak 46.5 GB), with violations
after each pass of 44,897, 6,820 and down to 0 in the eighth; 703,946 um of
wire. The final stage and GDS followed.

Sign-off of electrical and slack
--------------------------------

``SIGNOFF FAIL`` on the two checks run: slack ``PASS`` (39 of 39), electrical
failed. The pending list was run 17's, so its load row failed with nothing
under it, and the slew check failed:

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
     - +15.8
     - +138.0
     - +192.0
     - +6.2
     - +4.5
     - +1.4
   * - ``shift``
     - +834.8
     - +886.8
     - +913.9
     - +6.2
     - +4.5
     - +1.4

Load: no pin over its limit at any corner (worst ``_180369_/Y`` at 20.65 fF
at FF; ``_180534_/Y`` is now behind its buffers). Slew: 19 pins over 0.32 ns
at SS and TT and 46 at FF, in both modes, worst ``_157875_/B`` at 0.329 ns
(SS) and 0.345 ns (FF). Run 17 had no pin over the slew limit (worst 0.297
ns). The ECO picks its buffers from the wiring before it and then routes
every signal net again, so a net that it did not touch can come out longer
than it was; that is what happened here. The ECO does not look at the
wiring it produced.

The pending list now follows run 18, the result of the flow at its commit:
the load row is removed and a slew row holds run 18's figures. Run 17 stays
the last run with the whole sign-off.

Not run on this database: the rest of the sign-off, the views and the own
checks. Next: a second look at the limits after the ECO route, with a
buffer pass on the nets it finds, or a margin that keeps the slew of the
untouched nets below the limit after a reroute.
