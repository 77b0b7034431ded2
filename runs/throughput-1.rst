Run throughput-1: workload at the ends of the range of K
========================================================

``scripts/throughput_k.sh`` builds the bench at K = 48 and K = 96 and runs
``test=workload`` (three 131,072-token nodes back to back).

::

    throughput: K = 48 gives 7.8482 logits per cycle
    throughput: K = 96 gives 7.7993 logits per cycle, below 7.8

K = 96 misses the requirement by 0.0007. The run was repeated on commit
ce32007, with the staged list head, with the same figures. An earlier build of the same
bench gave 7.8011 at K = 96, before the last changes to the chunk reader,
which now starts a chunk five cycles after its last write.

The survivor queue keeps 99 of its 128 entries free for the beats in
flight (nine entries for each of eleven beats), so only 29 entries absorb
the burst of insertions while the list fills. Trials with a deeper queue
were not possible in this run, because the queue's banking needs a power of
two and 256 entries would add about 4,200 flip-flops to a design that is
already over its cell estimate. The miss stays open in signoff/pending.
