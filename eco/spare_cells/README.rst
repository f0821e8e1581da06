Spare-cell groups
=================

Release 1.2 adds groups of spare cells to release 1.1's routed database,
so that a fix after the base masks can be made in metal and vias alone.
The function, the pins, the clock trees and the scan chains are release
1.1's.  Release 1.1's sources, patches and scripts stay as they are, and
``make`` rebuilds its routed database before this ECO starts from it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``groups.tcl``
     - the cells of a group, the ties and the reach
   * - ``edit.tcl``
     - plan, placement and tie-off of the groups, global routes
   * - ``route.tcl``
     - detailed routing of the tie nets, fill, extraction and results
   * - ``views/``
     - abstract and timing models of the release 1.2 layout

``make spares`` builds the layout and its views from release 1.1's
database, and ``make spare-signoff`` checks it with
``signoff/rxc_spare_cells.toml``.

Contents of a group
-------------------

The mix follows what a late change in this block draws.  The sample is the
444 gates that release 1.1's change imported into the layout, counted by
function.

.. list-table::
   :header-rows: 1

   * - function in the sample
     - gates
     - share
     - spare cells in a group
   * - AND-OR and OR-AND gates (OA332, AO32, OAI22, OA331, OA22, AO21 and others)
     - 216
     - 48.6%
     - 2 AOI22x1, 2 OAI22x1
   * - AND and OR of two to five inputs
     - 107
     - 24.1%
     - 2 NAND2x1, 2 NOR2x1, with the inverters
   * - inverters
     - 68
     - 15.3%
     - 2 INVx1
   * - buffers (BUFx2 to BUFx24)
     - 47
     - 10.6%
     - 1 BUFx2, 1 BUFx8
   * - NAND and NOR
     - 6
     - 1.4%
     - (as above)
   * - XOR and XNOR
     - 0
     - 0%
     - 1 XOR2x1

A two-level AND-OR term is an AOI22 or OAI22 with an inverter, or two of
them with a NAND or NOR, so the complex gates and the two-input gates get
four cells each.  The buffers cover a repeater (BUFx2) and a fanout of a
register bit to many loads (BUFx8; the sample's 24 BUFx24 did that).  The
sample has no XOR, but a late fix in a classifier is often a compare, so
each group has one.  Each group also has one scan flop of the kind that
the block uses (SDFHx1) and four tie cells.  A group holds 18 cells and
1.98 um2.

The gates and ties are RVT, the flavour of 72% of the standard cells and
of the fillers in most rows.  The flop is LVT, as every flop of the block
is.  The spares add no SLVT.

Tie-off
-------

Every spare input is held low by a TIELOx1 of its own group.  The outputs
are then constant and stay open.  The kit's Liberty gives a tie cell no
capacitance or fanout limit, so we hold each tie to ten inputs, about
6 fF with its few micrometres of wire.

.. list-table::
   :header-rows: 1

   * - tie
     - inputs
   * - ``tie0``
     - the flop's CLK, D, SE and SI, both buffers and both inverters (8)
   * - ``tie1``
     - both AOI22 (8)
   * - ``tie2``
     - both OAI22 (8)
   * - ``tie3``
     - both NAND2, both NOR2 and the XOR2 (10)

With its clock held low, the spare flop is on no clock tree and in no
scan chain.  A fix that takes it into use must join it to the leaf clock
net of a nearby flop of the same clock, which adds a pin to that leaf and
moves its skew, so the clock reports must be run again.  It stays
unscanned unless the fix also restitches its chain, keeping the chains
within 10% of each other.  An unscanned flop and the logic around it are
then untested by scan.

Names
-----

Cells are named ``spare_g<group>_<kind>_<index>`` (for example
``spare_g17_nand2_0``), with the kinds ``nand2``, ``nor2``, ``inv``,
``aoi22``, ``oai22``, ``xor2``, ``bufx2``, ``bufx8`` and ``sdf``.  Ties are
``spare_g<group>_tie<index>`` and their nets ``spare_g<group>_tie<index>_net``.
Groups are numbered from the south-west corner, row by row.

Reach and number
----------------

Every standard-cell site of the core must lie within 30 um of a complete
group, along a path that goes around the macros and their halos, since
they block M1 to M4.  Over 30 um of M3 (1.1 kohm and 4.6 fF by the
platform's wire values) an x1 gate at SS takes about 30 ps more, 2.5 ps of
it in the wire.

- The free area is a grid of 1 um squares over the core.  A square is open
  where its centre lies on a row.  The rows are already cut around the
  macros and halos, the SRAM pin keep-outs and the wire strip under the
  match array.
- Groups start on a diamond lattice with a Manhattan reach of 27 um, which
  keeps 3 um of the 30 for the spread of a group's cells.  That gives 57
  points.  A point in a macro, a halo or the strip moves to the nearest
  square where a window of 7 by 5 um is open, so that the group fits whole.
- A group is then added at the farthest open square, and the search is
  repeated until no square lies beyond 27 um.  This adds 11 groups: one
  halfway up the pin channel between banks 0 and 1 (both bank channels
  already have a lattice point on their floors), three around the chain
  table and the ring SRAM, one under the wire strip above banks 1 and 2,
  two west of bank 0, and four on the core's edge, where lattice points had
  moved inward to fit.
- Lattice points on the SRAMs either side of a match channel both move
  into it, so the two match channels hold pairs of groups about 11 um
  apart at four heights.  We keep both groups of each pair, as the rule is
  to move a point rather than drop it, and the channels hold the match
  logic beside the SRAM pins.  The four extra groups take 7.9 um2.
- The 68 groups hold 1,224 cells and 134.8 um2, 0.84% of the standard-cell
  area (limit 3%).

Stages
------

- **Edit** (``edit.tcl``).  The groups are planned on the grid.  Every net
  is routed globally, as the flow does before detailed routing, since the
  routed database keeps no global routes.  The fillers give way, each
  group's cells start at its centre, and the legalizer takes them to free
  sites with every start cell locked.  The script stops if a start cell
  moved, if an input is left untied or if an output is connected.  The
  spares are set dont_touch, and the tie nets are routed globally.  It
  writes ``spare_place.odb`` and ``spare_tied.odb``.
- **Route** (``route.tcl``).  The tie nets are routed in detail, and the
  router repairs what the new pins disturb.  The rows are filled again,
  and the netlist, DEF and parasitics are written to ``final.odb``.  The
  GDS, the picture and the hand-off views follow as for release 1.1.

Targets
-------

The ECO's own targets stand in its sign-off configuration as goals.

- **No start cell moves, goes or changes size** (``cells_moved``,
  ``cells_removed`` and ``cells_resized`` at most 0).
- **Cells added** at most 1,224, the 68 groups of 18 cells.  No hold buffer
  is planned.
- **Rerouted nets** at most 3,944.  The 272 tie nets are new.  The spares
  sit on sites that start wires cross on M2, and the router rips up
  neighbours around each new pin.  Release 1.1's change placed 565 cells
  and rerouted 1,636 nets beyond those whose pins it changed, 2.9 for each
  new cell, so three neighbours are allowed for each spare cell.

The [frozen] table keeps ports, netlist, pins, pin order, outline,
placement and clock tree against release 1.1's routed DEF.  Only the spare
cells, their ties and their tie nets are excepted (``spare_*``).  The
clock-tree comparison counts each spare flop, since its clock pin is new.

Known faults
------------

Release 1.2 carries four faults of release 1.0's sources, which release
2.0 mends and the README lists: the key FIFOs overflow when the classifier
falls behind, a ``ptp_rst_n`` pulse across one ``ptp_clk`` edge can leave
the timestamps around the jump marked valid, a ``core_rst_n`` pulse across
one to three ``core_clk`` edges can let core-register transfers that it
meets end with OKAY, and ``FREE_CELLS`` can read a least above the count
now.
