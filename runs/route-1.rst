Run route-1: first global routing, stopped
==========================================

``make route`` on 8 threads took the clock tree database of run cts-2
(125,246 cells) into pin access and global routing, on M2 to M7 with a
layer adjustment of 0.25::

    [INFO DRT-0267] cpu time = 01:34:55, elapsed time = 00:11:54, memory = 2378.56 (MB), peak = 2489.57 (MB)
    M2         Horizontal    1345305        966833          28.13%
    M7         Vertical      1329159        896872          32.52%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 10/50

The first pass left overflow, and the router's extra iterations took about
four minutes each. After ten of them in 40 minutes, with the run at low
priority for the last 30 so that the CI run could go ahead, it was stopped.
The router prints the overflow only at the end, so its size and place are
not known, and no congestion report was written.

Pin access alone took 12 minutes, and the next attempt must know the
congestion before it starts: the global placement's routability figures
and a global route of the placed database without extra iterations, read
against the layout picture, come first. The 15,862 hold buffers of run
cts-2 and the cells that fill the channels between the chunk macros are
the first suspects.
