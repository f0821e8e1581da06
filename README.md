# Collage-RXC

Collage-RXC is the Ethernet receive classifier and frame buffer manager of an
automotive zonal controller. It takes frames from one 10 Gb/s uplink and four
1000BASE-T1 ports, timestamps and grades each frame, classifies it against
512 rules in eight match units, stores it in a 16 KiB cell buffer and hands
it to the DMA on a 128-bit AXI4-Stream. Rules, thresholds and counters sit
behind AHB-Lite. The block is built flat in ASAP7 at 1.125 GHz with 14
SRAMs, five functional clocks and the modes `func` and `shift`. Release
1.0's synthesized netlist has 87,582 cells (run 06) and release 1.1's
88,043.

![Routed layout of release 1.3, cells coloured by unit and the spare cells in use in red](eco/pause_disable/layout.png)

The picture is drawn by `make pause-final` (`flow/image_final.py`) from the
routed DEF of run 11, with the 18 spare cells that the fix uses in red, and
copied to `eco/pause_disable/layout.png`. Release 1.2's picture (run 10,
its 1,224 spare cells in red) is `eco/spare_cells/layout.png`, release
1.1's (run 09, its 565 new cells in red) `eco/port_prio/layout.png`, and
release 1.0's (run 06) `doc/layout.png`.

## Releases

**Release 1.3: signed off.** Release 1.3 holds `pause_req[p]` low while
`CTRL.PORT_EN[p]` is 0 and reads revision 2 in `ID` (0x5258_4302). It is a
metal-only fix on release 1.2's routed database: 18 spare cells are wired
into the logic, no cell is added, removed, moved or resized, and the masks
of M2, V1, V2, M3, V3 and M4 are made again, with every other layer kept
(see `eco/pause_disable/README.rst`). Release 1.3 is commit `9bbb473`.
Run 11 built all four releases from a clean checkout: release 1.0 SIGNOFF
PASS (29 passed, 5 not applicable), and releases 1.1, 1.2 and 1.3 SIGNOFF
PASS (30 passed, 4 not applicable each), with every own check passing.
`make signoff` ran there in two parts on one build folder: the first, on
commit `13669df`, signed off releases 1.0 to 1.2 and stopped at release
1.3's own checks, which lacked the patched copy; `9bbb473` adds that
prerequisite, and `make pause-signoff` then finished release 1.3 (see
`runs/11-release-1.3.rst`). The routed DEF of release 1.3 has sha256
`b7551fa58fb2...6a9b4381`, and the rebuilt start, release 1.2's,
`5ae9889cf5a9...ac451bdd5e`, as in run 10. Its func setup at SS is
+52.3 ps, on the staged ID bit 0, against +77.3 ps in release 1.2.

**Release 1.2: signed off.** Release 1.2 adds 68 groups of spare cells to
release 1.1's routed database, for fixes after the base masks that change
only metal and vias: 1,224 cells, 0.84% of the standard-cell area, with
every core site within 28 um of a complete group around the macros (see
`eco/spare_cells/README.rst`). Measured to the nearest spare of each kind,
the farthest core site is 27.0 um from a NAND2, NOR2, INV, AOI22 or OAI22
and 28.0 um from an XOR2, BUFx2, BUFx8 or SDFHx1 (spare check, run 11), so
no kind is beyond the 30 um that the integration notes promise. The function, pins, clock trees and scan
chains are release 1.1's. Release 1.2 is commit `88c14ce`. Run 10 built
all three releases from a clean checkout with `make signoff`: release 1.0
SIGNOFF PASS (29 passed, 5 not applicable), release 1.1 SIGNOFF PASS (30
passed, 4 not applicable) and release 1.2 SIGNOFF PASS (30 passed, 4 not applicable), with every own check passing. The routed DEF of release
1.2 has sha256 `5ae9889cf5a9...ac451bdd5e`, and the rebuilt start, release
1.1's, `1a13c4786203...d8cd9909`, as in run 09.

**Release 1.1: signed off.** Release 1.1 adds a default priority for
untagged frames on each port (`PORT_PRIO` at 0x028). It is an ECO on
release 1.0's routed database: the change is a set of patches in
`eco/port_prio` that make applies to a copy of the sources, and scripted
stages that import the changed logic into the routed layout with every
start cell in place (see `eco/port_prio/README.rst`). Release 1.1 is commit
`8db86fd`, and run 10 rebuilt and signed it off again. Run 09 built both releases from a clean checkout with `make signoff`: release 1.0 SIGNOFF PASS (29 passed, 5 not applicable) and release 1.1 SIGNOFF PASS (30 passed, 4 not applicable). The ECO layout was built twice, in two checkouts, with the same routed DEF (sha256 `1a13c4786203...d8cd9909`). Run 08 had failed on three faults of the ECO stages, now fixed: see `runs/08-eco-signoff-names.rst`.

**Release 1.0: signed off.** Release 1.0 is commit `79d53e6` (run 06,
SIGNOFF PASS, 29 passed and 5 not applicable). Its sources and scripts are
unchanged, and make rebuilds its routed DEF bit for bit (sha256
`338c38ab194f...702804b`, runs 07 to 09), with every figure of
`runs/signoff.csv` equal. Its sign-offs of runs 08 and 09 again gave SIGNOFF PASS.

Figures that rest on the SRAMs' typical-only views (SRAM pin timing, power,
IR drop) are estimates, and the GDS holds the SRAMs as black boxes, because
the kit has no layout for them. Thin spots: hold in shift at FF has 0.6 ps
to spare in release 1.0 and 1.5 ps in releases 1.1 to 1.3, func setup at
SS has 52.3 ps in release 1.3, the mutants meet their bar of 26 of 30
exactly (the survivors are listed in `signoff/pending`), and the IR peak is
a cluster of SRAM clock buffers (run 05). Near the spare groups g33 and
g35, which release 1.3 used, the nearest free NAND2, NOR2, INV, OAI22,
BUFx2 or BUFx8 is up to 41 um away.

**RTL freeze:** commit `0180ed1`, with one change after it: `MATCH_UNITS`
went from 6 to 8 (commit `e88e224`), because the unit count moves the cell
count by less than the noise of synthesis. The outline at freeze is a core
of 307.80 x 205.20 um (63,161 um2) in a die of 312.12 x 209.52 um
(65,395 um2). Releases 1.1 and 1.2 keep it.

## Targets

SS is 0.63 V and 100 C, with 5% OCV and 3% setup uncertainty. Release 1.0's
figures come from run 06, release 1.1's from run 09, release 1.2's from
run 10 and release 1.3's from run 11 (see `runs/`).

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|---|---|
| throughput, minimum frames on all five ports | 20.8 Mpps offered and classified | 20.833 / 20.833 | 20.833 / 20.833 | 20.833 / 20.833 | 20.833 / 20.833 |
| key backlog | at most 5 | 5 | 5 | 5 | 5 |
| decision latency | at most 76 cycles | 70 | 70 | 70 | 70 |
| setup at SS | met in both modes | +87.0 ps func, +777 ps shift | +77.4 ps func, +777 ps shift | +77.3 ps func, +777 ps shift | +52.3 ps func, +777 ps shift |
| hold at SS, TT, FF | met in both modes | worst +0.6 ps (shift, FF), +7.1 ps in func | worst +1.5 ps (shift, FF), +6.3 ps in func | worst +1.5 ps (shift, FF), +6.3 ps in func | worst +1.5 ps (shift, FF), +6.3 ps in func |
| hold buffers | at most 10% of cell area | 2.67% (SRAM pins 1.02, scan 1.04, cross-domain 0.42, other 0.18) | 2.66% (1.02, 1.04, 0.42, 0.18) | 2.64% (1.01, 1.03, 0.42, 0.18), release 1.1's buffers | 2.64%, release 1.1's buffers |
| skew per clock | at most 80 ps | core_clk 38.8 ps with SRAMs, others 9 to 12 ps (SS) | core_clk 39.9 ps, others 9 to 12 ps (SS) | core_clk 39.9 ps, others 9 to 12 ps (SS) | core_clk 39.9 ps, others 9 to 12 ps (SS) |
| core_clk insertion | at most 350 ps | 326 ps latest sink (SS) | 328 ps (SS) | 328 ps (SS) | 328 ps (SS) |
| SLVT share | at most 28% of cells | 2.96% | 2.96% | 2.93% | 2.93% |
| static IR drop | at most 3% per rail | 2.61% VDD, 1.56% VSS (estimate) | 2.62% VDD, 1.57% VSS (estimate) | 2.62% VDD, 1.57% VSS (estimate) | 2.62% VDD, 1.57% VSS (estimate) |
| scan chains | 24, within 10% | 24 of 925 to 926 flops, shift simulation passes | 24 of 925 to 946 flops, passes | release 1.1's, passes; 68 spare flops in none | release 1.1's, passes |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 (patched copy) | 26 of 30, 16 of 20 (patched copy) | 26 of 30, 16 of 20 (release 1.3 copy) |
| timing models against the layout | within 3 ps | 24 arcs at each corner within 0.9 ps | within 0.4 ps | within 0.4 ps | within 0.4 ps |
| spare groups | every core site within 30 um of a complete group, at most 3% of cell area | none | none | 68 groups of 18 cells, 28.0 um, 0.84% | 18 cells used in 4 groups; a free spare of each kind within 41.0 um (reported) |

The bench figures come from its `test=workload` run, and the hold buffers,
skew, insertion, SLVT share, scan chains and spare groups from the own
checks.

The ECO's own targets stand as goals in `signoff/rxc_port_prio.toml`, each
with its derivation in `eco/port_prio/README.rst`. The figures are the
sign-off's frozen check against release 1.0's routed DEF, in run 09.

| ECO target | bound | run 09 |
|---|---|---|
| start cells moved | 0 | 0 (none resized) |
| cells removed (old cones swept) | at most 247 | 247 |
| cells added | at most 663 (464 imported, 5 branches, 194 for repair) | 565 (464 imported, 5 branches, 96 for repair) |
| nets rerouted | at most 4,164 (1,041 changed, three neighbours each) | 2,677 |
| ports, pins, pin order, outline, placement, clock tree | unchanged, new flops excepted | 0 changes outside the excepted names |

Release 1.2's own targets stand as goals in `signoff/rxc_spare_cells.toml`,
derived in `eco/spare_cells/README.rst`. The figures are the sign-off's
frozen check against release 1.1's routed DEF, in run 10.

| spare ECO target | bound | run 10 |
|---|---|---|
| start cells moved, removed, resized | 0 | 0, 0, 0 |
| cells added | at most 1,224 (68 groups of 18) | 1,224 |
| nets rerouted | at most 3,944 (272 tie nets, three neighbours for each spare cell) | 419 |
| ports, netlist, pins, pin order, outline, placement, clock tree | unchanged, `spare_*` excepted | 0 changes outside the excepted names |

Release 1.3's own targets stand as goals in `signoff/rxc_pause_disable.toml`,
counted from the mapping in `eco/pause_disable/mapping.tcl`. The figures are
the sign-off's frozen check against release 1.2's routed DEF, in run 11.

| fix target | bound | run 11 |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most 42 (18 new, 10 tie nets, 1 net routed afresh, 13 tapped) | 42 |
| base layers, placement, ports, pins, pin order, outline, clock tree | unchanged | unchanged |
| M5 to M9 and V4 to V8 | unchanged | unchanged; the two GDS files differ on M2, V1, V2, M3, V3 and M4 only |

## Test command

```
bash .ci/run
```

It runs `make ci`: synthesis through global placement and scan stitching
(which fails on an unconstrained endpoint, an SDC line that matches nothing,
an illegal macro or an unconnected supply), the equivalence proof of the
placed netlist against the RTL, the floorplan and scan check, `signoff run
--early` on the placed DEF, the project's own checks and their bad cases,
the four-state check, `signoff run --only lock,design,bench,coverage,mutants`,
and `signoff run --only lock,design,bench` on the patched copies of
release 1.1 (`make eco-bench`) and release 1.3 (`make pause-bench`). The own checks' bad cases include the spare
check's (`tests/cases/spare_reach`, written by its `make_def.tcl`).
`make signoff` builds every stage from a clean checkout to GDS, writes the
views and checks the timing models, runs the own checks on the routed
layout (`make own-checks`: skew, insertion and the hclk boundary at SS, TT
and FF, Vt share, hold buffers by class, scan shift, four-state check and
floorplan check), and then the whole sign-off of release 1.0. It then does
the same for release 1.1 (`make eco-signoff`): the ECO stages on release
1.0's routed database, the ECO's views and their check, the own checks on
the ECO layout, and the whole sign-off with `signoff/rxc_port_prio.toml`,
whose coverage and mutants run on the patched copy. Last comes release
1.2 (`make spare-signoff`): the spare stages on release 1.1's routed
database, their views and check, the own checks on the release 1.2 layout
with the spare check (`make spare-own-checks`), and the whole sign-off with
`signoff/rxc_spare_cells.toml`. Last comes release 1.3 (`make
pause-signoff`): the fix on release 1.2's routed database, its views and
their check, the comparison of the two GDS files by layer (`make
pause-layers`), the own checks on the release 1.3 layout with the spare
check reporting reach (`make pause-own-checks`), and the whole sign-off
with `signoff/rxc_pause_disable.toml`. In run 11 the whole `make signoff`
took 2 h 45 min on 8 threads, in two parts (see `runs/11-release-1.3.rst`). `make eco` builds the ECO layout alone from
release 1.0's database, `make spares` builds release 1.2's layout and views
alone from release 1.1's, and `make pause` builds release 1.3's layout,
views and layer list alone from release 1.2's.

## Hand-off views

`make views` writes release 1.0's views from its routed layout into
`build/rxc/views/`, `make eco-views` writes release 1.1's from the ECO
layout into `build/port_prio/views/`, `make spare-views` writes release
1.2's from the spare layout into `build/spare_cells/views/`, and `make
pause-views` writes release 1.3's from the fixed layout into
`build/pause_disable/views/`, with the same files.

| view | file |
|---|---|
| layout, with the SRAMs as black boxes | `rxc_top.gds` |
| abstract: outline, signal pins, supply straps on M7, obstructions | `rxc_top.lef` |
| timing models of the functional mode at SS and FF | `rxc_top_ss.lib`, `rxc_top_ff.lib` |
| netlist and parasitics | `rxc_top.v`, `rxc_top.spef` |
| constraints of each mode | `rxc_top_func.sdc`, `rxc_top_shift.sdc` |
| hold buffers by kind | `hold_buffers.rpt` |

The abstract and the two models are committed, release 1.0's in `views/`,
release 1.1's in `eco/port_prio/views/`, release 1.2's in
`eco/spare_cells/views/` and release 1.3's in `eco/pause_disable/views/`,
and each sign-off fails where they differ from the ones just built. After a routed run they are taken
over with `cp build/rxc/views/rxc_top.lef build/rxc/views/rxc_top_*.lib views/`,
and after an ECO run with the same command from `build/port_prio/views`
into `eco/port_prio/views/`, for release 1.2 from
`build/spare_cells/views` into `eco/spare_cells/views/`, and for release
1.3 from `build/pause_disable/views` into `eco/pause_disable/views/`. The
four releases' abstracts hold the same pins and shapes; release 1.3's lists
the supply pins first.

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
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `sim/` | simulation models of the three SRAM macros |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | one Tcl script per stage, settings |
| `scripts/` | own checks: floorplan, clocks, Vt share, hold buffers, timing models, spare cells |
| `signoff/` | sign-off configurations (`rxc.toml` for release 1.0, `rxc_port_prio.toml` for release 1.1, `rxc_spare_cells.toml` for release 1.2), locked limits, pending items |
| `doc/` | plan, interface, integration notes, review table, layout picture |
| `views/` | abstract and timing models of release 1.0, written by `make views` |
| `eco/port_prio/` | release 1.1's ECO: patches, design description, layout stages, notes, views and picture |
| `eco/spare_cells/` | release 1.2's ECO: group contents, layout stages, notes, views and picture |
| `runs/` | run table and records |
