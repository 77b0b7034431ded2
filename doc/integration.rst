Logit processor integration notes
=================================

The accelerator carries four copies of ``logit_proc``, one for each LM-head
engine. Each copy is a flat hard macro in the shape of an L. Its engine
abuts the west edge and streams logits into it, the verifier sits in the
missing northeast quarter (the notch) and takes the candidates from the
notch's two inner edges, and the AHB-Lite fabric reaches the south edge.
These notes give what you need to place a copy and connect it. What the
ports and registers do is in the *Logit processor interface guide*, which
is named below by section wherever you need it.

Every position and figure here comes from run release-7 (commit 329e511),
the release build, unless another run is named beside it. Release-7 took
its stages up to the route from the build of release-6, whose stage inputs
are the same, so its floorplan, pins, scan chains, placement, clock tree
and route are those of release-6. It differs from the post-route ECO on.
Sign-off of release-7 gave SIGNOFF PASS, and the items that are still open
for integration are listed at the end. A release hands over, in
``build/logit_proc/``, the GDS (``final.gds``) and in ``views/`` the views
below, which ``make views`` writes and ``make check-views`` holds against
the final layout.

================================= ==================================================
File                              Contents
================================= ==================================================
``logit_proc.lef``                abstract, the L as obstructions on M1 to M9
``logit_proc.v``                  netlist without fillers, taps and decaps
``logit_proc_physical.v``         netlist with every cell and its supply pins
``logit_proc.spef``               parasitics of the final layout
``logit_proc_ss.lib``             timing model at SS, 0.63 V, 100 C
``logit_proc_ff.lib``             timing model at FF
``logit_proc_func.sdc``           constraints of mode ``func``
``logit_proc_shift.sdc``          constraints of mode ``shift``
``logit_proc_topk_loop_ss.rpt``   worst paths of the top-K insertion loop at SS
================================= ==================================================

Use ``logit_proc.v`` with the SPEF for timing and simulation, and
``logit_proc_physical.v`` for LVS and power, since a filler or tap has no
connection other than its supply pins. Figures that name run views-1 come
from the release-4 layout, and those that name run minview-1 or viewload-1
from the release-5 layout, whose floorplan, pins and route up to the ECO
are those of release-7.

Release 1.1
-----------

Release 1.1 is release 1.0 with the stream error flags, made as a
functional ECO on the 1.0 layout (run eco11-2). For the parent it changes
the following, and nothing else.

- ``ID`` reads revision 0x02, and ``STATUS`` bits 1 and 2 are sticky flags
  cleared by writing 1 (the *Logit processor interface guide*, Register
  map). Firmware written for 1.0 reads them as 0 there and writes nothing
  to ``STATUS``, so it runs unchanged.
- The pins, their order, the outline and the place of every 1.0 cell are
  unchanged, as sign-off's frozen check found, so a floorplan made for 1.0
  stands.
- The netlist, the parasitics and the timing models are new. Take the 1.1
  views from ``build/eco1/views/`` together, never mixed with 1.0's. At SS
  the flow's extraction gives +14.0 ps of setup, against +14.6 ps in 1.0,
  and hold is unchanged at +20.2 ps at SS and +6.5 ps at FF. Paths to and from
  the SRAM macros are timed on their typical-only models, derated by 10%,
  so these setup and hold figures are estimates.
- Eleven new flip-flops joined the core chains, one on each of the ten
  chains of 1,280 and one on chain 7, so chains 0 to 14 hold 1,281
  flip-flops and chain 7 holds 1,282. Chain 15 is unchanged. The chain
  report is ``build/eco1/reports/scan_chains.txt``, and a load takes 1,282
  shifts. The chains of 1,281 now come out inverted and chain 7 as shifted
  in.

The figures in the rest of these notes are release 1.0's unless a 1.1 run
is named.

Outline
-------

Positions are in micrometres, in the block's own coordinates for R0, with
the origin at the southwest corner of the bounding box.

=========================== ==============================================
Item                        Value
=========================== ==============================================
Bounding box                295.92 wide, 228.96 tall
Notch                       144.72 wide, 112.32 tall, from x = 151.2 and
                            y = 116.64 to the northeast corner
West leg                    x = 0 to 151.2, full height
Southeast leg               x = 151.2 to 295.92, y = 0 to 116.64
=========================== ==============================================

The abstract gives the L through its obstructions only. Its ``SIZE`` is the
bounding box, and it has no overlap shape because the kit's technology LEF
defines no ``OVERLAP`` layer. A tool that takes a macro's outline from its
size will therefore report the verifier as overlapping the block. Place
the verifier as a fixed instance in the notch and expect that report for
it. The GDS marks the die area (layer 235/0) with the bounding box as well.

Pins
----

Every signal pin is a 0.24 um by 0.024 um shape on M4 or M5 that touches the
edge. The tables give the centre of each pin as it stands in the release-7
abstract, whose pin shapes match its final DEF pin for pin. Along each
group the pins follow the dictionary order of their port names, with bit 0
first.

West edge, on M4 at x = 0.12, from south to north. These pins meet the
engine's pins by abutment, so the engine's east edge must carry the same
pins on M4 at exactly the same heights. Neighbouring logit pins are
1.152 um or 1.2 um apart, as the M4 tracks fall, so take the height of each
pin inside a bus from the abstract.

=========================================== =============== ===============
Pins                                        First y         Last y
=========================================== =============== ===============
``s_logit_tdata[0]`` to ``[92]``            2.748           112.860
``clk``                                     113.964
``rst_n``                                   114.972
``s_logit_tdata[93]`` to ``[127]``          116.076         156.396
``s_logit_tid[0]`` to ``[5]``               157.548         163.500
``s_logit_tlast``                           164.652
``s_logit_tready``                          165.852
``s_logit_tuser[0]`` to ``[7]``             167.052         175.356
``s_logit_tvalid``                          176.508
=========================================== =============== ===============

Note that ``clk`` and ``rst_n`` sit at mid-height among the logit pins.
Because the whole west edge is abutted, the core clock and reset reach the
block through the engine's edge, so the engine must pass them through or
drive them from its own side.

Notch edges, close to the inner corner at (151.2, 116.64). Pins are
0.48 um apart.

================================= ========================= ====== =================
Pins                              Edge                      Layer  Centres
================================= ========================= ====== =================
``m_cand_tdata[0]`` to ``[32]``   west wall, x = 151.2,     M4     y = 117.900 to
                                  facing east                      133.260
``m_cand_tdata[33]`` to ``[63]``  floor, y = 116.64,        M5     x = 152.460 to
                                  facing north                     166.860
``m_cand_tlast``                  floor                     M5     x = 167.340
``m_cand_tready``                 floor                     M5     x = 167.820
``m_cand_tvalid``                 floor                     M5     x = 168.300
================================= ========================= ====== =================

South edge, on M5 at y = 0.12, from west to east. Scan pins are 1.632 um or
1.68 um apart and AHB-Lite pins 0.96 um or 1.008 um. No pin lies under the
chunk macros (x = 58.86 to 92.32) or the bitmap macros (x from 186.84).

=========================================== =============== ===============
Pins                                        First x         Last x
=========================================== =============== ===============
``scan_en``                                 2.988
``scan_in[0]`` to ``[15]``                  4.620           29.436
``scan_out[0]`` to ``[15]``                 31.068          55.884
``haddr[0]`` to ``[15]``                    94.956          109.692
``hclk``                                    110.652
``hrdata[0]`` to ``[31]``                   111.660         142.044
``hready``                                  143.004
``hreadyout``                               144.012
``hresetn``                                 144.972
``hresp``                                   145.932
``hsel``                                    146.940
``hsize[0]`` to ``[2]``                     147.900         149.868
``htrans[0]`` to ``[1]``                    150.876         151.836
``hwdata[0]`` to ``[31]``                   152.796         183.228
``hwrite``                                  184.188
=========================================== =============== ===============

The supply pins are described under Power below.

Port timing
-----------

Each interface has a fixed share of the cycle outside the block, which is
the external delay that the block's SDC sets. Every minimum external delay
is 0.

=========================================== ======== ========== ==========
Ports                                       Clock    Input (ps) Output (ps)
=========================================== ======== ========== ==========
Logit stream (``s_logit_*``)                ``clk``  400        400
Candidate stream (``m_cand_*``)             ``clk``  400        445
AHB-Lite (``h*``, ``hclk`` aside)           ``hclk`` 1000       1000
``scan_in[0]`` to ``[14]``, ``scan_en``,    ``clk``  400        400
``scan_out[0]`` to ``[14]``
``scan_in[15]``, ``scan_out[15]``           ``hclk`` 400        400
Every port in scan shift                    its own  4000       4000
=========================================== ======== ========== ==========

The delays count from the mean arrival of the clock at the block's
registers, not from the clock pin. That mean arrival is 374.9 ps after the
``clk`` pin at SS and 244.6 ps at FF, and 140.3 ps and 88.5 ps after the
``hclk`` pin. Your flip-flops on the far side of each interface must be
clocked at that same instant, so build your clock tree to the block's clock
pins with the block's insertion delay, which the Liberty views carry as
their minimum and maximum clock-tree paths (at SS on the rising edge,
``clk`` 259.6 ps to 423.1 ps and ``hclk`` 88.7 ps to 151.7 ps). Then a
signal that your flip-flop launches must reach the block's pin within
400 ps, and a block output leaves you 400 ps (``s_logit_tready``) or 445 ps
(candidate outputs) from the pin to your flip-flop, setup included. How the
block spends the rest of the cycle is derived in the *Logit processor
plan*, section Timing budget.

``rst_n`` has no budget, since it is asserted asynchronously. The block
bounds its delay from the pin to the reset synchronizers to one core
period. ``hresetn`` has the AHB-Lite budget.

The sign-off timing in mode ``func``, on the extracted layout, gave these
worst slacks at the ports, with setup at SS and hold at FF. They are the
worst of the paths that start or end at a port of each interface in
sign-off's own records of each end point.

================== ============ ============ ============ ============
Interface          Input setup  Input hold   Output setup Output hold
================== ============ ============ ============ ============
Logit stream       +39.6 ps     +7.6 ps      +103.1 ps    +139.0 ps
Candidate stream   +71.3 ps     +30.0 ps     +244.1 ps    +36.5 ps
AHB-Lite           +597.9 ps    +8.3 ps      +634.9 ps    +63.9 ps
Scan ports         +107.5 ps    +9.9 ps      +82.3 ps     +73.3 ps
================== ============ ============ ============ ============

Every port meets its budget with a minimum external delay of 0. The closest
figures are the hold of ``s_logit_tid[3]`` (+7.6 ps) and of ``hwdata[23]``
(+8.3 ps) at FF, and the setup of ``s_logit_tdata[83]`` (+39.6 ps) at SS.
The port registers of ``clk`` lie within 32.6 ps of the mean arrival at SS
(``u_logit_ingress.busy_reg``) and 32.3 ps at FF
(``u_logit_ingress.beat_data[38]_reg``), against the allowed 44.4 ps. Those
of ``hclk`` lie within 48.1 ps at SS and 35.4 ps at FF
(``u_ahb_slave.wdata[27]_reg``), against 100 ps.

The logit registers sit on the west edge, 60 um to 90 um from the taps of
the clock tree, so the first ECO round gives late port registers clock
leaves of their own. In release-7 it split 27 leaves whose 112 port
registers lay +30.2 ps to +69.1 ps from the mean in the flow's timing. Of
those registers, 107 take the logit stream and 5 are the first or last
flip-flop of a scan chain. Each split leaf got a new leaf buffer at the
centre of its port registers, fed from a copy of the branch buffer above
it, and the late leaves of one branch share one copy (7 copies in all). The
other registers of those leaves and branches keep their clocks. A later
layout can split other leaves, so take the port figures of the release
that you integrate.

Clocks and resets
-----------------

================ ============================ ============ ============
Clock            Pin                          ``func``     ``shift``
================ ============================ ============ ============
``clk`` (core)   west edge, M4, y = 113.964   888.9 ps     10 ns
``hclk``         south edge, M5, x = 110.652  2 ns         10 ns
(fabric)
================ ============================ ============ ============

In ``func`` the two clocks are asynchronous, and neither frequency nor
phase has to follow the other. The only crossings are the host crossing
and the two resets. The number of AHB-Lite wait states depends on the
phase between the clocks, as the interface guide's section AHB-Lite slave
describes. In ``shift`` both clocks run at 10 ns in any phase, because no
scan chain crosses from one clock to the other.

The two resets are independent and active low. Their minimum lengths are
the specification's (*Logit processor specification*, section Resets), and
both clocks must run for the whole of either reset.

=========== ======================= ========================= ===================
Reset       Pin                     Assert and release        Minimum low time
=========== ======================= ========================= ===================
``rst_n``   west edge, M4,          asserted at any time,     16 ``clk`` cycles
            y = 114.972             released at any time,     and 8 ``hclk``
                                    synchronized inside       cycles
``hresetn`` south edge, M5,         on ``hclk`` edges only,   8 ``hclk`` cycles
            x = 144.972             as AHB-Lite requires      and 16 ``clk``
                                                              cycles
=========== ======================= ========================= ===================

A core reset aborts the node that the engine is streaming and every node
whose candidate list has not ended with TLAST. The engine must send each
of those nodes again from token 0, and the verifier must drop any list
that stopped without TLAST. The registers and the descriptor table return
to their reset values, so the host must write again every factor, p and
descriptor that it needs and then write ``COMMIT``. The context bitmap and
the ancestor rows keep their contents. Wait 6 ``hclk`` cycles after
``rst_n`` rises before the first AHB-Lite access. A fabric reset touches only the slave and the
host crossing, and both streams go on. The interface guide's section
Resets gives the behaviour edge by edge.

AHB-Lite
--------

Each copy decodes ``haddr[15:0]``, so it needs its own 64 KiB window and its
own ``hsel`` from your decoder. Only word accesses (``hsize`` = 2) are
legal, and ``htrans[0]`` is not read. The slave has no ``hprot``,
``hburst`` or ``hmastlock`` port. The map is below, and the fields of each
register are in the interface guide's section Register map.

=================== ========================== ============== ============
Address             Contents                   Held in        Cleared by
                                                              ``rst_n``
=================== ========================== ============== ============
0x0000 to 0x0008    ``ID``, ``STATUS``,        registers      yes
                    ``COMMIT``
0x0010 to 0x001C    factors and ``TOP_P``,     registers      yes
                    shadow set
0x0020 to 0x002C    ``ACTIVE``, committed set  registers      yes
0x0100 to 0x01FC    ``DESC``, one word per     registers      yes
                    node
0x0800 to 0x0FFC    ``ANCESTOR``, eight words  64x256 macro   no
                    per node
0x4000 to 0x7FFC    ``BITMAP``, 131,072 bits   four 256x128   no
                                               macros
=================== ========================== ============== ============

Every other address up to 0xFFFC is unmapped and answers with ERROR. The
hardened copies are built at K = 48, so ``ID`` reads 0x4C50_3001 in release
1.0 and 0x4C50_3002 in release 1.1.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and 21.6 um apart,
14 for each net. VDD strap n has its centre at
x = 10.16 + 21.6 n and VSS strap n at x = 8.16 + 21.6 n, for n = 0 to 13.
The seven straps of each net over the west leg (n = 0 to 6) run from
y = 2.151 to 226.809, and the seven over the southeast leg (n = 7 to 13) from
y = 2.151 to 115.64. Your grid feeds the block on these shapes only.

Sign-off measured the static drop at the workload's power, 108.6 mW at the
typical corner (0.7 V), with ideal supplies on the 14 pin shapes of each
net. That is 155 mA on each rail for each copy. The power rests on
typical-only SRAM models, so it and the drop are estimates.

======= ============ =========== =======================================
Rail    Drop         Of 0.7 V    Left within 2% at the M9 pins
======= ============ =========== =======================================
VDD     11.2 mV      1.60%       0.40% (2.8 mV)
VSS     10.2 mV      1.46%       0.54% (3.8 mV)
======= ============ =========== =======================================

The drop in your grid adds to the block's. If the 2% is to hold from your
supply to the block's cells, your grid must keep its own drop at the M9
pins within the last column, at 155 mA per copy. Note that the *Logit
processor plan*, section Power grid, counts the whole 2% as the block's
share, which leaves your grid nothing. A larger share for your grid needs
wider or denser straps in the block (``pdn_straps`` in
``flow/settings.tcl``). The flow's own drop check at placement, at the plan's
estimate of 90 mW, gave 8.6 mV (1.23%) on VDD and 8.9 mV (1.27%) on VSS,
and the straps were sized by it.

Scan
----

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths come from
the stitching, and the floorplan check traced the same lengths through the
routed database after the ECO. The scan shift simulation of ``make signoff``
shifted every chain of the final database at that length (SCAN SHIFT PASS).

=================================== ======== ============== ===============
Chains                              Clock    Flip-flops     At ``scan_out``
=================================== ======== ============== ===============
0, 1, 3, 4, 6, 7, 9, 10, 12, 13     ``clk``  1,280 each     as shifted in
2, 5, 8, 11, 14                     ``clk``  1,281 each     inverted
15                                  ``hclk`` 188            as shifted in
=================================== ======== ============== ===============

Every link runs from a flip-flop's QN to the next SI, so the data is
inverted once per flip-flop and the chains of odd length come out
inverted. A load takes 1,281 shifts. The reset synchronizers are not on
any chain.

Shift at 100 MHz. Hold ``scan_en`` at 1, hold ``rst_n`` and ``hresetn`` at 1
and run both clocks at 10 ns. Every port then has 4 ns outside the block.
Hold ``scan_en`` at 0 in functional operation. Both SDCs set ``scan_en`` as
a constant, so no mode times it as it switches, and no capture mode is
constrained. ``scan_en`` reaches 19,591 pins (every scan flip-flop and 198
clock gates) through 675 buffers, counted in the final database, and the
delay through that tree has not been measured. Switch it only while both
clocks are stopped. The memories lose their contents in a shift, so apply
both resets and load the memories again afterwards.

Sign-off's timing of scan shift meets setup with 690.9 ps to spare at SS
and hold with 20.2 ps at SS and 6.5 ps at FF. These figures are estimates,
because the paths at the SRAM macros are timed on their typical-only models.
The closest scan port is ``scan_in[4]``, with 9.9 ps of hold at FF.

Routing over the block
----------------------

Inside the L the block uses every metal layer. Its signals and clock run on
M2 to M7, and sign-off found no signal wire on M8 or M9. M8 and M9 carry
only the block's grid, with M8 running east to west and M9 north to south as
the supply pins.

The abstract obstructs M1 to M9 over the whole L and no other layer. You
can therefore route no signal and no strap of your own across the block,
and your wires must go around it, but the pad layer above the M9 supply
pins is yours. Over the notch every layer is free, and the verifier may use
all of them. The floorplan check of ``make signoff`` found the notch empty
of rows, cells and wires in the database of the last ECO round, and the
check of the abstract found no cell or wire of the final layout there.

Timing models
-------------

Each corner's model is written by ``write_timing_model`` in an OpenROAD
session with only that corner's Liberty, since a session with both corners
gives the fast model the slow clock-to-output. The constraints are those of
mode ``func`` less ``set_driving_cell``, because the tool counts the clock
port's driving cell into every arc. Every input has setup and hold arcs
against the clock of its registers, with the clock tree inside the block
folded into the arcs.

Each clock-to-output arc is a table indexed by the load on the output, so
set the load that your level puts on each port. At no load the model gives
the flat arrival of the routed block with nothing on the port, and the
table adds the port driver's delay into your load. The pin capacitance of
an input is the block's own, with no external load in it (run viewload-1).
In the SS model of release-7 it is 0.88 fF on ``hready`` and 0.87 fF on
``s_logit_tvalid``.

The model constraints also leave out ``set_load``. The tool sets the port
loads aside while it works, but OpenSTA keeps the load that a net's reduced
parasitics were first timed with, and the port budgets' clock arrival times
the design while the constraints are read. With the loads kept, each
output's arc started from the arrival at the constraints' load and its table
added that load again, 22.7 ps at 10 fF on ``hreadyout`` at SS, and each
input's pin capacitance carried 5 fF or 10 fF too much (run viewload-1). The
flow now stops when a port of the model constraints has a load. For the same
reason, a ``set_load`` given after the design has been timed is not applied
correctly in OpenSTA, so set the loads before the first timing command in
any session that reads the SPEF.

Every output has two clock-to-output arcs from the clock of its registers.
The first holds the longest path and the second the shortest. A timing tool
uses the larger of two parallel arcs in max analysis and the smaller in min
analysis, so setup at your level sees the longest path and hold the
shortest. The tool's Liberty writer gives the longest path only, and the
flow adds the second arc in the same session. Its delay tables are the
first arc's less the gap between the longest and the shortest arrival at
the port, and its transition tables are the first arc's. Both paths end in
the port's driver, and their slews at the port differ by 0.7 ps at most
at SS and 0.4 ps at FF (run release-7).

The second arc carries ``sdf_cond : "shortest_path"``, because OpenSTA
merges timing groups that agree in pins, type, condition and mode and
keeps only the first. Without it, the model reads exactly like one with
the longest path alone (run minview-1). The models have been read by
OpenSTA only, so check that your tool keeps both arcs before you rely on
it for hold.

The models carry no OCV derate. ``write_timing_model`` sets the 5% derates
of the constraints aside while it works, and a derate on the model's arcs
at your level cannot restore them, because the clock delay inside a setup
arc has the opposite sign to the data delay. Time the block's ports flat
with ``logit_proc.v`` and the SPEF, or keep the margins of the table below.

``make check-views`` compares each model with the flat analysis of the
routed block at the same corner, port by port, under the model's own
conditions: no derate, no uncertainty and ideal input transitions, with
the loads of the functional constraints on the outputs on both sides.
Setup and hold are taken as the model defines them, the data delay from
the port less the clock delay to the register plus the register's setup
time, and the reverse for hold. The longest and shortest
clock-to-output are each compared with the flat analysis's. A figure of the
model must lie within 5 ps of the flat one. The model keeps each arc as
one number, so only rounding and the load model of the outputs should part
them. A model written with the ports' driving cells, the fault that the
check must catch, moved each group's worst figure by 10 ps to 46 ps (run
views-1), and a model without the shortest-path arcs misses by 131.3 ps at
SS on ``hreadyout`` (run minview-1).

Until run viewload-1 the check gave the model its loads in farads where
OpenSTA takes femtofarads, so the model was timed at no load and matched the
flat analysis at 10 fF only because it counted the load twice. The check now
reads each load back and fails when one differs from the flat figure. With
the loads in place, the models written before run viewload-1 miss by up to
29.1 ps at SS and 13.1 ps at FF on every group of outputs.

=========================================== ========= ========= ================
Ports and figure                            SS (ps)   FF (ps)   SS against the
                                                                derated flat (ps)
=========================================== ========= ========= ================
Logit stream inputs, setup and hold         0.0       0.0       -34.7
Candidate stream input, setup and hold      0.0       0.0       -28.8
AHB-Lite inputs, setup and hold             0.0       0.0       -16.9
Scan inputs, setup and hold                 0.0       0.0       -29.9
Resets, setup and hold                      0.0       0.0       -25.0
Outputs, longest clock to output            -0.8      -0.7      -36.1
Outputs, shortest clock to output           -0.7      -0.8      -33.6
=========================================== ========= ========= ================

The first two columns give the model's worst difference from the flat
figure without derates, and the last its worst difference from the flat
figure with the 5% derates of sign-off, where a negative value makes the
model optimistic (``make check-views`` of run release-7). Every group
passes. The inputs agree within 0.05 ps. The outputs' models are up to
0.8 ps fast, because their tables hold the driver's delay into a lumped
load and leave out the resistance of the wire to the pin. At 10 fF on
``hreadyout`` the SS model gives 277.9 ps for the shortest clock-to-output
and 424.7 ps for the longest, against 278.3 ps and 425.1 ps flat, and at
no load 255.4 ps and 402.4 ps. At no load the model and the flat analysis
agreed exactly on the release-5 layout (run viewload-1). The
setup and hold arcs of ``rst_n`` and ``hresetn`` come from their
``set_max_delay`` bounds, so time the resets as asynchronous at your
level.

Constraints and the top-K report
--------------------------------

``logit_proc_func.sdc`` and ``logit_proc_shift.sdc`` are, byte for byte,
the files that the sign-off configuration names for each mode. They count
the port budgets from the mean clock arrival at the block's registers
through ``at_mean_arrival``, so they source the sign-off command's
``/opt/signoff/sdc.tcl``. They name the flat netlist's cells, so at your
level each name takes the instance's path.

The top-K report lists the worst paths at SS into three groups of end
points in ``u_topk_list``, selected by name: the entries' key and token
registers (pin D), the entries' clock gates (pin ENA), which the compares
open, and the stage registers that hold the broadcast head (pin D). The
start points are the timing start points in the fan-in of those pins.
Every path exception that the timer holds after reading the constraints is
matched against the loop, its ``-from`` against the start points and their
clock, its ``-to`` against the end points and their clock and its
``-through`` against the fan-in, and one that matches on every side it
names touches the loop. None of the 10 exceptions touches the loop, and
the loop closes in one cycle with 32.9 ps to spare into the entries'
registers, 22.7 ps into their clock gates and 193.2 ps into the stage
registers.

Checks of the views
-------------------

================================= ===============================================================
Check                             What it holds
================================= ===============================================================
``scripts/check_lef.tcl``         OpenROAD reads the abstract back, and its size, pins and
                                  shapes must equal the routed database's. Every signal pin must
                                  lie on an edge of the L and the supply pins on M9. The
                                  obstructions must be exactly the L on every routing layer that
                                  the block uses and on no other, and the notch must hold no
                                  shape of the abstract and no cell or wire of the layout. A
                                  statement that the check does not know fails it.
``scripts/check_netlist.tcl``     Both netlists must hold the same instances apart from fillers,
                                  taps and decaps, as many as the layout's components, and the
                                  SPEF must annotate every driver of ``logit_proc.v`` except an
                                  input that nothing reads (``htrans[0]``).
``scripts/check_timing_view.tcl`` Each model must lie within 5 ps of the flat figures that
                                  ``scripts/flat_port_figures.tcl`` takes, port by port.
``scripts/mode_sdc.py``           Each mode's view must be the sign-off configuration's
                                  constraints for that mode.
``scripts/check_topk_loop.tcl``   The top-K report must show no negative slack, no exception on
                                  the loop, and a check on every end pin.
================================= ===============================================================

In release-7, ``make check-views`` passed all five checks. The timing
models were compared at the constraints' output loads, and all 671 figures
of each corner lay within 5 ps of the flat analysis.

Open items of release-7
-----------------------

Sign-off of release-7 gave SIGNOFF PASS with 28 checks passed, and the eight
steps of ``make signoff`` passed, among them the workload on both netlists
(7.8582 logits per cycle), the scan shift simulation, the four-state
simulation and the checks of the views. The release run, with ``--release``,
gave SIGNOFF PASS with 29 checks passed. These items still affect integration:

- The timing models carry no OCV derate, as described under Timing models.
- Both clock-to-output arcs of the models have been read by OpenSTA only.
- The delay of the ``scan_en`` tree has not been measured, so switch
  ``scan_en`` only while both clocks are stopped.
- The GDS carries the notch's placement blockage as one shape on layer
  31/0, from (149.04, 114.48) to (293.76, 226.8), which the kit's layer map
  does not name. Leave that layer out when you merge the GDS.
- No route of a parent onto the abstract has been tried. Whether your
  router reaches the pins, whose shapes lie inside the abstract's
  obstructions on their own layers, is not checked.
