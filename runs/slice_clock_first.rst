Slice clock tree, first run
===========================

The clock stage (``flow/vperm_slice/clock.tcl``) on the placed slice of
``slice_place_first``: a tree of SLVT buffers with clock wires estimated on
M5, then setup and hold repair with a 10 ps hold margin.

========================  ====================================
figure                    value
========================  ====================================
insertion delay           162 to 173 ps, 11 ps skew at the flops
WNS / TNS (setup)         -0.005 ns / -0.020 ns
worst hold                -0.185 ns (733 ends before repair)
hold buffers              2,933, the limit of the repair
cells                     17,611
========================  ====================================

Nearly all hold misses are input ports (``src_in_*``, ``scan_en``) into their
first registers. The SDC counts port delays from the mean clock arrival at the
registers, but after the tree the layout flow still counts them from the clock
source, so each input shows the whole insertion delay (about 170 ps) as a hold
miss. Hold repair then pads 520 source bits and runs out of buffers, and the
padding costs the setup slack of the ``scan_en`` paths. The port delays have to
follow the tree in the flow before the hold figures mean anything. This run
does not count as a clock tree result.
