Belitung-VPERM design plan
==========================

Belitung-VPERM is the vector gather (table permute) unit of a long-vector
server core, one per core and 64 per chip. The top ``vperm`` takes a source
group of one to eight 4,096-bit registers and a stream of index beats, and
returns one 512-bit result beat for every index beat. Each destination
element is the source element that its index names, or zero when the index
reaches the group's element count. A group of up to eight registers that
acts as one operand is the register grouping of the vector ISA (Register
Grouping (LMUL) in RISC-V, section 1, "Hardware Architecture for Arbitrary
Register Grouping"), so a full group is 4 KB, or 64 beats.

The unit is built in ASAP7 at 900 MHz in two levels. The slice
``vperm_slice`` is hardened once and placed eight times. Slice ``s`` owns
result bytes ``8s`` to ``8s+7`` and keeps a full copy of both group halves in
sixteen ``fakeregfile_64x64`` macros, so that it never waits for another
slice. The top holds the ports, the index decode and deal, the group control,
the result merge and the register port. The slice synthesizes to 15,211
cells (5,900 um² with its macros) and the top to 12,635, 134,323 cells in
all (runs/synthesis.rst). The routed slice has about 24,000 cells without
fill, most of the growth being hold buffers (runs/slice_route_first.rst), and
the placed top about 22,500 cells besides its taps and endcaps
(runs/top_place_first.rst).

What is seen at the ports and in the registers is specified in "Interface of
vperm" and is not repeated here.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - Source input
     - top
     - Source port register, beat counter (1 to 64 in seven bits), load half
   * - Index input and decode
     - top
     - Index port register, element extraction by SEW, range flags, dealt
       registers for the eight slices
   * - Group control
     - top
     - Half states and pointers, credit counters, release collection,
       ``src_ready`` and ``idx_ready``
   * - Result merge
     - top
     - A skid buffer for each slice, merge when all eight hold a beat,
       result port register
   * - Register port
     - top
     - ``cfg_clk`` front end, mode register, status, replay counters
   * - Write path
     - slice
     - Write register (also ``src_out_*``), bank write enables
   * - Index queue
     - slice
     - Deal input register and queue, ``IQ_DEPTH`` (24) sets in all, head
       with fall-through
   * - Request decode
     - slice
     - Element numbers to byte addresses, into the decoded-request register
   * - Conflict pick
     - slice
     - One word per bank per cycle, pending mask, replay, bank address
       registers
   * - Banked copy
     - slice
     - Sixteen macros behind ``vperm_bank``, two halves of 32 rows
   * - Crossbar
     - slice
     - Byte select next to each bank pair, OR and zeroing in the centre,
       assembly across replays
   * - Result buffer
     - slice
     - Four entries, the last of which is the ``res_*`` output register

Banked copy and addressing
--------------------------

Group byte ``b`` (0 to 4095) lies in word ``w = b >> 3`` (nine bits), in bank
``w[3:0]`` at row ``{half, w[8:4]}``, and ``b[2:0]`` selects its byte in the
word. Beat ``k`` of a group carries words ``8k`` to ``8k+7``, so an even beat
writes banks 0 to 7 and an odd beat banks 8 to 15, all at row
``{half, k[5:1]}``. Banks ``j`` and ``j+8`` take data lane ``j``
(``src_data[64j+63:64j]``) and form a pair. Both macro clocks are ``clk`` and
the write mask is all ones.

Lane ``l`` of a slice is byte ``k = l mod SEW/8`` of element
``e = l div SEW/8``, and it reads byte address ``b = index_e * SEW/8 + k``.
The slice uses only the low index bits that can be in range (8, 11, 10 and 9
bits for SEW 8, 16, 32 and 64). The top's range flag covers the rest. Lanes
of one element always read one word together. Each bank is addressed on its
own, as in the byte-wide banks with one decoder each of the 22 nm permutation
engine ("A 280mV-to-1.1V 256b Reconfigurable SIMD Vector Permutation Engine
With 2-Dimensional Shuffle in 22nm CMOS", register file section, Fig. 10.1.2).
Our banks are 64-bit words rather than bytes, and lanes that need the same
word share its read.

For example, take slice 2 at SEW 16, reading half 1 with a 64-beat group, and
the indices 5, 70, 1000 and 2047 for its four elements:

.. list-table::
   :header-rows: 1

   * - Lane
     - Index
     - ``b``
     - Word
     - Bank
     - Row
     - Byte
     - Served in
   * - 0, 1
     - 5
     - 10, 11
     - 1
     - 1
     - 32
     - 2, 3
     - first cycle
   * - 2, 3
     - 70
     - 140, 141
     - 17
     - 1
     - 33
     - 4, 5
     - replay
   * - 4, 5
     - 1000
     - 2000, 2001
     - 250
     - 10
     - 47
     - 0, 1
     - first cycle
   * - 6, 7
     - 2047
     - 4094, 4095
     - 511
     - 15
     - 63
     - 6, 7
     - first cycle

Word 17 came from beat 2 (even, lane 1, so bank 1, row ``{1, 1}`` = 33) and
word 250 from beat 31 (odd, lane 2, so bank 10, row ``{1, 15}`` = 47). Lanes 0
and 2 both need bank 1 in different rows. Lane 0 is the lowest, so the first
cycle reads row 32 for lanes 0 and 1 and lanes 2 and 3 stay pending. They are
served in the next cycle, a replay cycle, which ``REPLAY2`` counts while
``MODE.count_enable`` is set.

Pick
~~~~

A set is judged only when the slice's copy of its half is loaded and the
result buffer has room for it. In each cycle, for each bank, the lowest
pending lane that requests the bank wins, and every pending lane that needs
the same word is served with it. The other lanes stay pending, and the next
set is taken only when the pending mask is empty. Lanes whose range flag is
0 request no bank and are served at once with zero. The decoded-request
register, the pick and the pending-mask update form one loop of one cycle,
which is the unit's critical loop.

Crossbar
~~~~~~~~

Banks ``j`` and ``j+8`` face each other across one channel. Next to each pair,
each of the eight lanes selects a byte from each bank's word when that bank
serves the lane in this cycle, and the pair's two bytes are ORed. The eight
pair outputs (64 bits each) are ORed in the centre of the slice, zeroed by
lane, and assembled over the cycles of a replayed set. The first level sits
next to the macros, so each pair sends 64 bits to the centre instead of its
128 read bits. The reference engine folds its byte-wise crossbar for the same
reason, to halve its longest wires (permute crossbar section, Fig. 10.1.3). A
full gather crossbar grows with the square of its width (Register Grouping
(LMUL) in RISC-V, section 5, "Limitations and Corner Cases"). Slicing by
destination leaves each slice with 128 bytes in and 8 out.

Pipeline
--------

Edges are counted from the edge that accepts an index beat into the top's
index port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - Index port register
     - top, west strip
   * - 1
     - Dealt register (element fields, range flags), drives ``deal_*``
     - top, west strip
   * - 2
     - Deal input register
     - slice
   * - 3
     - Decoded-request register (queue head, fall-through when the queue is
       empty)
     - slice
   * - 4
     - Bank address registers (pick and pending-mask update)
     - slice, channels
   * - 5
     - Macro read (address latched in the macro, data 0.22 ns later)
     - slice, macros
   * - 6
     - Result register ``res_*`` (crossbar, zeroing, assembly)
     - slice
   * - 7
     - Skid buffer
     - top, east strip
   * - 8
     - Result port register
     - top, east strip

Without conflicts the result of the index beat accepted at edge 0 is
presented after edge 8, 8 cycles against the 9 that the specification
allows, and the workload run measures 8 (doc/verification.rst, Results). The
spare cycle is kept for one repeater stage on the deal or the result path.
The placed top needs none, since the deal to ``u_slice_3`` and the slice
results to the skid buffers keep about 0.22 ns on global routes
(runs/top_place_first.rst).

The source runs through each row of slices, one register a hop. With the
last beat of a group accepted at edge S:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - Source port register holds the beat, top's half state is loaded
   * - S+1
     - Write register of ``u_slice_0`` and ``u_slice_4``, ``idx_ready``
       rises
   * - S+2
     - Those slices write their macros, ``u_slice_1`` and ``u_slice_5`` hold
       the beat, the first index beat is accepted
   * - S+4
     - ``u_slice_3`` and ``u_slice_7`` hold the beat and mark the half loaded
   * - S+5
     - ``u_slice_3`` and ``u_slice_7`` write their macros

The first index beat of a gather is accepted at S+2 at the earliest, the
second edge after the group's last source beat. It reaches the
decoded-request register of ``u_slice_3`` at S+5, one edge after that slice
counts the half as loaded, and its read is latched at S+7, two edges after
the write at S+5. The boundary beat therefore takes 8 cycles too, as the
workload run measures.

Flow control
------------

The top keeps a state for each half (empty, loading, loaded, draining), a
load half pointer and a read half pointer. A half goes from empty to loading
with its first source beat and to loaded with its last (``src_last``, or the
64th beat). It goes to draining when the top accepts the last index beat of
its gather, and the read pointer then moves to the other half. ``src_ready``
and ``idx_ready`` are registers. ``src_ready`` is computed from the state
after each edge. ``idx_ready`` needs the read half loaded, since the range
flags need its beat count, and a credit for every slice. It looks at the
half's state before the edge, so it rises one edge after the half is loaded.

Each slice has a credit counter at the top that starts at ``IQ_DEPTH``. An
accepted index beat takes one credit from every slice, because every beat
deals one set to each. ``deal_credit`` returns it when the set leaves the
queue head. The deal has no ready, so the slice's deal input register and
queue together must hold ``IQ_DEPTH`` sets.

A slice raises ``ctl_release`` in the cycle after the pick that serves the
last pending lane of a gather's last set. A set with conflicts takes several
picks, and the half must stay unwritten until the last of them has read it. Releases come in gather order and gathers alternate halves, so the
top keeps one bit per slice and half and a one-bit pointer per slice. A half
returns to empty when all eight slices have released it, and only then does
``src_ready`` take the next group into it. A slice sets its own loaded flag
for a half when its write register holds the half's last beat and clears it
with that same pick.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Wires
     - Edge
     - Layer
   * - Source in
     - ``src_in_valid``, ``src_in_last``, ``src_in_half``,
       ``src_in_beat[5:0]``, ``src_in_data[511:0]``
     - 521 in
     - west
     - M4 in the band, M6 along the edge
   * - Source out
     - ``src_out_*``, the same, straight from the write register
     - 521 out
     - east, at the heights of ``src_in_*``
     - as ``src_in_*``
   * - Deal
     - ``deal_valid``, ``deal_last``, ``deal_gen``, ``deal_half``,
       ``deal_sew[1:0]``, ``deal_element[63:0]``, ``deal_range[7:0]`` in,
       ``deal_credit`` out
     - 78 in, 1 out
     - north
     - M5
   * - Result
     - ``res_valid``, ``res_last``, ``res_data[63:0]`` out, ``res_ready`` in
     - 66 out, 1 in
     - north
     - M5
   * - Control
     - ``slice_id[2:0]``, ``ctl_mode[1:0]`` in, ``ctl_replay``,
       ``ctl_release`` out
     - 5 in, 2 out
     - north
     - M5
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 11 in, 8 out
     - north
     - M5

The source port carries the beat number ``src_in_beat[5:0]`` (0 to 63 in
its group) rather than a five-bit row, because the slice needs the beat's
parity to choose banks 0 to 7 or 8 to 15. The row is ``{half, beat[5:1]}``.
``src_in_last`` is set on the group's last beat, the 64th included. The top's
source port register drives ``u_slice_0`` and ``u_slice_4``, and each slice's
``src_out_*`` drives the next slice of its row.

For a generated beat of the final drop, ``deal_element`` holds base and
stride and ``deal_range`` the group's beat count. In the base ``deal_gen`` is
0, and a refused beat is dealt with ``deal_range`` all zero. ``slice_id`` is
the slice's number (0 to 7, the same as its 64-bit lane of the result), tied
in the top. The base reads neither ``deal_gen`` nor ``slice_id``; both are
there so that the pins hold for the final drop. Every slice
output comes straight from a flop. ``res_ready`` comes straight from a flop
of the skid buffer, and the slice uses it only to advance its own output
register. ``rst_n`` is the top's synchronized reset, which the slice
registers once more.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Domain
   * - ``clk``
     - 1.111 ns
     - ``func``
     - Everything but the register port front end, macros included
   * - ``clk``
     - 10 ns
     - ``shift``
     - Scan shift
   * - ``cfg_clk``
     - 10 ns
     - ``func``, ``shift``
     - Register port front end, asynchronous to ``clk``

Uncertainty is 35 ps for setup and 8 ps for hold. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The ``clk`` pin is on the
south edge. The top's clock tree reaches the eight slice ``clk`` pins, each on
the slice's north edge, and the flops in the strips. Each slice has its own
tree of SLVT buffers, built once, whose insertion delay (176 to 190 ps at
SS, 14 ps of skew, in release 1.0; about 20 ps more in release 1.1, whose
tree is evened out with the macros clocked early, runs/hold_recovery.rst)
is part of its timing view. Each macro's clock pins are
driven by a buffer of their own (runs/slice_clock_macro_buffers.rst), two
levels of the tree above the leaf buffers since release 1.1 (Register
files' clock). The source hop from one slice's
``src_out_*`` flops to the next slice's write register has almost no logic,
so the top's tree keeps the slice pins of one row within 20 ps of each
other, and hold on the hop is repaired inside the slice.

The top's tree reaches each slice ``clk`` pin the slice's insertion delay
ahead of the top's registers. It reads that delay from the slow view's
``max_clock_tree_path``, which is the slice's latest register, while the
port budgets and flat timing count from the mean over all registers. In the
views of commit ``1b0ecd8`` the two lay 38 ps apart at SS in the base (202
against 164 ps from the ``clk`` pin) and 44 ps in the final revision, and a
tree balanced to the view clocked the slices' registers 24 ps (base) and
38 ps (final) ahead of the top's at SS, 15 and 28 ps at FF. The unit's mean
arrival then lay that much before the top's own, so flat timing of the final
revision missed hold at the west inputs by 9.7 ps and setup at the result
port by 12.4 ps. The slice's views now carry its registers' mean arrival at
SS (``vperm_slice_slow.arrival``, written by
``flow/vperm_slice/arrival.tcl`` from the slow view's extraction), and the
top's clock stage gives the tree a copy of the slow view whose
``max_clock_tree_path`` starts at that mean. The top's timing checks read
the view's arcs, which the copy leaves as they are.

The register port crosses between the clocks as toggles through two-flop
synchronizers (``vperm_sync``). The address and data that a toggle qualifies
are held stable until it is seen, so those paths are bounded to one ``clk``
period rather than cut. The front end issues no request in its own reset.
``rst_n`` also clears a reset synchronizer on ``cfg_clk`` in the front end,
whose output one edge later (``clk_open``) holds new requests from the
second ``cfg_clk`` edge after ``rst_n`` falls; the path from ``rst_n`` is
bounded to 1 ns like the others from that port.

Each reset is asserted asynchronously at its port and released through
``vperm_reset_sync``, and the logic uses the synchronized reset
synchronously. The slice registers the top's synchronized ``rst_n`` once
more, so it leaves reset one edge after the top. The top's ready registers
rise at the earliest one edge after the top leaves reset, and a beat takes
one more edge to reach a slice, so every slice is out of reset before its
first input. What each reset alone does at the ports is given in "Interface
of vperm".

The modes are ``func`` and ``shift``. Clock gates sit behind
``vperm_clock_gate``, whose test enable is ``scan_en``. ``MODE.gate_open``
reaches each slice as ``ctl_mode[0]`` and holds every clock gate open, and
``MODE.count_enable`` (``ctl_mode[1]``) lets ``ctl_replay`` pulse.
``ctl_mode`` is registered in the slice.

Scan
~~~~

Flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement, and since release 1.1 the
chains are reordered by clock leaf once the tree stands (Scan chains by
clock leaf). Each slice has eight chains. At
the top, ``scan_in[i]`` (``i`` = 0 to 7) enters chain ``i`` of ``u_slice_0``,
each slice's ``scan_out[i]`` feeds the next slice's ``scan_in[i]``, and
``u_slice_7`` drives ``scan_out[i]``. The layout flow stitches the top's own
``clk`` flops into the same eight chains, between ``u_slice_7`` and the
ports, so that every slice pin stays on the net that the RTL gives it. Chain 8 holds the ``cfg_clk`` flops
alone, and ``scan_out[8]`` is tied low in the RTL. A slice chain holds 399
or 400 flops (runs/slice_place_iq24.rst). A top chain holds 435 or 436 of the
top's flops behind the slices, 3,627 to 3,636 in all, and chain 8 holds 44
(runs/top_place_first.rst, runs/own_checks.rst), so a load takes 37 us at
100 MHz. The hop from ``u_slice_3`` to ``u_slice_4`` crosses between the
rows.

Floorplan
---------

Slice
~~~~~

.. image:: images/vperm_slice.png
   :alt: The routed slice

The routed slice of the base, 97.848 x 83.160 um, cells and macros without
their wires (``make doc-picture``).

The sixteen macros (8.36 x 28 um, pins on one long side in M4) stand in two
rows of eight along the north and south edges. In each row four pairs face
each other across a 7 um pin channel, and each pair is banks ``j`` and
``j+8``, which share write data. In the north row bank ``j`` is MY and bank
``j+8`` R0, and in the south row they are R180 and MX, so that both pin
edges of a pair face its channel and the read data pins lie next to the
band. Pairs stand 1 um apart and the outer macros are flush with the core
edge, which makes the row, and the slice, 97.848 um wide on the site grid.
Macro halos are 0.5 um, which keeps 6 um of each channel for cells, and
macro rings go over the macros. The macro rows are flush with the north and
south edges, but the standard-cell rows stop one row (0.27 um) short of
them, so that no rail or strap end reaches past the outline, where the top
routes along the slice (runs/slice_route_second.rst).

The height comes from the 51% rule, with utilization taken as the
synthesized standard-cell area over the core less the macros:

::

   H = (A / 0.51 + 16 * A_m) / W
     = (2,231 / 0.51 + 16 * 234.1) / 97.848
     = (4,375 + 3,745) / 97.848 = 83.0 um

Rounded up to whole 0.27 um rows, that is 308 rows (306 of them hold
cells), and the slice is
97.848 x 83.160 um (aspect 1.18, runs/slice_place_iq24.rst). Each 100 um² of
synthesized cells moves the height by about 2 um. Placement brings the
utilization to 0.619 and routing to 0.690 (runs/slice_route_first.rst).

The band between the macro rows is 26.2 um. It holds the write register, the
queue, the pick, the final OR and the result buffer. Each channel holds the
two banks' address registers, hold buffers, write-mask ties and the first
crossbar level. Global routing of the slice ends without overflow, and its
fullest layers are M6 (63%) and M4 (59%), which carry the source bus
(runs/slice_route_first.rst).

The 521 source pins of each side take M4 in the band and M6 along the whole
edge, over the macros too, where M6 is free. The band alone holds too few
tracks for them at every second track (runs/slice_place_first.rst). Each
``src_in`` bit and its ``src_out`` bit share a height and a layer, so a row
passes the bus straight through. The 172 north pins take M5 along the north
edge.

Top
~~~

The top is 439.074 x 209.520 um (aspect 2.10), long axis west to east, on M1
to M7. The west strip grew from 16 to 20 um after the first routing, where
its upright tracks ran short at the mouth of the row channel
(runs/top_route_first.rst). The slices stand in two rows of four on a
column pitch of 102.72 um, the slice width and a channel of about 5 um
rounded to a whole multiple of 0.96 um, which leaves 4.872 um between
columns and 4.960 um between the rows. The multiple of 0.96 um keeps every
slice on the same M5 track offset and lets fifteen M7 strap pitches of whole
tracks fill each column. The
north row (``u_slice_0`` to ``u_slice_3``) is R0 and the south row
(``u_slice_4`` to ``u_slice_7``) is mirrored about X, so that every slice's
north edge faces the die edge.

.. list-table::
   :header-rows: 1

   * - Across
     - Parts
     - Total
   * - West to east
     - west strip 20.016 + 3 x 102.720 + 97.848 + east strip 13.050
     - 439.074 um
   * - South to north
     - south strip 19.016 + 83.160 + 4.960 + 83.160 + north strip 19.224
     - 209.520 um

The north row stands on a multiple of 0.192 um, so that its M4 and M6
source pins lie on the top's tracks. A mirrored slice cannot have both on
track, since the kit's M4 and M6 track offsets differ by 4 nm, and the south
row keeps its M6 pins on track, two thirds of the source pins.

The west strip holds the input port registers, and with the north and
south strips the decode, the dealt registers and the group control. It
carries the deal wires of each row north or south. The east strip holds the sixteen skid entries, the merge and
the result port register. The north and south strips carry each row's deal,
result, control and scan wires, and the south strip also holds the register
port. The placed top has 3,024 um² of cells, 11.6% of the strips and
channels:

.. list-table::
   :header-rows: 1

   * - Area
     - Utilization
   * - West strip
     - 19.5%
   * - East strip
     - 14.2%
   * - South strip
     - 12.1%
   * - North strip
     - 8.0%
   * - Channels between columns
     - 15.3%
   * - Channel between rows
     - 2.6%

The west edge is laid out in three bands. Every source bit runs from its
port register to the west pins of both first slices, which lie either side
of the row channel at the same distance from it, so any pin between them
costs no wire. The source pins take the middle band, 70 um high and
centred on the row channel, in the order of that distance, from the centre
outwards, with the index and source control pins nearest the centre. The
index bits go to the deal registers of their own row, so the north row's
(``idx_data[255:0]``) take the north band and the south row's the south
band. The port registers, their enable muxes and the inverters behind
them are held in the west strip by a placement region. Earlier, index bits
0 to 255 had their pins in the south half, the placer had taken their port
registers up to 190 um east towards the deal registers, and about 1,000
nets crossed the strip at the row channel's mouth: global routing then
detoured nets there, and the input paths missed setup by 0.21 ns at SS
through the detours and their hold buffers (runs/top_route_fourth.rst).

Over the slices the top has only M7, which runs north to south, since the
slice abstract blocks M1 to M6 over the whole slice. The top's M5 and M6
straps and its rails stay in the strips and channels. The source is not
broadcast through the strips. A broadcast would cross the cut between
columns 0 and 1 with two copies of the 521 source wires and both strips'
wires, about 1,700 against the 1,575 M4 and M6 tracks of the strips and the
row channel (43 um). Each row's source instead passes through its slices on
their own M4 and M6, and the top leaves the nets between one slice's
``src_out_*`` and the next slice's ``src_in_*`` unbuffered.

The top's pins, every second track:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Sites
     - Use
   * - West (M4, M6)
     - 1,033 (source and index)
     - 3,818
     - 27%
   * - East (M4, M6)
     - 514 (result)
     - 3,818
     - 13%
   * - South (M5)
     - 96 (register port, clock, resets, scan)
     - 4,531
     - 2%

Budgets
-------

Figures in this section are estimates unless they follow from the RTL's
registers or name the run that measured them. Those that rest on the macro's
abstract, typical-only timing model say so.

Credit loop and buffers
~~~~~~~~~~~~~~~~~~~~~~~

A credit taken at edge 0 comes back as follows: edge 1 deal, edge 2 deal input
register, edge 3 queue head (``deal_credit`` set), edge 4 the top's credit
return register, edge 5 ``idx_ready`` recomputed. The credit is used again at
edge 6, so the loop is 6 cycles. A slice runs at full rate with 6 credits,
and 8 with a repeater stage each way. ``IQ_DEPTH`` is 24, the largest depth
accepted (runs/synthesis.rst). The slice synthesizes to 15,190 cells at
that depth, so its planned size is about 16,000 cells with the final drop's
8%, against a first estimate of 22,000 made before the depth was set. It leaves 16 to 18 sets to
absorb one slice's replays before ``idx_ready`` falls.

The slice result buffer has four entries, the last being the output
register. A set is judged only when the buffer has room for it and for the
sets picked before it that are still on their way (at most two, at edges 4
and 5). With the output register still counted as full, four entries let a
slice pick one set every cycle.

A skid buffer needs two entries plus one for each register stage between
the slice's output register and the buffer, in either direction, because
beats in those stages were launched on an earlier ready. Without a repeater
stage it has two entries, and a stage on the result path makes it three.

Turnaround between groups
~~~~~~~~~~~~~~~~~~~~~~~~~

Let the last index beat of a gather be accepted at edge E. Its set reaches the
queue head at E+3 and is picked in the next cycle, so ``ctl_release`` is set
at E+4. The top registers the releases at E+5, the half turns empty and
``src_ready`` rises at E+6, and the next group's first beat is accepted at
E+7. Its last beat is accepted at E+70, ``idx_ready`` rises at E+71, and its
gather starts at E+72.

A gather of ``G`` beats that started at E-G+1 is thus followed two gathers
later by one that starts at E+72, and one gather fits in between. With
64-beat groups and gathers exactly as long, two gathers take 63 + 72 = 135
cycles for 128 result beats, or 512 x 128 / 135 = 485 bits a cycle, with 7
idle cycles for every two groups. The workload run measures 485
(doc/verification.rst, Results). The rate is the full 512 bits a cycle when
2G >= G - 1 + 72, that is for gathers of at least 71 beats, seven beats
longer than their group, and the workload run's 72-beat gathers give 512.
The cost is that of a vector machine's start-up overhead per strip-mined
loop (Appendix G, Vector Processors, on strip-mined loops, page G-18), here
about 0.05 cycles a beat.

Timing
~~~~~~

A path in the ``clk`` domain has 1.111 - 0.035 = 1.076 ns. The estimates
below are for RVT cells at SS, about 35 ps a gate with its wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Parts
     - Delay
   * - Pick loop (edge 3 to 4)
     - clock to output 0.10, bank match with pending and range 0.08, lowest
       lane per bank 0.15, served lanes 0.10, pending update and empty 0.12,
       next-set select to about 120 flops 0.15, wires in the band 0.10,
       setup 0.03
     - 0.83 ns
   * - Macro read (edge 5 to 6)
     - macro 0.22 (typical-only model), slow macro slew 0.04, byte select
       0.10, pair OR 0.03, 60 um to the centre 0.10, eight-way OR 0.08,
       zeroing and assembly 0.08, setup 0.03
     - 0.68 ns
   * - Deal to ``u_slice_3`` (edge 1 to 2)
     - clock to output 0.10, 450 um of repeated wire 0.35, setup 0.03
     - 0.48 ns
   * - Input ports
     - input delay 0.40, wire and setup 0.08
     - 0.48 ns
   * - Result port
     - clock to output 0.10, wire 0.05, output delay 0.56
     - 0.71 ns

Both levels meet the clock as built so far.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup (SS)
     - Hold
     - Worst paths
     - Run
   * - Slice, routed
     - +0.093 ns
     - +0.011 ns (FF)
     - index queue pointers into its entries
     - runs/slice_route_first.rst
   * - Slice, placed
     - +0.044 ns
     - +0.008 ns (ideal clocks)
     - pick's bank and byte select registers through the crossbar to the
       result register
     - runs/slice_place_iq24.rst
   * - Top, global routes
     - +0.017 ns
     - +0.008 ns (ideal clocks)
     - ``scan_en`` to the far slices (layout mode), index port register
       enables along the west edge
     - runs/top_place_first.rst

The pick loop is not among the worst paths of either level, and no path
needed SLVT in synthesis. The macro read path rests on the typical-only
macro model with a 10% derate, so its slack stays an estimate. A repeater
stage (the spare cycle) is needed only if a long wire comes out above about
0.9 ns.

Port budgets and hold
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at each level's
registers. Their minimum input delays set how much hold padding the slice
needs behind its inputs, so each comes from the driver's earliest change at
the fast corner, less the worst clock-pin skew between the driving and the
receiving instance at the top.

.. list-table::
   :header-rows: 1

   * - Slice inputs
     - Driver
     - Earliest change after the driver's mean arrival (FF)
     - Skew at the top (FF)
     - Minimum input delay
   * - ``src_in_*``
     - the previous slice's ``src_out`` register, or for ``u_slice_0`` and
       ``u_slice_4`` the top's source port register
     - 63 ps: ``src_out`` changes at least 171.6 ps after the clock pin by
       the slice's fast view, whose registers are clocked 90.6 to 126.5 ps
       after it (108 ps mean)
     - 25 ps between neighbouring slices' ``clk`` pins
     - 50 ps (35 ps in release 1.0)
   * - ``deal_*``, ``res_ready``, ``ctl_mode``, ``rst_n``
     - the top's registers in its strips, through repeaters
     - a flop's clock to output and the repeaters, with the top's tree
       balanced to the slices' insertion delay
     - included in the margin below
     - 35 ps (20 ps in release 1.0)
   * - ``scan_in``
     - the previous slice's ``scan_out`` or a top scan port
     - 0 at a port
     -
     - 0

Release 1.0 set these minima from margins measured on the top's global
routes while the slices were clocked ahead of the top (84 ps on the hops
between slices, 148 ps at the source port register's data and 45 ps at
the deal, result-ready, mode and reset inputs, runs/top_route_fourth.rst).
With the top's tree balanced to the slices' mean, the top's own check of
the slices' input hold on release 1.0's sign-off parasitics at FF left at
least 35.5 ps (base) and 38.4 ps (final) at the ``src_in_*`` pins and 33.5
and 31.7 ps at the north inputs (runs/hold_groups_release_1_0.rst). Each
minimum rose by 15 ps in release 1.1, which leaves at least 16 ps there;
flat timing judges the budgets (runs/own_checks.rst). With these minima,
the register files' clock and the scan chains' order below, the slice's
hold cells fell from 2,403 to 478 in the base and from 1,999 to 616 in
the final revision (runs/hold_recovery.rst).

The top's west inputs keep the specification's minimum of 0 from the mean
arrival. Each reaches its port register through its port buffer and the
register's enable mux alone (about 26 ps at FF), while the register is
clocked after the reference and OCV takes 5% of the latency from each
side, so before repair each misses hold at FF by about 37 ps on placement
estimates (runs/hold_groups_release_1_0.rst). Release 1.0 let hold repair
pad the register's D pin, behind the mux, with about six buffers a bit
(6,268 in the base): the enable (``src_valid``, ``idx_valid``, about 520
muxes each) passes the same pin, so its setup paid for the data's hold,
and ``idx_valid`` was the final revision's worst flat setup path (+7.3
ps).

In release 1.1 the top's clock stage puts the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) on the data leg, between the port buffer and
the mux, sized to each input's hold slack at FF with 5 ps beyond the
repair's margin, and only where the data leg keeps 150 ps of setup at SS
after them (it has over 500 ps). Per ps of hold at FF a delay cell costs
about the same setup at SS as a buffer, but one ``HB4xp67`` does the work
of two or three ``BUFx2``, and on the data leg the enable's setup pays
nothing. The cells are ``dont_touch``, join the west strip's placement
group, and are used nowhere else: the general don't-use list keeps them
from repair, since on a path whose setup cannot pay for its hold neither
cell serves. An earlier clock branch for the port registers was not tried
again: it was found to leave them about 20 ps late at FF and would take
from the index port registers' hold to the deal registers and from the
scan hops out of the port registers what it gives the inputs
(runs/top_route_fourth.rst).

Flat timing counts the west inputs from the mean arrival over the whole
unit, the slices' registers included. In release 1.0 that mean lay 1.7 ps
(base) and 5.9 ps (final) after the top's own at FF, so flat hold on these
inputs was no worse than the top's, and the layout mode of the top's
constraints times them with the budget alone: release 1.0's layout pad of
22 ps beyond the budget dated from a tree that clocked the slices ahead of
the top, and is gone. In release 1.1 the unit's mean lies 3.9 ps before
the top's at FF in the base and 4.3 ps after it in the final revision,
which the repair's hold margin of 10 ps covers; flat hold at FF is +10.5
ps (base) and +10.6 ps (final) over all paths (runs/release_1_1.rst).

The port registers' clock leaves join the strip's placement group too,
at their registers' centroid: the group keeps other cells out of the
strip, so the tree's leaf buffers had stood east of it, up to 55 um from
their registers, and the top's ECO split leaves over 50 ps of slew at SS.

The top's ECO repairs setup and hold in one session that holds both
corners, and there the port budgets count from the register nearest the
mean arrival over both corners. Sign-off times one corner a run and counts
from the register nearest that corner's mean. In the spare-cell layouts
the two registers differ by about 11 ps at FF, so a west input that the
ECO left at +11.6 ps missed hold at sign-off by 4.7 ps. A hold stage
therefore follows the ECO (``flow/vperm/hold.tcl``). It times FF alone,
with the FF libraries, the slices' fast view and sign-off's FF parasitics
of the ECO's DEF, and gives each endpoint under the repair's 10 ps margin
delay cells on its data leg, before the last gate ahead of the register
(for a port register, on the enable mux's data input, as the clock stage
does). The cells are sized 5 ps beyond the margin, as at the clock stage,
and a leg takes them only where its setup at SS keeps the ECO's 10 ps
setup margin after their delay and OCV, read in an SS session on
sign-off's SS parasitics. Only the new cells are legalized and only their
nets are routed again. The stage is then judged on sign-off's parasitics
of its own DEF (``scripts/check_hold_stage.py``): no new setup, slew, load
or fanout violation at SS, no hold miss at FF, and every endpoint that it
repaired at the margin. An endpoint that it did not touch can move a
little when its neighbours are routed again, and is listed if it ends
under the margin. When nothing is under the margin, the stage saves the
ECO's database as its own.

Even at FF alone the layout tool reads the west inputs' hold a few ps
apart from sign-off: it picks the same reference register, but puts a
clock arrival in front of the input delay that differs from sign-off's
early arrival by 5.1 ps (base, in the inputs' favour) and 9.8 ps (final
revision, against them). The margin covers the first, and the second cost
the final revision's top 189 cells that sign-off did not ask for
(runs/top_hold_stage.rst).

Register files' clock
~~~~~~~~~~~~~~~~~~~~~

The register file's typical view asks 50 ps of hold at its inputs at
every corner, and every macro input comes straight from a register. With
each macro's clock buffer at the level of the leaf buffers, the macros
were clocked 17 ps (FF) and 25 ps (SS) after the mean of the slice's
registers, and their inputs took 1,445 hold buffers in the base
(runs/hold_groups_release_1_0.rst). The write and address paths have over
0.7 ns of setup at SS, and the read data changes no earlier than the
macro's clock to output, about 196 ps at TT.

So the macros are clocked early on purpose: each macro's buffer hangs two
levels of the tree above the leaf buffer nearest to it
(``flow/vperm_slice/clock.tcl``). On release 1.0's tree one level is about
20 ps at FF, so two levels were to clock the macro pins about 40 ps
earlier, which clears the hold need of 20 ps at the worst register file
input plus the repair's 10 ps margin, costs the write and address paths as
much of their 0.7 ns, and gives the read paths the same time. In release
1.1's base slice the macros' clock pins arrive 16.5 ps (FF) and 36.0 ps
(SS) before the registers' mean, against 17.1 and 25.0 ps after it in
release 1.0 (``make macro-clock``, sign-off's parasitics), and the read
data meets hold at the registers that take it by 232.8 ps at FF. The macros' clock
pins are 16 of the 3,209 in the mean arrival that the port budgets and
the top's tree count from, so 40 ps moves that mean by 0.2 ps and the
views and the arrival file keep their meaning; flat timing checks both
revisions (runs/release_1_1.rst). The offsets measured on
release 1.1's layouts are in runs/hold_recovery.rst.

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location before the tree exists, and about
two thirds of a slice's hops then joined flops on different leaves, where
the skew and OCV of two branches stand against a hop that has only the
flop's clock to output. Once the tree stands, each run of flops joined QN
to SI is reordered so that the flops of one leaf follow each other
(``flow/scan/reorder.tcl``): leaves in the order of their members' mean
place in the run, flops within a leaf in their old order, the run's first
and last flops in place. Every chain keeps its flops, length and
polarity, and ``make scan-shift`` traces the chains from the netlist. In
the base slice the hops across leaves fell from 2,096 to 583 of 3,167.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The 3% static drop of the specification is split into 1.0% for the slice and
2.0% for the top. The slice grid is M1 and M2 rails, M5
straps every 2.7 um, M6 straps (0.288 um wide at a 5.4 um pitch), and five
M5 pairs over each macro joined to its M4 bars. Its supply pins are the M6
straps. The top adds M7 straps over everything, joined to the slices' M6
pins where they cross.

The specification gives 1.5 mW a macro. The register file's Liberty view
draws about 4.8 mW at 900 MHz from its two clock pins, so the IR check
judges each macro at that power, which is the stricter basis, and adds
nothing to it, so the sixteen macros draw about 77 mW of a slice. Their current reaches
them along the M6 straps, so the drop along M6 between two M7 taps grows
with the square of the tap spacing. The M7 pitch must also divide the
102.72 um column pitch, so that every slice sees its taps at the same
places and one slice IR check holds for all eight, and it must be a whole
number of 0.064 um M7 tracks. 102.72 um is 1,605 tracks, 3 x 5 x 107, so
the pitches that qualify are 102.72 / 5 = 20.544 um and 102.72 / 15 =
6.848 um (107 tracks).

At 20.544 um the slice dropped 2.20%: 10.6 mV along M6 and 4.4 mV in the
macro grid (runs/slice_signoff_first.rst). Fed along the whole of each M6
strap, with M5 every 2.7 um, it dropped 0.63%, so the grid under M6 alone
stays within the share, and at 6.848 um the span along M6 between taps is
a ninth of what it was (estimate 0.9%). The pitch is 6.848 um. Each pair
is a VDD and a VSS strap 0.576 um wide, VSS 1.28 um (20 tracks) east of
VDD; the kit allows M7 at most 0.64 um wide. The VDD straps lie at 0.352 + 6.848k um from each column's west edge,
which is die x = 6.672 + 6.848k um, and the pairs stand centred on the
slice, so that the M6 ends beyond the outer taps are under 1 um long. One
more pair stands in each channel between columns. The straps take about a
sixth of M7, where the top's signals use 4%. The slice measured 0.62% with
this grid (runs/slice_route_second.rst, runs/slice_signoff_second.rst).

The slice's IR check is fed at these crossings (``scripts/slice_feed_points.py``
writes them into the slice's sign-off configuration), not along the whole
of each M6 strap, so it sees the drop along M6 between taps. The top's
floorplan check compares the taps over every slice with those feed points.
The top's check draws each slice's power at its pins and is fed where the
chip grid's M8 straps land on the top's M7 straps (``scripts/top_feed_points.py``).
With 1.024 um straps the top dropped 2.17% between landings 36 um apart;
at 18 um, from 9 um above the south edge, 1.45% in its whole sign-off run,
which with the slice's 0.62% makes 2.07% of the 3% (runs/top_route_third.rst,
runs/top_signoff_first.rst). The straps are now 0.576 um wide, within the
kit's width limit, and that layout's drop has not been measured. The worst points are clock
buffers in the channels between columns. The landing pitch of 18 um is what
the chip grid must meet (doc/integration.rst).

Vt mix
~~~~~~

Synthesis maps to RVT and LVT, and SLVT goes only to paths that need it, at
most 28% of the cells of each level. The pick loop (about 1,500 cells) and
the crossbar behind the macros (about 2,500) are about a quarter of the
synthesized slice, so even an all-SLVT repair of them stays under the limit.
We aim for 15% or less in the base to leave room for the final drop.
Synthesis gives no SLVT at either level (runs/synthesis.rst). Repair brings
the routed slice to 1.4% (runs/own_checks.rst) and the placed top to 4.0%
(runs/top_place_first.rst). ``scripts/check_targets.py`` measures the share
at each level.

Spare cells
-----------

Once the base's masks are made, a late functional change must be possible
in metal alone: the cells, their places and the fill stay, and only wires
and vias change. Both levels of both revisions therefore carry spare cells
in their base layers, and the top carries the revision bits of ``ID``
(Interface of vperm, "Revisions"). This rule was set before any change was
designed, and spares are not moved for a change.

The cluster
~~~~~~~~~~~

Spares come in clusters of 17 cells, all of kinds that the design already
uses, none SLVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - For
   * - 2
     - ``INVx1_ASAP7_75t_R``
     - inversions, a mux's select
   * - 1
     - ``BUFx2_ASAP7_75t_R``
     - a longer wire or a hold repair
   * - 2 and 2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - two-input logic
   * - 2 and 2
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - and-or logic of three inputs, a register's next state
   * - 2
     - ``AO22x1_ASAP7_75t_R``
     - a two-input mux with one of the inverters on its select (the kit
       has no mux cell), or an and-or of four inputs
   * - 2
     - ``SDFHx1_ASAP7_75t_R``
     - new state, on ``clk`` and the scan chains
   * - 1 and 1
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - the spares' inputs, and a constant for a change

The two flops in fifteen logic cells follow the levels' own share of
flops: 3,167 of the slice's 20,019 placed cells and 3,517 of the top's
22,363 in release 1.1, 16%. Every input of a spare gate is tied, through
the cluster's low tie cell, and every output is open. A spare flop is a
scan flop of the design's own kind: its clock is on ``clk`` (never
``cfg_clk``), its scan enable on ``scan_en``, its data input on the
cluster's low tie, and its scan input is left to the stitch, so the tree
clocks it and a chain holds it (review R27): a change that takes it leaves
the clock nets alone and keeps the new state testable. A flop with every
input tied would never be stitched, and one with its scan enable tied
would load its data in shift.

Count
~~~~~

About 1.5% of each level's cells, in whole clusters, from release 1.1's
placed counts:

::

   slice: 0.015 x 20,019 / 17 = 17.7, so 18 clusters, 306 cells (1.53%)
   top:   0.015 x 22,363 / 17 = 19.7, so 20 clusters, 340 cells (1.52%)

The unit gains 8 x 306 + 340 = 2,788 cells with them.

Where
~~~~~

Clusters go where the registers are. After the first global placement,
before the scan stitch, the centres are chosen among the level's registers
by farthest-first: the first is the register nearest to the registers'
centroid, and each next one is the register farthest from every centre
chosen so far. This keeps the largest distance from any register to its
nearest cluster within twice the least that any choice of as many centres
could give. Each cluster's cells take the free sites nearest its centre, in
the standard-cell rows, and stay fixed there through the rest of the flow;
no cell of a cluster stands over a macro or a slice. In the slice the
centres fall in the band between the macro rows (the queue, the pick and
the crossbar's last level) and in the pin channels beside the macro
columns; in the top, in the west, east, south and north strips and in the
channels between slices.

The largest distance from a register to its nearest cluster is held under
a bound for each level:

* Top, 60 um. A change that takes a spare runs a wire of about twice that
  distance, 120 um, out to the cluster and back. At the flow's wire values
  (32 ohm and 0.173 fF a micron) that is 3.9 kohm and 20.8 fF, about
  40 ps of wire delay (RC/2) and 20 ps more for an x1 gate driving it at
  SS, 60 ps in all: 5.4% of the 1.111 ns period. On release 1.1's placed
  top the rule gave 45.6 um.
* Slice, 21 um. The slice's logic area, the band (97.8 x 26.2 um) and the
  eight pin channels (6 x 28 um each), is about 3,900 um2, 217 um2 a
  cluster: the radius of a cluster's share is 10.4 um, and farthest-first
  keeps within twice that. On release 1.1's placed slice the rule gave
  15.9 um.

The bound holds where the centres are chosen, and the placement stage
stops if it does not. The timing-driven placement after that moves
registers, so the floorplan checks (``make slice-check``, ``make
top-check``) and the frame check of the final revision (``make
final-check``) count the clusters and their kinds and measure the distance
on each layout against the bound without holding them to it. In release
1.2 the final revision's top measured 68.4 um on its layout, since 20
deal registers moved to the north strip after the spares were placed
(runs/spare_cells.rst).

Revision bits
~~~~~~~~~~~~~

``ID[7:0]`` comes from the wrapper ``vperm_revision`` (``u_revision``) in
the top, which synthesis keeps as a black box so that no constant of it is
folded into the read logic. The synthesis script then writes the wrapper's
body into the netlist: for each bit the tie cell of its value drives the
bit, and a tie cell of the other value stands beside it with its output
open (``u_revision.bitN_low`` and ``u_revision.bitN_high``). Setting a bit
in metal moves the bit's net from one tie to the other. The slices have no
revision bits, since no slice pin could carry them to ``ID`` (review R28);
a metal change to a slice also sets a bit of the top's revision.

The scan stitch removes every tie cell without a load, which would take
both the open revision ties and the spares' ties. It spares them by name,
and ``make tie-check`` counts them in each level's routed database (review
R26).

How a metal change is made
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change starts from the base top's last database, after its timing
ECO, and changes only connections: no cell is added, removed, moved or
resized, and the fill stays (``make metal-final``, ``flow/metal.mk``).

#. The RTL change is a patch in ``eco/`` (``eco/metal_rtl.patch`` for
   ``REPLAYs.lost``), and the patched RTL is synthesized to be the
   reference of sign-off's equivalence check. The change sets a bit of
   ``ID``'s revision too.
#. The plan (``flow/metal/plan.py``) finds the nets that the change reads
   by their logic function: the netlist is simulated on 4,096 random
   patterns from its registers, and each net whose values equal a needed
   function (or its inverse) is a candidate. Nets with wiring on M5 and
   above are never taken, since their wires could not be routed again
   without those layers. The plan builds the change from the spare kinds
   (with one input tied, an OAI21 stands in for a NAND2 or a NOR2, a NOR2
   for an inverter), checks the planned cells against the change on the
   same patterns, and chooses spares. ``REPLAYs.lost`` is read one-hot:
   the design's decoded address (``address[2:0] == s``) selects each
   flag, an AO22 for each pair of slices, and a NOR2-NAND2 tree joins the
   pairs, so that each decode net gains one branch where a mux tree would
   load every address bit at each of its muxes. First places follow
   distance (a cell that reads design nets goes to the spare nearest their
   drivers, the others between the cells that feed them, with a cluster's
   buffer on loads over 30 um away); then a timing-driven placement
   (``flow/metal/timing_place.py``) moves cells between the spares of the
   clusters within 125 um of the register block and adds or drops
   buffers, by simulated annealing from a fixed seed, against a wire and
   gate model at SS timed from sign-off's parasitics of the base at the
   tapped nets (``flow/metal/taps.tcl``): arrival, worst slack and slew of
   each tapped net, the base paths that a branch slows, and the slew
   limit. The placement may put a spare buffer on a tapped net, so that
   the design's driver sees one short branch. Spares listed in
   ``flow/metal/avoid_start.txt``, which routing could not reach on this
   base, are left out from the first round.
#. The edits are applied to the database, and a scratch session reads
   the patched DEF with every other net turned into a special net, so the
   router only avoids those wires, and routes the changed nets on M2 to M4
   (review R24). Their wiring is spliced into the patched DEF; every other
   byte stays. A round whose routing leaves violations is planned again
   without the spares on the nets that the violations name.
#. The GDS is streamed as for the top, and sign-off's configuration
   ``vperm_metal`` holds the base layers, pins, outline, ports and M5 to M7
   with V4 to V6 to the start (its frozen check).

Final RTL drop
--------------

The next core stepping adds generated indices, ``base + stride * n`` for
destination element ``n``, with base and stride on the index bus and
``idx_gen`` set on a gather's first beat, so that slides and segment
deinterleaves read no index register (Interface, "Generated indices"). The
drop is kept as a patch on the base RTL (``eco/rtl.patch``) with its own
sign-off configurations, so that both revisions rebuild, and ``ID`` reads
revision 0x01.

Element ``n`` counts from the gather's first beat. For element position
``e`` of the gather's beat ``b``, ``n = b * 512/SEW + e`` with one ``SEW``
throughout, so a one-beat gather at SEW 8 with base 0 and stride 1 returns
source elements 0 to 63. Each 64-bit word of the first beat carries its
own base and stride, and every slice takes its own word, so each must know
which positions it owns: slice ``s`` holds ``e = s * K`` to ``s * K + K - 1``
with ``K = 64/SEW``. The slice takes ``s`` from its ``slice_id`` pins and
counts the gather's beats itself, from its first set after a set with
``deal_last``. The pins are in the base's outline, so the drop needs no new
one.

In the top, the index port register keeps the gather's kind from its first
beat, and for a generated beat the dealt register carries the group's beat
count on ``deal_range`` in place of the range flags. In the slice, the stage
from the deal input register to the queue forms the set's first two element
indices, ``W + stride * s * K`` and one stride more, where ``W`` is the
index of the beat's element 0 (the base, then one stride times 512/SEW more
with each set), and writes them with the stride and three times the stride
into the queue entry. Ahead of the decoded-request register, one adder per
element and a select against the index path form the element's 16-bit
index, its 12-bit byte address and its range flag. A generated set never
falls through from the deal input register to the head, so its result
comes one cycle later than an index beat's, after 9 cycles, within the
specification. The pick, the banks, the crossbar and the release rule are
unchanged.

Generated indices reach every row of a bank. At SEW 8 with base 896 and
stride -128, the eight lanes of ``u_slice_0`` read rows 7 down to 0 of bank
0, and the set takes eight picks. Its last read is latched eight edges
after its first pick, while a new group can write row 0 of the half five
edges after that pick once the half is released. The rule above, release
only with the pick that empties the last set's pending mask, keeps such a
set's reads ahead of the next group's writes.

For a generated beat the slice forms its own range flags, from the group's
beat count that the top puts on ``deal_range``. A count of the slice's own
source beats would not do. The fourth slice of a row still sees 63 beats of
a 64-beat group when the first generated beat can arrive, and at SEW 64
indices 504 to 511 would read zero in ``u_slice_3`` and ``u_slice_7`` only.
The count takes seven of the eight range wires, so the deal keeps its 78
wires in.

Outline, pins, macro placement, taps and the power grid stay as the base
froze them: the final revision's floorplan stages copy them from the base's
floorplan databases (``flow/lib/frame.tcl``), and ``scripts/check_frame.py``
compares the final layouts with the base's floorplans. The drop adds 1,059
synthesized cells to the slice (15,190 to 16,249) and fills its rows to
54.5% by the synthesized measure, against the base's 50.8% and the
estimate of 55%. Its cost in Vt mix, utilization, slack, cells, area and
power is in doc/final_drop_cost.rst.

References
----------

* "A 280mV-to-1.1V 256b Reconfigurable SIMD Vector Permutation Engine With
  2-Dimensional Shuffle in 22nm CMOS", paper 10.1: the register file
  (Fig. 10.1.2) and the permute crossbar (Fig. 10.1.3).
* "Register Grouping (LMUL) in RISC-V": section 1, "Hardware Architecture for
  Arbitrary Register Grouping", and section 5, "Limitations and Corner
  Cases".
* "Appendix G: Vector Processors": strip-mined loops and their overhead,
  page G-18.
