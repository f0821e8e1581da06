# Collage-RXC

Collage-RXC is the Ethernet receive classifier and frame buffer manager of an
automotive zonal controller. It takes frames from one 10 Gb/s uplink and four
1000BASE-T1 ports, timestamps and grades each frame, classifies it against
384 rules in six match units, stores it in a 16 KiB cell buffer and hands it
to the DMA on a 128-bit AXI4-Stream. Rules, thresholds and counters sit
behind AHB-Lite. The block is built flat in ASAP7 at 1.125 GHz: about 84,000
cells and 12 SRAMs, five functional clocks, modes `func` and `shift`.

![Routed layout](doc/layout.png)

**Status: not signed off.** The whole sign-off of run 03 gave SIGNOFF FAIL
with 26 checks passed. Three items stay open in `signoff/pending`: 84 DRC
markers of one M4 spacing rule inside two SRAM abstracts (the GDS now
streams the SRAMs as black boxes, which cleared them in a DRC-only run; a
whole run has to confirm it), the mutants (24 of 30 caught, the bar is 26),
and the record file. Figures at the SRAM pins rest on
typical-only SRAM views and are estimates.

**RTL freeze:** commit `0180ed1`. From there on an RTL change needs a reason
from a sign-off report, a review or a failing test, named in its commit. The
outline at freeze is a core of 291.60 x 194.40 um (56,687 um2) in a die of
295.92 x 198.72 um (58,805 um2).

## Targets

SS is 0.63 V and 100 C, with 5% OCV and 3% setup uncertainty. Figures name
the run that made them (see `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, minimum frames on all five ports | 20.8 Mpps offered and classified | 20.833 / 20.833 | bench `test=workload` |
| key backlog | at most 5 | 5 | bench `test=workload` |
| decision latency | at most 76 cycles | 70 | bench `test=workload` |
| setup at SS | met in both modes | +34.7 ps func, +777 ps shift | run 03 |
| hold at SS, TT, FF | met in both modes | worst +5.6 ps (shift, FF) | run 03 |
| hold buffers | at most 10% of cell area | 3.31% (SRAM pins 1.27, scan 1.31, cross-domain 0.54, other 0.19) | run 03 |
| skew per clock | at most 80 ps | core_clk 51.7 ps with SRAMs, others 9 to 12 ps (SS) | run 03 |
| core_clk insertion | at most 350 ps | 333 ps latest sink (SS) | run 03 |
| SLVT share | at most 28% of cells | 3.8% | run 03 |
| static IR drop | at most 3% per rail | 1.33% VDD, 0.78% VSS (estimate: SRAM power from the specification) | run 03 |
| scan chains | 24, within 10% | 24 of 905 to 906 flops, shift simulation passes | run 03 |

## Test command

```
bash .ci/run
```

It runs `make ci`: synthesis through global placement and scan stitching
(which fails on an unconstrained endpoint, an SDC line that matches nothing,
an illegal macro or an unconnected supply), the equivalence proof of the
placed netlist against the RTL, the floorplan and scan check, `signoff run
--early` on the placed DEF, the project's own checks and their bad cases,
the four-state check, and `signoff run --only lock,design,bench,coverage,mutants`.
`make signoff` builds every stage from a clean checkout to GDS and runs the
whole sign-off.

## Hand-off views

`make views` writes the views of the block from the routed layout into
`build/rxc/views/`.

| view | file |
|---|---|
| layout, with the SRAMs as black boxes | `rxc_top.gds` |
| abstract: outline, signal pins, supply straps on M7, obstructions | `rxc_top.lef` |
| timing models of the functional mode at SS and FF | `rxc_top_ss.lib`, `rxc_top_ff.lib` |
| netlist and parasitics | `rxc_top.v`, `rxc_top.spef` |
| constraints of each mode | `rxc_top_func.sdc`, `rxc_top_shift.sdc` |
| hold buffers by kind | `hold_buffers.rpt` |

The abstract and the two models are committed in `views/`, and sign-off
fails where they differ from the ones just built. After a routed run they
are taken over with
`cp build/rxc/views/rxc_top.lef build/rxc/views/rxc_top_*.lib views/`.

Each model is written in a session that has only its own corner loaded,
from the functional SDC without its driving cells. The reset inputs and
`pause_req` get arcs against the clock of their domain, while the bounds
that the constraints put on them stand in the SDC alone. In the hand-off SDCs every port budget counts from a named
register clock pin, the one nearest the mean arrival of its clock at SS, TT
and FF, so they read without the sign-off helper.

`make check-views` compares one input setup and one clock to output of each
interface in both models with timing of the routed layout at the same
corner. Its bad case, the SS model against FF timing, needs the routed
layout, so `make signoff` runs it and `make ci` does not.

## Tools

The sign-off command `signoff` is required; only SIGNOFF PASS signs the
block off. Synthesis, place and route, simulation and equivalence use the
tools named in [tools/README.rst](tools/README.rst), which also gives their
versions. OpenROAD draws the placed layout, KLayout draws the routed one
and merges the GDS, Verilator runs the testbench, and the ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME`.

The block is flat, so there is no flat-timing script across a hierarchy.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | one Tcl script per stage, settings |
| `scripts/` | own checks: floorplan, clocks, Vt share, hold buffers, timing models |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface, review table |
| `views/` | abstract and timing models of the routed block, written by `make views` |
| `runs/` | run table and records |
