Run eco11-1: the release 1.1 functional ECO
===========================================

``make eco1 THREADS=8`` ran ``flow/scripts/eco_functional.tcl`` on the
routed 1.0 database of run rebuild-8 (commit 738bc30) with the patched
netlist ``build/eco1/1_synth.v``, and then the released finish script, in a
clone of the work that commit 30df9c1 and the ECO script make up. The
database and the scripts were then taken into a clone at the commit that
lands them, where make found the stamps equal (the patched netlist
synthesized again to the same file).

The script compares the two netlists register by register. Eleven
registers are new and three, ``u_config_regs.rdata[2:0]``, have a new next
state (it differed in 2,048 random states of their fan-in). It copies their
fan-in cones, cut at the flip-flops and ports that both netlists share. Where
the database already has a buffer or an inverter on such a signal, the copy
uses it, so 379 cells came over instead of the 560 of the whole cones. The new flip-flops are the scan master, the 1.0 cells are
locked, and the new cells were legalized within 4.1 um of their targets
after 1,367 fillers came out. The repair may size new cells and insert new
buffers only. It left the 1.0 cells unchanged.

=============================== ============ ============
Figure                          1.0          1.1 (ECO)
=============================== ============ ============
Standard cells                  118,816      119,030
Cells added / removed           -            413 / 199
1.0 cells resized / moved       -            0 / 0
Nets that the ECO rerouted      -            809
Router violations               0            0
Setup WNS, SS (ps)              +14.6        +9.7
Setup WNS, TT (ps)              +175.0       +172.8
Setup WNS, FF (ps)              +230.5       +228.7
Hold WNS, SS (ps)               +20.2        +20.2
Hold WNS, TT (ps)               +13.2        +13.2
Hold WNS, FF (ps)               +6.5         +6.5
Shift hold WNS, FF (ps)         +6.5         +6.5
Core chain lengths              1,280/1,281  1,281/1,282
Chain 15 (``hclk``)             188          188
=============================== ============ ============

Timing is the flow's extraction, five percent derates, as the finish stage
reports it. Placed with estimated wires, setup read -148.3 ps at SS before
the repair and -9.5 ps after it, on a 1.0 path that the repair may not
touch (``u_context_lookup.context_flags[1]_reg``). Routed and extracted, the
design met without a change to that path.

Each new ``clk`` flip-flop went on the nearest of the shortest core chains,
one a chain: the ten chains of 1,280 took one each and chain 7 the
eleventh, ahead of the flag that it feeds. Links run 0.4 to 103.9 um, the
long ones for ``first_node``, whose nearest short chains lie in the exp2
lanes. Each new flip-flop joined an ungated leaf of the register tree
within 15 um, and its clock arrives within 1 ps of the other registers of
that leaf (403.7 to 415.9 ps at SS).

Two routes ran: 807 nets after the placement (23.1 minutes of detailed
routing) and 3 after a second repair that sized two new cells (19.3
minutes). Each detailed route ran over the whole block, 62.1 minutes in all
at 29.0 GB peak.

Sign-off's frozen check counts 413 cells added, 199 removed, 0 resized and
0 moved, with pins, pin order, outline and placement unchanged, but 80,102
nets rerouted. The script removed the wires of the 809 nets whose pins
changed, and the detailed router then moved the wires of many neighbours as
well, which sign-off counts. That misses the configuration's goal of 1,000
nets, set from the patch's size before this run. The next attempt holds the
other nets' wires, as special wires in a scratch session from the DEF, and
routes only the changed nets.
