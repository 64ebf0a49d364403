Run 13: the failed checks again, with the pending list of run 12
=================================================================

``signoff run signoff/mctf.toml --only rtl,clocks,slack,electrical,record,goals``
on run 12's final database and netlist, with ``signoff/pending`` as commit
"Run 12, make signoff from a clean checkout ..." left it (rows for the RTL
proof, clock slew and record removed; setup at SS and the FF load miss
added; the hold, slew and port rows given run 12's figures).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rtl
     - PASS, 7 of 7 items, 1,106 s
   * - clocks
     - PASS, 16 of 16 items, 1,630 s
   * - record
     - PASS, 4 of 4 items: run 12's figures lie within 2% of
       ``runs/signoff.csv``
   * - slack
     - OPEN, 32 of 39 items: every failing item stands under a pending row
   * - electrical
     - OPEN, 4 of 13 items: every failing item stands under a pending row
   * - goals
     - ERROR: the run measured no bench figures, since ``bench`` was left
       out of ``--only``. In run 12 goals was OPEN, 4 of 5 items, the
       ``offsets`` miss under its pending row, which has not changed.

Verdict: ``SIGNOFF FAIL``, for goals alone, which this run could not judge.
With run 12's goals, every check that failed in run 12 is either passed or
open on the pending list; the ECO stage's failure stands beside them.
