Run place-7: placed timing within the trial netlist's aim
=========================================================

Commit 506b740 adds the reworked groups of run place-6 (commits 9137dab and
f7dc8ff) and the candidate port's own reset register. A fresh clone ran
``make place`` on 6 threads. Synthesis gave 102,680 standard cells (19,411
flip-flops, 198 clock gates) at K = 48, on the same 295.92 x 228.96 um L
as run place-6. The placement stage then ran its two rounds of setup
repair::

    place: setup repair round 1, 3.8 min, WNS -99.3 ps, TNS -14420 ps
    place: setup repair round 2, 9.9 min, WNS -20.1 ps, TNS -42 ps
    place: WNS -12.4 ps, TNS -25.9 ps, 115317 cells, utilization 0.588 over the L

    Rail    Drop (mV)   Drop (%) Limit (mV)
    VDD         11.28      1.611      14.00
    VSS         10.69      1.527      14.00

The worst slack is 1.4% of the period, within the 5% that the trial
netlist aims at, and SLVT is 1.8% of the cells. The static drop is under
2% on both rails, now that the top-K list's clock gates no longer stand
out. Each figure is at placement, with ideal clocks and placement
parasitics. The clock tree, which cost 70 ps in run cts-2, has not been
built on this netlist.

=========================  =========  =========
Figure                     place-6    place-7
=========================  =========  =========
WNS (ps)                   -114.1     -12.4
TNS (ns)                   -8.49      -0.026
Synthesized cells          101,408    102,680
Placed cells               113,646    115,317
Utilization over the L     0.583      0.588
SLVT share                 2.8%       1.8%
Worst drop                 4.26%      1.61%
=========================  =========  =========

Only four endpoints fail, the worst two in the context lookup's host read
path (``host_bitmap`` to ``host_mem_rdata``, -12.4 ps). The top-K insertion
loop's worst path, from the staged key to an entry's key register, meets
the cycle with 9.6 ps to spare::

    Startpoint: u_topk_list.stage_key[38]_reg
    Endpoint: u_topk_list.g_entry[43].key[8]_reg
         2   22.3  287.5  164.4  164.4 ^ u_topk_list.stage_key[38]_reg/QN (SDFHx1_ASAP7_75t_L)
         8    6.5   63.9   41.2  541.3 v _108307_/Y (NOR2x1_ASAP7_75t_L)
        10   13.2  168.2   94.4  635.7 ^ _108308_/Y (INVx1_ASAP7_75t_L)
         1    1.5   22.6   48.7  804.5 v _108477_/Y (AO32x1_ASAP7_75t_L)
                                 830.1   data arrival time
                                 839.7   data required time
                                   9.6   slack (MET)

The staged key register drives its wire with a slew of 287 ps, which the
next tree and repair must keep in hand.

The picture ``runs/placed.png`` is this run's ``save_image``, reduced to
640 pixels wide with ImageMagick's ``convert``.
