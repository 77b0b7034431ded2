Run cts-3: clock tree of the placed reworked RTL
================================================

``make cts`` on 8 threads (16 minutes, 2.8 GB) in the clone of run place-7
at commit 3c74ee1, which also ran the shared setup repair procedure of
commit af60e7e for the first time::

    cts: before repair: ss setup WNS -138.4 ps, TNS -29758.5 ps
    cts: before repair: ss hold WNS -105.1 ps, TNS -34253.6 ps
    cts: before repair: ff hold WNS -109.0 ps, TNS -60792.7 ps
    cts: setup repair round 1, 2.1 min, WNS -70.7 ps, TNS -7076 ps
    cts: setup repair round 2, 7.4 min, WNS -98.6 ps, TNS -9511 ps
    cts: after repair: ss setup WNS -107.9 ps, TNS -11498.7 ps
    cts: after repair: ss hold WNS -15.4 ps, TNS -47.5 ps
    cts: after repair: ff setup WNS 98.8 ps, TNS 0.0 ps
    cts: after repair: ff hold WNS -51.2 ps, TNS -7360.8 ps
    cts: 124731 cells, 1918 clock buffers

The tree costs 126 ps of setup against placement (-12.4 ps in run
place-7). The second round of setup repair made the worst slack 28 ps
worse, and the rounds keep what the last one left, so the procedure must
keep the best result instead. Hold repair inserted 13,740 buffers, stopped
at its limit (RSZ-0064), and cost another 9 ps of setup. The skew report
still shows 252 ps of setup skew and -164 ps of hold skew in ``clk``.
Hold at FF still misses by 51.2 ps. The causes seen in run cts-2, the
clock gates' early clock pins and the macros' leaves, were not changed in
this run.
