// 1G receive path of one port: decode, admission, packing, FCS check and key parse.
module rxc_ingress_1g
  import rxc_pkg::*;
#(
  parameter int PORT = 1
) (
  input  logic        rxq_clk,
  input  logic        rxq_rst_n,
  input  logic [7:0]  rxd,
  input  logic        rxdv,
  input  logic        rxer,

  // TIME
  input  logic [31:0] time_gray,
  input  logic        ptp_in_reset,

  // PORT FIFO
  input  logic        rx_linked,
  input  logic        rx_link_start,
  input  logic [3:0]  rx_credits_returned,
  output logic        rx_word_valid,
  output data_word_t  rx_word,
  output logic        rx_key_valid,
  output key_record_t rx_key,
  output logic        rx_overrun
);

  localparam logic [3:0]  RECORDS = 4'd4;
  localparam logic [7:0]  CHAR_SFD = 8'hD5;
  localparam logic [11:0] JABBER_BYTES = 12'd2048;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    DISCARD       // rest of a jabber, or of a run cut by a reset
  } decode_state_t;

  // FUNCTIONS
  function automatic logic [2:0] grade_of(input logic [11:0] length);
    if (length < 12'd64) begin
      return 3'd0;
    end else if (length == 12'd64) begin
      return 3'd1;
    end else if (length < 12'd128) begin
      return 3'd2;
    end else if (length < 12'd256) begin
      return 3'd3;
    end else if (length < 12'd512) begin
      return 3'd4;
    end else if (length < 12'd1024) begin
      return 3'd5;
    end else if (length <= 12'd1522) begin
      return 3'd6;
    end
    return 3'd7;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] state;
    state = crc ^ {24'd0, data};
    for (int step = 0; step < 8; step++) begin
      state = state[0] ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
    end
    return state;
  endfunction

  logic          flush;
  logic [7:0]    rxd_q;
  logic          rxdv_q;
  logic          rxer_q;
  logic [31:0]   time_now;
  logic          time_valid;

  // decode
  decode_state_t state;
  logic [11:0]   frame_length;
  logic          frame_code;
  logic          frame_admitted;
  logic          sfd_found;
  logic          frame_byte;
  logic          frame_end;
  logic [3:0]    taken;
  logic [3:0]    in_use;
  logic          admit;
  logic          kept;

  // decoded byte
  logic          start_event;
  logic          byte_event;
  logic          end_event;
  logic [7:0]    byte_data;
  logic [2:0]    end_grade;
  logic          end_code;
  logic          end_jabber;
  logic [2:0]    start_tag;
  logic [31:0]   start_stamp;
  logic          start_stamp_valid;

  // frame
  logic [2:0]    frame_tag;
  logic [31:0]   frame_stamp;
  logic          frame_stamp_valid;
  logic [31:0]   crc;
  logic [11:0]   offset;
  logic [31:0][7:0] header;
  logic [7:0]    port_high;
  logic          key_done;
  logic [63:0]   word_bytes;
  logic [3:0]    word_fill;
  logic          word_first;
  logic          word_full_out;
  logic [7:0]    length_present;
  logic [6:0]    l4_offset;
  logic          l4_low_hit;
  logic          l4_eligible;
  key_t          key;
  logic          outer_tag;

  assign flush = !rxq_rst_n || !rx_linked;

  // INPUT REGISTERS
  always_ff @(posedge rxq_clk) begin
    rxd_q <= rxd;
    rxdv_q <= rxdv;
    rxer_q <= rxer;
  end

  rxc_rx_time u_time (
    .clk          (rxq_clk),
    .rst_n        (rxq_rst_n),
    .time_gray    (time_gray),
    .ptp_in_reset (ptp_in_reset),
    .time_now     (time_now),
    .time_valid   (time_valid)
  );

  // DECODE
  // A receive error anywhere in the run, preamble included, marks the frame.
  assign sfd_found = (state == IDLE || state == PREAMBLE) && rxdv_q && rxd_q == CHAR_SFD;
  assign frame_byte = state == FRAME && rxdv_q && frame_length != JABBER_BYTES;
  assign frame_end = state == FRAME && (!rxdv_q || frame_length == JABBER_BYTES);

  // ADMISSION
  assign in_use = taken - rx_credits_returned;
  assign admit = sfd_found && rx_linked && in_use < RECORDS;
  assign kept = frame_admitted && rx_linked;

  always_ff @(posedge rxq_clk) begin
    if (rx_link_start) begin
      taken <= 4'd0;
    end else if (rxq_rst_n && admit) begin
      taken <= taken + 4'd1;
    end
  end

  always_ff @(posedge rxq_clk) begin
    if (!rxq_rst_n) begin
      state <= DISCARD;
      frame_admitted <= 1'b0;
      rx_overrun <= 1'b0;
    end else begin
      rx_overrun <= sfd_found && rx_linked && !admit;
      frame_admitted <= sfd_found ? admit : kept;
      case (state)
        IDLE, PREAMBLE: begin
          if (!rxdv_q) begin
            state <= IDLE;
          end else if (sfd_found) begin
            state <= FRAME;
          end else begin
            state <= PREAMBLE;
          end
        end

        FRAME: begin
          if (!rxdv_q) begin
            state <= IDLE;
          end else if (frame_length == JABBER_BYTES) begin
            state <= DISCARD;
          end
        end

        default: begin
          if (!rxdv_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rxq_clk) begin
    if (state == IDLE) begin
      frame_code <= rxdv_q && rxer_q;
    end else if (state == PREAMBLE || frame_byte) begin
      frame_code <= frame_code || rxer_q;
    end
    if (sfd_found) begin
      frame_length <= 12'd0;
    end else if (frame_byte) begin
      frame_length <= frame_length + 12'd1;
    end
  end

  // DECODED BYTE
  always_ff @(posedge rxq_clk) begin
    if (flush) begin
      start_event <= 1'b0;
      byte_event <= 1'b0;
      end_event <= 1'b0;
    end else begin
      start_event <= admit;
      byte_event <= kept && frame_byte;
      end_event <= kept && frame_end;
    end
    byte_data <= rxd_q;
    end_grade <= grade_of(frame_length);
    end_code <= frame_code;
    end_jabber <= rxdv_q;
    start_tag <= {1'b0, taken[1:0]};
    start_stamp <= time_now;
    start_stamp_valid <= time_valid;
  end

  // FRAME STATE
  always_ff @(posedge rxq_clk) begin
    if (start_event) begin
      frame_tag <= start_tag;
      frame_stamp <= start_stamp;
      frame_stamp_valid <= start_stamp_valid;
      crc <= CRC_INIT;
      offset <= 12'd0;
    end else if (byte_event) begin
      crc <= crc_byte(crc, byte_data);
      offset <= offset + 12'd1;
    end
    if (byte_event && offset < 12'd32) begin
      header[offset[4:0]] <= byte_data;
    end
    if (byte_event && offset == {5'd0, l4_offset}) begin
      port_high <= byte_data;
    end
  end

  // KEY
  assign length_present = end_event ? (offset > 12'd255 ? 8'd255 : offset[7:0]) : 8'd255;
  assign l4_low_hit = byte_event && offset == {5'd0, l4_offset} + 12'd1;

  rxc_key_build #(.PORT(3'(PORT))) u_key_build (
    .header      (header),
    .length      (length_present),
    .l4_value    ({port_high, byte_data}),
    .l4_present  (l4_low_hit),
    .key         (key),
    .outer_tag   (outer_tag),
    .l4_eligible (l4_eligible),
    .l4_offset   (l4_offset)
  );

  // The port hit counts only once the 32 header bytes are in, since the L4
  // port of an eligible frame always lies beyond them. Before that the header
  // still holds bytes of the last frame (unknown after power-up), and the
  // term keeps them away from the key valid.
  assign rx_key_valid = !key_done && ((l4_eligible && l4_low_hit && offset[11:5] != 7'd0) || end_event);
  assign rx_key.key = key;
  assign rx_key.vlan_tagged = outer_tag;
  assign rx_key.tag = frame_tag;
  assign rx_key.timestamp = frame_stamp;
  assign rx_key.ts_valid = frame_stamp_valid;

  always_ff @(posedge rxq_clk) begin
    if (start_event) begin
      key_done <= 1'b0;
    end else if (rx_key_valid) begin
      key_done <= 1'b1;
    end
  end

  // PACKER
  // A full word is held until the next byte or the end, so only a frame of
  // no bytes gives an empty last word.
  assign word_full_out = byte_event && word_fill == 4'd8;

  always_ff @(posedge rxq_clk) begin
    if (start_event) begin
      word_bytes <= 64'd0;
      word_fill <= 4'd0;
      word_first <= 1'b1;
    end else if (word_full_out) begin
      word_bytes <= {56'd0, byte_data};
      word_fill <= 4'd1;
      word_first <= 1'b0;
    end else if (byte_event) begin
      // One constant slice for each lane: the mutation flow's reader takes a
      // variable slice here as a negative offset and stores zeros.
      for (int lane = 0; lane < 8; lane++) begin
        if (word_fill[2:0] == 3'(lane))
          word_bytes[8*lane +: 8] <= byte_data;
      end
      word_fill <= word_fill + 4'd1;
    end
  end

  assign rx_word_valid = word_full_out || end_event;
  assign rx_word.first = word_first;
  assign rx_word.last = end_event;
  assign rx_word.tag = frame_tag;
  assign rx_word.nbytes = word_fill;
  assign rx_word.grade = end_event ? end_grade : 3'd0;
  assign rx_word.fcs_error = end_event && !end_jabber && crc != CRC_RESIDUE;
  assign rx_word.code_error = end_event && end_code;
  assign rx_word.jabber = end_event && end_jabber;
  assign rx_word.data = word_bytes;

endmodule
