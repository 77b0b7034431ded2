Run checks-1: the project's own checks on bad inputs
====================================================

Each check that the project writes was run once on an input made wrong on
purpose, and failed as it should.

=================================== ============================================ ================================
Check                               Bad input                                    Outcome
=================================== ============================================ ================================
``scripts/check_floorplan.tcl``     the ancestor macro turned to R0              orientation FAIL, exit 1
``scripts/check_vt.tcl``            every cell SLVT, a database at 33.3% SLVT,   FAIL, exit 1 each time
                                    an empty netlist
``flow/scripts/synth_timing.tcl``   a misspelled port in the SDC                 stops on 1 constraint warning
``scripts/throughput_k.sh``         the bench built at K = 120                   7.7752, FAIL
``.ci/run``                         a failing step (dummy steps)                 "3 passed, 2 failed", exit 1
``check_notch_clear`` (flow)        global placement without legalization        89 objects in the notch, exit 1
                                                                                 (run place-2)
=================================== ============================================ ================================

The testbench's own checks were seen to fail on mutated copies of the RTL:
a ``>=`` in the list compare, the cut-short rule at ``>= K``, the
``s_logit_tready`` reset gate removed and the candidate register loading
while stalled. The sign-off mutant check (run mutants-1) does the same at
random.
