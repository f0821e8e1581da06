Collage-RXC interface
=====================

Collage-RXC receives frames on one 10 Gb/s uplink (port 0) and four
1000BASE-T1 ports (ports 1 to 4), classifies each frame against 512 rules,
stores it in a cell buffer and hands it to the DMA on a 128-bit AXI4-Stream.
This note gives what is seen at the ports and the registers, enough to verify
the block from.  Sizes, pipelines and derivations are in the design plan.

Ports
-----

Every input is sampled and every output launched on the rising edge of the
clock named in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx10_clk``
     - in
     - 1
     -
     - 10G receive clock, 156.25 MHz
   * - ``rx10_rst_n``
     - in
     - 1
     - async
     - 10G ingress reset, active low
   * - ``rx10_rxd``
     - in
     - 64
     - rx10_clk
     - XGMII-style data, lane i in bits 8i+7 to 8i
   * - ``rx10_rxc``
     - in
     - 8
     - rx10_clk
     - XGMII-style control, bit i for lane i
   * - ``rxq_clk``
     - in
     - 1
     -
     - 1G receive clock, 125 MHz, shared by the four ports
   * - ``rxq_rst_n``
     - in
     - 1
     - async
     - 1G ingress reset, active low, all four ports
   * - ``rxq_rxd``
     - in
     - 32
     - rxq_clk
     - GMII-style data, port 1 in bits 7 to 0 up to port 4 in bits 31 to 24
   * - ``rxq_rxdv``
     - in
     - 4
     - rxq_clk
     - data valid, bit 0 for port 1
   * - ``rxq_rxer``
     - in
     - 4
     - rxq_clk
     - receive error, bit 0 for port 1
   * - ``ptp_clk``
     - in
     - 1
     -
     - time reference, 250 MHz, one tick each 4 ns
   * - ``ptp_rst_n``
     - in
     - 1
     - async
     - timer reset, active low
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - frame bytes, byte 0 in bits 7 to 0
   * - ``m_axis_tkeep``
     - out
     - 16
     - core_clk
     - byte enables, all ones except on the last beat
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - sink accepts the beat
   * - ``m_axis_tuser``
     - out
     - 82
     - core_clk
     - frame descriptor, constant over the frame (see below)
   * - ``m_axis_tdest``
     - out
     - 3
     - core_clk
     - queue of the frame
   * - ``pause_req``
     - out
     - 5
     - core_clk
     - PAUSE request level, bit p for port p
   * - ``hclk``
     - in
     - 1
     -
     - host clock, 281.25 MHz, ``core_clk`` divided by 4, rising edges aligned
   * - ``hresetn``
     - in
     - 1
     - async
     - host interface reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz in shift
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in function; 1 selects ``scan_clk`` at every clock root and holds the resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - scan_clk
     - chain ends; ``scan_out`` is low until the chains are stitched in layout

The receive clocks and ``ptp_clk`` may each be up to 100 ppm off their
nominal frequencies, as Ethernet allows.

Receive interfaces
------------------

10G ingress
~~~~~~~~~~~

A frame starts with the start control character (0xFB, control bit set) on
lane 0 or on lane 4, followed by preamble bytes (0x55) and the start frame
delimiter (0xD5), which is the last byte before the destination address.
Any number of preamble bytes is accepted, and the SFD is found as the first
0xD5 data byte after the start.  The frame ends at the terminate character
(0xFD, control bit set) on any lane.  Idle (0x07) fills the gaps.  Between
frames every character other than a start on lane 0 or 4 is ignored (for
example the error character 0xFE, or a sequence ordered set).

- A control character inside a frame, other than terminate or start, is
  stored as a byte and marks the frame as a code error (for example the
  error character 0xFE).
- A start character inside a frame ends that frame there as a code error,
  and the new start is not taken.
- A control character between the start and the SFD drops the run, and a
  start character there is not taken as a new start.
- A second SFD in one word is not taken and not counted.  This can only
  happen when a frame of at most 2 bytes ends in lanes 0 to 3 and the next
  starts on lane 4 with at most 2 preamble bytes.

1G ingress
~~~~~~~~~~

A frame is the run of bytes with ``rxq_rxdv`` high.  It starts with
preamble bytes and the SFD (0xD5); bytes before the SFD are skipped.
``rxq_rxer`` high with ``rxq_rxdv`` high, in the preamble too, marks a code
error in that frame.  A run that ends before an SFD is ignored.  After an
rxq reset a port waits for ``rxq_rxdv`` low before it looks for a frame, so
that a payload byte of 0xD5 is never taken as an SFD.

Frames
~~~~~~

The frame is counted from the first byte of the destination address to the
last byte of the FCS.  Its length grade is the size class in the table.

.. list-table::
   :header-rows: 1

   * - grade
     - length (bytes)
     - outcome
   * - 0
     - under 64
     - runt, dropped
   * - 1
     - 64
     -
   * - 2
     - 65 to 127
     -
   * - 3
     - 128 to 255
     -
   * - 4
     - 256 to 511
     -
   * - 5
     - 512 to 1023
     -
   * - 6
     - 1024 to 1522
     -
   * - 7
     - over 1522
     - oversize, dropped

A frame of 2049 bytes or more is a jabber.  Its ingress stores the first
2048 bytes, ends it as oversize (grade 7) with no FCS check, and ignores the
rest of it.  On the uplink a start character ends that rest, and the start
is not taken.  A frame with a wrong FCS is dropped.  A frame of fewer than 4
bytes has no whole FCS and counts as an FCS error, not as a runt.  The FCS is delivered with
the frame.

Every frame is timestamped at its SFD with the on-block time, a free-running
32-bit count of 4 ns ticks.  The timestamp is the count as seen in the
receive clock domain.  It lies 5 to 6 ticks behind the count at the time
the SFD is at the input pins on the uplink, and 7 ticks on a 1G port, or one
tick more or less where a ``ptp_clk`` edge falls in the synchronizer's window
at the ``rxq_clk`` edge that samples the count, which happens now and then
when the two clocks are a few ppm apart.
Timestamps are marked invalid from the time that a ``ptp_rst_n`` assertion
reaches a receive domain until 8 receive cycles after its release, and for
8 receive cycles after a receive reset.

Admission
~~~~~~~~~

Port 0 can hold 8 frames between SFD and completion, and each 1G port 4.
A frame whose SFD finds all of its port's places taken is discarded whole at
the ingress and counted in ``OVERRUNS``.

Classification key
~~~~~~~~~~~~~~~~~~

The key is 112 bits.  Bit 0 is the least significant.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - source
   * - 111:64
     - DMAC
     - bytes 0 to 5; byte 0 in bits 111:104
   * - 63:61
     - PCP
     - outer tag (TPID 0x8100 or 0x88A8 at bytes 12 and 13); 0 when untagged
   * - 60:49
     - VID
     - outer tag; 0 when untagged
   * - 48:33
     - EtherType
     - the first type field after at most two tags, each with TPID 0x8100 or 0x88A8 (bytes 12 and 13 for the outer tag, 16 and 17 for the inner)
   * - 32:25
     - IP protocol
     - IPv4 protocol or IPv6 next header; 0 for non-IP
   * - 24:19
     - DSCP
     - IPv4 TOS or IPv6 traffic class, upper 6 bits; 0 for non-IP
   * - 18:3
     - L4 destination port
     - TCP (6) or UDP (17) only, IPv4 first fragments only; 0 otherwise
   * - 2:0
     - ingress port
     - 0 to 4

IPv4 is EtherType 0x0800 with version 4, and its header length comes from
IHL.  An IHL below 5 gives no L4 port.  IPv6 is EtherType 0x86DD, and no
extension header is followed.  A field that lies wholly or partly beyond
the end of a short frame is 0.

Rules and classification
~~~~~~~~~~~~~~~~~~~~~~~~

A rule is 256 bits: key in bits 111:0, mask in bits 223:112 and action in
bits 255:224.  A rule hits a key when it is valid and the key equals the
rule's key in every bit that the mask sets.  Rule number n (0 to
64 x ``MATCH_UNITS`` - 1) lies in unit n / 64 at index n mod 64.  Of the
rules that hit, the lowest number wins.  A key that hits no rule takes
``DEFAULT_ACTION``.  Every rule is invalid after a core reset.

.. list-table:: Action
   :header-rows: 1

   * - bits
     - field
   * - 0
     - DROP
   * - 3:1
     - QUEUE
   * - 4
     - PRIO_OVERRIDE
   * - 7:5
     - PRIO
   * - 15:8
     - reserved, write 0, carried unchanged
   * - 31:16
     - FLOW_TAG, delivered in ``m_axis_tuser``

A frame's priority is PRIO if PRIO_OVERRIDE is set, otherwise the PCP of a
tagged frame, otherwise ``DEFAULT_PRIO``.

A multicast DMAC (bit 0 of byte 0 set) that is not broadcast is first tested
against the 64-bit hash table.  The index is bits 31:26 of the CRC-32 of the
six DMAC bytes (the Ethernet FCS polynomial, initial value all ones, bytes
in order with least significant bit first, no final inversion).  A frame
whose table bit is 0 is dropped by the prefilter and takes no rule.

Buffer and queues
~~~~~~~~~~~~~~~~~

The buffer holds 256 cells of 64 bytes.  A frame takes cells as its data
arrives, before its decision.  It completes, in its port's order, once its
end and its decision are both known.  It is then dropped or enqueued, by the
first of these tests that applies:

.. list-table::
   :header-rows: 1

   * - order
     - test
     - counter
   * - 1
     - port disabled in ``CTRL``
     - ``DISABLED_DROPS``
   * - 2
     - code error
     - ``CODE_ERRORS[p]``
   * - 3
     - FCS error
     - ``FCS_ERRORS[p]``
   * - 4
     - runt
     - ``RUNTS[p]``
   * - 5
     - oversize or jabber
     - ``OVERSIZE[p]``
   * - 6
     - the frame found no free cell
     - ``NOCELL_DROPS``
   * - 7
     - prefilter reject
     - ``PREFILTER_DROPS``
   * - 8
     - action DROP
     - ``RULE_DROPS``
   * - 9
     - ring of its queue full (32 frames whose descriptors the egress has not yet read)
     - ``RING_FULL_DROPS``
   * - 10
     - cells of the queue plus the frame's exceed ``QUEUE_ALLOT[q]``
     - ``ALLOT_DROPS``
   * - 11
     - priority 0 to 3, and ``QUEUE_ALLOT[q]`` minus the cells of the queue is below ``QUEUE_THRESH[q]``
     - ``THRESHOLD_DROPS``
   * - 12
     - none: enqueued on ring q
     - ``ENQUEUED[q]``

A dropped frame's cells return to the free list at once.  A queue's cells
are those of its frames from enqueue until their last beat leaves.  Every
completed frame counts in ``RX_FRAMES[p]`` and ``RX_BYTES[p]``.

``pause_req[p]`` rises when the free-cell count falls below ``XOFF`` of
port p and falls when it rises above ``XON``.  Between the two it holds.

Egress
~~~~~~

The egress serves the rings by strict priority, ring 7 first, and sends
each frame whole before it looks again.  A frame is sent as beats of 16
bytes, ``m_axis_tkeep`` all ones except on the last beat, where its low
bits are set for the bytes present.  ``m_axis_tuser`` and ``m_axis_tdest``
are constant over a frame.  ``m_axis_tvalid`` never falls without a
handshake, and the payload holds while ``m_axis_tready`` is low.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - timestamp
   * - 32
     - timestamp valid
   * - 46:33
     - length in bytes
   * - 49:47
     - ingress port
   * - 52:50
     - length grade
   * - 53
     - rule hit
   * - 62:54
     - rule number (0 on a miss)
   * - 65:63
     - priority
   * - 81:66
     - FLOW_TAG of the action

Registers
---------

The block answers every address in its 4 KiB window; ``ahb_haddr[11:0]``
is decoded.  Only 32-bit accesses (``ahb_hsize`` = 2) are accepted; any
other size gets an ERROR response.  Reads of unmapped addresses return 0,
and writes to them are ignored, with an OKAY response.  Bits outside a
register's fields read 0 and ignore writes.  Bursts are taken as
single transfers.  Core registers (below 0x800) are answered after 2 to 4
wait states.  While the core is in reset, every access to them gets an
ERROR response.  Registers from 0x800 live on the host clock and answer
without wait states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5258_4301
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_001F
     - [4:0] PORT_EN
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] BUF_READY, [8:4] PORT_LINKED, [20:16] PAUSE
   * - 0x00C
     - ``DEFAULT_ACTION``
     - RW
     - 0
     - action taken on a miss
   * - 0x010
     - ``DEFAULT_PRIO``
     - RW
     - 0
     - [2:0]
   * - 0x018
     - ``MCAST_HASH_LO``
     - RW
     - 0
     - table bits 31:0
   * - 0x01C
     - ``MCAST_HASH_HI``
     - RW
     - 0
     - table bits 63:32
   * - 0x020
     - ``RULE_CMD``
     - RW
     - 0
     - [8:0] RULE, [12] WRITE, [13] VALID, [31] BUSY (RO)
   * - 0x040 + 4i
     - ``RULE_DATA[i]``, i = 0 to 7
     - RW
     - 0
     - staged rule bits 32i+31 to 32i
   * - 0x080 + 8q
     - ``QUEUE_ALLOT[q]``
     - RW
     - 256
     - [8:0] cells
   * - 0x084 + 8q
     - ``QUEUE_THRESH[q]``
     - RW
     - 0
     - [8:0] cells
   * - 0x0C0 + 4p
     - ``PAUSE_LEVEL[p]``
     - RW
     - 0x0040_0020
     - [8:0] XOFF, [24:16] XON
   * - 0x0E0
     - ``MON_CTRL``
     - WO
     -
     - [0] write 1 to clear ``KEY_BACKLOG_MAX``, ``DECISION_LATENCY_MAX``, ``KEY_WAIT_MAX``, ``WALK_COUNT`` and the least of ``FREE_CELLS``.  Reads 0
   * - 0x0E4
     - ``KEY_BACKLOG_MAX``
     - RO
     - 0
     - most keys waiting for a walk at once
   * - 0x0E8
     - ``DECISION_LATENCY_MAX``
     - RO
     - 0
     - most cycles from walk start to decision record
   * - 0x0EC
     - ``KEY_WAIT_MAX``
     - RO
     - 0
     - most cycles from a key's arrival in the queue to its walk start
   * - 0x0F0
     - ``FREE_CELLS``
     - RO
     -
     - [8:0] now, [24:16] least since the monitors were cleared
   * - 0x0F4
     - ``WALK_COUNT``
     - RO
     - 0
     - walks started
   * - 0x100 + 0x20p + 4i
     - port counters, p = 0 to 4
     - RO
     - 0
     - i = 0 ``RX_FRAMES``, 1 ``RX_BYTES``, 2 ``FCS_ERRORS``, 3 ``CODE_ERRORS``, 4 ``RUNTS``, 5 ``OVERSIZE``, 6 ``OVERRUNS``, 7 ``ABORTS``
   * - 0x1C0 + 4i
     - drop counters
     - RO
     - 0
     - i = 0 ``PREFILTER_DROPS``, 1 ``RULE_DROPS``, 2 ``THRESHOLD_DROPS``, 3 ``ALLOT_DROPS``, 4 ``NOCELL_DROPS``, 5 ``RING_FULL_DROPS``, 6 ``DISABLED_DROPS``, 7 ``TX_FRAMES``
   * - 0x200 + 4q
     - ``ENQUEUED[q]``
     - RO
     - 0
     - frames enqueued on ring q
   * - 0x800
     - ``TIME_SNAP_CTRL``
     - RW
     - 0
     - write [0] = 1 to request; read [0] BUSY, [1] VALID, [2] ERROR
   * - 0x804
     - ``TIME_SNAP_VALUE``
     - RO
     - 0
     - the count captured by the last snapshot

Counters are 32 bits, count up, wrap, and are cleared only by a core reset.
``RX_BYTES`` counts the frame's bytes as defined above.  A 9-bit cell field
read as 256 means all cells.

Rule access
~~~~~~~~~~~

To write a rule, the host writes its eight ``RULE_DATA`` words, then
``RULE_CMD`` with WRITE = 1, the rule number and VALID.  To read one, it
writes ``RULE_CMD`` with WRITE = 0; when BUSY has fallen, ``RULE_DATA``
holds the rule and ``RULE_CMD`` VALID its valid bit.  BUSY rises with the
command and falls once the SRAM access is made, within 80 core cycles.  A
write to ``RULE_CMD`` or ``RULE_DATA`` while BUSY is set gets an ERROR
response and changes nothing.  A rule number at or above
64 x ``MATCH_UNITS`` is ignored, and BUSY falls at once.

Time snapshot
~~~~~~~~~~~~~

A write of 1 to ``TIME_SNAP_CTRL`` sets BUSY and clears VALID and ERROR.
The count is captured in the ``ptp_clk`` domain; then BUSY falls, VALID
rises and ``TIME_SNAP_VALUE`` holds the count.  A request written while
BUSY is set is ignored.  A request written while the timer is in reset, or
while the two sides realign after a reset, gets an ERROR response, sets
ERROR and clears VALID, and leaves BUSY low.  A request still open when a timer reset is seen ends with BUSY low
and ERROR set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - rule write or read while a walk runs
     - made in the walk's maintenance window (cycles 64 to 71); the walk in progress uses the old rule, the next walk the new one
   * - counter read in the cycle of an increment
     - the read returns the value before the increment; the increment is kept
   * - monitor clear in the cycle of a new maximum
     - the clear wins; the new maximum is seen again from the next event
   * - two ports writing one bank, or a port and the egress
     - both are served; the order is free and nothing is seen at the ports
   * - two frames completing in one cycle
     - one completes per cycle, ports in round robin; the order between ports is free
   * - frame end and decision in one cycle
     - the frame completes in a later cycle; the outcome is the same
   * - AHB access to a core register during a core reset
     - ERROR response; a transfer in flight when the core reset arrives ends with ERROR
   * - snapshot request during a timer reset
     - ERROR response and ERROR status, no capture
   * - ``m_axis_tready`` low at the last beat while another ring fills
     - the frame ends first; the scheduler picks again after the last beat

Resets
------

Each reset input acts on its own domain alone.  A reset may be asserted at
any time, while the other clocks run.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - buffer, rings, rules' valid bits, counters, monitors and configuration return to their reset values; ``m_axis_tvalid`` and ``pause_req`` are low; AHB accesses to core registers get ERROR.  The ingresses discard frames until the core has left reset and its free list is built (about 260 cycles), and start again at a frame boundary
   * - ``rx10_rst_n``, ``rxq_rst_n``
     - that ingress stops at the third receive clock edge after the first edge that samples the pin low.  A frame of its ports whose end and key were written into the port's FIFO to the core before then completes normally, even where the core reads them after the reset.  The other frames of its ports are aborted, their cells are freed, and ``ABORTS[p]`` counts those of them with a word or the key already written.  A frame's end and key are written 3 cycles of ``rxq_clk`` after the edge that samples its last byte on a 1G port, and 6 or 7 cycles of ``rx10_clk`` after it on the uplink, or one more where frames with fewer than two preamble bytes arrive at the smallest gap.  The core reads the end 3 core cycles after the write, or 4 where the write meets a core clock edge.  The cell that a byte opens is counted in the free-cell count at most 9 core cycles after the byte's word is written, and that write comes at most 10 cycles of ``rxq_clk`` after the edge that samples the byte on a 1G port, and 7 cycles of ``rx10_clk``, or 8 as above, on the uplink.  The ports take frames again at the first SFD after the core has settled every frame of the port
   * - ``hresetn``
     - the AHB slave and the snapshot request side reset; ``ahb_hreadyout`` is high and no transfer is taken; the core keeps running.  A pulse across one or two ``hclk`` edges acts only after the pin has risen, from the third or the second edge after the rise respectively.  A transfer whose address phase is sampled at an edge between the rise and the moment that the reset acts is taken, and the reset may cut it.  A cut transfer ends with OKAY, and a cut write may or may not have been made.  Only a pulse across three edges or more holds the slave in reset at each of the first three edges after the rise
   * - ``ptp_rst_n``
     - the time count restarts from 0; timestamps are marked invalid around it; an open snapshot request ends with ERROR
