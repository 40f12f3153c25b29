Slice clock tree with the macros on the register tree
=====================================================

The clock stage (``flow/vperm_slice/clock.tcl``) on the placement of
``slice_place_iq24``. The register files' ``rclk`` and ``wclk`` leave the
clock net before the tree is built, since the tree builder would give them
a tree of their own, and join the register tree afterwards. The tree is of
SLVT buffers with clock wires estimated on M5, and its skew is bounded at
30 ps. After the tree the SDC is read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival at the registers.
Repair then runs in one session with the slow corner for setup and the fast
one for hold, with a hold margin of 10 ps.

Two ways of joining the macros were tried. In the first, each macro clock
pin joined the leaf net whose buffer was nearest. Each macro's two clock
pins load 50 fF, so three leaves carried up to 150 fF of macro pins and up to
29 um of extra wire, and their registers were clocked up to 85 ps late at the
fast corner. In the second, each macro gets a BUFx8 of its own a micron into
its channel, fed by the net that drives the nearest leaf buffer, so that it
stands at the level of the leaf buffers.

========================================  ================  ================  ================
figure                                    macros on leaves  macro buffers     and input buffers
========================================  ================  ================  ================
insertion delay at the slow corner        176 to 190 ps     176 to 190 ps     176 to 190 ps
tree skew (slow)                          14 ps             14 ps             14 ps
worst hold before repair (fast)           -133 ps           -55 ps            -30 ps
ends that missed hold before repair       1,435             1,302             1,038
hold buffers                              3,318             2,775             1,968
WNS / TNS (setup)                         +0.028 ns / 0 ns  +0.095 ns / 0 ns  +0.071 ns / 0 ns
worst hold (both corners)                 +0.010 ns         +0.010 ns         +0.010 ns
cells                                     23,754            23,144            22,846
utilization of the core less the macros   0.682             0.672             0.665
========================================  ================  ================  ================

We keep the macro buffers. The third column is the flow as it now stands,
where placement also puts a buffer on every input port (``slice_place_iq24``)
and keeps 10% of the slew and capacitance limits in hand.

The ends that still miss hold before repair are nearly all port paths and
macro inputs. In the second run, at the fast corner, 442 are ``u_write_path.src_out_data``
registers, fed straight from ``src_in_data``, 76 are
``u_index_queue.deal_entry_q`` from ``deal_element``, and 379 are register
file inputs (``wdata_in``, ``raddr_in``, ``ren_in``), which need about 50 ps of
hold. The port paths miss by 20 to 40 ps because the SDC gives these inputs a
minimum delay of 0 from the mean clock arrival, while the register's hold
time and the hold uncertainty come to 26 to 31 ps. The source inputs come
from the neighbouring slice's ``src_out`` registers. By this slice's fast
view their data leaves at least 155 ps after the clock pin, some 45 ps after
the mean clock arrival (110 ps). A minimum input delay of 30 to 40 ps on
``src_in_*`` would spare most of the hold buffers on these paths.
