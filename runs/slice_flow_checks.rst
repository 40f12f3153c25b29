Slice flow checks on bad inputs
===============================

The floorplan and placement stages of ``vperm_slice`` now stop with exit code
1 and a message of their own on four kinds of fault. The checks live in
``flow/lib/checks.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Where it runs
   * - ``read_constraints``
     - any warning while the SDC is read, such as a name that matches nothing
     - every stage that reads the SDC
   * - ``check_constraints``
     - any gap that ``check_setup`` finds, such as an unconstrained endpoint
     - after scan stitching and at the end of placement
   * - ``check_macros``, ``check_placement``
     - a macro that is not fixed, lies outside the core, is off the site grid,
       overlaps another macro or has an M4 pin off the M4 tracks, and any
       illegal cell
     - end of the floorplan, start and end of placement, and after the clock
       tree, global routing and fill
   * - ``check_supplies``
     - a supply pin on no net, or a supply net whose shapes are not all joined
     - as ``check_macros``

The first timing update can fall inside ``read_sdc``. The kit's FF and SS
views then link with two warnings of their own (STA-1122 on XOR and XNOR
arcs, STA-1140 on the register file read for both corners), which the check
lets pass.

Bad inputs
----------

Each fault was planted in a scratch copy, and ``flow/vperm_slice/place.tcl``
ran on it with the build folder pointed at the copy. The floorplan faults
were written into a copy of the floorplan database by a short script; the
SDC faults into a copy of the SDC passed as ``SDC_FILE``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Exit code
     - First line of the message
   * - SDC copy with ``set_false_path -from [get_ports res_redy]`` added
     - 1
     - ``constraints: 2 warnings in notfound.sdc`` (the port not found, and
       the false path that does nothing)
   * - SDC copy whose north output delays leave out ``res_valid``
     - 1
     - ``constraints: check_setup found gaps`` (one output without a delay,
       one unconstrained endpoint, both ``res_valid``)
   * - bank 11 moved 10.8 um west, onto bank 3
     - 1
     - ``macros: 1 faults: gen_bank[3] ... overlaps gen_bank[11]``
   * - bank 3 moved 27 nm east, half a site
     - 1
     - ``macros: 1 faults: gen_bank[3] ... at x 74169 off the site grid``
   * - bank 0 moved to x = -1.08 um
     - 1
     - ``macros: 1 faults: gen_bank[0] ... outside the core``
   * - bank 5 moved 24 nm north, half an M4 track
     - 1
     - ``macros: 208 faults: gen_bank[5] .../rdata_out[0] at y 27924 off the
       M4 tracks``
   * - VDD pin of one NAND2 disconnected
     - 1
     - ``supplies: 1 supply pins on no net: _16433_/VDD on no net``

A first try of the overlap moved bank 11 by only 5.4 um, which leaves it in
the 7 um channel without touching bank 3. ``check_macros`` passed that, as it
should, and ``check_placement`` failed the run at the end of placement
(DPL-0033), since the tap cells of the channel rows then lay under the macro.
On the committed inputs all checks pass. All seven faults were run again on
the final scripts, with the same results.
