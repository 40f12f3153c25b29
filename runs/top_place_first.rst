Top placement at full size
==========================

The first floorplan and placement of ``vperm``, from the synthesized top with
the slices as black boxes (12,635 cells, 1,827 um²) through the floorplan,
the scan swap, global placement, scan stitching, ``repair_design``,
``repair_timing``, detailed placement and a second ``repair_timing`` on the
global routes. The slices were the abstract and the slow timing view of the
routed ``vperm_slice``. The SDC was ``constraints/vperm.sdc`` in its layout
mode (``scan_en`` free), and clocks were ideal.

Outline
-------

The slice abstract is 97.848 x 83.160 um, 8 um lower than the 91 um that the
plan assumed. The column pitch is the slice width and a channel of about
5 um, rounded to a whole multiple of 0.96 um. That keeps every slice on the
same M5 track offset and lets five M7 strap pitches of whole 64 nm tracks
fill each column.

.. list-table::
   :header-rows: 1

   * - Across
     - Parts
     - Total
   * - West to east
     - west strip 15.984 + 3 x 102.720 + 97.848 + east strip 13.032
     - 435.024 um
   * - South to north
     - south strip 19.016 + 83.160 + 4.960 + 83.160 + north strip 19.224
     - 209.520 um

The die is 435.024 x 209.520 um (aspect 2.08), against the plan's 440 x
225 um. The channels between columns are 4.872 um. The north row stands at
y = 107.136 um, a multiple of 0.192 um, so that its M4 and M6 source pins
lie on the top's tracks. A mirrored slice cannot have both, since the kit's
M4 and M6 track offsets differ by 4 nm. The south row at y = 19.016 um keeps
its M6 pins on track, which are two thirds of the source pins, and its M4
pins lie 8 nm off.

Power grid
----------

The M7 straps come in pairs 1.024 um wide, VSS 1.28 um east of VDD, at a
pitch of 20.544 um (321 tracks), a fifth of the column pitch. VDD lies at
die x = 2.640 + 20.544k um, which is 7.200 + 20.544k um from each column's
west edge, so five pairs cross every slice at the same places and the M6
ends beyond the outer taps are 7.2 um at both sides. With the plan's
scaling the drop along M6 between taps is 0.3% x (20.544 / 20)² x 1.25 =
0.40% (0.41% at the planned 20.8 um). Each slice is joined at 160 M6 to M7
vias. The top's M5 and M6 straps and its rails are kept in the strips and
channels, and no M6 strap runs at the heights of the slice rows.

Results
-------

=================================  =========================================
figure                             value
=================================  =========================================
outline                            435.024 x 209.520 um
cells after placement              22,466 and 7,887 tap and endcap cells
buffers                            9,830
cell area                          3,024 um², 11.6% of the strips and channels
west / east strip                  19.5% / 14.2%
south / north strip                12.1% / 8.0%
column channels / row channel      15.3% / 2.6%
SLVT / LVT share                   4.0% / 6.5% of the cells
scan chains                        8 of 435 or 436 top flops ahead of the
                                   slices, and 44 ``cfg_clk`` flops on chain 8
WNS / TNS (setup)                  -0.027 ns / -0.050 ns
WNS / TNS on global routes         +0.017 ns / 0 ns
hold (ideal clocks)                +0.008 ns
global route overflow              16 gcell edges, each by one track
=================================  =========================================

All overflowing edges lie along the west edge of column 0 (x = 15.39 to
16.53 um), where the source pins of ``u_slice_0`` and ``u_slice_4`` sit in
gcells that the slice blocks whole.

Repair leaves the nets between one slice's ``src_out_*`` and the next
slice's ``src_in_*`` alone. In an earlier run it put 818 buffers on them.

Worst paths
-----------

=======================================  ==========  ================
path                                     placement   global routes
=======================================  ==========  ================
``scan_en`` to ``u_slice_0``             -0.027 ns   +0.019 ns
``scan_en`` to ``u_slice_3``             -0.023 ns   +0.017 ns
``idx_data`` to the index port register  +0.141 ns   +0.054 ns
``idx_valid`` to the credit counters     +0.119 ns   +0.109 ns
result port ``res_data``                 +0.102 ns   +0.122 ns
scan hop ``u_slice_3`` to ``u_slice_4``  +0.123 ns   +0.133 ns
``port_beats`` to ``deal_range``         +0.201 ns   +0.163 ns
slice results to the skid buffers        +0.288 ns   +0.216 ns
deal to ``u_slice_3`` (``deal_valid``)   +0.288 ns   +0.221 ns
=======================================  ==========  ================

In the layout mode ``scan_en`` arrives 400 ps into the cycle, and the
slice's slow view requires it at the slice pin 0.63 ns into the cycle, since
the slice's own enable tree reaches 3,193 flops. That leaves the top about
230 ps for up to 370 um of wire from the pin in the middle of the south edge
to the far slices. The stitch step gives the slices' enables a net of their
own behind one buffer, which took the worst of these paths from -0.063 to
-0.050 ns in a run with one repair. In the functional and shift modes this
path is not timed at the 1.111 ns period.

The tightest functional paths are the ports. ``idx_valid`` and ``idx_ready``
enable all 520 flops of the index port register (``vperm_index_input.sv``,
the port register's ``if (idx_valid && idx_ready)``), and the source port
register is loaded the same way (``vperm_source_input.sv``, ``if (accept)``).
The enable tree spans the west edge. On the global routes of a run with one
repair it took about 460 ps after the 400 ps input budget, and the path
missed by 0.010 ns. Loading the data on ``idx_ready``
alone, with ``port_valid`` still taking the accept, would leave only the
valid flop on the port's path. The credit counters of
``vperm_group_control.sv`` take ``idx_valid`` through a five-bit adder.

The range flags of the index decode, where ``port_beats`` fans out to 120
comparators along the west strip, missed by 0.108 ns before the first
``repair_timing``. After it they met on the placement estimate but missed by
0.112 ns on the global routes, whose detours in the west strip the estimate
does not see, and the second repair closed them. A copy of ``port_beats``
for each group of index lanes (``vperm_index_input.sv``) would take the
buffer tree off this path. Both estimates use the kit's wire of 32 ohm/um on
every layer, while M4 to M7 have 12 to 20 ohm/um, so the long deal and
result wires should come out faster once routed.
