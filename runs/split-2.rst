Run split-2: new clock leaves fed from copies of the branch buffers
===================================================================

Commit 479c448, the same build as run split-1 (route stages from
release-6's build), first ECO round only; the run was stopped in the
second round.

Each of the 27 late leaves (port registers +30.2 to +69.1 ps from the mean)
got a new leaf buffer at its port registers, fed from its own copy of the
branch buffer above it. The copy stood at the branch buffer and was fed
from the branch buffer's input net, so that net gained a pin, not a wire.
The script expected the port registers between -5.5 and +15.5 ps of the
mean, from a leaf delay of 35 ps and a copy delay of 35 ps.

Figures from the round's log and report (flow's extraction, SS with
derates), against the route stage's (-16.7 ps, -123.0 ps; FF hold -6.9 ps):

- setup at SS: WNS -19.7 ps, TNS -350.0 ps;
- hold at FF: WNS -19.1 ps, TNS -795.3 ps;
- 850 nets routed again, 0 router violations.

Port registers of ``clk`` on the round's database (a scratch script with
the ECO's definitions, SS with derates, mean 403.5 ps):

- the split registers lay +1.0 to +38.4 ps from the mean, from 10 ps
  earlier to 25 ps later than expected, the later the more copies shared
  their branch's input net
  (up to 8 on ``clknet_5_0_0_clk_regs`` and 7 on ``clknet_5_8_0_clk_regs``,
  2.3 fF each);
- registers left on their leaves under the same nets moved later:
  ``clkbuf_leaf_5_clk_regs`` from +30 ps or less (it was not split) to +64.3 ps and
  ``clkbuf_leaf_19_clk_regs`` to +42.6 ps;
- the new worst setup path starts at
  ``u_survivor_queue.g_read[3].group_pointer[1]_reg``, clocked at 462.5 ps
  against 438.5 ps at the route stage.

Decision: one copy a branch, shared by that branch's late leaves, so that
each net above them gains at most one pin; the copy's delay is taken as
50 ps, since it drives up to seven leaves.
