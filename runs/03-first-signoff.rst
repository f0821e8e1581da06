Run 03: first whole sign-off
============================

The design of commit ``7117377`` was built from a clean build folder with
``make final`` (synthesis to GDS, about 9 minutes on 8 threads), and the
whole sign-off ran on it (``signoff run signoff/rxc.toml``, 70 minutes).
The testbench was that of commit ``cc9aa2f``, which changes only the
bench.  The verdict was SIGNOFF FAIL: 26 checks passed, and three failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2079 s
   PASS  clocks       19 of 19 items passed, 3495 s
   PASS  ir           2 of 2 items passed, 2573 s
   FAIL  drc          3 of 4 items passed, 1966 s
           fail rule/M4.S.2: 84 of 'Min. horizontal spacing between M4 : 40nm' at (177.94, 7.98) ...
   ERROR mutants      0 of 1 items passed, 282 s
           error run: with no mutant on, run test=workload,units=6 of rxc_tb does not pass on the RTL as Yosys reads it ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rxc (not signed off): 26 passed; failed: mutants, drc, record

Timing
------

Slack from sign-off's own extraction, with 5% OCV, 10% on the SRAMs'
typical-only views and 3% setup uncertainty.  Paths through the SRAMs are
estimates, because their views are typical only.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +34.7
     - +25.5
   * - func
     - TT
     - +163.8
     - +15.4
   * - func
     - FF
     - +190.6
     - +6.9
   * - shift
     - SS
     - +777.3
     - +25.5
   * - shift
     - TT
     - +817.4
     - +15.4
   * - shift
     - FF
     - +838.0
     - +5.6

The flow's own figures on its extraction were +26.3 ps setup at SS and
+9.5 ps hold at FF, within 10 ps of sign-off's.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - synthesized cells
     - 83,927
     - 150,000 (1.5 x 100,000)
   * - placed cells, with taps and fill
     - 98,651
     -
   * - standard-cell area
     - 15,507 um2
     -
   * - utilization
     - 57.2%
     -
   * - power at TT, workload
     - 103.4 mW, of which SRAMs 75.3 mW
     -
   * - static IR drop, VDD / VSS
     - 1.33% / 0.78%
     - 3%
   * - core_clk insertion, sign-off
     - 305 ps (latest mean arrival, SS)
     - 350 ps
   * - clock skew, sign-off
     - 43.8 ps
     - 80 ps
   * - router violations
     - 0
     -
   * - DRC, rule markers beyond stock blocks
     - 84 (M4.S.2)
     - 0

Our own checks on the same database (``make hold-report vt-report
clock-report``, the last with the final SPEF):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold buffers
     - 6,342, 513 um2, 3.31% of cell area: SRAM pins 1.27%, scan shift 1.31%, cross-domain 0.54%, functional 0.19%
   * - core_clk skew, registers and SRAMs, SS
     - 51.7 ps
   * - core_clk insertion, latest sink, SS
     - 333.3 ps
   * - hclk against core_clk at their boundary registers
     - 13.5 ps
   * - other clocks' skew
     - 8.9 to 12.4 ps
   * - SLVT share
     - 3.77% of cells

What failed
-----------

- **drc, M4.S.2.**  All 84 markers lie on the pin edges of two buffer banks,
  at x = 177.9 um (bank 2, mirrored, pins east) and 144.6 um (bank 1, pins
  west), every 1.152 um up the edge.  Each is an edge pin of the SRAM's own
  abstract that shares its track with a supply stripe ending 24 nm away, for
  example stripe (161.288, 7.920) to (177.912, 8.016) against pin
  ``rd_out[20]`` at (177.936, 7.968) to (177.960, 7.992).  Our wire on that
  pin starts at the pin's inner edge and adds no edge of its own.  The GDS
  drew the SRAMs' LEF pins into their cells, so sign-off judged them as our
  metal.  The other banks have the same pins; the deck samples 120 of the
  600 windows and none of those covered their pin edges.  The GDS now
  streams the SRAM cells empty (commit ``ddd8496``), so they are black
  boxes whose pins sign-off draws itself.  A drc-only run of the same layout
  on the same windows then gave no M4.S.2 marker and no new rule.  LVS and a
  whole run on that GDS have not been run yet.
- **mutants.**  Sign-off runs the mutants on the RTL as its mutation flow
  reads it, and there the workload run already failed with no mutant on.
  The flow read the 1G packer's variable part-select as a negative offset
  and stored zeros.  Commit ``0180ed1`` writes that byte through constant
  lane slices, with the same function; the mutants then ran and caught 24
  of 30 (bar 26) and 16 of 20 in control logic (bar 14).
- **record.**  There was no ``runs/signoff.csv`` yet.  It is written by a
  whole run with ``--record``.

Not checked in this run: antennas (the kit has no rules), faults (none are
listed), and levels (the block is flat).
