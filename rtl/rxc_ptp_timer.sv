// Free-running time count of 4 ns ticks with its Gray copy and the snapshot capture.
module rxc_ptp_timer (
  input  logic        ptp_clk,
  input  logic        ptp_rst_n,
  output logic [31:0] time_gray,
  output logic        ptp_in_reset,
  input  logic        snap_req_toggle,
  output logic        snap_ack_toggle,
  output logic [31:0] snap_value
);

  logic [31:0] count;
  logic [1:0]  reset_cycles;     // thermometer code
  logic        request_at_ptp;

  rxc_sync #(.WIDTH(1)) u_request_sync (
    .clk (ptp_clk),
    .d   (snap_req_toggle),
    .q   (request_at_ptp)
  );

  // COUNT
  always_ff @(posedge ptp_clk) begin
    if (!ptp_rst_n) begin
      count <= 32'd0;
      ptp_in_reset <= 1'b1;
    end else begin
      count <= count + 32'd1;
      ptp_in_reset <= 1'b0;
    end
  end

  // The Gray copy has no reset of its own, so the jump to zero reaches the
  // receive domains one cycle after ptp_in_reset.
  always_ff @(posedge ptp_clk) begin
    time_gray <= count ^ (count >> 1);
  end

  // SNAPSHOT
  // In reset the acknowledge follows the request only from the third cycle,
  // so that hclk sees ptp_in_reset before any toggle that the reset causes.
  // The cycles are counted by shifting in ones, so that the count is known
  // after two cycles of reset whatever value it had at power-up.
  always_ff @(posedge ptp_clk) begin
    if (!ptp_rst_n) begin
      reset_cycles <= {reset_cycles[0], 1'b1};
      if (reset_cycles[1]) begin
        snap_ack_toggle <= request_at_ptp;
      end
    end else begin
      reset_cycles <= 2'd0;
      if (request_at_ptp != snap_ack_toggle) begin
        snap_ack_toggle <= request_at_ptp;
        snap_value <= count;
      end
    end
  end

endmodule
