Release 1.1: sign-off of both revisions with the hold padding taken out
=======================================================================

``make -j 4 signoff`` on a clean checkout of commit ``c17c890`` with an
empty build folder: synthesis and layout of both levels of both revisions,
the top's ECO, the whole sign-off run of each of the four configurations
with the release bars (nothing is pending), then the project's own checks
(``make own-checks``). It took 62 minutes on 15 cores. The figures
that the release bars compare with are runs/signoff.csv, recorded by whole
sign-off runs with ``--record`` on layouts of the same flow, built from the
same scripts, constraints and RTL in a build folder of their own
(runs/hold_recovery.rst); the release run laid them out again from an
empty folder.

What release 1.1 changed is in runs/hold_recovery.rst and the plan
("Port budgets and hold", "Register files' clock", "Scan chains by clock
leaf"); release 1.0's padding is in runs/hold_groups_release_1_0.rst.

Sign-off
--------

::

    SIGNOFF PASS vperm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vperm_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vperm_final: 31 passed; not applicable: antenna, rebuilt, faults

=================  ==============  =========  =========  =======  ========  ============  =============
configuration      verdict         setup      hold       IR drop  power     cell area     placed cells
=================  ==============  =========  =========  =======  ========  ============  =============
vperm_slice        PASS (release)  +0.106 ns  +0.012 ns  0.65%    85.2 mW   2,841.8 um2   20,019
vperm              PASS (release)  +0.089 ns  +0.011 ns  1.23%    692.6 mW  2,903.2 um2   22,363
vperm_slice_final  PASS (release)  +0.054 ns  +0.006 ns  0.48%    85.6 mW   3,040.3 um2   21,371
vperm_final        PASS (release)  +0.109 ns  +0.008 ns  1.49%    695.3 mW  2,932.7 um2   22,386
=================  ==============  =========  =========  =======  ========  ============  =============

Release 1.0's figures were +0.177, +0.032, +0.021 and +0.015 ns of setup,
+0.009, +0.011, +0.010 and +0.013 ns of hold, 85.5, 695.2, 85.7 and 697.1
mW, 2,981.8, 3,312.6, 3,138.8 and 3,324.7 um2 and 21,764, 27,551, 22,543
and 27,214 placed cells (runs/release_1_0.rst, doc/final_drop_cost.rst).
The final slice's hold, +0.0058 ns at SS, is on ``deal_range[3]`` into
the index queue, with the north inputs' new minimum of 35 ps; the flow's
detailed-route repair, on one extraction for both corners, saw +0.011 ns
there.

Own checks
----------

Every own check passed on both revisions.

=======================================  ===================  ===================
check                                    base                 final
=======================================  ===================  ===================
flat timing, func and shift              PASS / PASS          PASS / PASS
flat setup at SS (func)                  +85.1 ps             +53.6 ps
flat hold at SS / FF (func)              +43.7 / +10.5 ps     +28.7 / +10.6 ps
four-state reset check                   PASS                 PASS
targets (check_targets.py)               16 passed, 0 failed  16 passed, 0 failed
frame against the base floorplans                             10 of 10 rules at
                                                              each level
scan shift, slice and top (every chain)  PASS / PASS          PASS / PASS
=======================================  ===================  ===================

Release 1.0's flat figures were +12.7 and +7.3 ps of setup and +9.1 and
+10.0 ps of hold at FF. ``make handoff`` in the same folder gathered the
views of both revisions, and ``scripts/check_lef_pins.py`` found the two
top LEFs alike: ``pass  vperm: size 439.074 x 209.52, 1645 pins with the
same direction and shapes``.

Hold cells by path group
------------------------

``make hold-groups`` and ``make final-hold-groups`` on the release run's
build folder, as in runs/hold_groups_release_1_0.rst (slack in ps on
placement estimates, layout mode, worst / median over the group's
endpoints; "without" with every hold cell removed).

The tables are those of runs/hold_recovery.rst ("The release
configuration"): the release run's four ``groups.txt`` files are equal,
line for line, to those of the layouts that the record was taken from.
Hold cells in each level's last database:

============================  ============  ============  ============  ============
level                         1.0 base      1.1 base      1.0 final     1.1 final
============================  ============  ============  ============  ============
slice                         2,403         478           1,999         616
top                           7,853         3,047         7,255         3,061
unit (8 slices and the top)   27,077        6,871         23,247        7,989
============================  ============  ============  ============  ============

Clocks and boundaries
---------------------

``make flat-arrival`` and ``make final-flat-arrival`` after the run, in the
same folder (mean clock arrival, midway between early and late, in ps):

==========================  ========  ==================  ========  ==================
registers                   base      base, no drivers    final     final, no drivers
==========================  ========  ==================  ========  ==================
whole unit, SS              349.8     337.1               352.6     338.9
the top's, SS               348.1     335.4               340.2     326.6
the slices', SS             350.1     337.4               354.2     340.5
whole unit, FF              219.5     213.4               225.3     218.9
the top's, FF               223.4     217.3               221.0     214.6
index port registers, FF    230.8     224.7               226.6     220.2
the slices', FF             219.0     212.9               225.9     219.4
==========================  ========  ==================  ========  ==================

At FF the unit's mean lies 3.9 ps before the top's in the base and 4.3 ps
after it in the final revision (1.7 and 5.9 ps after it in release 1.0),
so the west inputs, counted from the unit's mean in flat timing, see up
to 3.9 ps less hold there than in the top's own sign-off; flat hold at FF
is +10.5 ps (base) and +10.6 ps (final) over all paths. The hand-off
views' ``max_clock_tree_path`` at SS and zero slew is 373.7 ps (base) and
380.3 ps (final), 37 to 41 ps above the unit's mean without drivers
(doc/integration.rst, "Clocks and resets").

``make boundary-hold``, ``make macro-clock`` and ``make west-leaves`` and
their ``final-`` twins in the same folder gave the figures of
runs/hold_recovery.rst: the slices' input pins keep at least 29.6 ps
(base) and 24.9 ps (final) of hold at FF at the top, the macros' clock
pins arrive 16.5 ps (base) and 12.2 ps (final) before the registers' mean
at FF, and 47 of 51 (base) and 58 of 61 (final) west port register leaves
have their buffer within their registers' bounding box.
