Final revision, first layout of both levels
===========================================

The final revision's RTL (``eco/rtl.patch``) synthesized and laid out in
the base's frame, from the base layouts of runs/slice_hold_budgets.rst and
runs/top_route_fourth.rst. Its floorplan stages
(``flow/vperm_slice/floorplan_final.tcl``, ``flow/vperm/floorplan_final.tcl``)
read the base's floorplan database first and copy into the new netlist's
block its die and core, 936 rows (slice) and 3,280 (top), every track
pattern, the block vias, every pin shape, the macro and slice places, the
2,019 and 7,887 taps and endcaps, and the VDD and VSS wiring. The layout
tool opens one database at a time, so the frame is read into Tcl lists
before the netlist is loaded. Every later stage is the base's.

Synthesis
---------

==========================  ============  ============
figure                      base          final
==========================  ============  ============
slice cells                 15,206        16,249
slice area with macros      5,899.9 um2   6,061.5 um2
slice utilization, rows     0.508         0.545
top cells                   12,639        12,630
==========================  ============  ============

The counts are synthesis's own (``counts.txt``), which include the tie
cells that sign-off's ``synth_cells`` leaves out. The utilization is
``scripts/check_targets.py``'s: synthesized cell area in the rows less the
macros (4,392 um2).

Layout stages
-------------

==========================  ==================  ==================
stage (flow timing)         base slice          final slice
==========================  ==================  ==================
global route WNS / hold     +0.126 / +0.011 ns  -0.002 / +0.010 ns
final WNS / hold            +0.149 / +0.010 ns  +0.006 / +0.011 ns
routed cells                21,764              22,543
routed utilization          0.679               0.715
SLVT share                  8.7%                3.0%
==========================  ==================  ==================

The final slice's worst paths run from the deal input register's ``SEW``
bits through the generated start's shifts and adds into ``W`` and the queue
entries; sign-off's extraction gave them +0.021 ns (``--only
timing,layout,frozen``). The final top's ECO ended at +0.023 ns setup and
+0.013 ns hold with sign-off's parasitics.

The frame
---------

``scripts/check_frame.py`` compares a layout's DEF with the base's
floorplan DEF: die area, rows, tracks, pins, macros, taps and endcaps, the
VDD and VSS wiring and the vias that the wiring uses. On the final slice's
routed DEF and the final top's ECO DEF all ten rules pass.

It was seen to fail on bad inputs, each a copy of a base DEF:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Exit
   * - One macro moved 54 nm and one M5 strap moved 48 nm
     - ``MACROS`` and ``SPECIALNETS VDD`` fail
     - 1
   * - Top, one moved M4 track and ``res_valid`` moved 48 nm
     - ``TRACKS`` and ``PINS`` fail
     - 1
   * - A stray component line, an unknown statement, garbage in the
       special nets, a file cut short, no special nets, no file
     - ``PARSE`` fails
     - 2

The floorplan stage stops with an error when a macro of the base is
missing from the new netlist, when the top's base is given to the slice,
and when the base database is unset or is the one the stage writes.

``scripts/check_lef_pins.py`` compares two LEF abstracts (size, and every
pin's direction, layers and shapes). On the base slice's LEF against a copy
with one pin shape moved by 10 nm it reported ``pin src_in_data[5]
differs`` and exited 1, and with ``slice_id[2]`` removed, ``pin
slice_id[2] only in the base``. ``make handoff`` runs it on the two
revisions' top LEFs.
