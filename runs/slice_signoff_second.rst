Slice sign-off, second whole run
================================

The slice of ``slice_route_second`` judged by the whole sign-off run of
``signoff/vperm_slice.toml`` (``-j 6 --record``), with the IR check fed at
the taps of the top's final M7 pairs (0.352 + 6.848k um from the west edge,
VSS 1.28 um east). The layout is the one that runs/slice_route_second.rst
describes. It wrote the slice's rows of runs/signoff.csv.

Report
------

::

  PASS  gatesim      24 of 24 items passed, 1474 s
  PASS  drc          3 of 3 items passed, 1480 s
  PASS  mutants      2 of 2 items passed, 1519 s
  PASS  ir           2 of 2 items passed, 1525 s
  SIGNOFF PASS vperm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================  =======================================
figure                    value
========================  =======================================
setup slack (func, SS)    +0.178 ns
hold slack (func, FF)     +0.010 ns
IR drop                   0.616% on VDD, 0.620% on VSS (4.34 mV)
power on the workload     109.7 mW
cells placed              22,480 (3,063 um² of cells)
coverage                  100% of 205 lines, 100% of 76 branches
mutants                   29 of 30, and 18 of 20 in control logic
port skew of ``clk``      13.8 ps at SS (at most 55.6 ps)
========================  =======================================

The survivors are the slice's 20, 90 and 97, which doc/verification.rst
answers. The drc check ran the kit's deck on 36 of the die's 90 windows,
as sign-off draws them.

A first whole run, started before the bench's transfer counts were fixed,
failed gatesim on ``+test=reset_odd``: from a random start ``cfg_ack`` read
high before the reset cleared it, and the bench counted it. The counts now
start once the first reset has acted, and gatesim passed on its own
(``--only design,bench,gatesim``) before this run.
