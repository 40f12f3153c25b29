Top sign-off, first whole runs
==============================

Two whole runs of ``signoff/vperm.toml`` judged the top of
runs/top_route_third.rst with 1.024 um M7 pairs, each after the slice's
whole run had passed (runs/slice_signoff_second.rst), so that the levels
check had a slice run on the same GDS and RTL to read.

First run
---------

On the layout whose top flops stood ahead of ``u_slice_0`` on the scan
chains (``-j 4 --record``). It was stopped during drc, once these had
failed::

  FAIL  structure    5 of 6 items passed, 72 s
          fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ...
  FAIL  equiv        5 of 6 items passed, 477 s
          fail macros: 8 of 4928 macro inputs differ from the synthesised netlist: u_slice_0/scan_in[0], ...
  FAIL  rtl          5 of 6 items passed, 548 s
          fail macros: 8 of 4928 macro inputs differ from the RTL: u_slice_0/scan_in[0], ...

Bits 31 to 2 of ``cfg_wdata`` carry no field, so they are now listed as
unread inputs with that reason. The equivalence checks compare every slice
pin with the RTL, and ``[[inserted]]`` takes only the top's ports, so the
stitching changed instead: the top's flops now follow ``u_slice_7`` on
chains 0 to 7, and every slice pin keeps the RTL's net.

Second run
----------

On the layout stitched that way, built by the flow of commit ``0fef2df``
(``-j 8 --record``, 52 minutes, most of it in drc). It wrote the top's rows
of runs/signoff.csv.

::

  PASS  equiv        6 of 6 items passed, 400 s
  PASS  rtl          6 of 6 items passed, 471 s
  PASS  gatesim      24 of 24 items passed, 555 s
  PASS  slack        42 of 42 items passed, 566 s
  PASS  ir           2 of 2 items passed, 1268 s
  PASS  mutants      2 of 2 items passed, 1890 s
  FAIL  drc          3 of 4 items passed, 3089 s
          fail rule/M7.W.2: 130 of 'Max. horizontal width of M7 : 640nm' at (6.67, 104.76) in vperm, (7.95, 104.76) in vperm, (13.52, 104.76) in vperm and 127 more; stock blocks have none
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL vperm (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check but drc passed, levels included.

==============================  =========================================
figure                          value
==============================  =========================================
setup slack (func, SS)          +0.023 ns
hold slack (func, FF)           +0.016 ns
IR drop                         1.45% on VDD, 1.37% on VSS, landings 18 um
power on the workload           889.8 mW, 877.7 mW of it in the slices
placed cells of the top         25,718 (3,139 um² of cells)
coverage                        100% of 454 lines, 100% of 187 branches
mutants                         28 of 30, and 20 of 20 in control logic
port skew of ``clk``            23 ps at SS (at most 55.6 ps)
==============================  =========================================

The drc miss
------------

The kit allows M7 at most 0.64 um wide, and the 1.024 um straps break that
rule. The slice's drc passed, since it has no M7, and no earlier run of the
top had gone through drc. The flow now draws 0.576 um straps at the same
centres, so the slices' taps, and the slice's IR check, stay as they are.

The first layout with 0.576 um straps overflowed one track at a time in the
gcells that straddle column 0's west edge, where the source nets reach the
slices' pins (3 edges, 4 after repair). Global routing now allows that, and
detailed routing ended with no violation. After detailed routing one
``idx_data`` net from the west port ran 0.24 ns late through an INVx1
driving a long detour; the ECO brought the worst setup slack with sign-off's
parasitics from -0.215 to -0.059 ns. Sign-off's timing group on that layout
(``--only timing``) then gave::

  FAIL  electrical   7 of 13 items passed, 218 s
          fail slew/func/SS: 17 pins over; worst rebuffer4778/A 0.6919 ns (at most 0.32), rebuffer4509/A 0.6878 ns (at most 0.32)
  FAIL  slack        41 of 42 items passed, 221 s
          fail setup/func/SS: -0.048821 ns (at least 0), idx_data[356] to u_index_input.port_data[356]$_DFFE_PP_/D; 5 of 11956 endpoints miss, by 0.1472 ns in all

That layout has had no whole run, and its drc has not been judged. The
placement moved with the narrower straps, and the nets that now cross the
overflowing gcells at column 0's west edge take long detours. The next step
is to clear that edge at the cause, the source and index nets' approach to
the slices' west pins, rather than to repair the detours.
