Release 1.2: spare cells, revision bits and a metal change
===========================================================

Release 1.2 puts spare cells into the base layers of both levels of both
revisions, gives the top revision bits that metal can set, adds a hold
stage after the top's ECO, gives the final revision the ``REPLAYs.lost``
flag and makes the same change in metal on the base top
(``vperm_metal``). The figures below come from one ``make signoff
SIGNOFF_RECORD=1`` in the development build folder on the content of
commit 8ade5ee, whose layout inputs equal those of commit 2a84a02; stages
whose inputs had not changed were kept. A ``make signoff`` from a clean
checkout was not run for this release.

What the run gave
-----------------

.. code-block:: text

   SIGNOFF PASS vperm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vperm_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vperm (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL vperm (not signed off): 3 passed (levels, power, ir)
   SIGNOFF OPEN vperm_metal (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vperm_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's whole run failed ``levels`` only: a second slice run,
started by a make target that reran the slice's sign-off, had emptied the
slice's report folder while the top's run was judging it. The slice was
signed off again (SIGNOFF PASS, the same figures), and the top's
``levels``, ``power`` and ``ir`` were run again with ``--record`` in a
folder of their own; they pass (unit power 694.07 mW, top IR drop 1.32%).
The other 28 checks of that whole run passed. ``vperm_metal`` is open on
the two rows of signoff/pending: setup at SS (-0.133 ns, 3 endpoints, the
read mux into ``read_hold[16]`` and two flag flops) and slew (17 pins at
SS, 3 at TT, 1 at FF), all on the metal change's own wires
(runs/metal_change.rst). Its frozen check passes with 0 changes on the
base layers, pins, pin order, outline, ports and M5 to M7 with V4 to V6;
its netlist figures count 3 cells added and 1 removed, which are tie cells
whose outputs the change connected (the revision bit's high tie, two
clusters' high ties) or left open (the bit's low tie), in the same places.

Own checks, all on the same layouts: the four-state reset check of the
base, the final revision and the metal change's RTL; scan shift through
every chain of the base, the metal change and the final revision, spare
flops included; the targets of all three; the frame check of the final
revision (spare rule included); the tie checks. All pass but the metal
change's flat timing, which fails with its sign-off miss:

.. code-block:: text

   base:  FLAT PASS  setup +47.1 ps at SS, hold +0.9 ps at FF
   final: FLAT PASS  setup +60.9 ps at SS, hold +10.5 ps at FF
   metal: FLAT FAIL: mode func: setup slow: slack -133.934 ps (hold +0.9 ps at FF)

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
west inputs and result outputs and the final slice's scan hops and
register file inputs took most of them (``make hold-groups``, ``make
final-hold-groups``); runs/spare_cells.rst has the first measurements and
the cause is not found.

Not run
-------

``make signoff`` from a clean checkout with an empty build folder, so the
release bars were not applied to these figures.

``make handoff`` ran after the sign-off runs on the same layouts. It built
the views of the base, the metal change and the final revision in
``build/handoff/``, and the LEF pin checks pass:

.. code-block:: text

   pass  vperm: size 439.074 x 209.52, 1645 pins with the same direction and shapes   (base against final)
   pass  vperm: size 439.074 x 209.52, 1645 pins with the same direction and shapes   (base against metal)
