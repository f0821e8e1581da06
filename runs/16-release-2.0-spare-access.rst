Run 16: release 2.0, spare access
=================================

Layout H of run 15 left six free spare outputs without an access point
with every other net held, two of them with tie wiring among the stops,
and the spare access check failed.  Commit ``d99360d`` keeps one M2 track
over each free spare output clear while the design routes.  Layout I is
the result, and its whole sign-off passes.  The run used the build folder
of run 15: the grade's stages ran again from the floorplan, since the flow
settings changed, and releases 1.0 to 1.3 were rebuilt with the changed
scripts.

The cause
---------

The report of ``make grade-spare-access`` on layout H gave, for each
output without access, every access point that the router's pin access
offers on the pin, and what stops it.  Every point lay on an M2 track over
the pin's M1 shape, and each track was taken by another net's wire within
the spacing, for example ``spare_g35_bufx2_0/Y``:

.. code-block:: text

   spare_g35_bufx2_0/Y            output     12       0  NO ACCESS
       point (168.831 101.835) stopped by u_classifier.u_walk_ctrl._01752_ on M2
       point (168.831 101.871) stopped by net61 on M2
       point (168.831 101.907) stopped by u_regs._04635_ on M2
       point (168.831 101.943) stopped by u_classifier.g_match\[1\].u_match_unit._0608_ on M2
       point (168.831 101.979) stopped by spare_g35_tie0_net on M2
       point (168.831 102.015) stopped by u_classifier._04278_ on M2

A free spare's output has no net, so the router keeps nothing clear over
it, and the groups g33 to g36 lie in the crowded middle of the core,
between the walk control, the register block and the buffer banks, where
every track over the pin filled.  Moving the tie wire alone would have
given its track to a design wire.

The change
----------

``flow/route.tcl`` lays, before global routing, an M2 keep-out over each
free spare output (``spare_output_keepout``, 0 by default, 0.05 um in
``grade/settings.tcl``): one wire wide, 0.1 um long, on the M2 track nearest
the middle of the output's tallest M1 shape on which a via fits.  That
covers the via's M2 part (0.028 um) and the kit's end-to-end spacing of
0.031 um to another net's line end on the same track.  The keep-outs stay
through detailed routing and the repair on extracted wires, and are lifted
before fill, so the routed DEF has none.  The grade has 952 of them.

Releases 1.0 to 1.3 lay none, and make rebuilt their routed DEFs to run
11's checksums (``338c38ab...804b``, ``1a13c478...9909``,
``5ae9889c...dd5e``, ``b7551fa5...4381``).

Layout I
--------

Layout I (``2755ead98fb6...0e567c04``).  The grade's flow took 607 s on 8
threads from the floorplan.  Global routing ended 2,133 tracks over the adjusted capacity
(0.25) on 2,068 gcell edges, all with free tracks, the tightest at
(188.1, 100.3) um at 114%; layout H's congestion report was about a
quarter shorter (5,120 lines against 6,872).  Detailed routing left no violation.  The routing
stage reads setup +52.5 ps at SS and hold +10.1 ps at FF (layout H: +42.6
and +11.3); each budget register stands within 2.6 ps of its clock's mean
on the extracted wires (scan_clk at SS).

Own checks (``make grade-own-checks``, ``make grade-views``):

.. code-block:: text

   PASS insertion core_clk: 333.8 ps (SS), 260.0 ps (TT), 222.0 ps (FF), limit 350
   PASS skew core_clk: 47.6 ps (SS), 38.1 ps (TT), 36.4 ps (FF); other clocks 6.5 to 16.7 ps
   PASS boundary hclk core_clk: 21.6 ps (SS), 15.3 ps (TT), 21.7 ps (FF), limit 30
   PASS vt_slvt: 3.85% of standard cells are SLVT, limit 28%
   PASS hold_share: 3.92% (SRAM pins 0.92, scan shift 2.21, cross-domain 0.44, other 0.35)
   scan shift: 24 chains, 1259 cycles, PASS; xcheck at 800 ps PASS; floorplan check PASS
   PASS views: 24 arcs within 3.0 ps (largest difference 0.86 ps)
   PASS spare_reach: 28.0 um; spare_area 0.78%; check_spares 12 passed
   check_spare_access: 952 free spares, 3264 pins with access, 0 without, PASS

The hand-off SDC differs from release 1.3's in 23 lines (func) and 6
(shift).

Sign-off of layout I
--------------------

``make grade-signoff SIGNOFF_FLAGS=--record`` took 5,342 s, alone on the
machine; the whole sign-off within it took about 4,950 s, its routing
check last:

.. code-block:: text

   SIGNOFF PASS rxc_1g25: 30 passed; not applicable: antenna, levels, faults, record
   pass setup/func/SS 0.059241 ns, u_classifier.u_key_queue.head[2] to u_walk_ctrl.wait_max[5]/D
   pass setup/shift/SS 0.70423 ns, core_rst_n to u_core_reset_sync.sample[0]/D
   pass hold SS 0.028423, TT 0.017582, FF 0.010084 ns, the same in both modes
        (worst at FF: u_walk_ctrl.channel_wdata[257] to channel_wdata[285]/SI)
   pass drop/VDD 1.0284 %, drop/VSS 0.97471 % at clkbuf_leaf_13__08709_ (241.7, 60.2)
   pass total 131.7 mW (TT, workload); synth_cells 92,640

Flow against sign-off (``make grade-correlation``, gap = flow - sign-off):

.. code-block:: text

   mode  corner check group        signoff      flow      gap
   func  SS     setup path_delay     186.5     181.1     -5.4
   func  SS     setup core_clk        59.2      52.5     -6.7
   func  SS     setup hclk            82.5      89.0     +6.5
   func  SS     setup ptp_clk       1785.2    1768.1    -17.1
   func  SS     setup rx10_clk      2915.5    2899.2    -16.3
   func  SS     setup rxq_clk       3891.0    3889.5     -1.5
   shift SS     setup path_delay     704.2     702.2     -2.0
   shift SS     setup scan_clk      4409.7    4402.8     -6.9
   func  FF     hold  all             10.1      10.1     -0.0
   shift FF     hold  all             10.1      10.1     -0.0

The mean clock arrivals of the integration notes' release 2.0 table come
from this sign-off's timing reports.  The committed LEF and the SS and FF
timing models are those of layout I (the LEF is unchanged from layout H).

CI (``bash .ci/run``, empty HOME) passed on a clean clone of ``29a8a6a``
in 1,298 s, alone on the machine.

Not run, and open
-----------------

- The single uninterrupted ``make signoff`` of all five configurations.
  At this run's pace, about 4,950 s a whole sign-off, the five sign-offs
  and the layouts take about seven hours on this machine.
- Hold at FF is +10.1 ps, 1 ps less than on layout H; the aim of 5 ps
  holds.
