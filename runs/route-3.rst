Run route-3: first detailed routing (trial, not from a clean checkout)
=====================================================================

A trial of the flow's stage scripts on 6 threads, from scratch scripts (not
in the repository), in a scratch folder: the clock tree of commit b0aaeb3's
``flow/scripts/cts.tcl`` on the density-0.50 placement of run route-2, then
the route stage with the global router limited to three extra iterations,
no ``pin_access`` before it, and the detailed router given
``-droute_end_iter 1``, which runs iterations 0 and 1.

Clock tree::

    cts: setup repair round 1, 2.2 min, WNS -47.0 ps, TNS -3496 ps
    [INFO RSZ-0032] Inserted 7169 hold buffers.
    cts: after repair: ss setup WNS -49.9 ps, TNS -3412.4 ps
    cts: after repair: ss hold WNS -1.0 ps, TNS -1.0 ps
    cts: after repair: ff hold WNS -4.6 ps, TNS -26.4 ps
    cts: 119346 cells, 1994 clock buffers

Global route (0.10 adjustment, three extra iterations, 5.6 min)::

    route: global route took 5.6 min, overflow 15274 in 8846 gcells
    route: global route: ss setup WNS -140.8 ps, TNS -30340.1 ps
    route: global route: ss hold WNS -35.8 ps, TNS -608.3 ps
    route: global route: ff hold WNS -52.7 ps, TNS -5822.8 ps

Detailed route, two iterations, including 15 minutes of pin access::

    [INFO DRT-0199]   Number of violations = 116495.
    [INFO DRT-0267] cpu time = 06:09:26, elapsed time = 01:03:46, ...
    [INFO DRT-0199]   Number of violations = 60276.
    [INFO DRT-0267] cpu time = 05:40:13, elapsed time = 00:58:51, ...
    route: detailed route took 139.4 min, 60276 violations

An earlier version of this record called this one iteration. The router's
log shows iteration 0 (64 minutes, 116,495 violations) and iteration 1
(59 minutes, 60,276).

The violations are shorts (10,000 or more), end-of-line keep-outs (10,000
or more), metal spacing (8,933), end-of-line spacing (6,046), cut spacing
(3,278) and cut shorts (805), mostly on M3 (17,821), M2 (9,602) and M4
(4,337). In 20 um squares they sit in the same places as the global
router's overflow: the west strip (x 0 to 60 um, y 60 to 140 um) and the
top-K block beside the notch's inner corner (x 100 to 140 um, y 100 to 180
um). Peak memory was 24 GB.

Faults in the stage scripts that the trial found, each fixed in its own
commit: ``detailed_route -top_routing_layer`` is deprecated and stops the
router (DRT-0510); ``save_image`` without a display stops the stage after
detailed routing (GUI-0077), and needs Qt's offscreen platform; the
finish stage needs SLVT fillers beside LVT (DPL-0050, found on the clock
tree database); ``save_image`` with a heat-map display option crashed.

Not done: the finish stage on this database was started and stopped at
the end of the session, so there is no extracted timing, GDS or sign-off
run of it.

Run release-1: the clean-checkout pass
--------------------------------------

A clone of the repository at commit d0cd302, advanced by ``git pull`` to
1f54349 and then 1763891 with each stage rebuilt when its inputs changed
(synthesis reused, the rest rebuilt from global placement), ``make route``
on 8 threads. Placement and the clock tree gave the same figures as the
trial above (placement -1.4 ps, clock tree -49.9 ps). Global routing with
ten extra iterations left 8,040 overflow in 49.4 minutes, and estimated
-330.7 ps of setup at SS, -121.1 ps of hold at SS and -169.5 ps at FF, far
worse than after three iterations. Detailed routing was stopped in its
iteration 0, at 30% with 37,115 violations, since ten iterations
could not end within the session.
