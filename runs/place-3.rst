Run place-3: global placement, early sign-off and the floorplan check
=====================================================================

The netlist of run place-1 (K = 64) on the floorplan of that run's fix,
routability-driven global placement and legalization on 8 threads (15
minutes), then scan stitching::

    max displacement           59.6 u
    legalized HPWL         838366.9 u
    delta HPWL                    3 %
    check_macros: 9 macros fixed inside the L
    check_supply_pins: 285870 supply pins connected
    check_notch_clear: the notch is empty
    worst slack max -2045.9
    tns max -1423583.8

The slack is that of the unbuffered netlist before any repair.

``signoff run --early`` on the placed database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 37 s
    PASS  exceptions   3 of 3 items passed, 277 s
    PASS  constrained  19 of 19 items passed, 277 s
    PASS  sdc          21 of 21 items passed, 279 s
    figures: timed_endpoints=76675 exceptions=16 excepted_endpoints=336 max_delays_ns=2.8889

``scripts/check_floorplan.tcl`` on the stitched database::

    check_floorplan: PASS outline: aspect 1.291, notch 0.50 of the width and 0.50 of the height
    check_floorplan: PASS utilization: 0.531 at the floorplan (target 0.53), 0.559 now (limit 0.70) over 54657.5 um2
    check_floorplan: PASS notch: empty, every routing layer kept out
    check_floorplan: PASS macros: 9 fixed inside the L, keep-outs clear, rows beside them absent or at least 14.0 um
    check_floorplan: PASS orientation: ancestor northwest facing east, chunk columns back to back, bitmap pairs facing their channels
    check_floorplan: PASS pins: 339 pins on their edges, M4 to M7
    check_floorplan: PASS layers: signals and clocks on M2-M7 and M4-M7, supply pins on M9
    check_floorplan: PASS chains: 16 chains over 18437 flip-flops, lengths 1216 1217 1216 1217 1217 1216 1217 1216 1217 1217 1216 1217 1216 1217 1217 188

``scripts/check_vt.tcl``: SLVT is 0.00% of 136,083 cells.

The placement stage then buffered 2,591 nets and started setup repair from
a worst slack of -734.6 ps (TNS -1,031 ns, 5,294 failing endpoints, the
worst at the survivor queue's entry registers). It had not finished when
the session's runs had to stop, so no placed slack is recorded.
