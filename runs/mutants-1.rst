Run mutants-1: the mutant check
===============================

``signoff run signoff/logit_proc.toml --only mutants`` first stopped before
any mutant (run bench-1): with no mutant on, every bench run failed on the
RTL as Yosys reads it. Swapping one module at a time for its Yosys-read
form found the cause in ``context_lookup``, where the host word merge wrote
a variable part-select on the left side::

    host_merged[32*host_address[1:0] +: 32] = host_wdata;

Yosys writes that back out with a negative base, which Verilator places at
bit 0, so every host write to the bitmap and ancestor macros stored a wrong
row. The synthesized netlist itself is not affected. The merge is now a
loop over the eight words.

After the fix, on the same draw::

    all mutants       29 of 30 caught (96.7%, bar 85%), 1 proved equivalent
    control logic     17 of 20 caught (85%, bar 70%), 3 proved equivalent

The survivors, which still need better tests (lines as in the run):

=================================== ====================================
Place                               Mutant
=================================== ====================================
``survivor_queue.sv`` line 117      ``filled[3]`` stuck at 0
``candidate_emit.sv`` line 110      ``state == NORMALIZE`` inverted
``logit_ingress.sv`` line 101       ``enough_if_last`` stuck at 0
``context_lookup.sv`` line 133      ``host_state == HOST_READ`` stuck at 1
=================================== ====================================

The run took 716 s on five cores.

The run was repeated on commit ce32007, with the staged list head
(``--only lock,design,bench,coverage,mutants``): every check passed, the
mutant check in 691 s on six cores, with the same four survivors, and the
bench gave 7.8482 logits per cycle at K = 48.
