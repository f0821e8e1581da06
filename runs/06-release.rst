Run 06: release 1.0
===================

Commit ``79d53e6`` was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there: synthesis to
GDS (8 minutes on 8 threads), the views and the check of the timing models
with its bad case, the own checks on the routed layout, and the whole
sign-off (63 minutes), 80 minutes in all.  The verdict was SIGNOFF PASS.
The routed DEF was bit for bit that of run 05, so every figure of run 05
stands, and the committed LEF and timing models equalled the rebuilt ones.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1783 s
   PASS  lvs          7 of 7 items passed, 1846 s
   PASS  slack        36 of 36 items passed, 1929 s
   PASS  ir           2 of 2 items passed, 2171 s
   PASS  clocks       19 of 19 items passed, 3154 s
   PASS  routing      5 of 5 items passed, 3774 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, levels, faults, record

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
     - +87.0
     - +24.2
   * - func
     - TT
     - +141.7
     - +13.4
   * - func
     - FF
     - +172.2
     - +7.1
   * - shift
     - SS
     - +777.2
     - +19.1
   * - shift
     - TT
     - +817.0
     - +8.7
   * - shift
     - FF
     - +837.5
     - +0.6

Worst setup path of each clock group at SS in func, and worst hold path at
FF in each mode:

.. code-block:: text

   setup SS  core_clk    +101.8  u_port_fifo[1].u_data_fifo.rd_binary[1] -> u_buffer_mgr.in_word[1][2] (34 pins)
   setup SS  hclk         +87.0  scan_lockup_15_0 (core_clk) -> u_hclk_reset_sync.sample[0]/SI (scan link, timed in func)
   setup SS  ptp_clk    +1798.9  u_ptp_timer.time_gray[1] -> scan_lockup_16_0
   setup SS  rx10_clk   +2923.8  u_port_fifo[0] key storage -> scan_lockup_18_0
   setup SS  rxq_clk    +3949.3  rxq_rxer[3] (input) -> u_ingress_1g[3].rxer_q
   setup SS  bounds      +238.1  u_port_fifo[2] data storage (rxq) -> u_buffer_mgr.in_word[2][50] (set_max_delay 888.9)
   hold FF   func          +7.1  rxq_rxer[0] (input) -> u_ingress_1g[0].rxer_q
   hold FF   shift         +0.6  rxq_rxer[0] (input, 0 ps after the mean scan_clk arrival) -> u_ingress_1g[0].rxer_q

The worst hold path of the block is a functional input sampled in shift.
Every port carries 0 to 40% of the scan period in shift, counted from the
mean scan_clk arrival of all five trees.  At FF the port's reference clock
pin sits at 195 ps, and the rxq tree reaches the 1G input register at
222 ps, so the 27 ps between them must come from the input buffer, its
wire and the register's hold time, which leave 0.6 ps.  The flow repaired
hold with 5 ps of margin with all three corners loaded at once, where
sign-off takes each corner alone, so the two place the reference of the
port budgets a few ps apart.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - synthesized cells / placed cells with taps and fill
     - 87,582 / 101,327
     - 100,000 (synthesized)
   * - standard-cell area / utilization
     - 15,795 um2 / 56.7%
     -
   * - hold buffers
     - 5,269, 421 um2, 2.67%: SRAM pins 1.02, scan shift 1.04, cross-domain 0.42, functional 0.18
     - 10%
   * - core_clk insertion / skew with SRAMs, SS (own report)
     - 326.0 / 38.8 ps
     - 350 / 80 ps
   * - skew of hclk, rx10_clk, rxq_clk, ptp_clk, SS
     - 12.0, 10.9, 10.4, 9.3 ps
     - 80 ps
   * - hclk against core_clk at their boundary registers, SS / TT / FF
     - 8.7 / 14.3 / 18.5 ps
     - 30 ps
   * - mean arrival core_clk / hclk, SS (sign-off)
     - 290.7 / 290.1 ps
     -
   * - clock skew, port skew, clock slew (sign-off)
     - 28.3 ps, 8.4 ps, 35.1 ps
     - 80 ps, 44 ps at core_clk ports, 60 ps
   * - SLVT share
     - 2.96% of cells
     - 28%
   * - power at TT, workload
     - 117.7 mW, of which SRAMs 88.6 mW (estimate)
     -
   * - static IR drop, VDD / VSS
     - 2.61% / 1.56%, both at the SRAM clock feed buffers by the ring SRAM (estimate)
     - 3%
   * - DRC beyond stock blocks, router violations, LVS
     - 0, 0, clean
     - 0
   * - mutants
     - 26 of 30, 16 of 20 in control logic
     - 26, 14
   * - coverage
     - 99.2% lines, 98.0% branches
     - 90%
   * - timing models against the routed layout
     - 24 arcs at each corner within 0.9 ps
     - 3 ps
   * - scan chains
     - 24 of 925 to 926 flops, 4 lockup latches, shift simulation passes
     - within 10%

The bench figures were unchanged: 20.833 Mpps offered and classified on
all five ports, a key backlog of at most 5 and a decision latency of at
most 70 cycles.

Open and not checked
--------------------

- Hold in shift at FF has 0.6 ps of margin, and the mutant score sits at
  its bar with four survivors that no test at the ports can see
  (``signoff/pending``).
- The IR peak is a local cluster of five SRAM clock feed buffers
  (run 05).  Sharing one feed buffer per trunk net would take four of them
  away, and was not tried.
- SRAM timing, power and IR figures rest on the typical-only views.  DRC
  ran on the windows that sign-off samples.  The SRAMs are black boxes in
  the GDS, because the kit has no layout for them.
