Runs
====

One row for each run that decided something.  Slack is the worst at SS on
core_clk unless the record says otherwise; hold is the worst over SS, TT
and FF; area is standard-cell area without taps and fill.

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
     - `first whole sign-off <03-first-signoff.rst>`_
