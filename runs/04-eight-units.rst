Run 04: eight match units
=========================

``MATCH_UNITS`` went from 6 to 8 (commit ``e88e224``), with the outline
that the eight-unit synthesis gives at 52% (commit ``cd5150b``).  The
design of ``cd5150b`` was built with ``make final`` (synthesis to GDS, about
8 minutes on 8 threads), and the whole sign-off ran on it with
``--record`` (80 minutes).  The verdict was SIGNOFF OPEN: 27 checks passed,
and only the mutants stood open, at 25 of 30 with the testbench of that
commit.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2425 s
   PASS  slack        36 of 36 items passed, 2578 s
   PASS  ir           2 of 2 items passed, 3246 s
   PASS  clocks       19 of 19 items passed, 4207 s
   OPEN  mutants      1 of 2 items passed, 667 s
   SIGNOFF OPEN rxc (not signed off): 27 passed; open: mutants

Synthesis and floorplan
-----------------------

Synthesis gave 87,596 cells, 12,883 um2 of cells and 22,212 registers.  The
unit count adds 1,700 cells against six units, within the spread of runs/01.
With 19,822 um2 of macros, cells and macros fill 51.8% of the new core of
307.80 x 205.20 um.

The match array keeps its 181 um width, because six units already took two
groups of four columns.  Units 6 and 7 now stand under units 4 and 5, where
the NE corner was placed at six units, so the egress column on the east edge
under the match array is the only placed region east of the buffer row.
Nothing else in the floorplan script changed.  In the placed layout the
column holds 1,720 um2 of cells on its 5,479 um2: the egress (340 um2) at
its foot by the ``m_axis_`` pins, and above it part of the register block,
whose counters the egress and the buffer manager increment.

Timing
------

Sign-off's own extraction, with 5% OCV, 10% on the SRAMs' typical-only
views and 3% setup uncertainty.  Slack at the SRAM pins is an estimate.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +95.1
     - +21.1
   * - func
     - TT
     - +152.6
     - +12.6
   * - func
     - FF
     - +180.4
     - +2.7
   * - shift
     - SS
     - +768.4
     - +21.1
   * - shift
     - TT
     - +810.7
     - +11.6
   * - shift
     - FF
     - +833.9
     - +2.6

Worst setup path of each clock group at SS in func, and worst hold path at
FF in each mode (sign-off's ``timing/MODE/CORNER`` reports):

.. code-block:: text

   setup SS  core_clk    +95.1  m_axis_tready (input) -> u_egress.m_axis_tdata[55] (skid buffer select, 34 pins)
   setup SS  hclk       +104.2  scan_lockup_15_0 (core_clk) -> u_hclk_reset_sync.sample[0]/SI (scan link, timed in func)
   setup SS  ptp_clk   +1796.2  u_ptp_timer.time_gray[7] -> scan_lockup_16_0
   setup SS  rx10_clk  +2917.4  u_port_fifo[0] key storage -> scan_lockup_18_0
   setup SS  rxq_clk   +3946.4  rxq_rxd[27] (input) -> u_ingress_1g[3].rxd_q[3]
   setup SS  bounds     +258.9  u_port_fifo[0] data storage (rx10) -> u_buffer_mgr.in_word[0][51] (set_max_delay 888.9)
   hold FF   func        +2.7  u_walk_ctrl.channel_wdata[392] -> g_match[1] rule SRAM (estimate)
   hold FF   shift       +2.6  rxq_rxd[26] (input) -> u_ingress_1g[3].rxd_q[2]

Within core_clk the worst register-to-register path is the 32-bit counter
``u_regs.g_counter[13]`` at +96.7 ps, 41 pins long.  The flow's own
figures after routing were +91.0 ps setup at SS and +6.1 ps hold at FF.

Clocks and other figures
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - core_clk insertion, latest sink, SS (own report)
     - 334.9 ps
     - 350 ps
   * - core_clk skew with SRAMs, SS (own report)
     - 37.8 ps
     - 80 ps
   * - hclk, rx10_clk, rxq_clk, ptp_clk skew, SS
     - 10.3, 15.7, 8.6, 11.1 ps
     - 80 ps
   * - hclk against core_clk at their boundary registers, SS / TT / FF
     - 19.4 / 9.9 / 17.4 ps
     - 30 ps
   * - mean arrival core_clk / hclk, SS (sign-off)
     - 298.5 / 305.8 ps
     -
   * - hold buffers
     - 5,649, 458 um2, 2.90%: SRAM pins 1.16, scan shift 1.12, cross-domain 0.41, functional 0.21
     - 10%
   * - SLVT share
     - 1.19% of cells
     - 28%
   * - utilization, placed and routed
     - 56.7%
     -
   * - standard-cell area
     - 15,779 um2
     -
   * - power at TT, workload
     - 117.5 mW, of which SRAMs 88.6 mW (estimate)
     -
   * - static IR drop, VDD / VSS
     - 2.35% / 0.93% (estimate)
     - 3%
   * - router violations, DRC beyond stock blocks
     - 0, 0
     - 0
   * - scan chains
     - 24 of 925 to 926 flops, 4 lockup latches; shift simulation passes
     - within 10%

The four-state check passed on the RTL and on the routed netlist, and the
floorplan check passed with the new outline.

What changed after it
---------------------

- **mutants.**  At eight units the draw caught 25 of 30.  The survivor
  that a test could see, the free-list refill race (``list_count >= 3``
  stuck at 1), is now caught by a phase of the limits run that returns a
  held frame's cell in every cycle around an allocation with two cells
  listed, at five phases of rx10 against core_clk.  The score is then 26
  of 30 and 16 of 20 in control logic, at the bar with no margin.  The
  other four survivors are unseen at the ports (``signoff/pending``).
- **IR drop.**  The VDD drop peaked at 16.4 mV on the first row above the
  buffer row (x 200 to 260, y 87.21), against 2 to 5 mV elsewhere, and
  VSS had no such spot.  That row's bottom rail is VDD, and it had no via
  to the M5 straps over any macro of the row: the grid ends its core straps
  at the 1 um macro halo, at y 87.16, and the via at 87.21 did not fit.
  The next rails up had every via.  Rows now stop one row further above
  and below each macro than the grid (run 05).

Not checked
-----------

- The SRAM timing, power and IR figures rest on the typical-only views.
- DRC ran on the windows that sign-off samples, not on the whole die.
