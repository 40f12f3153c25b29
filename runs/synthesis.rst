Synthesis of both levels
========================

Both levels were synthesized with ``make synth`` at the slow corner (SS,
0.63 V, 100 C) from RVT and LVT cells, four threads each. The slice is
synthesized alone. The top reads the slice as a black box, so its counts
leave the slices out. Registers keep the names and values of the RTL. Each
run took about five seconds.

Index queue depth
-----------------

The queue depth ``IQ_DEPTH`` moves the slice's size most. We swept it over
the accepted range with the same RTL and constraints. The slice grows by about
2,300 cells for each 8 entries, and the top hardly changes.

.. list-table::
   :header-rows: 1

   * - ``IQ_DEPTH``
     - Slice cells
     - Slice registers
     - Slice area (um²)
     - Top cells
     - Top area (um²)
     - All cells (8 slices and top)
   * - 8
     - 11,407
     - 1,972
     - 5,283.2
     - 12,630
     - 1,823.2
     - 103,886
   * - 12
     - 11,993
     - 2,278
     - 5,409.8
     - 12,632
     - 1,823.3
     - 108,576
   * - 16
     - 13,126
     - 2,583
     - 5,581.3
     - 12,644
     - 1,827.0
     - 117,652
   * - 20
     - 14,259
     - 2,889
     - 5,753.2
     - 12,640
     - 1,827.1
     - 126,712
   * - 24
     - 15,211
     - 3,193
     - 5,900.2
     - 12,635
     - 1,826.8
     - 134,323

The slice areas include the sixteen register files (3,669.2 um²). At every
depth the netlists have at most ten buffers and two tie cells, so the counts
without buffers and ties are within ten of those above.

The estimate was about 22,000 placed cells for each slice and 190,000 in
all. Placement adds buffers, about 5 to 10%, so the nearest depth is the
largest, 24, which the RTL now sets. It still misses the estimate: about
16,000 to 16,700 placed cells for each slice and 141,000 to 148,000 in all,
some 5,500 cells short in each slice and 45,000 in all. The slice logic is
smaller than planned. We have neither padded nor cut it.

With ``IQ_DEPTH`` = 24 the ``ID`` register reads 0x5650_1800, not the
0x5650_1000 of the planned depth.

Threshold voltage and timing
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT share
     - SLVT share
     - Area (um²)
     - Slack, layout estimate (ps)
     - Slack, ideal clocks (ps)
   * - ``vperm_slice``
     - 15,211
     - 1.5%
     - 0%
     - 5,900.2
     - +6
     - -19.4
   * - ``vperm``
     - 12,635
     - 0.4%
     - 0%
     - 1,826.8
     - +7
     - +120.7

Both levels meet 1,111 ps by synthesis' estimate of the layout (wires, clock
tree and port buffers), so no SLVT was given. Synthesis spends spare time on
area, so both are near zero there by design. The slack of ideal clocks counts
wires by fan-out alone and leaves the high-fanout nets unbuffered. In the
slice that shows on the path from ``res_ready`` to the result buffer's
occupancy, which layout buffers.

Equivalence
-----------

``make equiv`` proves the slice netlist equal to its RTL, with the sixteen
register files compared at their pins, in about ten seconds. It passes at
``IQ_DEPTH`` = 24.

The check was seen to fail on a bad input. In a copy of the netlist we
changed one AND2 cell in the write enable of the banks into an OR2. The check
found the eight write enables of banks 0 to 7 different, named the changed
cell as the cause, and failed with exit code 1. Pointed at a folder without a
netlist, it failed with exit code 2.

Constraints
-----------

Sign-off's early run read both SDC files on the synthesized netlists, in both
modes. Its constraint and exception checks passed as the configuration
stands. Its budget check passed once the configuration had port entries
beside the locked ones: the slice's budgets (250 ps to and from the
neighbouring slices, 450 ps to and from the top's registers), and those of
the top's ports that the locked limits leave out (the readies, the scan
ports, and the shift mode), all with a BUFx2 driver and 4 fF of load.
