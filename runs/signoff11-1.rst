Run signoff11-1: release 1.1 sign-off and project steps
=======================================================

In the clone that lands commit ecf5b8e, on the database of run eco11-1,
``make signoff-run-eco1 THREADS=10 SIGNOFF_FLAGS=--record`` ran
``signoff run signoff/logit_proc_eco1.toml``, and the release 1.1 project
steps ran one by one (``check-vt-eco1``, ``check-floorplan-eco1``,
``scan-shift-sim-eco1``, ``four-state-sim-eco1``, ``host-merge-check-eco1``,
``check-views-eco1`` and ``netlist-throughput-eco1``). This was not a build
from an empty folder: release 1.0 came from run rebuild-8 and the ECO from
run eco11-1, and make found every stamp equal.

Sign-off lines::

    PASS  bench        16 of 16 items passed
    PASS  mutants      15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  lvs          6 of 7 items passed
          fail gds/wires: 29 wires, vias or pins of the database are missing from the GDS
    FAIL  rtl          5 of 6 items passed
          fail registers: 84 of 19924 registers' next states differ from the RTL
    FAIL  drc          2 of 8 items passed
    PASS  crossings, power, grid, structure, size

The run was stopped after 52 minutes, at the end of the session's time,
while routing, goals, record, faults and levels were still running, so it
gave no verdict and did not renew ``runs/signoff.csv``. Every other check
had printed: 23 passed (lock, design, size, bench, structure, mutants,
coverage, equiv, frozen, gatesim, crossings, power, grid, parasitics, slack
in 39 items, corners, macros, ir, placement, exceptions, constrained, clocks
and sdc), and lvs, rtl, drc and electrical failed. The goal on nets
rerouted reads the frozen check's figure, 80,102 against 1,000, so it
would fail.

Electrical finds 47 pins over the 320 ps slew limit at SS, 26 at TT and 15
at FF, the worst at the scan-enable pins of the new
``u_logit_ingress.tid_error_reg`` (756.2 ps) and
``u_config_regs.tid_error_flag_reg``. The ECO joined the new SE pins to
scan-enable nets of the 1.0 tree, and its repair may not touch the 1.0
buffers that drive them.

The frozen check counts 413 cells added, 199 removed, 0 resized and 0
moved, and finds the pins, their order, the outline and the placement
unchanged, with every listed exception matching a change. It also counts
80,102 nets rerouted, against the goal of 1,000.

Three failures come from the layout of the ECO:

- The GDS misses 29 shapes on M2. Streaming the ECO's DEF printed 30
  warnings of KLayout joining paths with end segments a few nanometres
  long (for example ``( 70680 * ) ( 70677 * 0 )``), and the 1.0 GDS printed
  none. The missing metal may account for part of the DRC markers, which
  was not checked.
- DRC finds V1.M2.EN.2 33,011 times, M3.S.6 3,314 times, M2.S.6 641 times,
  M4.S.2 4 times and V1.S.3 13 times, mostly around the register block,
  where the ECO placed its cells and rerouted. The router reported 0
  violations, so the markers come from the GDS or from rules that the
  router does not hold. Which of the two was not found.
- The router moved the wires of many nets besides the 809 that the script
  unrouted.

The rtl check leaves the 84 registers ``stage2_reference_signed`` of exp2
lanes 0 to 6 unmatched, although the ECO's netlist holds them under the
RTL's names (as the 1.0 netlist does, whose rtl check passed) and equiv
against the patched synthesis passes. Its cause was not found in this
session.

Project steps:

================================ ================================================
Step                             Result
================================ ================================================
SLVT                             pass, 2.70% of 119,030 cells
Floorplan and scan               pass, utilization 61.8% without fill, 16 chains
                                 over 19,404 flip-flops, links 3.5 um on average
Scan shift, all 16 chains        SCAN SHIFT PASS at 1,281, 1,282 and 188
Four-state, patched netlist      FOUR-STATE PASS
Host merge, patched RTL          pass
Views                            5 passed, 0 failed, 671 figures within 5.0 ps at
                                 SS and at FF
Netlist throughput               7.8582 logits per cycle on the synthesized and
                                 the final netlist from each of four starts
================================ ================================================

The floorplan check first failed at 95.6% utilization, because it read the
ECO's database with the 1.0 fill in it. It now reads a copy of the final
layout with the fill taken out, as the 1.0 step reads the layout before its
fill.
