Slice placement at IQ_DEPTH 24
==============================

The placement of ``vperm_slice`` on the committed netlist (``IQ_DEPTH`` = 24,
15,211 cells, register-keeping synthesis), through ``make slice-place``. The
SDC was ``constraints/vperm_slice.sdc`` in its layout mode, with 5% OCV, 10%
on the macros and 35 ps of setup uncertainty. Clocks were ideal. Each input
port now gets a buffer ahead of ``repair_design``, since sign-off wants a
buffer between every switching port and its logic (611 buffers), and
``repair_design`` keeps 10% of the slew and capacitance limits in hand.

Outline
-------

The width stays at 97.848 um, set by the macro rows. The height follows the
synthesized cell area of 2,231 um² at 51% of the core less the macros, which
gives 308 rows, 83.16 um, against 71.82 um on the earlier netlist at depth 16.
The band between the macro rows is now 26.2 um.

Results
-------

=========================  ================================  ====================================
figure                     ``slice_place_first`` (depth 16)  this run (depth 24)
=========================  ================================  ====================================
outline                    97.848 x 71.820 um                97.848 x 83.160 um
utilization, synthesized   0.508                             0.508
utilization, placed        0.617                             0.619 (2,718 um² of cells)
cells after placement      14,422                            20,661 (2,035 taps and endcaps)
scan chains                8 of 321 flops                    8 of 3,193 flops (399 or 400 each)
WNS / TNS (setup)          +0.037 ns / 0 ns                  +0.044 ns / 0 ns
hold (ideal clocks)        -0.006 ns                         +0.008 ns
=========================  ================================  ====================================

``make slice-check`` passes all 40 checks on this placement.

Worst paths
-----------

Without the port buffers the same placement had +0.038 ns of setup slack
and -0.006 ns of hold, with 20,052 cells.

All twenty worst setup paths (43 to 68 ps of slack) start at the pick's
``u_pick.read_byte`` and ``read_bank`` registers and end at
``u_result_buffer.res_data`` or the result entries. On the worst one,
``read_byte[0]`` goes through an inverter and two AND gates into two buffers
in a row, which drive 24 loads each and take 200 ps, before the AO332, OR5
and AO32 levels of the byte select. The path meets the clock, so we propose
no RTL change. If margin is needed later, a copy of the bank and byte select
registers for each crossbar pair (``vperm_pick.sv``) would take the buffers
off the path.
