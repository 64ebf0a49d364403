Integration notes
=================

The temporal prefilter is delivered as one hard macro, ``mctf``, and the SoC
places one instance for each encode pipe. It has one supply (``VDD`` and
``VSS``), two clocks and two resets. Its function, ports and registers are
given in *Interface of the temporal prefilter*, and its design in
*Specification of the temporal prefilter*. These notes cover what the top
level must provide and what it receives.

The outline is 196.6 by 275.4 um (width by height, run 21), sized by the
floorplan script at 48% utilization from the synthesized netlist with scan
flops. The LEF gives the final outline.

Ports by edge
-------------

Data flows from west to east, from the frame-store DMA to the coding pipe.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - window stream (``win_valid``, ``win_data[511:0]``, ``win_ready``) and
       target stream (``tgt_valid``, ``tgt_data[127:0]``, ``tgt_ready``)
     - 644
   * - east
     - result stream (``res_valid``, ``res_data[127:0]``, ``res_ready``)
     - 130
   * - north
     - vector stream (``vec_valid``, ``vec_data[63:0]``, ``vec_ready``) and
       register port (``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``)
     - 143
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[63:0]``,
       ``scan_out[63:0]``
     - 132

In the planned pin order, window A's half of the window stream lies beside the
northern window macros and window B's half beside the southern ones, with the
target stream between them. Pin layers and positions are those of the LEF.

Clocks
------

``clk`` is the core clock at 1.0 GHz and carries the four streams.
``cfg_clk`` is the register port's clock at 250 MHz. The two are asynchronous,
so the top needs no phase or frequency relationship between them. Every
crossing inside the block goes through two-flop synchronizers, with address and
data held by the four-phase handshake. In scan shift both clocks run at
100 MHz. Clock insertion delay to the port registers is in the Liberty views.
After the tree (run 08, placement parasitics), ``clk`` reaches its registers
at 456 to 584 ps at the slow corner (mean 529 ps) and 287 to 367 ps at the
fast corner (mean 327 ps), and ``cfg_clk`` at 73 to 75 ps and 43 to 45 ps.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Each is asserted
asynchronously and released through a two-flop synchronizer inside the block,
so the top may assert and release either at any time, in any order, without
timing it to a clock. The block's ready, valid and acknowledge outputs fall
with the reset itself, so no transfer completes on the edge at which a reset
is asserted. The core is idle three ``clk`` edges after ``rst_n`` rises, and a
register request raised during the core reset waits and is served then. A
reset of the register port alone leaves a running pass untouched. The outcome
of each case is given in *Interface of the temporal prefilter* (section
Resets). During scan shift both resets must be held high, because the
synchronizers' first stages reset asynchronously.

Timing budgets
--------------

The block's constraints assume that the top uses at most the delay below
outside the block on each port, from its launching flop to the pin for an
input and from the pin to its capturing flop for an output, and at least 0 ns
for hold. Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 5 fF. Setup uncertainty is 30 ps and hold uncertainty
10 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - inputs
     - outputs
   * - window stream
     - ``clk``
     - 0.50 ns
     - 0.50 ns
   * - target stream
     - ``clk``
     - 0.45 ns
     - 0.45 ns
   * - vector stream
     - ``clk``
     - 0.45 ns
     - 0.45 ns
   * - result stream
     - ``clk``
     - 0.40 ns
     - 0.40 ns
   * - register port
     - ``cfg_clk``
     - 1.6 ns
     - 1.6 ns
   * - other ports in ``func`` (resets, ``test_mode``, ``scan_en``, scan)
     - ``clk``
     - 0.50 ns
     - 0.50 ns
   * - every port in ``shift``
     - either clock at 10 ns
     - 3.0 ns
     - 3.0 ns

The top's own paths to and from these ports must close in the rest of the
cycle at SS (0.63 V, 100 C), with hold checked at FF as well.

Supply pins
-----------

The block's supply pins are short M7 stubs. The grid has M1 and M2 rails and M5
and M6 straps, and the M6 straps are laid directly under the positions of the
top's M8 straps. Each stub joins an M6 strap to the M8 strap above it. The
strap pitch is set by the flow parameter ``TOP_M8_STRAP_PITCH`` in
``flow/config.mk``, and the stubs in the LEF show where the first strap of each
net lies. The top must run its M8 ``VDD`` and ``VSS`` straps over the whole
block at that pitch and at those positions, relative to the block's origin, and
connect them down to the stubs. A strap
elsewhere has no stub under it, and the block's IR figure no longer holds.

M7 reservation
--------------

Every third M7 track over the whole outline is left to the top's pipe-to-pipe
buses. The block puts no wire, via or supply stub on those tracks, and the LEF
leaves them open while it blocks the rest of M7. M7 tracks lie on a 0.064 um
pitch, so the reserved tracks repeat every 0.192 um. The top must place the
block at an x position on that 0.192 um grid, so that the block's open tracks
line up with the bus tracks. Signals inside the block use M1 to M7.

IR drop
-------

Static IR drop is limited to 3% of the supply on each rail, judged with the M7
stubs as the feed points, at TT with the power of the ``workload`` run. The
block aims at 2%. The top's drop from its own supply to the stubs adds to the
block's, so the top must budget its own drop as the chip's total allowance less
the block's 3%. The block's own drop is 1.21% on VDD and 1.32% on VSS
(run 21).

Hand-off views
--------------

``make views`` builds the views from the final routed database and writes
them under ``build/flow/views/``; ``make signoff`` builds them beside the
sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout
   * - abstract LEF
     - outline, pins with the supply stubs, obstructions on M1 to M7 with the
       reserved M7 tracks open
   * - Liberty
     - one file for each corner (``mctf_slow.lib``, ``mctf_typ.lib`` and
       ``mctf_fast.lib``: SS, TT and FF), each written in its own session
       with that corner alone, from the final constraints without
       ``set_driving_cell``, which the timing model would otherwise count
       into every arc of the clock port
   * - netlist
     - the final netlist with scan chains
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - one file for each mode (``func`` and ``shift``), and the final
       constraints that the Liberty views were written from

The Liberty views time the paths at the ports only. Paths inside the block are
judged by the block's own sign-off, so timing at the top through these views
leaves them out.

Figures for the top
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 196.6 x 275.4 um, 54,147 um2 (run 21)
   * - standard-cell power, full load, TT
     - 78.82 mW (``workload``, extracted, run 21); 123.3 mW with the SRAMs
       at their stated power
   * - SRAM power used for IR analysis
     - 29 mW (6 mW for each 256x128, 2 mW for each 256x32, 1 mW for the
       64x28, estimates)
   * - static IR drop at the stubs
     - 1.21% VDD, 1.32% VSS (limit 3%, run 21)
   * - clock insertion delay, ``clk`` and ``cfg_clk``
     - mean 501.7 ps and 72.8 ps slow, 310.9 ps and 44.3 ps fast (run 21,
       routed, extracted)

Not provided
------------

* No UPF or power switching. The block has one always-on supply.
* No ATPG patterns or test protocol file. The chains (64, at most 400 flops
  each, each within one clock domain) are in the netlist.
* No CCS or noise models. The Liberty views are NLDM, and the SRAM macros
  inside have typical timing views only, which the block's timing covers with a
  10% derate.
* No LVS report from the flow itself, whose LVS target does not run as
  installed. LVS is checked by the sign-off command.
