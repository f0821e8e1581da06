Plan review
===========

The plan was reviewed twice by readers who had only the requirements and
the plan, and who worked concrete cases through it.  Each finding below
holds for the plan as it stood.  The first round is DR-1 to DR-9, the second
R2-1 to R2-5.  Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Six buffer macros in one 92 um row, all pins east: five pin edges touched the next macro's M1 to M4 blockage, about 1,300 pins unroutable.
     - blocking
     - Three facing pairs (MY and R0) around 12 um pin channels, a 128 um row, an east column of 50 um, a wire-only strip under a placement blockage.
     - floorplan check in CI (every pin edge faces at least 10 um); global route without overflow at the buffer pins
   * - DR-2
     - A prefilter reject on port 0 decided before an earlier unicast frame's walk ended; pairing decisions by order swapped the two outcomes.
     - high
     - Tag on every key record, first data word and decision; decisions written by tag.
     - ``test=workload`` and ``test=mixed``: prefilter rejects on port 0 right behind unicast frames still walking, checked frame by frame
   * - DR-3
     - Back-to-back runts on the uplink (one per 14.4 cycles) overran the key queue and port 0's records; every later decision shifted by one.
     - high
     - Credit at the SFD reserves a key slot and a record; a frame without one is discarded whole and counted.
     - ``test=errors``: minimum-gap runts then normal traffic, every frame checked, ``OVERRUNS`` read
   * - DR-4
     - An rx10 reset between a frame's last word and its key stranded the frame, and port 0 waited for it for ever.
     - high
     - On a receive reset, the core drains both crossings and aborts every active record without key or end (see R2-1).
     - ``test=reset_rx10`` and ``test=reset_rxq``: resets at a frame end in mid-traffic, free cells back to 256
   * - DR-5
     - Stale or scanned SRAM words classified traffic after a reset; a zero word hits every key.
     - high
     - One valid flop per rule, cleared by core reset, ANDed into each hit.
     - ``test=reset_core``: core reset in mid-traffic, no rules rewritten, every frame takes the default action; four-state check of the control outputs after reset
   * - DR-6
     - A time load or a ptp reset changed many Gray bits at once; a receive domain could sample a mix.
     - high
     - The count is never loaded; timestamps around a ptp reset are marked invalid.  The timer reset state, with the count at 0, lasts at least five ptp cycles from the first edge of each reset, however soon it follows another, more than two periods of any receive clock, so every receive domain takes it however short the reset (release 2.0, F-2).
     - ``test=reset_ptp``: every timestamp consistent with the count or marked invalid, with 40 pulses across a single ptp_clk edge under traffic; in release 2.0 the timer bench, state and count against the plan after every edge, pulses one to three edges after another reset among them
   * - DR-7
     - After a reset of one side, a toggle handshake saw the stale request as new and repeated it.
     - medium
     - The receiving edge register follows its synchronizer while its domain is in reset.
     - ``test=reset_ptp`` and ``test=reset_hclk``: snapshot request, then the reset, first access after release checked
   * - DR-8
     - SRAM input hold repair alone (2,844 pins, about 17 ps each at FF) took most of the hold-buffer plan.
     - medium
     - Plan 6% in total; one write-data register per channel of four rule SRAMs; SRAM inputs from flops on the SRAM's own leaf.
     - hold-buffer report after the clock tree and at sign-off, split into cross-domain, SRAM-pin and scan-shift repairs
   * - DR-9
     - A non-IP key issued at the frame end, followed closely by an IP key, waited three walks, not two.
     - low
     - Record depths derived from three walks of wait plus 70 cycles (plan, "Pending records").
     - ``KEY_WAIT_MAX`` monitor; ``test=workload`` prints ``key_backlog_max``
   * - R2-1
     - A long frame on port 0 whose key the core had taken lost its end to an rx10 reset; it never completed and blocked the port.
     - high
     - Records with key but no end are aborted when their decision returns; the port links again only when it has no active record.
     - ``test=reset_rx10``: reset at byte 700 of a 1,500-byte frame, later frames checked
   * - R2-2
     - After a short rx10 reset the ingress restarted tags and credits while older records were still live, so new frames overwrote them.
     - high
     - Link handshake: the ingress discards until the core has settled every record of the port, then both sides zero tags, pointers and credit counts together.
     - ``test=reset_rx10``: frames with keys taken survive the reset and complete, new frames after it are checked
   * - R2-3
     - An asynchronously asserted reset reached the data inputs of synchronous-reset flops at a random time, so one AHB request could leave with a mix of reset and live fields.
     - high
     - The reset synchronizer's output is registered once more, so assertion and release are launched by the clock and timed.
     - ``test=reset_hclk``: hresetn around a register write, core registers read back whole; static timing of the reset nets
   * - R2-4
     - A crossing bound of the launching period let a FIFO word arrive after the core had read its slot.
     - high
     - Every rx to core path, words and pointers, bounded by one core period.
     - the constraints' ``set_max_delay`` on the crossings, timed at every corner
   * - R2-5
     - A snapshot requested during a ptp reset was absorbed by the following edge register and never answered.
     - medium
     - The hclk side sees the timer's reset state, ends open and new requests with ERROR and realigns the toggles.
     - ``test=reset_ptp``: request during the reset gets ERROR, the next one succeeds

Review of the per-port priority ECO
-----------------------------------

The change request for ``PORT_PRIO`` (release 1.1) was reviewed in the same
way before work on it began, by a reader who had the requirements, the
request and release 1.0's description, plan and RTL.  The request was fixed
for each finding.  The change itself is a set of patches in
``eco/port_prio`` on release 1.0's sources, and the bench runs named here
are those of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The register was first placed at 0x014, the first address that the ``ahb`` run writes as unmapped and expects to read back as 0.  The run would read 0x1F07_7777 and fail, and every port would keep priority 7 for the rest of the run.
     - high
     - ``PORT_PRIO`` at 0x028, which is unmapped in release 1.0 and not probed by its bench.
     - all twelve release runs on the patched copy, with additions only (ECO sign-off, bench check)
   * - E-2
     - A bound on added cells taken from the difference of two syntheses bounds nothing: synthesis moves about 2% (1,750 cells) on any text change, against a change of 100 to 200 cells, and the imported cones (whole read-mux bits, the priority select) bring more than the net difference.
     - high
     - Cells added are bounded by the cells of the imported cones in the new synthesized netlist plus a stated allowance for repair buffers.
     - the ``cells_added`` goal of the ECO sign-off, derived in the ECO notes
   * - E-3
     - The write window was stated for "a frame that is completing", but the priority is taken at completion while a frame is in flight from its SFD: a write 4 us into an untagged 1,518-byte frame on a 1G port changes its priority.
     - medium
     - Priority taken at completion; frames in flight between the write's response and their completion may take either value, and the model marks them free.
     - ``test=mixed`` (both seeds): three ``PORT_PRIO`` writes in traffic with the thresholds clear, free frames counted
   * - E-4
     - An access in the first cycle after a reset cannot reach the register: after a core reset the slave answers ERROR while the core is held, and after ``hresetn`` alone the slave takes no transfer for three hclk cycles and a read completes OKAY with 0.
     - medium
     - The outcomes are stated, and the test sweeps accesses from the first cycle to the first transfer taken.
     - ``test=reset_core`` and ``test=reset_hclk``: the sweeps after each reset
   * - E-5
     - Release 1.0's record said only that its routed DEF equalled the run before, and routed databases are not committed, so "equal to release 1.0" had nothing to compare with.
     - low
     - The rebuilt routed DEF's sha256 is recorded from now on and compared with that of a clean build of the release sources.
     - ECO run record (run 07)

Review of the spare-cell ECO
----------------------------

The change request for the spare-cell groups (release 1.2) was reviewed
before work on it began, and the request was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The pin channels between the buffer banks are 10 um wide, 84 um deep and closed on three sides.  A regular 30 um grid gives one of the two channels no point, and dropping the points that fall on macros leaves a channel floor about 60 um from the nearest group.  Manhattan distance also passes a floor site 11 um from a group across the chain table, which blocks M1 to M4.
     - high
     - Grid points in macros, halos or the blockage move to the nearest free space that holds a group, groups are added at the farthest site until none is beyond reach, and distance is measured around macros and halos.
     - the spare check's largest distance on the release 1.2 layout (run 10), and its bad case in the self-tests (``tests/cases/spare_reach``)
   * - S-2
     - The floorplan check counted every scan flop as a chain member, so tied-off spare flops would fail it on release 1.2.
     - high
     - The check leaves out ``spare_*`` flops and prints how many.  It still runs on releases 1.0 and 1.1, and its bad case still fails on the chains.
     - the floorplan check on all three layouts (run 10) and its bad case in the self-tests
   * - S-3
     - The request sent a check that rejects the spares to the pending list with a 'tool:' reason, which would end in SIGNOFF OPEN, while a check that flags a spare may be right.
     - high
     - The structure, equivalence, RTL and LVS checks run on a first spare layout before the goals are fixed.  A spare that a check rejects rightly leaves the groups, and 'tool:' is kept for a shown fault of the command.
     - the trial run of those checks in the release 1.2 record (run 10), and its sign-off
   * - S-4
     - Release 1.1 has 1.5 ps of hold in shift at FF and 6.3 ps in func at FF, and a rerouted neighbour can move that by a picosecond, with no repair allowed by the exact cell bound and the kept netlist.
     - medium
     - A hold buffer under the flow's names may go on a start path below margin, with an allowance in the cell bound and the rewired pins named in the frozen exceptions.
     - the slack table by mode and corner in the release 1.2 record (run 10)
   * - S-5
     - Release 1.1's worst path (``select_record`` to ``test_queue_cells``, core_clk, +77.4 ps) was compared with release 1.0's worst path, an hclk scan link, so its loss read 9.6 ps where it was at least 24.4 ps.
     - low
     - The path's own slack on both layouts, with the difference traced.
     - the release 1.2 record (run 10)

Review of the metal-only fix
----------------------------

The change request for the metal-only fix (release 1.3) was reviewed
before work on it began, and the request was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The fix taps ``port_enable[p]``, which runs over 100 um from the register block and has wires on M5 to M7.  An incremental route, or the ECO round of the sign-off command's notes, destroys the whole wiring of a net whose pins change, so the kept upper layers fail or the net is forced onto M2 to M4 and its delay to its other loads changes.
     - high
     - A tapped net keeps its wiring and gains a branch to a pin on its M2 to M4 wiring near the spares, routed in a scratch session with every other net held and spliced back.  Only new nets, tie nets that lose pins and nets that lose all their loads are routed afresh, and those must have no wire above M4.  A pin that leaves a kept net is cut and the dead stub pruned, never past M4.
     - the frozen check's kept layers and nets rerouted in the release 1.3 sign-off, the layer comparison of the two GDS files, and the arrival time at the tapped nets' other loads (run 11 record)
   * - M-2
     - A test that expects 0x5258_4302 from ``ID`` in the first cycle after ``core_rst_n`` or ``hresetn`` fails on the RTL and on the netlist, since the specification gives ERROR or a transfer not taken there.
     - medium
     - The read is swept from the first cycle after each reset to the first transfer taken, expecting the specified outcome before it and the revision on it.
     - the reset_core and reset_hclk runs of the release 1.3 bench, and gate simulation in its sign-off
   * - M-3
     - Release 1.2's routed netlist has scan flops, lockup latches and spare flops with no partner in a synthesized netlist, so listing changed registers against it fails or names every register.
     - medium
     - The changed registers are listed against release 1.1's synthesized netlist, which release 1.2 signs off with.
     - ``make pause-registers``: the five PAUSE registers and two bits of the staged read word (run 11 record)
   * - M-4
     - The spare check measured reach to a group's centre, while a group's cells spread over up to 6.2 um and the legalizer moved six by up to 4.2 um, so one kind could lie about 32 um away.
     - low
     - The spare check gives the largest distance from a core site to the nearest free spare of each kind, on releases 1.2 and 1.3, and a kind beyond 30 um on release 1.2 is stated in the README.
     - the spare check's figures by kind in the run 11 record

Review of the 1.25 GHz grade
----------------------------

The change request for the 1.25 GHz grade (release 2.0) was reviewed
before work on it began, and the request was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - An SDC that derives its setup uncertainty from the period gives 26.667 and 106.668 ps at 1.125 GHz, below the specified 26.67 and 106.67 ps, so every release's sdc check fails and its DEF no longer rebuilds bit for bit.  A body that reads the period from the environment carries it into each hand-off SDC.
     - high
     - Releases 1.0 to 1.3 read their SDC files byte for byte.  make writes the grade's files from them with ``flow/derive_sdc.tcl``, which replaces each figure that ``grade/sdc_figures.txt`` lists and stops when a figure appears more or less often than listed.  The grade's hand-off SDC is written from those files and compared with release 1.3's.
     - the five DEF checksums and the sdc check of all five configurations in the release run, the derivation's bad case (``make derive-sdc-selftest``), and the hand-off SDC difference in the release record
   * - G-2
     - At 800 ps the bench's receive and PTP clocks are exact multiples of the core period, so every crossing is met at one alignment for a whole run.  The four-state bench fixed the core period at 888 ps.
     - medium
     - The grade's bench patch runs rx10_clk, rxq_clk and ptp_clk 312 to 500 ppm slow, with the expected timestamps and the workload window following, and the four-state bench takes the core period from ``+period_ns``.
     - the grade's bench, coverage and mutants in its sign-off, and the four-state check of its routed netlist at 800 ps
   * - G-3
     - The size check passes up to 1.5 times the ``cells`` setting, so a netlist of 140,000 cells would pass, and the 5% growth rule started from release 1.1's count.
     - medium
     - The grade's limits hold ``synth_cells`` to at most 100,000 as a goal, and growth is judged against release 1.3's copy (87,143 cells).
     - the goals check of the grade's sign-off and the cell count in its record
   * - G-4
     - An RTL change for the grade, with the design description, bench, coverage, mutants and CI's equivalence proof pointing at release 1.3's copy, fails the rtl check and CI at every landing and leaves the change unsimulated.
     - medium
     - The grade's copy is release 1.3's copy plus the grade's own patches, and every check of the grade names it.  No path needed an RTL change.  The RTL patch holds the mends F-1 to F-4.
     - CI's equivalence proof and bench of the grade's copy, and the rtl, bench, coverage and mutants checks of its sign-off
   * - G-5
     - "One destination period" for every crossing bound would make the bounds from core_clk into rx10_clk and rxq_clk 6,400 and 8,000 ps, with several pointer steps in flight.
     - low
     - Each bound follows the clock that sets it: 800 ps into core_clk and from core_clk or hclk into the receive clocks, 3,200 ps into hclk and ptp_clk, and 4,000 ps from ptp_clk into the receive clocks, as ``grade/sdc_figures.txt`` lists them.
     - the sdc and constrained checks of the grade's sign-off and the crossing bounds of its hand-off SDC

Faults of release 1.x
---------------------

Four faults of release 1.0's RTL, which releases 1.0 to 1.3 carry, are
mended in release 2.0 (``grade/20-rtl.patch``).  Each test fails on the
RTL of release 1.3 and passes on release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - Every key walks and short frames arrive on all five ports.  The key FIFOs, 4 records deep on port 0 and 2 on a 1G port, fill while the ports admit 8 and 4 frames, and a key is written into a full FIFO.  Frames are then neither completed nor counted, and the port takes no frame again until a core reset.
     - high
     - Each key FIFO is as deep as its port's records.
     - ``test=errors``: a flood of runts with every hash bit set, frames started equal to ``RX_FRAMES`` plus ``OVERRUNS`` on every port, 30 good frames afterwards, 256 free cells when idle; then bursts of four runts on each 1G port with the classifier behind, none of them an overrun
   * - F-2
     - ``ptp_rst_n`` low across one ptp_clk edge gives one cycle of timer reset state, which a receive clock can miss, and the timestamps after the jump to 0 stay marked valid.
     - high
     - The timer reset state lasts at least five ptp cycles (20 ns), with the count at 0, counted from the first edge of each reset, so that a pulse one to three edges after another reset gets the same.
     - ``test=reset_ptp``: 40 pulses across one ptp_clk edge under traffic, every valid timestamp checked against the count; the timer bench (``make grade-timer-bench``): lone pulses across one to eight edges and pulses across one to four edges one to three edges after a reset across one to eight, state and count after every edge against the plan
   * - F-3
     - ``core_rst_n`` low across one to three core_clk edges gives a core reset state shorter than an hclk period, which the AHB slave can miss.  A core-register transfer that the reset meets ends with OKAY, and a write among them takes effect after the reset.
     - medium
     - The reset state as the slave samples it lasts at least four core cycles, counted from the first edge of each reset, so that a pulse one to three edges after another reset gets the same, and the core drops requests and answers ERROR through it.
     - ``test=reset_short``: pulses across one to five edges at every hclk alignment, a CTRL write swept up to the first edge after the ERROR window; then pulses across one to three edges one to three edges after a reset across four or seven, at every alignment, the write swept from the pulse's first edge
   * - F-4
     - ``FREE_CELLS`` reads a least one above the count now, since the least is registered a cycle after the count.
     - low
     - A read takes the count now where it is lower than the least.
     - ``test=ahb``: reads with the monitors cleared before every other one, under traffic, at gaps that sweep the allocations
