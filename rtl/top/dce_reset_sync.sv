// Reset synchronizer with a bypass for test mode
module dce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic capture;
  logic settled;

  // Only this first stage resets asynchronously, and it must stay out of scan.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    settled <= capture;
  end

  assign sync_rst_n = test_mode ? async_rst_n : settled;

endmodule
