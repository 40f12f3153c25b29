Metal change of the base top: REPLAYs.lost on spare cells
=========================================================

The change (``eco/metal_rtl.patch``) gives each ``REPLAY`` register its
``lost`` flag and sets ``ID``'s revision to 0x02. On the base top it takes
eight flops, their next-state logic beside the replay counters, and a
read mux into bit 16 of the read hold register, all in the register block
of the south strip, about x = 140 to 160 um and y = 3 to 18 um. The
change is planned by ``flow/metal/plan.py``, routed on M2 to M4 with every
other wire held (``flow/metal/route.tcl``), and judged with a sign-off
configuration of the base top's limits, its frozen table as in
``signoff/vperm_metal.toml`` (``--only`` runs below).

These attempts ran on the base top of the spare-cell layouts built from
commit cd946e2 (runs/spare_cells.rst), each from the same database, with
sign-off's parasitics, slack and electrical checks. The base top itself
reads -4.7 ps of hold at FF on ``idx_data[234]`` in every run below, which
the change does not touch (see runs/hold_fix.rst).

What the rule gives there
-------------------------

The farthest-first rule placed one of the top's 20 clusters in the
register block (cluster 18, 10 um from the counters), two in the south
strip about 45 and 55 um away (clusters 7 and 10), one in the row channel
83 um away (cluster 0) and the rest over 100 um away. The three nearest
clusters hold 45 logic cells and 6 flops. The change needs 8 flops, 8
AOI21 and 47 to 55 other cells, depending on the nets that the netlist
gives: a third of the counters have a net for "counting" or "full", the
others only runs of their low and high bits, and 10,149 of the top's
30,598 nets, among them some of the counters' and the reset's, have wiring
on M5 and above and cannot be taken.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS, worst (endpoints)
     - Slew over 320 ps at SS
     - Load over the limit
   * - 1: each cell to the nearest spare of its kind
     - -0.379 ns (24)
     - 106 pins
     - 1 pin
   * - 2: each slice's cells in one cluster, spare outputs over 30 um
       buffered
     - -0.303 ns (49)
     - 99 pins
     - 1 pin
   * - 3: cells that read design nets beside those nets' drivers first,
       OAI21 standing in for NAND2 and NOR2
     - -0.364 ns (5)
     - 19 pins
     - none
   * - 3 with taps chosen by their driver's distance from the register
       block
     - -0.339 ns (4)
     - 25 pins
     - none
   * - 4: as the last, a routing round that leaves violations gives up
       only the spare nearest each violation
     - -0.342 ns (4)
     - 32 pins
     - none

Attempt 1 took 52 cells (7 AO22, 8 AOI21, 8 flops, 5 inverters, 13 NAND2,
10 NOR2, 1 OAI21) and attempt 4 took 58 (7 AO22, 8 AOI21, 6 buffers, 8
flops, 5 inverters, 13 NAND2 of which 3 are OAI21, 10 NOR2 of which 4 are
OAI21, 1 OAI21). Attempt 1 also ran sign-off's frozen check (no cell added,
removed, moved or resized, M5 to M7 and V4 to V6 unchanged), its routing
check and its equivalence check against the synthesized patched RTL, and
passed all three; the others ran parasitics, slack and electrical only.
Each needed a second routing round: the first
left 5 to 11 end-of-line violations on M2 beside held wires in cluster 18.

The worst paths run from ``hold_address`` through the read mux into
``read_hold[16]``, or from a counter to a flag flop in cluster 0, with
wires of 80 to 110 um driven by x1 spare cells and by the design's own x1
cells whose nets gained a branch. The slew failures are the same wires.

Cause
-----

The change is about 55 cells at one place, and the spare rule spreads
the top's 340 spare cells by distance, not by the number of registers:
the register block has 175 registers and one cluster. Everything past the
three nearest clusters is 80 um or more away, and the spares' x1 drive
cannot move such a wire within the 320 ps slew limit at SS. The four
attempts differ in where the cells go and how taps are chosen, and none
reached zero; the best has 4 setup endpoints and 25 slew pins. The
change therefore stays open in ``vperm_metal``'s sign-off (signoff/pending),
with the checks of the method itself passing.

The count alone shows why no placement reached zero. The four clusters
within 110 um of the register block (18, 7, 10 and 0) hold 60 spare logic
cells: 8 each of flops, AOI21, AO22, NAND2, NOR2, OAI21 and inverters, and
4 buffers. The release plan needs 8 flops, 8 AOI21, 7 AO22, 5 inverters and
24 cells from the NAND2, NOR2 and OAI21 pool (13 NAND2, 10 NOR2 and the
final OAI21), which is exactly the 24 that those clusters hold, with room
for no more than their 4 buffers. The second routing round gave up two of
cluster 18's spares (an AOI21 and a NAND2) for M2 violations beside held
wires, which leaves 7 AOI21 for 8 flags, so at least one flag's cells and
the buffers go to clusters 106 to 153 um away (19, 15 and 5). This is an
inventory by count, not a run, and it is why a fifth placement was not
tried.

A rule that sized clusters by the registers around them, or put a second
cluster of flops and AO22s in the register port, would have served this
change; the rule is not changed for it, since spares are placed before a
change is known.
