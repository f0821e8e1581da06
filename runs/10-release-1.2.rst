Run 10: release 1.2
===================

Release 1.2 adds 68 spare-cell groups to release 1.1's routed database.
Before the goals were fixed, a first spare layout in the working checkout
went through the sign-off's structure, frozen, equiv, rtl and lvs checks.
Commit ``88c14ce`` was then cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there on 8
threads, about three hours in all: release 1.0's flow, views, own checks
and whole sign-off, release 1.1's ECO stages and sign-off, then the spare
stages on release 1.1's routed database, their views and check, the own
checks on the release 1.2 layout and its whole sign-off.

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rxc_port_prio: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rxc_spare_cells: 30 passed; not applicable: antenna, levels, faults, record

Routed DEFs (sha256):

.. code-block:: text

   338c38ab194f10f109c988bcf1cbfc30a844b892b4c57cd67d3749d48702804b  build/rxc/final.def
   1a13c47862030af9617beb21b4f549c1faeff419c50d42e1fc7d8238d8cd9909  build/port_prio/final.def
   5ae9889cf5a94e75920e807a0963f0be2bb1e4dbcd54cffb292803ac451bdd5e  build/spare_cells/final.def

The first two are release 1.0's and release 1.1's, as in run 09, so the
start of this ECO was rebuilt unchanged.  The third is release 1.2's, the
same in the working checkout and in a second build there, from which the
committed timing models were written.

Trial on the first spare layout
-------------------------------

The checks that could rightly reject a spare ran first, in one
``signoff run --only`` with an output folder of its own, on the first
layout (the same DEF as above):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 58 s
   PASS  frozen       8 of 8 items passed, 419 s
         note: netlist: frozen.except allows 1224 changes
         note: clock_tree: frozen.except allows 68 changes
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  lvs          7 of 7 items passed, 562 s
   PASS  rtl          7 of 7 items passed, 977 s
         note: not a full proof: 8 of 69787 compare points rest on 20000 random cycles (u_classifier.u_key_queue.s2_index[0] ...)

No check rejected a spare, so the groups kept their flop, and no
``[[allow]]`` entry was needed: the structure check did not list the
tied gates' constant outputs, which drive nothing.  The rtl check's eight
points on random cycles are release 1.1's (run 09).  The goals had been
committed before this trial (commit ``fc97df7``).

Release 1.2 sign-off
--------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  frozen       8 of 8 items passed, 703 s
   PASS  equiv        6 of 6 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  gatesim      24 of 24 items passed, 963 s
   PASS  lvs          7 of 7 items passed, 1294 s
   PASS  electrical   13 of 13 items passed, 1403 s
   PASS  slack        36 of 36 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  rtl          7 of 7 items passed, 1577 s
   PASS  power        7 of 7 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  clocks       19 of 19 items passed, 2607 s
   PASS  routing      5 of 5 items passed, 2969 s
   PASS  goals        11 of 11 items passed, 0 s

The bench, coverage and mutants ran on release 1.1's patched copy of the
sources, which release 1.2 keeps.

Spares
------

From the spare check on the routed DEF (``make spare-check``):

.. code-block:: text

   PASS spare_groups: 68 groups, all complete
   PASS spare_area: 134.84 um2 of spare cells, 0.84% of 15971.3 um2 of standard cells, limit 3.0%
   PASS spare_extent: every group within 10.0 um
   PASS spare_reach: farthest open cell 28.0 um from a complete group, at (55.7 84.7) um, 40138 open cells of 1.0 um, limit 30.0 um
   PASS spare_inputs: every input tied low by a tie of its own group
   PASS spare_outputs: every output open
   PASS tie_fanout: at most 10 loads a tie, limit 10

The 68 groups are 57 lattice points and 11 added at the farthest square.
They hold 136 each of NAND2x1, NOR2x1, INVx1, AOI22x1 and OAI22x1, 68 each
of XOR2x1, BUFx2, BUFx8 and SDFHx1, and 272 TIELOx1, 1,224 cells.  The
largest group is 6.2 um across (``spare_g47``).  The legalizer took six
cells more than 12 rows from their group's centre, by at most 4.2 um.

The bad case of the self-tests fails on reach (51 um) and on a wired
output.  On this layout, taking out the group on the floor of the pin
channel between banks 0 and 1 (``spare_g4``) by hand gave
``FAIL spare_reach: farthest open cell 33.0 um``.  Taking out ``spare_g48``,
one of a pair in a match channel, left 30.0 um, which still passes.

ECO targets and frozen check
----------------------------

Against release 1.1's routed DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - run 10
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells added
     - at most 1,224 (68 groups of 18)
     - 1,224
   * - nets rerouted
     - at most 3,944 (272 tie nets, three neighbours for each spare cell)
     - 419 (272 tie nets, 147 neighbours)
   * - ports, netlist, pins, pin order, outline, placement, clock tree
     - no change outside ``spare_*``
     - 0 changes each; the netlist allows the 1,224 spare cells, the clock tree the 68 spare flops, and no except pattern is unused

The rerouted neighbours came to 0.12 for each spare cell, against the
2.9 for each new cell of release 1.1, because the tie nets are a few
micrometres long and the spares took free sites.  The bound was fixed
before the first layout and is left as it was.

Timing
------

Sign-off's extraction, with 5% OCV, 10% on the SRAMs' typical-only views
and 3% setup uncertainty.  Release 1.1's figures from run 09 are in
brackets.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +77.3 (+77.4)
     - +24.0 (+24.0)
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
     - +20.1 (+20.0)
   * - shift
     - TT
     - +817.0 (+817.0)
     - +9.4 (+9.0)
   * - shift
     - FF
     - +837.5 (+837.5)
     - +1.5 (+1.5)

The largest change is 0.4 ps, hold in shift at TT, which rose.  To a
tenth of a picosecond, setup in func at SS fell by 0.07 ps (on release
1.1's worst path), hold in func at FF rose by 0.007 ps and hold in shift
at FF by 0.05 ps (+1.529 ps against +1.480 ps).  The worst paths are
release 1.1's:

.. code-block:: text

   setup func SS   +77.3  u_buffer_mgr.select_record[2] -> u_buffer_mgr.test_queue_cells[7]
   hold  func FF    +6.3  u_regs.g_rule_word[5].word[27] -> u_regs.g_rule_word[6].word[31]/SI
   hold  shift FF   +1.5  rxq_rxer[0] -> u_ingress_1g[0].rxer_q

No hold figure fell, so no hold buffer was added and the cell bound has
no allowance for one.

Release 1.1's worst setup path
------------------------------

Release 1.1's worst path at func SS runs from
``u_buffer_mgr.select_record[2]`` to ``u_buffer_mgr.test_queue_cells[7]``,
both core_clk flops.  Run 09's record set it against release 1.0's worst
path, an hclk scan link, which is a different path.  Timed by itself with
the sign-off's own inputs of run 09 (its layout, SS parasitics, Liberty
list and the func SDC, in the sign-off's order), it has +144.6 ps on
release 1.0's layout and +77.4 ps on release 1.1's, a loss of 67.2 ps.
Both reproductions give the sign-off's worst slack to within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - part of the path
     - release 1.0 (ps)
     - release 1.1 (ps)
     - change
     - cause
   * - clock to ``select_record[2]/CLK``
     - 314.3
     - 317.9
     - +3.6
     - its leaf took the new flop ``u_regs.port_prio_level[4]`` (28.1 to 30.4 fF)
   * - ``select_record[2]`` (SDFHx1), CLK to QN
     - 62.7
     - 117.8
     - +55.0
     - the QN net gained ``eco_21876_/A``, a BUFx24 of the new ``test_prio`` cone 36 um away: 0.7 to 9.9 fF, slew 22.6 to 133.0 ps
   * - ``rebuffer10260`` (BUFx3)
     - 36.0
     - 45.5
     - +9.5
     - the slow edge at its input
   * - ``rebuffer10261`` and ``rebuffer1275``
     - 134.7
     - 132.7
     - -2.0
     - four swept gates of the old cone left their net
   * - four stages after them
     - 174.1
     - 176.2
     - +2.1
     - coupling to rerouted neighbours
   * - the other seven stages
     - 269.5
     - 269.5
     - +0.1
     - unchanged
   * - capture clock to ``test_queue_cells[7]/CLK``
     - 274.5
     - 275.6
     - +1.0
     - the trunk shared with the launch clock, given back
   * - clock reconvergence pessimism
     - 21.5
     - 21.6
     - +0.1
     - given back
   * - slack
     - +144.6
     - +77.4
     - -67.2
     -

None of the path's cells is new.  The loss is the load that the imported
cone hung on a start flop's x1 output.  The edit gives a start net a
branch buffer of its own only where the net reaches an output port, and
it held start cells, so setup repair could not size the flop or buffer
its net.  The path still has 77.4 ps, and no change was made for it.
Only func SS setup was traced, not the other corners or hold.

Other figures
-------------

- Electrical: no pin over the slew or capacitance limit; worst slew
  268.5 ps at SS on ``u_regs.eco_16385_/A3`` (limit 320 ps), against
  267.5 ps in release 1.1.
- IR drop (static, estimate): VDD 2.62%, VSS 1.57%, both at the SRAM clock
  feed, as in release 1.1.
- Power 117.75 mW (release 1.1: 117.75 mW, 1.2 uW more); leakage
  1.938 mW (+0.3 uW); cell area 15,971 um2 (15,836 um2); wire 1,003,644 um
  (1,002,784 um, +860 um, most of it on M2 and M3).
- DRC: the deck's 258 rules, no violation; LVS: every pin and port on its
  net.

Own checks on the release 1.2 layout (``make spare-own-checks``):

.. code-block:: text

   PASS skew core_clk: 39.9 ps (SS), 30.3 ps (TT), 25.4 ps (FF), limit 80
   PASS insertion core_clk: 327.9 ps at the latest sink (SS), limit 350
   PASS boundary hclk core_clk: 12.9 ps (SS), 17.1 ps (TT), 20.1 ps (FF), limit 30
   PASS vt_slvt: 2.93% of standard cells are SLVT, limit 28%
   PASS hold_share: 2.64% of standard-cell area (sram-pin 1.01, scan-shift 1.03, cross-domain 0.42, functional 0.18)
   PASS scan_chains: 24 chains of 925 to 946 flops, 22232 in all, 68 spare flops left out
   scan shift: 24 chains, 1202 cycles, PASS
   xcheck: 4000 core cycles after reset, 4 frames out, no control output unknown, PASS
   PASS views: 24 arcs within 3.0 ps (SS and FF; largest difference 0.37 ps)
   views_corner: the SS model fails against FF timing of the release 1.2 layout, as expected

The hold buffers are release 1.1's 5,271, and the shares fall because the
spares add to the standard-cell area.  The floorplan check also passed on
release 1.0's and release 1.1's layouts in this run, with no spare flop
left out.

The picture ``eco/spare_cells/layout.png`` is this layout's, with the
1,224 spare cells in red.

Found on the way
----------------

- The first lattice started half a pitch in from the core's edges and
  left edge squares 40 um from any point.  It needed 17 added groups, 65
  in all.  Starting the lattice on the edges gave 57 points and 11 added
  groups.

Open
----

- The spare check measures reach to a group's centre; its cells lie
  within 3.1 um of it.  The wire delay of a fix that uses the spares was
  estimated from the platform's wire values, not timed, and no metal-only
  fix was tried.
- The four pairs of groups in the match channels are not all needed for
  reach (see Spares).
- The mutants meet their bar of 26 of 30 exactly, as in releases 1.0 and
  1.1.
- Hold in shift at FF has 1.5 ps to spare.
- SRAM pin timing, power and IR drop rest on the SRAMs' typical-only views.
