Run 09: release 1.1
===================

Commit ``8db86fd`` was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there on 8 threads,
two hours in all beside other work: release 1.0's flow, views, own checks
and whole sign-off, then the ECO stages on release 1.0's routed database,
the ECO's views and their check, the own checks on the ECO layout and the
ECO's whole sign-off.  Both verdicts were SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rxc_port_prio: 30 passed; not applicable: antenna, levels, faults, record

Routed DEFs (sha256):

.. code-block:: text

   338c38ab194f10f109c988bcf1cbfc30a844b892b4c57cd67d3749d48702804b  build/rxc/final.def
   1a13c47862030af9617beb21b4f549c1faeff419c50d42e1fc7d8238d8cd9909  build/port_prio/final.def

The first is release 1.0's, as in runs 07 and 08, and its 21 figures in
``runs/signoff.csv`` came out equal.  The second equals the ECO layout
built in the working checkout, from which the committed timing models
were written, so the two builds agree since the register list is sorted.

Release 1.1 sign-off
--------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        20 of 20 items passed, 112 s
   PASS  coverage     8 of 8 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  frozen       7 of 7 items passed, 601 s
   PASS  lvs          7 of 7 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1086 s
   PASS  electrical   13 of 13 items passed, 1335 s
   PASS  parasitics   3 of 3 items passed, 1345 s
   PASS  slack        36 of 36 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1475 s
   PASS  power        7 of 7 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1897 s
   PASS  clocks       19 of 19 items passed, 2427 s
   PASS  routing      5 of 5 items passed, 2823 s
   PASS  goals        10 of 10 items passed, 0 s

The bench, coverage and mutants ran on the patched copy of the sources.
The mutants caught 26 of 30 (bar 26) and 16 of 20 in control logic (bar
14), with the same four survivors as release 1.0 (``signoff/pending``).

ECO targets and frozen check
----------------------------

Against release 1.0's routed DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - run 09
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 
     - 0
   * - cells removed
     - at most 247
     - 247
   * - cells added
     - at most 663
     - 565 (444 cone gates, 20 flops, 5 branch buffers, 60 design-rule buffers, 34 setup buffers, 2 hold buffers)
   * - nets rerouted
     - at most 4,164
     - 2,677
   * - ports, pins, pin order, outline, placement, clock tree
     - no change outside the excepted names
     - 0 changes each; placement allows the 247 swept gates, the clock tree the 20 new flops

Timing
------

Sign-off's extraction, with 5% OCV, 10% on the SRAMs' typical-only views
and 3% setup uncertainty.  Release 1.0's figures from run 06 are in
brackets.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +77.4 (+87.0)
     - +24.0 (+24.2)
   * - func
     - TT
     - +140.7 (+141.7)
     - +13.3 (+13.4)
   * - func
     - FF
     - +171.3 (+172.2)
     - +6.3 (+7.1)
   * - shift
     - SS
     - +777.2 (+777.2)
     - +20.0 (+19.1)
   * - shift
     - TT
     - +817.0 (+817.0)
     - +9.0 (+8.7)
   * - shift
     - FF
     - +837.5 (+837.5)
     - +1.5 (+0.6)

.. code-block:: text

   setup func SS   +77.4  u_buffer_mgr.select_record[2] -> u_buffer_mgr.test_queue_cells[7]
   hold  func FF    +6.3  u_regs.g_rule_word[5].word[27] -> u_regs.g_rule_word[6].word[31]/SI
   hold  shift FF   +1.5  rxq_rxer[0] -> u_ingress_1g[0].rxer_q

The worst setup path at SS now lies in the buffer manager, whose
``test_prio`` cone the ECO replaced; it is 9.6 ps below release 1.0's
worst, an hclk scan link.  The path itself was not traced further.  The flow's own extraction after the ECO route read +67.2 ps.

Other figures
-------------

- Electrical: no pin over the slew or capacitance limit; worst slew
  267.5 ps at SS, on a cone gate (``u_regs.eco_16385_/A3``), against the
  limit of 320 ps.
- IR drop (static, estimate): VDD 2.62%, VSS 1.57%, both at the SRAM clock
  feed, against release 1.0's 2.61% and 1.56%.
- Power 117.75 mW (release 1.0: 117.67 mW); cell area 15,836 um2
  (15,795 um2); wire 1,002,784 um (978,529 um).
- DRC: the deck's 258 rules, as for release 1.0; LVS: 0 opens, 0 shorts.

Own checks on the ECO layout (``make eco-own-checks``):

.. code-block:: text

   PASS skew core_clk: 39.9 ps (SS), 30.3 ps (TT), 25.4 ps (FF), limit 80
   PASS insertion core_clk: 327.9 ps at the latest sink (SS), limit 350
   PASS boundary hclk core_clk: 12.7 ps (SS), 16.9 ps (TT), 19.9 ps (FF), limit 30
   PASS vt_slvt: 2.96% of standard cells are SLVT, limit 28%
   PASS hold_share: 2.66% of standard-cell area (sram-pin 1.02, scan-shift 1.04, cross-domain 0.42, functional 0.18)
   PASS scan_chains: 24 chains of 925 to 946 flops, 22232 in all
   scan shift: 24 chains, 1202 cycles, PASS
   xcheck: 4000 core cycles after reset, 4 frames out, no control output unknown, PASS
   PASS views: 24 arcs within 3.0 ps (SS and FF; largest difference 0.37 ps)
   views_corner: the SS model fails against FF timing of the ECO layout, as expected

The picture ``eco/port_prio/layout.png`` is this layout's, with the 565
added cells in red.

Open
----

- The mutants meet their bar of 26 of 30 exactly, as in release 1.0.
- Hold in shift at FF has 1.5 ps to spare.
- SRAM pin timing, power and IR drop rest on the SRAMs' typical-only views.
