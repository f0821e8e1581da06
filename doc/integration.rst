Collage-RXC integration notes
=============================

Collage-RXC is hardened as one flat block, ``rxc`` with top module
``rxc_top``, in ASAP7 at 1.125 GHz.  It holds eight match units and 14
SRAMs (eight 64x256 rule SRAMs, five 256x128 for the buffer banks and the
descriptor rings, and one 256x32 chain table).  It has five functional
clocks and a scan clock, and it is timed in two modes, function (``func``)
and scan shift (``shift``).  The ports and registers are specified in
*Collage-RXC interface*, and the design and its derivations in
*Collage-RXC design plan*.

Measured figures in these notes come from run 06, the release run of
release 1.0 (SIGNOFF PASS), unless a table names another.  Figures that
rest on the SRAMs' typical-only views are marked as estimates.

Outline
-------

All coordinates are in the die, whose origin is its SW corner.

.. list-table::
   :header-rows: 1

   * - item
     - size and place (um)
   * - die
     - 312.12 x 209.52
   * - core
     - 307.80 x 205.20, inset by 2.16 on each side
   * - match array, eight 64x256
     - 181.00 x 95.62 from x 128.96, y 111.74, flush with the north and east core edges
   * - buffer row, five 256x128 and one 256x32
     - 127.96 x 84.00 from x 132.00, y 2.16, flush with the south core edge
   * - egress column
     - 50.00 wide along the east core edge, under the match array
   * - metal used
     - M1 to M7

The match array is two groups of four units.  Units 0 to 3 face the west
channel (x 162.21 to 186.21) and units 4 to 7 the east channel (x 252.71 to
276.71), each group in two rows 2.016 um apart.  Each SRAM has its signal
pins on one long edge, which faces a channel.  The rest of the core is
standard cells.

Pins
----

Signal pins sit on the die edge.  Pins on the east and west edges are on
M4 and M6, and pins on the north and south edges on M5.  Neighbouring pins
are at least two tracks apart.  No signal pin is on M7, because the M7
supply straps run out to the north and south die edges.

Stretches are measured along the edge from the SW corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - stretch (um)
   * - north
     - ``rx10_*``, ``rxq_*``, ``ptp_*``, ``pause_req``
     - 123
     - 10 to 126, west of the match array
   * - east
     - ``m_axis_*``
     - 232
     - 10 to 109, beside the egress column
   * - south
     - ``ahb_*``, ``hresetn``
     - 115
     - 12 to 130, west of the buffer row
   * - south
     - ``hclk``
     - 1
     - 4, on M5
   * - west
     - ``scan_*``
     - 51
     - 16 to 199
   * - west
     - ``core_clk``, ``core_rst_n``
     - 2
     - 4 and 8, on M4

Of the AHB inputs, ``ahb_haddr`` bits 31 to 12 and 1 to 0,
``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are
not read.  Their pins have no load inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source
   * - ``core_clk``
     - west edge, y = 4
     - 888.9 ps
     - chip PLL
   * - ``hclk``
     - south edge, x = 4
     - 3555.6 ps
     - ``core_clk`` divided by 4 at the PLL, rising edges aligned
   * - ``rx10_clk``
     - north edge
     - 6.4 ns
     - 10G PCS, asynchronous
   * - ``rxq_clk``
     - north edge
     - 8 ns
     - quad 1G PCS, asynchronous
   * - ``ptp_clk``
     - north edge
     - 4 ns
     - time reference, asynchronous
   * - ``scan_clk``
     - west edge
     - 10 ns
     - tester, shift only

Each functional clock drives its own tree from a root mux, which passes
``scan_clk`` instead when ``scan_mode`` is high.  ``core_clk`` and ``hclk``
enter near the SW corner, beside their root muxes.

``hclk`` and ``core_clk`` are timed together with no synchronizer between
them, and a path between the two gets one core cycle (888.9 ps) in either
direction.  The constraints place the rising edges of both clocks at
time 0 on their pins.  The chip must therefore derive ``hclk`` from
``core_clk`` by division at the PLL and deliver the two with aligned rising
edges at the block's pins.  Any skew between the two pins comes straight
out of the slack of the crossing paths.

Inside the block, delay buffers ahead of the ``hclk`` root mux bring its
mean arrival within 5 ps of ``core_clk``'s at TT.  The specification limits
the arrival difference between an ``hclk`` and a ``core_clk`` register on a
crossing path to 30 ps.

The mean arrival of a clock is the mean, over its rising-edge registers, of
the arrival midway between early and late, with SRAMs and clock gates left
out.  The port budgets count from it.

.. list-table:: Mean clock arrival at the registers (ps), sign-off of run 06
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 290.7
     - 225.4
     - 190.8
   * - ``hclk``
     - 290.1
     - 216.8
     - 177.1
   * - ``rx10_clk``
     - 184.7
     - 140.0
     - 116.8
   * - ``rxq_clk``
     - 204.4
     - 155.8
     - 130.5

.. list-table:: Clock figures, run 06 (own clock report on the final parasitics, and the flow's timing of the same layout)
   :header-rows: 1

   * - figure
     - limit
     - result
   * - ``core_clk`` insertion, latest register or SRAM clock pin, SS
     - 350 ps
     - 326.0 ps
   * - ``hclk`` against ``core_clk`` at the registers of a crossing path
     - 30 ps
     - 18.5 ps (FF), 14.3 ps (TT), 8.7 ps (SS)
   * - worst setup slack between ``core_clk`` and ``hclk``
     -
     - +87.0 ps at SS in sign-off (a scan link into the hclk reset synchronizer), +268.6 ps on functional data in the flow's timing
   * - worst hold slack between ``core_clk`` and ``hclk``
     -
     - +19.5 ps at FF in the flow's timing (hclk to core_clk)

Port budgets
------------

All inputs, clocks included, are assumed to be driven by a
BUFx2_ASAP7_75t_R, and each port carries a load of 4 fF.  A budget is the
time outside the block.  For an input it is the latest time after the clock
edge at which the signal reaches the pin.  For an output it is the time
that the chip needs from the pin to its capturing register, setup
included.  The minimum is 0 for all ports.  An input must hold until the
edge, and an output changes no earlier than the edge.

The edge is the one at the registers of the block, at the mean arrival
given above, and not the one at the clock pin.  Seen from the clock pin, an
input may arrive later by the mean arrival.  For the same reason the chip
registers on these paths should be clocked about as late as those of the
block, or the hold side of the budget will not be met.

.. list-table:: Function
   :header-rows: 1

   * - ports
     - direction
     - clock
     - period (ps)
     - budget (ps)
   * - ``rx10_rxd``, ``rx10_rxc``
     - in
     - ``rx10_clk``
     - 6400
     - 2900
   * - ``rxq_rxd``, ``rxq_rxdv``, ``rxq_rxer``
     - in
     - ``rxq_clk``
     - 8000
     - 3600
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - 888.9
     - 360
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tdest``
     - out
     - ``core_clk``
     - 888.9
     - 360
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - ``hclk``
     - 3555.6
     - 1800
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``hclk``
     - 3555.6
     - 1800

The other ports have no budget.  They are bounded from pin to register or
from register to pin, with no hold check, because their receivers
synchronize them.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - bound (ps)
   * - ``pause_req``
     - out
     - 888.9 from the clock pin of its ``core_clk`` register, synchronized by each MAC
   * - ``core_rst_n``
     - in
     - 888.9 to the first stage of the reset synchronizer
   * - ``hresetn``
     - in
     - 3555.6 to the first stage
   * - ``rx10_rst_n``, ``rxq_rst_n``, ``ptp_rst_n``
     - in
     - 4000 to the first stage
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 0 in function

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS, in one voltage domain.  Its
supply pins are the M7 straps of its grid, which run north to south over
the whole core and out to the north and south die edges.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M7, block supply pins
     - vertical
     - 0.544, with VDD and VSS 0.256 apart
     - 10.8
   * - M6
     - horizontal
     - 0.288
     - 5.4

The lower layers are given in *Collage-RXC design plan*, section Power
grid.  We expect the chip grid to reach the block from above, with M8
straps across the block and V7 vias onto each M7 strap they cross.

The sign-off IR analysis feeds each net over the whole of its M7 pins, so
the figure of the block assumes that each strap is held at the supply
along its length.  The static drops of the levels add.  The drop in the
chip grid down to the straps, and along a strap between two chip vias,
comes on top of that of the block.  The specification allows the block 3%
of the supply on each rail, and the chip grid and package must keep within
what remains of the chip budget.  We suggest reserving the full 3% for the
block, because the measured drop is an estimate.

.. list-table:: Power and IR drop, sign-off of run 06
   :header-rows: 1

   * - figure
     - limit
     - result
   * - static IR drop, VDD
     - 3%
     - 2.61% (estimate)
   * - static IR drop, VSS
     - 3%
     - 1.56% (estimate)
   * - power at TT, function, sign-off workload
     -
     - 117.7 mW (estimate)
   * - of which SRAMs
     -
     - 88.6 mW (estimate)

The worst drop on both rails sits at one spot, a cluster of SRAM clock
buffers at x 241, y 78 by the ring SRAM.  Elsewhere the block reads at
most 6.5 mV (0.93%) on VDD.  The chip grid should therefore reach the M7
straps over the buffer row and the egress column at least as densely as
elsewhere.

The SRAM power adds the specification's figures (3.5 mW for each 64x256,
3.0 mW for each 256x128 and 1.2 mW for the 256x32) to what their typical
views give.  The IR drop follows from that power.

Keep-outs
---------

- Over the block, the chip may use M8 and above.  M1 to M7 carry the
  signals, grid and pins of the block.
- The M7 straps end on the north and south die edges.  Chip wires on M7
  must keep their spacing from those two edges.
- Pins are reached from outside the die on their own layer.

The block has keep-outs of its own, which need nothing from the chip:

- A halo of 1 um without rows around each SRAM.
- A further 2 um without rows in front of each 64x256 pin edge, where the
  SRAM has a pin on every M4 track.
- A strip of 7.5 um without cells under the match array (x 132.00 to
  259.96, y 104.24 to 111.74), which carries the wires out of the match
  channels.

Resets
------

Each reset input is asynchronous and active low, and acts on its own
domain alone.  It goes only to the first of the three flops of the reset
synchronizer of its domain, and the third flop drives the reset net of the
domain.  A reset therefore takes effect two to three cycles of its domain
clock after the pin falls, and is released the same way.  The clock must
run while the reset is low, and the reset must stay low across rising
edges of that clock to be seen.  In ``scan_mode`` the synchronized resets
are held inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``core_rst_n``
     - ``core_clk``
     - The classifier, buffer, rings, egress and registers reset, and ``m_axis_tvalid`` and ``pause_req`` are low.  AHB accesses to core registers get ERROR.  Frames are taken again about 260 cycles after release.
   * - ``hresetn``
     - ``hclk``
     - The AHB slave and the snapshot request side reset, and ``ahb_hreadyout`` is high.  The core keeps running.
   * - ``rx10_rst_n``
     - ``rx10_clk``
     - The 10G ingress stops, and unfinished frames of port 0 are aborted.
   * - ``rxq_rst_n``
     - ``rxq_clk``
     - The 1G ingresses stop, and unfinished frames of ports 1 to 4 are aborted.
   * - ``ptp_rst_n``
     - ``ptp_clk``
     - The time count restarts at 0 and timestamps around it are marked invalid.  An open snapshot request ends with ERROR.

The resets may be asserted in any order and at any time while the other
clocks run.  What each port shows during and after a reset is given in
*Collage-RXC interface*, section Resets, and the handshake that relinks a
port in *Collage-RXC design plan*, section Resets of one domain.

Scan
----

All flops are scan flops on 24 chains, and chain i runs from
``scan_in[i]`` to ``scan_out[i]``.  In test, ``scan_mode`` is held high.
It selects ``scan_clk`` at all five clock roots and holds the synchronized
resets inactive.  ``scan_en`` high shifts the chains and also opens the
clock gates, and ``scan_en`` low captures.  In function both are held low.

Shift runs at 100 MHz.  Each data input, ``scan_in`` included, and each
output has 40% of the ``scan_clk`` period outside the block (4000 ps) each
way, counted from the mean arrival of ``scan_clk`` at the registers.  The
scan clock reaches the five root muxes at different times, so that the
five trees end together.

The flops of each tree are chained along a Hilbert curve over the core.
Where a chain passes from one tree to another, a lockup latch (DLLx1)
clocked by the last flop of the old tree holds the bit for half a period.
ASAP7's scan flops have only an inverted output, so every link inverts,
and a chain with an odd number of flops returns its input inverted.  The
chain report of the run lists the length, latches and trees of each chain.
In RTL simulation ``scan_out`` is tied low, and only the netlist shifts.

.. list-table:: Scan chains, run 06
   :header-rows: 1

   * - figure
     - limit
     - result
   * - chains
     - 24
     - 24
   * - scan flops
     -
     - 22,212
   * - flops per chain
     - within 10% of each other
     - 925 to 926
   * - lockup latches
     -
     - 4
   * - shift simulation of the routed netlist
     - exact for each chain
     - passes, every chain shifts its pattern out exactly

Views
-----

``make views`` builds the views of the routed block.  Sign-off times both
modes at SS (0.63 V, 100 C), TT and FF, with 5% on-chip variation on cells
and wires, 10% on the SRAMs, a setup uncertainty of 3% of each period and
a hold uncertainty of 10 ps.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/rxc/views``
     - use
     - corner and mode
   * - GDS
     - ``rxc_top.gds``
     - chip stream-out and merge
     -
   * - abstract LEF
     - ``rxc_top.lef``
     - chip floorplan, grid and routing
     -
   * - Liberty
     - ``rxc_top_ss.lib``, ``rxc_top_ff.lib``
     - chip timing with the block as one cell
     - SS for setup and FF for hold, function only
   * - final netlist
     - ``rxc_top.v``
     - gate-level simulation, flat chip timing
     - both modes
   * - SPEF
     - ``rxc_top.spef``
     - flat chip timing and power, with the final netlist
     - SS, TT and FF
   * - constraints
     - ``rxc_top_func.sdc``, ``rxc_top_shift.sdc``
     - flat timing of the block inside the chip
     - one file for each mode
   * - hold-buffer report
     - ``hold_buffers.rpt``
     - hold repair by class of register
     - repair at SS, TT and FF, both modes

The LEF and the two Liberty models are also kept in the repository under
``views/``, and sign-off holds them equal to the ones that it rebuilds.

The kit has no layout for the SRAMs, and the GDS holds them as empty cells,
black boxes with the pins of their LEF.  The chip merge must supply their
layouts under the cell names ``fakeram7_64x256``, ``fakeram_256x128`` and
``fakeram7_256x32``.

The Liberty covers function only, and there is none at TT.  In shift the
chip has only to meet the 40% budgets, and a flat analysis with the
netlist, the SPEF and the shift constraints checks it where wanted.  The
kit has one set of wire resistances and capacitances, and one SPEF serves
all three corners.  The standalone constraints carry the clocks, budgets,
bounds and exceptions of the sign-off modes and read no other file.  Each
port budget there counts from a named register clock pin, the one whose
arrival lies nearest the mean arrival of its clock, in place of the
sign-off helper that finds it at each corner.  A Liberty model cannot hold
a bound, so the resets get setup arcs against their own clock and
``pause_req`` a clock-to-output arc, and their bounds stand in the
constraints alone.

The netlist uses LVT, RVT and SLVT cells, and the kit has simulation models
of its RVT cells only.  For gate-level simulation the LVT and SLVT names
are mapped to the RVT ones, which have the same function, and the SRAMs
take the models kept in the repository.

.. list-table:: Hold buffers, run 06
   :header-rows: 1

   * - class
     - share of standard-cell area
   * - SRAM pin
     - 1.02% (estimate)
   * - scan shift
     - 1.04%
   * - cross-domain
     - 0.42%
   * - functional
     - 0.18%
   * - total, limit 10%
     - 2.67%

Release 1.1
-----------

Release 1.1 adds ``PORT_PRIO`` (0x028), a default priority for untagged
frames on each port, as an ECO on release 1.0's routed layout.  For the
chip, the block is otherwise the one that release 1.0 describes.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 against release 1.0
   * - outline, pins, pin order, layers
     - unchanged (the sign-off's frozen check of run 09)
   * - abstract LEF
     - unchanged, byte for byte
   * - clocks, resets, supplies, port budgets, SDC of each mode
     - unchanged
   * - register map
     - ``PORT_PRIO`` at 0x028, in the patched copy of *Collage-RXC interface*
   * - scan
     - 24 chains of 925 to 946 flops; the twenty new flops are in chain 5
   * - timing models
     - rewritten from the ECO layout, in ``eco/port_prio/views``
   * - power, sign-off of run 09 (estimate)
     - 117.75 mW, against 117.67 mW
   * - static IR drop, sign-off of run 09 (estimate)
     - VDD 2.62%, VSS 1.57%, against 2.61% and 1.56%, at the same SRAM clock feed

The ``pause_req`` nets feed both their ports and the register read cone.
Each reaches the cone through a buffer of its own, so that the ports'
arcs stay as they were.  The hclk boundary (``Clocks``) is 12.7 ps at SS
and 19.9 ps at FF in release 1.1, against 8.7 and 18.5 ps in release
1.0.  Both releases' views are built by make: ``make views`` for release
1.0 into ``build/rxc/views`` and ``make eco-views`` for release 1.1 into
``build/port_prio/views``.

Release 1.2
-----------

Release 1.2 adds 68 groups of spare cells to release 1.1's routed layout,
for fixes after the base masks that change only metal and vias.  The
function, pins, clock trees and scan chains are release 1.1's, and its
register map stands.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 against release 1.1
   * - outline, pins, pin order, layers, netlist of the start cells
     - unchanged (the sign-off's frozen check of run 10)
   * - placement of the start cells
     - unchanged, every start cell in place; the fill is new around the spares
   * - abstract LEF
     - unchanged, byte for byte
   * - clocks, resets, supplies, port budgets, SDC of each mode
     - unchanged
   * - scan
     - release 1.1's 24 chains; the spare flops are in none
   * - timing models
     - rewritten from the release 1.2 layout, in ``eco/spare_cells/views``
   * - power, sign-off of run 10 (estimate)
     - 117.75 mW, 1.2 uW more than release 1.1
   * - static IR drop, sign-off of run 10 (estimate)
     - VDD 2.62%, VSS 1.57%, as in release 1.1

Each group holds 14 spare cells and four TIELOx1 ties, in a box no wider
or taller than 6.2 um.  Every standard-cell site of the core lies within 28 um of a
complete group, along a path around the macros and their halos (limit
30 um).  The cells are named ``spare_g<group>_<kind>_<index>``, the ties
``spare_g<group>_tie<index>``, and groups are numbered from the south-west
corner, row by row.  ``eco/spare_cells/README.rst`` derives the mix, and
``build/spare_cells/reports/spare_check.rpt`` lists each group's centre.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - a group
     - in all
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
     - 136
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 2
     - 136
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
     - 136
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_R
     - 2
     - 136
   * - ``oai22``
     - OAI22x1_ASAP7_75t_R
     - 2
     - 136
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
     - 68
   * - ``bufx2``
     - BUFx2_ASAP7_75t_R
     - 1
     - 68
   * - ``bufx8``
     - BUFx8_ASAP7_75t_R
     - 1
     - 68
   * - ``sdf``
     - SDFHx1_ASAP7_75t_L
     - 1
     - 68
   * - ``tie``
     - TIELOx1_ASAP7_75t_R
     - 4
     - 272

The spares take 134.8 um2, 0.84% of the standard-cell area.  The groups
lie on a lattice about 54 um apart along the rows and 27 um across them.
Groups were added halfway up the pin channel between banks 0 and 1, around
the chain table and the ring SRAM, under the wire strip, west of bank 0
and on the core's edge, and the two match channels hold pairs of groups.

A metal-only fix that uses them:

- changes metal and vias only.  The cells, their places and the fill stay
  as they are.
- cuts a spare's inputs from its tie net and wires them and its output on
  M2 to M4, within 30 um of its group.  Over 30 um of M3 an x1 gate takes about
  30 ps more at SS.
- leaves the clock trees alone, unless it takes a spare flop into use.
  That flop must then join the leaf clock net of a nearby flop of the same
  clock, which moves that leaf's skew, and the clock reports must be run
  again.
- leaves the scan chains alone, unless it restitches one to take a spare
  flop in, keeping the 24 chains within 10% of each other.  A flop left
  out of the chains is untested by scan.
- is checked again by the whole sign-off and the own checks, against
  release 1.2's routed database as the start of its frozen check.

make builds the views of release 1.2 into ``build/spare_cells/views`` with
``make spare-views``, as it builds release 1.0's with ``make views`` and
release 1.1's with ``make eco-views``.

Release 1.3
-----------

Release 1.3 holds ``pause_req[p]`` low while ``CTRL.PORT_EN[p]`` is 0 and
reads revision 2 in ``ID`` (0x5258_4302).  It is a metal-only fix on
release 1.2's routed layout: eighteen spare cells are wired into the
logic, and no cell is added, removed, moved or resized.  The specification
gives the PAUSE rule with its cycle and the fields and revisions of
``ID``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 against release 1.2
   * - cells, their places and the fill
     - unchanged (the sign-off's frozen check of run 11: none added, removed, moved or resized)
   * - masks made again
     - M2, V1, V2, M3, V3 and M4 (``make pause-layers``, run 11)
   * - masks kept
     - every base layer, V0, M1, and V4 to M7 with their pin and label layers
   * - outline, pins, pin order, clock trees
     - unchanged (frozen check of run 11)
   * - abstract LEF
     - the same pins and shapes as release 1.2's, with the supply pins earlier in the file
   * - clocks, resets, supplies, port budgets, SDC of each mode
     - unchanged
   * - scan
     - release 1.1's 24 chains; no spare flop is used
   * - register map
     - ``ID`` reads 0x5258_4302; PAUSE follows ``PORT_EN``
   * - timing models
     - rewritten from the release 1.3 layout, in ``eco/pause_disable/views``

The fix uses these spares, and every other cell of the 68 groups stays
tied low.

.. list-table::
   :header-rows: 1

   * - group
     - used
   * - g26
     - INVx1 x1, NOR2x1 x2
   * - g33
     - NOR2x1 x2, INVx1 x2, NAND2x1 x1, OAI22x1 x1
   * - g34
     - none
   * - g35
     - NAND2x1 x2, OAI22x1 x2, INVx1 x1, BUFx2, BUFx8
   * - g36
     - INVx1 x1, NAND2x1 x1

The spare check measures, on each layout, the largest distance from a core
site to the nearest free spare of each kind, to the cell's centre and
around the macros and halos.  On release 1.2 every kind is within 28 um.
On release 1.3 six kinds are farther than 30 um near groups g33 and g35,
which the fix used, and a later fix there must reach for a farther group.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.3
   * - NAND2x1
     - 27.0 um
     - 41.0 um
   * - NOR2x1
     - 27.0 um
     - 32.0 um
   * - INVx1
     - 27.0 um
     - 35.0 um
   * - AOI22x1
     - 27.0 um
     - 27.0 um
   * - OAI22x1
     - 27.0 um
     - 40.0 um
   * - XOR2x1, SDFHx1
     - 28.0 um
     - 28.0 um
   * - BUFx2
     - 28.0 um
     - 40.0 um
   * - BUFx8
     - 28.0 um
     - 39.0 um

A fix here showed what its wires cost.  An x1 spare gate driving 20 to
40 um of M2 to M4 took 60 to 150 ps at SS, far more than the 30 ps that
release 1.2's notes estimated, and a first mapping that put two gates on a
late path missed setup.  A fix should join the logic where the signal
arrives early, put its gates in the group nearest the register, and use a
group's buffers on nets longer than about 30 um, where x1 drivers break the
slew limit.

A router that reads the release 1.3 DEF and runs its own rule check reports
15 "Overlap" markers.  Each lies where a branch that the fix routed meets
the held wiring of its own net end to end on one track, so both shapes
belong to one net and no other net is involved.  The sign-off's DRC, LVS
and routing checks pass on this layout (run 11), and the layout is kept as
released.  The markers are points at these places (um, from the die's
lower left corner).

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - x, y
   * - M2
     - ``_00099_``
     - 130.689, 56.781
   * - M2
     - ``net2528``
     - 126.693, 98.397
   * - M2
     - ``u_regs._01973_``
     - 151.137, 95.355
   * - M3
     - ``_00101_``
     - 164.241, 100.874
   * - M3
     - ``_00101_``
     - 164.241, 101.244
   * - M3
     - ``eco_948763_Y``
     - 156.537, 101.972
   * - M3
     - ``eco_948869_Y``
     - 156.393, 101.969
   * - M3
     - ``eco_948869_Y``
     - 156.393, 102.300
   * - M3
     - ``net21498``
     - 164.961, 94.236
   * - M4
     - ``_00097_``
     - 136.881, 94.476
   * - M4
     - ``_00098_``
     - 137.594, 95.100
   * - M4
     - ``eco_948998_Y``
     - 214.812, 94.092
   * - M4
     - ``eco_949053_Y``
     - 149.265, 92.172
   * - M4
     - ``net39``
     - 127.404, 56.124
   * - M4
     - ``u_regs._01972_``
     - 154.629, 98.604

make builds the views of release 1.3 into ``build/pause_disable/views``
with ``make pause-views``.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of release 1.3: the same function and
register map (``ID`` reads 0x5258_4302) with four faults mended,
implemented afresh from synthesis with core_clk at 800 ps and hclk at
3,200 ps.  It is a new set of base
masks, and a chip that runs its core PLL at 1.25 GHz takes its abstract
and timing models in place of release 1.3's.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 against release 1.3
   * - function, register map, resets
     - the same, with four faults mended: each key FIFO is as deep as its port's records; a ``ptp_rst_n`` pulse across fewer than five ``ptp_clk`` edges acts as one across five; a ``core_rst_n`` pulse across fewer than four ``core_clk`` edges acts on the AHB slave as one across four; ``FREE_CELLS`` never reads a least above the count now.  ``ID`` reads 0x5258_4302
   * - ports, pin shapes, pin order, outline
     - the same (the sign-off's frozen check against release 1.3's routed DEF)
   * - supplies
     - the same pins, the M7 straps of release 1.0's grid
   * - core_clk, hclk
     - 800 and 3,200 ps; hclk is still core_clk divided by four, rising edges aligned, and the two are timed both ways in one core period
   * - rx10_clk, rxq_clk, ptp_clk, scan_clk
     - 6.4, 8.0, 4.0 and 10 ns, as before
   * - setup uncertainty
     - 24 ps on core_clk and 96 ps on hclk (3%); the others as before
   * - port budgets outside the block
     - the same times: AXI4-Stream 360 ps each way, now 440 ps inside the block; AHB-Lite 1,800 ps each way, now 1,400 ps inside; receive inputs 2,900 and 3,600 ps
   * - bounds
     - 800 ps on ``pause_req`` and ``scan_out``, from ``core_rst_n`` and from core_clk or hclk into the receive clocks; 3,200 ps from ``hresetn``, into hclk and into ptp_clk; 4,000 ps from ptp_clk into the receive clocks and from their reset inputs
   * - scan
     - 24 chains of 1,002 to 1,003 flops on the same scan pins, in a new order, since every cell is new; 68 spare flops in none
   * - spare cells
     - 68 groups of 18 cells designed in, every core site within 30 um of a free spare of each kind, with new places and names of release 1.2's pattern; every pin of a free spare has an access point with every other net held, and one M2 track over each free output was kept clear while the design routed
   * - timing models, abstract, SDC
     - written from the release 2.0 layout, in ``grade/views`` and ``build/grade/views``
   * - SRAM power
     - the specification's figures scaled by the clock ratio and rounded up: 3.89 mW for each 64x256, 3.34 mW for each 256x128, 1.34 mW for the 256x32
   * - power and IR drop
     - 132.1 mW at TT on the workload (run 17, an estimate, since the SRAM figures are the specification's scaled ones); static IR drop 1.08% on VDD and 0.84% on VSS

The mean clock arrivals of release 2.0 at its registers, as sign-off
found them for the port budgets (run 17, layout L; scan_clk in shift mode, the
others in function), are:

.. list-table:: Mean clock arrival at the registers (ps), release 2.0, layout L, sign-off of run 17
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 302.5
     - 238.0
     - 204.3
   * - ``hclk``
     - 314.1
     - 235.6
     - 193.3
   * - ``rx10_clk``
     - 189.7
     - 143.9
     - 120.2
   * - ``rxq_clk``
     - 214.7
     - 161.1
     - 132.7
   * - ``scan_clk``
     - 319.0
     - 247.6
     - 210.2

core_clk reaches its last register 234.3 to 341.5 ps after the pin (FF to
SS, own clock check of layout L).  A chip that balances its registers on the
AXI4-Stream and AHB-Lite paths to release 1.3's arrivals must balance them again.

The hand-off SDC of each mode differs from release 1.3's in the periods,
the uncertainties, the bounds above and the reference pins, which name
registers of this layout (``make grade-sdc-diff``).

Estimates
---------

The SRAMs have typical views only, and one view serves at SS, TT and FF
with a derate of 10%.  The rule read, for example, is taken as 240 ps from
clock to output in setup analysis against 218 ps typical.  These figures
rest on that view and are estimates:

- The slack of each path that starts or ends at an SRAM pin.
- The hold buffers at SRAM pins, and with them part of the total.
- The Liberty arcs whose paths reach an SRAM.
- The SRAM power, the power of the block and the IR drop.

No output arc of the Liberty passes an SRAM, since each output leaves a
flop.

Not checked
-----------

- Capture (``scan_en`` low under ``scan_clk``) and the switching of
  ``scan_en`` are repaired in the flow, but neither is a sign-off mode.
- No test patterns were made and no fault coverage was measured.
- Dynamic IR drop and current density were not judged.
- The kit's technology LEF states no antenna rules, so the antenna check
  finds nothing, on the block and at its pins.
- DRC and LVS of the block see the SRAMs as black boxes.
- The alignment of ``hclk`` with ``core_clk`` at the pins, and the clock
  arrival of the chip registers on the port paths, are left to the chip
  to check.
