Run eco-1: port-register clock branches and a second ECO round
==============================================================

These trials ran the post-route ECO on copies of release-5's databases, at
commits dad0623 and d625eac, to close the three classes that release-5 left
open: hold at FF on five scan links, the spread of the port registers of
``clk`` and one ``hclk`` clock pin's slew.

A second round on extracted parasitics
--------------------------------------

Release-5's ECO repaired on the route stage's parasitics, and its new
buffers and split nets had none of their own while it worked. Run again on
its own output and extraction, the ECO saw the five scan links that
sign-off failed and repaired them:

============================ =============== ===============
Flow figure                  release-5 ECO   second round
============================ =============== ===============
Setup at SS (ps)             -0.3            +0.4
Hold at SS (ps)              +17.5           +16.3
Hold at FF (ps)              -13.4           +1.7
Nets routed again            386             19
Router violations            0               0
============================ =============== ===============

The flow now has two ECO stages, ``10_eco`` and ``11_eco``, with the same
script.

Port registers
--------------

Sign-off holds the registers that meet a port through buffers alone within
44.4 ps of the mean clock arrival over all registers of the clock.
Release-5 had the ingress registers on the west edge up to 64.1 ps late.
The tree's taps stand 60 to 90 um east of them, and the last branch stage
there took 89 ps (``clkbuf_6_20__f_clk_regs``, 334 to 423 ps in the flow's
analysis). The flow's figures read about 7% above sign-off's, since they
carry the derates.

The ECO's first round now moves each branch buffer above late port
registers up one or two levels, onto the net that feeds its parent, and
removes a parent that is left with no load. The height is the least that
brings the branch within 25 ps of the mean. Lifting only the branches over
+40 ps (four of them) made the branch under ``clkbuf_6_0__f_clk_regs``,
which joins the same net as a lifted one, later by about 9 ps:

======================= ============ ===================
Port registers of clk   route stage  ECO, lifted from +40
======================= ============ ===================
Latest (flow, ps)       +69.1        +44.8
Earliest (flow, ps)     -29.5        -30 to -40 (1 register)
======================= ============ ===================

The flow now lifts from +30 ps, which took seven branches and removed two
buffers. That trial was stopped in the router to leave the memory to run
release-6, so its figures come from that run.

Lifting moves the registers under a branch earlier, so paths into them
lose setup. After the first round (lift from +40) the flow read -26.8 ps of
setup at SS, from ``u_context_lookup.stage_beat[1][20]_reg`` to
``u_context_lookup.ancestor_enable[4]_reg``, and -16.8 ps of hold at FF,
since the moved clock nets had no parasitics during its repair. The first
round placed 291 hold buffers and routed 902 nets again with no violation
in 12.9 minutes (25.4 GB). The second round is there to repair on the
moved tree's extraction.

The hclk pin
------------

``u_ahb_slave.wdata[27]_reg`` was served by a leaf 94 um away. The ECO
buffers every register clock pin over 50 um from its driver whose slew
reads over 55 ps in the flow (67 ps here). It is the only such pin.

Not done here
-------------

No sign-off run was made on these trials, and no second round followed the
first-round trials. Both come from run release-6.
