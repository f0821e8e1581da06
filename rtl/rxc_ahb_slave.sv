// AHB-Lite slave of the register window, with the time snapshot request side.
module rxc_ahb_slave (
  input  logic        hclk,
  input  logic        hclk_rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,            // [11:2] decoded
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hburst,           // bursts are taken as single transfers
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CORE REGISTERS
  output logic        host_req_toggle,
  output logic        host_write,
  output logic [11:2] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_rsp_toggle,
  input  logic [31:0] host_rdata,
  input  logic        host_error,
  input  logic        core_in_reset,

  // TIME SNAPSHOT
  output logic        snap_req_toggle,
  input  logic        snap_ack_toggle,      // ptp domain
  input  logic [31:0] snap_value,           // ptp domain, held while the acknowledge is stable
  input  logic        ptp_in_reset          // ptp domain
);

  localparam logic [2:0]  HSIZE_WORD = 3'd2;
  localparam logic [11:2] SNAP_CTRL_ADDR = 10'h200;    // 0x800
  localparam logic [11:2] SNAP_VALUE_ADDR = 10'h201;   // 0x804

  // The toggles must agree for this many cycles in a row before a request is
  // taken after a reset. It covers a round trip through both synchronizers
  // (about 27 ns), so that an acknowledge still in flight from before the
  // reset is never taken as the answer to a new request.
  localparam int QUIET_CYCLES = 16;

  typedef enum logic [2:0] {
    READY,          // data phase ends this cycle with OKAY, or no transfer
    CORE_ISSUE,     // request to the core once the last one is answered
    CORE_WAIT,      // waiting for the response toggle
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        size_ok;
  logic        core_access;
  logic        snap_ctrl_write;
  logic        core_idle;
  logic        access_write;
  logic [11:2] access_addr;
  logic        snap_write_phase;
  logic        snap_refused_phase;

  logic        snap_ack_sync;
  logic        ptp_reset_sync;
  logic        snap_ack_seen;
  logic        snap_busy;
  logic        snap_valid;
  logic        snap_error;
  logic        snap_realign;
  logic [3:0]  snap_quiet;
  logic [31:0] snap_value_q;
  logic        snap_refusing;
  logic        snap_request;
  logic        snap_refused;
  logic        ack_event;
  logic        toggles_agree;
  logic        quiet_done;
  logic        req_toggle_next;
  logic        busy_next;
  logic        valid_next;
  logic        error_next;
  logic        realign_next;
  logic [3:0]  quiet_next;
  logic [31:0] value_next;
  logic [31:0] local_rdata;

  // ADDRESS PHASE
  assign accept = (state == READY || state == ERROR_SECOND) && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = ahb_hsize == HSIZE_WORD;
  assign core_access = !ahb_haddr[11];
  assign snap_ctrl_write = ahb_hwrite && ahb_haddr[11:2] == SNAP_CTRL_ADDR;
  assign core_idle = host_req_toggle == host_rsp_toggle;

  // SNAPSHOT SYNCHRONIZERS
  rxc_sync u_ack_sync (
    .clk (hclk),
    .d   (snap_ack_toggle),
    .q   (snap_ack_sync)
  );

  rxc_sync u_ptp_reset_sync (
    .clk (hclk),
    .d   (ptp_in_reset),
    .q   (ptp_reset_sync)
  );

  // SNAPSHOT NEXT STATE
  assign ack_event = snap_ack_sync != snap_ack_seen;
  assign quiet_done = snap_quiet == 4'(QUIET_CYCLES - 1);
  assign snap_refusing = ptp_reset_sync || (snap_realign && !quiet_done);
  assign snap_request = snap_write_phase && ahb_hwdata[0];
  assign snap_refused = snap_refused_phase && ahb_hwdata[0];

  always_comb begin
    req_toggle_next = snap_req_toggle;
    busy_next = snap_busy;
    valid_next = snap_valid;
    error_next = snap_error;
    value_next = snap_value_q;

    // A written 1 clears VALID, whether the request is taken or refused.
    if (ptp_reset_sync) begin
      if (snap_busy || snap_request || snap_refused) begin
        busy_next = 1'b0;
        error_next = 1'b1;
      end
      if (snap_request || snap_refused) begin
        valid_next = 1'b0;
      end
    end else begin
      if (ack_event && snap_busy) begin
        busy_next = 1'b0;
        valid_next = 1'b1;
        value_next = snap_value;
      end

      if (snap_request && !snap_busy) begin
        req_toggle_next = !snap_req_toggle;
        busy_next = 1'b1;
        valid_next = 1'b0;
        error_next = 1'b0;
      end

      if (snap_refused) begin
        valid_next = 1'b0;
        error_next = 1'b1;
      end
    end
  end

  // REALIGNMENT
  // The quiet count runs through an hclk reset as well, so that a request in
  // the first cycle after a long reset is taken.
  assign toggles_agree = snap_ack_sync == (hclk_rst_n ? req_toggle_next : 1'b0);

  always_comb begin
    quiet_next = snap_quiet;
    if (ptp_reset_sync || !toggles_agree) begin
      quiet_next = '0;
    end else if (!quiet_done) begin
      quiet_next = snap_quiet + 4'd1;
    end

    realign_next = snap_realign;
    if (ptp_reset_sync || !hclk_rst_n) begin
      realign_next = 1'b1;
    end else if (quiet_done) begin
      realign_next = 1'b0;
    end
  end

  // Local reads see the state after this cycle, so that a read right behind
  // a snapshot request already shows BUSY.
  always_comb begin
    local_rdata = '0;
    if (ahb_haddr[11:2] == SNAP_CTRL_ADDR) begin
      local_rdata = {29'd0, error_next, valid_next, busy_next};
    end else if (ahb_haddr[11:2] == SNAP_VALUE_ADDR) begin
      local_rdata = value_next;
    end
  end

  // TRANSFER STATE
  always_comb begin
    state_next = state;
    case (state)
      READY, ERROR_SECOND: begin
        state_next = READY;
        if (accept) begin
          if (!size_ok) begin
            state_next = ERROR_FIRST;
          end else if (core_access) begin
            state_next = core_in_reset ? ERROR_FIRST : CORE_ISSUE;
          end else if (snap_ctrl_write && snap_refusing) begin
            // The response is due before the data, so every write is refused.
            state_next = ERROR_FIRST;
          end
        end
      end

      CORE_ISSUE: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (core_idle) begin
          state_next = CORE_WAIT;
        end
      end

      CORE_WAIT: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (core_idle) begin
          state_next = host_error ? ERROR_FIRST : READY;
        end
      end

      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end

      default: begin
        state_next = READY;
      end
    endcase
  end

  // REGISTERS
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      access_write <= 1'b0;
      access_addr <= '0;
      snap_write_phase <= 1'b0;
      snap_refused_phase <= 1'b0;

      // The core answers within three core cycles, so no request is open
      // here. If the toggle falls, the core makes one read, which changes
      // nothing. Both toggles get known values in reset, because the other
      // side of each handshake follows this one in its own reset.
      host_req_toggle <= 1'b0;
      host_write <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;

      // The edge register follows its synchronizer, and the side realigns
      // after the reset so that no stale toggle is taken as an answer.
      snap_req_toggle <= 1'b0;
      snap_ack_seen <= snap_ack_sync;
      snap_busy <= 1'b0;
      snap_valid <= 1'b0;
      snap_error <= 1'b0;
      snap_value_q <= '0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == READY || state_next == ERROR_SECOND;
      ahb_hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
      snap_write_phase <= accept && size_ok && !core_access && snap_ctrl_write && !snap_refusing;
      snap_refused_phase <= accept && size_ok && !core_access && snap_ctrl_write && snap_refusing;

      if (accept) begin
        access_write <= ahb_hwrite;
        access_addr <= ahb_haddr[11:2];
      end

      // Read data is taken in every wait cycle, so that only the state
      // depends on the response toggle.
      if (accept && size_ok && !core_access && !ahb_hwrite) begin
        ahb_hrdata <= local_rdata;
      end else if (state == CORE_WAIT) begin
        ahb_hrdata <= host_rdata;
      end

      // Write data is held through the wait states, so it is taken here. The
      // core samples these only in the cycle after the toggle changes.
      if (state == CORE_ISSUE) begin
        host_write <= access_write;
        host_addr <= access_addr;
        host_wdata <= ahb_hwdata;
      end
      if (state == CORE_ISSUE && state_next == CORE_WAIT) begin
        host_req_toggle <= !host_req_toggle;
      end

      snap_req_toggle <= req_toggle_next;
      snap_ack_seen <= snap_ack_sync;
      snap_busy <= busy_next;
      snap_valid <= valid_next;
      snap_error <= error_next;
      snap_value_q <= value_next;
    end
  end

  always_ff @(posedge hclk) begin
    snap_realign <= realign_next;
    snap_quiet <= quiet_next;
  end

endmodule
