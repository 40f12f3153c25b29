Slice placement at full size
============================

The first placement of ``vperm_slice`` at full size, from the floorplan
through global placement, scan stitching, ``repair_design`` and detailed
placement. The netlist was a plain synthesis of the slice at the slow corner
with the RVT, LVT and SLVT libraries, without the register-keeping settings
of the synthesis script. The SDC was ``constraints/vperm_slice.sdc`` in its
layout mode (``scan_en`` free), with 5% OCV, 10% on the macros and 35 ps of
setup uncertainty. Clocks were ideal.

Outline
-------

The width comes from the macro rows: four pairs of 8.36 um macros with a
7 um pin channel, 1 um joints and the outer macros flush with the core edge,
97.848 um on the site grid. The height comes from 1,668 um² of synthesized
standard cells at 51% of the core less the sixteen macros (3,745 um²), which
gives 266 rows, 71.82 um. The first floorplan estimate was 91 um, with a band
of about 39 um between the macro rows. At 71.82 um the band is 14.8 um.

The band then holds too few M4 and M6 tracks for the 520 source pins of each
side at two tracks apart (about 250). The source pins therefore take M4 in the
band and M6 along the whole edge, over the macros too, where M6 is free. Each
``src_in`` bit and its ``src_out`` bit share a height and a layer.

Results
-------

=========================  ==============================
figure                     value
=========================  ==============================
outline                    97.848 x 71.820 um
utilization, synthesized   0.508
utilization, placed        0.617 (2,025 um² of cells)
cells after placement      14,422 (taps and endcaps in)
scan chains                8 of 321 flops
WNS / TNS (setup)          +0.037 ns / 0 ns
hold (ideal clocks)        -0.006 ns
global route overflow      0 gcell edges
=========================  ==============================

Global routing found no edge short of tracks, but 54% of the die asks for more
than 115% of what detailed routing can fill, up to 140% near (63.8, 28.5) um,
at the foot of the south macro row next to the third channel.

Worst paths
-----------

The three worst setup paths (37 to 57 ps of slack) run from the pick's
``u_pick.read_byte`` registers through the crossbar to
``u_result_buffer.res_data``. ``read_byte[6]`` drives 9 pins, and two buffer
trees of 25 and 20 loads take 160 ps before the AO332, OR5 and AO221 levels of
the byte select. The next group (55 to 64 ps) runs from
``u_index_queue.read_pointer`` into ``u_request_decode.head_conflict`` and
``head_same_bank``, the queue head's fall-through read. Neither is limited by
wire: the logic depth and the fanout of the byte selects set them. A copy of
the byte select registers for each crossbar pair (``vperm_pick.sv``) would
take the buffer trees off the path if the margin is needed after the clock
tree.
