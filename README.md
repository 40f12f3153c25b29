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

## Release 1.1

Release 1.1 is both revisions of the unit, each signed off at both levels:

* the base revision (`ID` revision 0x00), which ships with the current core
  stepping, from `rtl/`;
* the final revision (`ID` revision 0x01), which adds generated indices
  (`base + stride * n`, doc/interface.rst, "Generated indices") for the next
  stepping, from `rtl/` with `eco/rtl.patch`, laid out in the base's
  floorplan databases, so that its outline, pins, slice and macro places,
  taps and supply grid are the base's.

**All four configurations end SIGNOFF PASS** in `make signoff` on a clean
checkout of commit `c17c890`, each with the release bars, and the
project's own checks pass on both revisions, flat timing included
([runs/release_1_1.rst](runs/release_1_1.rst)). Nothing is pending:
[signoff/pending](signoff/pending) is empty.

Release 1.1 takes out the hold padding of release 1.0 at its causes, with
the function, outlines, pins, macro places, supply grid and margins (8 ps
of hold uncertainty, the repair's 10 ps hold margin at every stage, 5%
OCV) unchanged ([runs/hold_groups_release_1_0.rst](runs/hold_groups_release_1_0.rst),
[runs/hold_recovery.rst](runs/hold_recovery.rst), doc/plan.rst, "Port
budgets and hold"):

* the top's west data inputs take the kit's delay cells on their data
  legs, between the port buffer and the enable mux, sized to each input's
  hold at FF, rather than six buffers behind the mux that the enables
  passed too; the west inputs' layout pad of 22 ps is gone, since with
  the top's tree balanced to the slices' mean the unit's mean arrival
  lies within 4 ps of the top's at FF, which the repair's margin covers;
* the slice's register files are clocked early on purpose, from two levels
  of the tree above the leaves (plan, "Register files' clock");
* the slice's minimum input delays rose by 15 ps (50 ps on the source hop,
  35 ps on the north inputs) on the boundary margins measured again on
  release 1.0;
* both levels reorder their scan chains by clock leaf once the tree stands
  (plan, "Scan chains by clock leaf");
* the west port registers' clock leaf buffers stand in their strip, at
  their registers' centroid.

Release 1.0 was commit `29037da` (runs/release_1_0.rst); it stays
buildable from that commit with `make signoff`. The commits after
`c17c890` change documents and comments only: the top's constraints gained
release 1.1's clock figures in the comment beside the west inputs.

### Against release 1.0

Both from `make signoff` on a clean checkout: release 1.0 at `29037da`,
release 1.1 at `c17c890`. Hold cells are the cells put in for hold,
repair's buffers and the delay cells, counted in each level's last
database.

| Figure (aim) | 1.0 base | 1.1 base | 1.0 final | 1.1 final |
|---|---|---|---|---|
| Hold cells in a slice (at least halved) | 2,403 | 478 | 1,999 | 616 |
| Hold cells in the top (at least halved) | 7,853 | 3,047 | 7,255 | 3,061 |
| Hold cells in the unit | 27,077 | 6,871 | 23,247 | 7,989 |
| Placed cells in the unit, fill and taps left out (about 190,000) | 201,663 | 182,515 | 207,558 | 193,354 |
| Slice placed cells | 21,764 | 20,019 | 22,543 | 21,371 |
| Top placed cells | 27,551 | 22,363 | 27,214 | 22,386 |
| Slice cell area | 2,981.8 um2 | 2,841.8 um2 | 3,138.8 um2 | 3,040.3 um2 |
| Top cell area | 3,312.6 um2 | 2,903.2 um2 | 3,324.7 um2 | 2,932.7 um2 |
| Slice power on its workload | 85.46 mW | 85.25 mW | 85.68 mW | 85.58 mW |
| Unit power on the top's workload | 695.16 mW | 692.64 mW | 697.11 mW | 695.32 mW |
| West port registers' leaves with the buffer in their registers' box | 0 of 42 | 47 of 51 (others at most 5.1 um outside) | 0 of 60 | 58 of 61 (at most 4.7 um outside) |
| ECO's clock leaf splits | 8 | 1, not a port register leaf | 1 (and 10 upsized) | 1, not a port register leaf |

Every aim of the change is met. Hold cells fell by 80% (base) and 69%
(final) in the slice and by 61% and 58% in the top. The unit's placed
cells are now 3.9% under the specification's about 190,000 in the base and
1.8% over it in the final revision, against 6.1% and 9.2% over it in
release 1.0. Cell area fell by 4.7% and 3.1% in the slice and by 12.4% and
11.8% in the top, and power on the workloads by 0.1 to 0.4%. Sign-off
passes with the release bars at all four configurations, with flat timing
in both modes, scan shift through every chain, the four-state reset check,
`make targets` and `make final-check`, and the margins are those of
release 1.0. One aim-adjacent figure moved the other way: the final
slice's sign-off hold is +5.8 ps at SS (release 1.0: +10.0 ps), on a north
input with its raised budget; it passes, and the flow's repair kept its
10 ps margin on its own extraction (runs/release_1_1.rst).

## Targets and results

Every figure below comes from the release run on commit `c17c890`:
sign-off's figures from its four whole runs, the rest from the own checks
that the rule runs afterwards (`make own-checks`). Sign-off's recorded
figures are in [runs/signoff.csv](runs/signoff.csv).

| Target (specification) | Base | Final | Source |
|---|---|---|---|
| Latency, index beat to result, conflict-free: at most 9 cycles | 8 | 8 (index), 9 (generated) | bench, `+test=workload`, `+test=generated_workload` |
| Result rate, conflict-free: 512 bits a cycle | 512; 485 for back-to-back gathers exactly as long as their 64-beat groups | 512; generated 512 | bench |
| Load of a 64-beat group: at most 64 cycles | 64 | 64 | bench |
| Slice about 16,000 cells (planned, with the drop) | 15,190 synthesized; 20,019 placed | 16,233 synthesized; 21,371 placed | sign-off, final netlists |
| Top about 14,000 cells | 12,631 synthesized; 22,363 placed | 12,622 synthesized; 22,386 placed | sign-off, final netlists |
| About 190,000 placed cells | 182,515 (8 slices and the top) | 193,354 | final netlists |
| Setup at SS, 1.111 ns, 35 ps, 5% OCV | slice +0.106 ns; top +0.089 ns; flat +85.1 ps | slice +0.054 ns; top +0.109 ns; flat +53.6 ps | sign-off; flat timing |
| Hold at SS and FF, 8 ps | slice +0.012 ns; top +0.011 ns; flat +10.5 ps at FF | slice +0.006 ns; top +0.008 ns; flat +10.6 ps at FF | sign-off; flat timing |
| Slice utilization, 51% (base) and about 55% (final), synthesized | 2231 um2 synthesized in 4392 um2, 0.508 | 2392 um2 synthesized in 4392 um2, 0.545 | `make targets`, `make final-targets` |
| Slice near square, M1 to M6 | 97.848 x 83.160 um (1.18) | the same outline | `make targets`, sign-off routing |
| Top about 2:1, west to east, M1 to M7 | 439.074 x 209.520 um (2.10) | the same outline | `make targets`, sign-off routing |
| Frozen outlines: slice 8,130 to 8,140 um2, top 91,900 to 92,000 um2 | 8,137 and 91,995 um2 | 8,137 and 91,995 um2 | sign-off goals |
| Channels between slices at most 12 um | 4.872 um between columns, 4.960 um between rows | the same | `make targets` |
| SLVT at most 28% of cells per level | slice 2.9%, top 12.2% | slice 3.3%, top 11.9% | final netlists |
| Static IR drop within 3% (1.0% slice, 2.0% top) | slice 0.65%, top 1.23%, 1.88% together | slice 0.48%, top 1.49%, 1.97% together | sign-off |
| Power on the workload | 693 mW, 85.2 mW a slice | 695 mW, 85.6 mW a slice | sign-off |
| Scan shift through every chain | 8 slice chains, 9 top chains through all slices | the same | `make scan-shift`, `make final-scan-shift` |
| Outline, pins, macros and grid of the base (final) |  | 10 of 10 frame rules at both levels; the same LEF pins | `make final-check`, `make handoff` |

The whole unit places 182,515 cells in the base and 193,354
in the final revision (eight slices and the top, hold, repair and port
buffers included), against the specification's about 190,000. The slice's
planned size is about 16,000 synthesized cells (15,190 in the base and
7% more with the final drop); the first estimate of 22,000 was made before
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
  whole sign-off runs that pass with the release bars (releases 1.0 and
  1.1).
* The hold padding taken out at its causes (release 1.1,
  runs/hold_recovery.rst): the unit's hold cells fell from 27,077 to
  6,871 (base) and from 23,247 to 7,989 (final).
* The top's west edge: pins in bands by destination and port registers
  held in the west strip, with no overflow in global routing
  (runs/top_route_fourth.rst), and their clock leaves in the strip.
* The top's clock tree balanced to the slices' mean register arrival
  rather than their latest register (runs/top_clock_mean_arrival.rst).
* Flat timing, scan shift through every chain, the four-state reset check,
  the targets that sign-off does not measure and the frame check on both
  revisions (runs/release_1_1.rst).
* Hand-off views of both revisions with the same LEF pins
  (`make handoff`, doc/integration.rst).
* Review cases R1 to R23 (doc/design_review.rst), R4, R15 and R17 by the
  final revision's runs, R19 to R23 by release 1.1's.

Open:

* Nothing is pending at sign-off. Known weaknesses are listed where they
  stand: the mutant survivors that no sequence at the ports can reveal
  (doc/verification.rst, "Mutant survivors"), the macro's typical-only
  timing view behind every macro path (doc/integration.rst), and from
  release 1.1 (runs/hold_recovery.rst, runs/release_1_1.rst):
  the final top's result outputs keep 699 hold cells
  from global route that they do not need on extracted wires (44.7 ps of
  hold at the least with them), and repairing to 0 there did not take
  them out reliably; the slices' registers are clocked about 20 ps later
  from their pin than in release 1.0, since the tree is evened out with the
  register files clocked early (left as built it cost 140 and 338 more hold
  cells); the final slice's sign-off hold is +5.8 ps at SS on a north input
  (+10.0 ps in release 1.0); and 4 of 51 (base) and 3 of 61 (final) west
  port register leaves also clock flops outside the strip, so their
  buffers stand up to 5.1 um outside their port registers' box.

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
the early sign-off of both levels, and the cases of the top's hold stage
check (`tests/hold_stage_cases.py`).

`make signoff` builds both levels of both revisions to GDS, runs the whole
sign-off of all four configurations (with the release bars where nothing is
pending) and then the own checks (`make own-checks`). `make signoff
SIGNOFF_RECORD=1` writes runs/signoff.csv instead of applying the release
bars, which compare with it. Other targets: `make slice-final slice-views`
and `make top-final top-eco` build the base's levels, `make final-slice` and
`make final-top` the final revision's, `make final-check` compares the final
layouts with the base's floorplans and holds their spare clusters to the
rule, `make tie-check` and `make final-tie-check` count the spare clusters'
ties and the top's revision ties in the routed layouts, `make handoff` gathers the hand-off
views of both revisions in `build/handoff/base/` and `build/handoff/final/`
and checks that their LEF pins are the same, `make flat-arrival` and `make
final-flat-arrival` print the mean clock arrival by register group, `make
hold-groups`, `make west-leaves`, `make macro-clock` and `make
boundary-hold` (and their `final-` twins) measure the hold cells by path
group, the west port registers' clock leaves, the register files' clock
against the registers' and the top's hold at the slices' pins (none of
these is a check), `make doc-picture` draws the
pictures, and `make model` runs the protocol models (outside CI; it needs
the Murphi model checker from the Debian package `rumur`). The top's last
stage is a hold stage after its ECO (`build/vperm/hold/`), which `make
top-eco` runs and judges (`check.txt`) before it copies the stage's DEF and
GDS to the final folder (plan, "Port budgets and hold"). A stage reruns
when the content of its scripts, constraints or RTL changes, not their
dates.

`make metal-final` makes a metal-only ECO of the top. `METAL_EDITS` (default
`build/metal/vperm/edits.tcl`) is a Tcl file of connection edits on existing
cells, which the layout tool applies to `METAL_START` (default the top's ECO
database). A second session reads the patched DEF, holds every unchanged net
as special wiring and routes only the changed nets on M2 to M4, and their
wiring is then spliced into the patched DEF. Cells, fill, supply wiring,
every other net and M5 to M7 thus stay byte for byte as at the start.
`build/metal/vperm/final/` gets `final.def`, `final.gds` and `nets.rpt` (the
changed nets' wire length by layer), and `make metal-check` compares the
result with `METAL_START_DEF`. An edit that touches a net with wires on M5
or above stops the stage, because those layers must not change.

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
