# Collage-RXC

Collage-RXC is the Ethernet receive classifier and frame buffer manager of an
automotive zonal controller. It takes frames from one 10 Gb/s uplink and four
1000BASE-T1 ports, timestamps and grades each frame, classifies it against
512 rules in eight match units, stores it in a 16 KiB cell buffer and hands
it to the DMA on a 128-bit AXI4-Stream. Rules, thresholds and counters sit
behind AHB-Lite. The block is built flat in ASAP7 with 14 SRAMs, five
functional clocks and the modes `func` and `shift`, in two speed grades:
releases 1.0 to 1.3 at 1.125 GHz and release 2.0 at 1.25 GHz. Release
1.0's synthesized netlist has 87,582 cells (run 06), release 1.1's 88,043
and release 2.0's 93,080 (run 17).

![Routed layout of release 2.0, cells coloured by unit and the spare cells in red](grade/layout.png)

The picture is drawn by `make grade-final` (`flow/image_final.py`) from
release 2.0's routed DEF, with its 1,224 spare cells in red, and copied to
`grade/layout.png`. Release 1.3's picture (run 11, the 18 spare cells in
use in red) is `eco/pause_disable/layout.png`, release 1.2's
`eco/spare_cells/layout.png`, release 1.1's `eco/port_prio/layout.png` and
release 1.0's `doc/layout.png`.

## Releases

**Release 2.0, the 1.25 GHz grade: signed off.** Release 2.0 is release
1.3's function, ports, outline and pin placement, implemented afresh from
synthesis with core_clk at 800 ps and hclk at 3,200 ps, so that a chip
whose core PLL runs at 1.25 GHz can take its abstract in place of release
1.3's. It is a new set of base masks. It mends four faults of function
that releases 1.0 to 1.3 carry (listed below). Its sources are a copy of
release 1.0's with the patches of releases 1.1 and 1.3 and the grade's
own: its bench changes, the RTL mends, their specification and their tests
(`grade/10-bench.patch` to `grade/40-tb.patch`). Its constraints are written
by make from the release's SDC files, replacing each figure that a period
sets (`grade/sdc_figures.txt`), and its stages are the project's flow run
again with its own settings (`grade/settings.tcl`). Its 68 spare groups are
designed in, placed before the clock tree (see `grade/README.rst`).
Its layout is that of commit `f78805e`, which keeps release 1.3's pins
(`grade/pins.tcl`), keeps one M2 track over each free spare output clear
while the design routes and lets no clock tree net take more than two SRAM
feeds while another has room; its routed DEF has sha256
`ce76c4c2733e...`, and its whole sign-off gives SIGNOFF PASS (run 17).
Every pin of a free spare has an access point with every other net held.
Release 2.0 was laid out afresh for each change of its RTL, and no ECO or
metal change was made on any of its layouts. The layout of commit
`d99360d` (run 16, DEF `2755ead98fb6...0e567c04`) carries a fault of its
reset states that commit `d48e7e5` mends (a short reset soon after another
one got a state with holes); the layout of commit `3af37b5` (run 15) left six
spare outputs without access, and the layout of commit `67c7036` (run 14)
carries the four faults below.

**Release 1.3: signed off.** Release 1.3 holds `pause_req[p]` low while
`CTRL.PORT_EN[p]` is 0 and reads revision 2 in `ID` (0x5258_4302). It is a
metal-only fix on release 1.2's routed database: 18 spare cells are wired
into the logic, no cell is added, removed, moved or resized, and the masks
of M2, V1, V2, M3, V3 and M4 are made again, with every other layer kept
(see `eco/pause_disable/README.rst`). Release 1.3 is commit `9bbb473`.
Make rebuilds its routed DEF bit for bit (sha256 `b7551fa58fb2...6a9b4381`, run 13).

**Releases 1.0 to 1.2: signed off.** Release 1.0 is commit `79d53e6` (run
06), release 1.1, a default priority for untagged frames on each port
(`PORT_PRIO`, an ECO on release 1.0's routed database), is commit
`8db86fd` (run 09), and release 1.2, 68 spare-cell groups added to release
1.1's routed database, is commit `88c14ce` (run 10). Their sources and
scripts are unchanged, and make rebuilds their routed DEFs bit for bit
(sha256 `338c38ab194f...702804b`, `1a13c4786203...d8cd9909` and
`5ae9889cf5a9...ac451bdd5e`).

Figures that rest on the SRAMs' typical-only views (SRAM pin timing, power,
IR drop) are estimates, and the GDS holds the SRAMs as black boxes, because
the kit has no layout for them. The mutants meet their bar of 26 of 30
exactly in every release (the survivors are listed in `signoff/pending`).
Thin spots of releases 1.0 to 1.3, kept as released: hold in shift at FF
has 0.6 ps to spare in release 1.0 and 1.5 ps in releases 1.1 to 1.3, the
IR peak is a stack of SRAM clock feed buffers (run 05), and near the spare
groups g33 and g35, which release 1.3 used, the nearest free NAND2, NOR2,
INV, OAI22, BUFx2 or BUFx8 is up to 41 um away. Release 2.0 designs the
first two out (see the targets below).

Releases 1.0 to 1.3 also carry four faults of function, kept as released,
which release 2.0 mends (`grade/20-rtl.patch`):

| fault | cause in releases 1.0 to 1.3 | release 2.0 |
|---|---|---|
| While the classifier falls behind, a flood of short frames overflows a port's key FIFO. Frames are then neither completed nor counted, and the port takes no frame again until a core reset. | Key FIFOs of 4 records on port 0 and 2 on a 1G port, against 8 and 4 frames admitted | Each key FIFO is as deep as its port's records. |
| A `ptp_rst_n` pulse across one `ptp_clk` edge can leave the timestamps after the jump to 0 marked valid. | The timer reset state lasts one ptp cycle, which a receive clock can miss. | The state lasts at least five ptp cycles (20 ns), counted from the first edge of each reset. |
| A `core_rst_n` pulse across one to three `core_clk` edges can let core-register transfers that it meets end with OKAY, and a write among them can take effect after the reset. | The slave samples the core reset state, one core cycle long, only at hclk edges. | The state lasts at least four core cycles, counted from the first edge of each reset, and the core drops requests through it. |
| `FREE_CELLS` can read a least above the count now. | The least is registered a cycle after the count. | A read takes the lower of the two. |

**RTL freeze:** commit `0180ed1`, with one change after it: `MATCH_UNITS`
went from 6 to 8 (commit `e88e224`), because the unit count moves the cell
count by less than the noise of synthesis. The outline at freeze is a core
of 307.80 x 205.20 um (63,161 um2) in a die of 312.12 x 209.52 um
(65,395 um2). Every release keeps it.

## Targets

SS is 0.63 V and 100 C, with 5% OCV and 3% setup uncertainty, at each
grade's own clocks. Release 2.0's figures come from run 17 and
release 1.3's from run 11 (see `runs/`).

| target | limit | release 2.0 (1.25 GHz) | release 1.3 (1.125 GHz) |
|---|---|---|---|
| throughput, minimum frames on all five ports | 20.8 Mpps offered and classified | 20.823 / 20.823 (receive clocks 312 to 500 ppm slow) | 20.833 / 20.833 |
| key backlog | at most 5 | 4 (receive clocks 312 to 500 ppm slow) | 5 |
| decision latency | at most 76 cycles | 70 | 70 |
| synthesized cells | at most 100,000 | 93,080 (release 1.3's copy at 888.9 ps: 87,143) | 87,143 (copy) |
| setup at SS | met in both modes | +57.1 ps func, +694.2 ps shift | +52.3 ps func, +777 ps shift |
| hold at SS, TT, FF | met in both modes; aim of release 2.0: 5 ps | +9.8 ps at FF in both modes, +16.9 ps at TT, +28.7 ps at SS; the aim is met | worst +1.5 ps (shift, FF), +6.3 ps in func |
| hold buffers | at most 10% of cell area | 3.99% (SRAM pins 1.10, scan 2.01, cross-domain 0.65, other 0.24) | 2.64%, release 1.1's buffers |
| skew per clock | at most 80 ps | core_clk 50.8 ps, others 5 to 20 ps (SS) | core_clk 39.9 ps, others 9 to 12 ps (SS) |
| core_clk insertion | at most 350 ps | 341.5 ps (SS) | 328 ps (SS) |
| SLVT share | at most 28% of cells | 7.58% | 2.93% |
| static IR drop | at most 3% per rail | 1.08% VDD, 0.84% VSS (estimate) | 2.62% VDD, 1.57% VSS (estimate) |
| scan chains | 24, within 10% | 24 of 1,002 to 1,003 flops, shift simulation passes; 68 spare flops in none | release 1.1's, passes |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 (grade's copy at 800 ps) | 26 of 30, 16 of 20 |
| timing models against the layout | within 3 ps | within 0.5 ps (24 arcs, SS and FF) | within 0.4 ps |
| spare groups | every core site within 30 um of a free spare of each kind, at most 3% of cell area | 68 groups of 18 cells, 0.77%, every kind free within 30 um (group reach 30.0 um, at the limit); all 3,264 free spare pins have an access point with every other net held | 18 cells used in 4 groups; a free spare of each kind within 41.0 um (reported) |

The bench figures come from its `test=workload` run, and the hold buffers,
skew, insertion, SLVT share, scan chains and spare groups from the own
checks. Release 2.0's SRAM power figures are the specification's scaled by
the clock ratio (3.89, 3.34 and 1.34 mW).

Release 2.0 designs out two thin spots of release 1.x:

- Hold at FF. The flow repaired hold with all three corners loaded, where
  one reference pin stands for the mean clock arrival of a port budget,
  while sign-off takes each corner alone, and the flow timed the data ports
  on their functional clocks only, where sign-off's shift mode times them
  on scan_clk. On the grade's first layout this gave -1.3 ps in shift at
  FF (rxq_rxdv[0]). The grade's flow tightens each port budget by the gap
  between its reference pin and each corner's mean, and adds the data
  ports' shift budgets to hold repair. Its routing stage reads the
  constraints once the global routes give the wires: read before any wire,
  the reference register of scan_clk stood 11.5 ps after the mean on the
  extracted wires, and sign-off read -1.9 ps on scan_in[1] (run 14). It
  repairs hold to 9 ps, since sign-off read SRAM write-data pins up to
  3.3 ps below the flow. Sign-off reads at least +9.8 ps at every
  corner in both modes.
- The IR peak. The SRAM clock feed buffers of one trunk stood stacked on
  its driver. On the grade's layout that gave 3.24% on VSS and 2.61% on
  VDD at `sram_clock_1_feed` (241.2, 66.4 um), over the limit. Each feed
  now stands halfway to its branch buffer: on the released layout (run 17) 1.08% on VDD at `clkbuf_leaf_5__08709_` (167.5, 161.2 um) and 0.84% on VSS.

The earlier releases' figures:

| target | release 1.0 (run 06) | release 1.1 (run 09) | release 1.2 (run 10) |
|---|---|---|---|
| throughput | 20.833 / 20.833 | 20.833 / 20.833 | 20.833 / 20.833 |
| key backlog, decision latency | 5, 70 | 5, 70 | 5, 70 |
| setup at SS | +87.0 ps func, +777 ps shift | +77.4 ps func, +777 ps shift | +77.3 ps func, +777 ps shift |
| hold at SS, TT, FF | worst +0.6 ps (shift, FF), +7.1 ps in func | worst +1.5 ps (shift, FF), +6.3 ps in func | worst +1.5 ps (shift, FF), +6.3 ps in func |
| hold buffers | 2.67% (SRAM pins 1.02, scan 1.04, cross-domain 0.42, other 0.18) | 2.66% (1.02, 1.04, 0.42, 0.18) | 2.64% (1.01, 1.03, 0.42, 0.18) |
| skew, core_clk insertion | 38.8 ps, 326 ps (SS) | 39.9 ps, 328 ps | 39.9 ps, 328 ps |
| SLVT share | 2.96% | 2.96% | 2.93% |
| static IR drop | 2.61% VDD, 1.56% VSS | 2.62%, 1.57% | 2.62%, 1.57% |
| mutants | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| spare groups | none | none | 68 groups of 18 cells, 28.0 um, 0.84% |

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

It runs `make ci`. With release 2.0's checks added beside release 1.0's,
CI took 1,456 s (run 13, beside a sign-off), past the 20 minutes it aims
at, so release 2.0's flow stands in for release 1.0's there: synthesis of
the grade's copy at 800 ps through global placement and scan stitching
(`make grade-place`, which fails on an unconstrained endpoint, an SDC line
that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the grade's copy (`make
grade-equiv`), `signoff run --early` on the placed DEF (`make
grade-early`) and the floorplan and scan check (`make
grade-check-floorplan`). Release 1.0's flow runs whole in `make signoff`.
CI then runs the project's own checks on their bad cases (the scan cut on
the grade's placed netlist), the four-state check of release 1.0's RTL,
`signoff run --only lock,design,bench,coverage,mutants` on release 1.0,
and `signoff run --only lock,design,bench` on the patched copies of
release 1.1 (`make eco-bench`), release 1.3 (`make pause-bench`) and
release 2.0 at 800 ps (`make grade-bench`). The bad cases include the
spare check's (`tests/cases/spare_reach` and `spare_used`), the spare
access check's (`tests/cases/spare_access`, cut from release 1.2's layout
by its `make_def.tcl`) and the SDC derivation's (`tests/cases/derive_sdc`).
With release 2.0 in place of release 1.0, CI passed in 565 s on a clean clone of `cbe72dd` and in 685 s on `1865bf1` (run 13, each beside a sign-off), and in 1,156 s on `2a50549` (run 14, alone on another machine of the same kind), in 1,867 s on `3af37b5` (run 15, beside a sign-off), in 1,298 s on `29a8a6a` (run 16, alone), and in 937 s on `1c278da` (run 17, beside `make signoff` on another clean clone).

`make signoff` builds the five layouts from a clean checkout, two at a
time (release 2.0's flow beside release 1.0's and the ECO chain, each run
on 8 threads), and then signs them off one at a time. For release 1.0 it
writes the views and checks the timing models, runs the own checks on the
routed layout (`make own-checks`: skew, insertion and the hclk boundary at
SS, TT and FF, Vt share, hold buffers by class, scan shift, four-state
check and floorplan check) and the whole sign-off. It then does the same
for release 1.1 (`make eco-signoff`, with `signoff/rxc_port_prio.toml`),
release 1.2 (`make spare-signoff`, with the spare check), release 1.3
(`make pause-signoff`, with the comparison of the two GDS files by layer
and the spare check reporting reach) and release 2.0 (`make
grade-signoff`): the grade's views and their check, the difference of its
hand-off SDC from release 1.3's, the own checks with the four-state check
at 800 ps, the spare check and the spare access check, the whole sign-off
with `signoff/rxc_1g25.toml`, and the comparison of the flow's slack with
sign-off's on the worst paths (`make grade-correlation`). On a clean clone of `566eac3`, `make signoff` took 9,806 s (2 h 43 min, run 13): releases 1.0 to 1.3 passed and release 2.0 failed the frozen check on its pins. On `67c7036`, releases 1.0 to 1.3 rebuilt to the same DEFs, and `make grade-signoff SIGNOFF_FLAGS=--record` on a build folder that held the layouts took 3,943 s and gave SIGNOFF PASS for release 2.0 (run 14). On `d99360d`, `make grade-signoff SIGNOFF_FLAGS=--record` took 5,342 s alone on this machine, 4,950 s of it the whole sign-off, whose routing check ran longest (run 16); on `f78805e` it took 2,672 s, the whole sign-off about 2,520 s (run 17). On a clean clone of `1c278da`, with an empty build folder, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` took 12,162 s (3 h 23 min, run 17, beside CI for its first 16 minutes): all five configurations gave SIGNOFF PASS, the routed DEFs were release 1.0 to 1.3's of run 11 and release 2.0's layout L, and the recorded figures equalled `runs/signoff.csv`.
`make eco`, `make spares` and `make pause` build releases 1.1, 1.2 and
1.3 alone from the release before, and `make grade` builds release 2.0's
layout, views and SDC difference alone.

## Hand-off views

`make views` writes release 1.0's views from its routed layout into
`build/rxc/views/`, `make eco-views` writes release 1.1's from the ECO
layout into `build/port_prio/views/`, `make spare-views` writes release
1.2's from the spare layout into `build/spare_cells/views/`, `make
pause-views` writes release 1.3's from the fixed layout into
`build/pause_disable/views/`, and `make grade-views` writes release 2.0's
into `build/grade/views/`, with the same files. Release 2.0's SDC of each
mode has core_clk at 800 ps and hclk at 3,200 ps, and its timing models
are of the 1.25 GHz layout, so its views never mix with release 1.3's.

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
`eco/spare_cells/views/`, release 1.3's in `eco/pause_disable/views/` and
release 2.0's in `grade/views/`, and each sign-off fails where they differ
from the ones just built. After a routed run they are taken
over with `cp build/rxc/views/rxc_top.lef build/rxc/views/rxc_top_*.lib views/`,
and after an ECO run with the same command from `build/port_prio/views`
into `eco/port_prio/views/`, for release 1.2 from
`build/spare_cells/views` into `eco/spare_cells/views/`, and for release
1.3 from `build/pause_disable/views` into `eco/pause_disable/views/`, and
for release 2.0 from `build/grade/views` into `grade/views/`. The five
releases' abstracts hold the same signal pins and shapes; release 1.3's
lists the supply pins first.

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
| `scripts/` | own checks: floorplan, clocks, Vt share, hold buffers, timing models, spare cells, spare pin access, flow-to-sign-off timing comparison |
| `signoff/` | sign-off configurations (`rxc.toml` for release 1.0, `rxc_port_prio.toml` for release 1.1, `rxc_spare_cells.toml` for release 1.2, `rxc_pause_disable.toml` for release 1.3, `rxc_1g25.toml` for release 2.0), locked limits, pending items |
| `doc/` | plan, interface, integration notes, review table, layout picture |
| `views/` | abstract and timing models of release 1.0, written by `make views` |
| `eco/port_prio/` | release 1.1's ECO: patches, design description, layout stages, notes, views and picture |
| `eco/spare_cells/` | release 1.2's ECO: group contents, layout stages, notes, views and picture |
| `eco/pause_disable/` | release 1.3's metal-only fix: patches, mapping, layout stages, notes, views and picture |
| `grade/` | release 2.0: bench patch, SDC figures, settings, design description, notes, views and picture |
| `runs/` | run table and records |
