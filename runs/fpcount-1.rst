Run fpcount-1: scan flip-flops of every drive strength in the floorplan check
==============================================================================

The chain check of ``scripts/check_floorplan.tcl`` counted the scan
flip-flops by the name of the scan cell (``SDFHx1_ASAP7_75t_L``) alone, so a
scan flip-flop that a repair had resized was neither counted nor required to
be on a chain. The check now counts every flip-flop whose cell has a scan
input, of any drive strength.

Two runs of the changed check (commit of this record), on the last ECO
round's database of run release-6 and on a copy of it with one extra
``SDFHx2_ASAP7_75t_L`` instance, ``probe_offchain_reg``, placed on no chain
(made by a scratch script, not committed)::

    check_floorplan: PASS chains: 16 chains over 19393 flip-flops, lengths 1280 1280 1281 1280 1280 1281 1280 1280 1281 1280 1280 1281 1280 1280 1281 188, links 3.5 um on average
    check_floorplan: every check passed

    check_floorplan: FAIL chains: 1 faults: probe_offchain_reg is on no chain
    check_floorplan: 1 checks failed

The chains hold 19,393 flip-flops, the sum of their lengths, so no scan
flip-flop of the release-6 layout is off a chain. The old count was not
rerun here; the 104 resized scan flip-flops that it left out are the
figure that a helper gave in the previous session.
