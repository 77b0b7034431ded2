Logit processor microarchitecture
=================================

The top, ``rtl/logit_proc.sv``, only connects the units. Each unit has one
file under ``rtl/`` with the module of the same name. All core-domain
logic runs on ``clk`` and resets synchronously on ``core_reset`` (active
high, from ``reset_sync``). Nothing between the ingress and the survivor
queue stalls: a beat accepted on the logit port flows through every stage
at one stage per cycle, and the port stops accepting beats early enough
for the queue and the chunk ring to take every beat in flight.

Every flip-flop either resets synchronously or has no reset. No flip-flop
has an asynchronous reset, except inside ``reset_sync``.

Clocks and resets
-----------------

``reset_sync`` (``clk``, ``reset_n_in``, ``reset_out``) holds two flip-flops
cleared asynchronously by ``reset_n_in`` and released synchronously,
followed by two plain flip-flops, so that ``reset_out`` (active high) both
asserts and releases on a ``clk`` edge. Three instances exist:
``rst_n`` into ``clk`` (``core_reset``), ``hresetn`` into ``clk``
(``fabric_reset_core``) and ``rst_n`` into ``hclk`` (``core_reset_fabric``).
``hresetn`` itself resets the ``hclk`` flip-flops synchronously.

``bit_sync`` (``clk``, ``in``, ``out``): two flip-flops, no reset.

``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``) holds
``ICGx1_ASAP7_75t_L`` (pins ``CLK``, ``ENA``, ``SE``, ``GCLK``).
``test_enable`` is ``scan_en`` at the top.

``sram_256x128`` and ``sram_64x256`` hold ``fakeram_256x128`` and
``fakeram7_64x256`` (pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in``, ``rd_out``). A read returns the word on ``rd_out`` after the next
edge; ``rd_out`` is undefined after a cycle without ``ce_in``, so the wrapper
ports are ``clk``, ``enable``, ``write``, ``address``, ``wdata``, ``rdata``
and callers register ``rdata`` only in the cycle after a read.

Stage latencies
---------------

Each stage is a fixed pipeline, and the latencies are localparams of their
units. The survivor queue's flag does not depend on them, because it
counts the beats in flight (see ``survivor_queue``).

============================ ======= =====================================
Path                         Cycles  Notes
============================ ======= =====================================
tready flop to ``beat_*``    1       input register
``beat_*`` to ``lane_*``     4       bitmap request, read and bit select, ancestor compares
``lane_*`` to ``scaled_*``   2       ``scale_lane``
``scaled_*`` to push         1       ``survivor_filter``
push to storage              2       bank write register, then the row
``almost_full`` to tready    1       registered in ``logit_ingress``
============================ ======= =====================================

Units
-----

logit_ingress
~~~~~~~~~~~~~

Registers every port input, so a beat accepted at an edge appears on
``beat_*`` with ``beat_valid`` for one cycle after it. ``beat_index`` counts
beats from 0 within the node, ``beat_first`` marks beat 0 (the first beat
after a TLAST or after reset), ``beat_last`` copies TLAST.

``s_logit_tready`` is a flip-flop output ANDed with ``~core_reset``. Its
next value is 1 only when ``queue_almost_full`` is 0 and, if the next beat
will have an index whose low 8 bits are 0 (it opens a new quarter of the
chunk ring), a quarter credit is left. Credits start at 4 after reset, a
beat that opens a quarter takes one, and each ``quarter_free`` pulse (at most
one per cycle) returns one.

The flip-flop holds the inverse of ready (``busy``). Its next value is
prepared for an idle port and for an accepted beat (with TLAST selecting
between two credit tests) on two kept nets, and ``s_logit_tvalid`` meets
them in one AO21 gate. This works because an accepted beat never needs
less credit than an idle port, so the accepted choice implies the idle one.

context_lookup
~~~~~~~~~~~~~~

Holds the four bitmap macros (``sram_256x128``, BM0 to BM3) and the ancestor
macro (``sram_64x256``). Token ``t = 8 * index + lane`` is bit ``t[6:0]`` of
row ``t[14:7]`` of macro ``t[16:15]``. A lane is penalized when its bitmap
bit is 1 or its token equals one of the first ``count`` ancestors, where
``count`` is ``descriptor_counts[4*node +: 4]``, read again for every beat.

The unit is split between the ingress in the west strip and the bitmap
macros at the east end of the south-east leg, about 250 um apart. Every
signal that crosses between them leaves a flip-flop and arrives at a
flip-flop or a macro pin, with at most one gate on the way, so the wire can
take most of the cycle. The same holds for the ancestor macro in the
north-west corner. The beat's own fields stay in the west and move through
``stage_beat`` beside the compares.

============ ============================================= ===================
Cycle        Bitmap side (south-east channels)             West side
============ ============================================= ===================
0            beat on ``beat_*``                            ancestor read
1            request registers, bitmap read, count select  ancestor row loaded
2            eight bits selected into ``context_flags``    15 compares into ``match_kept``
3                                                          penalty = ``context_flags`` OR matches by lane, factor select into ``lane_factor``
============ ============================================= ===================

The request registers (``request_valid``, ``request_index``,
``request_first``) take the beat's position from the ingress registers and
are placed beside the bitmap macros. The bitmap is read for a beat whose
``index[3:0]`` is 0 or that is the node's first beat. In the cycle after a
read, the eight bits of the beat are selected straight from that macro's
output and the whole word is loaded into ``kept_word`` for the next beats
of the same row. The same request registers select the node's count from
the descriptor table and register it as one enable bit per ancestor
(``ancestor_enable``). Only the eight bits of ``context_flags`` and the 15
enables travel back west, and each meets one gate there.

The ancestor row of ``beat_node`` is read at a node's first beat, with the
address and enable taken straight from the ingress registers through one
gate. The row register ``ancestor_row`` loads from the macro output with no
logic between, in the cycle after the read, and is kept for the node's
beats. It is meant to be placed beside the compares in the west strip
rather than within 20 um of the macro, because the compares that it feeds
are too deep to share a cycle with the wire.

Each of the 15 ancestors is compared with the beat's index in cycle 2, and
the match (already ANDed with its enable) is registered in ``match_kept``
together with the ancestor's lane in ``match_lane``. The OR of the matches
by lane is made in cycle 3, and gives each lane's penalty. The compare reads
its own copy of the index, ``compare_index``, which loads only when a beat
is in stage 1. Without that enable, synthesis merges it with the bitmap
slot registers (both take the same index), and the compare then shares a
register with the 128-bit word select. Note that ``(* keep *)`` on the
register's net does not stop that merge.

The lane stage also registers two inputs of the scale lanes' first stage:
``lane_triple``, three times each logit's significand (subnormals as zero),
and ``lane_factor``, each lane's factor (16 bits per lane). The factor is
selected by the penalty and by the logit's sign from the node's factors. A
node's first beat selects from the committed set, which the node registers
load at the same edge.

The macros' output registers for the host (one bitmap word per bitmap
macro, and ``host_row``), ``kept_word``, ``ancestor_row``, the host request
and the node's factors each load through their own ``clock_gate``.

``node_factor_*`` and ``node_p`` are loaded from the committed set when a
node's first beat leaves the unit (``lane_first``), and are valid with every
beat of that node. Only ``node_p`` leaves the unit. ``commit_taken`` is
high in the cycle before the edge that loads them, so that a commit in that
same cycle stays pending for the next node.

Host port: ``host_mem_request`` is held with its payload until
``host_mem_ack`` pulses for one cycle, with ``host_mem_rdata`` in that cycle.
``host_mem_bitmap`` selects the bitmap (word ``j`` = ``host_mem_address``,
bits ``32j+31:32j`` of the map: macro ``j[11:10]``, row ``j[9:2]``, segment
``j[1:0]``) or the ancestors (``host_mem_address[8:0]`` = ``8n + w``: row
``n``, bits ``32w+31:32w``). A write is a read of the row and a write of the
merged row. The datapath's reads have priority; the host uses cycles in
which the datapath does not read that macro.

scale_lane
~~~~~~~~~~

Two-stage pipeline. Multiplies the logit by its factor with round to nearest
even, applies the special cases and the mask, and gives the scaled BF16 and
its key as the specification defines. Three times the logit's significand
comes with the beat from ``context_lookup`` (``lane_triple``, 10 bits per
lane), and so does the factor (``lane_factor``), so the first stage starts
with the operand decode and the partial products. It reduces the
partial products to two rows, adds the low halves, adds the high halves
with 0, 1 and 2, and keeps the sum and its successor for the low carry.
The second stage
rounds by selecting between them, then applies the special cases and maps
to the key. ``in_tag`` is delayed alongside
(``TAG_BITS`` wide); only lane 0 carries the beat's tag.

chunk_store
~~~~~~~~~~~

Holds the four chunk macros (CB0 to CB3) as a ring of 256-word quarters.
A beat whose ``in_index[7:0]`` is 0 opens the next quarter of the ring; the
ingress credits guarantee that it is free. Beat ``in_index[7:0]`` is written
at that word of the quarter. A chunk ends on ``in_index[8:0] = 511`` or on
``in_last``. The unit keeps the chunk's maximum key, the node's running
maximum and the count of unmasked keys (``key != 0``) of the node,
saturating at ``K + 1``. The largest key of each half beat is found with
its six compares side by side, which pick the winner one-hot, so a single
compare sits between the scale lanes' key registers and ``beat_max``.

The reader issues a chunk's first read five cycles after its last word is
written, because the maximum, the ceiling and the shift are pipelined, once
the previous chunk's read is done, and when fewer than two node results are
outstanding (node-ending chunks started minus ``result_pop`` pulses). The
limit is applied at every chunk start. It
reads one word per cycle. With each word it gives ``read_reference`` (the
reference of the chunk, as an integer-valued BF16), ``read_has_reference``,
``read_shift`` (``min(Rc - Rp, 48)`` when the reference rose since the
node's previous chunk, else 0), ``read_chunk_first``, ``read_chunk_last``,
``read_node_end`` (the chunk ends its node), ``read_node``, ``read_p`` and
``read_unmasked`` (the node's count, valid on a node-ending chunk). When
the reader has read the last word that it needs from a quarter it pulses
``quarter_free``.

A pending chunk holds its rise (``rise``, ``rise_size``) and window level
rather than the shift. The limit of 48 and the scaling by the level are
applied between ``read_chunk`` and the access register, where the chunk
waits a cycle in any case. The aligned stage then ends after the
subtraction.

exp2_lane
~~~~~~~~~

Fixed-latency pipeline (``LATENCY`` localparam, 6 cycles) from ``value``
and ``reference`` to the 31-bit ``term`` of the specification. A masked value
(``0xFF80``) or ``has_reference = 0`` gives 0. ``in_tag`` is delayed
alongside. ``candidate_emit`` holds one more instance.

===== ==============================================================
Stage Work
===== ==============================================================
0     input register of ``value``, ``reference`` and ``has_reference``
1     decode, table index, remainder, window shifts
2     table lookup from the index decoded as two one-hot halves,
      remainder digits decoded to one-hot selects, ``R`` and ``ceil(y)``
      in the window
3     ``n`` and its range, step times remainder as six radix-4 rows
      reduced with ``T * 1024`` to two rows
4     add of the two rows
5     shift by ``n``
===== ==============================================================

The input register keeps the chunk buffer's read multiplexer out of the
lane, so the read data meets a flip-flop with no logic between.

The table is 64 entries of ``T[j]``, ``T[j] - T[j+1]`` and three times the
step, selected by AND and OR from the index decoded as two one-hot halves.
The interpolation multiplies the 24-bit step by the 10-bit remainder plus the
carry of the negation, as six radix-4 rows. These two dominate the lane. In
unit synthesis the lane has about 4,600 cells, about 2,000 without the table
and about 2,600 without the interpolation rows. A radix-2 multiplier without
the triple table came out larger (about 5,500 cells) and slower.

sum_accumulator
~~~~~~~~~~~~~~~

Adds the eight terms of each word into the 48-bit sum. The terms are
reduced to two rows in the first stage and added in the second, so that the
sum loop in the third stage is a shift and one 48-bit add. On a chunk's first
word the sum is first shifted right by ``read_shift``. A node's first chunk
starts from 0. One cycle after the last word of a node-ending chunk has been
added, ``(sum, reference, has_reference, node, p, unmasked)`` is pushed from
the sum register into a two-entry result queue read by ``candidate_emit``
with ``result_pop``.

The shift count is registered as three one-hot radix-4 digits, already set to
0 on words that do not start a chunk, so that the sum loop holds only three
AND-OR levels of shift ahead of the add. A count of 48 or more clears the sum.
The first word of a node has its lowest digit all zero, which gives a base of
0, so the sum needs no clear after a push.

The 48-bit add is split at bit 24 as a carry select. The upper half is added
both with and without a carry in, beside the lower half, and the lower half's
carry out picks one of the two. The loop therefore holds half of the carry
chain and one 2-to-1 multiplexer after the shift.

survivor_filter
~~~~~~~~~~~~~~~

One stage. A lane survives when its key is above the effective threshold:
``threshold_key`` when ``threshold_seq`` equals the filter's own node
sequence, else 0. The filter's sequence counts the last beats that it has
passed. The threshold is sampled and then selected for the next beat in
two registers, so the key used is three cycles old. The stage registers
the keys, ``push_select`` (bits 7:0 the survivors, bit 8 the end marker on
a node's last beat), ``push_rank`` (4 bits per lane, the number of selected
lanes below it, so the end marker's rank is the survivor count),
``push_count`` (survivors plus the end marker), ``push_index`` and
``push_end_node``. The ranks are formed from sums of lane pairs and quads.
The count is a separate tree of full adders over the nine select bits, so
it does not wait for the ranks.

survivor_queue
~~~~~~~~~~~~~~

``DEPTH`` entries of ``{key, token}`` in 16 banks of ``DEPTH / 16`` rows.
Entry ``i`` lies in bank ``i mod 16``, row ``(i / 16) mod (DEPTH / 16)``.
An end marker has key 0 and the node index in its token field. Lane ``l``
of a push goes to bank ``(write pointer + rank) mod 16``, so the
compaction in lane order and the rotation onto the banks are one
multiplexer per bank. Each bank registers its data and a write flag, and
in the next cycle the row named by the bank's own row counter loads
through its clock gate (``clock_gate`` with ``scan_en`` as test enable).
No storage flip-flop has a load multiplexer.

The reader uses the write pointer delayed by one cycle, so it never reads
a row still being written. The four entries from the read pointer lie in
four different groups of banks (group ``g`` holds the banks ``b`` with
``b mod 4 = g``), and each group keeps its own pointer, so a read is one
32-to-1 selection per group. Up to four entries per cycle move into an
8-entry prefetch buffer, whose slot ``s`` is always loaded from group
``s mod 4``. A 4-entry window follows it. The head filter drops, up to
four per cycle, entries at the front of the window whose key is not above
the threshold of the head's node (``threshold_seq`` equal to the number of
end markers that have left the head). The threshold is sampled into a
register and every entry is compared a cycle before the window uses the
result, so the head filter also sees a threshold three cycles old. It
never drops an end marker.

The prefetch buffer is read into the window by one 8-to-1 selection per
window slot. The buffer head is kept twice, in binary for the buffer count
and as an 8-bit one-hot copy of its low three bits, which is rotated by the
entries moved in the same cycle as the binary head. The one-hot copy drives
the selections directly. The end flag and the threshold compare of every
buffer entry are formed ahead of the selection. The head is presented on ``head_*`` and leaves
on ``head_pop``.

``almost_full`` is combinational from registers and goes to the ingress
ready flop. The queue keeps a count of reserved entries: a beat on
``beat_valid`` claims one entry for each unmasked lane and one for a
possible end marker, the claim waits in a 16-entry claim queue until the
beat's push, and the entries that the push does not use are then
returned. Entries leave the count when they are read from the storage.
The flag is 1 when the count plus nine entries for the beat on
``beat_valid``, nine for the beat that the port can take in this cycle
(``s_logit_tready`` high) and nine for one more beat exceeds ``DEPTH``.
Only that last beat depends on the flag, because the ingress registers
it into ``s_logit_tready``. The claim queue holds every beat between
``beat_valid`` and the push, seven cycles in this pipeline.

topk_list
~~~~~~~~~

K entries of ``{key, token}`` in order, an entry being valid when its key
is not 0. ``head_pop`` takes the queue head into a stage register. Its key,
its end flag and the snapshot's busy flag are copied once per group of 16
entries, so that each copy drives the compares and clears of its own group.
The staged key is 0 unless the head is a survivor, whose key is never 0, so
an end marker or an empty stage wins no compare. In the next cycle, with a
staged item: an entry is inserted and popped, or an end marker is taken and
popped if the snapshot is free (the list is copied into the snapshot
entries beside it in one cycle and cleared, and the list's sequence
increments), else the head is held. ``threshold_key`` is registered: the
bottom key when all K entries are valid, else 0. ``threshold_seq`` is the
list's sequence.

Each entry compares the staged key with its own, strictly greater, and has
its own ``clock_gate``. The gate opens when the entry's compare is true or
the list is cleared. The entry then takes its upper neighbour when that
neighbour's compare is also true, else the staged item when its own compare
is true, else key 0. Because the list is sorted, every entry below the
insertion point shifts and every entry above it keeps its value without a
clock edge. The insertion loop is the path from the staged key or an entry,
through one compare, to the gate enable of that entry and the select of the
entry below it. Its length does not depend on K.

The snapshot sends its entries in order on ``snap_*``: ``snap_entry`` is 1
for a valid entry, ``snap_last`` marks the node's last item. A list with no
valid entry sends one item with ``snap_entry = 0`` and ``snap_last = 1``.
An item leaves when ``snap_valid`` and ``snap_ready`` are both 1. The first
two snapshot entries are registers that shift toward ``snap_*``. The other
K-2 entries form a bank beside their list entries, which loads only at node
end through one clock gate per group of 16 entries, and a one-hot pointer
reads them one by one into the second register. The bank stores every bit
inverted because the library's flip-flops have only an inverting output, so
a plain copy would need an inverter per bit.

===================== ==========================================================
Register              Contents
===================== ==========================================================
``stage_key``         staged survivor key or 0, one copy per group of 16 entries
``stage_marker``      staged item is an end marker, one copy per group
``group_busy``        copy of ``snap_busy`` per group
``g_entry[i].key``    key of entry ``i`` (0 when empty), on its own gated clock
``g_entry[i].token``  token of entry ``i``, on the same clock
``front_key/token``   first two snapshot entries, on the snapshot clock
``g_bank[i]``         snapshot entry ``i`` (2 to K-1), inverted, loaded at node end
``read_select``       one-hot pointer into the bank
===================== ==========================================================

candidate_emit
~~~~~~~~~~~~~~

Takes one result and one node's snapshot items at a time, and drives the
candidate port through an output register with a skid register behind it.
``m_cand_tvalid`` is the output valid flip-flop ANDed with ``~port_reset``, a
reset input of its own so that the top can drive it from a register placed
next to the port. ``logit_proc`` connects it to ``core_reset``.

For each node the unit first computes ``Q`` by restoring division, one
quotient bit per cycle over 33 cycles, and ``p * S`` by shift and add, one bit
of ``p`` per cycle over 17 of those cycles. Items are taken from the snapshot
while the last quotient bits are still being formed, because an item reaches
the multiply ``TERM_LATENCY + 1`` cycles (7) after its handshake. ``EMIT_STEP`` sets that start so
that ``Q`` and ``3Q`` are complete when the first item needs them.

Each item then passes these stages at one item per cycle:

========= =============================================================
Stage     Work
========= =============================================================
term      weight ``w`` from its own ``exp2_lane`` against the result's
          reference (6 cycles)
N         ``w`` shifted to a leading one at bit 30, running weight ``C``
M         stop and flags, then ``w * Q`` as 16 radix-4 rows (0, ``Q``,
          ``2Q``, ``3Q``) reduced to four carry-save rows
A         last two carry-save levels and the 63-bit add
round     one-bit normalize, rounding increment, its carries and the
          final exponent into the output buffer
========= =============================================================

Because ``w`` is normalized before the multiply and ``Q`` lies in
``(2^31, 2^32]``, the product has its leading one at bit 61 or 62 and the
exponent is ``157 - zeros - s``, one less for bit 61. Items after the stop
are dropped at stage M and give back their credit there.

The output buffer has one entry per credit (``TERM_LATENCY + 5``, which is the
cycles from a handshake until its beat can leave). It holds only the fields
that change by item (the unrounded significand, the increment, the carry of
the increment into bit 12, the exponent after rounding, token, cut short,
last). The carries come from AND trees at the buffer's input, so the
exponent is final there. As the beat leaves the buffer, each half of
the significand adds only its own carry in. The rank is counted there, and the node index and the empty flag are
read from the node registers, so a node is held until its last beat has left
the buffer.

A beat leaves the buffer only while the skid register is empty, into the
output register when that is empty or being read, else into the skid
register. ``m_cand_tready`` therefore selects only the next state of the two
valid flip-flops and the load of the output register. The buffer pointers,
the count, the rank and the credits depend on the registered skid state and
see the port one cycle late, which the skid register absorbs, so the credits
need no extra entry and the port still takes one beat per cycle.

The last beat of a node leaves about ``K + 40`` cycles after its result
arrives: the division until the first item is taken, one cycle per item, and
the pipeline from the last item to the output register.

ahb_slave
~~~~~~~~~

On ``hclk``, reset by ``hresetn``. Decodes the address phase (size, map).
An illegal access, or any access while ``core_reset_fabric`` is 1, gets the
two-cycle ERROR response. A legal one pulses ``request`` with ``write``,
``address`` (``haddr[15:2]``) and, for a write, ``wdata`` taken in the data
phase, and holds ``hreadyout`` low until ``done`` (with ``rdata``), or ends
with ERROR if ``core_reset_fabric`` rises first.

host_crossing
~~~~~~~~~~~~~

Four-phase request and acknowledge with the payload held stable, a
``bit_sync`` each way. The fabric end takes ``fabric_request`` and its
payload, raises the request, and on the synchronized acknowledge pulses
``fabric_done`` with ``fabric_rdata`` and drops the request. The core end
pulses ``core_request`` with the held payload when the synchronized request
rises, raises the acknowledge with ``core_rdata`` held on ``core_done``,
and drops it when the request falls. Each end is cleared by its reset.

config_regs
~~~~~~~~~~~

Serves ``request`` in the core domain and answers with a ``done`` pulse and
``rdata``: the registers of the interface guide, the descriptor table, and
the memories through the ``mem_*`` port of ``context_lookup``.
