Run context-1: crossings of the context lookup and the logit port
=================================================================

The context lookup, the scale lanes and the ready flip-flop of the logit
port were reworked after the placed figures of main at K = 48 (global
placement on the L floorplan, ``repair_design``, no setup repair, slow
corner). The figures below are from ``make synth`` and
``flow/scripts/synth_timing.tcl`` (mode func, no wire load), unit
synthesis with the same options, and the bench.

Cause
-----

After placement the lookup's worst path ran from the beat stage register
in the west strip, through 16 repeaters, to the bitmap bit select beside
the macros and back to ``lane_penalized``::

    Startpoint: u_context_lookup.stage_beat[0][508]_reg
    Endpoint: u_context_lookup.lane_penalized[0]_reg
                              -627.6   slack (VIOLATED)

The version on this branch before the run read the macros straight from
the ingress registers, with 384 ps of address and enable logic ahead of a
wire of about 250 um. The port's TVALID met eight gates before
``ready_reg`` (-66.9 ps placed).

Fix
---

The beat's index, first flag and valid are taken into request registers
beside the bitmap macros, which decode the macro address and enable
there. The beat's eight bitmap bits are selected from the macro output
into ``context_flags``, and only those cross back west, where they meet
one gate. The ancestor row loads from the macro with no logic, and the
8 x 15 compares have a cycle of their own into ``ancestor_hits``. The
ancestor count is selected in the request stage and sent west as 15
enables. The lookup takes 4 cycles instead of 3, which is what the
survivor queue already counts (``LOOKUP_LATENCY = 4``).

The ingress registers the inverse of ready and prepares the idle and the
accepted choice on two kept nets, so TVALID meets one gate.

``scale_lane`` takes three times the logit's significand from the lookup's
lane stage, adds the upper product halves with 0, 1 and 2 in its first
stage and selects them by the low carry, so its second stage rounds by
selecting. Its equivalence with the previous lane is proven with yosys
``sat`` over three cycles.

Results
-------

=========================================== ============ ============
Figure                                      Before       After
=========================================== ============ ============
Lookup latency, ``beat_*`` to ``lane_*``    3            4
Logic from ingress registers to bitmap pins 384 ps       none
Gates from ``context_flags`` to lane        -            1 (18.2 ps)
Gates from TVALID to the ready flip-flop    8 (placed)   1 (26.9 ps)
``scale_lane`` alone, slack                 266.9 ps     308.5 ps
``scale_lane`` in the whole design, slack   61.2 ps      49.9 ps
Second stage of ``scale_lane``, whole       61.2 ps      255.0 ps
``context_lookup`` alone, slack             386.1 ps     266.1 ps
Whole design, cells                         116,065      115,626
Whole design, setup slack (func)            61.2 ps      40.9 ps
Workload at K = 48, logits per cycle        7.8502       7.8482
Workload at K = 96, logits per cycle        7.7997       7.7993
=========================================== ============ ============

The whole design's worst path is now in ``candidate_emit``. The worst
path of ``scale_lane`` moved to its first stage (lane penalty, factor
select, partial products, upper sum, low carry select). Across the three
whole-design runs of this rework its first stage gave 74.6, 31.6 and
49.9 ps for small changes, because ABC maps the whole design at once and
recovers area on every path shorter than the design's critical one. The
unit alone does not show this.

The unit slack of ``context_lookup`` is lower because the count select
(64 to 1 and a compare, 148.7 ps in the whole design) is now a register
to register path, where before it started at the unit's inputs.

Not met or not checked: the first stage of ``scale_lane`` stays below
250 ps in the whole design. The 15 ancestor enables meet about 230 ps of
logic (an AND and the OR tree of each lane) after their wire, more than
the 150 ps aimed at. No placement was run, so the crossings are checked
only by the logic between their registers. The miss at K = 96 is the
same as before and does not come from the lookup's latency.
