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

![The routed slice](doc/images/vperm_slice.png)

The routed slice, 97.848 x 83.160 um, cells and macros without their wires:
two rows of eight register file macros along the north and south edges in
facing pairs with their pin channels, and the queue, pick and crossbar in
the band between them (`make doc-picture`).

**The design is not signed off.** The slice's whole sign-off run ends
SIGNOFF PASS. The top's whole run ends SIGNOFF FAIL on one check: drc finds
its 1.024 um M7 supply straps wider than the kit's 0.64 um limit (rule
M7.W.2, 130 markers); every other check, levels included, passes. The flow
now draws 0.576 um straps, and that layout still misses setup and slew on a
few nets (below) and has had no whole run. What is open is
listed below and in [signoff/pending](signoff/pending).

## Targets and results

The RTL is that of commit `b504913` (the frozen RTL with the slice's
`slice_id` pins, review R15); the testbench, constraints and layout scripts
are those of commit `0fef2df`. Slice figures come from its second layout
and whole sign-off run ([runs/slice_route_second.rst](runs/slice_route_second.rst),
[runs/slice_signoff_second.rst](runs/slice_signoff_second.rst)), top figures
from its layout with 1.024 um M7 straps, the ECO and its second whole sign-off run
([runs/top_route_third.rst](runs/top_route_third.rst),
[runs/top_signoff_first.rst](runs/top_signoff_first.rst)), and the project's
own checks from [runs/own_checks.rst](runs/own_checks.rst). Sign-off's
recorded figures are in [runs/signoff.csv](runs/signoff.csv).

| Target (specification) | Measured | Source |
|---|---|---|
| Latency, index beat to result, conflict-free: at most 9 cycles | 8 | bench, `+test=workload` |
| Result rate, conflict-free: 512 bits a cycle | 512; 485 for back-to-back gathers exactly as long as their 64-beat groups | bench, `+test=workload` |
| Load of a 64-beat group: at most 64 cycles | 64 | bench, `+test=workload` |
| Slice about 22,000 cells, `IQ_DEPTH` 8 to 24 | 15,190 synthesized at `IQ_DEPTH` 24 (missed at every depth); 22,480 placed | runs/synthesis.rst, slice sign-off |
| Top about 14,000 cells | 12,631 synthesized; 25,718 placed | runs/synthesis.rst, top sign-off |
| About 190,000 placed cells | 205,558 (8 x 22,480 + 25,718), hold, repair and port buffers included | sign-off of both levels |
| Setup at SS, 1.111 ns, 35 ps, 5% OCV | slice +0.178 ns; top +0.023 ns; flat +48 ps | sign-off; runs/own_checks.rst |
| Hold at SS and FF, 8 ps | slice +0.010 ns; top +0.016 ns at FF; flat +3.5 ps at FF | sign-off; runs/own_checks.rst |
| Slice decoded-request register to bank address registers in one cycle | 112 of 112 bank address registers fed by logic alone | `make targets` |
| Slice utilization 51% (base) | 50.8% synthesized, 69.7% routed | `make targets` |
| Slice near square, M1 to M6 | 97.848 x 83.160 um (1.18) | `make targets`, sign-off routing |
| Top about 2:1, west to east, M1 to M7 | 439.074 x 209.520 um (2.10) | `make targets`, sign-off routing |
| Channels between slices at most 12 um | 4.872 um between columns, 4.960 um between rows | `make targets` |
| SLVT at most 28% of cells per level | slice 8.3%, top 12.1% | `make targets` |
| Static IR drop within 3% (1.0% slice, 2.0% top), 1.5 mW a macro | slice 0.62%, top 1.45% with the chip grid's landings every 18 um, 2.07% together | sign-off, `make targets` |
| Clock skew and insertion | slice 24.7 ps, 182 ps; top 41.0 ps, 352 ps | `make targets` |
| Scan shift through every chain | 8 slice chains, 9 top chains through all slices, no bit wrong | `make scan-shift` |

## Status

Closed:

* The specification, the protocol models, the RTL and the testbench
  (twelve runs and two random runs, 100% of lines and branches at both
  levels, mutants above both bars), constraints by mode, synthesis and
  equivalence, the four-state reset check, and CI.
* The slice through GDS and its hand-off views, with a whole sign-off run
  that passes and is recorded in runs/signoff.csv.
* The top through GDS with its ECO, and a whole sign-off run, recorded,
  that passes everything but drc.
* Flat timing of both levels in both modes (setup +48 ps, hold +3.5 ps at
  FF), the scan shift through every chain of both levels, and every target
  that the command does not measure (`make targets`, 16 of 16).
* The second review of the plan (doc/design_review.rst, R15 to R18): the
  slice's `slice_id` pins for the final drop's generated indices, each
  reset alone after an odd number of register transfers, the release after
  a set's last replay, and the M7 pitch that divides the column pitch.
* Hand-off views of the base (`make handoff`).

Open:

* The top's M7 straps: the recorded run failed drc on their width. The flow
  now draws 0.576 um straps. On that layout sign-off's timing group finds
  setup -0.049 ns at 5 endpoints and 17 pins over the slew limit, all on
  nets that detour where global routing runs one track over at column 0's
  west edge; it has had no whole run (runs/top_signoff_first.rst).
* The slice cell estimate: 15,190 synthesized cells at the largest accepted
  queue depth, against about 22,000.
* The IR check counts each register file macro at its Liberty power at
  900 MHz plus the specification's 1.5 mW, about 6.5 mW a macro, where the
  specification gives 1.5 mW. The drops above are on that basis.
* The final RTL drop is not built yet; its test plan is in
  doc/verification.rst.

RTL freeze: the RTL was frozen at commit `df896d3`, and commit `b504913`
added the slice's `slice_id[2:0]` pins after the second review of the plan
(R15), since the final drop cannot add a pin. The slice outline is
97.848 x 83.160 um (8,137 um2) and the top's 439.074 x 209.520 um
(91,995 um2), with 15,190 synthesized cells a slice and 12,631 at the top.
An RTL change from here on needs a reason from a report, a review or a
failing test.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs the name check of the tool layer, the four-state reset check,
the sign-off groups lock, design, bench, coverage and mutants of both
levels, the slice's flow from synthesis through global placement with its
floorplan check, the equivalence of the synthesized and placed netlists
with the RTL, and the early sign-off of both levels.

Other targets: `make slice-final slice-views` and `make top-final top-eco`
build each level to its GDS, `make handoff` gathers the hand-off views of
the base (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in
`build/handoff/base/`, `make signoff` rebuilds both levels and runs the
whole sign-off of both and the project's own checks, `make scan-shift`,
`make flat-timing` and `make targets` run those checks alone, and
`make model` runs the protocol models (outside CI; it needs the Murphi model
checker from the Debian package `rumur`). A stage reruns when the content
of its scripts, constraints or RTL changes, not their dates.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, Verilator, KLayout, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools described in
[tools/README.rst](tools/README.rst). Everything that names those tools is
in `tools/`.

## Documents

* [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and the
  derivation of the main sizes and margins
* [doc/interface.rst](doc/interface.rst): ports and registers
* [doc/design_review.rst](doc/design_review.rst): review findings and
  their covers
* [doc/models.rst](doc/models.rst): the protocol models
* [doc/verification.rst](doc/verification.rst): the testbench and its runs
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [runs/](runs/): the table of runs and a record of each run that decided
  something
