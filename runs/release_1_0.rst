Release 1.0: sign-off of both revisions
=======================================

``make -j 4 signoff`` on a clean checkout of commit ``1b0ecd8`` with an
empty build folder: synthesis and layout of both levels of both revisions,
the top's ECO, the whole sign-off run of each of the four configurations
with the release bars (nothing is pending), then the project's own checks
(``make own-checks``). Its second start (below) took 53 minutes on
15 cores. The figures that the release bars compare with come from a
recording run of the same flow (``make signoff SIGNOFF_RECORD=1`` at commit
``1f7cf1b``), which is how runs/signoff.csv was written.

Sign-off
--------

::

    SIGNOFF PASS vperm_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vperm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vperm_final: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================  ==============  =========  =========  =======  ========
configuration      verdict         setup      hold       IR drop  power
=================  ==============  =========  =========  =======  ========
vperm_slice        PASS (release)  +0.177 ns  +0.009 ns  0.58%    85.5 mW
vperm              PASS (release)  +0.015 ns  +0.016 ns  1.22%    695.1 mW
vperm_slice_final  PASS (release)  +0.021 ns  +0.010 ns  0.48%    85.7 mW
vperm_final        PASS (release)  +0.043 ns  +0.007 ns  1.27%    697.1 mW
=================  ==============  =========  =========  =======  ========

Own checks
----------

Every own check passed but the final revision's flat timing: hold -9.7 ps
at FF from ``idx_data[137]`` to its port register (and two more index
bits), and setup -12.4 ps at SS from ``u_result_merge.res_data[151]`` to
its output port. The run then stopped, as ``make signoff`` does on a failed
check, after the rest of the own checks had run.

=======================================  ===================  =============================================================
check                                    base                 final
=======================================  ===================  =============================================================
flat timing, func and shift              PASS / PASS          FAIL / FAIL
four-state reset check                   PASS                 PASS
targets (check_targets.py)               16 passed, 0 failed  16 passed, 0 failed
frame against the base floorplans                             10 rules, 10 passed, 0 failed ; 10 rules, 10 passed, 0 failed
scan shift, slice and top (every chain)  PASS / PASS          PASS / PASS
=======================================  ===================  =============================================================

``make handoff`` gathered the views of both revisions from the same flow in
the working build folder (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC, in ``build/handoff/base/`` and ``build/handoff/final/``), and
``scripts/check_lef_pins.py`` found the two top LEFs alike: ``pass  vperm:
size 439.074 x 209.52, 1645 pins with the same direction and shapes``.

On the way
----------

Two recording runs came before this one, both on clean checkouts.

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
a copy of its buffer takes the registers east of its middle. Done after the
hold repair, the split left one scan path 2 ps short of hold at FF, so it
now comes ahead of the ECO's repairs, whose hold margin is the tree's
10 ps. On the final top that split 7 leaves and upsized 2, and sign-off's
timing group then passed slack and clocks (``--only timing``). The clock
change moves no recorded figure beyond the record's bars, which this run
checks.

This run itself was started once before and stopped when the machine ran
out of memory, with another sign-off run of the final top beside it; the
out-of-memory killer ended the base slice's sign-off. It was started again
in the same folder, alone, and reused the stages that had finished.
