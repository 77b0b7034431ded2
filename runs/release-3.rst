Run release-3: clean-checkout pass of the resynthesized design
==============================================================

A fresh clone of commit ff8bf90 with an empty build folder, ``make ci
THREADS=12`` and then ``make signoff THREADS=12``. Synthesis now maps the
RTL's arrays to flip-flops before generic synthesis, so that the registers
keep their RTL names (run signoff-1).

``make ci`` passed all 12 steps::

    synth: 102868 cells, 96831 logic, 19405 flip-flops, 9 macros, 25883.2 um2
    synth_timing: func setup slack 71.5 ps, hold slack -9.1 ps
    floorplan: cells 13358.2 um2, macros 12791.9 um2
    12 passed, 0 failed

The floorplan is unchanged at 295.92 um by 228.96 um with 53.1%
utilization over the L. Placement and the clock tree, against run
release-2 (commit 00a83cf):

=========================== ============ ============
Figure                      release-2    release-3
=========================== ============ ============
Setup after placement (ps)  -22.1        -47.8
Cells after placement       116,414      116,977
Setup after the tree (ps)   -26.7        -20.2
TNS after the tree (ns)     -0.38        -0.29
SS hold after the tree (ps) -1.0         +9.9
FF hold after the tree (ps) -4.6         -3.7
Cells after the tree        119,329      119,409
=========================== ============ ============

The placement figure of -47.8 ps is most likely that of the stage's first
repair round. Run release-4, whose placement had the same inputs, gave
-47.9 ps after its first round and ended the stage at -2.3 ps.

The pass was stopped by hand when the route stage began, since its
detailed routing could not end within the session, and the clock-tree
database was used to try the repair on the global routes. That trial gave,
before the repair, 19,939 overflow in 11,601 gcells (15.3 min with pin
access), SS setup -127.9 ps, SS hold +4.4 ps and FF hold -32.9 ps. The
machine was shut down during the repair, and its result and the build
folder were lost. The repair is first measured in run release-4.
