Run 08: first whole sign-off of release 1.1
===========================================

Commit ``a32f6c0`` (the layout of commit ``85a630d``, with notes added) was
cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there.  It took two hours, on 8 threads and
beside other work:
release 1.0's flow to GDS (5 minutes), its views, own checks and whole
sign-off, then the ECO stages, the ECO's views and own checks and the ECO's
whole sign-off.

Release 1.0
-----------

The routed DEF was again bit for bit the release's:

.. code-block:: text

   338c38ab194f10f109c988bcf1cbfc30a844b892b4c57cd67d3749d48702804b  build/rxc/final.def

and its sign-off gave

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  slack        36 of 36 items passed, 1602 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  routing      5 of 5 items passed, 2838 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, levels, faults, record

with all 21 figures equal to those that ``runs/signoff.csv`` holds.

Release 1.1
-----------

The ECO's routed DEF had the sha256 ``88f951c26e84281bab46c762691ffc4ace42a3e2b1ec8280b50425b58d8e5b37``, not
the ``ca59704b00a1e4afbedb054d4c785aa03181dd18a6924bd8aee8c8f57db0f659`` of the two builds in the working
checkout from which the committed timing models had been written.  The
ECO's sign-off failed:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 1 s
           fail eco/port_prio/views/rxc_top_ss.lib: 1 entries differ from build/port_prio/views/rxc_top_ss.lib: (its groups)
           fail eco/port_prio/views/rxc_top_ff.lib: 1 entries differ from build/port_prio/views/rxc_top_ff.lib: (its groups)
   PASS  frozen       7 of 7 items passed, 823 s
   PASS  lvs          7 of 7 items passed, 1323 s
   FAIL  electrical   11 of 13 items passed, 1716 s
           fail slew/func/SS: 24 pins over; worst u_regs.eco_13575_/A2 0.3549 ns (at most 0.32), u_regs.eco_16439_/C2 0.3513 ns (at most 0.32)
           fail slew/shift/SS: 24 pins over; worst u_regs.eco_13575_/A2 0.3549 ns (at most 0.32), u_regs.eco_16439_/C2 0.3513 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 1722 s
           fail SS: 86 of 104674 loaded nets have no or partial parasitics (unrouted or open?): _00126_, _00753_, clknet_leaf_108__06886_, clknet_leaf_123__06886_, clknet_leaf_124__06886_ and 81 more
   PASS  slack        36 of 36 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 1839 s
   ERROR power        0 of 1 items passed, 2140 s
           error run: the parasitics do not fit the layout (net u_regs.port_prio_level\[1\]$_DFFE_PP_ not found); see .../power/power.log
   ERROR ir           0 of 1 items passed, 2139 s
   PASS  routing      5 of 5 items passed, 3416 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL rxc_port_prio (not signed off): 25 passed; failed: power, ir, parasitics, electrical, rebuilt; not applicable: antenna, levels, faults, record

The frozen check counted 542 cells added, 247 removed, none resized or
moved and 2,733 nets rerouted.  The slack figures of this run (+73.5 ps
setup at SS, +1.1 ps hold at FF) are not a result: the 86 nets without
parasitics were timed without wires.  The run's rows in
``runs/signoff.csv`` were not kept.

Findings
--------

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - ``rebuilt``: the clean build's ECO layout differed from the working checkout's
     - the equivalence checker lists the differing registers in an order that varies from run to run (``test_prio[1]`` came in round one here and in a later round before), and the edit took the registers in the order listed.  The set was the same, 20 added and 23 changed.
     - the register list is written in name order (commit ``35f20f6``)
   * - ``parasitics``, ``power``, ``ir``: 86 nets without parasitics
     - the edit named the new flops ``u_regs.port_prio_level[9]$_DFFE_PP_``, with a bare index, where every start flop has it escaped.  The DEF then reads the index as a bus bit, and the sign-off's extraction and netlist no longer agree on the 86 nets that touch the new flops (20 clock leaves, scan links, D and QN nets).
     - new flops keep the index escaped (commit ``1a986eb``)
   * - ``electrical``: 24 pins over the slew limit of 320 ps at SS
     - cone gates legalized up to 23 um from their sources, on start drivers and cone gates of drive 1; the ECO repaired setup and hold but not design rules, which the flow repairs on global routes first.  The flow's own report after the ECO route listed the same pins.
     - design-rule repair on global routes, with start cells held in size and place and the nets that the edit left alone held; 10% margin (commit ``c04bed0``)

With the three fixes the working checkout's ECO layout (commit ``8db86fd``)
had, on the flow's extraction, no slew or capacitance violation, setup
+67.2 ps at SS and hold +7.0 ps at FF; design-rule repair put in 60
buffers and setup repair 34, for 565 cells added in all.  The own checks
on it all passed (core_clk skew 39.9, 30.3 and 25.4 ps at SS, TT and FF;
insertion 327.9 ps at SS; hclk boundary 12.7 and 19.9 ps at SS and FF;
SLVT 2.96%; hold buffers 2.66%; scan shift and four-state check PASS;
timing models within 0.4 ps of the layout).  Run 09 is that commit,
signed off from a clean checkout.
