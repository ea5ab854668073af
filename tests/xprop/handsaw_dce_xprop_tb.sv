// Four-state reset check of handsaw_dce with idle inputs
//
// Both resets are held for their minimum length from time 0 and released, and
// then every control output must stay known for RUN_CYCLES core cycles: stream
// handshakes from the core reset's release, AXI4-Lite handshakes and responses
// from the register reset's release. fe_out is checked from the third edge on,
// once two known fe_in words have entered its pipeline.
`timescale 1ns / 1ps

module handsaw_dce_xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1000;
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         reg_phase = 1'b0;
  logic [191:0] fe_in;

  wire          s_pix_tready;
  wire          s_ref_tready;
  wire [63:0]   m_diff_tdata;
  wire [31:0]   m_diff_tuser;
  wire          m_diff_tvalid;
  wire          m_diff_tlast;
  wire [127:0]  m_spec_tdata;
  wire [4:0]    m_spec_tuser;
  wire          m_spec_tvalid;
  wire          m_spec_tlast;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire [1:0]    s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire [31:0]   s_axil_rdata;
  wire [1:0]    s_axil_rresp;
  wire          s_axil_rvalid;
  wire [191:0]  fe_out;
  wire [19:0]   scan_out;

  handsaw_dce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_phase      (reg_phase),
    .s_pix_tdata    (64'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (1'b0),
    .s_ref_tdata    (128'd0),
    .s_ref_tuser    (5'd0),
    .s_ref_tvalid   (1'b0),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tlast    (1'b0),
    .m_diff_tdata   (m_diff_tdata),
    .m_diff_tuser   (m_diff_tuser),
    .m_diff_tvalid  (m_diff_tvalid),
    .m_diff_tready  (1'b0),
    .m_diff_tlast   (m_diff_tlast),
    .m_spec_tdata   (m_spec_tdata),
    .m_spec_tuser   (m_spec_tuser),
    .m_spec_tvalid  (m_spec_tvalid),
    .m_spec_tready  (1'b0),
    .m_spec_tlast   (m_spec_tlast),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .fe_in          (fe_in),
    .fe_out         (fe_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // 941 ps core clock
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // Grouped control outputs, one bit a signal
  wire [5:0] stream_controls = {s_pix_tready, s_ref_tready, m_diff_tvalid, m_diff_tlast,
                                m_spec_tvalid, m_spec_tlast};
  wire [8:0] register_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                                  s_axil_rvalid, s_axil_bresp, s_axil_rresp};

  int errors = 0;
  int core_cycles_checked = 0;
  int register_cycles_checked = 0;
  bit core_released = 1'b0;
  bit register_released = 1'b0;
  logic [191:0] fe_history [2];

  task automatic report(string name, logic [191:0] value, int cycle);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("cycle %0d: %s unknown (%h)", cycle, name, value);
  endtask

  initial begin
    int cycle;
    int core_release_cycle;
    int register_release_cycle;

    // The design's assertions are disabled by its reset, which is unknown until
    // the synchronizer and pipeline have filled, so they start at the release.
    $assertoff(0, dut);
    fe_in = {6{$urandom}};
    core_release_cycle = CORE_RESET_CYCLES;
    // The gate passes every second core edge from edge 3 on, so 33 core edges
    // hold 16 register-clock edges
    register_release_cycle = 2 * REG_RESET_CYCLES + 1;

    for (cycle = 1; cycle <= register_release_cycle + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      fe_history[1] = fe_history[0];
      fe_history[0] = fe_in;

      // Inputs change just after the edge. The divider sets reg_phase high
      // in the cycle that begins at the master's rising edge.
      #0.05;
      reg_phase = ~reg_phase;
      fe_in = {6{$urandom}};
      if (cycle == core_release_cycle) begin
        rst_n = 1'b1;
        $asserton(0, dut);
      end
      if (cycle == register_release_cycle) s_axil_aresetn = 1'b1;

      // Outputs are sampled in the middle of the cycle
      #0.4;
      core_released |= cycle >= core_release_cycle;
      register_released |= cycle >= register_release_cycle;
      if (core_released) begin
        core_cycles_checked++;
        if ($isunknown(stream_controls)) report("stream handshake", 192'(stream_controls), cycle);
        if ($isunknown(scan_out)) report("scan_out", 192'(scan_out), cycle);
      end
      if (register_released) begin
        register_cycles_checked++;
        if ($isunknown(register_controls)) report("AXI4-Lite handshake or response", 192'(register_controls), cycle);
      end
      if (cycle >= 3) begin
        if ($isunknown(fe_out)) report("fe_out", fe_out, cycle);
        else if (fe_out !== fe_history[1]) begin
          errors++;
          $display("cycle %0d: fe_out %h, expected fe_in of two cycles before %h", cycle, fe_out, fe_history[1]);
        end
      end
    end

    $display("checked %0d core cycles after rst_n and %0d after s_axil_aresetn, %0d unknown or wrong",
             core_cycles_checked, register_cycles_checked, errors);
    if (errors != 0 || register_cycles_checked < RUN_CYCLES) $error("four-state check failed");
    else $display("XPROP PASS");
    $finish;
  end

endmodule
