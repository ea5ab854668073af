// Register clock and the reset tree of both domains.
// The register clock is the core clock gated by the registered reg_phase pin, so
// its edges fall on every other core edge and neither reset touches the gate.
// The core reset is synchronized and then pipelined out to the top's logic and
// to each lane. The register-domain reset is synchronized into the register clock.
module dce_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_phase,
  input  logic       s_axil_aresetn,
  input  logic       test_mode,
  output logic       clk_reg,
  output logic       reg_tick,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       core_in_reset,
  output logic       reg_rst_n
);

  logic reg_phase_pin;
  logic core_sync_rst_n;
  logic core_stage;

  // Register-clock phase and gate
  always_ff @(posedge clk) begin
    reg_phase_pin <= reg_phase;
  end

  dce_clock_gate u_reg_clock_gate (
    .clk       (clk),
    .enable    (reg_phase_pin),
    .test_mode (test_mode),
    .gated_clk (clk_reg)
  );

  // A register-clock edge ends every core cycle in which the gate is enabled.
  assign reg_tick = reg_phase_pin | test_mode;

  // Core reset synchronizer and pipeline
  dce_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_stage <= core_sync_rst_n;
    core_rst_n <= core_stage;
    lane_rst_n <= {4{core_stage}};
  end

  // Stays set until one cycle after the last stage has released.
  always_ff @(posedge clk) begin
    core_in_reset <= !(core_sync_rst_n && core_stage && core_rst_n);
  end

  // Register-domain reset
  dce_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .async_rst_n (s_axil_aresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_rst_n)
  );

endmodule
