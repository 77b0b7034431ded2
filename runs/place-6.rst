Run place-6: the reworked RTL placed
====================================

The RTL of commit 50de7c5 synthesized to 101,408 standard cells (19,177
flip-flops, 198 clock gates) at K = 48, against 130,642 at commit fbcc5ea.
At 53% utilization the floorplan gives an L in a 295.92 x 228.96 um die
with 49,250 um2 of core area. ``make place`` at commit 002e2c3 on 8 threads
(16 minutes) buffered the ports and the scan enable, repaired the design
and ran two rounds of setup repair::

    place: setup repair round 1, 2.6 min, WNS -125.2 ps, TNS -18599 ps
    place: setup repair round 2, 6.8 min, WNS -115.8 ps, TNS -8822 ps
    place: WNS -114.1 ps, TNS -8489.3 ps, 113646 cells, utilization 0.583 over the L

SLVT is 2.8% of the cells. The remaining failing endpoints by the units at
their ends, at the slow corner with placement parasitics:

=========  =========  ======================================
WNS (ps)   Endpoints  From, to
=========  =========  ======================================
-114.1     54         context lookup, ancestor compare stage
-87.5      1          core reset, ``m_cand_tvalid``
-73.6      53         context lookup lane data, scale lanes
-58.4      8          sum accumulator loop
-54.1      56         survivor queue buffer head, window
-52.3      30         scale lane key, chunk maximum
-51.1      4          survivor filter, push count
-51.1      25         chunk store shift, pending word
-47.5      30         output buffer, candidate output
-32.8      4          survivor filter threshold, queue window
-25.9      12         exp2 lane 0's input register, lane 3
-21.7      17         top-K insertion loop
-15.0      1          core reset, ``m_cand_tlast``
=========  =========  ======================================

The insertion loop misses by 21.7 ps here, from the staged key to an
entry's key register. Against run place-4 the worst slack moved from -634
to -114 ps and the failing endpoints from 5,499 to under 400. The reset
gates of the candidate port got a register of their own in commit ec0ac9b,
and the other groups went back to their units.

The drop analysis at the end of the stage gives 29.8 mV (4.26%) on VDD and
25.2 mV on VSS, against 14 mV. Both worst points are at the top-K list's
clock gates, which drive their whole nets before the tree is built, and
the rest of the grid stays under 9.4 mV. Run cts-1 saw the same kind of
point go away once the tree was built.

The picture ``runs/placed.png`` is the stage's own ``save_image`` of this
run, reduced to 640 pixels wide with ImageMagick's ``convert``.
