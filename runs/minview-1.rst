Run minview-1: shortest clock-to-output in the timing models
============================================================

The timing models of release-5 gave every output its longest
clock-to-output only, so hold across the outputs at the next level was
timed on the longest path. ``make check-timing-views`` failed on the five
groups of the shortest clock-to-output at both corners. OpenROAD's
``write_timing_model`` finds the shortest path, but its Liberty writer
leaves it out.

``flow/scripts/timing_view.tcl`` now adds, in the same session and after
the model is written, a second arc beside each rising-edge clock-to-output
arc. The session removes the derates as the tool does, and takes the
longest and the shortest arrival at every output for each edge. The added
arc's delay tables are the first arc's less the gap between the two, and
its transition tables are the first arc's, since both paths end in the
port's driver. The ports' slews on the two paths differ by 0.3 ps at most
at SS and 0.2 ps at FF. The arc carries ``sdf_cond : "shortest_path"``,
because OpenSTA keeps only the first of two timing groups that agree in
pins, type, condition and mode. The check's early derate, which made up for
the missing arc, is dropped.

The models were written again from a copy of release-5's final database,
SPEF and model constraints at commit 2f08e52, with ``make -o
<build>/final.odb -o <build>/views/logit_proc.spef <build>/views/logit_proc_ss.lib``
and the same for FF, and checked with ``make check-timing-views BUILD=<build>
THREADS=2``. The added step reports::

    timing_view: 117 shortest-path arcs added in 12 s, up to 146.8 ps below the longest
    timing_view: 117 shortest-path arcs added in 10 s, up to 75.5 ps below the longest

The shortest clock-to-output of each group, model less flat:

=============================== ========== ========== ========== ==========
Group (clock)                   SS before  SS after   FF before  FF after
=============================== ========== ========== ========== ==========
AHB-Lite (``hclk``)             +131.3 ps  0.0 ps     +62.5 ps   0.0 ps
Candidate stream (``clk``)      +34.5 ps   0.0 ps     +19.2 ps   0.0 ps
Logit stream (``clk``)          +97.9 ps   0.0 ps     +51.5 ps   0.0 ps
Scan chains 0 to 14 (``clk``)   +29.4 ps   0.0 ps     +18.6 ps   0.0 ps
Scan chain 15 (``hclk``)        +14.7 ps   0.0 ps     +9.2 ps    0.0 ps
Groups over 5 ps                5          0          5          0
=============================== ========== ========== ========== ==========

Every other group stayed within 0.05 ps at both corners. The check's last
lines read::

    check_timing_view: PASS, 671 figures within 5.0 ps of the flat analysis

at each corner, where before they read ``FAIL, 5 groups differ by more than
5.0 ps``. The view step took 105 s at SS and 92 s at FF with 2 threads.

============================================== =============================================
Bad input                                      Outcome
============================================== =============================================
The release-5 SS model                         ``check_timing_view.tcl`` FAIL, 5 groups,
                                               131.3 ps on ``hreadyout``
The new SS model without its ``sdf_cond``      the same 5 groups FAIL by the same amounts,
                                               so OpenSTA merges the arcs
``clk`` rising at 100 ps                       ``timing_view.tcl`` FAIL, clock does not rise
                                               at 0, exit code 1
============================================== =============================================

Two things were found and not fixed. The check gives the model its loads
in farads where OpenSTA takes femtofarads, so the model is timed at no
external load (1e-29 F on ``hreadyout``). In the flat analysis, loads of
0 to 10 fF on ``hreadyout`` gave the same arrival on the extracted net, so
both sides are compared at no external load. With a correct 10 fF the model
adds 22.3 ps to both arcs of ``hreadyout`` at SS. Also, no tool other than
OpenSTA has read the models, and ``make check-views`` was not run whole.
