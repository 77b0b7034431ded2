Run density-1: higher target density in global placement
=========================================================

The global placer of run release-4 reported a minimum feasible density of
0.48 (cell area over free area) against the target of 0.50::

    [INFO GPL-1004] Minimum Feasible Density        0.4800 (cell_area / free_area)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

At that target nearly every bin is equally full, so routability-driven
placement has no free area to inflate congested cells into. This trial
raised the target to 0.60, so that the placer could pack the less
congested logic and leave room around the survivor queue. The rest was the
flow of commit 2592db1 with eight threads, from release-4's power grid,
and global routing as in the route stage.

============================== ========== ==========
Figure                         release-4  density-1
============================== ========== ==========
Setup after placement (ps)     -2.3       -13.7
Cells after placement          116,978    115,719
Setup after the tree (ps)      -20.0      -25.0
SS hold after the tree (ps)    +9.9       +21.1
FF hold after the tree (ps)    -3.7       +1.4
Cells after the tree           119,394    118,182
Global-route overflow          20,301     24,248
Overflow gcells                11,717     13,397
Vertical overflow              17,807     19,202
============================== ========== ==========

The denser placement saved 1,200 cells and met hold after the tree, but the
placer packed the west strip tighter as well, and its vertical overflow in
the 20 um bin at x = 0 um, y = 80 um rose to 2,176 against 1,726. The
target of 0.50 was kept.
