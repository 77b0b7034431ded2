Run cts-1: first clock tree
===========================

The clock tree stage ran on the placed database of run place-5 with
``make cts`` on 4 threads, with both corners (SS and FF) loaded.

Tree
----

Before the tree the stage repaired the design with the case analysis on
``scan_en`` lifted. That buffered the scan enable, which the placement
stage had left driving all scan flip-flops from the port::

    [INFO RSZ-0038] Inserted 709 buffers in 3 nets.

The nine macros' clock pins were taken off ``clk``, the tree was built from
BUFx12 and BUFx16f (LVT) with a BUFx24 root and its wires estimated on M5,
and each macro was then hung on the nearest leaf of the register tree::

    [INFO CTS-0018]     Created 1003 clock buffers.
    cts: u_chunk_store.g_macro\[0\].u_chunk_macro.u_macro clock on clknet_leaf_163_clk_regs, driver 5.1 um away
    cts: u_context_lookup.g_bitmap\[3\].u_bitmap_macro.u_macro clock on clknet_leaf_646_clk_regs, driver 46.7 um away

Two bitmap macros share one leaf whose driver stands 27 and 47 um away,
because the bitmap row has few flip-flops near it. The first attempt
stopped in the tree builder on its dummy loads, which have no LEF in the
SLVT library, so the tree is now built without them::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx20_ASAP7_75t_SL.

The tree's latency ranges widely. ``report_clock_skew`` at placement
parasitics gives 204 ps of setup skew between the snapshot's clock gate and
a flip-flop behind it, and 175 ps of hold skew (latencies of 339 and 514
ps) in the core clock. Port registers were not placed near the mean
arrival in this run.

Repair
------

The constraints were read again after the tree, so that the port budgets
count from the mean arrival. A first repair over 20% of the failing
endpoints would have taken about an hour at one endpoint every four
seconds, so the stage takes 2% in rounds within 10 minutes, as placement
does. The hold repair has a margin of 10 ps at both corners.

====================== =============== ===============
Figure                 After the tree  After the stage
====================== =============== ===============
SS setup WNS (ps)      -282.8          -267.2
SS setup TNS (ns)      -327.2          -194.7
SS hold WNS (ps)       -96.4           +4.1
FF setup WNS (ps)      +9.5            +12.0
FF hold WNS (ps)       -109.3          -0.7
FF hold TNS (ps)       -64,280.8       -1.2
====================== =============== ===============

The setup repair ran one round (8.1 minutes) and the hold repair 11.8
minutes, with 13,545 hold buffers::

    [INFO RSZ-0046] Found 4714 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13545 hold buffers.

The worst hold endpoint was a scan input (``u_survivor_queue.buffer_entry
[1][27]_reg/SI``). The functional case analysis holds the scan enable but
does not switch off the SI arc, so the chains' short paths are timed and
repaired in both modes.

After legalization the design has 152,784 standard cells (taps and fill
left out) and 1,154 clock buffers.

The first complete run then stopped in its drop analysis after 29 minutes,
before writing its database::

    Error: cts.tcl, 206 STA-0103

With both corners loaded the power report needs a scene. The stage now
writes its database first and names the slow corner for the drop analysis,
and a failure there is reported without losing the database. In the run
that followed (1,808 s, 3.2 GB peak), the drop analysis after the database
printed nothing and wrote no report, although the session ended with status
0. That is unexplained, and no drop figure after the tree comes from the
stage yet.

The same ``analyze_drop`` was then run by hand in a session of its own on
the stage's database, with the slow corner alone and the constraints read
on the built tree::

    analyze_drop: activity 0.043 gives 46.0 mW in cells and 44.0 mW in macros
    Rail    Drop (mV)   Drop (%) Limit (mV)
    VDD         15.14      2.162      14.00
    VSS          9.51      1.359      14.00

With the clock buffered, the snapshot clock gate no longer sets the figure.
The worst point of both rails is now the supply pin of the bitmap macro BM3
(``u_context_lookup.g_bitmap[3]``) at the east end of the south leg, and the
worst cell reads 8.8 mV. VDD still misses 2% by 1.1 mV there, so the straps
over the bitmap row need to be denser.
