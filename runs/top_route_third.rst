Top from placement to the final GDS, third run
==============================================

The third run of ``vperm`` through the whole layout and its ECO, on the
slices of runs/slice_route_second.rst, whose abstract now ends at the
outline and whose source outputs have port buffers. The outline, the slice
places and the pins' order stand as before. Timing in the stages is the
flow's, in the layout mode of ``constraints/vperm.sdc``; the ECO's figures
use the parasitics that sign-off extracted.

Power grid
----------

The slices dropped 2.20% with the M7 taps 20.544 um apart
(runs/slice_signoff_first.rst), so the M7 pairs now stand fifteen to a
column, 6.848 um apart (102.72 = 15 x 6.848 um, 107 tracks), centred on each
slice. The top's IR check was fed along the whole of every M7 strap before;
it is now fed where the chip grid's M8 straps land on them
(``scripts/top_feed_points.py``), so that it sees the drop along M7 between
landings. Three layouts were built.

* 0.544 um straps with VSS 0.8 um east of VDD. The floorplan check failed
  on ``straps.pairs`` and ``straps.tracks``: 0.8 um is 12.5 M7 tracks, so
  every VSS strap lay off its track, and the westmost VSS strap stood alone
  once its VDD fell outside the die. VSS moved to 0.832 um (13 tracks), and
  the check now allows a lone strap at either end.
* 0.544 um straps, VSS 0.832 um east. Everything but IR passed sign-off's
  timing and layout groups (below). IR failed at 36 um landings.
* 1.024 um straps, VSS 1.28 um east, and an M6 strap at every slice height
  across the channels between columns (every fourth height before), since
  the worst points were clock buffers in those channels. M7 carries 4% of
  the top's signal wiring, so the wider straps cost no routing.

=====================================  ==========  ==========
layout, landings                       VDD         VSS
=====================================  ==========  ==========
0.544 um straps, 36 um landings        2.76%       2.77%
0.544 um straps, 18 um landings        1.86%       1.78%
1.024 um straps, 36 um landings        2.17%       2.17%
1.024 um straps, 18 um landings        1.50%       1.40%
=====================================  ==========  ==========

At 36 um landings the slices' pins sit 14.6 mV below the supply and the
channels' clock buffers 15.2 mV; at 18 um, 9.4 and 10.5 mV. The slices draw
110 mW each, since sign-off counts each macro at its Liberty power plus the
specification's 1.5 mW, where the plan had estimated 32 mW. The last layout
with landings every 18 um keeps the top within its 2.0% share, and the
chip grid must meet that pitch (doc/integration.rst). The 18 um figures came
from ``--only power,ir`` runs on copies of each layout with a configuration
of their own.

Stages
------

======================  ===================  ===================
figure                  0.544 um straps      1.024 um straps
======================  ===================  ===================
place WNS / TNS         -0.050 / -0.072 ns   -0.024 / -0.046 ns
clock WNS / TNS         -0.142 / -0.482 ns   -0.121 / -0.506 ns
groute WNS / TNS        -0.160 / -0.545 ns   -0.152 / -2.608 ns
groute overflow         0                    0
route WNS / TNS         -0.085 / -0.162 ns   -0.074 / -0.246 ns
route hold              +0.013 ns            +0.016 ns
router violations       0                    0
ECO: setup before       +0.060 ns            +0.020 ns
ECO: setup, hold after  +0.057, +0.013 ns    +0.020, +0.016 ns
ECO: touched nets       11                   11
======================  ===================  ===================

The ECO reads sign-off's parasitics, under which the final layouts already
met setup; it repaired slew on eleven nets. The whole layout took about ten
minutes a run on eight threads, and the ECO with sign-off's extraction
another ten.

Sign-off of the second layout
-----------------------------

``--only timing,layout`` on the 0.544 um layout (``build/signoff/vperm.r2``):
placement, parasitics, corners, grid, macros, power, slack, clocks,
constrained and sdc passed. Routing found no marker, where the second run
had 2,389 at the slices' edges, and electrical found no slew miss, where
the second run had 86 on the source nets between slices. Both pending rows
were removed. Exceptions failed only because ``constraints/vperm.sdc`` was
edited while the run was going, so that its lines no longer matched the
exceptions read at the start; it passed on the next layout.
