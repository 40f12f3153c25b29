# Belitung-VPERM

Belitung-VPERM is the vector gather (table permute) unit of a long-vector
server core. It loads a source group of up to eight 4,096-bit registers on a
512-bit bus and returns, for every 512-bit beat of indices, a result beat in
which each element is the source element that its index names, or zero when
the index is out of range. It is built in ASAP7 at 900 MHz as two levels:
the slice `vperm_slice`, hardened once and placed eight times, with sixteen
64x64 register file macros each (128 in all), and the top `vperm`, which
holds the ports, the index decode and deal, the group control, the result
merge and the register port.

![The routed top](doc/images/vperm.png)

The routed top of the base, 439.074 x 209.520 um, without its signal wires:
the eight slices `u_slice_0` to `u_slice_7` in two rows, the cells of the
west, east, north and south strips and of the channels between columns, the
west port registers' placement region shaded in the west strip, the M7
supply pairs north to south over everything and the M6 straps east to west
(`make doc-picture`). The slice's own picture is in the plan.

## Release 1.0

Release 1.0 is both revisions of the unit, each signed off at both levels:

* the base revision (`ID` revision 0x00), which ships with the current core
  stepping, from `rtl/`;
* the final revision (`ID` revision 0x01), which adds generated indices
  (`base + stride * n`, doc/interface.rst, "Generated indices") for the next
  stepping, from `rtl/` with `eco/rtl.patch`, laid out in the base's
  floorplan databases, so that its outline, pins, slice and macro places,
  taps and supply grid are the base's.

**All four configurations end SIGNOFF PASS** in `make signoff` on a clean
checkout of commit `29037da`, each with the release bars, and the
project's own checks pass on both revisions, flat timing included
([runs/release_1_0.rst](runs/release_1_0.rst)). Nothing is pending:
[signoff/pending](signoff/pending) is empty.

## Targets and results

Every figure below comes from that run on commit `29037da`: sign-off's figures
from its four whole runs, the rest from the own checks that the rule runs
afterwards (`make own-checks`). Sign-off's recorded figures are in
[runs/signoff.csv](runs/signoff.csv).

| Target (specification) | Base | Final | Source |
|---|---|---|---|
| Latency, index beat to result, conflict-free: at most 9 cycles | 8 | 8 (index), 9 (generated) | bench, `+test=workload`, `+test=generated_workload` |
| Result rate, conflict-free: 512 bits a cycle | 512; 485 for back-to-back gathers exactly as long as their 64-beat groups | 512; generated 512 | bench |
| Load of a 64-beat group: at most 64 cycles | 64 | 64 | bench |
| Slice about 16,000 cells (planned, with the drop) | 15,190 synthesized; 21,764 placed | 16,233 synthesized; 22,543 placed | sign-off, final netlists |
| Top about 14,000 cells | 12,631 synthesized; 27,551 placed | 12,622 synthesized; 27,214 placed | sign-off, final netlists |
| About 190,000 placed cells | 201,663 (8 slices and the top) | 207,558 | final netlists |
| Setup at SS, 1.111 ns, 35 ps, 5% OCV | slice +0.177 ns; top +0.032 ns; flat +12.7 ps | slice +0.021 ns; top +0.015 ns; flat +7.3 ps | sign-off; flat timing |
| Hold at SS and FF, 8 ps | slice +0.009 ns; top +0.011 ns; flat +9.1 ps at FF | slice +0.010 ns; top +0.013 ns; flat +10.0 ps at FF | sign-off; flat timing |
| Slice utilization, 51% (base) and about 55% (final), synthesized | 2231 um2 synthesized in 4392 um2, 0.508 | 2392 um2 synthesized in 4392 um2, 0.545 | `make targets`, `make final-targets` |
| Slice near square, M1 to M6 | 97.848 x 83.160 um (1.18) | the same outline | `make targets`, sign-off routing |
| Top about 2:1, west to east, M1 to M7 | 439.074 x 209.520 um (2.10) | the same outline | `make targets`, sign-off routing |
| Frozen outlines: slice 8,130 to 8,140 um2, top 91,900 to 92,000 um2 | 8,137 and 91,995 um2 | 8,137 and 91,995 um2 | sign-off goals |
| Channels between slices at most 12 um | 4.872 um between columns, 4.960 um between rows | the same | `make targets` |
| SLVT at most 28% of cells per level | slice 8.7%, top 10.8% | slice 3.0%, top 10.7% | final netlists |
| Static IR drop within 3% (1.0% slice, 2.0% top) | slice 0.58%, top 1.25%, 1.83% together | slice 0.48%, top 1.51%, 1.99% together | sign-off |
| Power on the workload | 695 mW, 85.5 mW a slice | 697 mW, 85.7 mW a slice | sign-off |
| Scan shift through every chain | 8 slice chains, 9 top chains through all slices | the same | `make scan-shift`, `make final-scan-shift` |
| Outline, pins, macros and grid of the base (final) |  | 10 of 10 frame rules at both levels; the same LEF pins | `make final-check`, `make handoff` |

The whole unit places 201,663 cells in the base and 207,558
in the final revision (eight slices and the top, hold, repair and port
buffers included), against the specification's about 190,000. The slice's
planned size is about 16,000 synthesized cells (15,190 in the base and
8% more with the final drop); the first estimate of 22,000 was made before
the queue depth was set. The IR drop judges each register file macro at
its Liberty power at 900 MHz, about 4.8 mW, above the specification's
1.5 mW (doc/plan.rst, "Power grid and IR drop").

The cost of the final drop against the base, level by level, is in
[doc/final_drop_cost.rst](doc/final_drop_cost.rst).

## Status

Closed:

* The specification of both revisions (doc/interface.rst), the protocol
  models, the RTL of the base and the final revision's patch, the testbench
  and its patch (fourteen base runs, seven runs of generated gathers, 100%
  of lines and branches at both levels, mutants above both bars in both
  revisions), constraints by mode, synthesis and equivalence, and the
  four-state reset check of both revisions.
* Both levels of both revisions through GDS, the tops with their ECO, and
  whole sign-off runs that pass with the release bars.
* The slice's input budgets derived from their drivers (doc/plan.rst,
  "Port budgets and hold"), which took 715 hold buffers out of each slice
  (runs/slice_hold_budgets.rst).
* The top's west edge: pins in bands by destination and port registers
  held in the west strip, with no overflow in global routing and the
  setup and slew misses of the earlier layout gone
  (runs/top_route_fourth.rst).
* The top's clock tree balanced to the slices' mean register arrival
  rather than their latest register, which closed flat timing of the final
  revision (runs/top_clock_mean_arrival.rst).
* Flat timing, scan shift through every chain, the four-state reset check,
  the targets that sign-off does not measure and the frame check on both
  revisions (runs/release_1_0.rst).
* Hand-off views of both revisions with the same LEF pins
  (`make handoff`, doc/integration.rst).
* Review cases R1 to R18 (doc/design_review.rst), R4, R15 and R17 by the
  final revision's runs.

Open:

* Nothing is pending at sign-off. Known weaknesses are listed where they
  stand: the mutant survivors that no sequence at the ports can reveal
  (doc/verification.rst, "Mutant survivors"), the macro's typical-only
  timing view behind every macro path (doc/integration.rst), and an earlier
  clock branch for the top's west port registers that was tried and taken
  out, so their inputs keep two or three hold buffers each
  (runs/top_route_fourth.rst), and the leaf buffers of those registers,
  which the full west strip leaves up to 31 um from their registers, so
  that the top's ECO splits the leaves over 50 ps of slew at SS
  (runs/top_clock_mean_arrival.rst).

RTL freeze: the base RTL was frozen at commit `df896d3`, and commit
`b504913` added the slice's `slice_id[2:0]` pins (review R15), since the
final drop cannot add a pin. The final revision is the patch
`eco/rtl.patch` on that RTL. The outlines are 97.848 x 83.160 um
(8,137 um2) for the slice and 439.074 x 209.520 um (91,995 um2) for the
top, in both revisions.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it with four jobs. It runs the name check of the tool layer, the four-state
reset check of both revisions, the sign-off groups lock, design, bench,
coverage and mutants of both levels of the base and of the final top, the
slice's flow from synthesis through global placement with its floorplan
check, the equivalence of the synthesized and placed netlists with the RTL,
and the early sign-off of both levels.

`make signoff` builds both levels of both revisions to GDS, runs the whole
sign-off of all four configurations (with the release bars where nothing is
pending) and then the own checks (`make own-checks`). `make signoff
SIGNOFF_RECORD=1` writes runs/signoff.csv instead of applying the release
bars, which compare with it. Other targets: `make slice-final slice-views`
and `make top-final top-eco` build the base's levels, `make final-slice` and
`make final-top` the final revision's, `make final-check` compares the final
layouts with the base's floorplans, `make handoff` gathers the hand-off
views of both revisions in `build/handoff/base/` and `build/handoff/final/`
and checks that their LEF pins are the same, `make flat-arrival` and `make
final-flat-arrival` print the mean clock arrival by register group (not a
check), `make doc-picture` draws the
pictures, and `make model` runs the protocol models (outside CI; it needs
the Murphi model checker from the Debian package `rumur`). A stage reruns
when the content of its scripts, constraints or RTL changes, not their
dates.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, Verilator, KLayout, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). Everything that names those tools is
in `tools/`.

## Documents

* [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking, the
  derivation of the main sizes and margins, and the final drop
* [doc/interface.rst](doc/interface.rst): ports and registers of both
  revisions
* [doc/final_drop_cost.rst](doc/final_drop_cost.rst): the final drop's cost
  against the base
* [doc/design_review.rst](doc/design_review.rst): review findings and
  their covers
* [doc/models.rst](doc/models.rst): the protocol models
* [doc/verification.rst](doc/verification.rst): the testbench and its runs
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [runs/](runs/): the table of runs and a record of each run that decided
  something
