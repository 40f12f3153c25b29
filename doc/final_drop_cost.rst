Cost of the final drop
======================

The final drop adds generated indices to the base (plan, "Final RTL
drop"): per slice a generated start and stride register ahead of the queue,
a gen bit and wider use of each queue entry, and one adder per element with
a select ahead of the decoded-request register; at the top, the gather's
kind and the beat count on the deal. Both revisions are laid out in the
same frame, the final revision's floorplans copied from the base's, so the
difference below is the logic's alone.

Every figure comes from the release run on a clean checkout of commit
``29037da`` (runs/release_1_0.rst): sign-off's whole runs of the four
configurations (``vperm_slice``, ``vperm``, ``vperm_slice_final``,
``vperm_final``), flat timing (``make flat-timing``, ``make
final-flat-timing``) and the targets script (``make targets``, ``make
final-targets``).

====================================  =================  =================
Slice                                 base               final
====================================  =================  =================
synthesized cells (sign-off)          15,190             16,233
utilization, synthesized / routed     0.508 / 0.679      0.545 / 0.715
placed cells, fill and taps left out  21,764             22,543
cell area, routed                     2,982 um2          3,139 um2
Vt mix SLVT / LVT / RVT               8.7 / 8.1 / 83.3%  3.0 / 9.0 / 87.9%
setup slack at SS                     +0.177 ns          +0.021 ns
hold slack                            +0.009 ns          +0.010 ns
power on the workload                 85.5 mW            85.7 mW
====================================  =================  =================

======================================  ==================  ==================
Top                                     base                final
======================================  ==================  ==================
synthesized cells (sign-off)            12,631              12,622
placed cells, fill and taps left out    27,551              27,214
cell area, routed                       3,313 um2           3,325 um2
Vt mix SLVT / LVT / RVT                 10.8 / 6.9 / 82.3%  10.7 / 3.9 / 85.4%
setup slack at SS                       +0.032 ns           +0.015 ns
hold slack                              +0.011 ns           +0.013 ns
flat setup at SS                        +12.7 ps            +7.3 ps
flat hold at SS / FF                    +30.3 / +9.1 ps     +37.1 / +10.0 ps
power on the workload, slices included  695.2 mW            697.1 mW
======================================  ==================  ==================

The slice pays for the drop in rows and in setup margin. Its synthesized
cells fill 54.5% of the rows against 50.8%, close to the planned 55%, and
the routed slice 71.5% against 67.9%. The new worst paths run from the
deal input register's ``SEW`` bits through the generated start's shifts
and adds into the start register and the queue entries, which leaves the
slice +0.021 ns of setup against the base's
+0.177 ns. The SLVT share fell, since the repair met the new
paths with fewer fast cells than the base's macro paths took. Power on the
workload barely moves: the macros draw most of it. The top changes little,
since its part of the drop is a register and a select on the deal.
