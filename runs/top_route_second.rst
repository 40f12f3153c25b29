Top from placement to the final GDS, second run
===============================================

The second run of ``vperm`` through the whole layout, with a stronger grid
in the strips and channels, a buffer on every port that switches, and a
setup and slew ECO on the final database. The slices were the same views
and GDS as in the first run. The outline, the slice places and the pins'
order stand as before. Timing in the stages is the flow's, in the layout
mode of ``constraints/vperm.sdc`` unless a row says otherwise.

Power grid
----------

In the first run the rows of the strips and channels beside the slices had
no M6 straps, so their rails hung on M5 straps fed from up to 42 um away.
Two additions now feed them.

* A second M7 pair stands in each of the three channels between columns
  and in the east strip, at the column pitch of 102.72 um. The column
  straps reach neither.
* M6 straps continue the slices' own M6 straps out to the die edges and
  across the channels. At the heights of the slice rows, these are the
  only M6 heights that no source pin takes. We draw them after pdngen and
  join them to the crossing M5 and M7 straps with copies of pdngen's vias
  (80 straps and 232 vias). pdngen itself lays none there, since its M6
  pitch does not meet the slices' offsets in both rows.

Straps at all sixteen slice heights overflowed the global routes where the
west strip's nets turn into the row channel, so only every fourth height
carries one. The first choice of heights put a strap beside the row
channel and still overflowed there once the ports had buffers. The heights
now lie 10.8 um below and 5.8 um above the channel.

.. list-table::
   :header-rows: 1

   * - Straps beside the slices
     - Flow's drop estimate
     - First global route
   * - none (first run)
     - 3.87%
     - 0 edges
   * - all 16 heights and the M7 pairs
     - 0.37%
     - 654 edges
   * - every second height
     - 0.52%
     - 
   * - every fourth height, the topmost beside the row channel
     - 0.96%
     - 0 edges, 574 with port buffers at their pins
   * - every fourth height, clear of the row channel (this run)
     - 0.64% on the ECO's database, 1.34% by sign-off
     - 0 edges

The estimate is the layout tool's own drop analysis, fed over the M7 pins with
its default activity. It read 3.87% where sign-off read 5.0% on the first
run's layout.

Port buffers
------------

``buffer_ports`` puts a buffer on each of the 1,611 ports with a load right
after the first placement and the scan chains. Each then stands fixed in
the free sites nearest its pin, all within 0.53 um. The buffers and the
ports' own nets are kept from repair, which had turned 386 of them into
inverters when they were left free. A placement that left the buffers
where the placer put them reached 94 um from the pins, and with repair kept
off them the route overflowed in the row channel (1,190 edges with the
first heights of the straps and 215 with the present ones).

ECO
---

``make top-eco`` reads the final database and the parasitics that sign-off
extracted from ``final/final.def`` (``--only parasitics``, about three
minutes), and times the functional mode with ``scan_en`` held low as
sign-off does. It repairs slew with a margin of 20% and setup with a margin
of 10 ps, repairs hold with ``scan_en`` free, legalises only the new and
resized cells, routes the 16 touched nets again and fills. The DEF and GDS
of the ECO then replace the final ones that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - functional setup at the slow corner, sign-off's parasitics
     - -0.005 ns at 18 endpoints, from ``src_valid`` to
       ``u_source_input.port_data[352]``
     - +0.011 ns by the repair's own timing
   * - functional setup, flow's extraction
     - -0.016 ns
     - +0.009 ns
   * - changes
     - 
     - 6 cells resized, 3 slew buffers, 1 hold buffer
   * - router violations
     - 
     - 0

Six resized cells mended the setup misses. The slew limit less the margin
is still not met on the nets from one slice's source outputs to the next,
which are driven from inside the slice and left alone by the top.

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
     - 28,247 (7,887)
     - -0.051 / -0.212
     - +0.014
     - 
     - 
   * - clock
     - 29,531
     - -0.167 / -3.265
     - +0.010
     - 
     - 
   * - groute
     - 30,926
     - -0.178 / -2.929
     - -0.003
     - 0
     - 
   * - route
     - 31,674
     - -0.110 / -1.894
     - +0.014
     - 
     - 0
   * - final
     - 31,674 and fill
     - -0.110 / -1.894
     - +0.014
     - 
     - 0
   * - eco, functional mode
     - 31,678 and fill
     - +0.009 / 0
     - +0.014
     - 
     - 0

As in the first run, the worst paths in the layout mode run from
``scan_en``, which sign-off holds in the functional mode. Of the functional
paths, ``src_valid`` to the source port register missed by 16 ps on the
extracted wires. That path runs through the enable's buffer tree to 512
registers and then through up to nine hold buffers on each data input.

Before and after
----------------

Sign-off figures of the first run and of this one, both on ``--only
timing,layout``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - outline
     - 439.074 x 209.520 um
     - 439.074 x 209.520 um
   * - placed cells (no fill or taps)
     - 23,224
     - 23,783
   * - cell area
     - 2,918 um²
     - 2,997 um²
   * - IR drop on VDD / VSS
     - 5.0% / 5.0%
     - 1.34% / 1.27%
   * - setup slack, functional mode at SS / TT / FF
     - -0.010 / +0.207 / +0.289 ns
     - +0.020 / +0.196 / +0.292 ns
   * - hold slack, functional mode at SS / TT / FF
     - +0.036 / +0.021 / +0.005 ns
     - +0.037 / +0.025 / +0.014 ns
   * - setup slack, shift mode at SS
     - +0.260 ns
     - +0.334 ns
   * - pins over the slew limit at SS
     - 92, of which 84 on the slices' source nets
     - 86, all on the slices' source nets
   * - ports with no buffer
     - 426
     - 0
   * - routing markers at the slices' edges
     - 2,438
     - 2,389
   * - clock latency and skew of ``clk`` at SS
     - 0.359 and 0.030 ns
     - 0.350 and 0.030 ns
   * - port skew of ``clk`` at SS
     - 0.019 ns
     - 0.016 ns
   * - power without the slices
     - 11.1 mW
     - 11.6 mW
   * - wire
     - 530 mm, 282,000 vias
     - 527 mm, 341,000 vias

Sign-off
--------

Sign-off ran its timing and layout groups on the ECO's DEF and GDS
(``--only timing,layout``, 13 minutes on eight jobs). Its grid, power and
ir checks alone gave the same drop.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, parasitics, corners, grid, power, macros
     - pass
   * - clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - pass, setup in the functional mode at SS +0.020 ns from ``idx_valid``
       to ``u_index_input.port_data[113]``
   * - ir
     - pass, 1.34% on VDD at a clock buffer in the first channel (118.7,
       128.8 um) and 1.27% on VSS, against 2%
   * - electrical
     - 86 pins over the 0.32 ns slew limit at SS and 12 at TT and FF, all on
       the nets from one slice's source outputs to the next. Every port has
       a buffer, and capacitance passes.
   * - routing
     - 2,389 markers, all between top wires and the slices' obstructions
       past their north and south edges

The four ``deal_range`` endpoints that missed in the first run now have
0.146 ns to spare, so ``port_beats`` needs no copies. The setup margin now
lies on the valid inputs, whose enables reach all 512 bits of a port
register through a buffer tree and then the hold buffers of each data bit.

The remaining slew misses lie on the source nets between slices, on the
bits 75, 185, 257, 278, 315, 340 and 381 at up to 0.39 ns, and on the bits
318 and 430, which reach 0.317 ns against their input pins' own limit of
0.309 ns. Each net is driven from inside a slice into one input across the
channel, so the slice's own output drivers must mend them. The routing
markers go with the slice's abstract, as in the first run.
