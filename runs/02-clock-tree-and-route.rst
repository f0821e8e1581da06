Run 02: clock tree, routing and GDS at six match units
=====================================================

The outline was derived again for six match units (291.60 x 194.40 um core,
51.5% at the start), and the flow was taken from the placed database through
the clock tree, hold repair, global and detailed routing, fill and the GDS.
Each change below was tried in a scratch build and then made in the flow.

Clock tree
----------

The first tree had LVT buffers, the SRAM clock pins on the leaf net that
clocked most of the registers around each SRAM, and 15 ps of hold margin.
Hold repair stopped at its cap of 19,767 buffers.  Three causes stood out:

- The flow SDC left scan_mode free, so the root muxes got inferred clock
  gating checks against scan_clk (hold slack -4,898 ps).  Since scan_mode is
  static, the flow SDC now disables the inferred check on the five muxes.
- The vote for the SRAM leaf was won by the 256 write-data registers that a
  match channel shares among its four SRAMs.  Only registers of the SRAM's
  own now vote.
- The SRAM clock pin sits at the head of the pin edge, up to 80 um from its
  registers, and the stub from the leaf net arrived 90 to 140 ps late.  At
  FF the write data into the chain table then missed hold by 172 ps:

  .. code-block:: text

     36   75.5   32.8   30.9  217.6 ^ clkbuf_leaf_336__06886_/Y (BUFx8_ASAP7_75t_SL)
                314.4  138.7  356.4 ^ u_frame_buffer.u_buffer_mgr.u_chain.u_macro/clk (fakeram7_256x32)
                                     -171.9   slack (VIOLATED)

  Each SRAM now gets a branch of two buffers, one beside the driver of a
  tree net one to three levels above its leaf and one at its pin, and the
  level that brings it nearest 10 ps before its registers is kept.  A
  single buffer at the pin, fed from two levels up, loaded the trunk and
  pushed the latest register to 349 ps.

With LVT buffers the core_clk tree reached 329 to 345 ps before any SRAM
was joined, so the tree buffers and root muxes are SLVT (279 to 299 ps).
The hold margin after the tree went from 15 to 5 ps: at 15, scan links
from QN straight to SI took 8,654 buffers, nearly all of them for slack
that was already positive.  hclk got delay buffers ahead of its root mux to
match core_clk's mean arrival.  LVT delay buffers matched at SS left hclk
31 ps early at FF, against the 30 ps allowed.  SLVT ones matched at SS
still left 28 ps at FF, because the hclk path has more wire and fewer
cells than core_clk's, so the match is now made at TT.

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers
     - share of cell area
     - core_clk latest sink (SS)
   * - LVT, SRAMs on a voted leaf, margin 15 ps
     - 19,767 (repair stopped)
     - not measured
     - not measured
   * - SLVT, SRAMs on their own leaf, margin 15 ps
     - 12,913
     - 6.26%
     - 362 ps (SRAM)
   * - SLVT, one SRAM buffer two levels up, margin 5 ps
     - 3,084
     - 1.64%
     - 349 ps
   * - SLVT, SRAM branch of two buffers, margin 5 ps
     - 3,418
     - 1.83%
     - 334 ps

Routing
-------

The first route overflowed nowhere in global routing, but detailed routing
left 128 violations in two places:

- North and south pins on M7 lay on the M7 supply straps, which run out to
  the die edge (``Short ... net:rx10_rxd[24] net:VSS ... on Layer M7``).
  Those pins are now on M5.
- Within 3 um of the pin edges of units 1 and 3, where the 64x256 has a pin
  on every M4 track and the channel cells stood at the 1 um halo.

A density limit of 40% over the channels emptied them to 15%, and global
routing then failed with 16% of the die over capacity, because the
compare logic moved away from the SRAMs.  That was dropped.  The match
channels went from 20 to 24 um instead, with 2 um without rows beyond the
halo in front of each 64x256 pin edge.  Detailed routing then left 7
violations, all where the two rows of the west column abutted: the read
data pins at the foot of units 0 and 1 and the control pins at the head of
units 2 and 3.  The rows now stand 2.016 um apart, and the route closes.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global route
     - router violations
   * - 20 um channels, rows abutting, pins on M5 and M7
     - 2,762 tracks over the derated capacity, none over the real one
     - 128
   * - the same with 40% density in the channels
     - failed, 16% of the die over capacity
     - not routed
   * - 24 um channels, 2 um pin keep-outs, pins on M5
     - 1,874 tracks over the derated capacity
     - 7
   * - the same with 2.016 um between the rows
     - 921 tracks over the derated capacity
     - 0

The first complete run missed hold at FF by 1.4 ps after extraction, on
``scan_in[20]`` into the first flop of its chain.  The wires of global
routing had foretold 6.6 ps more.  A margin of 10 ps on global routes left
the same end at +0.4 ps, and one of 15 ps took 10,621 more buffers, nearly
all on scan links that met by 8 to 15 ps.  So hold is repaired on global
routes with 10 ps of margin, and once more on extracted wires after
detailed routing, which routes only the cells that it changed.

Result
------

The build in ``build/rxc`` (83,939 cells from synthesis) gave these
figures, the slacks on the flow's own extraction with the flow SDC:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS after tree (ps)
     - hold WNS after tree (ps)
     - setup WNS routed (ps)
     - hold WNS routed (ps)
   * - SS
     - +35.2
     - +20.4
     - +26.3
     - +25.6
   * - TT
     - +160.0
     - +10.4
     - +176.6
     - +15.6
   * - FF
     - +183.8
     - +5.0
     - +202.7
     - +9.5

TNS is 0 at every corner in both stages.  From the clock report on the
extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - core_clk skew, registers and SRAMs (ps)
     - 51.7
     - 43.0
     - 38.6
   * - core_clk insertion, latest sink (ps)
     - 333.3
     - 260.8
     - 222.4
   * - hclk and core_clk boundary registers apart (ps)
     - 13.5
     - 11.8
     - 19.9
   * - skew of hclk, rx10_clk, rxq_clk, ptp_clk (ps)
     - 12.4, 10.1, 10.2, 8.9
     - 9.5, 8.7, 10.5, 6.7
     - 8.4, 8.5, 10.8, 5.3

.. list-table::
   :header-rows: 1

   * - hold repair
     - buffers
     - area (um2)
     - share of cell area
   * - SRAM pin
     - 2,341
     - 196.9
     - 1.27%
   * - scan shift
     - 2,677
     - 202.9
     - 1.31%
   * - cross-domain
     - 965
     - 83.4
     - 0.54%
   * - functional
     - 359
     - 30.0
     - 0.19%
   * - total
     - 6,342
     - 513.1
     - 3.31%

Global routing ended with no edge over its real capacity (1,024 tracks over
the derated one, the tightest spot 112% at x 170, y 174, by the pin edge of
unit 1).  The router left no violation, also after the repair on extracted
wires.  Cells, taps and macros fill 57.2% of the core, and 3.8% of the
cells are SLVT.  The whole flow took 9 minutes on 8 threads: synthesis
30 s, floorplan to placement 70 s, clock tree 159 s, routing 227 s and the
GDS 43 s.

Not checked
-----------

The SRAM views are typical only, so every figure at the SRAM pins is an
estimate.  The slacks above come from the flow's extraction with the flow
SDC, and sign-off extracts again and times func and shift apart.  Of the
sign-off checks we ran placement, macros, grid, antenna (not applicable)
and routing, which passed on a scratch build of the same netlist before the
hclk and hold-margin changes.  DRC, LVS, power, IR drop and sign-off's
timing were not run on this layout.
