Run 38: the window held back at each tile row
==============================================

Bench runs only, on this machine, with the RTL of ``ffcf358`` (release 1.3's
RTL) and the testbench of ``feb1bb8``. No synthesis or layout ran, so no
figure of release 1.3's layout changes.

The test
--------

The engine reads a tile only once ``groups_loaded`` exceeds the highest group
of the tile's footprint, and groups are counted across the whole pass,
``g = j * NG + n`` (*Specification of the temporal prefilter*, section
Circular addressing). Every earlier run sent the window stream with at most a
few cycles of gap, and the window loader keeps a row's first groups loaded
while the row above still runs (section Next tile row), so no run showed
whether the engine waits for tile row ``j``'s groups. A row stride of the
group count that is short of ``NG`` reads words that are not yet written only
when the window stream falls behind the lanes.

The ``stalls`` run now holds the window stream back for 2000 cycles before
the first beat of each tile row after the first. The DMA may do this, since it
sends window beats without waiting for target or result transfers
(*Interface of the temporal prefilter*, section Operation). The run fails if a
gap ends before the block has taken the target beats of every tile of the row
above but its last, since such a gap would test nothing. Every predict pass
of every run also checks the order at the ports: tile ``k`` of tile row ``j``
reaches at least column ``c(16k - 17)`` (``ix`` is at least -32 pels), so its
first target beat may be taken only after window group
``floor(c(16k - 17) / 48)`` of row ``j`` has been taken in full.

Both checks were seen to fail:

* With 10 cycles for the gap instead of 2000, on the RTL of ``ffcf358``::

      ERROR at 369.000 ns (cycle 369): pass 0: the window gap before tile row 1 ended
        with 0 target beats taken, before the last tile of the row above (beat 160),
        so it tests nothing

* With ``mctf_row_fetch``'s predict row stride taken from
  ``predict_groups_scaled[16:10]`` instead of ``[16:9]`` (half the groups of
  a row), ``make bench`` at 10:34 UTC ended ``SIGNOFF FAIL``, bench 15 of 16
  passed::

      fail run/test=stalls: BENCH FAIL, after: ERROR at 752.500 ns (cycle 752):
        pass 0 tile 6 (column 0, row 1): first target beat taken after 144 window
        beats; the tile's footprint needs at least 216
      308 result beats differ from the case

  The same one-line change passed all 16 runs with the testbench of
  ``ae7467d`` (``make bench`` at 10:21 UTC).

Figures
-------

``make verify`` (``signoff run signoff/mctf.toml --only
lock,design,bench,coverage,mutants``) on the content of ``feb1bb8``, 10:26 to
10:32 UTC: ``SIGNOFF PARTIAL``, 5 passed, no check failed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 38
     - run 37
   * - bench runs passed
     - 16 of 16
     - 16 of 16
   * - ``predict_tile_cycles``, ``update_tile_cycles``, ``latency_cycles``
     - 42.67, 50.50, 8
     - 42.67, 50.50, 8
   * - ``fields_update_tile_cycles``
     - 51.51
     - 51.51
   * - line and branch coverage
     - 99.52% (1,445 of 1,452), 99.32% (731 of 736)
     - 99.52%, 99.32%
   * - mutants caught
     - 100% (30 of 30), control 90% (18 of 20)
     - 100%, 90%

The ``offsets`` figures are those of run 37. The two control survivors are the
same as in run 37 (``u_lift.tgt_tile_end`` stuck at 0, and
``u_sequencer.enable_b`` without its reset).

Not run
-------

The new ``stalls`` run has run on the RTL only. Release 1.3's gate-level
simulation (run 37, 24 of 24) used the testbench of ``ffcf358``; its final
netlist has not been simulated with this testbench, since that needs the
build of a whole ``make signoff``.
