Run 30: ECO 1, the REVISION register on release 1.1's layout
============================================================

Release 1.2 adds a read-only ``REVISION`` register at 0x18 (*Interface of
the temporal prefilter*, section Registers) as a functional ECO on release
1.1's final database. The frozen RTL, bench and flow stay as they are; the
change is two patches in ``eco/`` that ``make`` applies to copies under
``build/eco1/src``, and the ECO is a script on the database that the base
flow rebuilds (``eco/eco1.mk``). Its sign-off configuration is
``signoff/mctf_eco1.toml``.

Every trial below ran on a copy of run 29's build (release 1.1, ``276d036``),
whose database a clean ``make`` rebuilds at 12 threads. This is a trial of
the ECO on that database, not the clean run of the release commit, which is
still to be made.

The patch
---------

``eco/rtl.patch`` decodes 0x18 in the register file, reads
``{24'd0, layout, format}`` there, and takes each of the four layout bits
from its own pair of tie cells in the wrapper ``mctf_revision_bit`` (both
cells kept through synthesis, the bit's net on one of them). The format
field is a constant (1). ``eco/tb.patch`` moves the bench's first unmapped
address to 0x1C and adds the REVISION checks to the ``registers`` run,
since the bench already has the twelve runs that the sign-off allows. The
checks were written from the register table: the read value, writes of ones
and zeros that change nothing (``DESCRIPTOR``, ``GEOMETRY`` and ``STATUS``
read back the same), no ``ERROR.unmapped`` after either, and 0x1C still
unmapped for reads and writes. On the unpatched RTL the patched
``registers`` run fails with nine errors, the first ``REVISION: address 18
reads 00000000, expected 00000011``; on the patched RTL every run passes,
and the FIGURE lines of every other run are those of the frozen bench
(``registers`` itself runs 600 cycles longer, 3,292 against 2,692).

Finding the change
------------------

The patched copy goes through the base's synthesis settings (``make
eco1-synth``, 5 min). ``eco/changed_cones.py`` compares it with release
1.1's synthesised netlist register by register: each register's next state
as a function of register outputs, ports, macro outputs and the new tie
cells. Resynthesis maps most of the design with other gates (19,536 of
21,875 endpoints differ in structure), so structure alone says little. The
script first groups registers that synthesis treats as equal (it kept
``lane_frac_y[0]`` and ``[1]`` of engine B in release 1.1 and ``[8]`` and
``[11]`` in the patched netlist; 150 registers in 48 classes, checked by one
step of induction on random values), then compares the endpoints on 4 x
4,096 random patterns with each class read through one value:

.. code-block:: text

   structurally different: 19536
   changed in random patterns (4 x 4096): 6
   different in structure, same in every pattern (kept, not proved here): 19530
   gates to copy: 62; tie cells: 8; leaves read: 30
   gates of the frozen netlist that only the changed registers read: 18
   changed u_bridge.rdata_core_q[0]$_SDFFCE_PN0P_/D
   changed u_bridge.rdata_core_q[4]$_SDFFCE_PN0P_/D ... [7]
   changed u_regfile.error_q[2]$_SDFF_PN0_/D

That is the read data of bits 0 and 4 to 7 and ``ERROR.unmapped``, as the
patch asks. Random patterns are not a proof: the endpoints that agree on
every pattern keep their cones, and the sign-off's equivalence check of the
result against the patched netlist is what proves every register. On a copy
of the patched netlist with one ``AND2x2`` changed to ``OR2x2`` in engine B
the script reported 58 changed registers instead of 6, so it does see a
change that the patch did not make.

The edits
---------

``eco/apply.tcl`` reads release 1.1's ``6_final.odb``, creates the 62 gates
and 8 tie cells, moves the six D pins onto the new cones and removes the 18
gates that nothing reads any more, in a session that follows the changes
with ``global_route -start_incremental`` and ``-end_incremental``. Each new
cell takes the sites of fill cells (filler and decap cells of its threshold
voltage) nearest to the existing cells that its nets reach, with one fill
site left on each side, and the leftover of those fill runs gets narrower
fill cells; every existing cell stays where it is. Result: 70 cells and 130
fill cells added, 18 gates and 67 fill cells removed, 107 nets whose pins
changed (70 new, 26 existing nets that the new gates read, 11 of the old
read path). The tie cells sit within 2.2 um of their targets next to the
read-data logic of the register file.

Routing only what changed
-------------------------

Attempt 1 was the plain incremental route: the 107 nets' wires destroyed,
every other wire kept, ``detailed_route`` on the whole design at 12 threads
(``eco/route_incremental.tcl``), and on DRT-1231 the named pin's net
destroyed too and the route run again.

* 1a (8 threads): pin access, then DRT-1231 at 20% of the first pass on
  ``u_lift.u_queue_b.entry[1][18]/SE``, a scan pin 144 um from the nearest
  new cell; 16.0 min, peak 45.5 GB.
* 1b (12 threads, that pin's net ``net16267`` destroyed too): the first
  pass ended with 1,584 violations (492 metal spacing on M1, 973 on M2),
  the second with 1,487 (the M1 and M2 spacing counts unchanged), and the
  third stopped at its start with DRT-1231 on
  ``u_lift.u_queue_b.entry[2][54]/SE``, the pin that stopped run 26's
  trial 1 as well; 47.5 min, peak 46.7 GB. The violations did not fall
  and each retry finds a new pin, as in runs 15 and 26, so the attempt
  was stopped there.

Attempt 2 was the method that run 26 left untried (``eco/route_special.py``).
The placed database is written as DEF and read into a scratch design.
Every net but the ones to route is made special, with its wiring copied
as special shapes and its own wire set aside, so the router keeps those
shapes and computes pin access only for the 2,935 pins of the routed nets.

* 2a: 107 nets; violations after each pass 135, 36, 25, 8, 6, 6, then 2 to
  14 until the router's last pass, ending with two M2 shorts against held
  wires: ``_020437_`` (an existing net that a new gate reads) against
  ``_100294_`` next to the new ``AO21x1``, and the new buffer's output
  ``eco1__098721_`` against the hold buffer output ``eco_hold_461_out``
  one site away; 17.1 min, peak 10.0 GB. Copying the wires back into the
  database with the wire decoder also failed, since its rectangle patches
  cannot be read from Python.
* 2b: the two held nets released within the same session and the route run
  again: the router kept its first pin access (2,935 pins, the same guides)
  and four shorts stayed; stopped after 23 min.
* 2c: a new session with the two held nets routed with the 107 (109 nets).
  Violations after each pass 123, 30, 21, 4, 4, 0: clean in 4.6 min, peak
  7.7 GB. The held nets then get their own wires back (a wire detached and
  attached again within one database, so nothing is copied between
  databases), and the design is written from the scratch session.

``eco/route.py`` runs attempt 2 as the ECO's route: a session, and while the
router leaves held nets in a violation, one more session with those nets
added (at most three).

The hold ECO of releases 1.0 and 1.1 changes thousands of cells (run 29:
6,567 hold buffers and 13,678 touched nets). The special-net route itself
does not depend on the count, but each held net that ends in a violation
costs a further session, and with thousands of new cells spread over the
core that count would be in the hundreds; its routing memory and time grow
with the routed nets, not with the design. It has not been tried there.
