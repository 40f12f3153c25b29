Top from placement to the final GDS
===================================

The first run of ``vperm`` through the clock trees, global and detailed
routing, fill and the final database, with the GDS of the top merged with
the slice's own. The slices were the abstract and the slow and fast timing
views of the routed ``vperm_slice``, and its final GDS. Repair behind the
tree saw the slow corner with the slow view for setup and the fast corner
with the fast view for hold, in one session. Timing below is the flow's, in
the layout mode of ``constraints/vperm.sdc`` (``scan_en`` free, timed at the
1.111 ns period), on placement estimates up to the tree, on global routes,
and on extracted wires after detailed routing.

Floorplan
---------

The outline grew from 435.024 to 439.074 um, since the west strip is now
20 um wide instead of 16. Everything else stands as before.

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

The M7 straps keep their pitch of 20.544 um and their places on each
slice, with VDD at die x = 6.672 + 20.544k um.

Global route
------------

All of the 16 overflowing gcell edges of the first placement lay on M6
beside column 0's west edge. The guides showed where they came from: nets
from the west strip to the row channel crossed one gcell eastward on M6 into
the slice's edge and ran down on M7 over the slice, because the strip's
upright tracks were full at the mouth of the row channel. The gcell that
holds a slice edge had no capacity on M6 in both places of the edge that we
tried, so each such hop overflows.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow after the tree
   * - west strip 16 um (first placement)
     - 16 edges
   * - column pitch 103.68 um and the slice edges moved 0.08 um or more
       from the gcell boundaries
     - 2 edges
   * - west strip 16 um and a 2 um placement blockage beside column 0
     - 4 edges
   * - west strip 20 um
     - 0 edges

Repair on the global routes put 8,778 buffers on nets into and over the
slices against switching neighbours, which no sign-off limit asks for, and
took the cell count from 31,959 to 43,221. With these cures turned off
(``tools/vperm_layout.tcl``) the same call inserted 4 buffers. The top's
stages then read that file after each database.

An incremental global route after the repairs reported an overflow of 7,808
tracks and then ended without a report, so the stage now routes the
repaired design again in full. That route too ended with no overflow.

Detailed route
--------------

Two faults of the abstract stopped the first detailed routes.

* The mirrored south row has its M4 pins 8 nm off the kit's M4 tracks, as
  planned, and the router found no access to any of them (1,162 pins). A
  second pattern of M4 tracks 8 nm away did not help either. The floorplan
  now moves the M4 tracks by 8 nm over the heights of the south row, from
  19.028 to 102.164 um, and leaves out one track at either end of that
  band. The 356 M4 ports of the west and east edges within the band move
  up by 8 nm onto the moved tracks. Keeping the M4 ports out of the band
  instead crowded the row channel to 3,334 overflowing edges.
* The slice's wires end 23 nm past its north and south edges, and its
  abstract blocks M1 to M6 that far out. Every top wire to an M5 pin of the
  north edges then crossed an obstruction (1,346 shorts on M5 and 1,192 on
  M6). The layout reads a copy of the abstract whose obstructions on M3 to
  M6 end at the slice's edges.

With both, the first detailed route ended with no violation after 236 s on
eight threads. Repair of limits and hold on the extracted wires then
touched 1,317 nets, which routed again without violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps)
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - Violations
   * - place
     - 27,267 (7,887)
     - -0.042 / -0.101
     - +0.010
     - 
     - 
   * - clock
     - 28,933
     - -0.122 / -0.520
     - +0.010
     - 
     - 
   * - groute
     - 30,550
     - -0.107 / -0.888
     - +0.005
     - 0
     - 
   * - route
     - 31,119
     - -0.065 / -0.335
     - +0.012
     - 
     - 0
   * - final
     - 31,119 and fill
     - -0.065 / -0.335
     - +0.012
     - 
     - 0

Setup is at the slow corner and hold at the fast one from the tree on. The
worst setup paths in every stage run from ``scan_en`` to the slices' scan
enables, which the layout mode times at the functional period and sign-off
does not (``scan_en`` is held in the functional mode, and the shift mode
runs at 10 ns). Behind the tree these paths miss by 65 to 140 ps: the
input budget counts from the mean arrival at the top's registers, about
350 ps, while the slices' clock pins are reached some 200 ps earlier. Of
the functional paths, ``idx_data`` into the index port register missed by
up to 28 ps on the extracted wires and ``port_beats`` to ``deal_range`` by
14 ps.

Hold repair put in 3,952 buffers: 1,657 behind the tree, 1,734 on the
global routes and 561 on the extracted wires. Many sit on the source and
index inputs. Their minimum delay of zero counts from the mean clock
arrival, so each input needs its register's hold time, the hold
uncertainty and the derates on some 350 ps of clock tree in delay.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers
     - Tree latency
     - Skew of the tree
     - Registers apart by the timer
   * - ``clk``
     - 237
     - 177 to 378 ps
     - 14 ps
     - 84 ps, derates included
   * - ``cfg_clk``
     - 11
     - 146 ps
     - 0.5 ps
     - 

The tree builder balances the slices' clock pins against their insertion
delay from the views (``max_clock_tree_path``, 129 to 170 ps in the slow
view), and reaches them at 110 to 170 ps, against 280 to 390 ps at the
top's registers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - outline
     - 435.024 x 209.520 um
     - 439.074 x 209.520 um
   * - cells without taps after placement
     - 22,466
     - 19,380
   * - overflow on global routes
     - 16 edges
     - 0
   * - setup WNS on global routes
     - +0.017 ns (ideal clocks)
     - -0.107 ns (propagated clocks)
   * - router violations
     - 
     - 0

Sign-off
--------

Sign-off ran its timing and layout groups on ``build/vperm/final/final.def``
and the merged GDS (``--only timing,layout``, 16 minutes on four jobs). The
slices are timed by their Liberty views, not flat.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, parasitics, corners, grid, power, macros
     - pass
   * - clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - setup in the functional mode at SS -0.010 ns, from ``port_beats[2]``
       to ``deal_range[5]``, 4 of 11,956 endpoints, 0.024 ns in all
   * - electrical
     - 92 pins over the 0.32 ns slew limit at SS, and 426 ports with no
       buffer
   * - routing
     - 2,438 markers, all between top wires and the slices' obstructions
       23 nm past their north and south edges
   * - ir
     - 5.0% drop on VDD and VSS at a clock buffer in the west strip
       (11.4, 139.6 um), against 2%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill or taps)
     - 23,224
   * - cell area
     - 2,918 um²
   * - setup slack, functional mode at SS / TT / FF
     - -0.010 / +0.207 / +0.289 ns
   * - hold slack, functional mode at SS / TT / FF
     - +0.036 / +0.021 / +0.005 ns
   * - setup slack, shift mode at SS
     - +0.260 ns
   * - clock latency and skew of ``clk`` at SS
     - 0.359 ns and 0.030 ns
   * - port skew of ``clk`` at SS
     - 0.019 ns, against 0.056 ns
   * - clock slew
     - 33 ps
   * - power
     - 11.1 mW, without the slices
   * - wire
     - 530 mm, 282,000 vias

The routing markers are the shorts and spacings that the layout's copy of
the abstract avoids. They go once the slice's abstract ends its
obstructions at its edges, or its wires stay inside them.

The drop comes from the rows of the west strip beside the slices, which
have no M6 straps, since the grid keeps M6 off the heights of the slice
rows. Their rails hang on M5 straps fed from the row channel and the edge
strips, up to 42 um away. Letting pdngen lay M6 straps in the strips beside
the rows, outside the heights of the M6 source pins, left those straps out
altogether.

The slew misses sit on two kinds of nets. Inverters behind the index inputs
drive long wires to repair buffers (``load_slew15218`` at 0.45 ns), which
the repair on extracted wires passed at a 5% margin by its own extraction.
The nets from one slice's ``src_out_data[278]`` and ``[185]`` to the next
slice reach 0.39 ns from the slice's own drivers, and the top leaves these
nets alone.

A further run added ``buffer_ports`` after the timed placement, raised the
slew margin on the extracted wires to 20% and repaired setup there as well.
It routed without violations, but missed setup by 152 ps from
``idx_data[401]``, where an inverter behind the new port buffer took 422 ps
on its extracted wire. The flow keeps the settings of the run above.
