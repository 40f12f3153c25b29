Release 1.2: spare cells, revision bits and a metal change
===========================================================

Release 1.2 puts spare cells into the base layers of both levels of both
revisions, gives the top revision bits that metal can set, adds a hold
stage after the top's ECO, gives the final revision the ``REPLAYs.lost``
flag and makes the same change in metal on the base top
(``vperm_metal``).

``make -j 4 signoff`` on a clean checkout of commit ``b1d2fb2``, with an
empty build folder, built every layout of both levels of both revisions
and of the metal change, ran the sign-off command on the five
configurations and then the project's own checks. It took 138 minutes on
15 cores. Every layout came out as the same DEF, byte for byte, as in the
development build whose whole sign-off runs recorded runs/signoff.csv (on
the content of commit 8ade5ee), so the release bars compare the release
run with figures of the same layouts.

What the run gave
-----------------

.. code-block:: text

   SIGNOFF PASS vperm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vperm_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vperm_final: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN vperm_metal (not signed off): 29 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults

The four configurations without a row in signoff/pending ran with the
release bars and pass, each with its ``record`` check (20 items at a top)
finding every figure within the bars. ``vperm_metal`` ran without them,
since its two open items are listed: setup at SS misses by 0.133 ns on 3
endpoints (the read mux into ``read_hold[16]`` and two flag flops), and 17
pins exceed the slew limit at SS, 3 at TT and 1 at FF, all on the metal
change's own wires (runs/metal_change.rst). Its other 29 checks pass,
among them ``frozen`` (11 of 11 items: no change to the base layers, pins,
pin order, outline, ports and M5 to M7 with V4 to V6), ``equiv`` against
the patched RTL, synthesized, ``routing``, ``drc``, ``lvs``, and the bench,
coverage and mutants with ``+test=lost`` and ``+test=lost_write``. Hold at
FF over the whole top, the new paths included, is +5.0 ps.

Own checks
----------

The own checks ran next. The metal change's flat timing failed with its
listed miss, and make then started no further check, so ``make -k -j 4
own-checks`` ran all of them again on the same build folder. Commit
``1545f46`` makes ``make signoff`` run them with ``-k``. All pass but the
metal change's flat timing:

.. code-block:: text

   base:  FLAT PASS  setup +47.1 ps at SS, hold +0.9 ps at FF (func and shift)
   final: FLAT PASS  setup +60.9 ps at SS, hold +10.5 ps at FF (func and shift)
   metal: FLAT FAIL: mode func: setup slow: slack -133.934 ps (hold +0.9 ps at FF)
   XCHECK PASS   base, final and metal RTL (four-state reset)
   SCAN PASS     slice and top of the base, the final revision and the metal change,
                 spare flops and the flops that the change takes included
   targets       16 passed, 0 failed (base, final and metal)
   tie checks    3 passed, 0 failed (base and final)
   frame check   15 rules, 15 passed (final slice and final top, spare rule included)

The first clean run
-------------------

The first ``make signoff`` from a clean checkout, of commit ``ec53ef0``,
started the three top-level sign-off runs at once. After about 36 minutes the
kernel killed ``vperm_final``'s run for memory (11 GB resident, on a 47 GB
machine), while ``vperm`` went on to SIGNOFF PASS and ``vperm_metal`` to
SIGNOFF OPEN with the figures above. Commit ``b1d2fb2`` makes the
top-level runs and the flat timing runs take turns on one lock file, and
the run above is the second.

Against release 1.1
-------------------

================================  ==========  ==========  ==========  ==========
Figure                            1.1 base    1.2 base    1.1 final   1.2 final
================================  ==========  ==========  ==========  ==========
Slice placed cells                20,019      20,483      21,371      22,072
Top placed cells                  22,363      25,071      22,386      23,701
Unit placed cells                 182,515     188,935     193,354     200,277
Hold cells, slice                 478         601         616         1,135
Hold cells, top                   3,047       5,063       3,061       3,530
Hold cells, unit                  6,871       9,871       7,989       12,610
Slice cell area (um2)             2,841.8     2,905.3     3,040.3     3,130.8
Top cell area (um2)               2,903.2     3,066.8     2,932.7     2,979.5
Slice power (mW)                  85.25       85.41       85.58       85.76
Unit power (mW)                   692.64      694.07      695.32      696.87
Slice setup / hold (ns)           .106/.012   .071/.014   .054/.006   .061/.014
Top setup / hold (ns)             .089/.011   .055/.005   .109/.008   .072/.011
Flat setup / hold at FF (ps)      85.1/10.5   47.1/0.9    53.6/10.6   60.9/10.5
================================  ==========  ==========  ==========  ==========

Each slice holds 306 spare cells (18 clusters) and each top 340 (20
clusters): 1.49% and 1.36% of the placed cells in the base, 1.39% and
1.43% in the final revision. Their own area is 37.0 um2 a slice and 41.1
um2 in the top. The hold cells rose by more than the spares: the top's
west inputs and result outputs and the final slice's port registers took
most of them (``make hold-groups``, ``make final-hold-groups``). They
follow the port registers' clock arrivals, which moved against the
register that the port budgets count from once the fixed clusters had
changed the placement and the clock trees (runs/spare_cells.rst, "Where
the hold cells went"). That the spares themselves gave the late clock
branch in the final slice is likely but not shown.

Hand-off
--------

``make handoff`` ran in the release run's build folder after the own
checks. It gathered the views of the base, the metal change and the final
revision in ``build/handoff/``, and both LEF pin checks pass:

.. code-block:: text

   pass  vperm: size 439.074 x 209.52, 1645 pins with the same direction and shapes   (base against final)
   pass  vperm: size 439.074 x 209.52, 1645 pins with the same direction and shapes   (base against metal)

Rebuilt on a new machine
------------------------

The machine that ran the release was replaced by one of the same kind
(15 cores, 47 GB), with the sign-off command at version 1.6d. On it,
``make -j 4 signoff`` in a checkout of commit ``e823e21`` (whose layout
flow, constraints and sign-off configurations are those of ``b1d2fb2``),
with an empty build folder, rebuilt every layout and ran the five
sign-off configurations and the own checks. It took 238 minutes, against
138 on the earlier machine; a CI run of the same commit shared the machine
for its first 30 minutes, and the rest of the difference was not looked
into.
The verdicts and every figure are those of the release run above:

.. code-block:: text

   SIGNOFF PASS vperm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vperm_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vperm_final: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN vperm_metal (not signed off): 29 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults

   setup / hold (ns)   vperm_slice .071318/.014392   vperm_slice_final .060881/.014033
                       vperm .054899/.005010         vperm_final .071561/.010502
                       vperm_metal -.133131/.005010

   base:  FLAT PASS  setup +47.123 ps at SS, hold +0.929 ps at FF
   final: FLAT PASS  setup +60.855 ps at SS, hold +10.531 ps at FF
   metal: FLAT FAIL  setup -133.934 ps at SS (the listed miss), hold +0.930 ps at FF
   XCHECK PASS (base, final, metal); SCAN PASS (every chain of all three);
   targets 16 passed (each of base, final, metal); tie checks 3 passed;
   frame check 15 of 15

The four configurations that pass ran with the release bars, and their
``record`` checks found every figure within them. ``make`` ended with
status 2 on the metal change's flat timing, its listed miss, after ``-k``
had run every other own check. ``make handoff`` then built the views of
the base, the metal change and the final revision in the same build
folder, and both LEF pin checks passed (1645 pins, the same direction and
shapes, base against final and base against metal).

Open
----

* ``vperm_metal`` misses setup and slew (signoff/pending), after four
  placements of the change (runs/metal_change.rst), so release 1.2 signs
  off four of its five configurations.
* The final top's largest register distance to a spare cluster is 68.4 um
  on its layout, over the 60 um that the rule holds at insertion
  (runs/spare_cells.rst).
* A clock tree that clocks the port registers together with the port
  budgets' reference was not tried, so the extra hold cells stay.
