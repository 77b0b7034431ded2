Run place-4: placed paths by unit at K = 48
===========================================

The netlist of commit fbcc5ea (K = 48, 130,642 standard cells) went
through the floorplan, the scan swap, the power grid, global placement and
scan stitching with ``make scan_stitch`` on 8 threads (about 25 minutes).
The stitched database then had its ports buffered and ``repair_design`` run
in an exploratory OpenROAD session, without setup repair, and every failing
endpoint was grouped by the units at its two ends. Timing is at the slow
corner with placement parasitics, the 5% derates and ideal clocks::

    [INFO RSZ-0038] Inserted 6351 buffers in 2382 nets.
    worst slack max -634.16
    tns max -299816.94

=========  =========  ==================================  =========================================
WNS (ps)   Endpoints  From, to                            Worst path
=========  =========  ==================================  =========================================
-634.2     369        survivor queue, survivor queue      read pointer to the prefetch buffer
-627.6     153        context lookup, context lookup      bitmap word bit to the penalty flag
-244.3     69         ``m_cand_tready``, output stage     port to the reservation count
-214.6     1,320      survivor filter, survivor queue     push count to the queue storage
-194.7     1          core reset, ``m_cand_tvalid``       reset register to the port gate
-150.9     181        chunk store, exp2 lanes             output select to the table index
-150.2     132        scale lane, scale lane              product to key
-136.1     185        top-K list, survivor queue          threshold to the head filter
-131.8     162        output stage, output stage          exp2 term to the product
-131.1     297        exp2 lane, exp2 lane                table index to the interpolation sum
-75.4      440        top-K list, top-K list              insertion loop, staged key to an entry
-66.9      1          ``s_logit_tvalid``, ingress         port to the ready register
-56.4      28         survivor filter, survivor filter    threshold sequence to the compare
-36.2      20         scale lane, chunk store             key to the beat maximum
-21.9      29         sum accumulator                     shift to the adder
=========  =========  ==================================  =========================================

The two worst groups are both wires. The context lookup's path spends about
600 ps in 16 buffers that carry one bit of the 512-bit bitmap word from the
bitmap macros in the southeast leg to the penalty flags near the ingress in
the west, and the survivor queue's read path crosses its 128 x 33 storage
twice, through the bank select and the window select. The insertion loop
itself misses by 75 ps before any setup repair, which the loop's own
restructuring has to recover, since repair alone cannot rely on it. The two
port paths each pass a buffer tree, the core reset's tree of about 18,000
loads and the candidate port's ready fan-out, so each gate needs a register
of its own next to the port.

These groups went to the RTL changes of the units concerned. Setup repair
was not run, so the figures show the work left to the RTL and not the
placed slack after repair.
