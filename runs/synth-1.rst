Run synth-1: first full-size synthesis
======================================

The whole RTL at K = 64 was synthesized with ``flow/scripts/synth.tcl``
(LVT only, flat, slow corner) to count cells before K was set.

::

    Kind                            Cells
    standard cells                 136099
    logic (no buffers or ties)     127653
    flip-flops                      18449
    buffers                          8444
    macros                              9
    Area 28742.4 um2 (macros included)

The count is 2.7 times the requirements' estimate of about 50,000 cells.
Unit synthesis of the front end (the same script options, each unit alone)
shows where it goes:

=================== ======== ======= =============
Unit                Cells    Copies  Cells in all
=================== ======== ======= =============
``exp2_lane``       3,233    9       29,100
``context_lookup``  9,565    1       9,565
``chunk_store``     5,679    1       5,679
``scale_lane``      622      8       4,976
``sum_accumulator`` 3,126    1       3,126
=================== ======== ======= =============

The rest, about 80,000 cells, is the survivor queue (128 entries with nine
write ports), the top-K list with its snapshot and the output stage.
Flip-flops alone are 18,449 against the plan's 12,000.

Decision: K is set to 48, the end of its range nearest 50,000 cells. The
cell target stays open in signoff/pending. The next work is to shrink the
exp2 lanes (their 64-entry tables are repeated nine times) and the queue's
write multiplexers, and then to set K again.

Timing of the synthesized netlist at the slow corner, ideal clocks and no
wires, was checked by ``flow/scripts/synth_timing.tcl``: check_setup is
clean and no constraint warning is given in either mode.
