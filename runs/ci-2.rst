Run ci-2: CI from a clean checkout of the reworked RTL
======================================================

``.ci/run`` ran with an empty HOME in a fresh clone of commit f7dc8ff, in
27 minutes on 8 threads::

    ci: bench passed in 437 s
    ci: synth passed in 299 s
    ci: synth-check passed in 30 s
    ci: floorplan passed in 14 s
    ci: scan passed in 9 s
    ci: pdn passed in 137 s
    ci: global_place passed in 459 s
    ci: early passed in 185 s
    ci: scan_stitch passed in 42 s
    ci: check-floorplan passed in 29 s
    ci: check-vt passed in 5 s
    13 passed, 0 failed

The bench step passed design, bench, coverage and mutants, and the early
run passed placement, exceptions, constrained and sdc. The lock check read
N/A there, since the clone was made outside the main checkout.

Commit 506b740 changed the candidate port's reset copy after this run.
``.ci/run`` was not repeated as a whole on it. The bench, coverage and
mutants passed on it in the main checkout (29 of 30 and 20 of 20 caught),
and in a fresh clone of commit 3c74ee1 the flow through placement (run
place-7), the constraint check, the early run and the floorplan and SLVT
checks all passed.

Run four-state-1 used this run's netlist::

    scripts/four_state_sim.sh build/logit_proc/1_synth.v
    xcheck: 59 candidates, 3840 clk and 1706 hclk checks, 0 unknown values
    FOUR-STATE PASS

On the netlist of commit fbcc5ea the same script had failed, with
``m_cand_tlast`` unknown in 889 checks from power-up to the first
candidate, and commit 1ae1763 fixed the RTL.
