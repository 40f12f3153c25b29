Cost of the final drop
======================

The final drop adds generated indices to the base (plan, "Final RTL
drop"): per slice a generated start and stride register ahead of the queue,
a gen bit and wider use of each queue entry, and one adder per element with
a select ahead of the decoded-request register; at the top, the gather's
kind and the beat count on the deal. Both revisions are laid out in the
same frame, the final revision's floorplans copied from the base's, so the
difference below is the logic's alone.

Every figure comes from the release run of release 1.1 on a clean checkout
of commit ``c17c890`` (runs/release_1_1.rst): sign-off's whole runs of the four
configurations (``vperm_slice``, ``vperm``, ``vperm_slice_final``,
``vperm_final``), flat timing (``make flat-timing``, ``make
final-flat-timing``) and the targets script (``make targets``, ``make
final-targets``).

====================================  =================  =================
Slice                                 base               final
====================================  =================  =================
synthesized cells (sign-off)          15,190             16,233
utilization, synthesized / routed     0.508 / 0.647      0.545 / 0.692
placed cells, fill and taps left out  20,019             21,371
hold cells                            478                616
cell area, routed                     2,842 um2          3,040 um2
Vt mix SLVT / LVT / RVT               2.9 / 8.4 / 88.7%  3.3 / 10.1 / 86.6%
setup slack at SS                     +0.106 ns          +0.054 ns
hold slack                            +0.012 ns          +0.006 ns
power on the workload                 85.2 mW            85.6 mW
====================================  =================  =================

======================================  ==================  ==================
Top                                     base                final
======================================  ==================  ==================
synthesized cells (sign-off)            12,631              12,622
placed cells, fill and taps left out    22,363              22,386
hold cells                              3,047               3,061
cell area, routed                       2,903 um2           2,933 um2
Vt mix SLVT / LVT / RVT                 12.2 / 2.3 / 85.4%  11.9 / 3.2 / 84.8%
setup slack at SS                       +0.089 ns           +0.109 ns
hold slack                              +0.011 ns           +0.008 ns
flat setup at SS                        +85.1 ps            +53.6 ps
flat hold at SS / FF                    +43.7 / +10.5 ps    +28.7 / +10.6 ps
power on the workload, slices included  692.6 mW            695.3 mW
======================================  ==================  ==================

The slice pays for the drop in rows, in setup margin and in hold cells.
Its synthesized cells fill 54.5% of the rows against 50.8%, close to the
planned 55%, and the routed slice 69.2% against 64.7%. The new worst
paths run from the deal input register's ``SEW`` bits through the
generated start's shifts and adds into the start register and the queue
entries, which leaves the slice +0.054 ns of setup against the base's
+0.106 ns; its tree, built anew for its own netlist, leaves 138 more hold
cells, most on the register file inputs and the scan hops. Power on the
workload barely moves: the macros draw most of it. The top changes
little, since its part of the drop is a register and a select on the
deal.

Release 1.0's figures, before the hold padding was taken out, are in
runs/release_1_0.rst: the drop then cost the slice 779 placed cells and
the top none.
