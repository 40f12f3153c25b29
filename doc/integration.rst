Integration of vperm
====================

``vperm`` is a hard block of 439.074 x 209.520 um, routed on M1 to M7, with eight ``vperm_slice``
instances and 128 ``fakeregfile_64x64`` macros inside. It is delivered in two
revisions with the same outline, pins, macro placement and power grid. The
chip places one beside each core's vector register file, with the read ports
to the west and the write-back to the east. The function of every port is
given in "Interface of vperm".

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Budget
   * - Source
     - ``src_valid``, ``src_ready``, ``src_last``, ``src_data[511:0]``
     - west, M4 and M6
     - inputs arrive within 400 ps of ``clk``, ``src_ready`` is given the
       same 400 ps
   * - Index
     - ``idx_valid``, ``idx_ready``, ``idx_last``, ``idx_sew[1:0]``,
       ``idx_gen``, ``idx_data[511:0]``
     - west, M4 and M6
     - as the source
   * - Result
     - ``res_valid``, ``res_last``, ``res_data[511:0]``
     - east, M4 and M6
     - 560 ps left outside for the write-back, no ready
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_write``,
       ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - south, M5
     - 4 ns in and out on ``cfg_clk``
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south, M5
     - scan chains 0 to 7 at 400 ps on ``clk``, chain 8 at 4 ns on
       ``cfg_clk``

Every output leaves straight from a flop. The west edge has 1,033 signal
pins, the east 514 and the south 96.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1.111 ns) in functional mode and at 100 MHz for
scan shift. ``cfg_clk`` runs at 100 MHz and is asynchronous to ``clk``, so
the chip need not relate the two. The block's clock insertion delay is in its
Liberty views, and the chip's tree balances against it at the ``clk`` pin.
The views give it as ``min_clock_tree_path`` and ``max_clock_tree_path``,
about the block's earliest and latest registers: 286.6 and 373.7 ps at SS
in the base, 275.6 and 380.3 ps in the final revision, at zero input slew
(release 1.1). The port budgets count from the mean arrival over all of
the block's registers, the slices' included, which ``make flat-arrival``
and ``make final-flat-arrival`` put at 337.1 ps (base) and 338.9 ps
(final) at SS from the ``clk`` pin with no driver, on the release run's
layouts (runs/release_1_1.rst). A chip tree that balances the pin against
``max_clock_tree_path`` therefore clocks the block's registers on average
37 to 41 ps ahead of the chip's (54 to 59 ps in release 1.0), which the
block's input hold and output setup budgets feel: balance against the
mean, as the block's own top does with its slices (plan, "Clocks, resets
and modes").
``scan_en`` must be held low in functional mode.

Each reset is active low and may be asserted asynchronously. The block
releases it through its own synchronizer, so the chip needs no sequencing
between the two resets. It must, however, meet these pulse widths:

* ``rst_n`` low for at least three ``cfg_clk`` periods (30 ns) while
  ``cfg_clk`` runs, so that the register port sees the reset of the ``clk``
  domain;
* ``cfg_rst_n`` low for at least two ``cfg_clk`` periods (20 ns).

``src_ready`` and ``idx_ready`` are low while the ``clk`` domain is in reset.
``src_ready`` rises within four ``clk`` cycles after ``rst_n`` does.

Power
-----

The supply pins are the block's M7 straps, ``VDD`` and ``VSS``, which run
north to south over the whole block. They come in pairs at a 6.848 um
pitch, each strap 0.576 um wide, with the ``VDD`` strap at x = 6.672 +
6.848k um from the block's west edge and the ``VSS`` strap 1.28 um east of
it, and one more pair in each channel between slice columns
(runs/top_route_third.rst). The chip's grid must land on every strap,
with its M8 straps no more than 18 um apart. The block's own IR check is fed
at such landings. Within the block, static drop is held to 3% (1.0% in the
slices and 2.0% at the top), with each register file macro at its Liberty
power at 900 MHz (about 4.8 mW, above the specification's 1.5 mW). The drop
in the chip's grid above M7 is the chip's own.

Hand-off views
--------------

``make handoff`` builds the views of both revisions, the base's into
``build/handoff/base/`` and the final revision's into
``build/handoff/final/``, with the same file names in each. Each corner's
timing view is written in a session with only that corner's libraries and
the slices' view of the same corner, and without the drivers that the
block's own constraints put on its inputs, which a timing model would
count into every arc. The rule then compares the two revisions' LEF
abstracts (``scripts/check_lef_pins.py``): size, every pin's name,
direction, layers and shapes must be the same, and they are.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``vperm.gds``
   * - Abstract
     - ``vperm.lef``
   * - Timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``vperm_ss.lib``, ``vperm_tt.lib``, ``vperm_ff.lib``
   * - Netlist, slices included
     - ``vperm.v``
   * - Parasitics of the top and of one slice (one set of extraction
       rules serves every corner)
     - ``vperm.spef``, ``vperm_slice.spef``
   * - Constraints, functional mode, as the layout tool writes them
     - ``vperm.sdc``

The macro has a typical timing view only, so every path through a macro in
the SS and FF views rests on typical data with a 10% derate, and is an
estimate until a characterized macro replaces it.

Revisions
---------

The base revision (``build/handoff/base/``) ships with the current core
stepping. The final revision (``build/handoff/final/``) adds generated
indices (``idx_gen``, Interface, "Generated indices") for the next
stepping. It is laid out in the base's floorplan database, so its outline,
pins, slice places and supply straps are the base's. Its netlist, Liberty
and SPEF views differ from the base, while its LEF is the same, so either
drops into the same slot.

Software and test tell them apart by the revision field, bits [7:0] of the
``ID`` register at address 0x00, with the queue depth of 24:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID`` after reset
     - ``REPLAYs.lost`` (bit 16)
     - Generated indices
     - Views
   * - 0x00, the base
     - 0x5650_1800
     - reads zero
     - refused (``STATUS.gen_refused``, all-zero result)
     - ``build/handoff/base/``
   * - 0x01, the final revision
     - 0x5650_1801
     - yes
     - yes
     - ``build/handoff/final/``
   * - 0x02, the base changed in metal
     - 0x5650_1802
     - yes
     - refused, as in the base
     - ``build/handoff/metal/``

A change in metal keeps every cell of the base, its place and the fill,
and the top's layers from M5 up with their vias: only the top's M1 to M4
wiring and vias V1 to V3 change, and the slices are not touched. The LEF,
the pins and the supply straps are the base's, so the changed block drops
into the same place. Its netlist, Liberty and SPEF views differ from the
base's, and the revision field tells the parts apart. Both levels carry
spare cells for such changes (plan, "Spare cells"), and the top's revision
bits are set by wiring, each bit between a tie cell of each value. The
metal change of revision 0x02 is not yet signed off: it misses setup and
the slew limit on the new paths (runs/metal_change.rst; on the current
base, runs/register_port_reset.rst), so its views are for planning only.
