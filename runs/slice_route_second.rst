Slice layout, second run
========================

The slice built again from the RTL of commit ``b504913`` through every layout
stage to GDS and views (``make slice-final slice-views``, eight threads), and
judged by sign-off's logic, layout, decks and timing groups
(``--only logic,layout,decks,timing`` into ``build/signoff/vperm_slice.r2``).
The outline (97.848 x 83.160 um), the macro places and the pins' order along
each edge stand as in the first run. Four things changed, each for a miss
that the first run or the top's layout showed.

* ``slice_id[2:0]``, a new input on the north edge (review R15). The base
  reads it nowhere, so the synthesized netlist is the same logic (15,190
  cells against 15,211; synthesis differs by run).
* The standard-cell rows stop one row (0.27 um) short of the north and south
  edges, and the macro rows stay flush with the outline. In the first run the
  M5 straps' end vias on the edge rails reached 23 nm past the outline, and
  the abstract's obstructions with them, so the top's router met them at
  2,389 places along the slices' north and south edges
  (runs/top_route_second.rst). The abstract's obstructions now end at the
  outline.
* Port buffers on the outputs, BUFx6f, for the source nets into the next
  slice, which broke the slew limit at the top (up to 0.387 ns against 0.32).
* A denser grid for the IR drop (runs/slice_signoff_first.rst): core M5
  straps every 2.7 um (35 pairs, stopping 2.9 um from each side so that
  their vias keep clear of the M4 source pins), five M5 pairs over each
  macro instead of three, and the check fed at the M7 taps of the top's new
  pitch, 6.848 um (15 pairs a column).

The first try of the new grid drew one more core M5 pair 0.35 um from the
east edge. Its via pads broke M4 end-of-line and corner spacing against 11
``src_out`` pins (22 markers after detailed routing). Limiting the core straps
to 35 pairs cleared them.

Stages
------

======================  ==========  ==========  ==========  ==========  ==========
figure                  place       clock       groute      route       final
======================  ==========  ==========  ==========  ==========  ==========
cells (with taps)       21,156      23,711      24,165      24,515      51,845
WNS (slow)              +0.040 ns   +0.154 ns   +0.126 ns   +0.144 ns   +0.144 ns
TNS                     0           0           0           0           0
worst hold (fast)       +0.008 ns   +0.010 ns   +0.011 ns   +0.011 ns   +0.011 ns
overflow                                        0
DRC violations                                              0           0
======================  ==========  ==========  ==========  ==========  ==========

Global routing ends without overflow. M6 (63%) and M4 (61%) are the fullest
layers, as before. The whole flow took under ten minutes.

Sign-off
--------

Every check of the four groups passed but one, and antenna and frozen had
nothing to judge::

  PASS  slack        36 of 36 items passed, 377 s
  PASS  electrical   13 of 13 items passed, 375 s
  PASS  routing      6 of 6 items passed, 397 s
  PASS  drc          3 of 3 items passed, 862 s
  FAIL  ir           2 of 4 items passed, 928 s
          fail pending/drop/VDD: nothing fails under the pending row vperm_slice:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row vperm_slice:ir:drop/VSS: remove the row

The IR failure is the pending list's: the drop now passes and its rows were
removed. The feed points of this run lay 0.064 um west of the final taps
(VSS 0.032 um), which were moved onto M7 tracks afterwards.

==============================  ======================  ======================
figure                          first run               second run
==============================  ======================  ======================
setup slack (func, SS)          +0.120 ns               +0.178 ns
hold slack (func, FF)           +0.010 ns               +0.010 ns
worst slew (SS)                 under 0.32 ns           0.286 ns
placed cells                    21,775                  22,480
cell area                       3,029 um²               3,063 um²
signal wire                     273.7 mm                256.1 mm
power on the workload           109.6 mW                109.7 mW
IR drop, VDD                    2.20 %                  0.62 % (4.34 mV)
IR drop, VSS                    2.04 %                  0.61 % (4.28 mV)
abstract past the outline       23 nm north and south   none
==============================  ======================  ======================

The worst VDD drop now lies in bank 7 and the worst VSS drop in bank 8,
both inside the macro grid. The macros draw 103.8 mW of the 109.7 mW, each at
its Liberty power plus the specification's 1.5 mW.

Not run here: the function groups (bench, coverage, mutants, gatesim), which
CI and the whole run cover, and the project group.
