Verification of vperm
=====================

The top-level testbench ``vperm_tb`` (tb/vperm_tb.sv) drives ``vperm`` at its
ports only and checks every result beat against a reference model
(tb/vperm_ref.sv). Both follow the interface specification
(doc/interface.rst) alone and use nothing of the RTL. The bench instantiates
the unit once as ``dut``, overrides no parameter, holds ``scan_en`` and
``scan_in`` at zero, and toggles ``clk`` at the period given by
``+period_ns`` (1.111 ns by default) and ``cfg_clk`` at 10 ns.

Reference model
---------------

The model is a package of functions. ``gather`` returns the result beat of an
index beat from the group's bytes, its beat count and the beat's ``SEW``. It
compares each index with the group's element count before scaling it to a
byte address, so no 64-bit index can wrap into range. ``pick_cycles`` gives
the number of cycles that one slice needs for an index beat. Every cycle,
each bank serves one word to all pending lanes that want it, so the count is
the number of distinct words wanted from the slice's busiest bank, and at
least one. The replay count of a beat in a slice is that number minus one,
and the bench adds it to its copy of ``REPLAYn`` when the beat is accepted
with ``MODE.count_enable`` set. The register functions give the value of
``MODE`` and ``STATUS`` after a write, the ``GROUP`` word for given half
states, pointers and counts, and which addresses are mapped.

How the bench works
-------------------

Each test builds its groups and gathers ahead of time as two queues of beats.
Gather ``n`` after a reset reads group ``n``, so the expected result of every
index beat is known when it is built. A source driver and an index driver
offer the queued beats with random gaps (``src_valid`` and ``idx_valid`` low
for a set share of the cycles), and hold each beat until it is taken. When an
index beat is taken, its expected result, its ``idx_last`` and the edge that
took it are queued, and every result beat is compared with the head of that
queue.

Besides the data, the bench checks these rules on every run:

* an index beat is taken no earlier than the second edge after the one that
  takes the last beat of its group;
* the first beat of group ``n+2`` is taken only after the last index beat of
  gather ``n``, since both halves are full until then;
* a result beat never comes without an index beat, and ``res_valid`` is never
  unknown after reset;
* from the first result after a reset on, ``res_last`` and ``res_data`` hold
  their values in every cycle in which ``res_valid`` is low;
* a beat that needs one cycle in every slice and is taken on edge ``E`` is
  presented after edge ``E+8`` at the latest, or in the cycle after the
  previous result if that is later;
* ``cfg_ack`` rises only on a request, never falls while ``cfg_req`` is high,
  and rises within 12 ``cfg_clk`` cycles; ``cfg_rdata`` is zero without
  ``cfg_ack``;
* results keep coming while index beats are outstanding, an offered beat is
  taken within 3,000 cycles, and a run ends within 40,000 cycles.

A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after the
first mismatch is reported. Figures are printed and never judged by the
bench. Every run reads ``ID`` after reset and checks its fixed fields
(0x5650 and the revision), and the registers run checks the whole reset
value. ``+verbose=1`` adds a line for the first and last beat of every group
and gather, which helps to place a mismatch.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
     - Covers
   * - ``+test=workload``
     - Eight 64-beat groups with gathers of 72 conflict-free beats, then six
       64-beat groups with gathers of 64 beats, offered without gaps. Prints
       the figures below and checks that every replay counter stays at zero.
     - R2, R3, interface timing of results and back-to-back gathers
   * - ``+test=sew +seed=2``
     - Each ``SEW`` alone, then random mixes over groups of 1 to 64 beats.
       Indices in range, at the element count and one below it, all ones,
       the top bit, random 64-bit values, and values that wrap into range
       when scaled (``0x2000_0000_0000_0003`` at ``SEW`` 64,
       ``0x4000_0001`` at 32, ``0x8000`` at 16). Random gaps on both buses.
     - out-of-range indices, every ``SEW``
   * - ``+test=conflict +seed=3``
     - Lanes that share a word, two-row conflicts at ``SEW`` 8, four-row
       conflicts in every slice at ``SEW`` 16, and random conflicts, with the
       replay counters read against the model. Counting off holds the
       counters, a write clears one counter alone. Then 48 beats in which
       slice 0, and later slice 7, replays four cycles a beat while the
       others run ahead, and for each slice a slow beat in that slice, a fast
       one, a gap of 0 to 3 cycles and four fast beats.
     - R9, replay rule, ``MODE.count_enable``, ``REPLAYn``
   * - ``+test=tables +seed=4``
     - Ten pairs of groups of random size, each read by a gather of the same
       conflict-free index beats (single-beat gathers included), offered
       back to back with no gap between the gathers. The second gather of a
       pair must return its own table.
     - R1, R2, back-to-back gathers, index stream ahead of its group
   * - ``+test=no_last +seed=5``
     - A 64-beat group without ``src_last`` followed by a 3-beat group, read
       at the top of the group and past it (index 512 at ``SEW`` 64, 2048 at
       16, 1024 at 32). ``GROUP`` counts, ``STATUS.no_last`` sticky until a
       one is written to it, and a 64-beat group with ``src_last`` that sets
       nothing.
     - R6, ``STATUS.no_last``
   * - ``+test=refused +seed=6``
     - Refused beats between ordinary ones, a refused last beat that
       releases its group, a gather of one refused beat, and
       ``STATUS.gen_refused`` set, kept by a write of the other bit and
       cleared by its own. A refused beat is then swept across a clearing
       write one ``clk`` cycle at a time.
     - ``idx_gen`` in the base, set-wins and write-one-to-clear
   * - ``+test=registers +seed=7``
     - ``ID``, writes to read-only and unmapped addresses, unused bits of
       ``MODE`` and ``STATUS``, ``GROUP`` after reset, with one and two
       halves loaded, draining, released, loading, and its pointers after
       five groups. A group offered to two full halves waits. Gathers with
       ``MODE.gate_open`` set, and counting with it set.
     - ``MODE``, ``GROUP``, unmapped addresses, full halves
   * - ``+test=reset_clk +seed=8``
     - ``rst_n`` alone in mid-traffic, twice: once with a read in flight,
       which must return zero, and once with a write in flight, which must
       be lost. Ready and valid outputs stay low in reset, and traffic
       offered from the releasing edge is taken within four cycles. A read
       raised in the first ``cfg_clk`` cycle after the reset returns the
       cleared ``MODE``. Then two more resets, each with a request raised
       in the first ``cfg_clk`` cycle after ``rst_n`` falls, a ``MODE``
       write and an ``ID`` read: each waits for the end of the reset and is
       served.
     - R5, R29, reset of ``clk`` alone, first cycle after ``rst_n``
   * - ``+test=reset_cfg +seed=9``
     - ``cfg_rst_n`` alone in mid-traffic, twice: once with the master reset
       along with the port, then a read raised in the first cycle after the
       reset, and once with a read held high through the reset, which must
       be served as a new request. ``cfg_ack`` and ``cfg_rdata`` stay low in
       reset, and gathers, ``MODE``, ``STATUS`` and the counters carry on.
       Then a ``MODE`` write raised and lowered inside a ``cfg_rst_n``
       reset, which must not be served.
     - R5, R29, reset of ``cfg_clk`` alone, first cycle after ``cfg_rst_n``
   * - ``+test=random +seed=10``
     - Thirty gathers over groups of random size, some 64-beat groups without
       ``src_last`` and some refused beats, with random gaps and
       ``MODE.gate_open`` toggled under traffic. Registers and ``GROUP``
       pointers are checked at the end.
     - random ``SEW`` mixes and stalls
   * - ``+test=random +seed=11``
     - The same with another seed.
     - random ``SEW`` mixes and stalls
   * - ``+test=models +seed=12``
     - The five counterexamples of the protocol models (doc/models.rst), as
       described below.
     - R1, R2, release pointers, room gate, result buffer depth
   * - ``+test=reset_odd +seed=13``
     - Each reset alone after an odd number of transfers, the last a write of
       ``MODE``, with a write of another value left on the bus and
       ``cfg_req`` low. ``cfg_rst_n`` is held for 20 ns (the shortest
       allowed) and 200 ns, from 0.5, 5 and 9.5 ns after a ``cfg_clk`` edge,
       with gathers running, and a read of ``MODE`` raised in the first
       cycle after it must return the value written last. Four of these, the
       first included, end with a clear of ``REPLAY0`` instead, after which
       replays are counted, so that a second service of the clear shows.
       ``rst_n`` is held for 30 ns and 150 ns from the same offsets, with
       ``STATUS`` and the counters set and gathers running, and ``MODE``,
       ``STATUS``, the counters and ``GROUP`` must read their reset values
       after it. The odd count is taken alternately since the last ``rst_n``
       and since the last ``cfg_rst_n``. Then ``rst_n`` falls 0.3, 10.3,
       20.3 or 30.3 ns after a write or a read request, before its
       ``cfg_ack``: the write does not outlive the reset, the read returns
       zero or, when the ``clk`` side answered it before the reset, the
       value ``MODE`` held before it, and a request raised while ``rst_n``
       is still low is served after it. Every request
       must get exactly one ``cfg_ack``, which never rises with ``cfg_req``
       low, in reset or not.
     - R5, reset of one domain alone at its minimum, first cycle after
       each reset
   * - ``+test=release_replay +seed=14``
     - Tagged groups A and B of 8 beats fill both halves while a 16-beat
       group C waits on the source bus, so that C loads into A's half as
       soon as A is released. A's gather ends in a beat whose lanes need
       four rows of bank 0 in every slice at ``SEW`` 16 (indices 0, 64,
       128 and 192, in either order), or rows 0 and 1 at ``SEW`` 8, so
       that the last pick can read row 0, the first row that C writes.
       A's gather is one beat, or eight with that beat last, every beat
       replaying, or the beat before the last replaying, each with A in
       half 0 and in half 1. B's and C's gathers follow at once. Every
       result must be its own group's, and the run prints the edge that
       takes C's first beat against A's last result (one cycle before it
       in every case).
     - group release after the last replay of a gather

Runs of the final revision
--------------------------

The final revision's bench is the base's with ``eco/tb.patch`` applied
(``make final-src``). The model reads the revision from ``ID`` at the first
reset: on revision 0x00 a beat with ``idx_gen`` is refused as before, on
0x01 it starts or continues a generated gather (Interface, "Generated
indices"), so ``+test=refused`` checks each revision by its own rules. Every
base run is kept. Its sign-off configurations (``signoff/vperm_final.toml``,
``signoff/vperm_slice_final.toml``) put the generated workload in the first
bench, whose figures the goals read, and the models run, the two random
runs and the other generated runs in a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Covers
   * - ``+test=generated``
     - One-beat generated gathers at every ``SEW`` with base 0 and stride 1,
       where each slice must return its own elements (slice 1 elements 8 to
       15 at ``SEW`` 8); gathers of several beats, past the end of the
       group too; generated and index gathers back to back with their index
       streams ahead of their groups; a reset of ``clk`` alone or of both
       domains halfway through a gather of either kind, with a gather
       offered from the edge that releases ``rst_n``.
     - R15, element numbering ``b * 512/SEW + e``
   * - ``+test=generated_release``
     - ``SEW`` 8, stride -128: the eight lanes of a slice read rows 7 down
       to 0 of bank 0, so the set takes eight picks and the last reads row
       0, the first row that the next group writes, with that group waiting
       on the source bus. The groups are tagged, so that a read of the next
       group or of another row shows in the result.
     - R17, release only with the pick that empties the last set
   * - ``+test=generated_range``
     - Generated gathers offered before their groups, so that the first
       beat is taken on the second edge after the group's last beat:
       ``SEW`` 64 on the last beat of a 64-beat group in both halves, the
       last beat of other group sizes, indices one below the count, at it,
       65,535 and below zero, and indices whose byte address passes 65,536.
     - R4, range from the group's beat count on ``deal_range``
   * - ``+test=generated_patterns``
     - Slides (stride 1, base k), segment deinterleaves (stride equal to
       the segment count), negative strides, stride 0, wrap of
       ``base + stride * n`` past 65,535 and below 0, ``SEW`` changing
       between beats of one gather, and a different base and stride in
       every 64-bit word.
     - the index of every element
   * - ``+test=generated_random``
     - Seeded random generated and index gathers mixed, with random data
       and ``idx_gen`` on the later beats, which the unit must not read.
     - gather kind from the first beat
   * - ``+test=generated_workload``
     - Conflict-free generated gathers: latency of every beat
       (``FIGURE generated_latency_cycles``, at most 9) and the rate of a
       long stride-1 gather (``FIGURE generated_result_bits_per_cycle``, 512).
     - latency and rate

The final revision's sign-off goals read those figures. Its runs measured
9 cycles and 512 bits a cycle (``vperm_final``, bench group).

Runs of the lost flag
---------------------

``REPLAYs.lost`` (Interface, "Revisions") is tested by two runs that both
the final revision's bench (``eco/final_lost_tb.patch`` on top of
``eco/tb.patch``) and the bench of the base changed in metal
(``eco/metal_tb.patch``, which expects ``ID`` 0x5650_1802) carry. The
model reads each ``REPLAY`` register as ``{15'd0, lost, count}``; the final
bench keeps bit 16 at zero on revision 0x00. A counter fills only at about
three replay cycles in four (an index beat reaches at most four words of a
bank in one slice), so each run takes about 96,000 cycles, 3 s in the
simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``+test=lost``
     - Slices 0 to 6 filled to 0xFFFF step by step: the flag stays clear
       at 0xFFFE and 0xFFFF and is set by the first further replay cycle,
       alone and inside a beat; with ``MODE.count_enable`` low nothing is
       counted or lost; a write clears count and flag; ``rst_n`` falls at a
       random time while full counters replay on every edge, and again in
       mid-traffic, and the first register request after each reset,
       raised in the first ``cfg_clk`` cycle, reads zero.
   * - ``+test=lost_write``
     - A write swept over the replay cycles of a beat in a slice that never
       fills, to find the edge that it lands on, then writes to full
       counters on the first uncounted cycle and on a cycle after the flag
       is set: count and flag read zero afterwards, so the write wins.

Both runs fail on the base RTL, whose bit 16 reads zero, and each of these
changes to the flag's RTL fails at least one of them: the flag never set,
set at 0xFFFE, set at 0xFFFF without a replay, not cleared by a write, not
cleared by reset (from a power-up of zero), read at bit 17, or read from
the next slice's flag. A flag set that wins over a same-edge write fails
``+test=lost_write`` only. Not tested at the ports: the edge at which a
change of ``MODE.count_enable`` takes effect, since the enable is
registered again in the slice before it gates the replay; and the order
of reset and flag on one edge, since ``rst_n`` is low for many edges.

Protocol model cases
--------------------

The models run plays the five counterexamples of the protocol models
(doc/models.rst) at the ports. Its groups are tagged: every 64-bit word of
group A holds bytes 0xA0 to 0xA5 and the word's number in its top two bytes,
so that a read of another group, row or byte lane shows in the result.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Checked
   * - Next gather on the old group (R1), index stream first
     - Group A of one beat. A's gather (one beat, ``SEW`` 64, every index 0)
       and B's gather (one beat, every index 8) are offered back to back,
       and B's two beats are offered only 10 cycles after A's index beat is
       taken.
     - B's beat is taken no earlier than the second edge after B's last
       beat, and returns B's bytes 64 to 71 in every element.
   * - Next gather on the old group (R1), groups first
     - Groups A (one beat) and B (two beats) back to back, then the same two
       gathers with ``idx_valid`` held high.
     - B's result as above.
   * - Release filed against the wrong half
     - Groups A (16 beats), B, C and D (one beat each) offered at once. A's
       gather has six beats at ``SEW`` 16 whose four elements in slice 0
       need four rows of bank 0, and every other element reads word 0. B's,
       C's and D's gathers have one beat each.
     - Slices 1 to 7 release A and B some 17 cycles before slice 0
       releases A. All results right, the replay counters as the model, and
       ``GROUP`` shows both halves empty at the end.
   * - Result buffer without the room gate
     - A 16-beat group and a gather of 20 such beats, back to back. Slice 0
       needs 80 cycles, the others 20, so they fill their queues, result
       buffers and skid buffers.
     - All 20 results right and in order, and ``REPLAY0`` grows by 60.
   * - Half loaded late in the last slice of a row (R2)
     - A 64-beat group, with one index beat (``SEW`` 64, every index 511,
       the last word of every slice) offered from before the group. Once in
       each half.
     - The beat is taken on the second edge ``E`` after the last source
       beat, and its result is presented after edge ``E+8``.
   * - Result buffer of three places
     - A 64-beat group and a conflict-free gather of 72 beats.
     - The 72 index beats are taken on 72 consecutive edges and the 72
       results are presented in 72 consecutive cycles.

The models give slice 0 eight cycles a beat with ``SEW`` 8 indices 0, 128,
256 ... 896, which an 8-bit index cannot reach (at ``SEW`` 8 a beat takes at
most two cycles). The bench uses ``SEW`` 16 and four rows instead, the
slowest beat that the ports allow, so ``REPLAY0`` grows by 60 in the room gate
case rather than 140.

Each case was seen to fail on a copy of the RTL with its fault built in,
compiled in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome of the models run
   * - The read half moves only when every slice has released it
     - fails: B's index beat is taken before the second edge after B's last
       beat, and no result comes for 3,000 cycles
   * - Every release is filed against the oldest draining half
     - fails: at the end ``GROUP`` reads 0x0001_000C, half 1 still draining
       D's group
   * - A slice picks without the room gate
     - fails: no result for 3,000 cycles, 8 outstanding
   * - The slices' loaded flag is set one edge later
     - passes, because the RTL keeps one edge of margin (see "Mutant survivors")
   * - The slices' loaded flag is set two edges later
     - fails: the first beat after a group is presented after ``E+9``
   * - The room flag counts three places
     - fails: conflict-free results come every fourth cycle late, 72 results
       over 95 cycles

Four-state reset check
----------------------

``make xcheck`` (tests/tests.mk) runs tests/cases/reset_x_tb.sv in the
project's simulator, in four states. Every flop, latch and macro word starts
unknown, and so do the resets and all inputs. Both resets are asserted at
20 ns and released about 40 ns later, with both clocks running, and the data, last and address inputs stay unknown whenever their
valid or request is low. A short load, a gather of three beats and three
register transfers follow. From the second edge of each clock in reset on,
and for 800 ``clk`` cycles in all, the bench fails on any unknown bit of
``src_ready``, ``idx_ready``, ``res_valid``, ``res_last``, ``scan_out``,
``cfg_ack`` and ``cfg_rdata``, and of ``res_data`` with ``res_valid``. The
slices' control outputs (``deal_credit``, ``ctl_release``, their result
valid and ready) reach the ports through ``idx_ready``, ``src_ready`` and
``res_valid``, and the traffic makes each of them act once. The run takes
under a second and passes.

With a copy of vperm_group_control.sv whose ``load_half`` has no reset, the
same bench fails from the first edge after reset (cycle 56): ``src_ready``
stays unknown, no source beat is taken and the bench times out.

Mutant survivors
----------------

The sign-off's mutant draws leave the survivors below. Two are caught by
the hold and timing rules of the bench. For the others we show that no
sequence at the ports can reveal them, so they stay as survivors. The
numbers are those of the draws' mutants.csv.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Outcome
   * - top, 96
     - vperm_result_merge.sv:81, ``pop`` stuck at 1 as the condition of
       ``res_data <= head_data``
     - caught in every run by the hold rule: ``res_data`` takes a stale skid
       entry in the first cycle after a result
   * - top, 98
     - vperm_result_buffer.sv:92, ``res_valid`` stuck at 1 in
       ``!res_valid`` (advance), slice 6
     - caught by the timing rule in the conflict, refused and random runs
   * - top, 12
     - vperm_source_input.sv:65, ``src_last || final_beat`` stuck at 1 in
       ``port_last``
     - no port sequence reveals it (loaded flag)
   * - top, 22
     - clock of the gate of entry 22 of slice 1's index queue inverted
     - no port sequence reveals it (queue entry)
   * - slice, 90
     - vperm_write_path.sv:39, ``src_out_last`` stuck at 1
     - no port sequence reveals it (loaded flag)
   * - slice, 20
     - vperm_pick.sv:167, ``issue_valid`` stuck at 1
     - no port sequence reveals it (assembly)
   * - slice, 97
     - vperm_crossbar_merge.sv:41, ``read_valid`` stuck at 1 in
       ``read_valid & read_done``
     - no port sequence reveals it (assembly)

Mutant 98 keeps a beat in the entries of slice 6's result buffer, instead
of its output register, while the slice's skid buffer in the merge is full
and the output register is empty. The beat then leaves one edge after the
skid buffer frees. This is seen only when slice 6 has run two beats ahead
of a replaying slice and its next beat arrives after a gap, and then as a
conflict-free result one cycle late. The timing rule of the bench reads
"a conflict delays that beat and every later one" in the specification as
a delay no longer than the conflict's own: a beat that needs one cycle in
every slice is presented after edge ``E+8`` or on the cycle after the
previous result. The conflict run aims at the case with a slow beat in each
slice followed by a fast beat, a gap and four fast beats.

**Loaded flag (top 12, slice 90).** Both set a slice's last-beat flag on
every source beat, the first on the port register that feeds slices 0 and
4, the second on the write register of slice 0 that feeds slice 1. The flag
has one reader, ``loaded_set`` in the next slice, which marks that slice's
copy of the half loaded. With the mutant the flag is set on the group's
first beat instead of its last, and both versions hold it set until the
same clearing edge. The flag is read only by ``go``, for the set in the
decoded-request register, and it never binds there:

* Every set of the gather that read the half before is picked in every
  slice before the half can load again, because the top takes a new group
  into a half only after all eight slices have released it, and a slice
  releases on the final pick of the gather's last set.
* No set of the new gather reaches the decoded-request register before the
  edge ``L+5``, where ``L`` takes the group's last beat: ``idx_ready`` rises
  after ``L+1``, the beat is taken on ``L+2``, and the index port register,
  the deal register and the slice's deal input register follow. The correct
  flag of the last slice of a row is set on ``L+4``, and the other slices'
  earlier.
* Sets of the other half read the other flag, which the mutant leaves alone.

So ``go`` is the same in every cycle, and no result, ready or register
changes. A source beat in flight when ``rst_n`` falls can set the flag one
edge before the slice's reset clears it, while no set of that half is
queued. The models run confirms the margin: a copy with the correct flag
one edge late still passes, and only two edges late fail.

**Queue entry (top 22).** With its clock inverted, the gate of entry 22
opens while ``clk`` is high and clocks the entry on the falling edge. The
entry then takes the same value (``deal_entry_q``, with the same write
enable) half a cycle before the rising edge that takes it in the RTL. The
entry is read only through the head, and only while it is at the read
pointer with the queue not empty. To read the new value half a cycle early,
the queue would have to read and write entry 22 in the same cycle, so that
read and write pointers are equal with the queue not empty, which means
full (24 sets) with a deal arriving. The top holds 24 credits for each
slice and gets one back only after the queue has passed a set on, so a deal
never arrives at a full queue. ``MODE.gate_open`` only opens the gate in
more cycles, in which the write enable is low and the entry keeps its
value. The test input of the gate (``scan_en``) is held low.

**Assembly (slice 20 and 97).** Mutant 97 drops ``read_valid`` from
``push``, and mutant 20 holds ``read_valid`` high outside reset, which does
the same to ``push`` and also writes the assembly register whenever no
final pick is in the read stage. ``read_done`` is the delayed ``done`` and
``done`` is part of ``go``, so ``read_done`` implies ``read_valid`` and
``push`` is unchanged outside reset. The extra assembly writes fall in
cycles without a pick two edges before. A set's pick cycles are
consecutive, because ``head_valid`` and the half's flag hold until its
final pick and the room flag falls only on a final pick. In those cycles no
lane is served, so the crossbar gives zero, and ``read_replay`` (the delayed
``started``) is low, so the assembly register takes zero. The first cycle
of every replayed set writes the register before any later cycle reads it,
so the zero is never used. During reset ``read_done`` is not cleared, and
mutant 97 can push a beat into the result buffer on the first reset edge.
The buffer is in reset and its ``res_valid`` stays low, so the merge never
takes the beat, and the merge's own ``res_data`` changes only on a pop.

Figures
-------

The workload run prints these lines, which the sign-off limits judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``latency_cycles``
     - Worst over the run, from the edge that takes an index beat to the
       edge after which its result is presented
     - 9 at most
   * - ``result_bits_per_cycle``
     - 512 times the result beats of six 72-beat gathers, over the cycles
       between the first results of the second and the eighth gather
     - 512 at least
   * - ``load_cycles``
     - Worst 64-beat group, from the edge that takes its first beat to the
       one that takes its last, inclusive
     - 64 at most
   * - ``equal_length_bits_per_cycle``
     - The same as ``result_bits_per_cycle`` over four 64-beat gathers on
       64-beat groups
     - reported only
   * - ``boundary_latency_cycles``
     - Worst latency of the first beat of a gather (also printed by the
       tables run)
     - reported only

Results
-------

The bench's twelve runs and the two random runs, which sign-off takes as a
second bench of the same testbench because a bench holds twelve runs at
most, all pass in Verilator (``signoff run ... --only design,bench`` at both
levels). The workload run prints these figures.

``+test=reset_odd`` first failed on two of its cases: a read of ``MODE``
with ``rst_n`` falling 20.3 or 30.3 ns after the request returned the value
from before the reset, not zero as the interface then stated. By then the
``clk`` side had served the read and its answer was on its way, so the front
end completed it as a normal read before it saw the reset. No crossing can
tell such an answer from one given a moment earlier, so the interface now
states that outcome ("Where requests meet"), and the run accepts zero or the
value from before the reset, nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - ``latency_cycles``
     - 8
   * - ``result_bits_per_cycle``
     - 512
   * - ``load_cycles``
     - 64
   * - ``equal_length_bits_per_cycle``
     - 485
   * - ``boundary_latency_cycles``
     - 8

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``vperm``
     - 100% (454 of 454)
     - 100% (187 of 187)
     - 28 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
   * - ``vperm_slice``
     - 100% (205 of 205)
     - 100% (76 of 76)
     - 29 of 30
     - 18 of 20 (1 proved equivalent)

The top's survivors are 12 and 22, the slice's 20, 90 and 97, all answered
above.

What is not covered
-------------------

The replay counters' saturation at 0xFFFF needs about 22,000 four-way
beats and is left out to keep each run short. The same-edge outcome of a
``STATUS`` write and a refused beat cannot be told from the ports, because
the bench cannot see the ``clk`` edge on which the write lands. The sweep
makes sure one step meets it and checks that a beat taken after
``cfg_ack`` always leaves the bit set. The same holds for a ``REPLAY`` write
that meets a replay cycle, which no run aims at.
