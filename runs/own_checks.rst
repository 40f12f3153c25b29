Own sign-off checks, first runs
===============================

The project's own checks cover what the sign-off command leaves out: a scan
shift through every chain, flat timing of the top with its eight slices, and
the targets that the command does not measure. They run from the repository
root as ``make scan-shift``, ``make flat-timing`` and ``make targets``
(``scripts/checks.mk``). These runs took the routed slice (final stage) and
the placed top, since the top was still being routed and neither level had a
sign-off run yet.

Scan shift
----------

``scripts/scan_shift.py`` traces each chain in the netlist from ``scan_in`` to
``scan_out``, through buffers and inverters, and at the top through the slice
netlist at each slice instance. It counts the flops and the inversions (each
SDFH stage inverts, having only QN). It fails if a chain forks, loops, ends at
another chain's output, or leaves a scan flop or a slice chain unused. The
testbench ``tests/cases/scan_shift_tb.sv`` then shifts with ``scan_en`` high
and both clocks at 100 MHz in four states. It flushes each chain with zeros,
then sends two walking ones, 32 alternating bits and 64 pseudo-random bits of
its own, and compares every bit at ``scan_out`` after exactly the traced length.
The kit's combinational models are used as they are. The flops, latches and
clock gates come from ``tests/cases/scan_shift_cells.sv``, whose outputs change
10 ps after the edge so that the zero-delay clock tree cannot race them.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Flops a chain
     - Result
   * - vperm_slice
     - final
     - 8
     - 399 (chain 7: 400)
     - pass, 533 bits a chain, none wrong
   * - vperm
     - place, slices final
     - 8 through the top and all eight slices, and chain 8
     - 3,627 to 3,636 (435 or 436 in the top), chain 8: 44
     - pass, 3,768 to 3,777 bits a chain (chain 8: 7,360), none wrong

Chains 3 and 7 of the top and chain 7 of the slice do not invert, since they
hold an even number of flops. The slice simulation took about 3 s and the top
about 11 s.

Two scratch copies of the slice netlist showed that the check fails:

* Scan enable of one flop on chain 2 tied low: the trace passes and the
  simulation fails, with all 533 bits of chain 2 wrong.
* Scan inputs of flops 100 and 200 of chain 2 swapped: the trace fails with
  chain 2 at 299 flops and 100 scan flops on no chain.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top netlist with the slice netlist,
reads the top's SPEF and each slice's by its instance path, and reads the
top's SDC in one mode a session. It reports the worst slack over all path
groups for setup at SS and hold at SS and FF, next to the levels' own figures
from their sign-off reports, and fails on negative slack, a missing input or
a loaded net without parasitics. Nets without a load (tie cells, unused carry
outputs and inputs) have no wire and do not count. The launcher is
``tools/flat_timing.sh``.

The first run with real inputs took the routed slice's sign-off run
(``build/signoff/vperm_slice``: its final netlist and its SS and FF
parasitics) and the routed top's timing and layout run
(``build/signoff/vperm.full``), with ``make flat-timing
FLAT_TOP_NETLIST=build/signoff/vperm.full/layout/final.v
FLAT_TOP_PARASITICS=build/signoff/vperm.full/parasitics``. Every loaded net
was annotated (63 drivers without a load, the unused ``cfg_wdata`` bits among
them, have no wire).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func, flat
     - -9.979
     - 16.560
     - -7.382
   * - func, top alone
     - -9.6
     - 36
     - 5
   * - func, slice alone
     - 119.6
     - 34.8
     - 9.7
   * - shift, flat
     - 260.045
     - 16.560
     - -7.382

Flat setup agrees with the top's own run: the same four ``deal_range``
endpoints behind ``u_index_input.port_beats`` miss by about 10 ps. Flat hold
at FF differs in kind from both levels. The failing paths are the top's own
input ports into its source port register (``src_data[215]`` to
``u_source_input.port_data[215]``, -7.4 ps, and nine more to -3.3 ps). The
port budgets count from the mean clock arrival at the registers, and flat,
that mean takes in every slice register, which the tree reaches earlier than
the top's own; the input delay's reference moves and the hold margin of the
port registers shrinks by about 12 ps. The top's own run, which sees the
slices only through their views, does not show this. Both misses stay open
until the next layout of the top, whose hold repair has to leave that margin
at the west ports.

After the top's ECO (``runs/top_route_second.rst``) the same command on the
new sign-off run of the top passed in both modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func, flat, after the ECO
     - 33.894
     - 22.188
     - 3.764
   * - func, top alone, after the ECO
     - 20.1
     - 37
     - 14
   * - shift, flat, after the ECO
     - 333.565
     - 22.188
     - 3.764

Flat hold at FF is still about 10 ps below the top's own figure, for the
reason above, but it no longer fails.

An earlier run, before the sign-off runs had written their parasitics, used
an extraction of our own and the top's placement without a clock tree; its
slacks (several nanoseconds negative) only showed that the script fails on
such input. A run without the sign-off netlists failed at once on the missing
input.

Targets
-------

``scripts/check_targets.py`` prints one line a target and exits non-zero on a
failure or a missing input.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Result
   * - Slice utilization, synthesized netlist in the floorplan outline
     - 2,231 um² in 4,392 um², 0.508
     - pass
   * - Slice utilization as placed (final)
     - 3,029 um², 0.690
     - pass
   * - Slice near-square
     - 97.848 x 83.160 um, aspect 1.18
     - pass
   * - Top about 2:1, long axis west to east (place)
     - 438.318 x 209.520 um, 2.09
     - pass
   * - Channels between slices
     - 5.832 um between columns, 4.960 um between rows
     - pass
   * - SLVT share, slice final
     - 300 of 21,775 cells, 1.4%
     - pass
   * - SLVT share, top
     - no final netlist (5.9% at place)
     - fail
   * - Decoded-request register to bank address registers in one cycle
     - 112 of 112 fed by logic alone, 96 also from the pending mask
     - pass
   * - Clock skew and insertion delay, IR drop, each level
     - no sign-off report
     - fail
   * - Workload
     - no sign-off report of the top (the bench runs give 8 cycles, 512 bits
       a cycle, 64 cycles a load)
     - fail

The 16 bank address bits that the pending mask does not feed are the half
bits of the rows, which come from the decoded request alone.

A scratch slice netlist with an extra flop ahead of one bank address register
failed the one-cycle check on that register, and a copy of the top's bench
report with a latency of 10 cycles failed the latency target.

Open items
----------

* The flat timing and the clock, IR drop and workload targets waited for
  the sign-off runs of both levels; they ran on the final layouts above.
* The top's slice clock pins of one row are to be within 20 ps. No check
  measures that yet.

Runs on the final layouts
-------------------------

The checks ran again on the layouts that the whole sign-off runs judged:
the slice of runs/slice_route_second.rst and the top of
runs/top_route_third.rst after its ECO, with the top's flops stitched
behind ``u_slice_7``.

Scan shift (``make scan-shift``, slice final netlist, top ECO netlist):
every chain passed with no bit wrong. The slice's chains hold 399 flops
(chain 7: 400, 533 bits a chain); the top's chains 0 to 7 hold 3,627 to 3,636
flops through all eight slices (3,768 to 3,777 bits a chain), and chain 8
holds the 44 ``cfg_clk`` flops (7,360 bits). Before this run the floorplan
check's rule for the new order (no top flop ahead of a slice on chains 0 to
7) was seen to fail on the previous layout, whose top flops came first.

Flat timing (``make flat-timing``, from ``build/signoff/vperm`` and
``build/signoff/vperm_slice``, the second whole runs of each level): every loaded net annotated, 63 drivers
without a load.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func, flat
     - 47.9
     - 18.1
     - 3.5
   * - func, top alone
     - 23.4
     - 42.8
     - 15.9
   * - func, slice alone
     - 177.8
     - 36.3
     - 10.4
   * - shift, flat
     - 326.2
     - 18.1
     - 3.5

Flat timing agrees in kind with both levels: everything passes. Hold at FF
is about 12 ps tighter flat than the top's own run shows, at the top's west
port registers, for the reason given above (the mean clock arrival that
the port budgets count from takes in the slices' registers). The margin is
3.5 ps.

Targets (``scripts/check_targets.py`` with ``--top-build`` at the judged
layout and both whole runs' reports): 16 of 16 passed.

======================================  ==========================================
target                                  figure
======================================  ==========================================
slice utilization, synthesized          2,231 um² in 4,392 um², 0.508
slice utilization, routed               3,063 um², 0.697
slice near square                       97.848 x 83.160 um, 1.18
top about 2:1                           439.074 x 209.520 um, 2.10
channels                                4.872 um between columns, 4.960 between rows
SLVT share                              slice 8.3% (1,868 of 22,480), top 12.1% (3,123 of 25,709)
pick in one cycle                       112 of 112 bank address registers
clock skew and insertion                slice 24.7 and 181.8 ps, top 41.0 and 352.2 ps
IR drop                                 slice 0.62%, top 1.45%, 2.07% together
workload                                8 cycles, 512 bits a cycle, 64 cycles a load
======================================  ==========================================

The top's current flow draws 0.576 um M7 straps (runs/top_signoff_first.rst);
these checks have not run on that layout.
