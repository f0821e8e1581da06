Runs
====

One row for each run that decided something.  Slack is the worst at SS on
core_clk unless the record says otherwise; hold is the worst over SS, TT
and FF; area is standard-cell area without taps and fill.  Hold buffers are
given as a share of that area, split into SRAM-pin, scan-shift,
cross-domain and functional repairs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - hold buffers
     - record
   * - 01
     - ``2be2062``
     - placement
     - +83.4
     - 0
     - not repaired
     - not routed
     - not routed
     - 12,479 (synthesis)
     - not repaired
     - `first synthesis <01-first-synthesis.rst>`_
   * - 02
     - working tree on ``31dee75``
     - GDS
     - +26.3
     - 0
     - +9.5 (FF)
     - none; 1,024 tracks over the derated capacity
     - 0
     - 15,507
     - 3.31% (1.27, 1.31, 0.54, 0.19)
     - `clock tree, routing and GDS <02-clock-tree-and-route.rst>`_
   * - 03
     - ``7117377``
     - whole sign-off
     - +34.7
     - 0
     - +5.6 (shift, FF)
     - none
     - 84 (M4.S.2)
     - 15,507
     - 3.31% (1.27, 1.31, 0.54, 0.19)
     - `first whole sign-off <03-first-signoff.rst>`_
   * - 04
     - ``cd5150b``
     - whole sign-off
     - +95.1
     - 0
     - +2.6 (shift, FF)
     - none; 842 tracks over the derated capacity
     - 0
     - 15,779
     - 2.90% (1.16, 1.12, 0.41, 0.21)
     - `eight match units <04-eight-units.rst>`_
   * - 05
     - ``1e9d4fd``
     - GDS, sign-off ir check
     - +93.5 (flow)
     - 0
     - +7.4 (flow, FF)
     - none; 811 tracks over the derated capacity
     - 0
     - 15,795
     - 2.67% (1.02, 1.04, 0.42, 0.18)
     - `rows clear of the grid's macro halo <05-row-halo.rst>`_
   * - 06
     - ``79d53e6``
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +87.0
     - 0
     - +0.6 (shift, FF)
     - none; 811 tracks over the derated capacity
     - 0
     - 15,795
     - 2.67% (1.02, 1.04, 0.42, 0.18)
     - `release 1.0 <06-release.rst>`_
   * - 07
     - ``e4d1f1e``, ECO on run 06's database
     - ECO layout, sign-off stopped after 25 minutes
     - +90.8 (flow)
     - 0
     - +7.4 (flow, FF)
     - none; 97 gcell edges over the derated capacity after the incremental route
     - not run
     - 15,833
     - 2.66% (1.02, 1.04, 0.42, 0.18)
     - `first ECO layout <07-eco-first-layout.rst>`_
   * - 08
     - ``a32f6c0``
     - whole sign-off from a clean checkout: release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF FAIL (rebuilt, parasitics, electrical, power, ir)
     - +73.5 (86 nets without parasitics)
     - 0
     - +1.1 (FF, same 86 nets)
     - none
     - 0
     - 15,835
     - 2.66% (1.02, 1.04, 0.42, 0.18)
     - `first whole sign-off of release 1.1 <08-eco-signoff-names.rst>`_
   * - 09
     - ``8db86fd``
     - whole sign-off from a clean checkout: release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF PASS
     - +77.4
     - 0
     - +1.5 (shift, FF)
     - none
     - 0
     - 15,836
     - 2.66% (1.02, 1.04, 0.42, 0.18)
     - `release 1.1 <09-release-1.1.rst>`_
   * - 10
     - ``88c14ce``
     - whole sign-off of three releases from a clean checkout: release 1.0, 1.1 and 1.2 SIGNOFF PASS
     - +77.3
     - 0
     - +1.5 (shift, FF)
     - none
     - 0
     - 15,971
     - 2.64% (1.01, 1.03, 0.42, 0.18)
     - `release 1.2 <10-release-1.2.rst>`_
   * - 11
     - ``13669df``, ``9bbb473``
     - sign-off of four releases from one clean build, in two parts: release 1.0, 1.1, 1.2 and 1.3 SIGNOFF PASS
     - +52.3
     - 0
     - +1.5 (shift, FF)
     - none
     - 0
     - 15,971
     - 2.64% (1.01, 1.03, 0.42, 0.18)
     - `release 1.3 <11-release-1.3.rst>`_
   * - 12
     - working tree on ``941c97a``, ``7d8ed06``, ``566eac3``
     - grade layouts A, B, C, sign-off checks by ``--only``
     - +48.6 (C)
     - 0
     - +6.8 (C, FF)
     - none
     - 0
     - 15,930
     - see run 13
     - `grade trials <12-grade-trials.rst>`_
   * - 13
     - ``566eac3``, ``1865bf1``
     - sign-off of five releases: 1.0 to 1.3 SIGNOFF PASS, 2.0 FAIL (frozen on C, then hold on D)
     - +70.2 (D)
     - 0
     - -1.9 (D, shift, FF)
     - none
     - 0
     - 16,051
     - 3.57% (1.29, 1.19, 0.88, 0.22)
     - `release 2.0 <13-release-2.0.rst>`_
   * - 14
     - ``67c7036``
     - cause of run 13's hold miss (port budgets read before any wire); grade layout E, SIGNOFF PASS
     - +49.2 (E)
     - 0
     - +10.0 (E, FF, both modes)
     - none
     - 0
     - 16,188
     - 4.55% (1.14, 2.37, 0.70, 0.34)
     - `release 2.0, hold at the port budgets <14-release-2.0-hold.rst>`_
   * - 15
     - ``3af37b5``
     - four faults of release 1.x mended in the grade; clock tree for deeper key FIFOs; grade layout H, SIGNOFF PASS
     - +50.0 (H)
     - 0
     - +11.1 (H, FF)
     - none
     - 0
     - 17,380
     - 3.89% (0.92, 2.21, 0.41, 0.35)
     - `release 2.0 with four faults mended <15-release-2.0-mends.rst>`_
   * - 16
     - ``d99360d``
     - M2 keep-outs over the free spare outputs while routing; grade layout I, SIGNOFF PASS, every free spare pin with an access point
     - +59.2 (I)
     - 0
     - +10.1 (I, FF)
     - none
     - 0
     - 17,390
     - 3.92% (0.92, 2.21, 0.44, 0.35)
     - `release 2.0, spare access <16-release-2.0-spare-access.rst>`_
   * - 17
     - ``f78805e``
     - reset states of release 2.0 stretched from each reset's first edge; SRAM feeds bounded per tree net; grade layout L, SIGNOFF PASS
     - +57.1 (L)
     - 0
     - +9.8 (L, FF)
     - none
     - 0
     - 17,457
     - 3.99% (1.10, 2.01, 0.65, 0.24)
     - `release 2.0, reset stretches <17-release-2.0-reset-stretch.rst>`_
