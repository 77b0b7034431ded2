Run pad-1: one site of padding beside every cell (rejected)
===========================================================

Since most of the detailed router's violations are M2 and M3 shorts and
spacing where the cells are densest (runs route-3 and release-2), a trial
branch kept one free site on each side of every cell in global placement,
in the placement stage's legalization and in the clock tree's, with the
global placement density raised from 0.50 to 0.58 to make up the padded
area. It started from the power grid of run release-2 and ran on 2 threads,
with the global router probed after the clock tree without pin access.

============================ ============ ============
Figure                       release-2    pad-1
============================ ============ ============
Routing overflow estimate    1008.6       952.8
at global placement          (23.0%)      (20.9%)
Setup after placement (ps)   -22.1        -29.6
Setup after the tree (ps)    -26.7        -87.9
Global route overflow        15,268       21,491
Overflowing gcells           8,756        12,002
Setup at global route (ps)   -80.5        -216.7
FF hold at global route (ps) -56.5        -39.8
============================ ============ ============

The placer's own estimate improved slightly, but the padded cells spread
the logic further, the wires grew longer, and the global router overflowed
more. The padding is not taken into the flow.
