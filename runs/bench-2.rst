Run bench-2: reworked units together
====================================

The reworked survivor queue and prefilter, output stage, exp2 lanes, sum
accumulator, top-K list, context lookup, scale lanes and logit port were
merged at commit 50de7c5, together with the TLAST fix of commit 1ae1763.
On that commit::

    signoff run signoff/logit_proc.toml --only lock,design,bench --out build/sb -j 3
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 58 s
    figures: bench_logits_per_cycle=7.8582

    scripts/throughput_k.sh
    throughput: K = 48 gives 7.8582 logits per cycle
    throughput: K = 96 gives 7.8093 logits per cycle
    THROUGHPUT PASS

    signoff run signoff/logit_proc.toml -j 3 --only lock,design,bench,coverage,mutants --out build/sb_mut
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 900 s
    figures: mutants_percent=90.0 control_mutants_percent=100.0

K = 96 now passes (7.7993 in run throughput-1), since each beat reserves
queue entries only for its unmasked lanes and the output stage's tail is
about 39 cycles shorter. Of the 30 mutants drawn over all modules 27 are
caught, and all 20 in control logic. The three survivors are one key bit of
one queue entry stuck at 0, a row select bit of one queue row's clock gate,
and one exponent bit in the chunk reference compare. They need tests that
fill deeper queue rows with live survivors and chunk maxima that differ in
that bit. The four survivors of run mutants-1 are gone or were redrawn,
because their code changed.

The lock check reads N/A in this run, since it ran outside the main
checkout. Coverage needed no exclusion. The four-state simulation had
found ``m_cand_tlast`` unknown from power-up to the first candidate and
holding the last beat's value through a core reset, which commit 1ae1763
fixes. The four-state run was not repeated on this netlist.
