Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete case worked through the plan,
and the plan now carries its fix. R11 was found while the slice's port table
was written. Timing and area figures in the cases are estimates, since no
flow or simulation had run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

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
     - ``+test=tables``, and ``model/group_handover.m`` with its
       counterexample kept as a test
   * - R2
     - The last source beat is accepted at S, and the fourth slice of a row
       writes it at S+5. Marking the half loaded only then puts an index
       beat accepted at S+1 at its result at S+10, and the rest of the
       gather keeps the slip.
     - high
     - A slice marks the half loaded when its write register holds the
       last beat (S+4). The top marks it at S+1 and accepts the first index
       beat no earlier, so the boundary beat takes 8 cycles.
     - ``+test=workload``, latency figure over gathers that start right
       after their group (at most 9)
   * - R3
     - Back-to-back 64-beat groups and 64-beat gathers. The half is
       released some cycles after the last index beat, and the next group
       then needs 64 more cycles, so 128 result beats take about 134 cycles
       (489 bits a cycle).
     - medium
     - None to the design, which would need a third half. The
       specification states 512 bits a cycle for gathers at least six beats
       longer than their group, and the equal-length rate separately.
     - ``+test=workload``, result rate on gathers of 70 beats or more per
       64-beat group (512) and the equal-length rate
   * - R4
     - Final drop. A slice that counts its own source beats sees 63 of a
       64-beat group when the first generated beat arrives, so at SEW 64
       indices 504 to 511 read zero in ``u_slice_3`` and ``u_slice_7``
       only.
     - medium
     - For a generated beat the top puts the group's beat count on
       ``deal_range``, within the deal's 79 wires.
     - Final-drop test with generated indices that reach the last beat of
       a group just loaded (pending until the drop is built)
   * - R5
     - A write is in flight and the ``clk`` side has raised its
       acknowledge when ``rst_n`` is asserted. The acknowledge falls while
       ``cfg_req`` is high, the write is done twice after the reset, and
       the second acknowledge is taken for the next request.
     - medium
     - The ``cfg_clk`` front end owns ``cfg_ack``, requests cross as
       toggles served once, and the front end completes an in-flight
       transfer itself while ``clk`` is in reset and holds new ones.
     - ``+test=reset_clk`` and ``+test=reset_cfg``, each reset alone in mid-traffic and an access in
       the first cycle after each reset ends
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
     - M7 straps at a 20.8 um pitch with a fixed offset, the slice's check
       fed at those crossings, the top's check drawing each slice's power
       at its pins.
     - IR checks of both levels in sign-off, with the pitch recorded
   * - R8
     - Four pairs of macros with 7 um channels make a 94.9 um row, which
       leaves 0.1 um of a 95 um slice for joints and margins, and a 2 um
       halo would take 4 um of each channel.
     - medium
     - Slice of about 99 x 91 um, halos of 0.5 um, rings over the macros.
     - ``scripts/check_floorplan`` in CI (outline, halos, channel widths)
       and the first placement's utilization
   * - R9
     - A repeater stage between a slice and its skid buffer. When the
       merge stalls, one beat is in the stage and two in the buffer, and a
       third was launched on a ready computed at one entry.
     - medium
     - Two entries plus one for each register stage on that path, or the
       spare stage on the deal path only.
     - ``+test=conflict``, one slice replaying heavily while the others
       run ahead
   * - R10
     - The slice ports were prose with a deal width of "at most 80", so
       pin and track budgets could not be checked.
     - low
     - A slice port table with widths, edges and layers.
     - ``scripts/check_floorplan`` against the port table
   * - R11
     - The slice's source port carried a five-bit row. Beats ``2r`` and
       ``2r+1`` have the same row, and without the beat's parity a slice
       cannot choose banks 0 to 7 or 8 to 15, so half of every group lands
       in the wrong banks.
     - high
     - The port carries ``src_in_beat[5:0]``, the beat number in its
       group, and the row is ``{half, beat[5:1]}``. The source port grows
       to 521 wires.
     - ``+test=conflict`` and ``+test=sew``, reading both bank sets of every pair, and
       ``scripts/check_floorplan`` against the port table
