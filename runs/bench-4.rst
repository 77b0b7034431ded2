Run bench-4: the release 1.1 bench, coverage and mutants
========================================================

``make bench-eco1 THREADS=3`` applied ``eco/eco1/logit_proc.patch`` to a
copy of the released sources and ran ``signoff run
signoff/logit_proc_eco1.toml --only lock,design,bench,coverage,mutants`` at
commit 87a18eb. The bench has twelve runs, the most that sign-off takes, so
``test=flags`` took the place of the second ``test=cases`` run
(``+seed=5 +verilator+rand+reset+2``). The flags run now carries a random
initial state, and ``test=cases`` runs with its first seed only::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_logits_per_cycle=7.8582

Lines are covered at 99.76% (1,253 of 1,256) and branches at 99.61% (515 of
517). The uncovered points are the three of release 1.0 in
``candidate_emit``. Mutants were caught 29 of 30 and 20 of 20, and the
survivor is release 1.0's, in the clock-gate enable of survivor queue bank
10, row 6 (signoff/pending). That draw, over every module, put no mutant in
the new flag logic.

Mutants in the new logic (run mutants-2)
----------------------------------------

The configuration now leaves every module that the patch does not change
out of the draw (``[[mutants.keep]]``), since the ``logit_proc``
configuration mutates those in each CI run. ``signoff run
signoff/logit_proc_eco1.toml --only mutants`` at commit 76dfbb6 drew from
``config_regs``, ``logit_ingress`` and ``logit_proc`` and gave 27 of 30
(bar 85%) and 19 of 20 in control logic (bar 70%). Eight mutants fell in the
flag logic (``first_node``, ``past_length``, ``tid_error``,
``length_error``, the sticky flags and the clearing write), and all eight
were caught, by ``test=flags`` and by the STATUS check at the end of
``test=commit``. Three draws over every module with other seeds (2, 3 and
4) put three mutants in the flag logic, and each was caught.

Four mutants survive the new draw, all in logic that release 1.0 already
had. Each was simulated again with scratch probes, which are not kept:

============================== =================================================
Mutant                         Why no test at the ports catches it
============================== =================================================
8: ``mem_wdata[23]`` stuck at  The mutated input is the hold path of the register,
0 in its load                  which the memory port has already taken before the
                               hold acts. ``test=host`` read back 303 words with
                               bit 23 set, all correct, with the mutant on.
15: ``discard`` stuck at 0     Needs a host request to meet a memory access still
                               in flight. With ``hresetn`` at its specified
                               minimum the next request comes about 18 ``clk``
                               cycles after the caught access started, and an
                               access takes 6 to 10. In 200 trials none met. The
                               case appeared only with ``hresetn`` shorter than
                               4 ``clk`` cycles, outside the specification, and
                               the bench's first-access check then failed.
91: ``~mem_ack`` stuck at 1 in Changes ``discard`` only in the cycle after an
``discard``                    acknowledge, when no memory request is up, so no
                               output changes.
17: ``!core_reset`` stuck at 1 ``s_logit_tready`` rises at the 5th ``clk`` edge after
in ``ready_if_idle``           ``rst_n`` rises instead of the 6th. The interface
                               guide allows any edge from the 5th to the 8th.
============================== =================================================

These arguments rest on simulation and reasoning, not on a proof, and the
contention bound for mutant 15 comes from one stress pattern (nodes of one
beat). They stay listed as survivors, which the bars allow.
