Plan review
===========

The plan was reviewed twice by readers who had only the requirements and
the plan, and who worked concrete cases through it.  Each finding below
holds for the plan as it stood.  The first round is DR-1 to DR-9, the second
R2-1 to R2-5.  Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Six buffer macros in one 92 um row, all pins east: five pin edges touched the next macro's M1 to M4 blockage, about 1,300 pins unroutable.
     - blocking
     - Three facing pairs (MY and R0) around 12 um pin channels, a 128 um row, an east column of 50 um, a wire-only strip under a placement blockage.
     - floorplan check in CI (every pin edge faces at least 10 um); global route without overflow at the buffer pins
   * - DR-2
     - A prefilter reject on port 0 decided before an earlier unicast frame's walk ended; pairing decisions by order swapped the two outcomes.
     - high
     - Tag on every key record, first data word and decision; decisions written by tag.
     - ``test=workload`` and ``test=mixed``: prefilter rejects on port 0 right behind unicast frames still walking, checked frame by frame
   * - DR-3
     - Back-to-back runts on the uplink (one per 14.4 cycles) overran the key queue and port 0's records; every later decision shifted by one.
     - high
     - Credit at the SFD reserves a key slot and a record; a frame without one is discarded whole and counted.
     - ``test=errors``: minimum-gap runts then normal traffic, every frame checked, ``OVERRUNS`` read
   * - DR-4
     - An rx10 reset between a frame's last word and its key stranded the frame, and port 0 waited for it for ever.
     - high
     - On a receive reset, the core drains both crossings and aborts every active record without key or end (see R2-1).
     - ``test=reset_rx10`` and ``test=reset_rxq``: resets at a frame end in mid-traffic, free cells back to 256
   * - DR-5
     - Stale or scanned SRAM words classified traffic after a reset; a zero word hits every key.
     - high
     - One valid flop per rule, cleared by core reset, ANDed into each hit.
     - ``test=reset_core``: core reset in mid-traffic, no rules rewritten, every frame takes the default action; four-state check of the control outputs after reset
   * - DR-6
     - A time load or a ptp reset changed many Gray bits at once; a receive domain could sample a mix.
     - high
     - The count is never loaded; timestamps around a ptp reset are marked invalid.
     - ``test=reset_ptp``: every timestamp consistent with the count or marked invalid
   * - DR-7
     - After a reset of one side, a toggle handshake saw the stale request as new and repeated it.
     - medium
     - The receiving edge register follows its synchronizer while its domain is in reset.
     - ``test=reset_ptp`` and ``test=reset_hclk``: snapshot request, then the reset, first access after release checked
   * - DR-8
     - SRAM input hold repair alone (2,844 pins, about 17 ps each at FF) took most of the hold-buffer plan.
     - medium
     - Plan 6% in total; one write-data register per channel of four rule SRAMs; SRAM inputs from flops on the SRAM's own leaf.
     - hold-buffer report after the clock tree and at sign-off, split into cross-domain, SRAM-pin and scan-shift repairs
   * - DR-9
     - A non-IP key issued at the frame end, followed closely by an IP key, waited three walks, not two.
     - low
     - Record depths derived from three walks of wait plus 70 cycles (plan, "Pending records").
     - ``KEY_WAIT_MAX`` monitor; ``test=workload`` prints ``key_backlog_max``
   * - R2-1
     - A long frame on port 0 whose key the core had taken lost its end to an rx10 reset; it never completed and blocked the port.
     - high
     - Records with key but no end are aborted when their decision returns; the port links again only when it has no active record.
     - ``test=reset_rx10``: reset at byte 700 of a 1,500-byte frame, later frames checked
   * - R2-2
     - After a short rx10 reset the ingress restarted tags and credits while older records were still live, so new frames overwrote them.
     - high
     - Link handshake: the ingress discards until the core has settled every record of the port, then both sides zero tags, pointers and credit counts together.
     - ``test=reset_rx10``: frames with keys taken survive the reset and complete, new frames after it are checked
   * - R2-3
     - An asynchronously asserted reset reached the data inputs of synchronous-reset flops at a random time, so one AHB request could leave with a mix of reset and live fields.
     - high
     - The reset synchronizer's output is registered once more, so assertion and release are launched by the clock and timed.
     - ``test=reset_hclk``: hresetn around a register write, core registers read back whole; static timing of the reset nets
   * - R2-4
     - A crossing bound of the launching period let a FIFO word arrive after the core had read its slot.
     - high
     - Every rx to core path, words and pointers, bounded by one core period.
     - the constraints' ``set_max_delay`` on the crossings, timed at every corner
   * - R2-5
     - A snapshot requested during a ptp reset was absorbed by the following edge register and never answered.
     - medium
     - The hclk side sees the timer's reset state, ends open and new requests with ERROR and realigns the toggles.
     - ``test=reset_ptp``: request during the reset gets ERROR, the next one succeeds
