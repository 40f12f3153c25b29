Protocol models
===============

Two Murphi models check the protocols that order the unit's work before and
alongside the RTL. ``model/group_handover.m`` covers the messages between
the top and the slices that hand a group half from the source to the
gathers and back. ``model/slice_pick.m`` covers one slice's pick pipeline
cycle by cycle. Both are checked exhaustively with Rumur, and ``make -C
model model`` runs them together with the variants that must fail.

Group hand-over model
---------------------

The model holds the top and the first two slices of one row. The top has
the two halves with their states (empty, loading, loaded, draining) and
beat counts, the load and read half pointers, the source port register, a
credit counter for each slice and the release collection. Each slice has
its write register, its copy of both halves, a loaded flag for each half,
its index queue and its result buffer. The source passes through the write
register of slice 0 into that of slice 1, as along a row.

Every step is one message or one register move, and any interleaving is
allowed, so the model covers every delay on the deal, credit, release and
source paths, not only those of the pipeline. The rules follow the
architecture (Flow control). ``src_ready`` is high while the load half is
empty or loading, and an index beat is accepted only while the read half is
loaded and every slice has a credit. The beat is dealt to both slices at
once. A slice picks the head set only when its copy of that half is loaded
and its result buffer has room, and it clears the flag and sends a release
when it picks a gather's last set. The top files each slice's releases with
a one-bit pointer of that slice, and a half becomes empty when both slices
have released it.

The data of a beat is reduced to the number of its group (modulo 4), and a
slice reads that number from its copy. Each dealt set carries, for the
checks only, the number of its gather and its place in the result order.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - An index set is dealt with the half of its own gather's group
     - index beat
   * - A beat is never written into a half that is loaded in that slice, or
       that a queued set of another gather still reads
     - slice write
   * - A set reads its own group's data, never a row left by a released
       group
     - slice pick
   * - Results merge in index order, and the slices agree on the last beat
     - result merge
   * - A release arrives only for a draining half and only once per slice
     - release to top
   * - Credits never exceed the queue depth, queues never overflow
     - index beat, credit to top
   * - Every set dealt is answered and every draining half becomes empty
       again (reachable from every state)
     - liveness ``gathers drain``

Sizes are two slices, groups of one or two beats, gathers of any length
whose beats read row 0 or 1 (one of them out of range for a one-beat
group), a queue of two sets and a result buffer of two beats in each slice.

The writer had to decide three things. The read of the banks is taken in
the pick step, because the macro latches the read one edge after the pick
while a new beat reaches the banks no earlier than four edges after the
release that frees the half. A slice marks a half loaded in the step that
writes its last beat. The RTL marks it one edge earlier, which the pick
model covers. Both slices receive the same index, since a slice's result
depends only on its own lanes.

The model leaves out the index decode, SEW and byte lanes (an index names a
beat), the replay of conflicting lanes, the skid buffers and the exact
latencies of every path. A slice's credit returns on its pick, not when
the set reaches the decoded-request register. The pick model covers these.

Pick model
----------

The model is one slice with the top's dealt register and credit counter in
front of it and a result consumer behind it, and one rule is one clock
edge. It holds the slice deal input register, the index queue, the
decoded-request register with fall-through from the deal input register
when the queue is empty, the pending mask, the pick, the bank address
registers, the macro read stage, the assembly of a replayed set, the
result buffer with its output register, and the registered ``res_ready``,
``deal_credit`` and ``ctl_release``. It follows the boundary contract and
the RTL of ``vperm_pick``, ``vperm_index_queue`` and
``vperm_result_buffer``.

In each cycle, for each bank, the lowest pending lane wins and every
pending lane that needs the same word is served with it. A lane counts as
served only when its bank's address register holds its row, so the word
check is the served mask. Out-of-range lanes are served with zero on the
set's first pick cycle. The next set is taken on the edge on which the
pending mask empties. A pick needs the set's half loaded and a place in
the result buffer. A set reserves its place on its final pick cycle and
frees it when its beat leaves, as in the RTL, and the room flag counts the
beats in flight between the pick and the buffer. ``ctl_release`` is raised
on the final pick of a gather's last set, and the loaded flag is cleared on
that edge.

The top deals a set on any edge at which it holds a credit and the read
half is loaded, with ``deal_credit`` returned through one register. A half
loads in the top's view on any edge after the slice has released it, and
the slice's flag follows ``LOAD_SKEW`` edges later (3, the last slice of a
row). ``res_ready`` is free in every cycle. A set's lane requests are
chosen when the set enters the decoded-request register, since nothing
before that edge looks at them. Banks and rows are scalarsets, and each
set's place in the order counts from the oldest unanswered set, so that
neither adds states.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Every lane is served exactly once, and the final pick leaves none
     - assembly
   * - Results leave in order, and the buffer never overflows
     - result buffer
   * - The queue never overflows, and credits never exceed the queue depth
     - index queue, top
   * - A set never waits for its half to load in the slice
     - pick
   * - A release arrives only for a draining half, and a half is never
       loaded twice
     - top
   * - Every set is answered and every half released (reachable from every
       state)
     - liveness ``sets drain``
   * - At full rate, no deal waits for a credit and no set for room
     - ``FULL_RATE`` only

Sizes are three lanes, two banks, two rows in each half, a queue of two
sets and a result buffer of two places, which is the smallest slice in
which lanes share a word, conflict two and three ways, and stall on both
the queue and the buffer.

The model leaves out the byte select, the crossbar and the zeroing (only
which lanes are served is kept), SEW, the range test, the replay counter
and ``ctl_mode``, the write path (a load is one event), and the deal path's
delay before the top's dealt register.

Results
-------

Each run uses four threads. Times are wall-clock on the shared build
machine and vary by about a third. A failing run stops at its first error,
so its state count and the length of its trace change from run to run.
The steps given are those of the shortest trace seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - States
     - Rules fired
     - Time
     - Outcome
   * - ``group_handover``
     - as written
     - 972,400
     - 4,256,080
     - 10 s
     - holds
   * - ``slice_pick``
     - as written
     - 519,580
     - 7,773,120
     - 55 to 75 s
     - holds
   * - ``slice_pick_rate``
     - ``FULL_RATE``, queue 4, buffer 4
     - 20
     - 56
     - under 1 s
     - holds
   * - ``group_handover_no_draining``
     - ``HAS_DRAINING`` false
     - 22
     - 24
     - under 1 s
     - fails, 3 steps
   * - ``group_handover_oldest_half``
     - ``SLICE_RELEASE_POINTER`` false
     - 2,286
     - 5,741
     - 1 s
     - fails, 13 steps
   * - ``slice_pick_no_room_gate``
     - ``ROOM_GATE`` false
     - 106,110
     - 848,032
     - 1 s
     - fails, 21 steps
   * - ``slice_pick_late_load``
     - ``LOAD_SKEW`` 4
     - 296
     - 808
     - under 1 s
     - fails, 8 steps
   * - ``slice_pick_rate_short_buffer``
     - ``FULL_RATE``, queue 4, buffer 3
     - 20
     - 55
     - under 1 s
     - fails, 20 steps

The full-rate runs also fix two sizes. Counting a credit from the dealt
register to the top's counter, a slice needs four credits to take a set
every cycle (a queue of three fails). The RTL counts from the
accept edge and registers ``deal_credit`` once more at the top, so it needs
six, well under ``IQ_DEPTH`` of 24. The result buffer needs four places
(the output register and three entries), because a reservation lasts from
the final pick to the edge at which the beat leaves. ``vperm_result_buffer``
has four.

Counterexamples and their tests
-------------------------------

Each counterexample below is the shortest trace seen, written as a
testbench case at the top's ports. Data that makes a wrong read visible is
chosen for each case: group A holds bytes ``0xA0`` to ``0xA7`` repeated,
group B ``0xB0`` to ``0xB7``, and so on.

**Next gather dealt to the old group (design review, R1).** Without the
draining state the read half moves only when every slice has released it,
so the next gather's first beat is dealt to the old half. The trace: group
A of one beat with ``src_last``, the gather of A as one index beat with
``idx_last``, and one more index beat, all before group B exists. The test
has two parts, each with ``idx_sew`` = 3 and every index 8 unless stated.

#. Load group A (one beat, ``src_last``). Offer A's gather as one beat with
   every index 0 and ``idx_last``, and on the next cycle offer gather B's
   beat (``idx_last``). Hold group B back for 10 cycles, then load it (two
   beats, ``src_last`` on the second). B's beat must be accepted no
   earlier than the edge after B's last source beat, and its result must
   be B's bytes 64 to 71 in every element. The fault returns zero (A's
   beat count makes index 8 out of range).
#. Load group A (one beat) and group B (two beats) back to back. Offer A's
   gather (one beat, index 0, ``idx_last``) and B's gather (one beat,
   index 8, ``idx_last``) on consecutive cycles with ``idx_valid`` held
   high. B's result must be B's bytes 64 to 71. The fault returns zero.

**Release filed against the wrong half.** A top that files every release
against the oldest draining half, rather than keeping a pointer for each
slice, takes a fast slice's release of the second gather for a second
release of the first. The trace: groups A and B of one beat each, A's
gather and B's gather of one beat each, and slice 0 picks and releases
both while slice 1 has not picked A's set. The test makes one slice slow
with bank conflicts.

#. Load group A (16 beats, so that rows differ) and group B (one beat).
#. Offer A's gather as one beat with ``idx_sew`` = 1 and ``idx_last``:
   indices 0, 128, 256, 384 in slice 0's four elements (four words of bank
   0 in different rows, four cycles) and index 0 in all other elements. An
   8-bit index cannot reach row 1 of a bank beyond byte 255, so the case
   uses 16-bit elements.
   On the next cycle offer B's gather, one beat of indices 0 with
   ``idx_last``.
#. Offer group C (one beat) and group D (one beat) at once, then a gather
   of one beat on each.

Slices 1 to 7 release both halves before slice 0 releases A. C must load
only after slice 0's release of A, D only after B is released by all, and
all four results must be right. The fault leaves half 1 waiting for
releases that were filed against half 0, and D never loads.

**Result buffer without the room gate.** A slice that picks without room
in its result buffer overflows it when the top holds ``res_ready`` low.
The trace: a gather of one set on half 0, then on half 1 two sets whose
lanes 1 and 2 need different rows of one bank (two pick cycles each) and a
third set with every lane out of range, while ``res_ready`` stays low. At
the ports, ``res_ready`` of a slice falls when its skid buffer fills while
another slice replays (design review, R9). The test loads a 16-beat group
and offers a gather of 20 beats back to back, each with slice 0's bytes
indexed as in the case above and every other byte indexed 0, 1, ... 7.
Slices 1 to 7 run ahead and fill their skid and result buffers. All 20
results must be right and in order, and the replay counter of slice 0 must
read 60 (three replay cycles for each of the 20 beats) with
``MODE.count_enable`` set.

**Half loaded late in the last slice of a row (design review, R2).** With
the slice's loaded flag four edges after the top's view, the first set of
a gather that starts right after its group waits in the decoded-request
register. The trace: a group load, a deal on the next edge, and the set
waiting one cycle for its half. Three edges of skew, the last slice of a
row, hold. The test loads a 64-beat group and offers the gather's first
beat on the cycle after the last source beat, with ``idx_sew`` = 3 and
every index 511 (the group's last beat, in every slice). The result must
be presented after edge E+8, where E accepts the index beat, in slices 3
and 7 as in the others.

**Result buffer of three places at full rate.** With three places, a
conflict-free slice loses every fourth cycle to room, since a reservation
is held from the final pick (edge 4) until the beat leaves (edge 7). The
trace is four deals on consecutive edges with ``res_ready`` high. The test
is the workload run: a 64-beat group and a conflict-free gather of at
least 71 beats, which must give ``result_bits_per_cycle`` of 512.

Points for the specification and the RTL
----------------------------------------

The model with the draining state, per-slice release pointers, registered
room and a four-place result buffer matches ``vperm_group_control``,
``vperm_pick`` and ``vperm_result_buffer`` as written. Three points remain
for the specification.

* The latency of 8 cycles at a group boundary holds only while the slice's
  loaded flag trails the top's view by at most three edges. A repeater
  stage on the source path, or a longer row, breaks it.
* The boundary contract lets the slice use ``res_ready`` only to advance
  its output register. ``vperm_result_buffer`` also uses it for its read
  pointer and its reservation count. Both are flop inputs, and the model
  shows that counting the leaving beat in the room flag is safe, so the
  contract should say that ``res_ready`` reaches no slice output without a
  register.
* The specification should state the result buffer depth (four) and the
  credit loop (six edges at the top) as the figures that full rate needs.
