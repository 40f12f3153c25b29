Interface of vperm
==================

The unit ``vperm`` performs register gathers. A source group of one to
sixty-four 512-bit beats (up to eight 4,096-bit registers) is loaded on the
source bus. A stream of index beats then arrives on the index bus, and for
every index beat one result beat leaves on the result bus. Each destination
element of a result beat is the source element that the corresponding index
names, or zero when the index reaches the group's element count.

This page gives everything that can be seen at the ports and in the
registers. It is written so that a testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 900 MHz (1.111 ns). Every port except the register port
       is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous assertion.
   * - ``cfg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk``. It may stop
       between transfers, and gathers do not need it.
   * - ``cfg_rst_n``
     - in
     - Reset of the ``cfg_clk`` domain, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs. Chains 0 to 7 are on ``clk``, chain 8 on
       ``cfg_clk``.
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs. Low in the RTL; the chains are stitched in the
       layout.

Each reset is released through a two-stage synchronizer in its own domain.
The logic of a domain leaves reset on the second or third rising edge of
its clock after the reset input rises. ``rst_n`` must be held low for at
least three ``cfg_clk`` periods (30 ns) while ``cfg_clk`` runs, so that the
register port front end sees the reset of the ``clk`` domain. ``cfg_rst_n``
must be held low for at least two ``cfg_clk`` periods.

Source bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``src_valid``
     - in
     - A source beat is offered.
   * - ``src_ready``
     - out
     - The unit takes the beat. A beat is accepted on a rising edge of
       ``clk`` where ``src_valid`` and ``src_ready`` are both high.
   * - ``src_last``
     - in
     - The beat is the last one of its group.
   * - ``src_data[511:0]``
     - in
     - Beat ``k`` of a group holds group bytes ``64k`` to ``64k+63``. Byte
       ``b`` of the group is ``src_data[8*(b%64)+7 : 8*(b%64)]`` of beat
       ``b/64``.

A group is the run of beats up to and including a beat with ``src_last``
high, or its 64th beat, whichever comes first. When the 64th beat arrives
without ``src_last``, the group is closed all the same, ``STATUS.no_last``
is set, and the next beat starts a new group. The group's beat count
``beats`` (1 to 64) is the number of beats accepted.

The unit holds two groups, in two halves. Groups are loaded into the halves
alternately and read in the order in which they were loaded. ``src_ready``
is high while the half that the next group goes into is empty or still
loading. When both halves hold groups that have not yet been released,
``src_ready`` stays low until the older group is released (see "Group
release"). Apart from a reset of the ``clk`` domain and the cycles after it
given under "Where requests meet", ``src_ready`` is low in no other cycle.
The source must hold the beat until it is taken. When the unit is not stalled by a full
half, ``src_ready`` stays high through a whole group, so that a 64-beat
group loads in 64 cycles.

Index bus
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``idx_valid``
     - in
     - An index beat is offered.
   * - ``idx_ready``
     - out
     - The unit takes the beat, on a rising edge where ``idx_valid`` and
       ``idx_ready`` are both high.
   * - ``idx_last``
     - in
     - The beat is the last index beat of its gather.
   * - ``idx_sew[1:0]``
     - in
     - Element width of this beat: 0, 1, 2, 3 for 8, 16, 32, 64 bits
       (``SEW``).
   * - ``idx_gen``
     - in
     - The beat carries a generated index (base and stride). The base
       revision refuses such a beat (see "Refused beats").
   * - ``idx_data[511:0]``
     - in
     - ``512/SEW`` unsigned indices. Index ``e`` is
       ``idx_data[SEW*e+SEW-1 : SEW*e]``.

A gather is the run of index beats up to and including a beat with
``idx_last`` high. It reads the oldest group that no earlier gather has read.
Every beat of a gather gives one result beat. ``SEW`` is taken from each
beat on its own, so the beats of one gather may have different widths.

``idx_ready`` is low until the group that the gather reads has been loaded
completely. An index stream that arrives before its group waits. The
earliest index beat of a gather is accepted on the second rising edge after
the one that accepts its group's last source beat. When that beat is
offered in time and the slices' queues have room, it is accepted exactly on
that edge. ``idx_ready`` also falls
while the slices' index queues are full (after bank conflicts): once the
group is loaded, ``idx_ready`` is high in every cycle in which fewer than
``IQ_DEPTH`` accepted index beats are still without their result beat. The
index source must hold its beat until it is taken.

Result bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result beat is presented. The write port always accepts it; there
       is no ready.
   * - ``res_last``
     - out
     - Copy of ``idx_last`` of the index beat.
   * - ``res_data[511:0]``
     - out
     - The result beat.

Result beats leave in the order in which their index beats were accepted,
one for each index beat. ``res_last`` and ``res_data`` change only with a
new result: while ``res_valid`` is low they hold the last result beat.
``res_last`` is low after a reset, and ``res_data`` is not defined from a
reset of the ``clk`` domain until the first result after it.

For an index beat of width ``SEW`` with index
``i`` at element position ``e``, bytes ``e*SEW/8`` to ``e*SEW/8+SEW/8-1``
of the result beat are:

* group bytes ``i*SEW/8`` to ``i*SEW/8+SEW/8-1``, in the same order, when
  ``i*SEW/8 < beats*64`` (the element is in range), computed without
  overflow for every 64-bit index;
* zero otherwise.

For example, with a group of 3 beats (192 bytes) and ``SEW`` = 16, index 95
returns group bytes 190 and 191, and index 96 returns zero.

Timing of results
-----------------

Without bank conflicts, the result of an index beat accepted on edge ``E``
is presented after edge ``E+8`` (``res_valid`` high in the cycle that
follows that edge). The specification allows nine cycles. This holds for
every beat, the first beat of a gather that starts right after its group
included.

Inside a slice, lanes that need different words of one memory bank conflict
and are served over several cycles (replay, see below). A conflict delays
that beat and every later one, and never changes a result. A beat whose
busiest slice needs ``p`` cycles is presented after edge ``E+7+p`` at the
latest (``E+8+p`` for a generated beat), or ``p`` cycles after the previous
result beat if that is later. A beat that
needs one cycle in every slice is presented after edge ``E+8`` or in the
cycle after the previous result beat, whichever is later.

Without conflicts the unit accepts one index beat and returns one result
beat every cycle, 512 result bits a cycle, as long as the index stream of a
gather keeps going. Between groups there is a turnaround: a half can take a
new group only after every slice has released it. For back-to-back gathers
that each read a 64-beat group and are exactly 64 beats long, one group
therefore takes about 68 cycles (135 cycles for two groups), which the
workload test measures and prints. A gather at least seven beats longer
than its group runs at the full rate.

Bank conflicts and replay
-------------------------

The result beat is split into eight slices of 64 bits. Slice ``s``
produces result bytes ``8s`` to ``8s+7``, its eight lanes. Each slice holds
a copy of both halves in sixteen banks of 64-bit words. Group byte ``b`` is
in word ``w = b/8``, bank ``w%16``, row ``w/16`` of its half.

In every cycle a slice reads at most one word from each bank. Lanes that
need the same word of a bank share the read. Lanes that need different
words of one bank conflict: the lowest pending lane's word is read, and the
other lanes wait for the next cycle. The next index beat is started only
when every lane of the current one has been served. Lanes whose element is
out of range read nothing and are zero. Each cycle in which a slice serves
a beat again after a conflict is a replay cycle, and it is counted in that
slice's replay counter while ``MODE.count_enable`` is set.

For example, with ``SEW`` = 16 and indices 0, 128, 256, 384 in slice 0,
the four elements are group bytes 0, 256, 512 and 768, which are words 0,
32, 64 and 96, all in bank 0 and in different rows. Slice 0 takes four
cycles for that beat and counts three replay cycles. With ``SEW`` = 8 and
indices 0 to 7, all lanes read word 0 of bank 0 together, and there is no
replay. Note that an 8-bit index reaches only the first 256 bytes of a
group, so at ``SEW`` = 8 a beat takes at most two cycles in a slice.

Group release
-------------

A group is released once every slice has served the last index beat of the
gather that reads it (the beat with ``idx_last``). The half then becomes
empty and may take the next group. After a gather's last index beat has
been accepted, the next gather reads the other half, so it may start as
soon as that half is loaded.

Refused beats
-------------

The base revision refuses an index beat with ``idx_gen`` high. The beat is
accepted as usual and keeps its place in the order, its result beat is all
zero with ``res_last`` equal to its ``idx_last``, and ``STATUS.gen_refused``
is set. With ``idx_last`` high it ends its gather and releases the group as
any other last beat does.

Generated indices (revision 0x01)
---------------------------------

The final revision (``ID`` revision 0x01) accepts generated gathers in
place of refusing them. A generated gather names no index register: the
index of destination element ``n`` is ``base + stride * n``. The base
revision (0x00) refuses every beat with ``idx_gen`` high, as above.

A gather is a generated gather when its first beat has ``idx_gen`` high,
and an index gather otherwise. The kind holds for every beat of the gather
up to and including the beat with ``idx_last``: ``idx_gen`` of a later beat
is not read, and neither is ``idx_data`` of a later beat of a generated
gather. Each beat's ``idx_sew`` and ``idx_last`` count as for an index beat.
The first beat after a reset of the ``clk`` domain starts a gather.

The first beat of a generated gather holds, in each 64-bit word ``w`` (0 to
7) of ``idx_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``idx_data[64*w+15 : 64*w]``
     - ``base``
     - unsigned, 0 to 65,535
   * - ``idx_data[64*w+31 : 64*w+16]``
     - ``stride``
     - two's complement, -32,768 to 32,767
   * - ``idx_data[64*w+63 : 64*w+32]``
     - not read
     -

Word ``w`` serves the destination elements in result bytes ``8w`` to
``8w+7`` of every beat of the gather. A core puts the same base and stride
into all eight words; different words give each 64-bit word of the result
its own base and stride.

Destination element ``n`` counts from the gather's first beat: for element
position ``e`` of a beat, ``n`` is ``e`` plus the number of elements of the
gather's earlier beats, ``512/SEW`` for each, by each beat's own ``SEW``.
With one ``SEW`` throughout, ``n = b * 512/SEW + e`` for beat ``b`` (0 for
the first). Its index is

    ``i = (base + stride * n) mod 65,536``,

an unsigned 16-bit value: every term is taken modulo 2\ :sup:`16`. The
element is then read as for an index beat with index ``i`` ("Result bus"):
group bytes ``i*SEW/8`` to ``i*SEW/8+SEW/8-1`` when ``i * SEW/8 < beats*64``
(in range), and zero otherwise, with ``beats`` the beat count of the group
that the gather reads. A group holds at most 4,096 elements, so a sum from
-61,440 to -1 wraps to an index of 4,096 or more and reads zero, while a
sum further below zero wraps back into range (base 12 and stride -32,768
give index 12 for ``n`` = 2).

For example, with a group of 64 beats, ``SEW`` = 8, base 5 and stride 1
(a slide down by 5), element ``n`` of the gather returns group byte
``n + 5``, and elements 4,091 to 4,095 of the gather's 64th beat return
zero. With ``SEW`` = 64, base 3 and stride 4, element ``n`` reads element
``3 + 4n``, the fourth field of each four-element segment (a segment
deinterleave). With stride -1 and base 7, elements 0 to 7 read elements 7
down to 0 and every later element is zero. With stride 0, every element
reads element ``base``.

Generated beats keep the order, the flow control and the release rules of
index beats. Without bank conflicts, the result of a generated beat
accepted on edge ``E`` is presented after edge ``E+9``, or in the cycle
after the previous result beat, whichever is later, and a gather of
generated beats runs at one beat, 512 result bits, a cycle. The first beat
of a generated gather is accepted on the second edge after its group's last
source beat at the earliest, as for an index gather.
Results stay in order, so an index beat that follows generated beats
without a gap in the index stream is also presented one cycle later, after
edge ``E+9``, until the stream pauses. A generated gather releases its
group one cycle later than an index gather, so back-to-back gathers run at
the full rate when each is at least eight beats longer than its group.
Generated indices reach any word of a group, so a beat may need up to
eight cycles in a slice, each a replay cycle after the first.
``STATUS.gen_refused`` is never set in this revision.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_req``
     - in
     - Request, four-phase with ``cfg_ack``, on ``cfg_clk``.
   * - ``cfg_ack``
     - out
     - Acknowledge, on ``cfg_clk``.
   * - ``cfg_write``
     - in
     - High for a write, low for a read.
   * - ``cfg_addr[5:0]``
     - in
     - Register address (word address).
   * - ``cfg_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid while ``cfg_ack`` is high after a read. Zero
       otherwise.

A transfer is a four-phase handshake on ``cfg_clk``:

#. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``. They must stay stable while ``cfg_req`` is high,
   except while the front end is in reset (see "Where requests meet").
#. The unit performs the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` holds the value from the same
   edge.
#. The master lowers ``cfg_req``. The unit lowers ``cfg_ack`` on the first
   ``cfg_clk`` edge on which ``cfg_req`` is low, and the master may raise
   ``cfg_req`` again in the cycle after it sees ``cfg_ack`` low.

With both clocks running and neither domain in reset, ``cfg_ack`` rises
within 12 ``cfg_clk`` cycles of ``cfg_req``. When a reset of either domain
meets a request, the 12 cycles count from the end of that reset, with 12
more when a ``cfg_rst_n`` reset found a request in flight. A read or write
of an address that is not in the map completes normally, the write is
ignored, and the read returns zero.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5650_1800
     - [31:16] 0x5650, [15:8] index queue depth ``IQ_DEPTH``, [7:0]
       revision (see "Revisions")
   * - 0x01
     - ``MODE``
     - read, write
     - 0x0
     - [0] ``gate_open``, [1] ``count_enable``, [31:2] read as zero
   * - 0x02
     - ``STATUS``
     - read, write 1 to clear
     - 0x0
     - [0] ``no_last``, [1] ``gen_refused``, [31:2] read as zero
   * - 0x03
     - ``GROUP``
     - read
     - 0x0
     - [1:0] state of half 0, [3:2] state of half 1, [4] load half,
       [5] read half, [14:8] beat count of half 0, [22:16] beat count of
       half 1, other bits zero
   * - 0x08 to 0x0F
     - ``REPLAY0`` to ``REPLAY7``
     - read, any write clears
     - 0x0
     - [15:0] replay cycles of slice 0 to 7, saturating at 0xFFFF;
       [16] ``lost`` in the revisions that have it (see "Revisions"),
       read as zero otherwise; [31:17] read as zero

The reset value of ``ID`` is that of the base with ``IQ_DEPTH`` = 24; the
other revisions read 0x5650_18 followed by their revision (see
"Revisions").

``REPLAYs.lost`` is set on a ``clk`` edge on which a replay cycle of slice
``s`` is not counted because its counter holds 0xFFFF, so that software
can tell a count that stopped at 0xFFFF from one that reached it. It stays
set until it is cleared, with the counter, by any write to that register
or by reset of the ``clk`` domain. A write on the same edge wins over the
flag, as it does over the count (see "Where requests meet"). While
``MODE.count_enable`` is low no replay cycle is counted and none is lost.

``MODE.gate_open`` holds every clock gate of the unit open. It changes no
result and is meant for debug and power measurement. ``MODE.count_enable``
lets the replay counters count. A write to ``MODE`` takes effect in every
slice before its ``cfg_ack`` rises.

``STATUS.no_last`` is set when a group is closed at 64 beats without
``src_last``. ``STATUS.gen_refused`` is set when an index beat with
``idx_gen`` is refused (base revision only). ``no_last`` is set on the edge
after the one that accepts the 64th beat, and ``gen_refused`` two edges
after the one that accepts the refused beat. Both are sticky until written
with a one.

``GROUP`` shows the two halves. A state is 0 for empty, 1 for loading, 2 for
loaded and 3 for draining (the gather's last index beat has been accepted
and the slices have not all released the half). The load half is the half
that takes the next source beat and the read half is the one that the next
index beat reads. A half's beat count is 0 while it is empty.

Revisions
---------

``ID[7:0]`` names the revision. Every revision has the ports, timing and
register map above; they differ only in the fields that this table names.

.. list-table::
   :header-rows: 1

   * - Revision
     - What it is
     - ``REPLAYs.lost``
     - Generated indices
   * - 0x00
     - the base, as it ships with the current core stepping
     - no: bit 16 reads zero
     - no: refused, ``STATUS.gen_refused``
   * - 0x01
     - the final revision, for the next stepping, not shipped; the flag is
       in its RTL
     - yes
     - yes
   * - 0x02
     - the base with the flag made in metal alone: the base's cells,
       places and fill, with other wires and vias
     - yes
     - no: refused, as in 0x00

The revision's eight bits are set by wiring alone in the top level ``vperm``:
each bit is driven by a tie cell with the opposite tie beside it, so a
change made in metal sets the revision too. The slices ``vperm_slice``
carry no revision bits, since no slice pin could bring them to ``ID``; a
change made in metal to a slice sets a bit of the top's revision as well.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A source group offered while both halves hold unreleased groups
     - ``src_ready`` stays low until the older group is released. No beat
       is lost or overwritten.
   * - An index stream that arrives before its group
     - ``idx_ready`` stays low until the group's last beat has been
       accepted, and rises on the next edge at the earliest, so the first
       index beat is accepted one edge later.
   * - Back-to-back gathers on two groups
     - Each gather reads its own group. The first beat of the second
       gather never reads the first group.
   * - Lanes of one slice that need the same word of a bank
     - One read serves them all, without replay.
   * - Lanes of one slice that need different words of one bank
     - Served over several cycles, lowest lane first. Results and their
       order are unchanged.
   * - One slice replaying while the others run ahead
     - The others fill their queues and result buffers. Result beats stay
       in order and nothing is lost.
   * - A register write and an event on the same ``clk`` edge
     - A write to ``STATUS`` clears the ones written, and a bit that is set
       on the same edge stays set. A write to a ``REPLAY`` counter clears
       it, and a replay cycle counted on the same edge is lost. A write to
       a ``REPLAY`` register clears its ``lost`` flag too: on an edge on
       which its counter holds 0xFFFF, a replay cycle of that slice comes
       and the register is written, the counter and the flag read zero
       afterwards.
   * - A replay cycle of a slice whose counter holds 0xFFFF
     - Not counted; the counter stays at 0xFFFF and, in the revisions that
       have it, ``lost`` is set on that edge and stays set.
   * - ``rst_n`` low on an edge on which ``lost`` would be set
     - The reset wins: ``lost`` and the counter read zero after the reset,
       and the first register read served after it returns them as zero.
   * - A source beat and an index beat on the same edge
     - Independent. The source loads one half while the gather reads the
       other.
   * - ``rst_n`` low in mid-traffic
     - The ``clk`` domain returns to its reset state: both halves empty,
       queues and buffers empty, ``MODE``, ``STATUS`` and the counters
       cleared, ``lost`` flags included. Beats in flight are dropped and
       give no result.
       ``src_ready``, ``idx_ready`` and ``res_valid`` fall on the first or
       second rising edge of ``clk`` after ``rst_n`` falls and stay low while
       the domain is in reset. A register transfer in flight completes once,
       and a write does not outlive the reset. A read that the ``clk`` side
       answered more than 11 ns (a ``cfg_clk`` period and the crossing's 1 ns
       bound) before ``rst_n`` fell returns the register's value from before
       the reset. One that it had not answered by the first rising edge of
       ``clk`` after ``rst_n`` fell is completed by the ``cfg_clk`` front end
       on its own and returns zero; in between, either. A request that the
       front end first samples on the first ``cfg_clk`` edge after ``rst_n``
       falls, or on the second when ``rst_n`` fell less than 1 ns before the
       first, may complete as one in flight. A later one is new: it waits,
       with ``cfg_ack`` low, until the ``clk`` domain has left reset, and is
       then served.
   * - ``cfg_rst_n`` low in mid-traffic
     - ``cfg_ack`` falls and ``cfg_rdata`` is zero while the front end is
       in reset. A request raised in the reset is not served before it
       ends, and the master may lower ``cfg_req`` or change the transfer
       meanwhile. Gathers, ``MODE``, ``STATUS`` and the counters are not
       affected. A write whose request was up when the reset came may or
       may not take effect, so it must be repeated. A request that is high
       when the reset ends is served as a new request, after the answer to
       any request already in flight.
   * - The first cycle after ``rst_n`` ends
     - Beats offered from the edge on which ``rst_n`` rises are accepted as
       soon as ``src_ready`` rises, within four ``clk`` cycles. A register
       request raised then is served once the front end sees that the
       ``clk`` domain has left reset.
   * - The first cycle after ``cfg_rst_n`` ends
     - A request raised in that cycle is served.
