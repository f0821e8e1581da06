Run 14: release 2.0, hold at the port budgets
==============================================

Run 13 left release 2.0 one check short: hold in shift at FF was -1.9 ps
on ``scan_in[1]`` to ``u_regs.g_counter[53].count[13]/SI`` on layout D,
where the flow had read at least +6.3 ps.  This run found the cause,
changed the grade's flow (commit ``67c7036``), built layout E and signed
it off.

The cause
---------

``signoff run signoff/rxc_1g25.toml --only slack`` on layout D, in a
folder of its own (1,054 s), gave the path in full.  The flow's timer,
run on the same routed database with its extracted wires, FF alone and
the shift constraints, read +8.6 ps on the same path.  The two reports
differ mainly at the start of the path:

.. code-block:: text

                      sign-off                         flow's timer
   input budget from  rec_end[2][38]/CLK  199.1 ps     first_action_a[0]/CLK  206.2 ps
   data at SI                             238.2 ps                            245.6 ps
   clock at CLK                           225.2 ps                            222.1 ps
   slack                                   -1.9 ps                             +8.6 ps

A port budget counts from the register clock pin nearest the mean arrival
of its clock, which the constraints look up when they are read.  Sign-off
reads its extracted wires first: at FF its mean for scan_clk was 215.0 ps,
and ``rec_end[2][38]`` stood at 215.0 ps (midway between early and late).
The routing stage read the constraints before any wire was known, and the
register it chose then, ``first_action_a[0]``, stood at 226.6 ps on the
extracted wires, 11.5 ps after the mean.  Each input's hold in the flow was
read that much too well, and the guard of the port budgets, which measured
the gap when the constraints were read, saw none.  The rest of the
difference (3.1 ps at the capture clock) is the two extractions.

Reading the constraints twice in one session showed a second fault.  The
flow's constraints give ``scan_mode`` a budget on scan_clk; that data
arrival then reaches every register clock pin through the root muxes, and
the arrival report that the clock lookup reads mixes it with the clock's
own.  A lookup after the constraints therefore reads a mean of about
2,500 ps for scan_clk.  The hold budgets of the data ports in shift, added
after the constraints, took their register from such a lookup, which chose
registers 24 ps before and, on another reading, 14 ps after the mean.

The fix
-------

- The grade's routing stage reads its constraints once the global routes
  give the wires (``budgets_on_wires 1``), so that each budget counts from
  a register at the mean on real wires.  Release 1.0's stages read them as
  before, and make rebuilt its routed DEF with ``338c38ab...``.
- The shift hold budgets of the data ports count from the register that
  the constraints themselves chose for scan_clk.
- The routing stage reports, on the extracted wires, how far each budget's
  register lies from its clock's mean at SS, TT and FF, with scan_mode held
  at 1 for scan_clk (``reports/route_references.rpt``).
- The grade repairs hold to 9 ps after the tree and on the extracted wires
  (5 ps before), since sign-off read the SRAM write-data pins up to 3.3 ps
  below the flow on layout D (+3.0 against +6.3 ps on ``wd_in[187]``).
- The comparison with sign-off (``make grade-correlation``) reads the
  wires before the constraints.

Release 1.0's routed DEF rebuilt after the change with ``338c38ab...``, and
the ECO chain, which make ran again because the scripts changed, rebuilt
releases 1.1 to 1.3 with run 11's DEFs (``1a13c478...9909``,
``5ae9889c...dd5e``, ``b7551fa5...4381``).  The abstract and both timing
models that make wrote again from release 1.0's and release 1.3's layouts
equal the committed ones byte for byte (``cmp``).

Layout E
--------

The grade's flow ran again from the floorplan (about 9 minutes on 8
threads) and gave layout E:

.. code-block:: text

   corner check      wns_ps       tns_ps  failing
   SS     setup        41.7          0.0        0
   SS     hold         29.7          0.0        0
   TT     hold         18.8          0.0        0
   FF     hold         11.5          0.0        0

   clock      reference register                                           gap to the mean by corner (ps)
   core_clk   u_frame_buffer.u_buffer_mgr.frame_cells[0][2]$_DFFE_PP_/CLK  -2.8 -3.1 -3.3
   hclk       u_ahb_slave.snap_quiet[2]$_DFFE_PP_/CLK                      -0.1 -0.2 -0.3
   rx10_clk   u_ingress_10g.stage3[76]$_DFF_P_/CLK                         +0.3 +0.2 +0.2
   rxq_clk    g_ingress_1g[0].u_ingress_1g.port_high[5]$_DFFE_PP_/CLK      +0.3 +0.3 +0.3
   scan_clk   u_frame_buffer.u_buffer_mgr.queue_cells[6][0]$_DFF_P_/CLK    -1.6 -1.2 -1.1

Its routed DEF is
``c4b1f012a587a0ce70914a3d696edc3d27a6ee689a687bab0a6d2a0464af53e6``.  Its
abstract is unchanged; its timing models and picture are committed in
``67c7036``.  A negative gap puts the budget's register before the mean:
for an input that reads hold worse and setup better than sign-off, so the
3.3 ps of core_clk sit inside the 12 ps setup margin.

Sign-off of layout E
--------------------

``make grade-signoff`` then ran on the same build folder: views and their
check, the SDC difference, the own checks, the spare and spare access
checks and the whole sign-off.  The sign-off passed every check but
``record``, since ``runs/signoff.csv`` still held layout D's figures
(setup 0.049218 against the recorded 0.070193 ns).  ``make grade-signoff
SIGNOFF_FLAGS=--record`` then ran again on the same folder, with every
stage up to date, and took 3,943 s with the comparison:

.. code-block:: text

   SIGNOFF PASS rxc_1g25: 30 passed; not applicable: antenna, levels, faults, record
   pass frozen: ports, pins, pin_order, outline 0 changes
   pass setup/func/SS 0.049218 ns, u_classifier.u_key_queue.s1_key[104] to s2_index[0]/D
   pass setup/shift/SS 0.70066 ns, core_rst_n to u_core_reset_sync.sample[0]/D
   pass hold/func/SS 0.029243 ns, hold/func/TT 0.018508 ns, hold/func/FF 0.010043 ns
   pass hold/shift/SS 0.029243 ns, hold/shift/TT 0.018508 ns, hold/shift/FF 0.010043 ns
        (worst at FF: channel_wdata[323] to g_match[1] SRAM wd_in[67])
   pass drop/VDD 1.0157 %, drop/VSS 1.056 % at clkbuf_leaf_169__06906_ (165.942, 151.47)
   pass total 130.4 mW (TT, workload)

Hold now has at least 10.0 ps at every corner in both modes, so the aim
of 5 ps is met everywhere; ``scan_in[1]``, -1.9 ps on layout D, no longer
appears among the worst paths.

Own checks on layout E, all passed:

- skew at SS: core_clk 50.7 ps, hclk 10.8, rx10_clk 11.6, rxq_clk 21.2,
  ptp_clk 8.2 ps (core_clk 41.9 ps at TT and 38.2 ps at FF);
- core_clk insertion 336.9 ps at SS, 264.3 at TT, 226.5 at FF;
- hclk boundary 27.1 ps at SS (limit 30), 13.5 at TT, 15.6 at FF;
- SLVT 4.73% of cells; utilization 55.6%;
- hold buffers 4.55% of standard-cell area: SRAM pins 1.14, scan shift
  2.37, cross-domain 0.70, other 0.34 (9,331 buffers; layout D had 3.57%,
  the scan-shift share growing most with the 9 ps margin);
- 24 chains of 926 to 927 flops, the shift simulation passing; the
  four-state check at 800 ps; the floorplan check;
- views: 24 arcs within 0.4 ps at SS and FF;
- spares: 68 groups, 0.83% of the cell area, reach 29.0 um, a free spare
  of every kind within 30 um of every open site; spare access: 3,263 pins
  with access, 1 without (``spare_g24_xor2_0/Y``, design wiring on M2
  only).

The hand-off SDC differs from release 1.3's in 23 lines (func) and 6
lines (shift), as on layout D.

Flow against sign-off
---------------------

``make grade-correlation``, on the same paths, in ps (gap = flow - sign-off):

.. code-block:: text

   mode  corner check group        signoff      flow      gap  path
   func  SS     setup path_delay     170.8     166.1     -4.7  storage[1][70] -> in_word[0][32]/D
   func  SS     setup core_clk        49.2      45.1     -4.1  s1_key[104] -> s2_index[0]/D
   func  SS     setup hclk            86.5      93.8      7.3  scan_lockup_15_0 -> u_hclk_reset_sync.sample[1]/SI
   func  SS     setup ptp_clk       1790.8    1777.5    -13.3  time_gray[9] -> scan_lockup_16_0/D
   func  SS     setup rx10_clk      2921.2    2904.2    -17.0  storage[0][82] -> scan_lockup_18_0/D
   func  SS     setup rxq_clk       3901.1    3895.9     -5.2  rxq_rxer[2] -> rxer_q/D
   shift SS     setup path_delay     700.7     698.8     -1.9  core_rst_n -> u_core_reset_sync.sample[0]/D
   shift SS     setup scan_clk      4441.7    4442.6      0.9  scan_lockup_16_0 -> storage[0][59]/SI
   func  FF     hold  all             10.0      15.0      5.0  channel_wdata[323] -> g_match[1] SRAM wd_in[67]
   shift FF     hold  all             10.0      15.0      5.0  the same path

The flow reads setup at most 7.3 ps better than sign-off on a worst path,
inside its margin of 12 ps.  On the worst hold path, an SRAM write-data
pin, it reads 5.0 ps better, more than the 3.3 ps of layout D's
``wd_in[187]``, so the 9 ps margin left 10.0 ps rather than the aimed
5.7 ps or more.  On the SRAM pins the gap follows the two extractions and
the reconvergence credit of the SRAM feed branch; the margin covers it
with 5 ps to spare.

CI (``bash .ci/run`` with an empty HOME) passed on a clean clone of
``2a50549`` in 1,156 s, with nothing else running.

Not run, and open
-----------------

- A single uninterrupted ``make signoff`` of the five configurations on
  one commit.  On this commit releases 1.0 to 1.3 rebuilt to run 11's
  DEFs (so their sign-off figures are run 11's and run 13's), and the
  grade passed; their four whole sign-offs were not run again here.
  Each whole sign-off took about an hour on this machine, so the clean
  run takes about five hours.
- The SRAM figures (slack at SRAM pins, power, IR drop) are estimates on
  typical-only views, as in every release.
- The mutants meet their bar of 26 of 30 exactly (``signoff/pending``).
