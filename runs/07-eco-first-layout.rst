Run 07: first layout of the per-port priority ECO
=================================================

Release 1.0 was rebuilt first, in this checkout from an empty build folder
(``make signoff``, commit ``a80374f`` plus the ECO's files, which no
release stage reads).  The routed DEF has the sha256 that a clean build of
the release sources gave before:

.. code-block:: text

   338c38ab194f10f109c988bcf1cbfc30a844b892b4c57cd67d3749d48702804b  build/rxc/final.def

The whole sign-off of that rebuild gave SIGNOFF PASS (30 passed, frozen,
antenna, levels and faults not applicable), and all 21 figures that
``runs/signoff.csv`` holds for release 1.0 came out equal to the file's
precision: 87,582 synthesized cells, 15,794.5 um2 of cells, 978,529 um of
wire, setup slack +87.0 ps (func, SS), hold slack +0.6 ps (shift, FF),
117.672 mW.

The ECO stages then ran on that database (commit ``e4d1f1e``): the patched
copy was synthesized, equivalence found 20 added and 23 changed registers
in three rounds and proved the rest equal, and the edit imported 444 cone
gates and 20 scan flops and swept 247 gates.  All twenty new flops went
into chain 5 (946 flops against 925 and 926 on the others).  On global
routes two changed ends, ``u_regs.stage_words[0][1]`` and ``[2]``, read
-229.7 and -135.4 ps at SS, so setup repair ran with every start cell held
as dont_touch: it put in 75 buffers and one hold buffer and sized new cells
alone.  On the flow's extraction after routing the worst setup was +90.8 ps
at SS and the worst hold +7.4 ps at FF, the same ends as in release 1.0.
A second build of the ECO gave a bit-identical repaired database.

Findings
--------

The own checks on this layout all passed, but three figures had moved for
reasons that the ECO could avoid.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 07
     - cause
   * - hclk against core_clk at the boundary registers, FF
     - 18.5 ps
     - 23.3 ps
     - up to four new flops on one core_clk leaf, which also clocks boundary registers in the register file
   * - ``pause_req`` clock-to-output in the SS model
     - 516 to 575 ps
     - 564 to 642 ps
     - the read cone of ``STATUS`` hung straight on the ``pause_req`` flops, whose nets also run to the ports
   * - start cells moved
     - 
     - 2, by one site
     - setup repair held start cells in size but not in place

The sign-off of this layout (``make eco-signoff SIGNOFF_FLAGS=--record``)
was stopped after 25 minutes, once these were known, to make room for the
fixed layout.  By then it had given:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file eco/port_prio/views/rxc_top.lef
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  structure    7 of 7 items passed, 176 s
   PASS  bench        20 of 20 items passed, 184 s
   PASS  design       14 of 14 items passed, 212 s
   PASS  crossings    10 of 10 items passed, 571 s
   PASS  coverage     8 of 8 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 726 s
   FAIL  frozen       6 of 7 items passed, 1188 s
           fail placement: 2 changes: _10602_ (was 142.236 92.07 MX, is 142.182 92.07 MX),
           u_classifier.u_walk_ctrl.channel_key_b[185]$_DFFE_PP_ (was 180.792 124.2 MY, is 180.738 124.2 MY)
   PASS  equiv        6 of 6 items passed, 1246 s
   PASS  grid         7 of 7 items passed, 1256 s
   PASS  placement    4 of 4 items passed, 1412 s
   PASS  gatesim      24 of 24 items passed, 1518 s

The mutants of the patched copy drew the same 30 and 20 as release 1.0's
and left the same eight survivors.  The remaining checks (DRC, LVS, slack,
clocks, IR and the goals among them) did not run on this layout.

Fixes
-----

- A start net that the cones read and that reaches an output port through
  repeaters gives them a branch buffer beside its driver (five
  ``pause_req`` nets).
- A clock leaf takes one new flop at most.
- Start cells are locked from before setup repair until the new cells are
  legal.

A trial of the first two fixes (commit ``e50df18``) gave ``pause_req``
arrivals at or below release 1.0's and the hclk boundary at 12.4 ps (SS)
and 19.7 ps (FF).  With the lock added (commit ``ca26879``), a second trial
had no start cell moved or resized, 247 removed and 539 added, against the
DEFs of run 06 and the trial.  Run 08 is that layout, built and signed off
from a clean checkout.
