Hold padding taken out at its causes (release 1.1)
===================================================

The runs that decided release 1.1's changes to the hold padding, in order,
failed ones too. The padding of release 1.0 and its causes are in
runs/hold_groups_release_1_0.rst. Counts are the cells put in for hold
(``hold<N>`` and ``hold_delay<N>``) in each level's last database; group
tables come from ``make hold-groups`` and ``make final-hold-groups`` as
described there. Every run was made on this machine with the thread
counts that the make files pin.

Slice, first: budgets and the register files' clock
----------------------------------------------------

Changes: the slice's minimum input delays raised by 15 ps (50 ps on the
source hop, 35 ps on the north inputs), and each macro's clock buffer hung
two levels of the tree above the leaf buffer nearest to it.

Cells: 2,403 to 1,397 in the base, 1,999 to 1,388 in the final revision.
The register file inputs fell from 1,445 to 255 cells and the source
inputs from 65 to 1, but the scan hops rose from 793 to 1,080 (base) and
from 660 to 1,047 (final): many of release 1.0's buffers on a register's
output served both a macro input and the next flop's SI, and the hops
kept their need once the macros no longer asked for the buffer.

Slice, second: scan chains by clock leaf
----------------------------------------

Change: ``flow/scan/reorder.tcl`` at the clock stage (plan, "Scan chains
by clock leaf"). The hops across leaves fell from 2,096 to 583 of 3,167
in the base and from 2,058 to 612 of 3,221 in the final revision.

Cells: 478 in the base and 616 in the final revision. Setup on the routed
slice +0.096 ns (base) and +0.039 ns (final), hold +0.013 and +0.011 ns,
no routing violation.

The tree without evening out
----------------------------

Evening out the slice's tree (``even_clock_tree``) changed nothing in
release 1.0; with the macros two levels up it changed 51 cells, and the
registers' mean arrival at SS rose from 197.6 ps (release 1.0) to 217.7 ps
on placement estimates. Evened out before the macros joined it, it changed
91 cells and gave 217.6 ps, so the step and not the macros' load moved
the mean. Left as built (203.1 ps, the macros 33 ps ahead of the
registers), the clock stage's setup rose from +0.034 to +0.166 ns, but the
hold cells rose to 618 (base) and 954 (final): the evened tree's smaller
skew saves 140 and 338 cells. The flow keeps the evening, and the top's
tree balances to the slice's mean arrival whatever it is
(``vperm_slice_slow.arrival``: 184.8 ps in the base against 164.0 ps in
release 1.0).

Top, first: delay cells on the west data legs
----------------------------------------------

Changes: the west inputs' layout pad removed, delay cells on each west
data leg at the clock stage (plan, "Port budgets and hold"), and the
scan chains reordered by leaf (1,342 of 3,117 hops across leaves before,
569 after).

The final revision's top came to 2,744 cells (7,255 in release 1.0); its
ECO started from +0.111 ns of setup and +0.016 ns of hold on sign-off's
parasitics. The base's ECO did not end: its detailed routing stood at 18
spacing violations on M2 to M7 after five optimization passes and 300 s,
and the run was stopped; the second attempt's ECO routed clean. The
west port registers' leaf buffers stood east of the strip as before.

Top, second: the port registers' leaves in their strip
--------------------------------------------------------

Change: the west port registers' leaf buffers join the strip's placement
group at their registers' centroid, before the tree is evened out.

=====================================  ===============  ===============
                                       base             final
=====================================  ===============  ===============
delay cells at the clock stage         1,829            1,894
hold buffers at global route           1,068            967
cells, ECO database                    3,047            3,061
ECO: setup before / after (ns)         +0.088 / +0.088  +0.093 / +0.108
ECO: hold after (ns)                   +0.013           +0.014
west leaves with the buffer in the     47 of 51         58 of 61
registers' box; farthest outside       5.1 um           4.7 um
ECO leaf splits                        1                1
=====================================  ===============  ===============

The leaves that stay outside drive flops outside the group as well, so
their buffers do not join it. Placing the leaves in the strip raised the
delay cells from 1,596 to 1,829 in the base.

Global route repaired 1,068 hold buffers in the base. On the extracted
wires of the base's final database (the ECO's input), the west port
registers' hold at FF in the layout mode was at least 16.7 ps and 28.9 ps
at the median, while placement estimates read it 5.3 ps higher at the
median: the global routes read it shorter than either, and the margin of
10 ps that the stage repaired to kept cells that the extracted wires did
not need.

The sign-off runs of this attempt's slices passed every check but two:
``sdc``, since the sign-off configuration still gave the old port budgets
(35 and 20 ps; ``signoff/vperm_slice.toml`` and
``signoff/vperm_slice_final.toml`` now give 50 and 35 ps), and
``record``, since the figures had moved from release 1.0's record. Their
figures: hold +0.0115 ns (base) and +0.0058 ns (final, at SS, from
``deal_range[3]`` with its new budget), setup +0.106 and +0.054 ns, cell
area 2,841.8 and 3,040.3 um2, power on the workload 85.25 and 85.58 mW.

Top, third: hold to 0 at global route (taken out)
-------------------------------------------------

Change tried: the global-route stage repairs hold only where it misses
(``-hold_margin 0``), detailed routing keeping the margin of 10 ps on
extracted wires and the ECO on sign-off's parasitics.

With slices built the same way, the base top came to 2,460 cells (503
hold buffers at global route, 209 at detailed route, ECO hold +0.012 ns)
and the slices to 480 and 630 cells, no fewer than with the margin. With
the second attempt's slices the tops came to 2,961 (base, 1,048 hold
buffers at global route) and 3,108 cells (final, 1,015), against 3,047 and
3,061 with the margin: the global route's repair varies with small changes
upstream by more than the margin saves. The margin stays at every stage,
as in release 1.0.

The release configuration
-------------------------

Release 1.1 takes the changes of the slice's second attempt and of the
top's second. Laid out from the same scripts in a folder of their own
(the layouts that runs/signoff.csv was recorded from, and that the
release run laid out again, runs/release_1_1.rst), the cells per group
after the change are below, measured as in
runs/hold_groups_release_1_0.rst ("without" is with every hold cell
removed).

Slice, base (478 cells, 2,403 in release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - 226
     - 224
     - 2.3 / 17.0
     - 19.1 / 29.1
     - 72.1 / 97.8
     - 756.6 / 801.4
     - BUFx2 224, BUFx4 2
   * - scan hops
     - 175
     - 167
     - -15.7 / 16.5
     - 20.4 / 30.4
     - 0.7 / 54.1
     - 636.8 / 916.6
     - BUFx2 163, BUFx4 12
   * - north inputs
     - 48
     - 48
     - 10.5 / 15.5
     - 22.7 / 27.8
     - 9.6 / 22.3
     - 510.5 / 524.0
     - BUFx2 43, BUFx4 5
   * - inside the slice
     - 27
     - 19
     - 7.0 / 14.7
     - 26.0 / 33.1
     - 41.7 / 57.1
     - 895.2 / 905.7
     - BUFx2 18, BUFx4 9
   * - source inputs
     - 2
     - 2
     - 30.8 / 32.2
     - 41.1 / 41.5
     - 43.2 / 44.6
     - 706.0 / 708.2
     - BUFx2 2

Slice, final revision (616 cells, 1,999 in release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - 361
     - 276
     - 5.8 / 18.8
     - 21.4 / 36.2
     - 81.1 / 107.4
     - 737.6 / 791.5
     - BUFx2 322, BUFx4 39
   * - scan hops
     - 236
     - 197
     - 0.8 / 15.6
     - 17.3 / 30.5
     - 9.4 / 52.5
     - 649.0 / 923.6
     - BUFx2 222, BUFx4 14
   * - north inputs
     - 12
     - 10
     - 7.6 / 26.9
     - 20.2 / 42.5
     - 11.1 / 28.4
     - 429.9 / 516.4
     - BUFx2 12
   * - source inputs
     - 6
     - 6
     - 35.7 / 39.0
     - 47.3 / 51.7
     - 37.0 / 45.2
     - 709.5 / 717.0
     - BUFx2 6
   * - inside the slice
     - 1
     - 1
     - 22.3 / 22.3
     - 34.2 / 34.2
     - 66.8 / 66.8
     - 911.8 / 911.8
     - BUFx2 1

Top, base (3,047 cells, 7,853 in release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - 2,642
     - 1,028
     - -36.7 / -23.0
     - 21.0 / 36.4
     - -32.7 / -20.9
     - 197.8 / 259.9
     - HB4 988, HB1 752, BUFx2 536, BUFx4 277, HB2 62, HB3 27
   * - top outputs
     - 187
     - 184
     - 25.6 / 32.7
     - 38.5 / 45.2
     - 67.7 / 80.4
     - 274.2 / 315.4
     - BUFx2 170, BUFx4 17
   * - scan hops
     - 130
     - 98
     - -11.3 / 15.7
     - 23.8 / 30.2
     - 23.2 / 51.6
     - 804.5 / 931.0
     - BUFx2 93, BUFx4 37
   * - other top paths
     - 36
     - 29
     - 26.6 / 45.0
     - 38.4 / 61.7
     - 100.1 / 109.2
     - 370.9 / 429.1
     - BUFx2 23, BUFx4 13
   * - slice outputs to the top
     - 30
     - 14
     - 28.8 / 37.6
     - 48.6 / 66.5
     - 99.2 / 107.8
     - 366.1 / 519.4
     - BUFx2 23, BUFx4 7
   * - other inputs
     - 22
     - 17
     - 5.7 / 22.5
     - 20.7 / 36.0
     - 21.1 / 47.7
     - 294.5 / 5620.1
     - BUFx2 20, BUFx4 2

Top, final revision (3,061 cells, 7,255 in release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - 2,105
     - 1,030
     - -38.8 / -26.7
     - 9.7 / 25.6
     - -42.4 / -25.2
     - 174.6 / 301.2
     - HB4 974, HB1 786, BUFx2 183, HB2 83, HB3 51, BUFx4 28
   * - top outputs
     - 699
     - 263
     - 36.0 / 49.2
     - 63.0 / 85.1
     - 83.3 / 111.6
     - 234.1 / 340.1
     - BUFx2 447, BUFx4 252
   * - scan hops
     - 182
     - 118
     - -14.1 / 12.1
     - 18.4 / 31.4
     - 11.6 / 48.2
     - 442.2 / 922.3
     - BUFx2 113, BUFx4 69
   * - top registers to slice inputs
     - 49
     - 40
     - -16.4 / 18.0
     - 20.8 / 27.3
     - 12.6 / 70.2
     - 834.7 / 849.6
     - BUFx2 45, BUFx4 4
   * - other top paths
     - 12
     - 9
     - 12.5 / 32.7
     - 35.8 / 45.2
     - 65.7 / 107.3
     - 375.9 / 474.7
     - BUFx2 10, BUFx4 2
   * - other inputs
     - 11
     - 8
     - 16.1 / 34.2
     - 27.0 / 55.4
     - 33.7 / 57.3
     - 345.7 / 414.4
     - BUFx2 11
   * - slice outputs to the top
     - 3
     - 2
     - 45.5 / 46.4
     - 58.3 / 68.3
     - 115.4 / 121.2
     - 564.8 / 700.8
     - BUFx2 3

The delay cells (``HB1xp67`` to ``HB4xp67``, which the stock don't-use
list bars with every ``*xp*`` cell for pin access) routed without a
violation in both tops' detailed routing and ECO (``drc 0`` in their stage
summaries), and sign-off's ``drc``, ``lvs`` and ``routing`` checks passed
on both tops in the release run.

What stays, group by group:

* West inputs: 2,642 cells (base) and 2,105 (final) on 1,028 and 1,030
  inputs, of which 1,829 and 1,894 are delay cells on the data legs; the
  rest are buffers that global route added where its estimates read the
  inputs short. No cell pads the index port registers' paths to the deal
  registers.
* Register file inputs: 226 and 361 cells, one on most of the inputs that
  still need any.
* Scan hops: 175 and 236 in the slice, 130 and 182 in the top.
* The final top's result outputs: 699 cells, which global route put in.
  On the extracted wires of the final database (the ECO's input, layout
  mode, FF) those outputs meet hold by 44.7 ps at the least and 80.3 ps
  at the median with them, so they were not needed; aiming global route's
  repair at 0 did not take them out reliably (third attempt above).

The macros' clock against the registers' (``make macro-clock``, sign-off's
parasitics, late arrival, ps):

==========  ==================  ==================  ==================  ==================
corner      registers, base     macro pins, base    registers, final    macro pins, final
==========  ==================  ==================  ==================  ==================
FF          128.4 mean          111.9 mean          129.0 mean          116.8 mean
SS          218.4 mean          182.4 mean          213.9 mean          184.5 mean
==========  ==================  ==================  ==================  ==================

The macros now arrive 16.5 ps (FF) and 36.0 ps (SS) before the
registers' mean in the base, and 12.2 and 29.4 ps in the final revision,
against 17.1 and 25.0 ps after it (base) in release 1.0. The read data
meets hold at its registers by 232.8 ps at FF and 276.3 ps at SS (base,
sign-off's parasitics), and the register file inputs by 11.5 ps at FF.

The top's hold at the slices' input pins at FF (``make boundary-hold``,
sign-off's parasitics):

==================  ===========  ===========  ===========  ===========
slice input pins    1.0 base     1.1 base     1.0 final    1.1 final
==================  ===========  ===========  ===========  ===========
``src_in_*``        35.5 ps      50.0 ps      38.4 ps      31.5 ps
north inputs        33.5 ps      29.6 ps      31.7 ps      24.9 ps
``scan_in``         80.3 ps      85.9 ps      68.3 ps      90.6 ps
==================  ===========  ===========  ===========  ===========

The west port registers' clock leaves (``make west-leaves``): 47 of 51
(base) and 58 of 61 (final) with their buffer within their registers'
bounding box, the others at most 5.1 and 4.7 um outside it, against none
of 42 and 60 and 52.7 and 55.4 um in release 1.0. The ECO split one leaf
in each revision, none of them the port registers', against 8 (base) and
1 with 10 upsized (final) in release 1.0.

Report lines
------------

Stage logs of the release configuration's layouts:

::

    base slice, clock:   scan chains by leaf: 26 runs, 3167 hops, 2096 across leaves before and 583 after
    base top, clock:     west port registers' leaves placed at their registers: 48
    base top, clock:     scan chains by leaf: 409 runs, 3117 hops, 1342 across leaves before and 571 after
    base top, clock:     west data legs: 1829 delay cells on 1027 inputs
    final top, clock:    west data legs: 1894 delay cells on 1026 inputs
    final top, clock:    west data leg left to repair: idx_last: setup 142.822021 ps
    final top, clock:    west data leg left to repair: idx_gen: 2 loads
    base top, ECO:       before_wns_ns 0.0877 before_hold_ns 0.0021 wns_ns 0.0884 hold_ns 0.0128
    final top, ECO:      before_wns_ns 0.0927 before_hold_ns 0.0143 wns_ns 0.1077 hold_ns 0.0139

Sign-off's whole runs of these layouts with ``--record``:

::

    SIGNOFF PASS vperm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vperm_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vperm (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL vperm_final (not signed off): 26 passed; failed: power, ir, levels; not applicable: lock, antenna, rebuilt, faults, record

The tops' runs started before their slices' runs had written a report,
so ``levels`` found no passing run of the slice, and the final top's
``power`` and ``ir`` could not read the slice's power. Once the slices had
passed, ``signoff run ... --only levels,power --record`` passed
``levels`` and recorded the tops' power (692.64 and 695.32 mW); ``lock``
found no locked copy beside that folder. The release run
judged every check of the four configurations in order (runs/release_1_1.rst).

