Slice routing, first run
========================

The slice from the clock tree of ``slice_clock_macro_buffers`` (third column)
to a routed, filled database, its GDS and the views for the top, with the
stages ``slice-groute``, ``slice-route``, ``slice-final``, ``slice-gds`` and
``slice-views``. Each stage reads the SDC with ``clock_tree_built`` set and
repairs with the slow corner for setup and the fast one for hold.

Stages
------

Global routing (M2 to M6) ended without overflow after six extra rounds. The
fullest layers are M6 (63%) and M4 (59%), both carrying the source bus, and
39% of the die asks for more than detailed routing can fill, at most 121%.
Repair on the global routes kept 10% of the slew and capacitance limits in
hand and added 853 hold buffers. Detailed routing on eight threads took
259 s and ended clean. Limits and hold were then repaired once more on
extracted wires: new and moved cells lost the wires of their nets (284 nets),
which were routed again in 18 s. Filler cells of all three threshold
voltages close the rows.

======================  ==========  ==========  ==========  ==========
figure                  clock       groute      route       final
======================  ==========  ==========  ==========  ==========
cells                   22,846      23,699      23,826      52,204
hold buffers            1,968       2,821       2,948       2,948
utilization             0.665       0.688       0.690       0.690
WNS (slow)              +0.071 ns   +0.096 ns   +0.093 ns   +0.093 ns
TNS                     0           0           0           0
worst hold (fast)       +0.010 ns   +0.010 ns   +0.011 ns   +0.011 ns
overflow                            0
DRC violations                                  0           0
antenna violations                              0           0
======================  ==========  ==========  ==========  ==========

Utilization is the standard cell area, without taps and fillers, over the
core less the macros. Timing up to global routing is on estimated wires, and
from detailed routing on extracted ones. The worst setup paths after routing
run from the index queue's pointers into its entries (93 ps of slack), and
the worst hold ends are index queue entries (11 ps).

Sign-off timing
---------------

Sign-off's slack and electrical checks judged three successive final layouts.

=====================================  ==========  ==========  ==============================
layout                                 setup       hold        electrical
=====================================  ==========  ==========  ==============================
first                                  +0.088 ns   +0.011 ns   5 inputs without a buffer
input buffers in placement             +0.114 ns   +0.005 ns   5 pins 1.5 ps over 320 ps slew
and 10% slew margin in repair          +0.120 ns   +0.010 ns   passed
=====================================  ==========  ==========  ==============================

On the last layout sign-off's checks placement, macros, grid, routing,
clocks, parasitics, corners, rtl, drc and lvs passed too, and antenna had
nothing to judge on this kit. The structure check failed on one item: the
input ``deal_gen``, which the slice does not read, is not listed as an
allowed unread input in the slice's sign-off configuration.

Sign-off's equiv, size and power checks passed as well (109.6 mW on the
workload). Its IR check failed: the static drop is 1.12% on VDD and 1.10% on
VSS, against a limit of 1%, with the worst points on the standard cell rails
near the north and south edges, between the M5 straps. The grid feeds the
rails only where an M5 strap crosses them, every 5.4 um. Halving the M5
pitch to 2.7 um is the next step, which leaves the M6 supply pins and the
abstract as they are.

A first pass of the stages, on the tree with the macros on leaf nets, left a
hold miss of 1 ps at the fast corner after detailed routing
(``src_in_data[510]`` into its ``src_out`` register). That led to the repair
on extracted wires inside the route stage.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/vperm_slice/final/vperm_slice.odb``, ``final.def``
     - routed and filled slice, saved before the last extraction
   * - ``build/vperm_slice/final/final.gds``
     - cells' layouts merged into the final DEF by KLayout; the register
       files have no layout and stay empty cells
   * - ``build/vperm_slice/views/vperm_slice.lef``
     - abstract with the M6 supply straps as pins and the source pins on M4
       and M6 as placed, the layers M1 to M6 blocked over the whole block
   * - ``build/vperm_slice/views/vperm_slice_{slow,typical,fast}.lib``
     - timing models at SS, TT and FF, each written in a session with only
       that corner's libraries, from extracted wires, with the SDC read
       without port drivers

Each stage saves its database, DEF and netlist in its own folder, with its
log and reports.

The supply rails along the south and north edges reach 9 nm beyond the die,
so the abstract's blockages and the GDS reach 23 to 33 nm beyond it too.
