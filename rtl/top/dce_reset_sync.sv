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

  // Test bypass
  // The bypass is a kit AND-OR cell rather than a multiplexer in RTL, because
  // synthesis built the multiplexer with a consensus term (async_rst_n |
  // settled) that let the raw reset reach the flops behind the synchronizer in
  // functional mode. With test_mode at 0 the cell blocks the raw reset.
  logic functional_mode;

  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (settled),
    .Y  (sync_rst_n)
  );

endmodule
