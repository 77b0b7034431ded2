Run strip-1: partial placement blockage over the west strip
===========================================================

Global routing of run release-4 left 20,301 overflow in 11,717 gcells, and
17,807 of it is vertical. In 10 um bins it lies in one band across the
west strip, from x = 0 to 70 um and y = 60 to 130 um, 200 to 700 a bin.
That band holds the survivor queue (centroid 33.6 um, 102.4 um at global
placement), which fills the strip between the west edge and the chunk
block at about 0.45 of its area. The strip is closed on the east by the
chunk macros (x = 58.9 um, y = 2.2 to 170 um) and on the north by the
ancestor macro (y = 179.3 um).

This trial put a partial blockage of 35% over x = 0 to 59 um and y = 20 to
165 um during global placement, and removed it before legalization (the
detailed placer takes a partial blockage as a full one and fails with
DPL-0036). The rest of the flow was that of release-4 (commit 2592db1),
with three threads, from release-4's power grid. Global routing ran as in
the route stage, with pin access, on the tree's database.

The placer moved the whole survivor queue east of the chunk block
(centroid 105.4 um, 138.8 um) and left the strip at 0.18. The overflow
went with it:

============================== ========== ==========
Figure                         release-4  strip-1
============================== ========== ==========
Setup after placement (ps)     -2.3       -3.1
Setup after the tree (ps)      -20.0      -27.7
SS hold after the tree (ps)    +9.9       -20.7
Cells after the tree           119,394    120,562
Global-route overflow          20,301     31,328
Overflow gcells                11,717     16,928
Vertical overflow              17,807     20,147
Horizontal overflow            2,494      11,181
============================== ========== ==========

The new hot spot is x = 80 to 180 um and y = 100 to 180 um, around the
queue's new place and the top-K block, with horizontal overflow over the
chunk column. The congestion belongs to the survivor queue itself (128
entries of 33 bits, eight writes and four group reads a cycle), not to the
strip, so the blockage was rejected. The next trial spread the queue's
own cells (run pad-2).
