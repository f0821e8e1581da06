Run 01: first synthesis and the number of match units
=====================================================

The first synthesis of the complete RTL, at the SS corner with scan-ready
flops and registers kept as written, gave 85,932 cells at
``MATCH_UNITS`` = 8.  The plan had estimated about 49,000.  We then
synthesized the same RTL at 7 and 6 units.

.. list-table::
   :header-rows: 1

   * - ``MATCH_UNITS``
     - cells
     - registers
     - cell area (um2)
   * - 8
     - 85,932
     - 22,393
     - 12,876
   * - 7
     - 86,417
     -
     -
   * - 6
     - 84,360
     -
     -

Six units come nearest the estimate, so ``MATCH_UNITS`` is 6 from here on
(384 rules).  The match units are the smallest part of the design, about
1,060 cells each, so the count stays far from 50,000.  The planned size in
the plan's size table is corrected with the reason below.  The 7-unit figure
lies above the 8-unit one because synthesis draws its cells anew on every
change of the text (about 2% either way).

Cells by unit
-------------

At 8 units, from ``synth_units.rpt``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - estimate
   * - buffer manager (banks, chain table)
     - 21,536
     - 6,000
   * - port crossings, 5
     - 11,853
     - 4,000
   * - registers (counters, clock gates)
     - 11,428
     - 7,000
   * - match units, 8
     - 8,494
     - 11,200
   * - 10G ingress
     - 5,844
     - 6,000
   * - 1G ingress, 4
     - 5,822
     - 7,200
   * - walk control
     - 5,418
     - 500
   * - key queue
     - 4,520
     - 2,000
   * - egress
     - 3,426
     - 2,500
   * - resolve, classifier glue
     - 1,976
     - 600
   * - rings
     - 837
     - 1,000
   * - AHB slave, timer
     - 766
     - 1,400
   * - top, clock muxes, reset synchronizers, frame buffer glue
     - 4,012
     -

Why the estimate was low
------------------------

- ASAP7's scan flops have only an inverted output, and synthesis keeps each
  register's own polarity for the equivalence check, so about 20,000 cells
  are inverters behind flops.
- The pending records (24 of about 125 bits), the crossings' storage (614
  flops a port at the planned depths), 56 counters of 32 bits and the key
  copies and write-data registers of the walk control are all registers
  that the estimate counted at a fraction of their size.
- Registers are kept as written, so equal copies (per-unit SRAM address
  flops, the channel copies) are not merged.

Placement
---------

The same RTL at 6 units (commit ``2be2062``, ``make place``) placed with a
worst setup slack of +83.4 ps at SS on core_clk, with scan flops, clock
gates, 5% OCV and 3% uncertainty, against the bound of -45 ps.  The outline
then still came from the 8-unit synthesis (307.8 x 205.2 um core), so the
start utilization was 46.2% and is re-derived for 6 units in run 02.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - +83.4
     - 0
   * - hclk
     - +92.4
     - 0
   * - rx10_clk
     - +774.7
     - 0
   * - rxq_clk
     - +765.7
     - 0
   * - ptp_clk
     - +1,819.9
     - 0
   * - scan_clk
     - +3,877.0
     - 0

The tightest functional paths were the multicast hash in the key queue (16
levels of XOR), the rule read from the SRAM into the compare flops, and the
32-bit statistics counters.  None needs an RTL change at placement.
