Run release-7: SIGNOFF PASS with split port leaves in the ECO
=============================================================

This run built ``logit_proc`` in a fresh clone of the repository at
commit 329e511, whose build folder held the stages of run release-6, with
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, and then ran
``signoff run signoff/logit_proc.toml --release --out build/signoff/release``
in the same clone. The clone's stage inputs up to
the route (RTL, constraints, scripts and settings of those stages) equal
those of run release-6, so the first stages were taken from release-6's
build: make compared each stage's stamp of input hashes, found them equal
and redid the three ECO rounds, the finish stage, the GDS, the views and
sign-off. Release-6 itself built those stages from an empty folder, and
release-5 and release-6 gave the same figures at every stage, so they
repeat exactly at 12 threads.

Up to the route stage the figures are release-6's: +1.6 ps after
placement, -9.4 ps and 117,780 cells after the tree, no global-route
overflow, 0 router violations, and -16.7 ps of setup and -6.9 ps of FF
hold routed (the flow's extraction).

The ECO rounds
--------------

The first round gives the late port registers of the west edge clock
leaves of their own, in place of release-6's lift of whole branches (runs
split-1 and split-2). 27 leaves held port registers more than 30 ps after
the mean. Each got a new leaf buffer at its port registers, fed by a copy
of the branch buffer above it, one copy a branch (7 copies), so that each
net above them gained one pin and no long wire. The other registers of
those leaves stayed where they were. The 27 leaves held 112 port
registers: 107 take the logit stream on the west edge, and 5 are the
ends of scan chains, one of them at x = 101 um, which the ECO treats as
port registers too, as sign-off's port check does.

========================== =========== =========== ===========
Flow figure                10_eco      11_eco      12_eco
========================== =========== =========== ===========
Port clock leaves split    27          0           0
Clock pins buffered        1           0           0
Setup margin (ps)          0           10          20
Nets routed again          819         260         585
Router violations          0           0           0
Detailed route (min)       12.3        12.6        12.2
Setup at SS (ps)           -8.1        +9.1        +14.6
Hold at SS (ps)            +17.6       +16.3       +20.2
Hold at FF (ps)            -14.3       +1.7        +6.5
Standard cells             118,598     118,630     118,816
========================== =========== =========== ===========

Each round took 18.5 to 19.5 minutes and 25 GB at its peak.

Sign-off
--------

``make signoff``'s own ``signoff run``::

    SIGNOFF PASS logit_proc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ================= ================= ==================
Check                       release-5         release-6, first  release-7
=========================== ================= ================= ==================
setup at SS                 -0.25 ps          -24.2 ps          +14.6 ps
hold at SS                  +17.5 ps          not listed        +20.2 ps
hold at TT                  -0.02 ps          +5.2 ps           +13.2 ps
hold at FF                  -13.4 ps          +1.4 ps           +6.5 ps
port registers of clk, SS   64.1 ps, 38 over  38.6 ps           32.6 ps, 0 of 242
port registers of clk, FF   57.2 ps, 33 over  44.0 ps           32.3 ps, 0 of 242
port registers of hclk, SS  16.2 ps           46.5 ps           48.1 ps (limit 100)
clock slew at TT            64.3 ps, 1 pin    55.8 ps           55.9 ps (limit 60)
slew at SS                  320.1 ps, 1 pin   315.9 ps          315.9 ps (limit 320)
static drop, VDD and VSS    1.58%, 1.44%      1.55%, 1.51%      1.60%, 1.46%
power at TT                 108.1 mW          108.1 mW          108.6 mW
wire                        1.00 m            1.00 m            1.00 m
=========================== ================= ================= ==================

The worst setup path at SS still runs from ``u_context_lookup.stage_beat``
into ``u_context_lookup.ancestor_enable`` (+14.6 ps), now with their own
clock leaves unmoved. Hold at FF is worst on a scan link
(``g_exp2[0].u_exp2_lane.tag_delay[3][32]_reg`` to
``u_sum_accumulator.row_sum[37]_reg/SI``, +6.5 ps). The mutants check
passed with 29 of 30 caught and 20 of 20 in control; the one survivor
stays in ``signoff/pending`` as the project's own row.

``make signoff``'s other steps:

============================ ==============================================
Step                         Result
============================ ==============================================
netlist-throughput           7.8582 logits per cycle on the synthesized and
                             the final netlist, from each of four starts
check-vt                     SLVT 2.71% of 118,816 cells (at most 32%)
check-floorplan              every check passed, 16 chains over 19,393
                             flip-flops (run fpcount-1's count)
scan-shift-sim               16 of 16 chains pass (lengths 1,280 or 1,281,
                             chain 15 on hclk 188)
four-state-sim               pass
host-merge-check             pass
check-views                  5 of 5 pass: abstract, netlists and SPEF,
                             the timing models at SS and FF (671 figures
                             each within 5.0 ps of the flat analysis), the
                             SDC of each mode, and the loop report
============================ ==============================================

``make signoff`` ended with ``8 passed, 0 failed``.

The top-K insertion loop report of the views (SS, extracted parasitics, no
exception on the loop's paths) gives +32.9 ps into the entry registers,
+22.7 ps into their clock gates and +193.2 ps into the stage registers.

Release run
-----------

``signoff run signoff/logit_proc.toml -j 3 --release --out
build/signoff/release`` in the same clone, started once the GDS and views
were written and run beside ``make signoff``'s own sign-off run::

    SIGNOFF PASS logit_proc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the 17 figures of ``runs/signoff.csv``, which
the first run had just written, and found each within its bounds (for
example ``bench_logits_per_cycle`` 7.8582, recorded as 7.8582). It took
72 minutes at 3 cores.

Rebuild up to the route from an empty folder (run rebuild-7)
--------------------------------------------------------------

A second fresh clone at commit 329e511, with an empty build folder, ran
``make route THREADS=12`` (69 minutes of tool time, 23.9 GB at the route stage's peak).
Its route stage report equals the one that release-7 took over in every
figure but the run times (no overflow, 0 router violations, -16.7 ps of
setup at SS and -10.8 ps of hold at FF, 118,260 cells), and its route SPEF
equals release-7's and release-6's apart from the DATE line (sha256 of the
rest 603d00f6...). The stamps of synthesis to placement are equal too. The
databases are not equal byte for byte (``7_place.odb`` and ``8_cts.odb``
hash differently), so the stamps of the tree and route stages differ, and a
whole build from an empty folder would run the ECO rounds again on a
database of the same content. That whole build, through the ECO and
sign-off, was not made.
