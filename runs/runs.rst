Runs
====

One row per run that decided something. WNS and TNS are setup figures at
the slow corner in mode func. A dash means that the run did not reach the
stage that gives the figure.

============== ========== ================ ======== ======== ====== ========= ===== ============= ==============================
Run            Commit     Stage reached    WNS (ps) TNS (ns) Hold   Overflow  DRC   Area (um2)    Outcome
============== ========== ================ ======== ======== ====== ========= ===== ============= ==============================
bench-1        b4ba973    RTL bench        -        -        -      -         -     -             12 of 12 runs pass, 7.85 logits per cycle
throughput-1   ce32007    RTL bench        -        -        -      -         -     -             K = 96 at 7.7993, below 7.8
synth-1        b4ba973    synthesis        +4.5     0        -      -         -     28,742        136,108 cells at K = 64
place-1        b4ba973    global placement -        -        -      -         -     28,742        81 cells in the notch
place-2        b4ba973    global placement -        -        -      -         -     28,742        stopped after 43 min in timing-driven buffering
place-3        7ef6baa    global placement -2,046   -1,424   -      -         -     28,742        notch empty, early check and floorplan check pass
ci-1           7ef6baa    global placement -1,419   -672     -      -         -     28,240        CI from a clean checkout, 13 passed, 0 failed
mutants-1      ce32007    RTL mutants      -        -        -      -         -     -             29 of 30 and 17 of 20 caught
place-4        25333a7    placement        -261.8   -164.0   -      -         -     30,998        repair in 12 min, stage 22 min, drop 3.1%
cts-1          c9e0be2    clock tree       -267.2   -194.7   -0.7   -         -     32,470        13,545 hold buffers, FF hold -0.7 ps
============== ========== ================ ======== ======== ====== ========= ===== ============= ==============================

Synthesis figures are from OpenSTA with ideal clocks and no wire load, and
those of place-3 from placement parasitics before any repair. From run cts-1
on, the hold figure is the worst at the fast corner. The area counts the
standard cells at the stage reached (synthesized cells up to place-3) and
the macros. Runs synth-1 to
place-3 used the RTL at K = 64; commit b4ba973 sets K = 48.
