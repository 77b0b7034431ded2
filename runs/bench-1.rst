Run bench-1: the testbench on the RTL
=====================================

``signoff run signoff/logit_proc.toml --only lock,design,bench`` at K = 48,
on the RTL of commit b4ba973.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 61 s
    figures: bench_logits_per_cycle=7.85

The first run, at K = 64, failed ``test=host``: a read of ancestor word 7
returned bit 255 of the row, which holds no ancestor and must read 0. The
host read path in ``context_lookup`` now clears that bit, and the run
passed with 7.8319 logits per cycle at K = 64. K was then set to 48
(run synth-1), which gives 7.85.

The coverage check of the same configuration passed (3 of 3 items). The
mutant check could not run: with no mutant on, every bench run fails on the
RTL as Yosys reads it, so Yosys and Verilator read some construct
differently. Run mutants-1 records the cause and the fix, and its repeat on
commit ce32007 gives 7.8482 logits per cycle with every bench run
passing.
