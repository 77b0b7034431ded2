Run viewload-1: output loads in the timing models
=================================================

Run minview-1 found that ``make check-timing-views`` gave the models their
loads in farads, and that loads of 0 to 10 fF on ``hreadyout`` did not
move the flat arrival. Both sides were therefore compared at no load, and
the check said nothing about load.

The flat analysis does count the constraints' loads. Its session reads
``func.sdc`` whole, and the ``set_load`` lines come before the port
budgets' clock arrival, which is the first timing of the session. Two
fresh sessions on release-5's final database and SPEF at SS, without
derates, one with the constraints as they are and one with every load
at 0, give at ``hreadyout``::

    10.18   50.19   52.21  424.82 v output251/Y (BUFx2_ASAP7_75t_L)
            50.28    1.19  426.01 v hreadyout (out)

     0.18    8.78   30.67  403.28 v output251/Y (BUFx2_ASAP7_75t_L)
             8.78    0.01  403.29 v hreadyout (out)

The port's driver is a BUFx2, whose delay grows by about 2.2 ps per fF.
What run minview-1 saw is a limit of OpenSTA. A ``set_load`` given after
a SPEF net has been timed is not applied correctly, because the net's
reduced parasitics keep the load they were first timed with. Lowering the
load from 10 fF to 0 in the first session left 10.18 fF and 426.01 ps in
place. Raising it from 0 to 10 fF in the second gave 10.00 fF, dropping
the wire, and 425.18 ps.

``write_timing_model`` meets the same limit. It sets the port loads aside,
takes each output's arrival, and builds the output's table by adding the
driver's delay into the load on the axis. The model constraints kept the
loads, which the port budgets had already timed, so every clock-to-output
arc started from the arrival at the constraints' load, and the table added
that load again. The inputs' pin capacitance also carried the load, 5 fF
or 10 fF on each of the 221 connected inputs (``hresetn`` 10.89 fF, 0.89 fF
without it). The check's unit slip hid this, because the model at no load
equals the flat analysis at the constraints' load.

The check now converts each load from femtofarads with the view's units
and reads it back (commit 410be52). The model constraints leave out
``set_load`` with ``set_driving_cell``, and ``timing_view.tcl`` stops on a
port with a load (commit 95dc1b2). ``hreadyout`` at SS, from the wrapper
of the check with ``set_load`` on the port:

=============================== ============ ============ ============
Arc of ``hreadyout`` at SS      Old model    New model    Flat
=============================== ============ ============ ============
Longest, 10 fF                  448.27 ps    425.55 ps    426.01 ps
Shortest, 10 fF                 301.51 ps    278.79 ps    279.25 ps
Longest, no load                426.01 ps    403.29 ps    403.29 ps
Shortest, no load               279.25 ps    256.27 ps    256.27 ps
=============================== ============ ============ ============

The flat figures at no load come from the second probe session and are
not part of the check. Both models were written from a copy of release-5's
build with ``make -o <build>/final.odb -o <build>/views/logit_proc.spef
<build>/views/logit_proc_ss.lib <build>/views/logit_proc_ff.lib`` and
checked with ``make check-timing-views BUILD=<build> THREADS=2``. The
worst clock-to-output difference of each group, model less flat:

=============================== ======== ======== ======== ========
Group, longest / shortest       SS old   SS new   FF old   FF new
=============================== ======== ======== ======== ========
AHB-Lite (``hclk``)             +27.5 /  -0.8 /   +12.5 /  -0.7 /
                                +23.2    -0.7     +12.7    -0.8
Candidate stream (``clk``)      +14.2 /  -0.4 /   +6.4 /   -0.4 /
                                +13.9    -0.4     +6.6     -0.4
Logit stream (``clk``)          +15.6 /  -0.4 /   +7.2 /   -0.4 /
                                +13.8    -0.3     +7.2     -0.4
Scan chains 0 to 14 (``clk``)   +29.1 /  -0.7 /   +12.7 /  -0.6 /
                                +26.9    -0.6     +13.1    -0.7
Scan chain 15 (``hclk``)        +26.9 /  -0.6 /   +11.7 /  -0.5 /
                                +22.2    -0.5     +12.5    -0.6
Groups over 5 ps                10       0        10       0
=============================== ======== ======== ======== ========

The old models were written by the generator of commit 2f08e52 (run
minview-1) and are checked here with the corrected check. Before the
check was corrected they passed at both corners with every group within
0.05 ps. The setup and hold groups of the inputs stay within 0.05 ps. The new models are up to 0.8 ps fast, since their tables
hold the driver's delay into a lumped load and leave out the resistance of
the wire to the pin, 1.19 ps on ``hreadyout``. Each corner's check ends::

    check_timing_view: 117 outputs loaded as in the flat analysis
    check_timing_view: PASS, 671 figures within 5.0 ps of the flat analysis

============================================== =============================================
Bad input                                      Outcome
============================================== =============================================
The check with the loads divided by 1e15       ``check_timing_view.tcl`` FAIL, ``hreadyout``
                                               takes 1e-14 fF instead of 10.000 fF
Models of commit 2f08e52's generator           ``check_timing_view.tcl`` FAIL, 10 groups at
                                               SS (29.1 ps) and at FF (13.1 ps)
Model constraints with the ``set_load`` lines  ``timing_view.tcl`` FAIL, ``clk`` has a load
                                               of 5 fF, exit code 1, no model written
============================================== =============================================

Not done: the check does not compare the models' pin capacitances with the
layout, so the input fault above was found by reading the Liberty files.
The flat figures are right only while the constraints set their loads
before the first timing command, which nothing checks. ``make check-views``
was not run whole, and no tool other than OpenSTA has read the models.
