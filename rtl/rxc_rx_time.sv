// Time count and its validity as seen in a receive domain.
module rxc_rx_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] time_gray,
  input  logic        ptp_in_reset,
  output logic [31:0] time_now,
  output logic        time_valid
);

  localparam logic [3:0] RELEASE_CYCLES = 4'd8;

  logic [31:0] gray_at_rx;
  logic        reset_at_rx;
  logic [31:0] binary_at_rx;
  logic [31:0] time_binary;
  logic [3:0]  invalid_count;

  rxc_sync #(.WIDTH(32)) u_time_sync (
    .clk (clk),
    .d   (time_gray),
    .q   (gray_at_rx)
  );

  rxc_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (ptp_in_reset),
    .q   (reset_at_rx)
  );

  // GRAY TO BINARY
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      binary_at_rx[bit_index] = ^(gray_at_rx >> bit_index);
    end
  end

  // The time runs one stage behind the validity, which covers a jump that
  // passes its synchronizer one cycle ahead of the timer reset state.
  always_ff @(posedge clk) begin
    time_binary <= binary_at_rx;
    time_now <= time_binary;
  end

  // VALIDITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalid_count <= RELEASE_CYCLES;
      time_valid <= 1'b0;
    end else begin
      if (reset_at_rx) begin
        invalid_count <= RELEASE_CYCLES;
      end else if (invalid_count != 4'd0) begin
        invalid_count <= invalid_count - 4'd1;
      end
      time_valid <= !reset_at_rx && invalid_count == 4'd0;
    end
  end

endmodule
