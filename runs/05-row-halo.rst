Run 05: rows clear of the grid's macro halo
===========================================

Run 04 read a VDD drop of 16.4 mV (2.35%) on the first row above the buffer
row, against 2 to 5 mV elsewhere.  That row's bottom rail at y 87.21 had
vias to the M5 straps only between the macros, because the grid ends its
core straps at the 1 um macro halo (y 87.16), and a via centred 0.05 um
past the strap end does not fit.  The next rail up had every via:

.. code-block:: text

   VDD rail y 87.21, M2 to M3 vias at x: ... 126.81 153.81 159.21 197.01 202.41 245.61 ...
   VDD rail y 87.75, M2 to M3 vias at x: ... 126.81 132.21 137.61 143.01 ... 240.21 245.61 ...

The floorplan now cuts rows 1.27 um above and below each macro, one row
more than the grid's halo, so that every rail starts under a strap (commit
``1e9d4fd``).  The flow ran from the floorplan to GDS (``make final``), the
own checks ran on the routed layout (``make own-checks``), and sign-off ran
its IR check alone (``signoff run --only ir``, 31 minutes with the power
and activity it needs).

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - VDD drop, worst
     - 16.4 mV (2.35%), first row over the buffer row
     - 18.2 mV (2.61%), SRAM clock feed buffers at one trunk driver
   * - VDD drop over the buffer row, x 200 to 260
     - 14.7 to 16.4 mV
     - 2.3 mV
   * - VSS drop, worst
     - 6.5 mV (0.93%)
     - 10.9 mV (1.56%), the same feed buffers
   * - setup SS / hold FF, flow's extraction
     - +91.0 / +6.1 ps
     - +93.5 / +7.4 ps
   * - core_clk insertion / skew, SS, own report
     - 334.9 / 37.8 ps
     - 326.0 / 38.8 ps
   * - hold buffers
     - 2.90%
     - 2.67% (SRAM pins 1.02, scan 1.04, cross-domain 0.42, functional 0.18)
   * - SLVT share
     - 1.19%
     - 2.96%

The band over the buffer row is fixed.  The new peak is a cluster of five
BUFx12 SLVT feed buffers, the SRAM clock branches of match units 0, 1, 3, 4
and 5, which all chose the same trunk net and were placed on its driver at
x 241, y 78.  That spot is the west end of rows that start at the ring
SRAM's halo, 4.4 um from the first strap, so the five buffers and the
trunk driver draw their current along the rails.  The rest of the die
reads 6.5 mV or less on VDD.  Both rails stay within the 3% limit, and the
figures rest on the SRAM power of the specification, so they are
estimates.  One feed buffer for each trunk net, shared by the SRAMs that
branch from it, would take four of the five buffers away; it changes the
SRAM clock arrivals and was not tried in this run.

The own checks passed: skew and insertion at SS, TT and FF, the hclk
boundary (8.7, 14.3 and 18.5 ps against 30), Vt share, hold buffers, the
scan shift of all 24 chains, the four-state check of the routed netlist and
the floorplan check.  The router left no violation, and global routing no
edge over its real capacity (811 tracks over the derated one).

Not checked
-----------

- Only the IR check of sign-off ran on this layout.  Its whole sign-off is
  the release run.
