Run topk-1: unit placement of the insertion loop
================================================

``topk_list`` was synthesized alone with the options of
``flow/scripts/synth.tcl`` at K = 48 and K = 96, its flip-flops were swapped
to SDFHx1 as the flow does, and it was placed in OpenROAD in a square core
at 60% utilization (65 um to 99 um), with routability-driven global
placement, legalization, placement parasitics from the platform's wire RC,
and ``repair_design`` without SLVT. Timing is at SS, 0.63 V, 100 C with the
5% derates and 27 ps of setup uncertainty of the functional constraints.
The figures below are for every path into a list entry or its clock gate
from the staged head, the group flags or another entry, which covers the
insertion loop and the clear at node end. A rough clock tree was then built in the unit
alone, after ``repair_timing``, so that the entry gates see a real clock
arrival. The full flow has
no clock-tree stage yet, so those figures are estimates.

Cause
-----

Before the change, the list entries had a three-input select and the
snapshot a load-or-shift select in front of each of its K x 33 flip-flops.
At K = 96 the loop's worst path after ``repair_design`` was the clear, which
fanned out from the decoded end marker to every key bit::

    Startpoint: stage_valid_reg
    Endpoint: list_key[10][31]_reg
     10   30.7  202.7  128.6  697.9 ^ _42338_/Y (BUFx2_ASAP7_75t_L)
                             807.4   data arrival time
                              31.0   slack (MET)

Fix
---

Each entry has its own clock gate, opened by its compare or the group's
clear, so its select has two inputs. The staged key is 0 unless the head
is a survivor, and the clear reaches only the gates of a group of 16
entries, from that group's own copies of the end and busy flags. The
snapshot loads a bank beside the list through one gate per group and reads
it through a one-hot pointer. After the fix the loop's worst path is one
compare and the gate enable::

    Startpoint: stage_key[44]_reg
    Endpoint: g_entry[43].u_entry_gate.u_cell
     9   19.1  162.8   67.4  721.3 v _15729_/Y (OAI21x1_ASAP7_75t_L)
                             102.7   slack (MET)

Results
-------

======================================= =========== =========== =========== ===========
Figure                                  K = 48      K = 48      K = 96      K = 96
                                        before      after       before      after
======================================= =========== =========== =========== ===========
Cells, unit synthesis                   20,143      15,049      40,155      30,319
Slack after repair_design (ps)          235.7       295.5       31.0        261.7
Slack with the unit's clock tree (ps)   221.5       102.7       114.7       79.9
Workload, logits per cycle              7.8482      7.8482      7.7993      7.7993
======================================= =========== =========== =========== ===========

The entry gates cost loop margin once the clock tree exists, because a
gate's clock pin is reached earlier than the flip-flops that launch its
enable (about 160 ps here). The margin stays above 60 ps at both ends of
the range of K. The workload figures are unchanged to the cycle, so the
miss at K = 96 is not in this unit.

Before the change, ``repair_timing`` brought the clear at K = 96 from 31.0
ps to 146.6 ps. After it, ``repair_timing`` changed nothing in the loop.

Not checked: the loop in the full placed design, where the list is not
held to a region, and the clock tree of the full flow.
