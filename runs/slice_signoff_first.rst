Slice sign-off, first whole run
===============================

The routed slice of ``slice_route_first`` (``build/vperm_slice/final``), judged
by the whole sign-off run of ``signoff/vperm_slice.toml`` on eight threads into
``build/signoff/vperm_slice``. The IR check is now fed only where the top's
M7 straps cross the slice's M6 straps, 16 heights at each of five columns
(x = 7.200 + 20.544k um, VSS 1.28 um east), so it sees the drop along M6
between two taps. The layout, its pins and the feed points are unchanged.

Report
------

All checks but two passed, and antenna, frozen, rebuilt, levels, goals and
faults had nothing to judge.

::

  FAIL  ir           0 of 2 items passed, 1114 s
          fail drop/VDD: 2.2027 % (at most 1), 15.4 mV at input1975 (9.153, 80.73)
          fail drop/VSS: 2.0367 % (at most 1), 14.3 mV at gen_bank[8].u_bank.u_macro (19.516, 69.072)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for vperm_slice: run once with --record, and commit it
  figures: ... power_mw=109.64 period_ns=1.111 setup_slack_ns=0.11961 hold_slack_ns=0.009739 ...

==========================  ==============================
figure                      value
==========================  ==============================
setup slack (func, SS)      +0.120 ns
hold slack (func, FF)       +0.010 ns
cells placed                21,775 (3,029 um² of cells)
signal wire                 273.7 mm, 345,321 vias
router violations           0
power on the workload       109.6 mW, 103.8 mW of it in the macros
IR drop                     2.20 % on VDD, 2.04 % on VSS
==========================  ==============================

A second whole run, with both rows on ``signoff/pending``, gave the same
figures and ended ``SIGNOFF OPEN vperm_slice (not signed off): 26 passed;
open: ir, record``.

IR drop
-------

The macros draw 95% of the power, and their current reaches them over the
M6 straps. With the taps 20.544 um apart, a macro halfway between two taps
(banks 3 and 8) sits 15.0 mV below VDD, against 4.4 mV when every M6 strap
is fed along its whole length. About 10.6 mV of that falls along the M6
strap between the tap and the macro, and the rest in the macro grid (V5,
the M5 straps over the macro and their vias onto its M4 bars). The west
edge, 7.2 um from the first tap, loses 6.9 mV on M6.

The worst VDD point lies on a row in the channel between banks 0 and 8,
near the north edge. Each of the four channels holds one M5 strap pair, so
a row there runs up to 4.9 um past its last strap and loses 4.8 mV along
the rails. The middle band, with straps every 5.4 um from both sides, stays
under 3 mV but for the channel mouths (5.4 mV).

We tried three things, each through ``signoff run --only power,ir`` on a
configuration of its own. The first changes the slice's grid: the core M5
straps every 2.7 um instead of 5.4 (35 pairs, the first and last as
before), rebuilt from the floorplan in a separate build folder. Sign-off's
grid, routing, drc, lvs and slack checks passed on it, with +0.121 ns of
setup and +0.010 ns of hold. The other two leave
the slice as it is and move the feed points to show what the M7 pitch
does: a pair every 10.272 um at the same offset, and ten pairs every
10.272 um from x = 2.064 um, so that both edges lie within 3.6 um of a tap.

========================  =====================  =========  =========  ==============================
slice grid                feed points            VDD        VSS        worst point
========================  =====================  =========  =========  ==============================
as built                  all of every M6 strap  1.12 %     1.10 %     channel 0 rail, north
as built                  20.544 um, from 7.2    2.20 %     2.04 %     channel 0 rail, bank 8
M5 every 2.7 um           20.544 um, from 7.2    2.11 %     1.98 %     banks 3 and 8
as built                  10.272 um, from 7.2    1.53 %     1.31 %     banks 11 and 0 (edges)
M5 every 2.7 um           10.272 um, from 7.2    1.53 %     1.31 %     banks 11 and 0 (edges)
as built                  10.272 um, from 2.064  1.31 %     1.25 %     channel rails
M5 every 2.7 um           10.272 um, from 2.064  1.18 %     0.96 %     banks 10 and 1
M5 every 2.7 um           all of every M6 strap  0.63 %     0.55 %     bank 0
========================  =====================  =========  =========  ==============================

The first row is what the slice gave before the feed points were moved. So
neither side can meet 1% alone. The slice needs the denser M5 straps, which
take its own part down to 0.63%, and the M7 taps must then keep M6 under
about 2.6 mV. Scaled from the last two rows, that needs taps about 8 um
apart with one near each edge, or M6 straps several times wider, which the
source bus on M6 can't spare. The
M7 pitch is the top's, so the ir rows stay on the pending list.

We did not adopt the denser M5 straps. The north pins take every second M5
track left free by the straps, so 148 of the 169 north pins moved by up to
1.06 um, while the top is routed to the present views. They gain 0.09 points
on their own. Once the M7 pitch is chosen, the pins should be placed before
the extra straps go in, so that they stay where they are.

Record
------

We did not run with ``--record``. Meeting the IR limit will change the grid,
and with it the layout's slack, wire length and drop, so the figures are not
final. The record row is on the pending list until then.

Not run or not checked
----------------------

- The DRC deck ran on 36 of the die's 90 windows, and 35,862 markers in 12
  rules that stock blocks also break were not judged.
- The register files are black boxes with no layout, and ASAP7 has no LVS
  deck. The GDS's metal was traced to the cells' pins, and no device was
  extracted.
- Macro power, and so the IR drop, is an estimate from Liberty and
  ``macro_mw``. Glitch power is left out.
- Current density was not judged. The kit has no antenna rules.
- The other feed points were judged only on power and ir. The denser M5
  grid was judged on those and on grid, routing, drc, lvs and slack, with
  no whole run.
