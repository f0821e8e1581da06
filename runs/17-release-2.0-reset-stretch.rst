Run 17: release 2.0, reset states stretched from each reset's first edge
=======================================================================

Release 2.0's reset states of the core's host side and of the timer were
formed from the reset at the last four (core) or five (timer) edges, the
oldest bit telling a reset that began that long ago from a short one.  That
bit held whatever reset was low then, an earlier one that had already ended
too, so a short pulse one to three edges after an earlier reset of the same
pin got a state with holes.  Commit ``d48e7e5`` mends both (the RTL patch of
release 2.0), with tests, and the design was laid out again from synthesis:
layout J failed the own insertion check, commit ``f78805e`` bounds the SRAM
clock feeds on one tree net, and layout L is the result, whose whole
sign-off passes.  The build folder was empty at the start: releases 1.0 to
1.3 were rebuilt from the committed files to run 11's DEFs
(``338c38ab...804b``, ``1a13c478...9909``, ``5ae9889c...dd5e``,
``b7551fa5...4381``), in 457 s from nothing, and again after the change of
``flow/settings.tcl``, to the same DEFs.

The faults
----------

Core: with ``core_rst_n`` low across seven edges, high across one and low
across one (edge m), the synchronized reset is low at m - 5 to m + 1 and at
m + 3.  The old state was high at m + 3, low at m + 4 and m + 5, because
the oldest bit held the earlier reset, and high again at m + 6.  A write
whose address phase was sampled at the hclk edge on m + 5 or m + 6 was
issued after the state had ended, ended with OKAY and was made after the
reset.

Timer: with ``ptp_rst_n`` low across six edges, high across one and low
across one, the old state lasted one cycle at the pulse, the count ran 1,
2, 3, and the state came back for one cycle before the count restarted.

The mend
--------

Each side now keeps the reset at the last edge and a stretch of three
(core) or four (timer) bits, loaded with ones at each first edge of a
reset (the pin low after an edge with it high) and shifted towards bit 0
with zeros behind; the state is the pin or bit 0 of the stretch.  Each
reset thus holds the state from its own first edge to the fourth (core) or
fifth (timer) cycle from it, and a longer reset ends with the pin.  The
flop count is the same as before.  No other place in the RTL tells a short
reset from a long one by the pin's history (the reset synchronizers and the
receive sides' invalid windows count from what they see, not from a
history of the pin).

Tests
-----

- ``test=reset_short`` of the grade's bench now also sweeps a CTRL write,
  from the first edge of a pulse across one to three edges that follows a
  reset across four or seven edges within one to three edges, at every
  alignment to hclk, up to the first access after the pulse's ERROR
  window, 216 trials.  On release 2.0's RTL before the mend it failed at
  its first such pulse: ``CTRL write sampled at core_clk edge m + 6 with
  core_rst_n low across edge m, after a reset across 4 edges that rose 1
  edge before edge m ended with OKAY``.  After the mend the grade's bench
  passes (``make grade-bench``: 20 of 20 items, 33 s).
- The timer bench (``make grade-timer-bench``) drives ``rxc_ptp_timer``
  alone with lone pulses across one to eight edges and with pulses across
  one to four edges one to three edges after a reset across one to eight
  edges (104 patterns), and compares ``ptp_in_reset`` and ``time_gray``
  with the plan's state and count after every edge.  Before the mend: 150
  mismatches; after it: PASS.  The top's ports cannot show these holes:
  the receive sides keep timestamps invalid for 8 of their cycles after
  the state and the snapshot side waits 16 hclk cycles after it, so the
  holes hide inside both.  ``make grade-timer-bench-selftest`` sees the
  bench fail on a timer with the old construction.
- Coverage and mutants of the grade's copy (``signoff --only
  lock,design,bench,coverage,mutants``): both pass, 264 s for the mutants.

Layouts
-------

Synthesis gives 93,094 cells (layout I: 92,640).  The grade's flow took
about 4.5 minutes from synthesis on 8 threads for each layout.

Layout J (``b3c2304b61c4...``, the flow unchanged): routing stage setup
+48.9 ps, hold +11.0 ps, 0 DRC.  The own clock check failed at SS:

.. code-block:: text

   core_clk  register  14645  300.5  350.8  50.4  ... / u_classifier.u_walk_ctrl.channel_key_b[120]/CLK
   FAIL insertion core_clk: 350.8 ps at the latest sink, limit 350
   PASS boundary hclk core_clk: 29.0 ps between any two boundary registers, limit 30

The path to the latest register ran through ``clkbuf_3_2_0__08709_`` at
(252.2, 83.4) um, whose net fed seven level-four tree buffers and six of
the fourteen SRAM feeds (the SRAM clock report put the feeds of match
units 0, 1, 2, 4, 5 and 7 on it), from (182, 145) to (294, 54) um.  Its far
loads saw slews of 93 to 101 ps at SS; the wire to ``clkbuf_4_8__f`` 60 um
west took 26 ps and that buffer 32 ps, against 8 and 27 ps on lighter
branches.  Each feed goes to the net that brings its SRAM nearest its aim,
and nothing kept them from piling on one net.

Layout K (a plain bound of two feeds a net): the registers' latest was
338.9 ps, but two SRAMs whose nets two and three levels up were full took
the net one level above their leaf, a whole buffer after their registers,
and match unit 6's SRAM clock arrived at 360.5 ps.  A cost that added the
delay each feed adds at the net's other loads (2 to 10 ps a feed in the
placement estimate) left every choice as on layout J and was not kept.

Layout L (commit ``f78805e``: a net with two feeds takes no more while
another net two or three levels above the SRAM's leaf has room), DEF
``ce76c4c2733e...``: the third-level net has three feeds (match units 0, 1
and 7), the net below it two.  Global routing ended 281 tracks over the
adjusted capacity on 277 gcell edges, all with free tracks (layout I:
2,133 on 2,068); detailed routing left no violation.  The routing stage
reads setup +59.5 ps at SS and hold +10.1 ps at FF; each budget register
stands within 3.5 ps of its clock's mean on the extracted wires.

Own checks of layout L (``make grade-own-checks``, ``make grade-views``):

.. code-block:: text

   PASS insertion core_clk: 341.5 ps (SS), 270.9 ps (TT), 234.3 ps (FF), limit 350
   PASS skew core_clk: 50.8 ps (SS), 41.8 ps (TT), 38.1 ps (FF); other clocks 3.1 to 19.9 ps
   PASS boundary hclk core_clk: 28.7 ps (SS), 15.8 ps (TT), 24.4 ps (FF), limit 30
   PASS vt_slvt: 7.58% of standard cells are SLVT, limit 28%
   PASS hold_share: 3.99% (SRAM pins 1.10, scan shift 2.01, cross-domain 0.65, other 0.24)
   scan shift: 24 chains, 1259 cycles, PASS; xcheck at 800 ps PASS; floorplan check 15 passed
   PASS views: 24 arcs within 3.0 ps (largest difference 0.44 ps)
   PASS spare_reach: 30.0 um; spare_area 0.77%; check_spares 12 passed
   check_spare_access: 952 free spares, 3264 pins with access, 0 without, PASS
   timer reset state: 104 patterns, 1049 edges in the state over 2171 edges, PASS

The hand-off SDC differs from release 1.3's in 23 lines (func) and 6
(shift).

Sign-off of layout L
--------------------

``make grade-signoff SIGNOFF_FLAGS=--record`` took 2,672 s, alone on the
machine; the whole sign-off within it took about 2,520 s, its routing
check last (run 16's took 4,950 s on the same kind of machine):

.. code-block:: text

   SIGNOFF PASS rxc_1g25: 30 passed; not applicable: antenna, levels, faults, record
   pass setup/func/SS 0.057119 ns, scan_lockup_14_0/Q to u_hclk_reset_sync.rst_n_q/SI
   pass setup/shift/SS 0.69417 ns, core_rst_n to u_core_reset_sync.sample[0]/D
   pass hold SS 0.028675, TT 0.016935, FF 0.00976 ns, the same in both modes
        (worst at FF: u_regs.g_rule_word[1].word[27] to u_walk_ctrl.channel_wdata[15]/SI)
   pass drop/VDD 1.0783 % at clkbuf_leaf_5__08709_ (167.5, 161.2), drop/VSS 0.83914 % at clkbuf_5_23__f__08709_ (249.9, 17.3)
   pass total 132.1 mW (TT, workload); cells 92,938 (buffers and ties aside), synth_cells 93,080
   pass mutants 26 of 30 (86.7%), 16 of 20 in control logic (80%)

Flow against sign-off (``make grade-correlation``, gap = flow - sign-off):

.. code-block:: text

   mode  corner check group        signoff      flow      gap
   func  SS     setup path_delay     196.7     189.3     -7.4
   func  SS     setup core_clk        69.7      59.9     -9.8
   func  SS     setup hclk            57.1      66.2     +9.1
   func  SS     setup ptp_clk       1807.9    1794.1    -13.8
   func  SS     setup rx10_clk      2919.9    2903.2    -16.7
   func  SS     setup rxq_clk       3911.2    3913.9     +2.7
   shift SS     setup path_delay     694.2     691.7     -2.5
   shift SS     setup scan_clk      4429.1    4433.9     +4.8
   func  FF     hold  all              9.8      10.1     +0.3
   shift FF     hold  all              9.8      10.1     +0.3

The mean clock arrivals of the integration notes' release 2.0 table come
from this sign-off's timing reports.

CI (``bash .ci/run``, empty HOME) passed on a clean clone of ``1c278da``
in 937 s, beside ``make signoff`` on another clean clone.  The committed LEF and the SS and FF
timing models are those of layout L (the LEF is unchanged from layout I).

Whole sign-off of all five configurations
-----------------------------------------

On a clean clone of ``1c278da`` with an empty build folder, one
uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` took 12,162 s
(3 h 23 min; CI ran beside it for its first 16 minutes).  It built the
five layouts and gave SIGNOFF PASS for each: rxc (28 passed), rxc_port_prio,
rxc_spare_cells, rxc_pause_disable and rxc_1g25 (29 passed each; the lock
check is not applicable in a clone without the locked copies).  The routed
DEFs were ``338c38ab...804b``, ``1a13c478...9909``, ``5ae9889c...dd5e``,
``b7551fa5...4381`` and ``ce76c4c2733e...4b02abab``, and the figures that it
recorded left ``runs/signoff.csv`` unchanged.  The grade's correlation
table was the one above.

Not run, and open
-----------------

- Thin margins of own checks on layout L: the hclk boundary at SS is
  28.7 ps against 30 (the core_clk boundary registers alone spread over
  27.6 ps), and the spare reach is 30.0 um, at the limit (layout I:
  28.0 um).  Hold at FF is +9.8 ps in sign-off, the flow's +10.1 ps less
  0.3; the aim of 5 ps holds.
- The top-level bench cannot observe the timer's state cycle by cycle, so
  the timer's mend is checked by the bench of the timer alone and, at the
  ports, only through timestamps and snapshots.
