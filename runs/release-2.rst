Run release-2: clean-checkout pass, stopped in detailed routing
===============================================================

A fresh clone of commit 00a83cf with an empty build folder, ``make signoff
THREADS=12``. Before the sign-off step was reached the clone was moved on to
9328d42, which changes only the sign-off configuration. Synthesis, the
floorplan, placement and the clock tree gave the figures of run mcp-1 again::

    place: WNS -22.1 ps, TNS -572.4 ps, 116414 cells, utilization 0.592 over the L
    cts: after repair: ss setup WNS -26.7 ps, TNS -375.9 ps
    cts: after repair: ss hold WNS -1.0 ps, TNS -1.0 ps
    cts: after repair: ff hold WNS -4.6 ps, TNS -26.8 ps

Global routing with three extra iterations, pin access included::

    route: global route took 16.2 min, overflow 15268 in 8756 gcells
    route: global route: ss setup WNS -80.5 ps, TNS -19598.9 ps
    route: global route: ff hold WNS -56.5 ps, TNS -5297.2 ps

With the host merge's multicycle path the estimate at global route is
-80.5 ps instead of -140.8 ps (run route-3), at the same overflow.

The detailed router's first iteration took 33 minutes on 12 threads and
left 119,134 violations, mostly end-of-line keep-outs and shorts on M2 and
M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4  ...
    Metal Spacing      157   2652      0   8847      0   1146
    Short                0  10260   1344  12928    342   2511
    eolKeepOut           0  22779      0  12474      0   6034

At 80% of the second iteration, with 70,847 violations left and 28 GB in
use, the kernel's out-of-memory killer stopped the router
(``Command terminated by signal 9``), since other runs shared the
machine's 47 GB. The router needs about 28 GB on its own, so it must not
share the machine with a sign-off run or another flow.

Not done: the finish stage, the GDS, the views and the sign-off run. The
clean pass was started again from commit ff8bf90 (run release-3), whose
synthesis keeps the RTL's register names.
