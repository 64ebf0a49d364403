Run 11: trials for the misses of run 09
=======================================

Four trials on copies, each against one miss of run 09, before the whole run
from a clean checkout (run 12). None of them changed the RTL.

RTL proof and synthesis names
-----------------------------

Run 09's RTL proof paired the wrong registers. The stock synthesis script
widens some register arrays before it maps them to flops
(``memory_share``): ``held_threshold`` in the row filter, sixteen words of 12
bits, became two words of 96 bits, so its flops were named
``held_threshold[1][0]`` to ``[1][95]`` where the RTL has ``[8][0]`` to
``[15][11]``. The proof matches registers by name first, so 330 registers
"differed" and their fan-out had no partner.

Synthesis now maps every register array to flops before synthesis proper
(``flow/synth_names.tcl``, the canonicalization hook), so that each word
keeps its RTL name. Synthesised area: 23,362 um2 against 23,580 um2 before.

``signoff run --only rtl`` on that synthesised netlist (a copy of the
configuration that names it, commit "Synthesis maps register arrays to flops
before memory_share widens their words") passed, 7 of 7 items, in 1,670 s.
32 of 63,298 compare points rest on 20,000 random cycles rather than a proof,
all of them top bits of ``held_threshold`` words (the sign-off's note).

Clock tree
----------

Run 09's 9 clock pins over 60 ps at TT had two causes, read from a TT
session on run 08's database and parasitics (85.23 ps, the sign-off's
figure):

* three SRAM clock pins of 25 fF each hung on one leaf of 17 registers
  (``clknet_3_7__leaf_clk_mapper_clone18``, 90 fF in all);
* two reset synchronizer flops 89 um from their leaf's driver, with 17 fF of
  wire.

Leaves whose registers lay within 63 um of their driver stayed within the
limit. ``flow/cts_post.tcl`` now gives each SRAM clock pin a copy of the
nearest leaf's driver, fed from that driver's input, and moves registers over
60 um from their leaf's driver to a buffer of their own. On run 08's placed
database (12 min 29 s at 3 threads): 7 SRAM clock buffers, 2 far-register
buffers (the reset synchronizers and three intake flops), then 980 hold
buffers in repair against 886 in run 08, ending at -29.8 ps in repair as run
08 did. The longest leaf afterwards: 53.6 um.

Slew
----

The two nets over 0.32 ns were not weakly driven: their drivers switched in
80 ps at TT. Each fans out to 79 or 80 loads over 118 um of low metal, and
the wire's resistance gave 0.48 ns at the far pins. The ECO now cuts such a
net's loads into groups of at most 16 within 30 um (half perimeter), each
behind a BUFx4f at its centre.

ECO on run 08's routed database
-------------------------------

The setup session (slow corner) now lists hold too: 14 endpoints below 3 ps
at SS, all of them also among the 147 at FF. With the unchanged cells locked,
the placer moved only the 223 new cells (150 hold, 57 scan port and 16 slew
buffers; the largest move 19.8 um, a port buffer into the core). The trial
stopped before the route (``MCTF_ECO_TRIAL=1``). An earlier locked trial,
with one slew buffer a net (209 new cells), had 415 nets to reroute, against
497 in run 10, where neighbours could move.

A route of that ECO at 6 threads was started beside the whole run and
stopped by hand 13 minutes into its first pass, at 18.8 GB and rising: like
the first detailed route, that pass visits every region of the block (about
32 minutes and 45 GB at 12 threads in run 08), and the machine could not hold
both. The ECO of run 12 runs alone, at 12 threads, and falls back to the
unchanged routed database if it fails, which `make signoff` then reports as a
failure.

Floorplan check on routed wiring
--------------------------------

``scripts/check_floorplan.py`` now walks routed wires path by path; on run
08's final database it reports 0 failures (64 chains, 20,663 flops traced, no
wire on a reserved M7 track). On a copy with one signal wire drawn on the
reserved M7 track at x = 0.208 um it reports
``M7: wire of bad_m7_wire on the reserved track at x = 0.208 um`` and fails.
