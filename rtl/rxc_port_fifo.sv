// Crossings of one receive port: data and key FIFOs, overruns, credits and the link handshake.
module rxc_port_fifo
  import rxc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RECEIVE SIDE
  input  logic        rx_word_valid,
  input  data_word_t  rx_word,
  input  logic        rx_key_valid,
  input  key_record_t rx_key,
  input  logic        rx_overrun,
  output logic        rx_linked,
  output logic        rx_link_start,
  output logic [3:0]  rx_credits_returned,

  // CORE SIDE
  output logic        word_valid,
  output data_word_t  word,
  input  logic        word_ready,
  output logic        key_valid,
  output key_record_t key_record,
  input  logic        key_ready,
  output logic        overrun_event,
  output logic        port_flush,
  input  logic        records_empty,
  input  logic        credit_return,
  input  logic        buffer_ready,
  output logic        linked
);

  // The uplink's keys can come one per rx10 cycle in a burst of runts, and
  // a write is only seen as read after the round trip of both pointers.
  localparam int DATA_DEPTH = 4;
  localparam int KEY_DEPTH = PORT == 0 ? 4 : 2;

  typedef enum logic [2:0] {
    CORE_DOWN,      // after a core reset, waits for a request
    CORE_LINKED,
    CORE_DRAIN,
    CORE_FLUSH,
    CORE_HOLD,      // pointers zeroed, four cycles before the acknowledge
    CORE_ACK,
    CORE_SETTLE     // acknowledge dropped, lets the zeroed write pointers arrive
  } core_state_t;

  // handshake levels
  logic        link_request;     // receive register
  logic        link_ack;         // core register
  logic        core_down;        // core register, set by core reset
  logic        request_at_core;
  logic        ack_at_rx;
  logic        down_at_rx;

  // FIFO controls
  logic        rx_link_event;
  logic        core_zero;
  logic        data_wr_en;
  logic        key_wr_en;
  logic        data_full;
  logic        key_full;
  logic        data_empty;
  logic        key_empty;
  logic        reading;

  // overruns and credits
  logic        overrun_toggle;
  logic        overrun_at_core;
  logic        overrun_seen;
  logic [3:0]  returned_binary;
  logic [3:0]  returned_gray;
  logic [3:0]  returned_gray_at_rx;
  logic [3:0]  returned_binary_at_rx;

  core_state_t core_state;
  logic [1:0]  core_count;

  // SYNCHRONIZERS
  rxc_sync #(.WIDTH(2)) u_link_sync_rx (
    .clk (rx_clk),
    .d   ({link_ack, core_down}),
    .q   ({ack_at_rx, down_at_rx})
  );

  rxc_sync #(.WIDTH(1)) u_link_sync_core (
    .clk (core_clk),
    .d   (link_request),
    .q   (request_at_core)
  );

  rxc_sync #(.WIDTH(1)) u_overrun_sync (
    .clk (core_clk),
    .d   (overrun_toggle),
    .q   (overrun_at_core)
  );

  rxc_sync #(.WIDTH(4)) u_credit_sync (
    .clk (rx_clk),
    .d   (returned_gray),
    .q   (returned_gray_at_rx)
  );

  // RECEIVE SIDE LINK
  // The request is not cleared by the receive reset, so that a reset in the
  // middle of a handshake neither withdraws a request that the core is about
  // to acknowledge nor raises one that meets a stale acknowledge. While the
  // core is seen in reset and the acknowledge is low, the reset raises it, as
  // the first cycle after the release would. This gives the request, which
  // has no other reset, a known value after the first reset of both domains.
  assign rx_link_event = rx_rst_n && !rx_linked && link_request && ack_at_rx && !down_at_rx;
  assign rx_link_start = rx_link_event;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_linked <= 1'b0;
      if (down_at_rx && !ack_at_rx) begin
        link_request <= 1'b1;
      end
    end else begin
      if (rx_linked) begin
        if (down_at_rx) begin
          rx_linked <= 1'b0;
        end
      end else if (link_request) begin
        if (rx_link_event) begin
          link_request <= 1'b0;
          rx_linked <= 1'b1;
        end
      end else if (!ack_at_rx) begin
        link_request <= 1'b1;
      end
    end
  end

  // RECEIVE SIDE WRITES
  assign data_wr_en = rx_rst_n && rx_linked && rx_word_valid;
  assign key_wr_en = rx_rst_n && rx_linked && rx_key_valid;

  // toggled per overrun, cleared only when the link completes
  always_ff @(posedge rx_clk) begin
    if (rx_link_event) begin
      overrun_toggle <= 1'b0;
    end else if (rx_rst_n && rx_overrun) begin
      overrun_toggle <= ~overrun_toggle;
    end
  end

  // RETURNED CREDITS AT RX
  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      returned_binary_at_rx[bit_index] = ^(returned_gray_at_rx >> bit_index);
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_credits_returned <= returned_binary_at_rx;
  end

  // CROSSINGS
  rxc_async_fifo #(
    .WIDTH ($bits(data_word_t)),
    .DEPTH (DATA_DEPTH)
  ) u_data_fifo (
    .wr_clk   (rx_clk),
    .wr_clear (rx_link_event),
    .wr_en    (data_wr_en),
    .wr_data  (rx_word),
    .wr_full  (data_full),
    .rd_clk   (core_clk),
    .rd_clear (core_zero),
    .rd_en    (word_valid && word_ready),
    .rd_data  (word),
    .rd_empty (data_empty)
  );

  rxc_async_fifo #(
    .WIDTH ($bits(key_record_t)),
    .DEPTH (KEY_DEPTH)
  ) u_key_fifo (
    .wr_clk   (rx_clk),
    .wr_clear (rx_link_event),
    .wr_en    (key_wr_en),
    .wr_data  (rx_key),
    .wr_full  (key_full),
    .rd_clk   (core_clk),
    .rd_clear (core_zero),
    .rd_en    (key_valid && key_ready),
    .rd_data  (key_record),
    .rd_empty (key_empty)
  );

  // CORE SIDE READS
  assign reading = core_state == CORE_LINKED || core_state == CORE_DRAIN;
  assign word_valid = reading && !data_empty;
  assign key_valid = reading && !key_empty;
  assign linked = core_state == CORE_LINKED;

  // CORE SIDE LINK
  // records_empty is looked at from the fourth cycle of port_flush, so that
  // the buffer manager has seen the flush and a record opened by the last
  // drained word.
  assign core_zero = core_rst_n && core_state == CORE_FLUSH && core_count == 2'd3 && records_empty && buffer_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DOWN;
      core_count <= 2'd0;
      core_down <= 1'b1;
      link_ack <= 1'b0;
      port_flush <= 1'b0;
    end else begin
      case (core_state)
        CORE_LINKED: begin
          if (request_at_core) begin
            core_state <= CORE_DRAIN;
          end
        end

        CORE_DRAIN: begin
          if (data_empty && key_empty) begin
            core_state <= CORE_FLUSH;
            core_count <= 2'd0;
            port_flush <= 1'b1;
          end
        end

        // the FIFO contents belong to frames that the core reset dropped
        CORE_DOWN: begin
          if (request_at_core) begin
            core_state <= CORE_FLUSH;
            core_count <= 2'd0;
            port_flush <= 1'b1;
          end
        end

        CORE_FLUSH: begin
          if (core_count != 2'd3) begin
            core_count <= core_count + 2'd1;
          end else if (core_zero) begin
            core_state <= CORE_HOLD;
            core_count <= 2'd0;
            core_down <= 1'b0;
            port_flush <= 1'b0;
          end
        end

        // A request that fell in the meantime means that the receive side
        // linked on an acknowledge older than this core reset: make it
        // request again.
        CORE_HOLD: begin
          core_count <= core_count + 2'd1;
          if (core_count == 2'd3) begin
            if (request_at_core) begin
              core_state <= CORE_ACK;
              link_ack <= 1'b1;
            end else begin
              core_state <= CORE_DOWN;
              core_down <= 1'b1;
            end
          end
        end

        CORE_ACK: begin
          if (!request_at_core) begin
            core_state <= CORE_SETTLE;
            core_count <= 2'd0;
            link_ack <= 1'b0;
          end
        end

        CORE_SETTLE: begin
          core_count <= core_count + 2'd1;
          if (core_count == 2'd1) begin
            core_state <= CORE_LINKED;
          end
        end

        default: begin
          core_state <= CORE_DOWN;
          core_down <= 1'b1;
        end
      endcase
    end
  end

  // RETURNED CREDITS
  // Credits returned after the zeroing belong to no frame of the new link.
  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      returned_binary <= 4'd0;
      returned_gray <= 4'd0;
    end else if (core_rst_n && credit_return && (reading || core_state == CORE_FLUSH)) begin
      returned_binary <= returned_binary + 4'd1;
      returned_gray <= (returned_binary + 4'd1) ^ ((returned_binary + 4'd1) >> 1);
    end
  end

  // OVERRUN EVENTS
  always_ff @(posedge core_clk) begin
    overrun_seen <= overrun_at_core;
    overrun_event <= core_rst_n && linked && overrun_at_core != overrun_seen;
  end

  // ASSERTIONS
  // Assertions are off while the receive reset is low or unknown, and until
  // the cycle after the first clock edge in reset, so that no random start
  // state is judged. The start values are for simulation, and synthesis
  // drops both registers.
  logic rx_reset_seen = 1'b0;
  logic rx_checks_on = 1'b0;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_reset_seen <= 1'b1;
    end
    rx_checks_on <= rx_reset_seen;
  end

  a_data_room: assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1 || !rx_checks_on)
    !(data_wr_en && data_full))
    else $error("port %0d: data word written to a full FIFO", PORT);
  a_key_room: assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1 || !rx_checks_on)
    !(key_wr_en && key_full))
    else $error("port %0d: key record written to a full FIFO", PORT);

endmodule
