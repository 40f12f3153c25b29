The metal change on the base top laid out for the register port mend
=====================================================================

The metal change (revision 0x02, ``vperm_metal``, ``eco/metal_rtl.patch``)
was made again on the base top that the register port mend laid out anew
(runs/register_port_reset.rst). With release 1.2's method it missed setup
at SS by 0.623 ns on 57 endpoints and the slew limit on 86 pins at SS,
where on release 1.2's base it had missed by 0.133 ns on 3 endpoints and
on 17 pins. This record measures the cause, gives the attempts made on the
new base, each judged by sign-off's slack and electrical checks, and the
layout that ships with its whole sign-off: it misses setup at SS by
0.049 ns on 1 endpoint and the slew limit on 17 pins at SS, none at TT or
FF, within release 1.2's miss on both. Every run below is on the base
top built from commit ``e546a1e``'s content (the base and final layouts
are unchanged by this work), with 15 cores.

The cause, measured
-------------------

``scripts/spare_clusters.py`` reads a top's DEF and gives the spare
clusters nearest the replay counters, which the change's flags sit beside,
with their distance from the counters, the address registers
(``u_cfg_front.hold_address``) and ``read_hold[16]``, in um. On the hold
stage's DEF of release 1.2's base (commit ``fb508cf`` built in a checkout
of its own) and of the new base:

.. code-block:: text

   release 1.2 base                              new base
   counters (146.9, 7.4)                         counters (171.7, 10.9)
   cluster  counters  address  read_hold[16]     cluster  counters  address  read_hold[16]
        18      11.0      9.4           18.2          13      19.4     20.6           12.8
         7      48.7     54.4           37.4           6      49.5     46.9           56.0
        10      56.3     51.0           67.8           4      88.3     91.0           81.8
         0      87.0     84.3           90.8           0      98.4    101.1          102.5
        19     117.9    123.5          106.4          19     102.6     99.9          109.0
        15     123.7    119.2          131.2          16     117.5    118.5          123.5

The new placement moved the register block 25 um east, and the spare rule
(farthest first, set before any change is known) then left two clusters
within 60 um of it where release 1.2's base had three. A cluster holds two
flops, two AOI21 and two AO22; the change needs eight flops and eight
AOI21, so at least two of its four flag clusters now lie 88 um or more
away. In every routing round of every attempt below, the second cluster
(06) also lost six to ten of its spares: the new wires at its pins broke
M2 end-of-line spacing against its tie net and each other, and the rounds
left those spares out one by one.

Where release 1.2's method then went wrong is in sign-off's worst paths
of that layout (commit ``e546a1e``'s runs): the read mux of the lost
flags, planned by distance alone, ran from cluster 13 out to cluster 04
(88 um east) and cluster 00 (98 um north) and back to ``read_hold[16]``,
with x1 spares driving each leg; and the mux loaded every address bit at
each of its seven AO22s, so ``hold_address[0]`` drove 28.4 fF (6.6 fF in
the base) and slowed the base's own paths from the address registers into
the replay counters to -0.139 ns.

The attempts
------------

Each attempt is the whole metal flow (plan, edits, routing rounds, splice,
GDS) in a build folder of its own, then ``signoff run ... --only
parasitics,slack,electrical`` on its DEF with ``vperm_metal``'s limits.
The model columns are ``flow/metal/timing_place.py``'s own estimate of
its last round's places; sign-off judges.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS, worst (endpoints)
     - Slew over 0.32 ns, SS / TT / FF
     - Rounds
   * - Release 1.2's method: places by distance, read mux tree
     - -0.623 ns (57)
     - 86 / 15 / 5
     - 3
   * - A: timing-driven placement, read mux tree
     - -0.319 ns (105)
     - 136 / 29 / 3
     - 3
   * - B: timing-driven placement, one-hot read
     - +0.011 ns (met)
     - 99 / 1 / 0
     - 3
   * - C: as B, clusters within 125 um, the model counting the slew of
       tapped nets and tapped nets in series
     - +0.013 ns (met)
     - 78 / 0 / 0
     - 3
   * - D: as C, with spare buffers on tapped nets and the tapped nets'
       slews measured on the base
     - -0.210 ns (1)
     - 40 / 3 / 0
     - 3
   * - E: as D, routed on M1 to M4
     - not routed
     - not routed
     - stopped in round 2 with only loops on two clusters' tie nets left,
       which the rounds did not yet read
   * - F: as E, loops read as violations, later rounds repairing the
       earlier places
     - not routed
     - not routed
     - 4, loops on the tie nets to the last
   * - G: as D (M2 to M4), later rounds repairing the earlier places
     - not routed
     - not routed
     - 4, three violations at one pin of cluster 06, at (122.46, 15.04),
       to the last
   * - H: as D, the first round already leaving out the seven spares of
       cluster 06 that C's rounds could not route to
     - -0.049 ns (1)
     - 17 / 0 / 0
     - 1

What each changed and why:

* **A** keeps release 1.2's logic and moves cells between spares to
  raise the worst slack of a wire and gate model at SS (simulated
  annealing, fixed seed, 60,000 steps from the first places). The model
  takes each tapped net's arrival and worst base slack from sign-off's
  parasitics of the base (``flow/metal/taps.tcl``). Setup halved, but the
  mux tree still loads the address bits, and the model counted each
  tapped net alone, where ``hold_address[1]`` and its inverter lie on the
  same base paths: those paths fell to -0.319 ns.
* **B** reads the flags one-hot on the design's decoded address, which
  the netlist already holds for all eight slices: four AO22 (one for a
  pair of slices) and a NOR2-NAND2 tree, so no address bit is loaded by
  the read and each decode net gains one branch. Setup was met; the slew
  misses were on design nets with many loads (a kill term, a seen flag)
  to which the plan had added branches to clusters 150 um and more away.
* **C** limits the placement to the clusters within 125 um of the
  counters (the next ones lie 150 um and more away, beyond what an x1
  driver carries under the slew limit), counts tapped nets in series on
  one base path, and counts a slew miss on every pin of a tapped net
  whose driver it overloads. Setup met at every corner; 78 pins over the
  slew limit at SS, none at TT or FF.
* **D** lets the placement put a spare buffer on a tapped net and gives
  the model the tapped nets' slews from the base. Its first round was the
  model's best (-2 ps, one slew miss), but routing gave up more of
  cluster 06, and the third round, planned anew, missed setup on one
  path.
* **E, F, G** tried to keep D's first places. E routed the change on M1
  to M4, where the router closed loops in two clusters' tie nets (a
  wiring fault that the rounds then did not read). F read such a loop as
  a violation (``flow/metal/avoid.py``) and let each later round repair
  the earlier places rather than plan anew; the loops stayed to its last
  round. G did the same on M2 to M4 and kept moving cells onto the one
  pin of cluster 06 that no round could route.

* **H** takes D's model and starts from what C's routing rounds
  measured: the seven spares of cluster 06 that C's rounds 1 and 2 left
  out (``flow/metal/avoid_start.txt``, written by ``flow/metal/avoid.py``
  in those rounds) are out of the first round too, so that the model
  places the change only on spares that routing reaches, and the first
  round's places are the ones routed. Its model's worst slack is -241.5 ps
  with 15 slew faults (D's model counts the base's slews, so its figures
  are not comparable with C's); sign-off's is -0.049 ns on 1 endpoint,
  with 17 pins over the slew limit at SS.

H is the layout that ships. C meets setup and hold but misses the slew
limit on 78 pins; H misses setup at SS by 0.049 ns on one endpoint and
the slew limit on 17 pins at SS, both within release 1.2's miss (0.133 ns
on 3 endpoints; 17 pins at SS, 3 at TT and 1 at FF), and meets both at TT
and FF. ``make metal-final`` with the defaults of ``flow/metal.mk``
(``METAL_MODEL_OPTIONS`` with both options, ``METAL_AVOID_START`` naming
that file) rebuilds H: its final DEF is byte for byte the attempt's
(sha256 ``ce958776...``). C is rebuilt with ``METAL_MODEL_OPTIONS`` and
``METAL_AVOID_START`` empty, the other attempts with the settings of
their rows; the flow follows those settings by content
(``settings.txt`` in the metal build folder). The options of E to G
(``METAL_REPAIR``, ``METAL_BOTTOM_LAYER``) stay off.

The layout that ships
---------------------

Every figure of this section comes from one ``make -j 4 signoff`` in an
empty build folder on the content of commit ``ee90ae9`` (C's settings,
the base and final layouts and their sign-off with the release bars),
followed by ``SIGNOFF_RECORD=1 make -j 4 signoff-metal`` and ``make -k
metal-xcheck metal-scan-shift metal-flat-timing metal-targets`` with H's
settings, the defaults of commit ``efb691e``.

**H, the layout that ships.** It takes 56 spare cells: 8 flops, 8 AOI21,
4 AO22, 10 NAND2 (2 of them OAI21 with an input tied), 11 NOR2 (4 of
them OAI21), 7 inverters, 7 buffers and 1 OAI21, and bit 1 of the
revision moves from its low tie to its high tie. It changes 111 nets and
adds 6.56 mm of wire (M2 0.10, M3 1.92, M4 4.53 mm); its one routing round
left no violation. The spares left in the south strip's clusters are 7
AO22, 4 AOI21, 1 buffer, 6 flops, 6 inverters, 5 NAND2, 4 NOR2 and 6
OAI21. Sign-off ends ``SIGNOFF OPEN vperm_metal: 28 passed; open: slack,
electrical`` (antenna, rebuilt, faults and record not applicable):

.. code-block:: text

   fail setup/func/SS: -0.048905 ns (at least 0), u_cfg_front.hold_address[2]$_DFFE_PP_/QN
        to u_registers.read_hold[16]$_DFFE_PP_/D; 1 of 12007 endpoints miss
   fail slew/func/SS: 17 pins over; worst spare_19_nor2_0/B 0.4301 ns (at most 0.32)
   pass setup/func/TT: 0.20589 ns     pass slew/func/TT: worst 0.2901 ns
   pass slew/func/FF: worst 0.2212 ns
   figures: setup_slack_ns=-0.048905 hold_slack_ns=0.011882 wire_length_um=466277

The missing path is a 1.0 ns ``set_max_delay`` path from ``cfg_clk``: the
one-hot read of the flags runs from cluster 13 through clusters 00, 08
and 04 (88 to 98 um from the register block) back to ``read_hold[16]``,
with two spare buffers on the way; its last leg, an x1 OAI21 driving
20.6 fF, is also one of the 17 slew pins. The others are x1 spares and
two spare flops driving wires to the far clusters, and design cells on
the nets that the change taps. Frozen check, equivalence with the patched
RTL, the RTL check, routing, DRC, LVS, bench, coverage and mutants pass.
The own checks on H: ``make metal-flat-timing`` fails with the same
miss, setup -49.6 ps at SS in both modes (hold +11.8 ps at FF);
``metal-xcheck`` (XCHECK PASS), ``metal-scan-shift`` (SCAN PASS, 8 slice
chains and 9 top chains) and ``metal-targets`` (16 passed, 0 failed)
pass.

**C, with the whole sign-off of the same run.** C takes 55 spares, changes
109 nets and adds 6.30 mm of wire (M2 0.10, M3 1.54, M4 4.65 mm) in three
rounds; its final DEF is byte for byte the one of the earlier recording
(sha256 ``e04e7e79...``). Sign-off ends ``SIGNOFF OPEN vperm_metal: 30
passed; open: electrical``: setup at SS +0.013 ns and hold +0.012 ns are
met, the slew limit is missed on 78 pins at SS. ``make metal-flat-timing``
passes with setup +2.6 ps at SS and hold +11.7 ps at FF, and
``metal-xcheck``, ``metal-scan-shift`` and ``metal-targets`` (16 of 16)
pass.

What the frozen check counts
----------------------------

The frozen check compares netlists written from the start DEF (the base
top's hold stage) and from the change's DEF, in
``build/signoff/vperm_metal/frozen/start.v`` and ``final.v``. Such a
netlist writes a cell with no connection as an instance with an empty
port list. Listing those instances in both files and comparing the lists
(``grep -E '^\s*\S+\s+\S+\s+\(\s*\);'`` and ``comm``) gives, for H:

.. code-block:: text

   no connection at the start, connected at the end:
     u_revision/bit1_high TIEHIx1_ASAP7_75t_L
     spare_00_tiehi       TIEHIx1_ASAP7_75t_L
     spare_13_tiehi       TIEHIx1_ASAP7_75t_L
   connected at the start, no connection at the end:
     u_revision/bit1_low  TIELOx1_ASAP7_75t_L

These are ``cells_added 3`` and ``cells_removed 1``. ``cells_added``
counts tie cells that had no load in the base and drive one after the
change: the high tie of revision bit 1, and the high ties of clusters 00
and 13, which now hold input B of the OAI21s that serve as NOR2s.
``cells_removed`` counts the low tie of revision bit 1, left with no load.
No cell is added, removed, moved or resized in the layout
(``cells_moved 0``, ``cells_resized 0``, and the base layers unchanged).
For C the same comparison gives the same four kinds of cell, with the
high ties of clusters 04 and 06.
