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

## After release 1.2: the register port in reset

The register port front end no longer serves a request that the logic
behind it cannot take: it issues none while it is itself in reset, and
none that it first samples later than the first `cfg_clk` edge after
`rst_n` falls (a new reset synchronizer on `cfg_clk` sees `rst_n` at once;
doc/interface.rst, "Where requests meet"; review R29). The bench's
`+test=reset_cfg` and `+test=reset_clk` hold the two cases and failed on
release 1.2's RTL. All three revisions share the front end, so both tops
were laid out again and the metal change was made again on the new base
top; the slices did not change. The targets check now judges the SLVT
share and the top's outline on each level's last stage, and the interface
states fourteen port behaviours more exactly.

**Status.** One `make -j 4 signoff` on the content of commit `ee90ae9`,
with an empty build folder, built every layout again and signed them off:
`vperm_slice`, `vperm_slice_final`, `vperm` and `vperm_final` SIGNOFF PASS
with the release bars against runs/signoff.csv (recorded on `de9cf9e`,
commit `4b1cb3d`), and the own checks of both revisions pass. The margins
are thin: the base top's setup at SS is +0.012 ns (flat +1.1 ps) against
+0.055 ns in release 1.2, the final top's +0.018 ns (flat +8.1 ps), and
the final revision's flat hold at FF +6.0 ps.

**The metal change on the new base.** The change reads the lost flags
one-hot on the design's decoded address, so that no address bit is
loaded, and a timing-driven placement puts its cells on the spares within
125 um of the register block against a wire and gate model timed from
sign-off's parasitics of the base, with spare buffers on tapped nets, and
leaves out the seven spares of one cluster that routing cannot reach
(doc/plan.rst, "How a metal change is made"). It misses setup at SS by
0.049 ns on 1 endpoint and the slew limit on 17 pins at SS, none at TT or
FF, within release 1.2's miss (0.133 ns on 3 endpoints; 17 pins at SS, 3
at TT, 1 at FF): the spare rule left the change two clusters within
60 um of the register block, so its read runs through clusters 88 to
98 um away behind x1 spares. The attempts, the cause and the frozen
check's figures are in
[runs/metal_change_new_base.rst](runs/metal_change_new_base.rst).
`SIGNOFF_RECORD=1 make -j 4 signoff-metal` after the run above, with the
flow of commit `efb691e`, ended `vperm_metal` SIGNOFF
OPEN on its two pending rows (28 passed; open: slack, electrical) and
recorded its figures; its own checks pass but flat timing, which fails
with the same miss (-49.6 ps).

## Release 1.2

Release 1.2 prepares the base for a late change made in metal alone, and
makes one such change:

* **Spare cells** in the base layers of both levels of both revisions:
  clusters of 17 cells of the design's own kinds (inverters, a buffer,
  NAND2, NOR2, AOI21, OAI21, AO22 as a two-input mux, two scan flops and a
  tie cell of each value), 18 in a slice and 20 in the top, placed
  farthest-first among the registers after the first global placement and
  fixed there (doc/plan.rst, "Spare cells"). The spare flops are on `clk`,
  `scan_en` and the scan chains (review R27).
* **Revision bits that metal can set**: `ID[7:0]` comes from the wrapper
  `vperm_revision` in the top, which synthesis keeps as a black box, with
  a tie cell of each value beside every bit (plan, "Revision bits"). The
  scan stitch keeps those ties and the spares' ties by name, and `make
  tie-check` counts them (R26).
* **The change**, specified in doc/interface.rst: `REPLAY0` to `REPLAY7`
  gain bit 16, `lost`, set when a replay cycle is not counted because the
  counter holds 0xFFFF. The final revision (0x01) has it in its RTL
  (`eco/rtl.patch`); the base gets it in metal as revision 0x02
  (`eco/metal_rtl.patch`, configuration `vperm_metal`), made from the base
  top's last database by spare cells alone and routed on M2 to M4 with
  every other wire held (plan, "How a metal change is made"; R24).
* **A hold stage after the top's ECO** that times FF alone, as sign-off
  does, and puts delay cells on the few endpoints that the ECO's
  two-corner session left under the margin (runs/top_hold_stage.rst).

**Status.** Release 1.2 is commit `b1d2fb2`. One `make -j 4 signoff` from
a clean checkout of it, with an empty build folder, built every layout of
both revisions and of the metal change and signed them off in 138 minutes
([runs/release_1_2.rst](runs/release_1_2.rst)). `vperm_slice`,
`vperm_slice_final`, `vperm` and `vperm_final` end SIGNOFF PASS with the
release bars. `vperm_metal` ends SIGNOFF OPEN with 29 checks passed: every
other check of the change passes (frozen with the base layers and M5 to M7
held, equivalence with the patched RTL, the RTL check, crossings, routing,
DRC, LVS, bench, coverage and mutants), but the change misses setup at SS
by 0.133 ns on 3 endpoints and the slew limit on 17 pins, both in
[signoff/pending](signoff/pending). Four placements of the change were
tried, and the cause is the spare rule: the register port has one cluster
within 10 um, and the four clusters within 110 um hold exactly as many
NAND2, NOR2 and OAI21 as the change needs and one AOI21 too few once
routing gives up two spares. Some of the change's cells therefore sit in
clusters 106 to 153 um away, and x1 spares cannot drive wires of 80 um and
more within the slew limit ([runs/metal_change.rst](runs/metal_change.rst)). The own checks
on the same layouts all pass but the metal change's flat timing, which
fails with the same miss, and `make handoff` builds the views of all
three with the LEF pin checks passing. The same run on a replaced machine, with the
sign-off command at version 1.6d, gave the same verdicts and every figure
again (runs/release_1_2.rst, "Rebuilt on a new machine").

Release 1.1 was commit `c17c890` (runs/release_1_1.rst) and stays
buildable from that commit with `make signoff`; release 1.0 was `29037da`.

### Against release 1.1

Both revisions, release 1.1 from its release run on `c17c890`, release 1.2
from the run above. Hold cells are repair's hold buffers and the delay
cells, counted in each level's last database (`make hold-groups`,
`make final-hold-groups`).

| Figure | 1.1 base | 1.2 base | 1.1 final | 1.2 final |
|---|---|---|---|---|
| Spare cells in a slice (share of its placed cells) | none | 306 (1.49%) | none | 306 (1.39%) |
| Spare cells in the top (share) | none | 340 (1.36%) | none | 340 (1.43%) |
| Largest register distance to a cluster, slice (bound 21 um at insertion) | | 18.7 um | | 17.7 um |
| Largest register distance to a cluster, top (bound 60 um at insertion) | | 51.0 um | | 68.4 um (over, on the layout) |
| Placed cells in the unit, fill and taps left out (about 190,000) | 182,515 | 188,935 | 193,354 | 200,277 |
| Slice placed cells | 20,019 | 20,483 | 21,371 | 22,072 |
| Top placed cells | 22,363 | 25,071 | 22,386 | 23,701 |
| Hold cells in a slice | 478 | 601 | 616 | 1,135 |
| Hold cells in the top | 3,047 | 5,063 | 3,061 | 3,530 |
| Hold cells in the unit | 6,871 | 9,871 | 7,989 | 12,610 |
| Slice cell area | 2,841.8 um2 | 2,905.3 um2 | 3,040.3 um2 | 3,130.8 um2 |
| Top cell area | 2,903.2 um2 | 3,066.8 um2 | 2,932.7 um2 | 2,979.5 um2 |
| Slice power on its workload | 85.25 mW | 85.41 mW | 85.58 mW | 85.76 mW |
| Unit power on the top's workload | 692.64 mW | 694.07 mW | 695.32 mW | 696.87 mW |
| Setup at SS: slice, top, flat | +0.106, +0.089 ns, +85.1 ps | +0.071, +0.055 ns, +47.1 ps | +0.054, +0.109 ns, +53.6 ps | +0.061, +0.072 ns, +60.9 ps |
| Hold: slice, top, flat at FF | +0.012, +0.011 ns, +10.5 ps | +0.014, +0.005 ns, +0.9 ps | +0.006, +0.008 ns, +10.6 ps | +0.014, +0.011 ns, +10.5 ps |

The spares cost more than their own cells. Their own area is 37.0 um2 in a slice (1.3% of its cell area) and 41.1 um2 in the top (1.3%)
and their leakage about 17 nW a slice and 19 nW in the top at TT by the kit's tables (the mean over input states), 0.15 uW in the unit, against 2.1 mW of slice leakage that the register files dominate. But the hold cells of the unit rose by 44%
(base) and 58% (final), most of them on the top's west inputs and result
outputs and in the final slice's scan hops and register file inputs, and
the top's setup margin fell from +0.089 to +0.055 ns. The hold cells
follow the port registers' clock arrivals, which moved against the
register that the port budgets count from once the fixed clusters had
changed the placement and the clock trees (runs/spare_cells.rst, "Where
the hold cells went"). The margins are those of release 1.1 (8 ps hold
uncertainty, the repair's 10 ps hold margin, 5% OCV).

In release 1.2 the metal change (`vperm_metal`, from the base top's last
database) changed 114 nets and added 6.80 mm (M2 0.09, M3 2.55, M4 4.16 mm) of wire on M2 to M4, with no cell
added, removed, moved or resized (sign-off's frozen check, which also
holds M5 to M7 and V4 to V6 without exception). It took 59 spare
cells: 8 flops, 8 AOI21, 7 AO22, 13 NAND2 (3 of them OAI21 with an input tied), 10 NOR2 (4 of them OAI21), 5 inverters, 7 buffers and 1 OAI21, and bit 1 of the revision moved from its low tie to its high tie. The spares left in the south strip's clusters were
8 AO22, 8 AOI21, 2 buffers, 9 flops, 9 inverters, 5 NAND2, 8 NOR2 and 8 OAI21, in 7 clusters.

## Release 1.1

Release 1.1 (commit `c17c890`, [runs/release_1_1.rst](runs/release_1_1.rst))
took out the hold padding of release 1.0 at its causes: delay cells on the
top's west data legs sized to each input's hold at FF, the register files
clocked early on purpose, the slice's input budgets from measured margins,
and the scan chains reordered by clock leaf (runs/hold_recovery.rst). Its
whole sign-off passed with the release bars at all four configurations,
from a clean checkout.

## Targets and results

Every figure of the base and the final revision below comes from the
layouts of the register port mend (commit `4b1cb3d`,
runs/register_port_reset.rst): sign-off's figures from the whole runs of
`SIGNOFF_RECORD=1 make -j 4 signoff` (recorded in
[runs/signoff.csv](runs/signoff.csv)), the rest from the own checks that
the same run made afterwards on the same layouts; the clean runs on
`d3d7a71` and `ee90ae9` gave the same layouts and figures. "Metal" is the
base changed in metal (`vperm_metal`); its slices are the base's, and its
figures come from the recorded metal run above
(runs/metal_change_new_base.rst).

| Target (specification) | Base | Metal | Final | Source |
|---|---|---|---|---|
| Latency, index beat to result, conflict-free: at most 9 cycles | 8 | 8 | 8 (index), 9 (generated) | bench, `+test=workload`, `+test=generated_workload` |
| Result rate, conflict-free: 512 bits a cycle | 512; 485 for back-to-back gathers exactly as long as their 64-beat groups | 512; 485 for back-to-back gathers exactly as long as their 64-beat groups | 512; 485 for such gathers; generated 512, 482 for such gathers (below) | bench |
| Load of a 64-beat group: at most 64 cycles | 64 | 64 | 64 | bench |
| Slice about 22,000 cells (specification's estimate; planned at about 16,000 with the drop) | 15,190 synthesized; 20,483 placed | the base's | 16,233 synthesized; 22,072 placed | sign-off, last netlists |
| Top about 14,000 cells | 12,596 synthesized; 23,683 placed | 12,603 synthesized; 23,683 placed | 12,612 synthesized; 22,598 placed | sign-off, last netlists |
| About 190,000 placed cells | 187,547 (8 slices and the top) | 187,547 | 199,174 | last netlists |
| Setup at SS, 1.111 ns, 35 ps, 5% OCV | slice +0.071 ns; top +0.012 ns; flat +1.1 ps | top -0.049 ns on 1 endpoint, flat -49.6 ps (open) | slice +0.061 ns; top +0.018 ns; flat +8.1 ps | sign-off; flat timing |
| Hold at SS and FF, 8 ps | slice +0.014 ns; top +0.012 ns; flat +11.7 ps at FF | top +0.012 ns; flat +11.8 ps at FF | slice +0.014 ns; top +0.008 ns; flat +6.0 ps at FF | sign-off; flat timing |
| Slice utilization, 51% (base) and about 55% (final), synthesized | 2231 um2 synthesized in 4392 um2, 0.508 | the base's | 2392 um2 synthesized in 4392 um2, 0.545 | `make targets`, `make final-targets` |
| Slice near square, M1 to M6 | 97.848 x 83.160 um (1.18) | the base's | the same outline | `make targets`, sign-off routing |
| Top about 2:1, west to east, M1 to M7 | 439.074 x 209.520 um (2.10) | the same | the same outline | `make targets`, sign-off routing |
| Frozen outlines: slice 8,130 to 8,140 um2, top 91,900 to 92,000 um2 | 8,137 and 91,995 um2 | the same | 8,137 and 91,995 um2 | sign-off goals |
| Channels between slices at most 12 um | 4.872 um between columns, 4.960 um between rows | the same | the same | `make targets` |
| SLVT at most 28% of cells per level | slice 2.4%, top 9.9% | top 9.9% | slice 3.6%, top 10.6% | each level's last netlist (`make targets`, `make metal-targets`, `make final-targets`) |
| Static IR drop within 3% (1.0% slice, 2.0% top) | slice 0.49%, top 1.27%, 1.76% together | slice 0.49%, top 1.27%, 1.76% together | slice 0.53%, top 1.53%, 2.06% together | sign-off |
| Power on the workload | 694 mW, 85.4 mW a slice | 694 mW | 697 mW, 85.8 mW a slice | sign-off |
| Scan shift through every chain | 8 slice chains, 9 top chains through all slices, spare flops included | the same, with the flops that the change takes | the same | `make scan-shift`, `make metal-scan-shift`, `make final-scan-shift` |
| Outline, pins, macros and grid of the base | | base layers, pins, outline, ports and M5 to M7 unchanged | 10 of 10 frame rules at both levels; the same LEF pins | sign-off frozen, `make final-check`, `make handoff` |

The whole unit places 187,547 cells in the base and 199,174 in the final
revision (eight slices and the top, spare, hold, repair and port buffers
included), against the specification's about 190,000. The specification
estimates about 22,000 cells a slice; the plan's size is about 16,000
synthesized cells (15,190 in the base and 7% more with the final drop), and
the base slice places 20,483. The final revision's 482 bits a cycle for
generated gathers exactly as long as their 64-beat groups (136 cycles for
two, 481.9 bits a cycle) comes from one simulation of the final RTL with
the bench's generated workload changed to six such gathers; it is not one
of the bench's own figures. The IR drop judges each register file macro at its
Liberty power at 900 MHz, about 4.8 mW, above the specification's 1.5 mW
(doc/plan.rst, "Power grid and IR drop").

The cost of the final drop against the base, level by level, is in
[doc/final_drop_cost.rst](doc/final_drop_cost.rst) (release 1.1's
figures).

## Status

Closed:

* The specification of both revisions (doc/interface.rst), the protocol
  models, the RTL of the base and the final revision's patch, the testbench
  and its patch (fourteen base runs, seven runs of generated gathers, 100%
  of lines and branches at both levels, mutants above both bars in both
  revisions), constraints by mode, synthesis and equivalence, and the
  four-state reset check of both revisions.
* Both levels of both revisions through GDS, the tops with their ECO and
  hold stage, and whole sign-off runs that pass with the release bars
  (releases 1.0, 1.1 and 1.2, each from a clean checkout; in release 1.2
  four of the five configurations, `vperm_metal` being open).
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
  revisions, and all but flat timing on the metal change.
* Review cases R1 to R29 (doc/design_review.rst), R4, R15 and R17 by the
  final revision's runs, R19 to R23 by release 1.1's, R24 to R28 by
  release 1.2's (frozen check of `vperm_metal`, both benches, `make
  tie-check`, scan shift on the base and `vperm_metal`, the interface's
  table of revisions), R29 by `+test=reset_cfg` and `+test=reset_clk` in
  all three revisions' benches.
* The register port in reset: the front end's mend, both tops laid out
  again with it and signed off, the metal change made again on the new
  base, and the targets check on each level's last stage
  (runs/register_port_reset.rst); the metal change brought back within
  release 1.2's miss on the new base, and what the frozen check's
  `cells_added` and `cells_removed` count (runs/metal_change_new_base.rst).
* Release 1.2's spare cells and revision bits in both revisions, with the
  spare rule in the floorplan and frame checks and the ties counted in the
  routed layouts (runs/spare_cells.rst), the top's hold stage
  (runs/top_hold_stage.rst), `REPLAYs.lost` in the final revision and in
  the metal change's RTL and benches, and the metal change's method: base
  layers and M5 to M7 held, equivalence and the RTL check passing
  (runs/metal_change.rst).
* Hand-off views of the base, the metal change and the final revision
  with the same LEF pins (`make handoff` on the layouts of commit
  `4b1cb3d`, doc/integration.rst).

Open:

* The metal change (`vperm_metal`) misses setup at SS by 0.049 ns on 1
  endpoint (`hold_address[2]` into `read_hold[16]`, a 1.0 ns
  `set_max_delay` path from `cfg_clk`) and the slew limit of 0.32 ns on 17
  pins at SS, none at TT or FF, both in [signoff/pending](signoff/pending);
  `make metal-flat-timing` fails with the same miss (-49.6 ps). The
  change's read and part of its flag logic sit in clusters 88 to 118 um
  from the register block, behind x1 spares, because the spare rule, set
  before the change and not moved for it, left two clusters within 60 um
  and routing reaches only part of one of them. This is within release
  1.2's miss (0.133 ns on 3 endpoints; 17 pins at SS, 3 at TT, 1 at FF);
  eight attempts on the new base are in runs/metal_change_new_base.rst,
  one of which meets setup and hold but misses the slew limit on 78 pins.
* The spares cost hold cells beyond their own: 9,390 in the base unit and
  12,192 in the final unit on the current layouts (9,871 and 12,610 in
  release 1.2), against 6,871 and 7,989 in release 1.1. They follow the
  port registers' clock arrivals against the port budgets' reference,
  which moved with the placement and trees that the fixed clusters
  changed; a tree that clocks the port registers with that reference was
  not tried.
* The tops' margins are thin on the current layouts: setup at SS +0.012 ns
  at the base top (flat +1.1 ps) and +0.018 ns at the final top (flat
  +8.1 ps), and flat hold at FF +6.0 ps in the final revision. Where the
  margin went against release 1.2 (+0.055 and +0.072 ns) was not traced.
* The top's hold stage leaves a few ps between the layout tool's reading
  of the west inputs' reference clock and sign-off's (runs/top_hold_stage.rst).
* Known weaknesses from earlier releases stand: the mutant survivors that
  no sequence at the ports can reveal (doc/verification.rst, "Mutant
  survivors"), the macro's typical-only timing view behind every macro
  path (doc/integration.rst), the slices' registers clocked about 20 ps
  later from their pin than in release 1.0, and the west port register
  leaves that also clock flops outside the strip (release 1.1,
  runs/hold_recovery.rst). The lost flag's tests leave two cases untested
  at the ports (doc/verification.rst, "Runs of the lost flag").

RTL freeze: the base RTL was frozen at commit `df896d3`, and commit
`b504913` added the slice's `slice_id[2:0]` pins (review R15), since the
final drop cannot add a pin. The final revision is the patch
`eco/rtl.patch` on that RTL. Release 1.2 added the revision wrapper to the
base RTL (its reason: the metal change's revision bits), and the
equivalence and RTL checks of both levels pass with it. After release 1.2
the register port front end changed (review R29), with the top laid out
again in all three revisions. The outlines are 97.848 x 83.160 um
(8,137 um2) for the slice and 439.074 x 209.520 um (91,995 um2) for the
top, in both revisions.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it with four jobs. It runs the name check of the tool layer, the four-state
reset check of the base, the final revision and the metal change's RTL,
the sign-off groups lock, design, bench, coverage and mutants of both
levels of the base, of the final top and of the metal change (whose bench
holds the runs of the lost flag), the slice's flow from synthesis through
global placement with its floorplan check and spare rule, the equivalence
of the synthesized and placed netlists with the RTL, and the early
sign-off of both levels.

`make signoff` builds both levels of both revisions to GDS and the metal
change on the base top's last database, runs the whole sign-off of all
five configurations (with the release bars where nothing is pending) and
then the own checks (`make own-checks`, run to the end with `-k`). The
top-level sign-off runs and the flat timing runs take turns on a lock
file, for memory. `make signoff SIGNOFF_RECORD=1`
writes runs/signoff.csv instead of applying the release bars, which compare
with it. Other targets: `make slice-final slice-views` and `make top-final
top-eco` build the base's levels, `make final-slice` and `make final-top`
the final revision's, `make metal-final` the metal change (`make
metal-synth` its reference netlist), `make final-check` compares the final
layouts with the base's floorplans and holds their spare clusters to the
rule, `make tie-check` and `make final-tie-check` count the spare clusters'
ties and the top's revision ties in the routed layouts, `make handoff`
gathers the hand-off views of the base, the metal change and the final
revision in `build/handoff/` and checks that their LEF pins are the same,
`make flat-arrival` and `make final-flat-arrival` print the mean clock
arrival by register group, `make hold-groups`, `make west-leaves`, `make
macro-clock` and `make boundary-hold` (and their `final-` twins) measure
the hold cells by path group, the west port registers' clock leaves, the
register files' clock against the registers' and the top's hold at the
slices' pins (none of these is a check), `make doc-picture` draws the
pictures, and `make model` runs the protocol models (outside CI; it needs
the Murphi model checker from the Debian package `rumur`). The top's last
stage is a hold stage after its ECO (`build/vperm/hold/`), which `make
top-eco` runs and judges (`check.txt`) before it copies the stage's DEF and
GDS to the final folder. The metal change (`flow/metal.mk`) times the
design nets that the change taps on sign-off's parasitics of the base,
plans spare cells into the change and places them by a timing-driven
placement on the spares within 125 um, leaving out from the first round
the spares that earlier routing could not reach
(`flow/metal/avoid_start.txt`), applies the edits, routes the
changed nets on M2 to M4 with every other wire held, splices their wiring into the patched DEF
and streams the GDS; a routing round that leaves violations is planned
again without the spares nearest them. A stage reruns when the content of
its scripts, constraints or RTL changes, not their dates; the slice
floorplan reads its netlist by content, so a change to RTL outside the
slice reruns the slice's synthesis but no slice layout.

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
