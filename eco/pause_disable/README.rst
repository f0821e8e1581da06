Metal-only fix: PAUSE on a disabled port
========================================

Release 1.3 holds ``pause_req[p]`` low while ``CTRL.PORT_EN[p]`` is 0, and
``ID`` reads revision 2 (0x5258_4302).  The change is made on release 1.2's
routed database by rewiring its spare cells: no cell is added, removed,
moved or resized, and the wiring of the fix stays on M2 to M4, so that only
the lower metal and via masks are made again.  Release 1.2's sources,
patches and scripts stay as they are, and ``make`` rebuilds its routed
database before this fix starts from it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``10-rtl.patch`` to ``40-tb.patch``
     - the change to the RTL, the reference model, the specification and
       the testbench, applied after release 1.1's patches
   * - ``design.json``
     - the design description of the patched copy
   * - ``mapping.tcl``
     - changed registers, moved pins, tapped nets and spare pins
   * - ``edit.tcl``
     - the netlist edit on release 1.2's database
   * - ``wires.py``
     - the cut of old wiring at moved pins, and the splice of the routed
       fix into the edited DEF
   * - ``route.tcl``
     - the scratch session that routes the fix with every other wire held
   * - ``final.tcl``
     - checks, extraction and results of the spliced layout
   * - ``views/``
     - abstract and timing models of the release 1.3 layout

``make pause`` builds the layout, its views and the list of changed layers
from release 1.2's database, and ``make pause-signoff`` checks it with
``signoff/rxc_pause_disable.toml``.

Changed registers
-----------------

``make pause-registers`` compares the synthesized netlist of the patched
copy with release 1.1's, which release 1.2 signs off with, register by
register.  It lists the five PAUSE registers and two bits of the staged
read word of the register block, which carry the revision:

.. code-block:: text

   u_frame_buffer.u_buffer_mgr.pause_req[0..4]$_DFFE_PP_ changed
   u_regs.stage_words[0][0]$_DFFE_PP_ changed
   u_regs.stage_words[0][1]$_DFFE_PP_ changed

The ID value 0x5258_4301 becomes 0x5258_4302, so bit 0 goes from 1 to 0
and bit 1 from 0 to 1.  Nothing else changed.

Where the change enters
-----------------------

In release 1.2 each PAUSE register's next state is the product of a run
term, ``rst_n`` and ``ready_q`` (net ``u_frame_buffer.u_buffer_mgr._09508_``,
which ``net2528`` carries inverted), and a hold-or-set term of the
free-count comparisons.  The run term reaches each bit's last gate directly
(an AO32, and for port 4 also an AND3), and for port 1 through an OR3 on
``net2528``.  The fix moves those pins to a run term of their own for each
port, the run term and ``port_enable[p]``, built by a NOR of ``net2528`` and
the inverted enable.  The free-count paths keep their gates, and the run
term had 294 ps of setup slack at SS.

The first mapping put an inverter and a NOR between each old next-state
net and its D pin.  Two x1 gates and 40 um of wire on the late free-count
path cost up to 165 ps, and ``pause_req[4]`` missed setup at SS by
28.8 ps; the same structure on ID bit 0, with its gates in two groups,
missed by 69.6 ps.  Both came from trial layouts made before the goals
were committed, and neither mapping was kept.

The ID bits change at their D pins.  A read of word 0 (``access_valid``
high, ``access_write`` low, ``access_addr[6:2]`` zero) drives
``fix_id_read_n`` low, which clears bit 0 and sets bit 1.  The register
block's own decode gives two of the terms, ``eco_948869_Y`` (address bit 6
and the write flag low) and ``eco_948763_Y`` (address bits 3 and 2 low).
The gates of each bit stand in the group nearest its register, and the old
next-state net is tapped near the register, where its wiring ended.

Mapping
-------

Distances are Manhattan, from the group's centre.  A tap is the point of
the tapped net's M2 to M4 wiring nearest to the spare pins that it feeds,
as ``route.tcl`` finds it (``reports/fix_taps.rpt``, run 11).

.. list-table::
   :header-rows: 1

   * - register
     - next state in release 1.2
     - new function
     - spare cells (group, kind, instance)
     - group to register
     - taps (net, layer, distance)
   * - ``pause_req[0]``
     - ``_19692_``, AO32 ``_35773_``, run term on A1 and B1
     - A1 and B1 on ``fix_run0`` = NOR(``net2528``, ``_00097_``)
     - g33 NOR2x1 ``spare_g33_nor2_0``
     - 18.8 um
     - ``_00097_`` M4 5.0 um, ``net2528`` M2 18.9 um
   * - ``pause_req[1]``
     - ``_17035_``, AO32 ``_33137_`` B1, OR3 ``_33135_`` C
     - B1 on ``fix_run1`` = NOR(``net2528``, ``_00098_``), C on its inverse ``fix_run1_n``
     - g33 NOR2x1 ``spare_g33_nor2_1``, INVx1 ``spare_g33_inv_0``
     - 22.4 um
     - ``_00098_`` M4 5.1 um, ``net2528`` as above
   * - ``pause_req[2]``
     - ``_19188_``, AO32 ``_35273_``, run term on A1 and B1
     - A1 and B1 on ``fix_run2`` = NOR(``fix_run_n``, ``_00099_``)
     - g26 NOR2x1 ``spare_g26_nor2_0``, INVx1 ``spare_g26_inv_0`` (``fix_run_n``, shared)
     - 33.6 um
     - ``_00099_`` M2 14.4 um
   * - ``pause_req[3]``
     - ``_19693_``, AO32 ``_35774_``, run term on A1 and B1
     - A1 and B1 on ``fix_run3`` = NOR(``fix_run_n``, ``net39``)
     - g26 NOR2x1 ``spare_g26_nor2_1``, the shared inverter
     - 33.5 um
     - ``net39`` M4 10.5 um
   * - ``pause_req[4]``
     - ``_21009_``, AO32 ``_37085_`` B1, AND3 ``_35775_`` B
     - B1 and B on ``fix_run4`` = NOR(``net2528``, ``fix_enable4_n``), ``fix_enable4_n`` = ``_00101_`` buffered
     - g33 OAI22x1 ``spare_g33_oai22_1`` (inputs paired as a NOR), g35 BUFx2 ``spare_g35_bufx2_0``
     - 21.6 um, 38.9 um from g35 to g33
     - ``_00101_`` M3 0.0 um at g35, ``net2528`` as above
   * - ``stage_words[0][0]``
     - ``eco_949053_Y``, OAI22 ``eco_16045_``
     - D on ``fix_id_bit0_next`` = ``eco_949053_Y`` and ``fix_id_read_n``
     - g33 NAND2x1 ``spare_g33_nand2_0``, INVx1 ``spare_g33_inv_1``
     - 13.5 um
     - ``eco_949053_Y`` M4 15.1 um
   * - ``stage_words[0][1]``
     - ``eco_948998_Y``, OAI22 ``eco_16047_``
     - D on ``fix_id_bit1_next`` = ``eco_948998_Y`` or not ``fix_id_read_n``
     - g36 INVx1 ``spare_g36_inv_0``, NAND2x1 ``spare_g36_nand2_0``
     - 11.7 um
     - ``eco_948998_Y`` M4 11.1 um
   * - both ID bits
     - 
     - ``fix_id_read_n`` = NAND(select, valid), buffered; select = NOR(NAND(``eco_948869_Y``, ``eco_948763_Y``), NAND(``_01972_``, ``_01973_``)), valid = not ``net21498``
     - g35 NAND2x1 ``spare_g35_nand2_0`` and ``spare_g35_nand2_1``, OAI22x1 ``spare_g35_oai22_1`` (as a NOR) and ``spare_g35_oai22_0`` (as a NAND), INVx1 ``spare_g35_inv_0``, BUFx8 ``spare_g35_bufx8_0``
     - 38.9 um to g33, 54.3 um to g36
     - ``eco_948869_Y`` M3 8.6 um, ``eco_948763_Y`` M3 8.7 um, ``_01972_`` M4 12.6 um, ``_01973_`` M2 19.6 um, ``net21498`` M3 8.4 um

The pause registers of ports 0, 1 and 4 use g33, the nearest complete
group (about 20 um), where the enables of ports 0 and 1 pass within 5 um.
Ports 2 and 3 use g26, because ``net2528`` may be tapped in one group only
(see below) and g33's AOI22 cells and one OAI22 could not be routed to
with every other wire held (see the run 11 record);
g26 lies 14 and 11 um from their enables, and its inverter makes the run
term afresh from ``_09508_``, whose old loads have all moved.  The run
term's own net ``_09508_`` is therefore routed afresh, from its driver to
``spare_g26_inv_0``.

Routing the fix
---------------

The router rips up neighbours and clock trunks whatever their wire type,
so ``route.tcl`` works in a scratch session read from the edited DEF.
Every net outside the fix becomes a special net with its shapes as special
wires, so the router keeps off it and leaves it as it is.  The nets of the
fix are routed there on M2 to M4, and ``wires.py`` copies their wiring into
the edited DEF.

- New nets, the tie nets that lose spare inputs and ``_09508_`` are routed
  afresh; none of them had wiring above M4.
- A tapped net keeps its wiring.  In the scratch session its old shapes
  become special wires of its own, its pins are only the new spare inputs
  and a pin on its M2 to M4 wiring nearest to them (0.5 um of the wire),
  and the router draws the branch between the two.  The splice appends
  the branch to the net's wiring, so its M5 to M7 wires and its delay to
  its other loads stay.  A net is tapped at one point, so all spare inputs
  of a tapped net lie in one group.
- A pin that leaves a net which keeps its wiring (the D pins of the two ID
  bits, and the OR3's C pin on ``net2528``) is cut first: the shapes on the
  pin go, and after the splice the dead stub is pruned back to the branch,
  another pin or a junction.  The prune stops with an error if it would
  reach M5.

Every net of the fix lies in one of these sets, and the sign-off counts the
rerouted nets against the 42 of the mapping.

Spares used and left
--------------------

.. list-table::
   :header-rows: 1

   * - group
     - used
     - left
   * - g33
     - NOR2x1 x2, INVx1 x2, OAI22x1 x1, NAND2x1 x1
     - NAND2x1, AOI22x1 x2, OAI22x1, XOR2x1, BUFx2, BUFx8, SDFHx1
   * - g26
     - INVx1 x1, NOR2x1 x2
     - NAND2x1 x2, INVx1, AOI22x1 x2, OAI22x1 x2, XOR2x1, BUFx2, BUFx8, SDFHx1
   * - g35
     - NAND2x1 x2, OAI22x1 x2, INVx1 x1, BUFx2, BUFx8
     - NOR2x1 x2, INVx1, AOI22x1 x2, XOR2x1, SDFHx1
   * - g36
     - INVx1 x1, NAND2x1 x1
     - NAND2x1, NOR2x1 x2, INVx1, AOI22x1 x2, OAI22x1 x2, XOR2x1, BUFx2, BUFx8, SDFHx1
   * - the other 64 groups
     - none
     - all

Eighteen of the 952 spare gates and flops are used, and every cell of a
used group that the fix leaves is still tied low by its group's ties.  No
hold buffer was needed.  The two spare buffers of g35 drive the two long
nets of the fix: with the x1 register output and the x1 OAI22 driving them
directly, the first layout of the make stages had slews of 463 ps and
436 ps at SS against the limit of 320 ps.

Known faults
------------

Release 1.3 carries four faults of release 1.0's sources, which release
2.0 mends and the README lists: the key FIFOs overflow when the classifier
falls behind, a ``ptp_rst_n`` pulse across one ``ptp_clk`` edge can leave
the timestamps around the jump marked valid, a ``core_rst_n`` pulse across
one to three ``core_clk`` edges can let core-register transfers that it
meets end with OKAY, and ``FREE_CELLS`` can read a least above the count
now.
