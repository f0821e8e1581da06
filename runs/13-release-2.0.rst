Run 13: release 2.0
===================

Release 2.0 is the 1.25 GHz grade of release 1.3.  The run came in two
parts on one build folder, as run 11 did.

Part 1, commit ``566eac3``
--------------------------

Commit ``566eac3`` was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there: the five
layouts two at a time on 8 threads each, then the views, own checks and
whole sign-off of each release, one sign-off at a time.  It ended after
9,806 s (2 h 43 min) with exit 2:

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rxc_port_prio: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rxc_spare_cells: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rxc_pause_disable: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF FAIL rxc_1g25 (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

Routed DEFs (sha256):

.. code-block:: text

   338c38ab194f10f109c988bcf1cbfc30a844b892b4c57cd67d3749d48702804b  build/rxc/final.def
   1a13c47862030af9617beb21b4f549c1faeff419c50d42e1fc7d8238d8cd9909  build/port_prio/final.def
   5ae9889cf5a94e75920e807a0963f0be2bb1e4dbcd54cffb292803ac451bdd5e  build/spare_cells/final.def
   b7551fa58fb2165097fc5c181ab4a9cc1ff6daf286d14177aa58a3b86a9b4381  build/pause_disable/final.def
   a1586973e8e576f2806af961d66bc5afa8df47901df8c89927dcd83ce474a33d  build/grade/final.def

The first four are those of run 11, so releases 1.0 to 1.3 rebuilt bit for
bit, and their sign-off figures are run 11's (setup at SS +87.0, +77.4,
+77.3 and +52.3 ps; hold in shift at FF +0.56, +1.48, +1.53 and +1.53 ps).
The fifth is layout C of run 12.

The grade failed the frozen check against release 1.3's routed DEF:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 392 s
         fail pins: 421 changes: ahb_haddr[10] (was M5 127.728 0.0 127.752 0.084, is M5 128.112 0.0 128.136 0.084), ...
         fail pin_order: 398 changes: ahb_haddr[3] (was bottom edge after ahb_hready, is bottom edge after ahb_haddr[9]), ...

The ports and the outline held, but the pin placer, run afresh on the
grade's netlist, chose other tracks and another order within each edge,
since its choice follows the netlist.  Run 12 had run the frozen check on
none of the trial layouts.  Every other check passed on layout C, with the
figures of run 12 (setup +48.6 ps func at SS, hold +6.8 ps at FF in both
modes, IR 1.28% VDD and 1.22% VSS, 130.6 mW).

The fix, commit ``1865bf1``
---------------------------

The grade's floorplan no longer runs the pin placer.  ``grade/pins.tcl``
gives each of the 524 signal pins release 1.3's layer, rectangle and
placement status, in database units; ``flow/pins_from_def.py`` writes it
from release 1.3's routed DEF (``make grade-pins``), and it is committed so
that the grade's flow needs no layout of releases 1.1 to 1.3.  Database
calls set the shapes, because the pin placer centres a pin on a whole unit
and could not give the 69-unit widths of the east and west M6 pins (a
first try with it left 124 pins one unit off).  The floorplan fails on a
port without a pin.  Release 1.0's floorplan runs the pin placer as before:
make rebuilt release 1.0's routed DEF with ``338c38ab...`` after the
change.

The grade's flow then gave layout D, with the same netlist, settings and
margins as layout C:

.. code-block:: text

   corner check      wns_ps       tns_ps  failing
   SS     setup        58.2          0.0        0
   SS     hold         13.9          0.0        0
   FF     hold          6.3          0.0        0
   route: Number of violations = 0

Layout D's routed DEF is ``5c53273a51c72a1ed7da86694a0cf705d0ce57b922f23932dde34e03d4f4836d``
in the working checkout and in the release clone.  Its abstract, timing
models and picture are committed in ``1865bf1``.

Part 2, commit ``1865bf1``
--------------------------

``1865bf1`` was pulled into the same clone, and ``make grade-signoff
SIGNOFF_FLAGS=--record`` ran on the same build folder: the grade's flow
from the floorplan, its views and their check, the SDC difference, the own
checks, the spare and spare access checks, the whole sign-off and the
comparison with the flow.  It ended after 2,505 s with exit 2:

.. code-block:: text

   SIGNOFF FAIL rxc_1g25 (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record
   pass frozen: ports, pins, pin_order, outline 0 changes
   pass setup/func/SS 0.070193 ns, m_axis_tready to u_frame_buffer.u_egress.skid_data[77]/D
   pass setup/shift/SS 0.7006 ns
   pass hold/func/FF 0.003014 ns, channel_wdata[187] to g_match[5] SRAM wd_in[187]
   pass hold/shift/SS 0.001503 ns, pass hold/shift/TT 0.000927 ns
   fail hold/shift/FF -0.001923 ns, scan_in[1] to u_regs.g_counter[53].count[13]/SI; 1 of 47320 endpoints miss
   pass drop/VDD 1.0111 %, drop/VSS 1.0516 % at clkbuf_leaf_169__06906_ (165.942, 151.47)
   pass total power 130.4 mW (TT, workload)

Own checks on layout D, all passed: skew core_clk 52.9 ps at SS (others 8
to 13 ps), insertion 336.7 ps, hclk boundary 27.3 ps, SLVT 5.04%, hold
buffers 3.57% (SRAM pins 1.29, scan 1.19, cross-domain 0.88, other 0.22),
24 chains of 926 to 927 flops with the shift simulation passing, the
four-state check at 800 ps, the floorplan check (utilization 55.6%), the
views check (24 arcs within 0.4 ps), the spare check (68 groups, 0.84%,
reach 29.0 um, every kind free within 30 um) and the spare access check
(3,261 pins with access, 3 XOR2 outputs without, blocked by design wiring
only).  The hand-off SDC differs from release 1.3's in 23 lines (func) and
6 lines (shift).

Release 2.0 is therefore not signed off.  Hold in shift at FF misses by
1.9 ps on ``scan_in[1]``, where the flow read at least +6.3 ps; with the
pins moved to release 1.3's places the scan inputs reach other first
flops than in layout C, which had +6.8 ps.  The cause of the gap is not
yet found, and the aim of 5 ps is missed also at SS and TT in shift and at
FF in func.  The miss stands in ``signoff/pending``.

CI (``bash .ci/run`` with an empty HOME) passed on clean clones of
``cbe72dd`` (565 s) and ``1865bf1`` (685 s), each beside the release run.
Not run: ``make grade-correlation`` on layout D (it follows the sign-off),
a single uninterrupted ``make signoff`` of ``1865bf1``.
