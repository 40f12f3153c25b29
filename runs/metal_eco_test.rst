Metal ECO stage, first test on release 1.1
==========================================

We ran the metal ECO stage (``make metal-final metal-check``) on the top of
release 1.1, with the ECO database, its DEF, the slice's views and the
slice's GDS of that release as inputs. The test edits swap the like inputs A
and B of 18 two-input cells in the south strip (y < 19 um), so the function
stays the same but every touched net must reach other pins. They are all the
NAND2x1 and NOR2x1 cells there whose input nets have no wire above M4, in
the order of their names, up to 18. The strip has no AO22x1 cell. The
swaps changed 32 nets, because three cells share ``net6643`` (34 pins) and
two pairs share a net.

.. code-block:: tcl

   foreach name {_19611_ _21703_ _21748_ _21825_ _21855_ _21893_ _21898_ _21916_ _22013_
                 _22097_ _22144_ _22161_ _22299_ _22377_ _22526_ _25696_ _25712_ _25717_} {
     set inst [$block findInst $name]
     set pin_a [$inst findITerm A]
     set pin_b [$inst findITerm B]
     set net_a [$pin_a getNet]
     set net_b [$pin_b getNet]
     $pin_a disconnect
     $pin_b disconnect
     $pin_a connect $net_b
     $pin_b connect $net_a
   }

Run
---

Make was called with ``METAL_START``, ``METAL_START_DEF``, ``METAL_EDITS``,
``TOP_SLICE_VIEWS`` and ``TOP_SLICE_GDS`` pointed at the release's files.
The wall times of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - patch (read the database, apply the edits, write the DEF)
     - 5.1 s
   * - route (hold 28,255 nets with 580,739 shapes, route 32 nets)
     - 6.6 s
   * - splice and ``nets.rpt``
     - 3.8 s
   * - GDS
     - 25.2 s
   * - ``make metal-check``
     - 4.3 s
   * - sign-off frozen, routing, antenna, placement (``-j 4``)
     - 4 min 54 s
   * - sign-off drc (``-j 4``)
     - 48 min 32 s

The router left one M4 spacing violation after its first two iterations and
none after the third. Its wiring check found no fault, and no held shape
moved. The new wiring is 143.3 um long (12.5 on M2, 58.2 on M3 and 72.6 on
M4) with 466 vias, and ``net6643`` alone takes 32.7 um of it.

Results
-------

``make metal-check`` compared the final DEF with the release's and passed
14 of 14. Every section but the nets is byte for byte the start's, 28,255
nets are unchanged, and the 32 listed nets lie at or below M4 before and
after.

Sign-off ran on a copy of ``signoff/vperm.toml`` outside the repository,
whose ``[files]`` def and gds point at ``build/metal/vperm/final/`` and
whose synth stays the release's netlist. It has a ``[frozen]`` table with
the release's DEF as start, keep ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``ports``, and layers M5 to M7 and V4 to V6.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 11 of 11 (0 changes in each), 32 nets rerouted, no cell added,
       removed, resized or moved
   * - routing
     - PASS, 0 of 28,287 signal nets open, 0 violations, 0 shorts
   * - placement
     - PASS, 4 of 4
   * - antenna
     - N/A, the kit has no antenna rules
   * - drc
     - PASS, 0 violations on 185 of 924 windows, GDS and database agree

The drc check draws its windows at random, and the 185 it ran hold about a
fifth of the new wiring. We therefore also ran the deck of that run with
KLayout on the start's and the final GDS, each clipped to the box of the
changed nets' old and new wiring (99.9 to 157.1 um by 3.9 to 17.3 um, 14
minutes each). Both gave the same markers, most of them from the clip's
edges, except four edges at two places for M4.S.5 (parallel run of M4 on
adjacent tracks shorter than 44 nm):

.. code-block:: text

   M4.S.5   start 140   final 144   new 4   gone 0
      (148.634, 11.712) (148.633, 11.688) (144.601, 12.36) (144.611, 12.384)

The router does not know that rule, and sign-off does not judge it because
stock blocks break it too. The routed top breaks it 5,791 times in the 185
windows alone. Timing, LVS and the equivalence of the swapped netlist were
not run.

Bad inputs
----------

Each check of the stage was seen to fail once:

* Edits that also swap the inputs of ``remap6977``, whose net ``net10494``
  runs on M5 to M7, and move ``_19611_`` by one site stopped the patch step
  with ``cell _19611_ changed from ... {136782 9720} MY PLACED to ...
  {136836 9720} MY PLACED; net net10494 has wires on M5 M6 M7, which the
  ECO keeps``. Edits that change nothing stopped it with ``change no net``.
* A patched DEF in which a held net got an extra M1 bar across
  ``_21748_`` stopped the route step with ``8 routing violations`` (shorts
  on M1). The same bar widened over M2 and M3 stopped the router itself,
  which found no way into three pins of the cells under it (DRT-0073).
* The held-shape sum was seen to fail only in a copy of the route script
  that deleted one held shape after routing (``held wires changed in
  routing``).
* The splice, given the release's DEF as the routed one, stopped on each
  changed net with ``has other connections in the routed DEF`` and wrote
  nothing.
* ``scripts/check_metal_eco.py`` on a copy of the final DEF with
  ``_19611_`` moved by one site, a coordinate of the unlisted net
  ``_00001_`` changed and an M5 segment added to ``_01617_``:

  .. code-block:: text

     FAIL same.COMPONENTS: differs from the start
     FAIL nets.kept: 28254 nets as in the start, 33 differ, 1 of them not listed ['_00001_']
     FAIL nets.layers: listed nets' wiring at or below M4, above it: ['_01617_ (final: M5)']
     11 passed, 3 failed

  Given a final DEF that does not exist, it failed with ``0 passed,
  1 failed``.
