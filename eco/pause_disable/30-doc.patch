--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -403,8 +403,42 @@
 are those of its frames from enqueue until their last beat leaves.  Every
 completed frame counts in ``RX_FRAMES[p]`` and ``RX_BYTES[p]``.
 
-``pause_req[p]`` rises when the free-cell count falls below ``XOFF`` of
-port p and falls when it rises above ``XON``.  Between the two it holds.
+PAUSE
+~~~~~
+
+While port p is enabled, ``pause_req[p]`` rises when the free-cell count
+falls below ``XOFF`` of the port and falls when it rises above ``XON``.
+Between the two it holds.  A disabled port drops its frames, so its request
+is held low whatever the count.  PAUSE[p] of ``STATUS`` reads the same as
+``pause_req[p]``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - ``PORT_EN[p]``
+     - free-cell count
+     - ``pause_req[p]``
+   * - 0
+     - any
+     - low
+   * - 1
+     - below ``XOFF``
+     - high
+   * - 1
+     - above ``XON``
+     - low
+   * - 1
+     - from ``XOFF`` to ``XON``
+     - as before
+
+The request of a port that a ``CTRL`` write disables falls one core cycle
+after the new ``PORT_EN`` reaches the buffer.  This is the ``core_clk``
+edge just before the one at which ``ahb_hreadyout`` rises to end the
+write's wait states.  With two wait states it is the seventh ``core_clk``
+edge after the ``hclk`` edge that samples the address phase.  A write that
+enables the port again acts at the same edge.  The request starts there
+from low, so it stays low while the count is between the two levels and
+rises only once the count is below ``XOFF``.
 
 Egress
 ~~~~~~
@@ -463,8 +497,8 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x5258_4301
-     -
+     - 0x5258_4302
+     - [7:0] REVISION, [31:8] block code 0x525843
    * - 0x004
      - ``CTRL``
      - RW
@@ -585,6 +619,25 @@
 ``RX_BYTES`` counts the frame's bytes as defined above.  A 9-bit cell field
 read as 256 means all cells.
 
+Identification
+~~~~~~~~~~~~~~
+
+Bits 31:8 of ``ID`` hold the block code, 0x525843, and bits 7:0 an 8-bit
+revision, which tells the releases apart as below.
+
+.. list-table::
+   :header-rows: 1
+
+   * - REVISION
+     - releases
+     - behaviour
+   * - 0x01
+     - 1.0 to 1.2
+     - ``pause_req[p]`` follows the free-cell count whatever ``PORT_EN[p]``
+   * - 0x02
+     - 1.3
+     - ``pause_req[p]`` is held low while ``PORT_EN[p]`` is 0
+
 Rule access
 ~~~~~~~~~~~
 
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -504,7 +504,10 @@
 ~~~~~
 
 ``pause_req[p]`` is a register set when the free count is below
-``XOFF[p]`` and cleared when it is above ``XON[p]``.
+``XOFF[p]`` and cleared when it is above ``XON[p]``.  While ``PORT_EN[p]``
+is 0 it is held low, since a disabled port drops every frame it receives.
+The enable acts in the register's next state, so the output stays a
+register output.
 
 Rings and egress
 ~~~~~~~~~~~~~~~~
@@ -561,8 +564,8 @@
   and none of its records is active, and the port's next tag is then 0.
   An aborted frame gives ``abort_valid`` and a credit, but no completion
   event.
-- ``pause_req[p]`` is set whenever the free count is below XOFF, also when
-  it is above XON.
+- ``pause_req[p]`` is set whenever the free count is below XOFF and
+  ``PORT_EN[p]`` is 1, also when the count is above XON.
 - Each ring keeps 5-bit read and write slots with a wrap bit.  A descriptor
   write wins the ring SRAM over an egress read, so that completion never
   waits.
