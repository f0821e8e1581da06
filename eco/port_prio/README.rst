Per-port default priority ECO
=============================

Release 1.1 gives each port its own default priority for untagged frames
(``PORT_PRIO`` at 0x028).  It is made as an ECO on release 1.0's routed
database.  Release 1.0's RTL, model, bench and scripts stay as they are, so
``make route`` still rebuilds its database, and the change lives here.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``10-rtl.patch``
     - the register in ``rxc_regs`` and the port select in ``rxc_buffer_mgr``
   * - ``20-model.patch``
     - the register and the priority order in the reference model
   * - ``30-doc.patch``
     - the interface description and the plan
   * - ``40-tb.patch``
     - the bench's additions
   * - ``design.json``
     - the patched copy's design description
   * - ``netlist.tcl``, ``edit.tcl``, ``route.tcl``
     - the layout stages on release 1.0's database
   * - ``views/``
     - abstract and timing models of the ECO layout

``make eco-src`` copies the sources to ``build/port_prio/src`` and applies
the patches there in name order.  ``make eco`` builds the ECO layout from
release 1.0's routed database, and ``make eco-signoff`` checks it with
``signoff/rxc_port_prio.toml``.

Stages
------

- **Synthesis** of the patched copy, with release 1.0's script and flow
  constraints.
- **Changed registers.**  The new synthesized netlist is compared with
  release 1.0's, register by register.  The twenty ``PORT_PRIO`` flops have
  no partner, so they are cut into inputs of both netlists.  Each round
  lists the registers whose next state differs, which are cut in turn,
  until the rest is proved equivalent.  The change adds 20 registers and
  changes 23: ``u_regs.stage_words[0]`` in the 20 bits that the new read
  word uses, and ``u_frame_buffer.u_buffer_mgr.test_prio``.  The
  equivalence checker does not find the differing registers in the same
  order from run to run, so the list is written in name order.  Taken in
  the order found, two builds of one commit gave two layouts.
- **Edit** (``edit.tcl``).  The fan-in cone of each of the 43 registers is
  copied from the new netlist into the database, up to registers, macros
  and ports of the start, whose names match.  Gate and net names do not
  match, so every cone gate is new, named ``eco_`` in its unit.  A start
  net that the cones read and that also reaches an output port through
  repeaters gives them a branch buffer beside its driver, so that the
  port's timing does not change; five ``pause_req`` nets do.  The changed
  registers take their new D nets, and the gates of the old cones that
  then drive nothing are swept, back to the registers.  Each new flop
  becomes its scan twin, joins the leaf clock net and scan enable net of
  the nearest core_clk flop whose leaf has no new flop yet, and goes into
  the chain link between two core_clk flops that costs the least wire, so
  no lockup latch is needed.  A new flop's name keeps its bus index
  escaped (``u_regs.port_prio_level\[3\]$_DFFE_PP_``), as every flop of
  the start does: written bare, the DEF reads the index as a bus bit, and
  sign-off then found the 86 nets of the new flops without parasitics.
  New cells start at the mean of the pins that they join and are legalized
  with every start cell locked.
- **Repair.**  Every net is routed globally, as the flow does before
  detailed routing, and the changed nets incrementally.  Design rules are
  repaired first, as in the flow: with every start cell held as
  dont_touch and every net that the edit left alone held too, the repair
  buffers and sizes on the changed nets alone, to 10% inside the slew and
  capacitance limits, since global routes read lower than the extraction
  after detailed routing.  Without it, cone gates legalized up to 23 um
  from their sources left 24 pins over the slew limit at SS.  Setup repair
  then runs only when an end misses, with every start cell held as
  dont_touch, so it sizes and buffers new cells alone.  Hold buffers go only in front of the
  83 register pins whose nets the edit rewired (23 changed D pins, 20 new D
  pins and the 40 SI pins of the new scan links), up to 10 ps at SS, TT and
  FF, the margin that the flow keeps on global routes.
- **Route.**  The changed nets are routed in detail, the rows are filled
  again, and the netlist, DEF and parasitics are written.  The GDS, the
  picture and the hand-off views follow as for release 1.0.

Each layout stage keeps its database: ``eco_import.odb``,
``eco_place.odb``, ``eco_repair.odb`` and ``final.odb``.

Targets
-------

The ECO's own targets stand in its sign-off configuration as goals.

- **No start cell moves** (``cells_moved`` at most 0).
- **Cells removed** at most 247, the gates that the sweep finds in the old
  cones.
- **Cells added** at most 663.  The imported cones hold 444 gates and 20
  flops.  Five branch buffers come with them (see Edit).  The allowance is
  111 cells for design-rule and setup buffering, one for every four
  imported gates,
  because the free sites near the register file are few and cone gates
  were legalized up to 23 um from where they started.  A further 83 are
  for hold, one buffer for each rewired register pin.  The release's repair
  put about 0.2 hold buffers on each register input, so one per pin is
  five times its rate.
- **Rerouted nets** at most 4,164.  The change alters the pins of 1,041
  nets: the cones' own nets, the start nets that they read, the branches,
  the old D nets, the clock leaf and scan enable nets that the new flops
  join, and the scan links.  The import step counts them before anything
  is placed or routed.  The global router reroutes the nets around each
  congested gcell that a changed net crosses, and the detailed router rips
  up neighbours in each window that it repairs, so three neighbours are
  allowed for each changed net.

A difference of two synthesized cell counts is not used as a bound, since
synthesis moves about 2% on any text change.

The [frozen] table keeps ports, pins, pin order, outline, placement and
clock tree against release 1.0's routed DEF.  The swept gates are excepted
by the units that they lie in, and the cell goals above bound their number
and hold that nothing else moved.  The twenty new flops are excepted from
the clock tree.

Known faults
------------

Release 1.1 carries four faults of release 1.0's sources, which release
2.0 mends and the README lists: the key FIFOs overflow when the classifier
falls behind, a ``ptp_rst_n`` pulse across one ``ptp_clk`` edge can leave
the timestamps around the jump marked valid, a ``core_rst_n`` pulse across
one to three ``core_clk`` edges can let core-register transfers that it
meets end with OKAY, and ``FREE_CELLS`` can read a least above the count
now.
