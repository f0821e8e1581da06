// Frame buffer: buffer manager, descriptor rings and egress.
module rxc_frame_buffer
  import rxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // port data words
  input  logic [PORTS-1:0]      word_valid,
  input  data_word_t            word [PORTS],
  output logic [PORTS-1:0]      word_ready,

  // classifier
  input  logic                  key_taken_valid,
  input  key_taken_t            key_taken,
  input  logic [2:0]            decision_valid,
  input  decision_t             decision [3],

  // port control
  input  logic [PORTS-1:0]      port_flush,
  output logic [PORTS-1:0]      records_empty,
  output logic [PORTS-1:0]      credit_return,
  output logic                  buffer_ready,

  // configuration
  input  logic [PORTS-1:0]      port_enable,
  input  logic [2:0]            default_prio,
  input  logic [8:0]            queue_allot [QUEUES],
  input  logic [8:0]            queue_thresh [QUEUES],
  input  logic [8:0]            xoff [PORTS],
  input  logic [8:0]            xon [PORTS],

  // events and status
  output logic                  completion_valid,
  output completion_t           completion,
  output logic                  abort_valid,
  output logic [2:0]            abort_port,
  output logic                  tx_frame,
  output logic [8:0]            free_cells,
  output logic [PORTS-1:0]      pause_req,

  // AXI4-Stream master
  output logic [127:0]          m_axis_tdata,
  output logic [15:0]           m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [TUSER_BITS-1:0] m_axis_tuser,
  output logic [2:0]            m_axis_tdest
);

  // RINGS
  logic              push_valid;
  logic [2:0]        push_queue;
  descriptor_t       push_descriptor;
  logic [QUEUES-1:0] ring_full;
  logic [QUEUES-1:0] ring_nonempty;
  logic              pop_valid;
  logic [2:0]        pop_queue;
  logic              pop_ready;
  logic              descriptor_valid;
  descriptor_t       descriptor;

  // EGRESS TO BUFFER
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [7:0]        read_cell;
  logic              read_grant;
  logic              data_valid;
  logic [127:0]      data;
  logic              chain_valid;
  logic [7:0]        chain_cell;
  logic              chain_grant;
  logic              next_valid;
  logic [7:0]        next_cell;
  logic              release_valid;
  logic [2:0]        release_queue;
  logic [7:0]        release_head;
  logic [7:0]        release_tail;
  logic [8:0]        release_cells;
  logic              release_ready;

  rxc_buffer_mgr u_buffer_mgr (
    .clk                (clk),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .word               (word),
    .word_ready         (word_ready),
    .key_taken_valid    (key_taken_valid),
    .key_taken          (key_taken),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .port_flush         (port_flush),
    .records_empty      (records_empty),
    .credit_return      (credit_return),
    .buffer_ready       (buffer_ready),
    .port_enable        (port_enable),
    .default_prio       (default_prio),
    .queue_allot        (queue_allot),
    .queue_thresh       (queue_thresh),
    .xoff               (xoff),
    .xon                (xon),
    .completion_valid   (completion_valid),
    .completion         (completion),
    .abort_valid        (abort_valid),
    .abort_port         (abort_port),
    .free_cells         (free_cells),
    .pause_req          (pause_req),
    .push_valid         (push_valid),
    .push_queue         (push_queue),
    .push_descriptor    (push_descriptor),
    .ring_full          (ring_full),
    .egress_read_valid  (read_valid),
    .egress_read_bank   (read_bank),
    .egress_read_cell   (read_cell),
    .egress_read_grant  (read_grant),
    .egress_data_valid  (data_valid),
    .egress_data        (data),
    .egress_chain_valid (chain_valid),
    .egress_chain_cell  (chain_cell),
    .egress_chain_grant (chain_grant),
    .egress_next_valid  (next_valid),
    .egress_next_cell   (next_cell),
    .release_valid      (release_valid),
    .release_queue      (release_queue),
    .release_head       (release_head),
    .release_tail       (release_tail),
    .release_cells      (release_cells),
    .release_ready      (release_ready)
  );

  rxc_desc_rings u_desc_rings (
    .clk              (clk),
    .rst_n            (rst_n),
    .push_valid       (push_valid),
    .push_queue       (push_queue),
    .push_descriptor  (push_descriptor),
    .ring_full        (ring_full),
    .ring_nonempty    (ring_nonempty),
    .pop_valid        (pop_valid),
    .pop_queue        (pop_queue),
    .pop_ready        (pop_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor)
  );

  rxc_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_nonempty    (ring_nonempty),
    .pop_valid        (pop_valid),
    .pop_queue        (pop_queue),
    .pop_ready        (pop_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_cell        (read_cell),
    .read_grant       (read_grant),
    .data_valid       (data_valid),
    .data             (data),
    .chain_valid      (chain_valid),
    .chain_cell       (chain_cell),
    .chain_grant      (chain_grant),
    .next_valid       (next_valid),
    .next_cell        (next_cell),
    .release_valid    (release_valid),
    .release_queue    (release_queue),
    .release_head     (release_head),
    .release_tail     (release_tail),
    .release_cells    (release_cells),
    .release_ready    (release_ready),
    .tx_frame         (tx_frame),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tdest     (m_axis_tdest)
  );

endmodule
