Release 1.0: sign-off of both revisions
=======================================

``make -j 4 signoff`` on a clean checkout of commit ``29037da`` with an
empty build folder: synthesis and layout of both levels of both revisions,
the top's ECO, the whole sign-off run of each of the four configurations
with the release bars (nothing is pending), then the project's own checks
(``make own-checks``). It took 58 minutes on 15 cores. The figures
that the release bars compare with are runs/signoff.csv: the slices' rows
from a recording run of the whole flow at commit ``1f7cf1b`` (``make
signoff SIGNOFF_RECORD=1``), the tops' rows from whole sign-off runs with
``--record`` on the tops of runs/top_clock_mean_arrival.rst, laid out by
the flow of this commit.

Sign-off
--------

::

    SIGNOFF PASS vperm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vperm_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vperm_final: 31 passed; not applicable: antenna, rebuilt, faults

=================  ==============  =========  =========  =======  ========
configuration      verdict         setup      hold       IR drop  power
=================  ==============  =========  =========  =======  ========
vperm_slice        PASS (release)  +0.177 ns  +0.009 ns  0.58%    85.5 mW
vperm              PASS (release)  +0.032 ns  +0.011 ns  1.25%    695.2 mW
vperm_slice_final  PASS (release)  +0.021 ns  +0.010 ns  0.48%    85.7 mW
vperm_final        PASS (release)  +0.015 ns  +0.013 ns  1.51%    697.1 mW
=================  ==============  =========  =========  =======  ========

Own checks
----------

Every own check passed on both revisions.

=======================================  ===================  =============================================================
check                                    base                 final
=======================================  ===================  =============================================================
flat timing, func and shift              PASS / PASS          PASS / PASS
four-state reset check                   PASS                 PASS
targets (check_targets.py)               16 passed, 0 failed  16 passed, 0 failed
frame against the base floorplans                             10 rules, 10 passed, 0 failed ; 10 rules, 10 passed, 0 failed
scan shift, slice and top (every chain)  PASS / PASS          PASS / PASS
=======================================  ===================  =============================================================

``make handoff`` in the same folder gathered the views of both revisions (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC, in ``build/handoff/base/`` and
``build/handoff/final/``), and ``scripts/check_lef_pins.py`` found the two
top LEFs alike: ``pass  vperm: size 439.074 x 209.52, 1645 pins with the same direction and shapes``.

Clock arrival by register group
-------------------------------

After the run, ``make flat-arrival`` and ``make final-flat-arrival``
(``scripts/flat_arrival.tcl``, added after this commit and run in the same
folder on its sign-off netlists and parasitics) gave the mean clock
arrival at SS, midway between early and late, in ps:

=======================  =========  ==========  =========  ==========
registers                base       base, no    final      final, no
                                    drivers                drivers
=======================  =========  ==========  =========  ==========
whole unit               332.5      319.1       343.1      330.5
the top's (3,486/3,488)  317.9      304.5       335.8      323.1
index port registers     319.6      306.2       340.0      327.4
the slices'              334.5      321.1       344.1      331.4
latest register          386.3      372.9       393.9      381.2
=======================  =========  ==========  =========  ==========

The hand-off views' ``max_clock_tree_path`` at SS and zero slew is
377.7 ps (base) and 384.6 ps (final), 54 to 59 ps above the unit's mean
without drivers (doc/integration.rst, "Clocks and resets").

On the way
----------

Three runs came before this one, all on clean checkouts.

* Commit ``b8774b9``, west inputs padded 15 ps in the layout: all four
  configurations passed, but the final revision's flat hold missed by
  4.3 ps at FF, from ``idx_data[261]`` to its port register.
* Commit ``1f7cf1b``, 22 ps: ``vperm``, ``vperm_slice`` and
  ``vperm_slice_final`` passed and were recorded, but ``vperm_final`` failed
  one clock check, a slew of 60.99 ps at TT (limit 60) at
  ``u_source_input.port_data[67]``, on a leaf crowded by the west inputs'
  hold buffers. Its figures were recorded all the same.

The top's ECO then gained a clock-leaf repair. Giving every leaf over 45 ps
at SS the next stronger buffer changed 36 leaves and cost 12 ps of setup on
the west inputs, since a stronger leaf clocks its port registers earlier.
Over 50 ps it changed 12 leaves in the base, but the failing leaf of the
final top was already on the strongest buffer, so such a leaf is now split:
a copy of its buffer takes the registers east of its middle (now those
across the longer side of its registers' box, runs/top_clock_mean_arrival.rst).
Done after the
hold repair, the split left one scan path 2 ps short of hold at FF, so it
now comes ahead of the ECO's repairs, whose hold margin is the tree's
10 ps. On the final top that split 7 leaves and upsized 2, and sign-off's
timing group then passed slack and clocks (``--only timing``). The clock
change moved no recorded figure beyond the record's bars, which the next
run checked.

* Commit ``1b0ecd8``, the release run of that commit (started twice, the
  first start stopped when the machine ran out of memory with another
  sign-off run beside it): all four configurations passed with the release
  bars, and every own check but the final revision's flat timing, which
  missed hold by 9.7 ps at FF (``idx_data[137]`` to its port register) and
  setup by 12.4 ps (``u_result_merge.res_data[151]`` to its port). The
  cause was the top's clock tree, balanced to the slices' latest register
  rather than their mean, and the tree now is
  (runs/top_clock_mean_arrival.rst).
