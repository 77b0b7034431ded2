Run split-1: new clock leaves for late port registers, fed from above the branch
=================================================================================

Commit 992a910. The first ECO round (``10_eco``) on run release-6's routed
database, in a clean clone at that commit whose stages up to the route
were taken from release-6's build (their input stamps matched, so make
redid only the ECO), ``make signoff THREADS=12``. The run was stopped after
the first round's extraction.

What the round did: for each leaf buffer whose port registers lay more than
30 ps after the mean clock arrival (27 leaves), a new leaf buffer of the
leaf's cell was placed at the port registers' centre and fed from the net
above the leaf's branch buffer, one level up, where that brought them
within 25 ps of the mean; the other registers kept their leaf. 13 leaves
were split (8 of them onto ``clknet_5_8_0_clk_regs``), 14 were not, because
one level up would have brought them more than 25 ps early.

Figures from the round's log and report (flow's extraction, SS with
derates):

======================= ============== ==============
Figure                  Before (route) After round 1
======================= ============== ==============
Setup WNS at SS         -16.7 ps       -32.0 ps
Setup TNS at SS         -123.0 ps      -761.7 ps
Hold WNS at FF          -6.9 ps        -27.4 ps
Hold TNS at FF          -51.8 ps       -1,104.4 ps
Nets routed again       -              670, 0 router violations
======================= ============== ==============

Clock paths traced on the route and round-1 databases with their SPEF
(a scratch tracing script, not committed):

- ``u_logit_ingress.beat_mask[0]_reg``, split: 467.8 ps to 394.3 ps. Its
  new leaf ``clkbuf_port_8`` (BUFx16f, 5 registers) at x = 2.3 um took
  34.6 ps from input to output pins' arrival, and its input arrived 55.6 ps
  after the input of ``clkbuf_5_10_0_clk_regs``, whose net now ran 90 um
  west to it.
- ``u_survivor_queue.g_read[3].group_pointer[1]_reg``, not a port
  register: 438.5 ps to 474.8 ps. Its branch buffer ``clkbuf_6_16__f``
  gained 21 ps, since eight new leaves hung long wires on the net that
  feeds it (fanout 3 to 10). That is the new worst setup path (launch
  474.8 ps, capture 341.0 ps).

Decision: a new leaf must not hang a long wire on a net above other
branches. Run split-2 feeds each new leaf from a copy of the branch buffer
placed at that buffer.
