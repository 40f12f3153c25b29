Equivalence of the placed slice
===============================

``make slice-equiv`` proves the placed, scan-stitched netlist of
``vperm_slice`` (``build/vperm_slice/place/vperm_slice.v``, after repair and
detailed placement) equal to its RTL. The job holds ``scan_en`` at 0, takes
``scan_out`` off the reference and off a copy of the netlist, where its port
becomes a wire, and drops the tap cells, which have no function. Cells from
the SLVT libraries, which repair may use, are read too. The sixteen register
files are compared at their pins. The check took about seven seconds.

========================================  =========  ====================
netlist                                   exit code  result
========================================  =========  ====================
placed netlist                            0          proved equal
copy with one AND2 (``_16357_``) an OR2   1          not equal
========================================  =========  ====================

On the bad copy the check found the read enable and read address of bank 0
different, and named the changed cone as the suspect. ``make equiv`` on the
synthesized netlist still passes with the same script.
