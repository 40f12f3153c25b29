Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete case worked through the plan,
and the design carries its fix. R11 was found while the slice's port table
was written, and R12 to R14 while the plan's figures were derived. R15 to
R18 come from a second review of the plan, after the first full layout, and
R19 to R23 from a review of the hold padding of release 1.0, before release
1.1, and R24 to R28 from a review of the spare cells and the metal change
of release 1.2. R29 comes from two bench cases added after release 1.2,
which failed on its RTL. The
figures in the failing cases are the review's estimates, since no flow or
simulation had run. Figures in the fixes are measured, and each names the
run record or document that gives it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 32 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Groups A (half 0) and B (half 1) are loaded. A's last index beat is
       dealt at edge D, but releases reach the top at D+4 at the earliest.
       B's beats dealt from D+1 are tagged half 0 and use A's beat count,
       so at SEW 64 index 5 returns A's element 5.
     - high
     - Load and read half pointers, and a draining state entered when the
       top accepts a gather's last index beat.
     - ``+test=tables``, ``+test=models``, and ``model/group_handover.m``,
       which fails without the draining state
   * - R2
     - The last source beat is accepted at S, and the fourth slice of a row
       writes it at S+5. Marking the half loaded only then puts an index
       beat accepted at S+1 at its result at S+10, and the rest of the
       gather keeps the slip.
     - high
     - A slice marks the half loaded when its write register holds the
       last beat (S+4). The top accepts the first index beat on the second
       edge after the last source beat (S+2), so the boundary beat takes 8
       cycles, as the workload run measures (doc/verification.rst,
       Results).
     - ``+test=workload`` (``latency_cycles`` at most 9,
       ``boundary_latency_cycles``), ``+test=models``, and
       ``model/slice_pick.m``, which fails with the slice's flag four edges
       late
   * - R3
     - Back-to-back 64-beat groups and 64-beat gathers. The half is
       released some cycles after the last index beat, and the next group
       then needs 64 more cycles, so 128 result beats take about 134 cycles
       (489 bits a cycle).
     - medium
     - None to the design, which would need a third half. Two such gathers
       take 135 cycles, since the first index beat waits for the second
       edge after the group's last beat, and the workload run measures 485
       bits a cycle. Gathers at least seven beats longer than their group
       (71 beats or more) run at 512 bits a cycle (plan, "Turnaround
       between groups").
     - ``+test=workload``, ``result_bits_per_cycle`` on 72-beat gathers
       (512) and ``equal_length_bits_per_cycle`` (485)
   * - R4
     - Final drop. A slice that counts its own source beats sees 63 of a
       64-beat group when the first generated beat arrives, so at SEW 64
       indices 504 to 511 read zero in ``u_slice_3`` and ``u_slice_7``
       only.
     - medium
     - For a generated beat the top puts the group's beat count on
       ``deal_range``, within the deal's 78 wires in.
     - ``+test=generated_range`` (final revision): generated gathers taken
       on the second edge after their group's last beat, ``SEW`` 64 on the
       last beat of a 64-beat group in both halves, and indices at and past
       the count
   * - R5
     - A write is in flight and the ``clk`` side has raised its
       acknowledge when ``rst_n`` is asserted. The acknowledge falls while
       ``cfg_req`` is high, the write is done twice after the reset, and
       the second acknowledge is taken for the next request.
     - medium
     - The ``cfg_clk`` front end owns ``cfg_ack``, requests cross as
       toggles served once, and the front end completes an in-flight
       transfer itself while ``clk`` is in reset and holds new ones.
     - ``+test=reset_clk`` and ``+test=reset_cfg``, each reset alone in
       mid-traffic and an access in the first cycle after each reset ends
   * - R6
     - A group without ``src_last``. Beat 64 maps to row 32, wraps to row 0
       and overwrites beat 0, and a count of 65 lets index 2048 at SEW 16
       read word 512.
     - low
     - Count 1 to 64 in seven bits, close the group at beat 64 and set
       ``STATUS.no_last``.
     - ``+test=no_last``
   * - R7
     - The slice's IR check is fed along all of its M6 straps and the top's
       stops at the vias onto them, so the drop along M6 between two M7
       taps is in neither (0.3% at a 20 um pitch, 1.3% at 40 um).
     - medium
     - M7 straps at a fixed pitch that divides the column pitch, with the
       slice's check fed at those crossings and the top's drawing each
       slice's power at its pins. At 20.544 um (VDD at 7.200 + 20.544k um
       from each column's west edge) the slice dropped 2.20%
       (runs/slice_signoff_first.rst); at 6.848 um (0.544 + 6.848k um) and
       with a denser slice grid, 0.62% (runs/slice_route_second.rst).
     - ``scripts/check_top_floorplan.py`` (strap pitch, offset, pairs and
       tracks), and the IR checks of both levels in sign-off
   * - R8
     - Four pairs of macros with 7 um channels make a 94.9 um row, which
       leaves 0.1 um of a 95 um slice for joints and margins, and a 2 um
       halo would take 4 um of each channel.
     - medium
     - Pairs 1 um apart with the outer macros flush with the edge, halos of
       0.5 um, rings over the macros. The slice is 97.848 x 83.160 um and
       its synthesized cells fill 0.508 of the core less the macros
       (runs/slice_place_iq24.rst).
     - ``scripts/check_floorplan.py`` (utilization, macro channels and
       edges, halos) and ``scripts/check_targets.py``
   * - R9
     - A repeater stage between a slice and its skid buffer. When the
       merge stalls, one beat is in the stage and two in the buffer, and a
       third was launched on a ready computed at one entry.
     - medium
     - Two entries plus one for each register stage on that path, or the
       spare stage on the deal path only. The placed top needs no stage
       (runs/top_place_first.rst), so each skid buffer has two entries.
     - ``+test=conflict``, one slice replaying heavily while the others run
       ahead
   * - R10
     - The slice ports were prose with a deal width of "at most 80", so
       pin and track budgets could not be checked.
     - low
     - A slice port table with widths, edges and layers.
     - ``scripts/check_floorplan.py`` (pin edges, layers and source
       partners)
   * - R11
     - The slice's source port carried a five-bit row. Beats ``2r`` and
       ``2r+1`` have the same row, and without the beat's parity a slice
       cannot choose banks 0 to 7 or 8 to 15, so half of every group lands
       in the wrong banks.
     - high
     - The port carries ``src_in_beat[5:0]``, the beat number in its
       group, and the row is ``{half, beat[5:1]}``. The source port grows
       to 521 wires.
     - ``+test=conflict`` and ``+test=sew``, reading both bank sets of
       every pair, and ``scripts/check_floorplan.py``
   * - R12
     - A west strip of about 25 um and an east strip of about 20 um beside
       four 99 um columns and three 5 um channels make 456 um, not the
       440 um given for the top.
     - low
     - Strips sized by their contents. The top is 439.074 x 209.520 um
       (aspect 2.10), with strips of 20.016 um west and 13.050 um east
       (runs/top_route_first.rst).
     - ``scripts/check_top_floorplan.py`` (outline, aspect, channels) and
       ``scripts/check_targets.py``
   * - R13
     - A 91 um slice with two 28 um macro rows leaves a 35 um band, not
       about 39 um, and the source pins of each side would need most of
       its M4 and M6 tracks.
     - low
     - The band is 26.2 um at the slice's 83.160 um height
       (runs/slice_place_iq24.rst). The source pins take M4 in the band
       and M6 along the whole edge.
     - ``scripts/check_floorplan.py`` (pin edges and layers) and the
       slice's routing (runs/slice_route_first.rst)
   * - R14
     - The deal was listed as 79 wires in and one out, but its fields
       (valid, last, gen, half, two SEW bits, 64 element bits and 8 range
       bits) make 78 in.
     - low
     - 78 wires in and ``deal_credit`` out, 79 in all, as in the RTL and
       the plan's slice port table.
     - ``scripts/check_floorplan.py`` (every port placed on its edge)
   * - R15
     - Final drop, SEW 8, a one-beat generated gather with base 0 and
       stride 1. All eight slices are the same block with the same deal
       inputs, and no pin tells a slice its place, so each forms elements
       0 to 7 and the result repeats them eight times. The drop keeps the
       base's pins, so it cannot add one.
     - high
     - ``slice_id[2:0]`` on the slice's north edge in the base, tied to the
       slice's number in the top and read nowhere in the base. The plan
       ("Final RTL drop") defines ``n = b * 512/SEW + e``, with each slice
       counting ``b`` from the gather's first beat.
     - The slice's LEF (pins frozen with ``slice_id``, the same in both
       revisions by ``scripts/check_lef_pins.py``); ``+test=generated``
       (final revision): one-beat gathers at every ``SEW`` where each slice
       must return its own elements, and multi-beat gathers
   * - R16
     - One register write completes, so the request and answer toggles are
       both 1, and the bus then shows another write with ``cfg_req`` low.
       Resetting one domain alone would return its toggle to 0, and the
       other side would serve the stale bus as a new request.
     - high
     - Already handled. ``cfg_rst_n`` never resets the request toggle or
       the front end's synchronizers, and a new request waits until the
       toggles agree. A reset of ``clk`` clears the answer toggle, and the
       front end, which sees that reset through a synchronizer, clears the
       request toggle while it lasts. ``rst_n`` must be held for three
       ``cfg_clk`` periods (Interface, "Clocks and resets"). The run also
       showed that a read in flight when ``rst_n`` falls returns the value
       from before the reset if the ``clk`` side answered first, and the
       interface now says so.
     - ``+test=reset_odd``: each reset alone after an odd number of
       transfers, with a different write on the idle bus, and a request in
       the first cycle after each reset
   * - R17
     - Final drop, SEW 8, base 896 and stride -128: the eight lanes of
       ``u_slice_0`` read rows 7 to 0 of bank 0, so the gather's last set
       takes eight picks. A release at its first pick lets the next group
       write row 0 of the half five edges later, before lane 7 reads it.
     - high
     - Already handled in the base, where a set takes at most four picks.
       ``ctl_release`` and the slice's loaded mark change only with the
       pick that empties the last set's pending mask. The plan states the
       rule for the final drop (Flow control, Final RTL drop).
     - ``+test=release_replay`` (base, four picks, next group waiting);
       ``+test=generated_release`` (final revision, eight picks in every
       slice, the next group waiting on the source bus, groups tagged)
   * - R18
     - The top's M7 straps have a fixed pitch and the slices repeat every
       column pitch. If the pitch did not divide the column pitch, the
       slices of column 1 would see their taps shifted, with longer unfed
       M6 ends beside the edge macros, while one slice IR check judged
       column 0 only.
     - medium
     - Already handled. The column pitch (102.72 um) is a whole number of
       strap pitches (15 x 6.848 um since the second layout, 5 x 20.544 um
       before), so every slice sees the same taps, and the slice's IR check
       is fed at them.
     - ``scripts/check_top_floorplan.py``: ``straps.columns`` and
       ``straps.slice_taps``, which compares the taps over every slice with
       the slice's IR feed points
   * - R19
     - Hold repair pads each west data input at its port register's D pin,
       behind the enable mux, with about six buffers. ``idx_valid`` drives
       520 of those muxes, so every buffer there also delays the enable:
       its setup to ``port_data[90]`` fell from 262 ps without the cells to
       12.7 ps in flat timing, and a delay cell put where repair puts its
       buffers would cost the enable about twice the hold that it buys at
       SS (``HB4xp67``: 37.8 ps at FF, 74.8 ps at SS).
     - high
     - Delay cells only on the data leg, between the port buffer and the
       mux, sized to each input's hold slack at FF and only where the leg
       keeps 150 ps of setup at SS after them; the enable keeps its own
       path, and repair keeps the ordinary buffers (plan, "Port budgets and
       hold").
     - runs/hold_groups_release_1_0.rst (the paths and the cells' delays);
       runs/hold_recovery.rst (the cells per input and the setup after
       them); runs/release_1_1.rst (flat setup of both revisions)
   * - R20
     - An earlier clock branch for the west port registers gives their
       inputs hold, but takes as much from the index port registers' paths
       to the deal registers (one enable mux, about 520 bits) and from the
       scan hops out of the port registers, and the slices' mean arrival at
       FF differs by about 19 ps between the revisions, which one branch
       has to serve.
     - medium
     - Not built. The delay cells on the data legs take the inputs' hold
       without moving any clock, so the deal and scan hops keep theirs.
       The branch tried earlier left the port registers about 20 ps late at
       FF (plan, "Port budgets and hold").
     - runs/top_route_fourth.rst (the branch tried); runs/hold_recovery.rst
       (no cell on the index port registers' paths to the deal registers,
       in either revision)
   * - R21
     - The west inputs' layout pad of 22 ps was set while the slices'
       registers were clocked ahead of the top's at FF, so that flat hold,
       counted from the unit's mean, was worse than the top's. Since the
       tree is balanced to the slices' mean, the unit's mean lies 1.7 ps
       (base) and 5.9 ps (final) after the top's at FF, and the pad costs
       about 22 ps of padding on each of 1,029 inputs for no reason.
     - medium
     - The pad is removed, and the constraints give the derivation. In
       release 1.1 the unit's mean lies 3.9 ps before the top's at FF in
       the base and 4.3 ps after it in the final revision, which the
       repair's 10 ps hold margin covers.
     - runs/hold_groups_release_1_0.rst (the means); runs/release_1_1.rst
       (the means, and flat hold at FF of +10.5 and +10.6 ps without the
       pad)
   * - R22
     - The slice's minimum input delays (35 ps on the source hop, 20 ps on
       the north inputs) rest on margins measured at the top before the
       rebalance (84, 148 and 45 ps). Measured again on release 1.0's
       sign-off parasitics, the slices' pins keep at least 35.5 and 31.7
       ps, so the slices pad for hold that the top already gives.
     - low
     - Each minimum rises by 15 ps (50 and 35 ps), in the constraints and
       in the sign-off configuration's port budgets, which leaves at least
       16 ps at the top by the release 1.0 figures. In release 1.1 the
       slices' pins keep at least 29.6 ps (base) and 24.9 ps (final) at FF.
     - runs/hold_groups_release_1_0.rst; runs/hold_recovery.rst (``make
       boundary-hold``); runs/release_1_1.rst (flat timing)
   * - R23
     - The register file's typical view asks 50 ps of hold at every corner,
       and its clock buffer at the level of the leaves clocks it 17 ps (FF)
       after the slice's mean register: every macro input took about two
       hold buffers, 1,445 in the base slice.
     - medium
     - The macros are clocked early on purpose: their buffers hang two
       levels above the leaves (plan, "Register files' clock"). The write
       and address paths pay the offset from over 0.7 ns of setup, the read
       paths gain it, and the read data's hold keeps over 100 ps.
     - runs/hold_recovery.rst (the macros' clock against the registers',
       the cells left on the register file inputs); sign-off of both
       slices and flat timing (runs/release_1_1.rst)
   * - R24
     - The top routes signals on M2 to M7 and clocks on M4 to M7. An
       incremental detailed route on a routed database also moves
       neighbouring wires and clock trunks, whatever their wire type:
       release 1.1's first base ECO ended with spacing violations on M2 to
       M7. Sign-off's frozen check compares every shape on a held layer,
       so one moved trunk segment on M5 fails it.
     - high
     - Held masks: in a scratch session from the patched DEF every other
       net is special, only the changed nets are routed, on M4 and below,
       and their wiring is spliced into the patched DEF (plan, "How a metal
       change is made"). M5 to M7 with V4 to V6 are held in
       ``vperm_metal``'s frozen table without exception.
     - ``vperm_metal``'s frozen check (``base_layers`` and the held layers)
   * - R25
     - The locked final bench patch accepts only revisions 0x00 and 0x01
       and compares ``ID`` with that after reset, so a final revision
       reading 0x03 fails every run.
     - high
     - The final revision keeps 0x01 and gains the flag in its RTL, since
       it has not shipped; the base with the change reads 0x02, which the
       change's bench patch expects.
     - the final revision's bench (``eco/tb.patch`` and
       ``eco/final_lost_tb.patch``) and ``vperm_metal``'s bench
       (``eco/metal_tb.patch``)
   * - R26
     - Both stitch scripts remove every tie cell whose net has no other
       terminal. The open tie beside each revision bit, and the spares'
       ties, would go at the first placement, and a later metal change
       would then need a new cell, which the base layers forbid.
     - medium
     - The cleanup spares the revision wrapper's ties and the spare
       clusters' ties by name, and a check counts them in each routed
       database.
     - ``make tie-check`` and ``make final-tie-check``, seen to fail on
       release 1.1's layouts
   * - R27
     - Scan enable is connected at the scan swap and the stitch takes only
       scan flops with an open scan input. A spare flop with every input
       tied is never stitched, and one with scan enable tied low loads its
       data in shift, so every bit behind it reads constant.
     - medium
     - Spare flops are scan flops created after the swap and before the
       stitch, with scan enable on ``scan_en``, the scan input left to the
       stitch, only the data input tied and the clock on ``clk``.
     - scan shift through every chain on the base, the final revision and
       ``vperm_metal`` (``make scan-shift``, ``make final-scan-shift``,
       ``make metal-scan-shift``), with the spare flops on the chains
   * - R28
     - No slice pin can carry revision bits to ``ID``, and the slice's
       pins are frozen, so revision bits in the slice would be cells
       without a function.
     - low
     - Revision bits in the top only; a metal change to a slice also sets
       a bit of the top's revision.
     - Interface of vperm, "Revisions"
   * - R29
     - A register request raised while either domain is in reset. The
       front end's request toggle and hold registers are not reset, so a
       write raised and lowered inside ``cfg_rst_n`` is done, and one held
       through it is done again after every answer. The front end sees
       ``rst_n`` only two ``cfg_clk`` edges late, so a write raised in the
       first ``cfg_clk`` cycle after ``rst_n`` falls is acknowledged and
       lost, and a read returns zero.
     - high
     - The front end issues nothing in its own reset. ``rst_n`` also
       clears a reset synchronizer on ``cfg_clk`` in the front end, read one
       edge later (``clk_open``): a request first sampled on the first
       ``cfg_clk`` edge after the fall may complete as one in flight, a
       later one waits for the end of the reset (Interface of vperm, "Where
       requests meet").
     - ``+test=reset_cfg``: a ``MODE`` write raised and lowered inside
       ``cfg_rst_n``; ``+test=reset_clk``: a ``MODE`` write and an ``ID``
       read raised in the first ``cfg_clk`` cycle after ``rst_n`` falls;
       both fail on release 1.2's RTL
