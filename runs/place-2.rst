Run place-2: timing-driven global placement stopped
===================================================

The same netlist as run place-1, with the notch blockage, went into
timing-driven and routability-driven global placement on 8 threads. After
43 minutes the first timing-driven round was still buffering::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       116100 |     +0.5% |    8829 |   12151 |         12926

Its repair_design works through all 129,000 nets of the unbuffered
netlist one by one, and a second round would follow. The run was stopped.
A trial without timing-driven mode on the same database (4 threads) took 15
minutes but still left 89 cells in the notch, because the global placer
ignores the notch blockage::

    check_notch_clear: 89 objects in the notch

Fix for the next run: global placement without timing-driven mode, followed
by legalization into the rows of the L, which has no row in the notch. The
placement stage repairs the design and its timing after scan stitching.
