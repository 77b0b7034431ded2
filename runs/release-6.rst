Run release-6: port registers, hold and slew closed, and a last ECO round
=========================================================================

This run built ``logit_proc`` in a fresh clone under /work with
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. The first invocation
ran at commit dad0623 up to the route stage and at d625eac (the same stage
inputs up to there) from the ECO on. The second invocation, at commit
7497ea4, found every stage up to ``11_eco`` unchanged and ran the new last
ECO round, the finish stage, the views and sign-off again.

Up to the route stage every figure equals release-5's: +1.6 ps after
placement, -9.4 ps and 117,780 cells after the tree, no global-route
overflow, 0 router violations after 28.4 minutes, and -16.7 ps of setup and
-10.8 ps of FF hold routed. The stages repeat exactly at a fixed thread
count.

The ECO rounds
--------------

========================== =========== =========== ===========
Flow figure                10_eco      11_eco      12_eco
========================== =========== =========== ===========
Clock branches lifted      7           0           0
Clock pins buffered        1           0           0
Nets routed again          1,097       222         1,199
Router violations          0           0           0
Detailed route (min)       15.3        14.4        about 20
Setup at SS (ps)           -27.4       -24.2       -12.7
Hold at SS (ps)            +5.1        +10.0       +14.5
Hold at FF (ps)            -15.5       +1.4        +6.5
Standard cells             118,669     118,748     see finish
========================== =========== =========== ===========

The first round lifted the branch buffers above the west-edge ingress
registers (run eco-1) and buffered the ``hclk`` pin of
``u_ahb_slave.wdata[27]_reg``. The second repaired on the first round's
extraction and met hold, but its setup repair reached +0.4 ps in its own
view and -24.2 ps once extracted. Its moves were 27 resized gates and four
pin swaps, and the nets on a resized cell lose their extracted parasitics
while the repair runs, so the gain was read on wires of no length. The
worst path runs from ``u_context_lookup.stage_beat[1][20]_reg``, whose
branch the lift loaded (465.6 ps of clock), into
``u_context_lookup.ancestor_enable[0]_reg``, which sits on a lifted branch
beside the ingress (349.2 ps)::

     465.6  465.6   clock network delay (propagated)
     156.2  621.8 ^ u_context_lookup.stage_beat[1][20]_reg/QN
      23.8 1237.1 ^ u_context_lookup.ancestor_enable[0]_reg/D
     349.2 1238.1   clock network delay (propagated)
                -24.2   slack (VIOLATED)

The last round, ``12_eco``, repairs with 20 ps of setup margin and 8 ps of
hold margin to make up for that.

Sign-off of the first invocation
--------------------------------

::

    SIGNOFF FAIL logit_proc (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks and electrical failed only on their pending rows, which nothing
failed under any more. Slack was open on setup alone.

=========================== ================= ==================
Check                       release-5         release-6, first
=========================== ================= ==================
setup at SS                 -0.25 ps, 1       -24.2 ps, 15 endpoints
hold at FF                  -13.4 ps, 5       +1.4 ps
hold at TT                  -0.02 ps          +5.2 ps
port registers of clk, SS   64.1 ps, 38 over  38.6 ps, 0 of 242 over
port registers of clk, FF   57.2 ps, 33 over  44.0 ps, 0 over (limit 44.4)
port registers of hclk, SS  16.2 ps           46.5 ps (limit 100)
clock slew at TT            64.3 ps, 1 pin    55.8 ps, 0 pins
slew at SS                  320.1 ps, 1 pin   315.9 ps, 0 pins
static drop, VDD and VSS    1.58%, 1.44%      1.55%, 1.51%
power at TT                 108.1 mW          108.1 mW
wire                        1.00 m            1.00 m
=========================== ================= ==================

The port registers pass with 0.4 ps to spare at FF, on
``u_logit_ingress.beat_data[82]_reg``, whose branch joined a net that a
second lifted branch also joined and so gained 10 ps of the 33 ps
expected. ``make signoff``'s own steps all passed: the workload gave
7.8582 logits per cycle on the synthesized and the final netlist from each
of four starts, and the floorplan check, the scan shift simulation through
16 chains, the four-state simulation, the host merge check and the checks
of the views passed. The top-K loop report gave +28.1 ps into the entry
registers, +6.1 ps into their clock gates and +193.7 ps into the stage
registers, with no exception on the loop.

Sign-off of the second invocation
---------------------------------

::

    SIGNOFF FAIL logit_proc (not signed off): 25 passed; failed: drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS came to -12.7 ps on 5 endpoints (42.4 ps in all), from
``u_context_lookup.stage_beat[1][17]_reg`` to
``u_context_lookup.ancestor_enable[14]_reg``, the same skew as above. Hold
met every corner (+6.5 ps at FF).

The drc and lvs failures are a fault of the build, not of the layout:
5,733 cells and 21,013 wires of the database were not in the GDS. The
second invocation wrote a new ``final.def`` in the finish stage but did not
stream the GDS again, since the Makefile gives ``final.def`` as a side
output of ``final.odb`` with no recipe of its own, so make did not see it
change. A build from an empty folder streams the GDS after the finish
stage, as in the first invocation, where drc and lvs passed. The rule must
be fixed before the next run.

``make signoff``'s own steps passed again (7 passed, the sign-off step
failed).

Not done
--------

The release run (``signoff run signoff/logit_proc.toml --release``) was not
made, since sign-off did not pass. A build from an empty folder at the
last commit was not run.
