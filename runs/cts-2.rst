Run cts-2: clock tree of the reworked RTL
=========================================

``make cts`` on 8 threads (18 minutes, 2.7 GB) took the placed database of
run place-6 through the clock tree, the constraints read again, two rounds
of setup repair and hold repair at both corners::

    cts: before repair: ss setup WNS -183.7 ps, TNS -51486.2 ps
    cts: before repair: ss hold WNS -112.4 ps, TNS -45785.7 ps
    cts: before repair: ff hold WNS -93.2 ps, TNS -90054.2 ps
    cts: setup repair round 2, 7.2 min, WNS -99.3 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15862 hold buffers.
    cts: after repair: ss setup WNS -103.4 ps, TNS -8423.6 ps
    cts: after repair: ss hold WNS -79.6 ps, TNS -4455.2 ps
    cts: after repair: ff setup WNS 120.1 ps, TNS 0.0 ps
    cts: after repair: ff hold WNS -70.3 ps, TNS -12891.8 ps
    cts: 125246 cells, 1968 clock buffers

The tree costs 70 ps of setup against placement, and hold repair stopped at
its buffer limit. Both come from the spread of clock arrival that the
skew report shows::

    445.7 source latency u_context_lookup.host_state[4]_reg/CLK ^
   -186.6 target latency u_context_lookup.u_row_gate.u_cell/CLK ^
    286.1 setup skew

    310.8 source latency u_context_lookup.host_row[32]_reg/CLK ^
   -484.4 target latency u_context_lookup.g_bitmap[3].u_bitmap_macro.u_macro/clk ^
   -181.6 hold skew

The reworked RTL has 198 clock gates, and the tree builder reaches a gate's
clock pin about 260 ps before the flip-flops that drive its enable. The
macros are hung on the nearest leaf of the register tree, and the leaf next
to bitmap macro 3 has 484 ps of latency, so every input of that macro needs
about 180 ps of hold delay. The next tree must pick each macro's leaf by
latency as well as distance and keep the clock gates' clock pins level with
the registers that drive their enables.

The run went on to routing as it stands, to see every class of violation
once.
