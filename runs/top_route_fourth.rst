Top, fourth run: the west edge
==============================

The third layout with 0.576 um M7 straps missed setup by 0.049 ns after its
ECO, from ``idx_data[356]`` to its port register, and 17 pins missed the
slew limit, on nets that global routing had detoured at column 0's west
edge (runs/top_signoff_first.rst). This run looked for the cause there.

Cause
-----

Rebuilt on this machine from the committed flow, the same layout missed
setup by 0.213 ns before its ECO (sign-off's timing group, no ECO), on the
same path. Three things met at the mouth of the row channel, where the
west strip passes between ``u_slice_0`` and ``u_slice_4``:

* The index pins ran from ``idx_data[0]`` at the south corner to
  ``idx_data[511]`` at the north corner, while bits 0 to 255 go to the deal
  registers of the north row. Every index net crossed the middle of the
  strip.
* The placer had taken 378 of the 512 index port registers out of the west
  strip, up to 190 um east into the row channel, towards the deal
  registers. Their input nets ran from the west pins through the mouth, and
  their paths, with the 400 ps input budget and two or three hold buffers,
  were the ones that missed.
* The source pins lay in bit order along the whole edge, while each source
  net ends at two slice pins either side of the row channel, so most source
  nets also crossed the middle.

Global routing overflowed at first by about 100,000 tracks and ended one
track over in the gcells at column 0's west edge after 35 rounds of rip-up,
with the detours that the ECO could not mend.

Fix
---

* The west edge has three bands (``flow/vperm/floorplan.tcl``): the
  source pins in the middle 70 um, centred on the row channel and ordered
  by the height of their slice pins from the channel outwards, with the
  control pins nearest the centre; the north row's index bits in the north
  band and the south row's in the south band.
* The port registers of both west ports, their enable muxes and the
  inverters behind them are held in the west strip by a placement region
  (``flow/vperm/place.tcl``). In a first try without the inverters, the
  source registers' inverters, which drive both first slices, went into
  the channel's mouth and global routing estimated that gcell at over
  900%.

An earlier clock branch for the west port registers was also tried: their
leaf buffers moved up their branches in up to four rounds until they were
clocked 40 ps ahead of the mean arrival at SS. They reached the mean at SS,
but at FF they stayed about 20 ps late, since each leaf moved up loaded
the net above it, and the hold buffers on the west inputs stayed at about
2,500. That change was taken out.

Sign-off
--------

A whole run of each level on this layout (before the padding below), with
the pending rows of the third layout still listed, and without recording:

::

    vperm_slice  FAIL record: cell_area_um2 2981.8, recorded as 3063.2;
                 power_mw 85.455, recorded as 109.72 (macros now at their
                 Liberty power alone); every other check passed
    vperm        fail pending/rule/M7.W.2: nothing fails under the pending row
                 fail pending/setup/func/SS: nothing fails under the pending row
                 fail pending/slew/*: nothing fails under the pending row
                 levels: vperm_slice's report says FAIL (its record)
                 setup_slack_ns=0.016114 hold_slack_ns=0.005278 power_mw=694.93

drc, timing and slew passed, so the three pending rows went. The IR drop
was 0.58% in the slice and 1.23% at the top, 1.81% together.

Flat timing then missed hold by 8.3 ps at FF, from ``src_data`` to the
source port registers. Flat timing takes the mean arrival over the whole
unit, the slices' registers included, and at FF that lies earlier than the
top's own mean. The layout mode of ``constraints/vperm.sdc`` now pads the
west inputs 15 ps beyond their budget. With 25 ps, the ECO ended 0.2 ps
short of setup on ``src_valid`` to a source port register, since the hold
buffers sit behind the enable muxes. With 15 ps the ECO ended at +0.008 ns
setup and +0.010 ns hold, and flat timing passed: setup +24.6 ps, hold
+30.3 ps at SS and +9.1 ps at FF, in both modes. In the final revision's
first recording run the same 15 ps left flat hold 4.3 ps short at FF, from
``idx_data[261]`` to its port register, whose clock came 69 ps after the
unit's mean arrival, so the padding is now 22 ps (runs/release_1_0.rst).

Results
-------

=================================  ==================  ===============
figure                             third layout        fourth layout
=================================  ==================  ===============
placement, global route overflow   39 markers          none
final global route, overflow       4 edges             none
setup WNS at SS, sign-off          -0.213 ns (no ECO)  +0.016 ns (ECO)
hold WNS, sign-off                 +0.012 ns (no ECO)  +0.005 ns (ECO)
cells, fill and taps left out      27,930              24,876
hold buffers                       7,318               4,678
cell area                          3,429 um2           3,093 um2
power estimate (TT, activity 0.1)  26.58 mW            26.13 mW
=================================  ==================  ===============

The power estimate is the layout tool's vectorless figure for the top's
own cells on the final database, the same for both; sign-off's figure on
the workload follows from the whole run. Both layouts use the slices with
the new input budgets (runs/slice_hold_budgets.rst), except the third
layout's figures, which use the slices of the old SDC.
