Run ci-1: the CI run from a clean checkout
==========================================

``.ci/run`` on a fresh clone of commit 7ef6baa, with an empty HOME and an
empty build folder, at K = 48::

    ci: bench passed in 48 s
    ci: synth passed in 608 s
    ci: synth-check passed in 61 s
    ci: floorplan passed in 23 s
    ci: scan passed in 15 s
    ci: pdn passed in 192 s
    ci: global_place passed in 402 s
    ci: early passed in 201 s
    ci: scan_stitch passed in 39 s
    ci: check-floorplan passed in 32 s
    ci: check-vt passed in 5 s
    13 passed, 0 failed

The whole run took about 27 minutes. The bench step has since grown to
coverage and mutants, which add about 12 minutes (run mutants-1).

At K = 48 synthesis gives 132,541 cells (132,532 standard cells, 17,822
flip-flops, 28,240 um2 with the macros), only 3,567 fewer than at K = 64.
The floorplan is a 306.72 x 239.76 um die with the notch from (153.36,
120.96) in the core, 53,561 um2 of core area and 53.2% utilization. Global
placement, before any repair, reads::

    worst slack max -1418.5
    tns max -672264.9

The run was repeated on commit 91e13d2, with coverage and mutants in the
bench step and the staged list head, again from a clean checkout: 13
passed, 0 failed, in about 35 minutes (2,104 s in the steps). Synthesis
there gives 130,651 cells (130,642 standard cells, 17,892 flip-flops).
