--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -327,7 +327,20 @@
      - FLOW_TAG, delivered in ``m_axis_tuser``
 
 A frame's priority is PRIO if PRIO_OVERRIDE is set, otherwise the PCP of a
-tagged frame, otherwise ``DEFAULT_PRIO``.
+tagged frame.  An untagged frame without an override takes PRIO[p] of
+``PORT_PRIO`` if EN[p] is set for its ingress port p, otherwise
+``DEFAULT_PRIO``.  Every EN bit is clear after a core reset, so untagged
+frames then take ``DEFAULT_PRIO`` on every port.  The priority is used by
+the threshold test (test 11 below) and is delivered in ``m_axis_tuser``
+bits 65:63.  It has no other use, and the queue is still chosen by QUEUE of
+the action.
+
+The priority is taken from the registers when the frame completes.  After a
+write to ``PORT_PRIO``, a frame whose SFD arrives after the write's response
+takes the new value, and a frame that completed before the write takes the
+old one.  A frame in flight between the two, with its SFD before the
+response and its completion after the write, may take either value.  These
+are up to 8 frames on port 0 and 4 on each 1G port.
 
 A multicast DMAC (bit 0 of byte 0 set) that is not broadcast is first tested
 against the 64-bit hash table.  The index is bits 31:26 of the CRC-32 of the
@@ -487,6 +500,11 @@
      - RW
      - 0
      - [8:0] RULE, [12] WRITE, [13] VALID, [31] BUSY (RO)
+   * - 0x028
+     - ``PORT_PRIO``
+     - RW
+     - 0
+     - [4p+2:4p] PRIO and [24+p] EN of port p, p = 0 to 4 (other bits read 0 and ignore writes)
    * - 0x040 + 4i
      - ``RULE_DATA[i]``, i = 0 to 7
      - RW
@@ -636,3 +654,16 @@
      - the AHB slave and the snapshot request side reset; ``ahb_hreadyout`` is high and no transfer is taken; the core keeps running
    * - ``ptp_rst_n``
      - the time count restarts from 0; timestamps are marked invalid around it; an open snapshot request ends with ERROR
+
+After a core reset, an access to a core register whose address phase is
+sampled at or before the fourth ``core_clk`` edge after ``core_rst_n``
+rises gets an ERROR response.  The core has left reset after that edge, and
+the first access taken finds the configuration registers at their reset
+values, so ``PORT_PRIO`` reads 0.
+
+The core keeps its registers through ``hresetn`` alone, ``PORT_PRIO``
+among them.  A transfer whose address phase is sampled at one of the first
+three ``hclk`` edges after ``hresetn`` rises is not taken.  It completes
+with OKAY and no wait state, a read returns 0 and a write is ignored.  The
+first transfer taken reads the kept value.  A write to a core register that
+``hresetn`` cuts in its wait states may or may not have been made.
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -546,10 +546,16 @@
 - A frame that finds no free cell keeps counting its bytes, and its cells
   return to the free list when it completes.
 - Completion handles one frame at a time, in three cycles.  Test 11 takes
-  the queue's cells before the frame is added.  The priority uses
-  ``DEFAULT_PRIO`` at completion, the descriptor's rule is 0 on a miss and
-  its spare bits are 0.  A dropped frame's ``completion.queue`` is the
-  queue of its action.
+  the queue's cells before the frame is added.  The descriptor's rule is 0
+  on a miss and its spare bits are 0.  A dropped frame's
+  ``completion.queue`` is the queue of its action.
+- The priority is formed at completion, in the cycle that fetches the
+  record, and registered in ``test_prio``.  It is the action's PRIO on an
+  override, otherwise the PCP of a tagged frame, otherwise the completing
+  port's field of ``PORT_PRIO`` when its EN bit is set, and otherwise
+  ``DEFAULT_PRIO``.  The port's PRIO and EN are picked with
+  ``select_port_onehot`` as an AND-OR, as the port's write state is, which
+  keeps the core_clk path into ``test_prio`` short.
 - ``port_flush[p]`` is taken on its rising edge, as a pulse or a level.
   ``records_empty[p]`` is low from then until the port's store path is idle
   and none of its records is active, and the port's next tag is then 0.
@@ -660,6 +666,7 @@
    output logic              buffer_ready,
    input  logic [4:0]        port_enable,
    input  logic [2:0]        default_prio,
+   input  logic [2:0]        port_prio_level [5],  input logic [4:0] port_prio_enable,
    input  logic [8:0]        queue_allot [8],  input logic [8:0] queue_thresh [8],
    input  logic [8:0]        xoff [5],         input logic [8:0] xon [5],
    output logic              completion_valid, output completion_t completion,
