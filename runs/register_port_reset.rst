Register port requests in reset: the mend and the layouts laid out again
=========================================================================

Two bench cases added after release 1.2 showed that the register port
front end (``rtl/vperm_cfg_front.sv``) issued requests to the ``clk`` side
while the logic behind the port was in reset. This record gives the fault,
the mend, the runs of the three revisions' RTL, the new layouts of every
level that the mend reaches and their sign-off, the change to the targets
check that judges the SLVT share, and what the metal change became on the
new base.

The fault
---------

The front end's ``issue`` term looked at neither reset.

* ``cfg_rst_n``: the reset holds ``waiting`` and ``cfg_ack`` at zero, but
  the request toggle and the hold registers follow ``issue`` and are not
  reset, so every edge with ``cfg_req`` high and the toggles equal handed
  the request to the ``clk`` side. ``+test=reset_cfg`` raises a ``MODE``
  write inside a ``cfg_rst_n`` reset and lowers it before the reset ends.
  On the RTL of release 1.2 (which commit ``fb508cf`` still held), in the
  project's simulator::

     ERROR: cycle 998 MODE after a write raised and lowered inside cfg_rst_n: register 01 reads 00000001, expected 00000003
     ERROR: cycle 1088 after cfg_rst_n: register 01 reads 00000001, expected 00000003
     BENCH FAIL

* ``rst_n``: the front end saw the ``clk`` domain's reset only through the
  two-flop synchronizer of the synchronized reset, so a request first
  sampled on the second ``cfg_clk`` edge after the fall was still issued;
  the ``clk`` side, in reset, never served it, and the front end then
  completed it on its own. ``+test=reset_clk`` raises a ``MODE`` write and
  then an ``ID`` read in the first ``cfg_clk`` cycle after ``rst_n``
  falls::

     ERROR: cycle 2645 MODE written in the first cfg_clk cycle after rst_n fell: register 01 reads 00000000, expected 00000001
     ERROR: cycle 2731 ID read raised in the first cfg_clk cycle after rst_n fell returned 00000000
     BENCH FAIL

The mend
--------

``issue`` now also needs the front end's own synchronized reset high and
``clk_open`` high. ``clk_open`` is a flop on ``cfg_clk`` that takes the
output of a new reset synchronizer on ``cfg_clk`` (``u_rst_n_sync``,
cleared by ``rst_n`` at once) one edge later. A request that the front end
first samples on the first ``cfg_clk`` edge after the fall, which the
master may have raised before it, is still issued and completes as one in
flight, as ``+test=reset_clk`` and ``+test=reset_odd`` require of a request
raised 0.3 ns before the fall. From the second edge on, new requests wait
until both ``clk_open`` and the synchronized view of the ``clk`` domain's
reset are high again. The answer path keeps its guard: the ``clk`` side's
reset clears its answer toggle, and that change reaches the front end no
earlier than ``clk_active`` falls, which stops ``complete_answer``.

The three revisions share the front end (neither ``eco/rtl.patch`` nor
``eco/metal_rtl.patch`` touches it), and every bench patch still applies.
The path from ``rst_n`` to the new synchronizer and on to ``clk_open`` is
bounded by the existing 1 ns maximum delay from ``rst_n``; the crossing
check lists the new synchronizer's two flops under the reset entry of
``rst_n`` (6 reset crossings in all, in each top's
``crossings/crossings.tsv``), and the entry's reason names it. The
interface gives the exact boundary (Interface of vperm, "Where requests
meet"), and review R29 records the case.

Runs of the RTL
---------------

* Both new cases pass on the mended RTL, and so do ``+test=reset_odd``
  and every other run: ``make bench-top bench-final bench-metal``
  (sign-off groups lock, design, bench, coverage and mutants) passed 16 of
  16 bench runs, coverage and mutants for the base, the final revision
  and the metal change.
* With either term taken out of ``issue`` by hand in a copy of the RTL,
  the case that the term answers fails again: without the front end's
  reset, ``+test=reset_cfg`` (``MODE`` reads 1, expected 3); without
  ``clk_open``, ``+test=reset_clk`` (``MODE`` reads 0, ``ID`` reads 0).
* The four-state reset check passes on all three (``make xcheck
  final-xcheck metal-xcheck``).

The layouts
-----------

The slices carry no part of the register port. The slice floorplan now
reads its netlist by content (``flow/layout.mk``), so the slice's
synthesis, rerun after the edit, wrote the same netlist and no slice
layout changed: the slices' sign-off figures came out equal to release
1.2's. Both tops were synthesized and laid out again, the base's and the
final revision's ECO and hold stages included, and the metal change was
made again on the new base top's last database.

``SIGNOFF_RECORD=1 make -j 4 signoff`` on the content of commit
``de9cf9e`` (15 cores, about 95 minutes, the slices' layouts already
built) wrote runs/signoff.csv (commit ``4b1cb3d``):

.. code-block:: text

   SIGNOFF PASS vperm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vperm_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vperm_final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vperm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN vperm_metal (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

In a recording run the ``record`` check writes the figures and compares
nothing, hence one check fewer than in a run with the release bars.

==========================================  ===================  ===================
figure                                      release 1.2          this layout
==========================================  ===================  ===================
base top setup / hold (sign-off)            +0.055 / +0.005 ns   +0.012 / +0.012 ns
final top setup / hold                      +0.072 / +0.011 ns   +0.018 / +0.008 ns
metal change setup / hold                   -0.133 / +0.005 ns   -0.623 / +0.012 ns
flat setup SS / hold FF, base               +47.1 / +0.9 ps      +1.1 / +11.7 ps
flat setup SS / hold FF, final              +60.9 / +10.5 ps     +8.1 / +6.0 ps
flat setup SS, metal change                 -133.9 ps            -624.5 ps
top synthesized cells, base / final         12,589 / 12,608      12,596 / 12,612
top placed cells, base / final              25,071 / 23,701      23,683 / 22,598
hold cells in the top, base / final         5,063 / 3,530        4,582 / 3,112
unit placed cells, base / final             188,935 / 200,277    187,547 / 199,174
top cell area, base / final                 3,066.8 / 2,979.5    3,023.3 / 2,933.6 um2
unit power, base / final                    694.07 / 696.87 mW   694.09 / 696.94 mW
top IR drop, base / final                   1.32 / 1.38%         1.27 / 1.53%
top register distance to a cluster          51.0 / 68.4 um       56.7 / 49.8 um
==========================================  ===================  ===================

Sign-off's figures come from each configuration's report.json; flat
timing from ``make -k own-checks`` in the same run; hold cells from ``make
hold-groups final-hold-groups`` on the same layouts (the slices' 601 and
1,135 are unchanged); the register distance from ``make top-check`` (base,
placement) and ``make final-check`` (final, its layout). The final top is
now within the 60 um bound on its layout.

The base top keeps 1.1 ps of flat setup margin at SS, and the final top
6.0 ps of flat hold at FF; both pass, with less margin than in release 1.2.
Where the base top's flat setup margin went was not traced.

Own checks in the same run: flat timing passes on the base and the final
revision in both modes and fails on the metal change (listed); scan shift
passes through every chain of all three (the top's ``cfg_clk`` chain 8
holds 45 flops, ``clk_open`` among them); targets 16 of 16 for each; tie
checks 3 of 3; the frame check 15 of 15; the four-state reset check of all
three. ``make handoff`` on the same layouts builds the views of the base,
the metal change and the final revision, and both LEF pin checks pass
(1645 pins with the same direction and shapes).

The metal change on the new base
--------------------------------

The change's method is unchanged (runs/metal_change.rst): the plan wires
spare cells of the base top's last database into the change, and a
routing round that leaves violations is planned again without the spares
that they name. On the new base, round 1 left 33 routing violations and
round 2 three; round 3 routed clean without seven spares of cluster 06
(six left out after round 1, one after round 2), whose spares lay 47 to
60 um from their taps. It takes 54 spare cells (15 of them in cluster 13,
whose spares lie 11 to 28 um from their taps), changes 106 nets
and adds 7.66 mm of wire (M2 0.07, M3 2.39, M4 5.19 mm). Sign-off's frozen
check passes 11 of 11 (base layers, pins, pin order, outline, ports, and
M5 to M7 with V4 to V6 unchanged), and the instance lists of its start and
final netlists are the same; its figures read cells_added 4 and
cells_removed 1, which the check does not judge and which were not traced
further.

Setup at SS misses by 0.623 ns on 57 endpoints (0.075 ns on 1 at TT), and
86 pins exceed the slew limit at SS (15 at TT, 5 at FF). The worst paths
in sign-off's report: ``hold_address[1]`` through the lost flags' read
mux, whose cells sit 50 to 103 um from their taps, into ``read_hold[16]``
(-0.623 ns); ``hold_address`` into ``REPLAY`` counters through base cells
alone (-0.108 to -0.139 ns), slowed by the load that the change's taps add
to the address nets (``hold_address[0]`` drives 28.4 fF in the metal
change against 6.6 fF in the base); and a lost flag's spare flop into
``read_hold[16]`` (-0.330 ns). Round 1, with cluster 06, had placed part
of the read mux 75 to 101 um away too. The
cause is the one of release 1.2, the spare rule's density at the register
port; how the clusters near it moved against release 1.2's base was not
measured. The rule is not moved for the change, and no further placement
of the change was tried. Both items stay in signoff/pending with these
figures.

The clean run with the release bars
-----------------------------------

``make -j 4 signoff`` in a clean checkout of commit ``d3d7a71`` (the RTL,
flow and runs/signoff.csv of ``4b1cb3d``), with an empty build folder,
alone on the machine, took 99 minutes. Every DEF that it built (both
slices, both tops' hold stages, the metal change) is byte for byte the
recording run's. The checkout lay where no locked copies are beside it,
so ``lock`` had nothing to compare there (it passed in the recording
run):

.. code-block:: text

   SIGNOFF PASS vperm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vperm_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vperm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vperm_final: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN vperm_metal (not signed off): 28 passed; open: slack, electrical; not applicable: lock, antenna, rebuilt, faults

The ``record`` check passed at all five (19, 22, 20, 23 and 20 items), and
the own checks gave the same results as in the recording run, flat timing
to the hundredth of a picosecond. ``make`` ended with status 2 on the
metal change's flat timing, the listed miss. An earlier start of this run
was killed by the kernel out of memory while the CI run and ``make
handoff`` ran beside it, and was started again alone.

Targets judged on the last stage
--------------------------------

``scripts/check_targets.py`` took the top's SLVT share, outline and
channels from ``final/``, which is written before the ECO and the hold
stage, so the cells that those add or change were never counted. It now
reads each level's last stage (``--slice-stage``, ``--top-stage``: the
hold stage for both revisions' tops, ``final`` for the metal change), and
a missing file fails its target. On a missing stage:

.. code-block:: text

   $ python3 scripts/check_targets.py --top-stage eco_missing ...
   FAIL top.outline: no input: build/vperm/eco_missing/vperm.def
   FAIL vperm.slvt: no input: build/vperm/eco_missing/vperm.v
   13 passed, 2 failed        (exit 1)

On these layouts the top's SLVT share by stage (SLVT cells of the kit's
cells, fill, taps and decaps left out):

==============  =====================  ================  ================
top             final                  eco               hold
==============  =====================  ================  ================
base            2,336 of 23,645        2,338 of 23,683   2,338 of 23,683
                (9.9%)                 (9.9%)            (9.9%, judged)
final revision  2,393 of 22,373        2,397 of 22,396   2,397 of 22,598
                (10.7%)                (10.7%)           (10.6%, judged)
metal change    2,338 of 23,683        none              none
                (9.9%, judged)
==============  =====================  ================  ================

The ECO adds 38 and 23 cells, two and four of them SLVT, and the final
revision's hold stage 202 delay cells, none SLVT. The slices' last stage
is ``final``: 2.4% (base) and 3.6% (final revision). Every level is under
28%.
