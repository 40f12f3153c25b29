Top clock tree balanced to the slices' mean arrival
====================================================

The release run of commit ``1b0ecd8`` (runs/release_1_0.rst, "On the way")
passed every sign-off run, but flat timing of the final revision missed
hold by 9.7 ps at FF, from ``idx_data[137]`` to its port register, and
setup by 12.4 ps at SS, from ``u_result_merge.res_data[151]`` to its output
port. Two attempts at padding the west inputs (15 and 22 ps) had not closed
the hold. This run looked for the cause in the clock arrivals.

Cause
-----

Flat timing counts every port budget from the mean clock arrival over all
of the unit's registers, and 93% of them are in the slices. On that run's
sign-off netlists and parasitics (the flat session of
``scripts/flat_timing.tcl``, with the mean that the constraints take,
midway between early and late), the registers' mean arrivals were:

============================  ==========  ==========  ==========  ==========
mean clock arrival (ps)       base SS     base FF     final SS    final FF
============================  ==========  ==========  ==========  ==========
the top's registers (1,934)   359.5       232.4       374.9       246.8
index port registers (512)    354.4       230.1       373.0       249.0
the slices' registers         335.1       217.7       337.0       218.5
slices ahead of the top       24.4        14.7        37.9        28.3
============================  ==========  ==========  ==========  ==========

The top's tree balances each slice ``clk`` pin against the insertion delay
that the slice's slow view gives as ``max_clock_tree_path`` (202.45 ps at
zero slew in the base, 208.14 ps in the final revision). That table is the
slice's latest register. Its registers' mean, by the same measure from the
``clk`` pin with the views' port settings, is 164.0 ps in both revisions:
38 ps (base) and 44 ps (final) below the table. The tree therefore clocked
the slices' registers ahead of the top's, the more so in the final
revision, and the unit's mean arrival lay before the top's own. The west
inputs, counted from it, reached port registers that were clocked later
than the mean (hold), and the result port, also counted from it, had less
time after a register clocked later than the mean (setup).

Fix
---

``flow/vperm_slice/arrival.tcl`` writes the slice registers' mean arrival
at SS beside the views (``vperm_slice_slow.arrival``, from the slow view's
extraction, with no port drivers as in the views), and the top's clock
stage (``flow/vperm/clock.tcl``) gives the tree a copy of the slow view
whose ``max_clock_tree_path`` tables are moved so that they start at that
mean: by -38.45 ps in the base and -44.15 ps in the final revision. Only
the tree builder reads that table; the top's timing checks read the view's
arcs, which the copy leaves as they are. The copy's reader was seen to
stop on an arrival file with a word in place of the mean.

Both tops were laid out again from their placed databases in a clean
checkout of ``1b0ecd8`` with the change, with the slices' layouts and
sign-off runs of that release run.

=========================  =========================  =========================
stage                      base                       final
=========================  =========================  =========================
tree latency at SS (CTS)   181 to 372 ps (was 184 to  188 to 370 ps
                           423)
clock stage hold repair    5,429 buffers, stopped at  4,980 buffers, +10.2 ps
                           the buffer limit, -67 ps
global route               hold +10.4 ps after 1,906  hold +11.1 ps after 1,357
                           more buffers               more buffers
routed                     setup +0.8 ps, hold        setup -18.8 ps, hold
                           +10.1 ps, 0 DRC            +7.1 ps, 0 DRC
ECO (sign-off parasitics)  setup +17.3 ps, hold       setup +14.4 ps, hold
                           +9.9 ps, 223 nets          +11.9 ps, 227 nets
=========================  =========================  =========================

The layout-mode figures count ``scan_en`` free and the west inputs padded
22 ps, so they are not sign-off's. In the base the clock stage's hold
repair ran into its buffer limit on the west port registers; global
routing's repair finished them.

The ECO's clock-leaf repair
---------------------------

The base's first whole sign-off run on this layout failed one clock check:
a slew of 65.7 ps at TT (limit 60) at ``u_index_input.port_data[132]``,
five pins over. Its leaf, ``clknet_leaf_63_clk``, held 33 port registers
over 42 um in y and 6 um in x in the west strip, with its buffer 31 um
south of them in the row channel's mouth, and the tree's CTS report gave a
largest register slew of 131.9 ps (85.8 ps in the release run's base). The
ECO had split that leaf, but east and west: the half that the buffer kept
still spanned the 42 um. Two changes to the split were tried
(``flow/vperm/eco.tcl``):

* Split across the longer side of the registers' bounding box, and move
  each buffer to the centre of its half. The base's ECO then ended at
  -93.7 ps of setup, on ``u_registers.replay_count``: some buffers moved
  by over 80 um (``clkbuf_leaf_11_clk``, ``clkbuf_leaf_47_clk``), which
  moved their registers' latency, and the hold repair that followed put
  buffers on a path that had no setup to spare. Taken out.
* Split across the longer side, and leave the buffer where the tree put
  it, keeping the half on its own side of the middle; the copy stands at
  the centre of the other half. The base's ECO split 8 leaves and ended
  at +17.1 ps of setup and +9.9 ps of hold; sign-off's clocks, slack and
  parasitics groups passed (setup +0.032 ns, hold +0.011 ns). The final
  top's ECO split 1 leaf and upsized 10, and ended at +14.5 ps and
  +11.8 ps. This one stands.

Mean arrivals after the change, on the new tops' sign-off parasitics:

============================  ==========  ==========  ==========  ==========
mean clock arrival (ps)       base SS     base FF     final SS    final FF
============================  ==========  ==========  ==========  ==========
the top's registers           321.7       210.7       336.4       223.8
index port registers          320.0       218.8       339.9       230.3
the slices' registers         334.5       212.8       344.1       231.9
slices after the top          12.8        2.1         7.7         8.1
============================  ==========  ==========  ==========  ==========

The slices' registers now lie 2 to 13 ps after the top's: the tree does not
reach the target exactly, and the table at zero slew sits below the slice's
arrival at the slew that the top's leaves give. The tree's latency fell by
about 38 ps, since the slices no longer set its target.

Flat timing (``make flat-timing``, both modes) on the new tops and the
slices' sign-off runs:

=======================  ==================  ==================
flat, func               base                final
=======================  ==================  ==================
setup at SS              +13.5 ps            +7.0 ps
hold at SS               +30.3 ps            +37.1 ps
hold at FF               +9.1 ps             +10.0 ps
worst setup              ``idx_valid`` to    ``idx_valid`` to
                         an index port       the group control's
                         register            credit count
worst hold at FF         inside a slice      inside a slice
=======================  ==================  ==================

Both pass in both modes. The worst hold is now the slices' own (their
sign-off hold is +9 and +10 ps), and the worst setup is the west inputs',
whose mean reference now lies later.

Sign-off and record
-------------------

Whole sign-off runs of both tops with ``--record`` (``signoff run
signoff/vperm.toml --record`` and ``signoff/vperm_final.toml``), on the
layouts with the standing split, beside the slices' sign-off runs of the
release run of ``1b0ecd8``::

    SIGNOFF PASS vperm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vperm_final: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  =====================  =====================
top                    base                   final
=====================  =====================  =====================
setup at SS            +0.032 ns (+0.015)     +0.015 ns (+0.043)
hold                   +0.011 ns (+0.016)     +0.013 ns (+0.007)
cell area              3,313 um2 (3,184)      3,325 um2 (3,295)
IR drop                1.25% (1.22%)          1.51% (1.27%)
power on the workload  695.2 mW (695.0)       697.1 mW (697.0)
mean clock arrival SS  317.8 ps (357.9)       335.7 ps (372.9)
=====================  =====================  =====================

In brackets, the release run of ``1b0ecd8``, but for the cell area, which
is the earlier record's (commit ``1f7cf1b``). The tops' rows of
runs/signoff.csv are now these runs' figures; the slices' rows stay those
of commit ``1f7cf1b``, since neither slice changed. The base's cell area
grew most: its clock and global-route stages inserted 5,429 and 1,906 hold
buffers, the final top's 4,980 and 1,357.

Flat timing on these runs (``make flat-timing``, ``make
final-flat-timing``): base setup +12.7 ps, hold +30.3 ps at SS and +9.1 ps
at FF; final setup +7.3 ps, hold +37.1 ps at SS and +10.0 ps at FF; both
modes pass on both revisions.
