Run pad-2: padding of the survivor queue's cells
================================================

Run strip-1 showed that the global-route overflow follows the survivor
queue. This trial gave the queue's 5,586 named cells (its flip-flops,
clock gates and their named logic) a padding of six sites on each side, in
global placement and in the legalization of the placement and tree stages.
The rest was the flow of release-4 (commit 2592db1) with three threads,
from release-4's power grid, and global routing as in the route stage.

============================== ========== ==========
Figure                         release-4  pad-2
============================== ========== ==========
Setup after placement (ps)     -2.3       -1.9
Setup after the tree (ps)      -20.0      -33.4
SS hold after the tree (ps)    +9.9       +6.1
Global-route overflow          20,301     20,060
Overflow gcells                11,717     11,623
============================== ========== ==========

The global placer ignored the padding. The queue's centroid (33.6 um,
102.4 um) and the cell area in every 20 um bin were those of release-4,
and only legalization spread the padded cells within their rows. The
overflow fell by 1%, which is within the difference between thread
counts, so the padding was not kept.

The unnamed cells of the queue's read multiplexers cannot be selected by
name in the flat netlist. A fix must therefore either reach the placer
(for example a region for the queue) or change the queue's structure.
