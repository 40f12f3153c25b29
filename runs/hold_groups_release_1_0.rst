Hold padding of release 1.0 by path group
=========================================

Release 1.0 places about 26,500 cells for hold: 2,403 in each base slice,
1,999 in each final slice, and 7,853 (base) and 7,255 (final) in the top.
This record measures where they went, on the layouts of release 1.0's
release run (commit ``29037da``, runs/release_1_0.rst), before any change
for release 1.1.

How it was measured
-------------------

``scripts/hold_groups.tcl`` (``make hold-groups``, ``make
final-hold-groups``) reads a level's last database (the slice's final
stage, the top's ECO) with the slow and fast corners of the layout flow
and the layout mode of the constraints (``scan_en`` free, so that scan
hops are timed at the functional period; the top's west inputs with their
22 ps layout pad of that release). For every cell that hold repair put in
(instances ``hold<N>``), it finds the endpoints of the hold paths through
it at FF and SS. Each of those endpoints is timed on placement estimates
twice: with the cells in, and with all of them removed, which gives the
slack that repair started from. A cell is counted in the group of the
endpoint that it reaches with the least hold slack without the cells; the
path's startpoint and endpoint name the group. Slacks are in ps, worst
and median over the group's endpoints (worst / median). The cells that repair chose are
counted per group (``R``, ``L``, ``SL``: RVT, LVT, SLVT).

Placement estimates are not sign-off's parasitics; the table shows where
the cells stand and what they cure, not sign-off's slack.

Slice, base (2,403 cells)
-------------------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - endpoints
     - hold FF without
     - hold FF with
     - hold SS without
     - setup SS without
     - cells chosen
   * - register file inputs
     - 1,445
     - 742
     - -19.8 / 1.9
     - 15.6 / 32.1
     - 30.2 / 75.6
     - 723.0 / 820.8
     - BUFx2 1,175, BUFx4 270
   * - scan hops
     - 793
     - 775
     - -7.7 / 15.2
     - 18.2 / 29.0
     - 1.5 / 50.1
     - 641.5 / 920.9
     - BUFx2 779, BUFx4 14
   * - north inputs
     - 88
     - 72
     - 7.3 / 12.9
     - 26.1 / 30.1
     - 5.5 / 15.4
     - 322.8 / 531.9
     - BUFx2 57, BUFx4 31
   * - source inputs
     - 65
     - 65
     - 29.0 / 30.3
     - 40.4 / 42.9
     - 28.2 / 31.7
     - 703.6 / 732.2
     - BUFx2 63, BUFx4 2
   * - inside the slice
     - 12
     - 12
     - 16.0 / 18.8
     - 28.0 / 30.5
     - 55.2 / 59.8
     - 895.7 / 904.1
     - BUFx2 12

Slice, final revision (1,999 cells)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - endpoints
     - hold FF without
     - hold FF with
     - hold SS without
     - setup SS without
     - cells chosen
   * - register file inputs
     - 1,186
     - 668
     - -23.8 / 2.6
     - 13.5 / 28.7
     - 21.8 / 71.0
     - 709.6 / 832.5
     - BUFx2 923, BUFx4 263
   * - scan hops
     - 660
     - 631
     - -8.2 / 13.6
     - 12.0 / 27.5
     - 2.4 / 49.0
     - 639.9 / 925.2
     - BUFx2 638, BUFx4 22
   * - north inputs
     - 96
     - 80
     - 5.9 / 22.8
     - 27.7 / 35.2
     - 2.5 / 27.4
     - 331.4 / 513.0
     - BUFx2 75, BUFx4 21
   * - source inputs
     - 57
     - 57
     - 24.7 / 29.2
     - 36.3 / 41.4
     - 26.5 / 35.5
     - 694.1 / 726.2
     - BUFx2 55, BUFx4 2

Top, base (7,853 cells)
-----------------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - endpoints
     - hold FF without
     - hold FF with
     - hold SS without
     - setup SS without
     - cells chosen
   * - west inputs to port registers
     - 6,268
     - 1,029
     - -61.0 / -36.7
     - 13.0 / 39.3
     - -51.2 / -25.5
     - 247.0 / 345.7
     - BUFx2 3,293, BUFx4 1,902, BUFx2 LVT 939, BUFx2 SLVT 128, BUFx3 6
   * - scan hops
     - 969
     - 699
     - -13.7 / 13.5
     - 16.7 / 27.4
     - 17.8 / 45.9
     - 815.0 / 936.2
     - BUFx2 692, BUFx4 277
   * - other top paths
     - 255
     - 122
     - 25.3 / 45.8
     - 32.6 / 70.3
     - 88.5 / 107.0
     - 312.2 / 407.7
     - BUFx2 184, BUFx4 71
   * - top outputs
     - 211
     - 190
     - 39.1 / 45.6
     - 56.3 / 61.1
     - 82.3 / 96.0
     - 284.9 / 320.8
     - BUFx2 142, BUFx4 69
   * - slice outputs to the top
     - 115
     - 45
     - 33.2 / 46.7
     - 56.5 / 69.3
     - 101.6 / 106.7
     - 384.6 / 433.1
     - BUFx2 67, BUFx4 48
   * - other inputs
     - 35
     - 16
     - 12.9 / 26.8
     - 24.2 / 88.2
     - 32.6 / 73.1
     - 299.6 / 417.2
     - BUFx2 22, BUFx4 13

Top, final revision (7,255 cells)
---------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - endpoints
     - hold FF without
     - hold FF with
     - hold SS without
     - setup SS without
     - cells chosen
   * - west inputs to port registers
     - 5,685
     - 1,036
     - -49.7 / -22.7
     - 25.5 / 48.3
     - -51.5 / -19.7
     - 218.0 / 353.3
     - BUFx2 3,224, BUFx4 2,180, BUFx2 LVT 189, BUFx2 SLVT 75, BUFx3 LVT 15, BUFx3 1, BUFx12f SLVT 1
   * - scan hops
     - 837
     - 643
     - -7.8 / 14.2
     - 19.2 / 28.2
     - 19.3 / 45.6
     - 416.3 / 935.1
     - BUFx2 632, BUFx4 205
   * - top outputs
     - 614
     - 243
     - 24.5 / 36.5
     - 64.7 / 74.5
     - 67.0 / 92.8
     - 215.4 / 310.9
     - BUFx2 358, BUFx4 256
   * - other top paths
     - 100
     - 92
     - 23.9 / 43.9
     - 44.3 / 55.5
     - 91.1 / 122.8
     - 126.1 / 289.7
     - BUFx2 84, BUFx4 16
   * - other inputs
     - 17
     - 13
     - 12.9 / 27.5
     - 35.5 / 41.9
     - 35.4 / 53.8
     - 361.8 / 5605.5
     - BUFx2 13, BUFx4 4
   * - slice outputs to the top
     - 2
     - 2
     - 48.7 / 54.4
     - 60.3 / 70.5
     - 119.6 / 125.2
     - 465.2 / 680.4
     - BUFx4 1, BUFx2 1

No cell of either top pads a path from the top's registers to the slices'
inputs, and none pads the index port registers' paths to the deal
registers: the top's padding is on its west inputs (80% in the base, 78%
in the final revision), on scan hops, and on outputs and register paths
that meet hold by 25 ps or more without it on placement estimates.

Where the cells came in
-----------------------

Counts of ``RSZ-0032`` in the stage logs of the release run:

=====================  ============  ============  ============  ============
stage                  slice base    slice final   top base      top final
=====================  ============  ============  ============  ============
clock tree             1,376         1,266         5,429         4,980
global route           495           308           2,026         1,372
detailed route         542           425           372           679
ECO                    \-            \-            26            224
=====================  ============  ============  ============  ============

The slices' sums exceed their counts by the few cells that later repairs
took out again. The top's clock stage stopped at the buffer limit with hold
still open (``RSZ-0064``), and global route finished it. Every stage
repairs to a hold margin of 10 ps on its own estimate of the wires, so an
endpoint that dips under it at any stage keeps the cells: of the base
slice's 793 scan-hop cells, 69 came at the clock stage, 271 at global
route and 453 at detailed route, and the top's outputs and the paths that
meet hold without their cells got theirs at global route.

Causes, group by group
----------------------

West inputs (top). The budget gives each west input a minimum delay of 0
from the mean clock arrival. On the base's placement estimates,
``idx_data[90]`` reaches its port register through its port buffer
(9.4 ps at FF) and the register's enable mux ``AO32x1`` (16.7 ps), while
the register is clocked 59 ps after the reference at FF: about 35 ps of
that is the register's own lateness on those estimates and the rest is
OCV, 5% taken off the reference's latency and added to the register's.
With the layout's pad of 22 ps the input missed hold by 66 ps. Repair
padded the register's D pin, behind the mux, with about six buffers, and
the enable (``idx_valid``, 520 muxes) passes the same pin: its setup to
``port_data[90]`` fell from 262 ps without the cells to 12.7 ps in flat
timing, and ``idx_valid`` is the final revision's worst flat setup path
(+7.3 ps, to ``u_group_control.credit``). The data leg itself had 533 ps
of setup at SS.

The west inputs' pad. In release 1.0 the unit's mean arrival at FF lay
1.7 ps (base) and 5.9 ps (final) after the top's own (``make
flat-arrival``, runs/release_1_0.rst), so flat hold on the west inputs is
no worse than the top's. The pad's reason (the slices clocked ahead of
the top at FF) no longer held; it cost 22 ps of padding on each of 1,029
inputs.

Register file inputs (slice). The macro's typical view asks 50 ps of hold
at its inputs at every corner. Every macro input comes straight from a
register. The macros' clock buffers hung at the level of the leaf
buffers, and with the macros' 50 fF of clock pins behind them the macros
were clocked after the registers that launch into them
(``scripts/macro_clock.tcl``, sign-off parasitics, late arrival):

==========  ==================  ==================  ==================  ==================
corner      registers, base     macro pins, base    registers, final    macro pins, final
==========  ==================  ==================  ==================  ==================
FF          119.0 mean          136.1 mean          118.4 mean          137.8 mean
SS          196.7 mean          221.7 mean          193.8 mean          225.3 mean
==========  ==================  ==================  ==================  ==================

The write and address paths had 723 ps (base) and 710 ps (final) of setup
at SS without the cells, and the read data changes no earlier than about
196 ps after the macro's clock.

Scan hops (both levels). The chains are stitched by location before the
tree exists. In the layouts of release 1.1, before their reordering
(runs/hold_recovery.rst), 2,096 of the base slice's 3,167 hops and 1,342
of the base top's 3,117 hops between top flops joined flops on different
clock leaves. A hop from QN straight to SI has the flop's clock to output (about
40 ps at FF) against the SI pin's hold (6.6 ps), the uncertainty and the
skew and OCV of the two leaves' branches; across leaves that left a
median of 15 ps on placement estimates, and the 10 ps margin at three
stages took one buffer on most of them.

Boundary margins. The plan's margins at the slice's inputs (84, 148 and
45 ps) were measured on the top's global routes while the slices were
clocked ahead of the top. On release 1.0's sign-off parasitics at FF, with
the slices' fast views (the top's own check of the slices' input hold),
the worst slacks at the slices' pins were:

=====================================================================  =======  =======
slice input pins                                                       base     final
=====================================================================  =======  =======
``src_in_*`` (4,168 pins), budget 35 ps                                35.5 ps  38.4 ps
north inputs (680 pins), budget 20 ps                                  33.5 ps  31.7 ps
``scan_in`` (64 pins), budget 0                                        80.3 ps  68.3 ps
=====================================================================  =======  =======

The north inputs are ``deal_*``, ``res_ready``, ``ctl_mode``,
``slice_id`` and ``rst_n``. Each minimum input delay can therefore rise
by about 15 ps and leave 16
ps or more at the top.

The west port registers' clock leaves. The west strip's placement group
keeps cells that are not its members out of the strip, so the tree's
leaf buffers for those registers stood east of it: in the base 42 leaves,
none with its buffer within its registers' bounding box, the farthest
52.7 um outside; in the final revision 60 leaves, none within, the
farthest 55.4 um (``scripts/west_leaves.tcl``, on the ECO databases). The
ECO split 8 leaves in the base, and split 1 and upsized 10 in the final
revision.

The kit's delay cells. Liberty, RVT, rise at 10 ps input slew:

============  ==============  ==============  ==============
cell          FF              TT              SS
============  ==============  ==============  ==============
HB1xp67       14.8 (0.72 fF)  19.9            28.3
HB2xp67       21.7            29.3            42.2
HB3xp67       29.4            39.7            57.8
HB4xp67       37.8            51.1            74.8
BUFx2         16.7 (2.88 fF)  22.2            31.6
============  ==============  ==============  ==============

Per ps of hold at FF, a delay cell costs about the same setup at SS as a
buffer (ratio 2.0 for HB4xp67 and 1.9 for BUFx2 at these loads), but one
HB4xp67 does the work of two or three buffers. The stock don't-use list
bars them with every ``*xp*`` cell. Where a path's setup cannot pay for
the hold that it needs, neither cell serves; on the west inputs the data
leg can pay, the enable cannot.

Commands
--------

``make hold-groups``, ``make final-hold-groups``, ``make west-leaves``,
``make final-west-leaves``, ``make macro-clock``, ``make
final-macro-clock``, ``make boundary-hold`` and ``make
final-boundary-hold`` on the release run's build folder. The last two
(``scripts/boundary_hold.tcl``) read the top's ECO database with the FF
corner alone, the slices' fast view and sign-off's ``FF.spef``.
