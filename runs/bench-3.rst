Run bench-3: tests for the survivors of run bench-2
===================================================

Commit de0a8e5 adds two groups of nodes to ``test=cases``. Six nodes of
three chunks each raise the chunk reference by one to four exponents from
512 and above, in both signs, which is the only case where the compare of
the survivor in ``chunk_store`` changes the sum's shift. Six nodes of 4,102
beats each put 44 entries into the survivor queue, 264 in all, so every
queue entry holds a listed survivor with token ID bit 15 set, wherever the
queue pointer starts. Each new check is on the candidate beats.

Each mutant was applied by hand to a copy of the RTL first. The reference
mutant gives 0x3EAAAA72 where the model expects 0x3F800000, and the queue
entry mutant gives token 44 where 32812 is expected. Then::

    signoff run signoff/logit_proc.toml -j 3 --only lock,design,bench,coverage,mutants --out build/sb_mut2
    figures: mutants_percent=96.667 control_mutants_percent=100.0
    bench_logits_per_cycle=7.8582

Lines and branches stay at 99.83% and 99.80%, and the 12 runs take 30.4 s
together. One mutant survives. It makes the clock-gate enable of queue bank
10, row 6 read the row counter of bank 11. Entries are written in strict
order and both counters clear on the same reset, so whenever bank 10
writes, bank 11 has taken as many writes and the counters are equal. No
test at the ports can tell them apart. This rests on that argument and the
passing runs, since the prover did not decide it within its time limit. The
lock check read N/A, because the run was made outside the main checkout.
