Slice input budgets for hold
============================

The slice's ``src_in_*`` and north inputs had a minimum input delay of 0
from the mean clock arrival at its registers, while every driver changes
later than that: a neighbouring slice's ``src_out`` at least 63 ps after its
own mean arrival at FF by the slice's fast view, and the top's deal and
control registers through their repeaters. The routed slice held 3,118
hold buffers, a quarter of them on the source and deal input paths
(runs/slice_clock_macro_buffers.rst). The minima are now 35 ps on
``src_in_*`` and 20 ps on the north inputs, ``scan_in`` stays at 0, and
``signoff/vperm_slice.toml`` states the same budgets. The derivation is in
the plan (Budgets, "Port budgets and hold").

Both layouts come from the same netlist and flow (``make slice-final`` on
this machine), the first with the old SDC. Power is the layout tool's
vectorless estimate at TT with an input activity of 0.1 on the final
database and its extracted parasitics, the same for both, so that only the
difference counts; sign-off's workload figure follows below.

==================================  ============  ============
figure                              minimum 0     35 / 20 ps
==================================  ============  ============
hold buffers                        3,118         2,403
cells, fill and taps left out       22,480        21,764
cell area                           3,063 um2     2,982 um2
power estimate (TT, activity 0.1)   96.64 mW      96.41 mW
setup WNS, final stage (SS)         +0.144 ns     +0.149 ns
hold WNS, final stage (FF)          +0.011 ns     +0.010 ns
==================================  ============  ============

The buffers that remain are nearly all on the register file inputs
(``wdata``, ``raddr``, ``ren``), which need about 50 ps of hold at every
corner, and on the source path from ``src_in_data`` to the ``src_out``
registers at FF.

The top's global routes with these slices met the slices' hold
requirements at FF by at least 84 ps on the hops between slices, 148 ps
from the source port register and 45 ps on the deal, ready, mode and reset
inputs (runs/top_route_fourth.rst). Flat timing of the routed levels is the
judge (runs/own_checks.rst).
