Collage-RXC design plan
=======================

Collage-RXC is the receive classifier and frame buffer manager of the zonal
controller.  It takes frames from one 10 Gb/s uplink (port 0) and four
1000BASE-T1 ports (ports 1 to 4), timestamps and grades each frame,
classifies it against the rules of ``MATCH_UNITS`` match units of 64 rules
each, stores it in a 16 KiB cell buffer and hands it to the DMA on a 128-bit
AXI4-Stream.  Rules, thresholds and counters sit behind AHB-Lite.  The block
is built flat in ASAP7 at 1.125 GHz as one level, ``rxc``, with top module
``rxc_top``.

What the ports and registers show is specified in the interface note
(``doc/interface.rst``).  This plan says how the block does it, and derives
its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock
     - function
   * - ``rxc_ingress_10g``
     - ``u_ingress_10g``
     - rx10
     - XGMII-style decode, timestamp at SFD, length grade, FCS check, header parse to the key, packing to 64-bit words
   * - ``rxc_ingress_1g``
     - ``g_ingress_1g[i].u_ingress_1g``
     - rxq
     - the same at one byte a cycle, for ports 1 to 4
   * - ``rxc_ptp_timer``
     - ``u_ptp_timer``
     - ptp
     - free-running count, Gray copy for the receive domains, snapshot
   * - ``rxc_port_fifo``
     - ``g_port_fifo[p].u_port_fifo``
     - rx and core
     - data and key crossings of one port, credit return, link handshake
   * - ``rxc_async_fifo``
     - inside each port FIFO
     - rx and core
     - asynchronous FIFO with Gray pointers
   * - ``rxc_key_queue``
     - ``u_key_queue``
     - core
     - round robin over the ports' key records, multicast prefilter, eight waiting keys
   * - ``rxc_walk_ctrl``
     - ``u_walk_ctrl``
     - core
     - walk timing, rule addresses, key copies per channel, rule access in the maintenance window, monitors
   * - ``rxc_match_unit``
     - ``g_match[u].u_match_unit``
     - core
     - one 64x256 SRAM of 64 rules, 64 valid bits, both keys tested per rule, first hit per key
   * - ``rxc_resolve``
     - ``u_resolve``
     - core
     - lowest unit with a hit wins, default action on a miss, decision records
   * - ``rxc_buffer_mgr``
     - ``u_buffer_mgr``
     - core
     - free list, cell writes to four banks, chain table, pending records, completion, drops, PAUSE
   * - ``rxc_desc_rings``
     - ``u_desc_rings``
     - core
     - eight 32-entry rings in one 256x128
   * - ``rxc_egress``
     - ``u_egress``
     - core
     - ring scheduler, chain walk, bank reads, AXI4-Stream master, cell free
   * - ``rxc_ahb_slave``
     - ``u_ahb_slave``
     - hclk
     - AHB-Lite protocol, local snapshot registers, requests to the core
   * - ``rxc_regs``
     - ``u_regs``
     - core
     - configuration, rule staging, statistics counters, monitors

Two wrappers group units for the top: ``rxc_classifier`` (``u_classifier``:
key queue, walk control, match units, resolve) and ``rxc_frame_buffer``
(``u_frame_buffer``: buffer manager, rings, egress).

Kit cells of a special kind stand behind wrappers, each with the kit cell
or macro named ``u_macro`` or ``u_cell``:

.. code-block:: systemverilog

   rxc_sram_64x256  (clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0])
   rxc_sram_256x128 (clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0])
   rxc_sram_256x32  (clk, ce, we, addr[7:0], wdata[31:0],  rdata[31:0])
   rxc_clock_gate   (clk, enable, scan_en, gclk)          // ICGx1
   rxc_clock_mux    (func_clk, scan_clk, scan_mode, clk)  // scan_clk when scan_mode
   rxc_sync #(WIDTH) (clk, d, q)                          // two flops, no reset
   rxc_reset_sync   (clk, rst_n_in, scan_mode, rst_n)     // three flops

The SRAMs are single-port.  A read (``ce`` high, ``we`` low) gives its word
on ``rdata`` in the next cycle, and the word holds until the next read.
``rdata`` after a write or an idle cycle is not defined, so the logic uses
read data only in the cycle after a read, or registers it then.  A write is
a whole word.  Shared sizes and record formats are in ``rxc_pkg``.

The kit has no multiplexer cell, so ``rxc_clock_mux`` instantiates an
AO22x2 (``u_cell``) with its own select inverter, and each root is the pin
``u_cell/Y``.  ``rxc_reset_sync`` ORs ``scan_mode`` after its third flop,
so that nothing shifted through the chain can reset a domain in scan mode.

Size
----

The block was first estimated at about 50,000 cells.  The first synthesis
gave 84,360 cells at 6 match units, 86,417 at 7 and 85,932 at 8.  The unit
count moves the cell count by under 2%, which is within the noise of
synthesis itself, so no accepted count brings the design nearer the
estimate.  ``MATCH_UNITS`` is therefore 8, the planned count, with 512
rules and 14 SRAMs (8 x 64x256, 5 x 256x128, 1 x 256x32).  The estimate
left out the inverter that synthesis puts behind each of the 22,000 flops
(ASAP7's scan flops have only an inverted output), and it counted the
pending records, the crossings' storage, the 56 counters and the channel
copies of the walk control at a fraction of their size.  The planned size
is therefore about 86,000 cells.  The sign-off ceiling is 100,000.

The RTL was frozen at commit ``0180ed1``.  Later RTL changes name the
report, review finding or failing test that asked for them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - ``core_clk``
     - 888.9 ps
     - chip PLL
     - classifier, buffer, rings, egress, registers, FIFO read sides
   * - ``hclk``
     - 3555.6 ps
     - the same PLL divided by 4, edges aligned with ``core_clk``
     - AHB slave, snapshot request side
   * - ``rx10_clk``
     - 6.4 ns
     - 10G PCS, asynchronous
     - 10G ingress, port 0 FIFO write side
   * - ``rxq_clk``
     - 8 ns
     - quad 1G PCS, asynchronous
     - 1G ingresses, ports 1 to 4 FIFO write sides
   * - ``ptp_clk``
     - 4 ns
     - time reference, asynchronous
     - timer and snapshot capture
   * - ``scan_clk``
     - 10 ns
     - tester, shift only
     - every register, through ``rxc_clock_mux`` at each root

Setup uncertainty is 3% of each period and hold uncertainty 10 ps.

Every root passes ``rxc_clock_mux``, which selects ``scan_clk`` when
``scan_mode`` is high.  Each of the five functional domains has its own
``rxc_reset_sync``: two flops sample the reset input and a third register
drives the domain's ``*_rst_n`` net, so that assertion and release are both
launched by the clock and timed to every register.  A reset that reached
the registers' data inputs at an arbitrary time could split one transfer
between its old and reset values (R2-3).  All other registers reset synchronously from
that net, since ASAP7 has no scan flop with an asynchronous reset.  The
reset therefore acts two to three cycles after the input falls and needs
its clock running.  In shift, ``scan_mode`` holds every synchronized reset
inactive.

Data registers have no reset, and neither have the FIFO pointers, credit
counts and tags, which only the link handshake clears.  Any other register
without reset gets a known value during the reset (the link request, the
timer's count of reset cycles).  Data reaches a valid bit, an enable or a
state only through a term that a reset register holds at zero until the
data is valid.  A four-state simulation of the netlist therefore shows no
unknown control output after reset, although its gates resolve fewer
unknowns than the RTL does.

The RTL assertions are off while their reset net is low or unknown, and
until the cycle after its first low edge, so that neither a start from X
nor one from random values is judged before the reset has acted.

Core and hclk are timed together, with no synchronizer between them.  A
path between them gets one core cycle.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
     - bound
   * - rx10, rxq
     - core
     - FIFO words (read multiplexer), write pointers, link request, overrun toggle, reset state
     - Gray pointers and two-flop synchronizers; words qualified by the synchronized pointer
     - 888 ps
   * - core
     - rx10, rxq
     - read pointers, credit return count, link acknowledge, core reset state
     - Gray counts and two-flop synchronizers
     - 888 ps
   * - ptp
     - rx10, rxq
     - Gray time, timer reset state
     - two-flop synchronizers, steps of one only
     - 4 ns
   * - hclk
     - ptp
     - snapshot request toggle
     - two-flop synchronizer
     - 3.5 ns
   * - ptp
     - hclk
     - snapshot acknowledge toggle, timer reset state, captured count
     - two-flop synchronizers; the count is held data qualified by the toggle
     - 3.5 ns
   * - core
     - ``pause_req``
     - registered levels
     - synchronized by the MACs
     - ``set_max_delay``

A bound of the launching clock's period on the FIFO words would let a word
arrive after the core has read it (review case R2-4), so every path into
the core domain is bounded by one core period.
The pointers get the same bound, so that no pointer arrives at the core
ahead of the word it announces.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Core and receive sides of every port meet in a link handshake, which is the
only way that FIFO pointers, credit counts and tags return to zero.  Domain
resets never clear them directly, so that no pointer jumps by more than one
step while the other side samples it.

Receive side (in ``rxc_port_fifo``):

- after the receive reset, or while the core is seen in reset, the side is
  unlinked.  It waits for the acknowledge to be low, then raises the
  request level.  While the core is seen in reset, the receive reset raises
  it too, so that the request, which no reset clears, is known after the
  first reset of both domains;
- when the acknowledge rises, it sets its write pointers, credit count and
  tag to zero, drops the request and is linked.  The ingress admits frames
  again from the next SFD.

Core side:

- on a rising request, the core keeps reading the port's data and key
  FIFOs until both are empty (what was written before the receive reset is
  complete words and keys), then raises ``port_flush[p]`` to the buffer
  manager;
- the buffer manager aborts every active record of the port that has no
  key, and every record that has a key but no end once its decision comes
  back.  Records with key and end complete normally;
- when the port has no active record, the core sets its read pointers and
  its credit return count to zero, waits four cycles and raises the
  acknowledge; when the request falls it drops the acknowledge and reads
  the port again.

After a core reset the core side skips the drain: its records are already
empty, and the words in the FIFO belong to frames that the reset dropped.
The buffer manager's free list takes 256 cycles to build after a core
reset, so no acknowledge is given before it is ready.

While either side is unlinked the ingress discards every frame, and counts
none of them.  A record is active from its first data word, its key or its
decision, whichever comes first, until it completes.  A credit that the
ingress took for a frame that left nothing in the crossing is simply
forgotten when both counts return to zero.

In the snapshot handshake between hclk and ptp, a receiving edge register
follows its synchronizer while its own domain is in reset, so that a
release never sees a stale toggle as new (DR-7).  A request made during a
timer reset would then never be answered (R2-5).  The hclk side therefore also synchronizes
the timer's reset state.  While it is seen, an open request ends with
ERROR, a new one is refused with an ERROR response, and the hclk side then
waits until both toggles agree before it takes the next request.  The ptp
side follows the request only after two cycles of reset, so that the reset
state always reaches hclk before a toggle that the reset caused.

Ingress
-------

Each ingress decodes its interface, finds the SFD, takes the timestamp in
that cycle, and then runs the frame byte count, the CRC-32, the header
parser and the packer in parallel.

- The packer writes 64-bit words to the data FIFO, the first with ``first``
  set and the frame's tag, the last with ``last`` set and the end status
  (grade, FCS error, code error, jabber).  A frame whose length is a multiple
  of 8 may end on a word with no bytes.  The 10G ingress realigns a frame
  that starts on lane 4 by four bytes.
- The parser follows the byte offsets of the fields of the key.  It writes
  the key record when the L4 destination port has arrived (IPv4 or IPv6
  with TCP or UDP), or else at the frame's end.  Every admitted frame gives
  exactly one key record and exactly one last word.
- At the SFD the ingress takes a credit if fewer than the port's records
  are in use (taken minus returned, four-bit counts).  The tag is the taken
  count modulo the record count.  Without a credit it discards the frame
  and toggles its overrun event.
- The 10G CRC processes 8 bytes a cycle with a masked final word.  The 1G
  ingress processes one byte a cycle.

The data FIFO is 4 words deep.  The fastest writer, the 10G port, gives a
word every 6.4 ns (7.2 core cycles), and the writer sees a read only after
both pointers have crossed, about 4 core and 2 rx10 cycles.  The core
therefore reads a word from every non-empty port FIFO at least once in 6
core cycles.  The key FIFO of port 0 is 4 records deep and those of the 1G
ports 2.  Runts at the smallest gap give a key in every rx10 cycle for a
while, so the uplink needs the deeper one.

Core reset state reaches the receive side as ``core_down``, a core register
that is set by reset and cleared only when the core zeroes its pointers in
the link handshake.  A synchronized copy of the reset level itself could
miss a core reset shorter than a receive cycle and leave the receive side
linked while the core waits for a request.  For the same reason the receive
side links only when the acknowledge is high and ``core_down`` is low, and
a receive reset does not clear its request level.

Classifier
----------

Key queue
~~~~~~~~~

The key queue takes one key record a cycle from the five key FIFOs in round
robin, and reports ``key_taken`` to the buffer manager in the same cycle.
A multicast DMAC that is not broadcast is hashed over two cycles; a rejected
key leaves as a prefilter decision and never enters the queue.  The queue
holds eight keys in arrival order, with the cycle count of each arrival for
the wait monitor.  A record that arrives while the queue is full waits in
its FIFO.  The workload derivation below shows that it never fills.

Walk
~~~~

A walk tests two keys against all 64 rules of every unit, one rule a cycle.
Cycle numbers count from the walk start, when rule 0's address is
registered at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - rule 0's address, chip enable and read at the SRAM inputs; key copies loaded in every channel
   * - i + 1
     - SRAM reads rule i (clock to output 218 ps, 240 ps with the typical-only derate)
   * - i + 2
     - compare flops take hit A, hit B (each ANDed with rule i's valid bit) and the action, straight from the SRAM output
   * - i + 3
     - first-hit state per key (hit, rule index, action)
   * - 67
     - unit result register
   * - 68
     - resolve, first stage: lowest hit within each group of four units
   * - 69
     - resolve, second stage: lowest group, default action on a miss
   * - 70
     - decision records to the buffer manager
   * - 64 to 71
     - maintenance window: at most one rule write or read, address at edge 64, read data at 66
   * - 72
     - next walk may start

The decision latency is 70 cycles against the limit of 76, leaving 6
cycles for stages that timing may still need.  A walk starts as soon as
one key waits and the previous walk has reached cycle 72.  It takes the
two oldest keys, or one key with the B slot empty.

Capacity is 2 keys per 72 cycles, 31.25 Mpps.  The sustained load of
minimum frames on all five ports is 14.88 + 4 x 1.488 = 20.83 Mpps, 67% of
it.

Match unit
~~~~~~~~~~

Each unit holds 64 rules in its 64x256 SRAM and 64 rule valid flops,
cleared by core reset and set or cleared by a rule write.  A hit needs the
valid flop, so that stale SRAM contents never classify traffic after a
reset or scan.  The compare stage computes, for each key,
``&(~((key ^ rule.key) & rule.mask))`` over 112 bits.  The eight units
form two channels of four.  Each channel has its own copy of both keys (224
flops) and its own rule write-data register, which drives the four SRAMs
of the channel, so that hold repair on SRAM inputs sits ahead of the
fanout.

Rule access
~~~~~~~~~~~

``rxc_regs`` holds the 256-bit staging register.  A command goes to the walk
control, which makes the access in the next maintenance window, or at once
if no walk runs.  A write writes the SRAM word and sets the valid flop to
the command's VALID.  A read returns the SRAM word and the valid flop.

Details settled in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hash index is bits 31:26 of the reflected CRC register (shifted
  right, polynomial 0xEDB88320) after the sixth byte, with byte 0 first
  and bit 0 of each byte first.  01:00:5E:00:00:FB gives index 33 and
  33:33:00:00:00:01 gives 23.
- Every key passes both hash stages, so keys reach the queue in the order
  they were taken.  A key is taken only while the waiting keys and the keys
  in the hash stages number fewer than eight.
- The wait monitor counts from the cycle in which the key is taken, so it
  includes the two hash cycles.  The backlog monitor counts the eight places
  only.  Each walk carries its start cycle through the resolve, and the
  latency monitor takes the difference when the A decision leaves.
- The key copies and write-data registers of both channels sit in the walk
  control, one set per channel.  Chip enable, write enable and address are
  registered in each match unit.  These registers are equal from reset on,
  so synthesis must keep registers as written, or it joins them into one
  central flop.
- A rule command is taken at the edge after ``rule_request``.  During a walk
  it reaches the SRAM at edge 64, or at the next edge up to 71 if it comes
  later, and ``rule_done`` is registered two edges after that.
  When no walk runs it reaches the SRAM at the next edge, and a walk that
  would start in the same cycle starts one cycle later.  ``rule_done`` then
  comes 4 cycles after the request.
- A write, and a command whose rule number is 64 x ``MATCH_UNITS`` or more,
  return the staged word and VALID on ``rule_rdata`` and ``rule_rvalid``.
  The staging register therefore reads back unchanged whether or not
  ``rxc_regs`` copies them at ``rule_done``.
- ``key_taken.port`` and the port of every decision come from the key's port
  field, which the ingress fills.

Buffer
------

Cells, chains and the free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 256 cells of 64 bytes.  A cell is striped over the four
256x128 banks: word k of cell c is word c of bank k.  The 256x32 chain
table has one entry per cell.

.. list-table:: Chain entry
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - next cell
   * - 8
     - end of frame
   * - 15:9
     - bytes in the last cell, 1 to 64 (64 as 0)
   * - 31:16
     - 0

The free list is threaded through the same table, with head, tail and
count registers.  After a core reset the table is written with
``next = c + 1`` for all 256 cells (256 cycles), and ``BUF_READY`` rises.
A whole chain returns to the free list with one write, ``next`` of the free
tail set to the chain's head.  The next free cell is read ahead, so that an
allocation takes one cycle.

Pending records
~~~~~~~~~~~~~~~

Each port has a ring of records indexed by tag: 8 for port 0 and 4 for
each 1G port.  A record holds the head and current cell, word position,
byte count, cell count, the end status, the key-taken flag with timestamp,
PCP and tag flag, and the decision.  Records complete in tag order, one a
cycle over all ports in round robin, once end and decision are both known.

The depths follow from the longest time a record is held.  A minimum
non-IP frame's key is written at its end, 51 ns after the SFD at 10 Gb/s,
and crosses in about 10 ns.  It can then wait up to three walks (DR-9:
214 cycles) and takes 70 cycles to its decision, so the record is held
about 51 + 10 + 253 = 314 ns.  Minimum frames start every 67.2 ns on the
uplink, so up to 5 records of port 0 are held at once; 8 gives margin and
a 3-bit tag.  On a 1G port frames start every 672 ns and a record is held
at most 512 + 10 + 253 = 775 ns, so 2 are held at once; 4 are provided.

Completion
~~~~~~~~~~

The outcome follows the order of tests in the interface note.  An enqueued
frame's descriptor is written to its ring, its cells are counted to the
queue, and its credit returns.  A dropped frame's chain returns to the free
list and its credit returns.  Each completion gives one ``completion_t``
event to the counters.

PAUSE
~~~~~

``pause_req[p]`` is a register set when the free count is below
``XOFF[p]`` and cleared when it is above ``XON[p]``.

Rings and egress
~~~~~~~~~~~~~~~~

Ring q occupies addresses ``{q, slot}`` of the 256x128; each ring has
5-bit read and write slot counts and is full at 32.  The egress takes the
highest non-empty ring, reads its descriptor, then reads the frame's cells
word by word from bank 0 to bank 3, following the chain table, and sends
one beat per bank word.  After the last beat it returns the whole chain to
the free list and releases the queue's cells.  ``m_axis_tready`` enters a
two-entry skid buffer, and every output leaves a flop.

Details settled in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The banks are ``g_bank[k].u_bank`` and the chain table ``u_chain``, both
  in ``rxc_buffer_mgr``.  The ring SRAM is ``u_ring_sram`` in
  ``rxc_desc_rings``.
- Every word of a frame but the last carries 8 bytes.  Bytes past
  ``nbytes`` in the last word are stored as zero, and a last word with no
  bytes takes no cell.
- Each port holds one word, and ``word_ready`` is high while that place is
  empty.  Bank writes go ahead of egress reads, in round robin over the
  ports of each bank, and a word that has waited three cycles goes first.
  The write reaches the bank one cycle after its grant.  At ingress rates a
  held word is stored before the next one arrives.
- The free list keeps up to four cells in a prefetch queue and refills it
  every two cycles, using the read-ahead data in the cycle it returns.  The
  build starts with cells 0 to 3 in that queue, so ``free_cells`` counts
  them and reads 256 from reset on.  ``pause_req`` stays low until the
  build ends.
- The chain table serves the build first, then a chain returned to the free
  list, the ports' link and end writes in round robin, the read-ahead and
  the egress walk.
- The write position and counts of the frame being received are kept per
  port.  The record takes head, tail, cell count, length and end status
  from the last word, and counts as ended only once the frame's chain
  writes have been issued, so that none of them can land in a freed cell.
- A frame that finds no free cell keeps counting its bytes, and its cells
  return to the free list when it completes.
- Completion handles one frame at a time, in three cycles.  Test 11 takes
  the queue's cells before the frame is added.  The priority uses
  ``DEFAULT_PRIO`` at completion, the descriptor's rule is 0 on a miss and
  its spare bits are 0.  A dropped frame's ``completion.queue`` is the
  queue of its action.
- ``port_flush[p]`` is taken on its rising edge, as a pulse or a level.
  ``records_empty[p]`` is low from then until the port's store path is idle
  and none of its records is active, and the port's next tag is then 0.
  An aborted frame gives ``abort_valid`` and a credit, but no completion
  event.
- ``pause_req[p]`` is set whenever the free count is below XOFF, also when
  it is above XON.
- Each ring keeps 5-bit read and write slots with a wrap bit.  A descriptor
  write wins the ring SRAM over an egress read, so that completion never
  waits.
- The egress takes the beat count and the last keep from the descriptor
  length, and reads the chain only for the next cell.  The end flag and
  byte count are written as in the chain entry table but not read in
  operation.  A landing buffer of four beats covers the read latency, so
  the egress can read one bank word a cycle.  It looks at the rings again
  only after the chain has been returned.

Host interface
--------------

``rxc_ahb_slave`` runs the AHB-Lite protocol on hclk.  A core register
access is passed to ``rxc_regs`` as a request toggle with address, write
flag and data; the core answers with a response toggle, read data and an
error flag.  Both sides are timed together, so no synchronizer is needed.
The slave holds ``ahb_hreadyout`` low until the response toggle is seen,
and answers ERROR at once when the core is in reset.

- The slave raises the request in the first cycle of the data phase, when
  the write data is there, and only while the two toggles agree.
  ``rxc_regs`` registers the request in the next core cycle, takes a group
  of 32 words in the cycle after that, and answers in the third cycle.
  Every core access therefore takes two wait states.
- The whole range below 0x800 goes to the core, so unmapped addresses there
  also get ERROR while the core is in reset.
- The response error flag is set in core reset.  A transfer cut by a core
  reset too short for the slave to see ends with ERROR all the same.
- In an hclk reset both request toggles are cleared, because the other side
  of each handshake follows them in its own reset, and two followers would
  stay unknown in a four-state simulation.  The core answers within three
  core cycles, so no core request is open when the reset acts.  The write
  flag is cleared with the toggle, so a falling toggle costs one read in
  the core.
- After an hclk reset, and from the time a timer reset is seen, snapshot
  requests are refused until the two snapshot toggles have agreed for 16 hclk cycles
  in a row (57 ns).  This covers one round trip through both synchronizers,
  so an acknowledge still in flight is never taken as an answer.  The count
  runs during the hclk reset, so a request right after a long reset is taken.
- A write to ``TIME_SNAP_CTRL`` while requests are refused gets ERROR
  whatever its data, because the response is due before the data arrives.
  It sets ERROR only when bit 0 is 1.
- Counter events are registered once before the counters.  Each counter and
  each staged rule word has its own ``rxc_clock_gate``, since they load in a
  small share of cycles (64 gates).

Internal interfaces
-------------------

These are the signals between units.  Records use the packed types of
``rxc_pkg``.  Valid and ready follow the usual rule: a transfer happens in
a cycle with both high.

.. code-block:: systemverilog

   // rxc_port_fifo (one per port; rx side on the receive clock)
   input  logic rx_clk, rx_rst_n,                   // rx side
   input  logic core_clk, core_rst_n,               // core side
   // rx side, from and to the ingress
   input  logic        rx_word_valid,  input data_word_t rx_word,
   input  logic        rx_key_valid,   input key_record_t rx_key,
   input  logic        rx_overrun,                  // one-cycle event
   output logic        rx_linked,                   // admit frames only while high
   output logic        rx_link_start,               // one cycle: tags and taken count to zero
   output logic [3:0]  rx_credits_returned,         // binary, synchronized
   // core side
   output logic        word_valid,     output data_word_t word,        input logic word_ready,
   output logic        key_valid,      output key_record_t key_record, input logic key_ready,
   output logic        overrun_event,               // one core cycle per overrun
   output logic        port_flush,                  // drained after a link request
   input  logic        records_empty,               // no active record of the port
   input  logic        credit_return,               // one cycle per completed or aborted frame
   input  logic        buffer_ready,
   output logic        linked

   // classifier (key queue, walk control, match units, resolve) to the rest
   input  logic [4:0]        key_valid,  input key_record_t key_record [5],  output logic [4:0] key_ready,
   output logic              key_taken_valid,  output key_taken_t key_taken,
   output logic [2:0]        decision_valid,   output decision_t decision [3],  // A, B, prefilter
   input  logic [63:0]       mcast_hash,
   input  action_t           default_action,
   input  logic              rule_request,     // one cycle
   input  logic              rule_write,  input logic [8:0] rule_number,
   input  logic              rule_valid,  input logic [255:0] rule_wdata,
   output logic              rule_done,        // one cycle
   output logic [255:0]      rule_rdata,  output logic rule_rvalid,
   input  logic              monitor_clear,
   output logic [3:0]        backlog_max,
   output logic [7:0]        latency_max,
   output logic [15:0]       wait_max,
   output logic [31:0]       walk_count

   // buffer manager, rings and egress to the rest
   input  logic [4:0]        word_valid,  input data_word_t word [5],  output logic [4:0] word_ready,
   input  logic              key_taken_valid,  input key_taken_t key_taken,
   input  logic [2:0]        decision_valid,   input decision_t decision [3],
   input  logic [4:0]        port_flush,
   output logic [4:0]        records_empty,
   output logic [4:0]        credit_return,
   output logic              buffer_ready,
   input  logic [4:0]        port_enable,
   input  logic [2:0]        default_prio,
   input  logic [8:0]        queue_allot [8],  input logic [8:0] queue_thresh [8],
   input  logic [8:0]        xoff [5],         input logic [8:0] xon [5],
   output logic              completion_valid, output completion_t completion,
   output logic              abort_valid,      output logic [2:0] abort_port,
   output logic              tx_frame,         // one cycle per frame sent
   output logic [8:0]        free_cells,
   output logic [4:0]        pause_req,
   // AXI4-Stream master
   output logic [127:0] m_axis_tdata, output logic [15:0] m_axis_tkeep,
   output logic m_axis_tlast, output logic m_axis_tvalid, input logic m_axis_tready,
   output logic [81:0] m_axis_tuser, output logic [2:0] m_axis_tdest

   // rxc_ahb_slave (hclk) and rxc_regs (core)
   output logic        host_req_toggle,  output logic host_write,
   output logic [11:2] host_addr,        output logic [31:0] host_wdata,
   input  logic        host_rsp_toggle,  input logic [31:0] host_rdata,
   input  logic        host_error,
   input  logic        core_in_reset     // core register, timed to hclk

   // rxc_ptp_timer
   output logic [31:0] time_gray,        // ptp domain, Gray coded
   output logic        ptp_in_reset,     // ptp domain register
   input  logic        snap_req_toggle,  // from hclk
   output logic        snap_ack_toggle,  output logic [31:0] snap_value

Floorplan
---------

The outline was fixed from the synthesis at ``MATCH_UNITS`` = 8: 87,596
cells with 12,883 um2 of cell area, and 19,822 um2 of macros (eight
64x256, five 256x128 and one 256x32).  At 52% starting utilization the core
needs 62,890 um2, 307.1 x 204.8 um at 1.5:1.  The height is rounded up to
95 x 2.16 um, because 2.16 um is a whole number of rows (0.27 um) and of M4
tracks (0.048 um), so that macros flush with the north edge keep their pins
on tracks, and the width follows at 1.5:1.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - core
     - 307.80 x 205.20 (63,161 um2, 51.8% at the start)
   * - die
     - 312.12 x 209.52 (65,395 um2), the core inset by 2.16 on every side
   * - match array
     - 181.00 x 95.62, flush with the north and east core edges
   * - buffer row
     - 127.96 x 84.00, flush with the south edge, its east end 50.00 from the east edge
   * - egress column
     - 50.00 x 109.58, on the east edge under units 5 and 7
   * - wire strip
     - 7.50 high, under the south row of the match array and over the buffer row
   * - macro halo
     - 1.0 on every side, kept free of rows
   * - pin keep-out
     - 2.0 beyond the halo, in front of each 64x256 pin edge

All coordinates below are in the die, whose origin is the SW corner.

Macros
~~~~~~

Every SRAM has its signal pins on one long edge on M4: west in R0, east in
MY.  Macros are found by master name and ordered by instance name, and
every pin edge faces a channel.

- Match array.  Each group of four units shares one key copy and one
  write-data register in the walk control, so units 0 to 3 face the west
  channel (x 162.21 to 186.21) and units 4 to 7 the east channel (x 252.71
  to 276.71), each group in two rows.  Each unit 2k stands in MY on the
  left and 2k+1 in R0 on the right, the lower index in the north row, and
  units 1 and 4, and 3 and 6, stand back to back.  Each channel holds the
  compare flops, first-hit state and key copy of its units.
- The two rows stand 2.016 um apart (42 M4 tracks).  Where they abutted,
  the read data pins at the foot of a north unit and the control pins at
  the head of the unit below could not both be reached.
- The 64x256 has a signal pin on every M4 track of its pin edge.  In front
  of each such edge the halo and the pin keep-out (3 um in all) have no
  rows, and the match channels are 24 um wide, so that 18 um of rows
  remain in each.
- Buffer row.  Three facing pairs, MY on the left and R0 on the right,
  around 12 um channels: bank 0 and bank 1, bank 2 and bank 3, then the
  ring SRAM and the chain table nearest the egress column.  The row runs
  from x 132.00 to 259.96, under the match array, whose west edge is at
  x 128.96.
- Egress column.  Frames leave the banks and the ring SRAM eastward to the
  ``m_axis_`` pins, so the egress, the ring control and the output flops
  take the column between the buffer row and the east edge (x 259.96 to
  309.96, y 2.16 to 111.74).  The match array is 181 um wide at six and at
  eight units, because it holds two groups of four either way, so the
  buffer row keeps its place under it and the column keeps its width.  At
  eight units, match units 6 and 7 fill the NE corner that was placed at six,
  and the column is the only placed region east of the row.  It also
  takes part of the counters that the egress and the buffer manager feed
  (run 04: 1,720 um2 of cells on its 5,479 um2, 340 of them egress).
- Wire strip.  A placement blockage from x 132.00 to 259.96 and y 104.24
  to 111.74 has no rows, so that both match channels open into free wiring.
  The 18 um between the strip and the buffer row is placed normally, and
  holds the buffer manager's decision and write side next to the channel
  mouths and the bank channels.
- Every macro is flush with a core edge or at least 14 um from it, because
  shorter rows beside a macro lose their taps.  Macro origins lie on the
  0.048 um M4 track pitch in y.

Standard cells are not fenced.  The timing-driven placer puts them where
their data flows, and the picture of run 04 shows the result: the 10G and
1G ingresses and the FIFO write sides under the north pins, the FIFO read
sides and the key queue west of the match array, the walk control and
the compare logic in the two match channels, and the buffer manager
between the port FIFOs and the bank channels, because it takes every
FIFO word and writes the banks.  The register block lands in the egress
column and beside the resolve, next to the rule staging that feeds the
channels' write-data registers and the counters that the egress and
buffer manager increment.  The AHB slave is small and sits between its
south pins and the register block.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - stretch
   * - north
     - ``rx10_*``, ``rxq_*``, ``ptp_*``, ``pause_req``
     - from 10 um to the match array
   * - east
     - ``m_axis_*``
     - from 10 um to the match array
   * - south
     - ``ahb_*``, ``hresetn``, and ``hclk`` at x = 4
     - from 12 um to the buffer row
   * - west
     - ``scan_*``, and ``core_clk`` and ``core_rst_n`` at y = 4 and 8
     - from 16 um up

Pins sit on M4 and M6 on the east and west edges and on M5 on the north
and south edges, at least two tracks apart.  The M7 supply straps run out to
the die edge, and pins on M7 shorted to them.  Signals use M2 to M7.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the rows
     - 0.12
     - 5.4
   * - M5
     - straps over each SRAM, joined to its M4 supply stripes
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh and the block's supply pins, to the die edge
     - 0.544
     - 10.8

The M6 to M7 vias use a cut pitch of 0.08 um, because the default array
breaks the V6 spacing rule.  Taps (TAPCELL_ASAP7_75t_R) stand 50 um apart
in each row, offset by 25 um in the next, and at both ends of every row
piece, so that no cell is more than 25 um from a tap on either of its wells.

Scan
~~~~

After the floorplan every flop becomes its scan twin (SDFH or SDFL of the
same drive and Vt), with SE on ``scan_en``.  After global placement the
flops are sorted by clock tree, each tree along a Hilbert curve over the
core, and the list is cut into 24 chains of equal length (one flop apart).
A DLLx1 lockup latch, clocked by the last flop of the old tree, stands
wherever a chain changes tree.  A chain never ends on a flop that samples a
port or another tree, so no synchronizer's first stage drives a
``scan_out``.  With eight match units the chains hold 925 and 926 flops,
with four lockup latches in all.

Clock tree
~~~~~~~~~~

Each root mux drives a tree of its own, built on the placed design.  The
tree buffers (BUFx8, BUFx12 and BUFx16f) and the five root muxes are SLVT:
with LVT cells the core_clk tree reached 340 ps at SS, and 300 ps with
SLVT.  Nets above the leaves route on M6 and M7, and the tree is estimated
on M5 wires.  The builder keeps skew within 60 ps.  At eight units the
latest core_clk sink arrives at 326 ps at SS on the final parasitics (run
05), 24 ps under the limit of 350.  The farthest SRAMs, units 4 and 5 in
the NE corner, stand where they stood at six units, and units 6 and 7 lie
nearer the root below them, so the tree needed no new trunk.

- SRAM clocks.  The SRAM clock pins are taken off before the tree is built,
  since the builder would balance them apart from their registers.  Each
  SRAM then gets a branch of two SLVT BUFx12: one beside the driver of a
  tree net one to three levels above the leaf that clocks most of its own
  address, enable and read registers, and one at its clock pin.  The level
  is chosen so that the SRAM arrives nearest 10 ps before that leaf, which
  eases both the 50 ps hold at its inputs and the rule read.  The clock pin
  lies at the head of the pin edge, up to 80 um from those registers, and a
  stub from the leaf net itself arrived 90 to 140 ps late.
- hclk.  SLVT delay buffers on the functional input of the hclk root mux
  bring its mean arrival within 5 ps of core_clk's at TT.  They stand ahead
  of the mux, so that scan_clk keeps the arrivals that the builder gave it.
  The hclk path has more wire and fewer cells than core_clk's and slows
  less from FF to SS, so the match is made between the corners.
- scan_clk.  Its tree reaches the five muxes at different times (about 80
  to 200 ps at SS), so that the five trees end together in shift and
  capture.

Once the tree stands, the constraints are read again, so that the port
budgets count from the registers' mean arrival.  Setup is then repaired at
SS, and hold at SS, TT and FF with 5 ps of margin, with the flow SDC, so
that shift and capture paths are repaired too.  Both are repaired once more
on the global routes, hold with 10 ps of margin, because the extracted
wires came out up to 10 ps faster than the global routes foretold.

Routing and finish
~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, with a quarter of every layer held back in
global routing, and the run stops on overflow.  The kit's technology LEF
states no antenna rules, so the antenna check finds nothing and no diodes
are needed.  After detailed routing, timing is repaired once more on
extracted wires, which came out up to 10 ps faster than the global routes
on long port wires, and the changes are routed.  Every gap in the rows then
gets a filler of its row's Vt, and the taps stay.  The database, DEF and
netlist are written before the last extraction, and the GDS is streamed
from the DEF with the kit's cell layouts as instances.  The kit has no
layout for the SRAMs, so they keep the pins of their LEF and stand as
black boxes.

Checks
~~~~~~

``make check-floorplan`` reads the placed DEF and ``flow/settings.tcl`` and
fails unless: the core has the size above, cells and macros fill 50 to 60%
of it, every macro is R0 or MY with 10 um free in front of its pin edge and
a partner across its channel, macros are flush with the core edge or 14 um
from it and on tracks, the arrays are in their corners, no cell lies in a
halo or the strip, every port is on its edge, the two clocks are within
10 um of the SW corner, the 24 chains trace from ``scan_in`` to
``scan_out`` through every scan flop within 10% of each other and change
tree only at a latch, and nothing lies above M7.
``make check-floorplan-selftest`` runs it on a bad floorplan kept in
``tests/cases/floorplan_bad`` and fails unless each broken rule is caught.

Verification
------------

A reference model in SystemVerilog (``model/``) is written from this plan
and the interface note.  The top-level testbench (``tb/``) is written from
the same documents, apart from the RTL, and checks every frame against the
model.  Its workload run sends minimum frames at line rate on all five
ports, the uplink alternating start lanes 0 and 4, and prints:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
     - bound
   * - ``FIGURE offered_mpps``
     - frames sent on all ports per microsecond over the measured window
     - at least 20.8
   * - ``FIGURE classified_mpps``
     - frames classified per microsecond over the same window
     - at least 20.8
   * - ``FIGURE key_backlog_max``
     - ``KEY_BACKLOG_MAX`` read at the end
     - at most 5
   * - ``FIGURE decision_latency_max``
     - ``DECISION_LATENCY_MAX`` read at the end
     - at most 76

Checks beyond sign-off
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command does not measure clock skew and insertion, the Vt mix,
the hold-buffer split, the scan chains in simulation or unknown outputs
after reset, so we check these with scripts of our own.  The three layout
reports read the latest database after the clock tree (``CHECK_DB`` names
another), and each check fails when a limit is exceeded or when it cannot
run.

.. list-table::
   :header-rows: 1

   * - make target
     - what is measured
     - limit
   * - ``clock-report``
     - per functional clock, the spread of the late rising arrival over every register clock pin (flops, lockup latches and SRAMs)
     - 80 ps
   * -
     - core_clk insertion, the latest of these arrivals
     - 350 ps
   * -
     - the largest arrival difference between an hclk and a core_clk register on a path between the two clocks
     - 30 ps
   * - ``vt-report``
     - SLVT cells over all standard cells, taps and fill aside; utilization is printed against the floorplan's figures
     - 28%
   * - ``hold-report``
     - area of the buffers that hold repair added (``hold<N>``) over standard-cell area
     - 10%
   * - ``scan-sim``
     - every chain shifts its own random stream from ``scan_in`` to ``scan_out`` in as many cycles as the chain report lists flops, inverted when that count is odd
     - exact
   * - ``xcheck``
     - no X or Z on ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tdest``, ``pause_req``, ``ahb_hreadyout`` or ``ahb_hresp`` in 4,000 core cycles after all five resets, with four frames and four register accesses
     - none

The clock report works at SS with parasitics estimated from placement.
``CHECK_CORNER=TT`` or ``FF`` loads that corner alone, and ``CHECK_SPEF``
reads extracted parasitics instead.  Skew compares late arrivals only, so
that the 5% derate of the constraints does not count as skew.

The hold report counts each buffer once, in the first class that one of the
registers it serves falls in.  The registers are found forward through
repeaters and up to four levels of logic.

- SRAM pin: a macro input.
- Scan shift: an SI or SE pin, or a lockup latch.  This comes before the
  domain test, because a chain that changes tree also changes domain.
- Cross-domain: the register's clock root differs from that of a register
  on the buffer's input side, or the register is a synchronizer's first
  stage.
- Functional: the rest, output ports included.

The scan shift runs on the routed netlist once there is one, else on the
placed netlist, with ``scan_mode`` and ``scan_en`` high.  The four-state
check runs on the RTL from X, and on a netlist when ``XCHECK_NETLIST``
names one.  ``make selftest`` runs every check on a bad case kept in
``tests/cases`` and fails unless the check fails for the reasons that the
case lists.
