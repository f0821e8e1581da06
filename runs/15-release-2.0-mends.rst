Run 15: release 2.0 with four faults mended
===========================================

Four faults of release 1.0's RTL, which releases 1.0 to 1.3 and run 14's
layout of release 2.0 carry, are mended in the grade's copy (commit
``95c5c6a``): key FIFOs as deep as the records, a timer reset state of at
least five ptp cycles, a core reset state of at least four core cycles as
the AHB slave sees it, and a ``FREE_CELLS`` read that never shows a least
above the count now.  The deeper key FIFOs pushed core_clk's insertion
over its limit on the first layout, and the grade's clock tree settings
changed to bring it back (commit ``1906371``).  Sign-off of that layout
(F) found a port without its buffer, and the layout after the fix (G) an
hclk boundary over its limit (commit ``3af37b5``).  Layout H is the result.
The machine was new, so every layout was built again from an empty build
folder.

Tests of the mends
------------------

Each test runs inside one of the twelve bench runs, since the sign-off
takes twelve at most.  Each fails on release 1.3's RTL (with the grade's
bench) and passes on the mended copy:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - on release 1.3's RTL
   * - key FIFO overflow
     - ``errors``
     - ``a_key_room`` fails on port 3; with the assertion off, port 0 shows 200 frames started, 14 completed and 178 overruns
   * - short timer reset
     - ``reset_ptp``
     - 40 pulses across one ptp_clk edge: frames carry a valid timestamp from after the jump (0x00000000 37 ns after the fall)
   * - short core reset
     - ``reset_short``
     - 13 of 46 CTRL writes inside the ERROR window end with OKAY and take effect after the reset
   * - ``FREE_CELLS`` least
     - ``ahb``
     - ``0x00ec00eb`` in read 31: least 236 above now 235

The added tests cost about 2 s of the bench's 14 s.  Copies of the mended
RTL with a core ERROR window one edge short or one edge long, and with
the receive side seeing the timer reset state for one cycle only, fail
them too.

Mutants
-------

The mended RTL changes the mutant draw.  With the four tests above, the
sign-off's mutant check caught 25 of 30: besides the eight survivors that
every release leaves (``signoff/pending``), bit 1 of port 3's taken count
stuck at 1 in its places in use survived, which takes two of a 1G port's
four places away.  No test held more than two frames of a 1G port at once
without expecting overruns.  The ``errors`` run now also sends three
bursts of four runts on each 1G port while every key walks and the uplink
floods, and fails on any overrun (commit ``76de2b6``).  The mutant fails
it in the first burst, and the check caught 26 of 30 and 16 of 20 in
control logic.

Synthesis
---------

The grade's copy synthesized to 92,654 cells, 6.3% above release 1.3's
copy (87,143) and 5,984 above layout E's netlist.  The key FIFOs account
for 5,670 (24 records of 149 bits in the five ports, against 12), and
synthesis moved about 550 cells between the classifier, the key queue and
the walk control.  The netlist stays below the ceiling of 100,000.

Layout with run 14's settings
-----------------------------

The grade's flow of run 14 gave a layout with +39.7 ps of setup at SS and
+11.3 ps of hold at FF in the flow's own timing, at 59% utilization.  The
own checks failed core_clk's insertion:

.. code-block:: text

   core_clk  register  14645     309.6     368.9     59.3
   FAIL insertion core_clk: 368.9 ps at the latest sink, limit 350

The port FIFOs now fill the left third of the core, and their core_clk
registers spread with them.  The tree builder gave core_clk a tenth level
(its own estimate 290.7 to 303.9 ps, against 271.3 to 284.8 ps when run
14's commit was built again here).  Trials of the clock tree stage from
the same placement, on 4 threads, then routed where the tree looked
better:

.. list-table::
   :header-rows: 1

   * - change to the tree
     - levels
     - builder's latency (ps)
     - latest register at SS (ps)
   * - none (run 14's settings)
     - 9 to 10
     - 290.7 to 303.9
     - 368.9
   * - cluster diameter 60, 90 or 120 um
     - 9 to 10, 8 to 10, 9 to 10
     - up to 305.0 to 312.3
     - not routed
   * - slew aim scaled by 0.45
     - 9 to 10
     - 305.6 to 321.9
     - not routed
   * - BUFx24 in the list, or as the root too
     - 8 to 10, 9 to 10
     - up to 302.4, 316.0
     - not routed
   * - no BUFx8
     - 8 to 9
     - 277.5 to 298.4
     - 356.2
   * - no BUFx8, wide trunk wires
     - 8 to 9
     - 277.5 to 298.4
     - 348.4
   * - no BUFx8, wide trunk wires, copied clock gates
     - 9
     - 285.4 to 300.2
     - 346.2
   * - no BUFx8, copied clock gates
     - 9
     - 285.4 to 300.2
     - 344.7, but hclk's boundary 33.6 ps at FF

The reports that led from one row to the next:

- With BUFx8, the trunk drivers that gained SRAM feeds stayed small: a
  BUFx8 drove three feeds, one 72 um away, and took 42 ps with an input
  slew of 96 ps.  Such drivers are now resized to BUFx16f, which took the
  tree stage's latest register from 361.1 to 350.1 ps with BUFx8 still in
  the list.  Without BUFx8 it changes nothing on layout F.
- The trunk nets from the root to the fourth level ran 10 to 26 ps of wire
  delay each, with slews of up to 87 ps.  A rule of double width and
  spacing on nets that drive only tree buffers halves that in the tree's
  estimate, but the routed wires kept most of it: about 7 ps came off the
  latest register.
- The latest registers then belonged to the eight rule-word clock gates of
  the register block: 32 flops each, spread over 76 um behind two buffer
  levels.  Three layouts that differed only in hclk's delay buffers read
  348.4, 349.1 and 359.8 ps there.  Copies of the gates next to their flops
  (146 copies of the 64 gates) gave 346.2 ps and 38.3 ps of skew.
- With the trunk rule the tree's estimate reads core_clk about 15 ps early,
  and hclk, matched to core_clk's mean on that estimate, stood up to
  38.9 ps before core_clk's boundary registers at TT (limit 30).  hclk is
  now set 20 ps after core_clk's mean.

A run at 8 threads with the settings of the last row but one wrote the
same routed DEF as the trial at 4 threads (layout F, sha256
``6d0628fc9f88...3ff7e0f8b``).  Its own checks passed: insertion 346.2 ps
at SS, core_clk skew 38.3 ps, hclk boundary 26.9, 11.9 and 16.9 ps at SS,
TT and FF.

Layouts F and G
---------------

``make grade-signoff SIGNOFF_FLAGS=--record`` on layout F passed every
check up to ``ir`` but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2063 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[9]

Setup repair in the repair stage had taken out 3,648 buffers, the port
buffer of ``ahb_hwdata[9]`` among them, and no hold buffer came in its
place later.  The run was stopped there.  The repair stage now puts a
buffer back on every input port, clocks aside, that has none among its
loads, and marks it so that later repairs keep it (three ports).

The three buffers moved the placement a little, and the tree changed with
it: layout G (``20c23ec1548d...f789bc96``) read 334.1 ps of insertion at
SS, but hclk's boundary registers now stood after core_clk's at SS:

.. code-block:: text

   boundary  hclk         80 registers, late arrival 334.9 to 337.2 ps
   boundary  core_clk     81 registers, late arrival 302.6 to 328.0 ps
   FAIL boundary hclk core_clk: 34.6 ps between any two boundary registers, limit 30

hclk's delay buffers (BUFx2, about 11 ps each at TT) slow more from TT to
SS than core_clk's tree does, so an offset that centres the two at TT
leaves hclk late at SS.  An offset of 10 ps gave the same nine buffers as
20 ps; at 8 ps hclk gets eight.

Layout H
--------

Layout H (``429bd8512bbd...4e1cbc47a``), in the routing stage's timing:
setup +42.6 ps at SS, hold +11.3 ps at FF.  Own checks at SS, TT and FF:

.. code-block:: text

   PASS insertion core_clk: 333.8 ps at the latest sink, limit 350      (SS)
   PASS skew core_clk: 46.9 ps (SS), 37.5 ps (TT), 37.3 ps (FF)
   PASS boundary hclk core_clk: 19.6 ps (SS), 16.1 ps (TT), 22.4 ps (FF), limit 30

The own spare access check fails on layout H: two free spare outputs
(``spare_g35_bufx2_0/Y``, ``spare_g36_aoi22_0/Y``) have no access point with
every other net held, with a tie wire among the stops beside design wiring
on M2, and four more outputs are blocked by design wiring alone.  The miss
stands in ``signoff/pending``.  Every other own check passed: SLVT 3.22%,
hold buffers 3.89% (SRAM pins 0.92, scan shift 2.21, cross-domain 0.41,
other 0.35), 24 chains of 1,002 to 1,003 flops with the shift simulation
passing, the four-state check at 800 ps, the floorplan check, 24 view arcs
within 3 ps, spares 0.78% of cell area with a reach of 28.0 um.

Sign-off of layout H
--------------------

``signoff run signoff/rxc_1g25.toml --record`` then ``make
grade-correlation`` took 5,681 s, beside a CI run:

.. code-block:: text

   SIGNOFF PASS rxc_1g25: 30 passed; not applicable: antenna, levels, faults, record
   pass setup/func/SS 0.049979 ns, m_axis_tready to u_egress.skid_data[104]/D
   pass setup/shift/SS 0.7043 ns, core_rst_n to u_core_reset_sync.sample[0]/D
   pass hold SS 0.028337, TT 0.017688, FF 0.011119 ns, the same in both modes
        (worst at FF: g_match[5] cmp_index[4] to read_valid_bit/SI)
   pass drop/VDD 1.0266 %, drop/VSS 0.97271 % at clkbuf_leaf_13__08709_ (241.7, 60.2)
   pass total 131.6 mW (TT, workload); synth_cells 92,640

Flow against sign-off (``make grade-correlation``, gap = flow - sign-off):
setup -17.2 to +6.1 ps on the worst path of each group, hold +0.2 ps on the
worst path at FF in both modes.

Releases 1.0 to 1.3 rebuilt here to run 11's DEFs with the changed
scripts.  CI (``bash .ci/run``, empty HOME) passed on a clean clone of
``3af37b5`` in 1,867 s, beside the sign-off.

Not run, and open
-----------------

- The spare access miss above.
- The single uninterrupted ``make signoff`` of all five configurations.
- The mean clock arrivals of layout H are not yet copied into the
  integration notes, which give layout E's.
