Run 11: release 1.3
===================

Release 1.3 holds ``pause_req[p]`` low while ``CTRL.PORT_EN[p]`` is 0 and
reads revision 2 in ``ID``, as a metal-only fix on release 1.2's routed
database.  Commit ``13669df`` was cloned into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there
on 8 threads: release 1.0's flow, views, own checks and whole sign-off,
release 1.1's ECO stages and sign-off, release 1.2's spare stages and
sign-off, then the fix on release 1.2's routed database, its views, the
comparison of the two GDS files and the own checks of release 1.3.  It
stopped after 7,446 s (2 h 4 min) in those own checks: the four-state
check reads the testbench of release 1.3's patched copy, and nothing in
``pause-signoff`` built the copy, which the working checkout already had.
Commit ``9bbb473`` makes ``pause-signoff`` and ``pause-own-checks`` build
the copy, its synthesis and the changed-register list first.  It was
pulled into the same clone, a change to the prerequisites of release
1.3's targets alone, and ``make pause-signoff SIGNOFF_FLAGS=--record`` ran
there on the same build folder: the copy and its synthesis, the register
list, the own checks and release 1.3's whole sign-off, in 2,453 s (41 min); the two parts took 9,899 s (2 h 45 min) together.  The
four configurations were therefore signed off from one clean build in
two parts; a single uninterrupted ``make signoff`` of ``9bbb473`` was not
run.  CI (``bash .ci/run`` with an empty HOME) passed on clean clones of
``13669df`` (750 s) and ``9bbb473`` (880 s, beside the sign-off).

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rxc_port_prio: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rxc_spare_cells: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rxc_pause_disable: 30 passed; not applicable: antenna, levels, faults, record

Routed DEFs (sha256):

.. code-block:: text

   338c38ab194f10f109c988bcf1cbfc30a844b892b4c57cd67d3749d48702804b  build/rxc/final.def
   1a13c47862030af9617beb21b4f549c1faeff419c50d42e1fc7d8238d8cd9909  build/port_prio/final.def
   5ae9889cf5a94e75920e807a0963f0be2bb1e4dbcd54cffb292803ac451bdd5e  build/spare_cells/final.def
   b7551fa58fb2165097fc5c181ab4a9cc1ff6daf286d14177aa58a3b86a9b4381  build/pause_disable/final.def

The first three are those of run 10, so release 1.2's routed database,
the start of the fix, was rebuilt unchanged, and so were the two releases
before it.  The fourth is release 1.3's, the same as in the working
checkout, where the stages had run twice.

Changed registers
-----------------

``make pause-registers`` (the equivalence checker, release 1.3's
synthesized netlist against release 1.1's) listed:

.. code-block:: text

   round 1: exit 2, 7 registers differ
   round 2: the rest is equivalent
   0 added and 7 changed registers
   u_frame_buffer.u_buffer_mgr.pause_req[0..4]$_DFFE_PP_ changed
   u_regs.stage_words[0][0]$_DFFE_PP_ changed
   u_regs.stage_words[0][1]$_DFFE_PP_ changed

These are the five PAUSE registers and the two bits of the staged read
word that carry the revision (bit 0 goes from 1 to 0, bit 1 from 0 to 1).
No other register changed.

Mapping and spares
------------------

``eco/pause_disable/README.rst`` gives the mapping by register, with the
groups, cells and taps.  The PAUSE registers keep their D nets: the pins
that take the run term (``rst_n`` and ``ready_q``) move to a run term of
each port, gated by its enable, built by one NOR each.  The ID bits change
at their D pins, with a gate pair in the group nearest each register and a
shared word-0 read term.

.. list-table::
   :header-rows: 1

   * - group
     - cells used
     - for
   * - g33
     - NOR2x1 x2, OAI22x1 (as a NOR), INVx1 x2, NAND2x1
     - run terms of ports 0, 1 and 4, the inverse for port 1's OR3, ID bit 0
   * - g26
     - INVx1, NOR2x1 x2
     - run term inverted afresh, run terms of ports 2 and 3
   * - g35
     - NAND2x1 x2, OAI22x1 x2, INVx1, BUFx8, BUFx2
     - word-0 read term and its buffer, buffer of port 4's enable
   * - g36
     - INVx1, NAND2x1
     - ID bit 1

Eighteen of the 952 spare gates and flops are used; no spare flop, and no
hold buffer.  From the spare check on the release 1.3 layout:

.. code-block:: text

   PASS spare_inputs: every input of 934 free spares tied low by a tie of its own group
   PASS spare_outputs: every output of 934 free spares open
   PASS tie_fanout: at most 10 loads a tie, limit 10
   PASS used_outputs: every output of 18 used spares drives a load
   PASS used_inputs: every input of 18 used spares on a driven net
   REPORT spare_reach: farthest open cell 28.0 um from a complete group, at (55.7 84.7) um, 40138 open cells of 1.0 um

Reach to the nearest free spare of each kind, to the cell's centre:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.3
   * - NAND2x1, NOR2x1, INVx1, AOI22x1, OAI22x1
     - 27.0 um each
     - 41.0, 32.0, 35.0, 27.0 and 40.0 um
   * - XOR2x1, BUFx2, BUFx8, SDFHx1
     - 28.0 um each
     - 28.0, 40.0, 39.0 and 28.0 um

On release 1.2 the spare check holds the group reach to 30 um (28.0 um)
and no kind is beyond 30 um, so the README's release 1.2 row needed no
caveat.  On release 1.3 the reach is reported, and the kinds beyond 30 um
lie around g33 and g35.

Nets rerouted and layers
------------------------

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - new nets of the fix
     - 18
   * - tie nets that lost spare inputs, routed afresh
     - 10
   * - ``u_frame_buffer.u_buffer_mgr._09508_``, which lost all nine loads, routed afresh to its new one
     - 1
   * - tapped nets, each with a branch (``eco_949053_Y``, ``eco_948998_Y`` and ``net2528`` also cut at a pin that left them)
     - 13
   * - in all, the goal's bound
     - 42

The frozen check against release 1.2's routed DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - run 11
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 42
     - 42
   * - ports, base layers, placement, pins, pin order, outline, clock tree
     - unchanged
     - 0 changes each, no ``except``
   * - M5 to M9 and V4 to V8
     - unchanged
     - 0 changes each

``make pause-layers`` compared the two GDS files layer by layer:

.. code-block:: text

   layer    name       result    polygons       area_um2  labels
   7/0      GATE       same             0         0.0000       0
   11/0     Active drawing same             0         0.0000       0
   19/0     M1         same             0         0.0000       0
   20/0     M2         differs        189         0.7515       0
   21/0     V1         differs         80         0.0259       0
   25/0     V2         differs        305         0.0988       0
   30/0     M3         differs        358         6.0421       0
   35/0     V3         differs        421         0.1819       0
   40/0     M4         differs        207         6.4662       0
   45/0     V4         same             0         0.0000       0
   50/0     M5         same             0         0.0000       0
   differ (6): M2, V1, V2, M3, V3, M4
   same (34): well drawing, well pin, fin drawing, P_SUB pin, GATE, GCut drawing, Active drawing, Nselect drawing, Pselect drawing, LIG drawing, LISD drawing, V0, M1, M1.PIN, M2.PIN, M4.LABEL, M4.PIN, V4, M5, M5.LABEL, M5.PIN, V5, M6, M6.LABEL, M6.PIN, V6, M7, M7.LABEL, M7.PIN, SDT drawing, SLVT drawing, LVT drawing, BOUNDARY, DIEAREA

The tapped nets keep their wiring, and their other loads see the branch.
The largest arrival at any of a tapped net's other loads, func at SS, from
the layout's own extraction:

.. list-table::
   :header-rows: 1

   * - tapped net
     - release 1.2 (ps)
     - release 1.3 (ps)
     - change
   * - ``_00097_`` (port 0 enable)
     - 461.4
     - 473.0
     - +11.6
   * - ``_00098_`` (port 1)
     - 435.8
     - 441.6
     - +5.8
   * - ``_00099_`` (port 2)
     - 449.6
     - 470.9
     - +21.3
   * - ``net39`` (port 3)
     - 463.3
     - 469.9
     - +6.6
   * - ``_00101_`` (port 4, buffered at the tap)
     - 499.2
     - 503.0
     - +3.8
   * - ``net2528`` (run term inverted)
     - 739.9
     - 757.5
     - +17.6
   * - ``eco_948869_Y``, ``eco_948763_Y`` (word-0 decode)
     - 450.3, 433.2
     - 462.5, 443.1
     - +12.2, +9.9
   * - ``u_regs._01972_``, ``u_regs._01973_`` (address bits 4 and 5)
     - 385.7, 381.2
     - 392.8, 390.3
     - +7.1, +9.1
   * - ``net21498`` (access valid inverted)
     - 514.2
     - 522.9
     - +8.7

Timing
------

Sign-off's extraction, with 5% OCV, 10% on the SRAMs' typical-only views
and 3% setup uncertainty.  Release 1.2's figures from run 10 are in
brackets.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +52.3 (+77.3)
     - +23.9 (+24.0)
   * - func
     - TT
     - +140.7 (+140.7)
     - +13.3 (+13.3)
   * - func
     - FF
     - +171.3 (+171.3)
     - +6.3 (+6.3)
   * - shift
     - SS
     - +777.2 (+777.2)
     - +19.8 (+20.1)
   * - shift
     - TT
     - +817.0 (+817.0)
     - +9.5 (+9.4)
   * - shift
     - FF
     - +837.5 (+837.5)
     - +1.53 (+1.53)

Only func setup at SS moved by more than 0.3 ps.  Its worst path is now
the fix's: ``u_regs.g_rule_word[7].word[0]`` to ``u_regs.stage_words[0][0]``
through ``spare_g33_nand2_0`` and ``spare_g33_inv_1``, +52.3 ps.  The
layout tool's own timing of the layout (``reports/route_slack.rpt``) reads
+18.8 ps on the same path, from its own extraction.  No hold figure fell by more
than 0.3 ps, and the fix added no hold buffer.

Each changed register's own slack, setup and hold in ps, release 1.2 then
release 1.3, from the layout's extraction with each corner's libraries
(the layout tool's timing, func; shift where it differs):

.. list-table::
   :header-rows: 1

   * - register
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``pause_req[0]``
     - 204.2, 203.1
     - 413.6, 408.1
     - 529.8, 511.9
     - 112.9, 113.0
     - 70.5, 70.5
     - 47.0, 47.0
   * - ``pause_req[1]``
     - 149.9, 128.9
     - 377.5, 352.8
     - 504.3, 475.6
     - 109.0, 109.2
     - 68.0, 68.1
     - 45.3, 45.4
   * - ``pause_req[2]``
     - 228.4, 101.7
     - 429.1, 335.4
     - 541.3, 460.6
     - 110.8, 112.1
     - 68.8, 69.6
     - 45.6, 46.2
   * - ``pause_req[3]``
     - 200.3, 102.1
     - 411.2, 335.5
     - 528.2, 462.9
     - 99.2, 99.3
     - 62.4, 62.6
     - 42.3, 42.3
   * - ``pause_req[4]``
     - 135.5, 134.7
     - 366.9, 366.5
     - 496.5, 496.4
     - 127.9, 127.9
     - 80.7, 80.7
     - 54.8, 54.8
   * - ``stage_words[0][0]``
     - 185.1, 18.8
     - 404.2, 292.1
     - 524.0, 443.3
     - 206.5, 230.0
     - 137.7, 156.5
     - 95.6, 112.6
   * - ``stage_words[0][1]``
     - 189.2, 87.6
     - 387.7, 320.4
     - 498.6, 450.5
     - 122.3, 173.0
     - 82.3, 118.4
     - 56.1, 81.3

In shift the setup slack of these registers is about 9 ns (the scan
clock's period) and their hold is the same as in func.  The PAUSE
registers of ports 2 and 3 lost about 100 ps at SS because their run term
now goes out to g26, 33 um away, and back.  ``stage_words[0][0]`` lost
166 ps: its old next state still drives its full wire to the register and
a 15 um branch to g33, 16 fF on an x1 OAI22, and then passes a NAND and an
inverter.  It is now the worst func setup path of the block (+52.3 ps at
sign-off).

Other figures
-------------

- Electrical: no pin over the slew or capacitance limit; worst slew
  276.6 ps at SS on ``u_regs.eco_16385_/A3`` (limit 320 ps), against
  268.5 ps in release 1.2.  That pin is a load of the port 4 enable, which
  the fix taps at g35.
- IR drop (static, estimate): VDD 2.62%, VSS 1.57%, at the SRAM clock
  feed, as in release 1.2.
- Power 117.75 mW, as in release 1.2; cell area 15,971 um2, unchanged;
  wire 1,004,205 um (+561 um).
- DRC: the deck's 258 rules, no violation.  LVS: 0 shorts, 0 of 105,440
  nets open, every port labelled on its pin.
- Timing models: 24 arcs at SS and FF within 0.37 ps of the layout.

Own checks on the release 1.3 layout (``make pause-own-checks``):

.. code-block:: text

   PASS skew core_clk: 39.9 ps (SS), 30.3 ps (TT), 25.4 ps (FF), limit 80
   PASS insertion core_clk: 327.9 ps at the latest sink (SS), limit 350
   PASS boundary hclk core_clk: 13.0 ps (SS), 17.1 ps (TT), 20.1 ps (FF), limit 30
   PASS vt_slvt: 2.93% of standard cells are SLVT, limit 28%
   PASS hold_share: 2.64% of standard-cell area, limit 10%
   scan shift: 24 chains, 1202 cycles, PASS
   xcheck: 4000 core cycles after reset, 4 frames out, no control output unknown, PASS
   PASS scan_chains: 24 chains of 925 to 946 flops, 22232 in all, 68 spare flops left out
   check_floorplan: 15 passed, 0 failed
   check_spares: 11 passed, 0 failed, PASS
   views_corner: the SS model fails against FF timing of the release 1.3 layout, as expected

The picture ``eco/pause_disable/layout.png`` is this layout's, with the 18
spare cells in use in red.

Found on the way
----------------

- The register listing stopped on a change that adds no register; the
  listing now starts with nothing cut.  The spares are dont_touch, which
  also bars pin changes, so the edit lifts the flag while it rewires them.
- The first mapping put an inverter and a NOR between each old next-state
  net and its D pin.  In the scratch route of g35, with five to nine
  cells used, the one free M2 track above the used pins gave shorts and
  end-of-line spacing markers.  Moving port 3 to g33 and swapping pins
  left markers at g33's AOI22 outputs, and with those cells unused their
  tie net stayed held and its wire covered the output of
  ``spare_g33_oai22_0`` ("no access point").  A mapping on g33, g26, g35 and
  g34 that avoided those cells routed clean, but missed setup at SS:
  ``pause_req[4]`` by 28.8 ps and ``stage_words[0][0]`` by 69.6 ps.  The
  x1 gates cost 50 to 150 ps each on 20 to 40 um wires.
- The old next-state nets of the ID bits have wires on M5 and M6, so they
  could not be routed afresh without making those masks again.  They are
  cut at the D pin and tapped near it instead, and the splice prunes the
  dead stub.
- The first layout that make built broke the slew limit of 320 ps at SS on
  two nets: ``_00101_`` (463 ps), which a 38 um branch loaded, and the
  word-0 read term (436 ps), an x1 OAI22 on 94 um.  The buffers of g35 now
  drive both, and the bound of rerouted nets went from 40 to 42.
- The testbench's two new tests were first their own runs; the design
  check allows 12, so they run at the end of the reset_core and
  reset_hclk runs.  Against release 1.1's RTL (the RTL patch taken back in
  the copy), the bench failed in ahb, reset_core (``pause_req[1] is 1
  after a CTRL write of 0x1d``) and reset_hclk (``ID (0x000) reads
  0x52584301, expected 0x52584302``).
- This KLayout exits with status 0 on ``sys.exit("text")``, so the GDS
  stream script would have passed its own checks silently; it now exits
  with 1.  The kit's layer map names only the routing layers, so the GDS
  comparison takes the cells' layer names from the kit's layer properties.
- ``make signoff`` stopped at release 1.3's four-state check on the clean
  build, because ``pause-signoff`` did not build the patched copy (see
  above).
- Before the goals were committed, trial layouts of the mappings went
  through the router and timing, and the first make-built layout through
  the sign-off's structure, frozen, equiv, lvs, drc, rtl, coverage,
  gatesim and mutants checks (all passed).  The second mapping's layout
  went through frozen, electrical and routing (passed, 42 rerouted nets)
  before this run.

Open
----

- func setup at SS is +52.3 ps on ``stage_words[0][0]`` (sign-off), and
  the layout tool reads +18.8 ps there, against +77.3 ps in release 1.2.
- Six kinds of free spares are beyond 30 um of some core sites near g33
  and g35 on release 1.3 (41.0 um at most).
- The router's own check of the spliced layout gives 15 "Overlap"
  markers, one where each branch meets its net's wiring on the same
  track; the sign-off's DRC, LVS and routing checks pass.
- The mutants meet their bar of 26 of 30 exactly, as in every release.
- Hold in shift at FF has 1.5 ps to spare.
- SRAM pin timing, power and IR drop rest on the SRAMs' typical-only views.
