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

The routed slice, 97.848 x 83.160 um: two rows of eight macros along the
north and south edges in facing pairs, the queue, pick and crossbar in the
band between them (`make doc-picture`).

**The design is not signed off.** The slice's whole sign-off run ends
SIGNOFF OPEN (IR drop and the run record); the top has been routed to GDS,
repaired by a scripted ECO and judged on timing and layout only, where slew
on the slices' source nets and router markers at the slices' abstract edge
remain. What is open is listed below and in
[signoff/pending](signoff/pending).

## Targets and results

The RTL and constraints are those of commit `df896d3` and unchanged since.
The slice's layout figures come from commit `fd336c4` (run
`slice_route_first`, judged by the whole sign-off run in
[runs/slice_signoff_first.rst](runs/slice_signoff_first.rst)); the top's from
commit `081a76a` (run `top_route_second` with its ECO, judged with
`--only timing,layout`, [runs/top_route_second.rst](runs/top_route_second.rst));
bench figures from
the sign-off bench runs of commit `5fbd8f5` and later.

| Target (specification) | Measured | Source |
|---|---|---|
| Latency, index beat to result, conflict-free: at most 9 cycles | 8 | bench, `+test=workload` |
| Result rate, conflict-free: 512 bits a cycle | 512; 485 for back-to-back gathers exactly as long as their 64-beat groups | bench, `+test=workload` |
| Load of a 64-beat group: at most 64 cycles | 64 | bench, `+test=workload` |
| Slice about 22,000 cells, `IQ_DEPTH` 8 to 24 | 15,211 synthesized at `IQ_DEPTH` 24 (missed at every depth); 21,775 placed | runs/synthesis.rst, slice sign-off |
| Top about 14,000 cells | 12,635 synthesized; 23,783 placed without taps | runs/synthesis.rst, top sign-off |
| About 190,000 placed cells | 197,983 (8 x 21,775 + 23,783), hold, repair and port buffers included | as above |
| Placed setup of the trial netlist, WNS no worse than -0.055 ns | slice +0.044 ns, top -0.027 ns | runs/slice_place_iq24.rst, runs/top_place_first.rst |
| Setup at SS, 1.111 ns, 35 ps, 5% OCV | slice +0.120 ns; top +0.020 ns; flat +0.034 ns | sign-off; runs/own_checks.rst |
| Hold at SS and FF, 8 ps | slice +0.010 ns; top +0.014 ns; flat +0.004 ns at FF | sign-off; runs/own_checks.rst |
| Slice utilization 51% (base) | 50.8% synthesized, 69.0% routed | `make targets` |
| Slice near square, M1 to M6 | 97.848 x 83.160 um (1.18) | `make targets` |
| Top about 2:1, west to east, M1 to M7 | 439.074 x 209.520 um (2.10) | `make targets` |
| Channels between slices at most 12 um | 4.872 um between columns, 4.960 um between rows | `make targets` |
| SLVT at most 28% of cells per level | slice 1.4%, top 12.3% | `make targets` |
| Static IR drop within 3% (1.0% slice, 2.0% top) | slice 2.20%, top 1.34%, 3.55% together | sign-off, `make targets` |
| Clock skew and insertion | slice 27 ps, 181 ps; top 30 ps, 350 ps | `make targets` |

## Status

Closed: the specification, protocol models, RTL and testbench (twelve runs,
100% line and branch coverage at both levels, mutants above both bars), the
constraints by mode, synthesis and equivalence, the four-state reset check,
the slice's layout through GDS with every sign-off check passing but IR
drop and the run record, the top's layout through routing and GDS, flat
timing of both levels in both modes, the scan shift through every chain (on
the slice's final netlist and the top's placed one), and CI.

Open:

* IR drop of the slice (2.20% against its 1.0% share; 3.55% with the top's
  1.34%). It needs denser M5 straps in the slice and M7 taps about 8 um
  apart. The check counts each macro at its Liberty clock power at 900 MHz
  plus the specification's 1.5 mW, about 6.5 mW a macro.
* At the top, slew on the source nets between slices (the slices' `src_out`
  drivers), router markers where the top's wires meet the slices' abstract,
  whose edge rails reach 23 nm past the outline, and a whole sign-off run of
  the top (its function, logic and deck checks have not been run there).
* The slice cell estimate: 15,211 synthesized cells at the largest accepted
  queue depth, against about 22,000.
* The final RTL drop is not built yet.

RTL freeze: the RTL is frozen at commit `df896d3`. The slice outline is
97.848 x 83.160 um (8,137 um2) and the top's 439.074 x 209.520 um
(91,995 um2), with 15,211 synthesized cells a slice and 12,635 at the top.
An RTL change from here on needs a reason from a report, a review or a
failing test.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs the name check of the tool layer, the four-state reset check,
the sign-off groups lock, design, bench, coverage and mutants of both
levels, the slice's flow from synthesis through global placement with its
floorplan check, the equivalence of the synthesized and placed netlists
with the RTL, and the early sign-off of both levels.

Other targets: `make slice-final slice-views` and `make top-final` build
each level to its GDS, `make signoff` runs the whole sign-off of both
levels, `make scan-shift`, `make flat-timing` and `make targets` run the
project's own checks, and `make model` runs the protocol models (outside
CI; it needs the Murphi model checker from the Debian package `rumur`).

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
