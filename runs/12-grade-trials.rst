Run 12: the 1.25 GHz grade, first layouts
=========================================

The grade's copy (release 1.3's function with the grade's bench patch) was
synthesized at 800 ps and taken through the project's flow in the working
checkout, four times, on 8 threads.  After each layout the sign-off command
ran only the checks that the change could move (``--only``, each into a
folder of its own), so no row of ``runs/signoff.csv`` comes from this run.
The release run is run 13.

Synthesis gave 86,670 cells, against 87,143 for release 1.3's copy at
888.9 ps (run 11), so no unit grew.  After placement and repair, with ideal
clocks, core_clk had +89.9 ps and hclk +46.6 ps at SS.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow, SS setup / FF hold (ps)
     - sign-off, worst setup at SS / worst hold (ps)
     - IR drop, VDD / VSS
   * - A (working tree on ``941c97a``)
     - release 1.0's settings at 800 ps, no spare cells
     - +42.1 / +6.3
     - +50.7 func / -1.3 shift FF, ``rxq_rxdv[0]`` to ``rxdv_q``, 3 ends
     - not run
   * - B (``7d8ed06``)
     - spare groups before the tree, port budgets guarded by corner, shift budgets of the data ports in hold repair, SRAM feed buffers halfway to their branches
     - +42.2 / +6.3
     - +39.7 func / +6.0 FF, both modes
     - 1.28% / 1.22%, at ``clkbuf_3_3__f__06906_`` (241.3, 66.2 um)
   * - B0 (B with the feeds on their drivers)
     - ``sram_feed_share 0``, as release 1.x
     - as B
     - not run
     - 2.61% / 3.24%, at ``sram_clock_1_feed`` (241.2, 66.4 um), over the limit
   * - C (``566eac3``)
     - B with a setup margin of 12 ps
     - +54.6 / +7.1
     - +48.6 func, +700.3 shift / +6.8 FF, both modes
     - not run here (run 13)

Layout A failed hold in shift at FF by 1.3 ps on a 1G receive input, where
the flow read +9.2 ps.  The flow's constraints time the data ports on their
functional clocks only, while sign-off's shift mode times every data port
on scan_clk with the port budget counted from scan_clk's mean arrival over
all registers.  The rxq tree reaches its registers about 10 ps after that
mean, which the flow never saw.  The flow also takes one reference pin for
a budget over all three corners, where sign-off takes each corner's own
mean; on layout B the gap was at most 1.3 ps (scan_clk).  Layout B adds
the hold side of the shift budgets to the flow's constraints and tightens
each budget by that gap, and hold came out at +6.0 ps or more at every
corner in both modes.

.. code-block:: text

   layout A  fail hold/shift/FF: -0.001323 ns (at least 0), rxq_rxdv[0] to g_ingress_1g[0].u_ingress_1g.rxdv_q$_DFF_P_/D; 3 of 47320 endpoints miss
   layout C  hold/func/SS 0.025099 ns   hold/func/TT 0.014203 ns   hold/func/FF 0.00676 ns
             hold/shift/SS 0.025099 ns  hold/shift/TT 0.014203 ns  hold/shift/FF 0.00676 ns

The IR peak of release 1.x sat on a stack of SRAM clock feed buffers (run
05).  In layout B0, nine BUFx12 feeds stood on one trunk driver at x 241
um, and VSS dropped 3.24%, over the 3% limit, with the grade's 11% more
power (130.6 mW).  With each feed halfway to its branch buffer (layout B)
the peak fell to 1.28% on VDD and 1.22% on VSS, on a trunk buffer of the
same spot.

.. code-block:: text

   layout B0  fail drop/VSS: 3.2351 % (at most 3), 22.6 mV at sram_clock_1_feed (241.164, 66.42)
              drop/VDD 2.6084 % (at most 3), 18.3 mV at sram_clock_1_feed (241.164, 66.15)
   layout B   drop/VDD 1.2833 % (at most 3), 8.98 mV at clkbuf_3_3__f__06906_ (241.326, 66.15)
              drop/VSS 1.2169 % (at most 3), 8.52 mV at clkbuf_3_3__f__06906_ (241.326, 66.42)

Flow against sign-off
---------------------

``scripts/timing_correlation.tcl`` timed sign-off's worst path of each
path group at SS, and its worst hold path of each mode at FF, as the flow
does at its end.  On layout B:

.. code-block:: text

   mode  corner check group        signoff      flow      gap
   func  SS     setup path_delay     236.5     229.1     -7.4
   func  SS     setup core_clk        39.7      47.6      7.9   m_axis_tready -> m_axis_tdata[34]
   func  SS     setup hclk            50.0      60.4     10.4   scan_lockup_15_0 -> snap_value_q[25]/SI
   func  SS     setup ptp_clk       1795.9    1781.5    -14.4
   func  SS     setup rx10_clk      2922.6    2906.6    -16.0
   func  SS     setup rxq_clk       3914.2    3912.7     -1.5
   shift SS     setup path_delay     700.2     698.3     -1.9
   func  FF     hold  all              6.0       6.3      0.3   rec_end[8][40] -> rec_end[9][40]/SI
   shift FF     hold  all              6.0       6.3      0.3

The flow read setup up to 10.4 ps better than sign-off, so layout C aims
12 ps past zero in setup repair.  Hold read within 0.3 ps, so the hold
margin stayed at 5 ps.  On layout C the worst hold path moved to an SRAM
write-data pin, where the flow reads 12.8 ps and sign-off 6.8 ps; the
aim of 5 ps still holds there.  The shift row of scan_clk on layout B
compared two different paths and is left out; the script now keeps to the
path group's clock.

Bench and mutants
-----------------

With the receive and PTP clocks 312 to 500 ppm slow, every bench run
passed at 800 ps, and their edges swept the whole core period: 400, 200
and 400 phases of rx10_clk, rxq_clk and ptp_clk against core_clk, where the
nominal clocks gave one each.  The mutants then caught 25 of 30 (bar 26),
as with the nominal clocks.  The extra survivor, ``list_count >= 9'd3``
stuck at 1 in ``rxc_buffer_mgr``, is caught at 888.9 ps by the last-cell
sweep of the limits run, which counted its delay in core cycles and missed
the allocation at 800 ps.  With the sweep timed in ns, the sign-off's
``--only lock,design,bench,coverage,mutants`` on ``566eac3`` gave 26 of 30
and 16 of 20, with the survivors of release 1.3.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 471 s
   figures: bench_offered_mpps=20.823 bench_classified_mpps=20.823 bench_key_backlog_max=4 bench_decision_latency_max=70

Releases 1.0 to 1.3
-------------------

The flow scripts that the grade shares with release 1.0 now read the
grade's settings where ``FLOW_SETTINGS`` names them, and their defaults
keep release 1.0's behaviour.  After these changes make rebuilt release
1.0's routed DEF and the ECO chain in the working checkout with the
checksums of run 11 (``338c38ab...``, ``1a13c478...``, ``5ae9889c...``,
``b7551fa5...``).

Not run
-------

- The whole sign-off of any of these layouts; run 13 is the release run.
- The IR drop of layouts A and C.
