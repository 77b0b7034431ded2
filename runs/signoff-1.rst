Run signoff-1: first whole sign-off run, on the route-3 layout (trial)
======================================================================

The finish stage, the GDS, the hand-off views and a whole ``signoff run``
(signoff 1.6d, ``-j 3``, 156 minutes) were run on the routed database of
run route-3, which carries 60,276 router violations after two iterations.
The stage scripts were those of commit 00a83cf, run by hand in a scratch
build folder and not through ``make`` from a clean checkout. The finish
stage took 9 minutes, the GDS 1 minute and each Liberty view 3 minutes.

The verdict is ``SIGNOFF FAIL``: 17 checks passed, 11 failed, and 6 had
nothing to judge.

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
design      pass
size        pass    102,680 synthesized cells
bench       pass    16 of 16 items, 7.8582 logits per cycle
coverage    pass    99.76% of lines, 99.61% of branches
mutants     pass    29 of 30 and 20 of 20, one survivor as in run bench-3
gatesim     pass    24 of 24 runs on the synthesized and the final netlist
equiv       pass    final netlist against the synthesized one
rtl         FAIL    5,517 of 19,391 registers differ or have no partner
structure   FAIL    ``htrans[0]`` is not read
crossings   FAIL    80 crossings of the host crossing matched no entry
placement   pass
macros      pass
grid        pass
power       pass    111.2 mW, 72.5 mW of it in the macros
ir          FAIL    3.15% on VDD and 2.20% on VSS, against 2%
routing     FAIL    37 of 41 items, 59,819 router markers
drc         FAIL    2,858 markers in 16 rules in 138 of 690 windows
lvs         FAIL    1,786 shorts, VDD to VSS among them
parasitics  pass
corners     pass
slack       FAIL    setup -236.9 ps at SS, hold -17.2 ps at SS, -40.2 ps at FF
clocks      FAIL    port skew 91.6 ps against 44.4 ps, clock slew 91.9 ps at TT
electrical  FAIL    5,902 pins over the slew limit at SS, 2 over capacitance
sdc         pass
constrained pass
exceptions  pass    the multicycle paths need the project's proof
goals       pass
record      ERROR   ``runs/signoff.csv`` has no row yet
=========== ======= ==========================================================

Causes and fixes
----------------

``rtl``: synthesis let Yosys's memory passes reshape the arrays that the
RTL declares (``pending`` in the chunk store lost six constant bit lanes,
``bank_data`` in the survivor queue was widened eightfold), so the
flip-flops were named after the wrong RTL bits::

    u_chunk_store.pending: removing const-0 lane 6 ... lane 11

Commit ff8bf90 maps the arrays to flip-flops before generic synthesis. On
the resynthesized netlist, linked into a database without scan or a tree,
``signoff run --only rtl`` passed 19,914 of 19,914 registers in 308 s.
Synthesis slack moved from 130.9 ps to 71.5 ps (divider in the candidate
stage, not looked into further), and the cell count from 102,680 to
102,868.

``structure``: the AHB-Lite slave reads only ``htrans[1]``. Commit 42a0ce8
lists ``htrans[0]`` with its reason.

``crossings``: the final netlist renames the host crossing's register
output nets, so the entries named by net matched nothing. Commit 9328d42
names the registers by instance, and ``--only crossings,structure`` then
passed 6 of 6 and 7 of 7 items on the same layout. The early run, which
does not judge crossings, still passed on a placed database with the new
configuration.

The layout checks (``routing``, ``drc``, ``lvs``) fail because the layout
carries the router's 60,276 violations after two iterations. The shorts and
spacing markers lie in the west strip and beside the notch's inner corner
(run route-3).

``slack``: the worst setup path runs from the survivor queue's read pointer
through its read multiplexer, with a routed load of 27 fF on an SDFHx1
output (232 ps slew). No repair ran after routing. The hold misses are
scan-in paths (``beat_data[96]`` to ``beat_data[97]/SI``) at SS and survivor
queue rows at FF.

``clocks``: 51 of 244 port registers of ``clk`` are more than 44.4 ps from
the mean arrival; the worst, ``beat_data[121]``, arrives 91.6 ps late.

``ir``: the worst drop is in the clock tree at (95.4, 119.6) um, over the
chunk macros' north edge, at 111.2 mW of workload power against the 90 mW
planned.

Top-K insertion loop at SS
--------------------------

``flow/scripts/topk_loop.tcl`` on the same layout and its SPEF::

    Worst slack into the list's entry registers (1584): -94.0 ps
    Worst slack into the list's stage registers (138): -45.1 ps

    Startpoint: u_topk_list.stage_key[25]_reg
    Endpoint: u_topk_list.g_entry[23].key[13]_reg
                                 -94.0   slack (VIOLATED)

It was +9.6 ps after placement (run place-7).

Not done: the run was not from a clean checkout, the layout is not clean,
and ``runs/signoff.csv`` was not written, since its figures would only
hold for this trial layout.
