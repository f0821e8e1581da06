// Egress: ring scheduler, chain walk, bank reads and the AXI4-Stream master.
module rxc_egress
  import rxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // descriptor rings
  input  logic [QUEUES-1:0]     ring_nonempty,
  output logic                  pop_valid,
  output logic [2:0]            pop_queue,
  input  logic                  pop_ready,
  input  logic                  descriptor_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t           descriptor,     // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  // bank reads
  output logic                  read_valid,
  output logic [1:0]            read_bank,
  output logic [7:0]            read_cell,
  input  logic                  read_grant,
  input  logic                  data_valid,
  input  logic [127:0]          data,

  // chain reads
  output logic                  chain_valid,
  output logic [7:0]            chain_cell,
  input  logic                  chain_grant,
  input  logic                  next_valid,
  input  logic [7:0]            next_cell,

  // frame release
  output logic                  release_valid,
  output logic [2:0]            release_queue,
  output logic [7:0]            release_head,
  output logic [7:0]            release_tail,
  output logic [8:0]            release_cells,
  input  logic                  release_ready,
  output logic                  tx_frame,

  // AXI4-Stream master
  output logic [127:0]          m_axis_tdata,
  output logic [15:0]           m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [TUSER_BITS-1:0] m_axis_tuser,
  output logic [2:0]            m_axis_tdest
);

  localparam int SLOTS = 4;     // covers the four cycles from read to pop

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    SEND,
    RELEASE
  } state_t;

  state_t                 state;
  logic [2:0]             pop_queue_q;
  logic [3:0]             last_bytes;       // bytes of the last beat, 0 for 16
  logic [10:0]            total_beats;

  // walk
  logic [7:0]             issue_cell;
  logic                   issue_cell_valid;
  logic                   cell_wait;        // cell sent, next cell not known yet
  logic [1:0]             issue_bank;
  logic [10:0]            issue_left;
  logic [8:0]             later_cells;
  logic                   chain_asked;
  logic                   next_known;
  logic [7:0]             next_cell_q;
  logic [2:0]             credits;

  // landing buffer
  logic [127:0]           slot_data [SLOTS];
  logic [1:0]             slot_write;
  logic [1:0]             slot_read;
  logic [2:0]             slot_count;
  logic [10:0]            pop_index;

  // skid entry
  logic                   skid_valid;
  logic [127:0]           skid_data;
  logic [15:0]            skid_keep;
  logic                   skid_last;

  // RING SCHEDULER
  always_comb begin
    pop_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (ring_nonempty[q]) pop_queue = 3'(q);
    end
    pop_valid = (state == IDLE) && (ring_nonempty != '0);
  end

  // WALK AND BANK READS
  logic beat_issued;
  logic cell_done;
  logic last_issue;

  always_comb begin
    read_valid  = (state == SEND) && issue_cell_valid && !cell_wait && (issue_left != 11'd0)
                  && (credits < 3'(SLOTS));
    read_bank   = issue_bank;
    read_cell   = issue_cell;
    beat_issued = read_valid && read_grant;
    last_issue  = beat_issued && (issue_left == 11'd1);
    cell_done   = beat_issued && (issue_bank == 2'd3) && !last_issue;

    chain_valid = (state == SEND) && issue_cell_valid && (later_cells != 9'd0) && !chain_asked && !next_known;
    chain_cell  = issue_cell;
  end

  // LANDING BUFFER AND POP
  logic         skid_room;
  logic         slot_pop;
  logic         pop_last;
  logic [15:0]  pop_keep;
  logic         sent_last;

  always_comb begin
    skid_room = !skid_valid;
    slot_pop  = (slot_count != 3'd0) && skid_room;
    pop_last  = (pop_index == total_beats - 11'd1);
    if (pop_last && last_bytes != 4'd0) pop_keep = (16'd1 << last_bytes) - 16'd1;
    else                                 pop_keep = '1;
    sent_last = m_axis_tvalid && m_axis_tready && m_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      issue_cell_valid <= 1'b0;
      cell_wait        <= 1'b0;
      issue_left       <= '0;
      chain_asked      <= 1'b0;
      next_known       <= 1'b0;
      credits          <= '0;
      slot_write       <= '0;
      slot_read        <= '0;
      slot_count       <= '0;
      pop_index        <= '0;
      tx_frame         <= 1'b0;
      m_axis_tuser     <= '0;
      m_axis_tdest     <= '0;
    end else begin
      tx_frame <= sent_last;

      case (state)
        IDLE: begin
          if (pop_valid && pop_ready) state <= FETCH;
        end
        FETCH: begin
          if (descriptor_valid) begin
            state            <= SEND;
            last_bytes       <= descriptor.length[3:0];
            total_beats      <= 11'((15'(descriptor.length) + 15'd15) >> 4);
            later_cells      <= 9'((15'(descriptor.length) + 15'd63) >> 6) - 9'd1;
            issue_cell       <= descriptor.head;
            issue_cell_valid <= 1'b1;
            cell_wait        <= 1'b0;
            issue_bank       <= '0;
            issue_left       <= 11'((15'(descriptor.length) + 15'd15) >> 4);
            chain_asked      <= 1'b0;
            next_known       <= 1'b0;
            pop_index        <= '0;
            release_head     <= descriptor.head;
            release_cells    <= 9'((15'(descriptor.length) + 15'd63) >> 6);
            release_queue    <= pop_queue_q;
            m_axis_tdest     <= pop_queue_q;
            m_axis_tuser     <= {descriptor.flow_tag, descriptor.prio, descriptor.rule, descriptor.hit,
                                 descriptor.grade, descriptor.port, descriptor.length,
                                 descriptor.ts_valid, descriptor.timestamp};
          end
        end
        SEND: begin
          if (sent_last) state <= RELEASE;
        end
        RELEASE: begin
          if (release_ready) state <= IDLE;
        end
        default: state <= IDLE;
      endcase

      // chain walk
      if (chain_valid && chain_grant) begin
        chain_asked <= 1'b1;
      end
      if (next_valid) begin
        next_known  <= 1'b1;
        next_cell_q <= next_cell;
      end

      if (beat_issued) begin
        issue_left <= issue_left - 11'd1;
        issue_bank <= issue_bank + 2'd1;
      end
      if (last_issue) begin
        issue_cell_valid <= 1'b0;
        release_tail     <= issue_cell;
      end
      if ((cell_done || cell_wait) && next_known) begin
        issue_cell  <= next_cell_q;
        cell_wait   <= 1'b0;
        next_known  <= 1'b0;
        chain_asked <= 1'b0;
        later_cells <= later_cells - 9'd1;
      end else if (cell_done) begin
        cell_wait <= 1'b1;
      end

      credits <= credits + 3'(beat_issued) - 3'(slot_pop);

      if (data_valid) begin
        slot_data[slot_write] <= data;
        slot_write            <= slot_write + 2'd1;
      end
      if (slot_pop) begin
        slot_read <= slot_read + 2'd1;
        pop_index <= pop_index + 11'd1;
      end
      slot_count <= slot_count + 3'(data_valid) - 3'(slot_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid && pop_ready) pop_queue_q <= pop_queue;
  end

  // OUTPUT AND SKID ENTRY
  // The upstream side sees only the registered skid state, so m_axis_tready reaches nothing but
  // the output and skid enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tkeep  <= '0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (m_axis_tvalid && !m_axis_tready) begin
      if (slot_pop) begin
        skid_valid <= 1'b1;
        skid_data  <= slot_data[slot_read];
        skid_keep  <= pop_keep;
        skid_last  <= pop_last;
      end
    end else if (skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      skid_valid   <= 1'b0;
    end else if (slot_pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= slot_data[slot_read];
      m_axis_tkeep  <= pop_keep;
      m_axis_tlast  <= pop_last;
    end else begin
      m_axis_tvalid <= 1'b0;
    end
  end

  assign release_valid = (state == RELEASE);

  // ASSERTIONS
  // Assertions are off while the reset is low or unknown, and until the cycle
  // after the first clock edge in reset, so that no random start state is
  // judged. The start values are for simulation, and synthesis drops both
  // registers.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  a_frame_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(descriptor_valid && state == FETCH) || descriptor.length != '0);
  a_landing_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !data_valid || slot_count < 3'(SLOTS));

endmodule
