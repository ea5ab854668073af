// Self-checking top-level testbench of handsaw_dce
//
// The expected streams come from the reference model's cases in tests/cases/.
// One clock process drives the core clock, the register-clock divider and every
// port. Handshakes are decided just before each rising edge and the ports change
// just after it, so the bench never races the design in either clock domain.
`timescale 1ns / 1ps

module handsaw_dce_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_WEIGHT_FLOOR = 12'h008;
  localparam logic [11:0] ADDR_PARAMS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_TILES_IN = 12'h018;
  localparam logic [11:0] ADDR_TILES_OUT = 12'h01C;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h020;
  localparam logic [11:0] ADDR_LANE_SHIFT = 12'h040;
  localparam logic [11:0] ADDR_LATENCY = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4443_4531;
  localparam logic [31:0] WEIGHT_FLOOR_DEFAULT = 32'h0000_0100;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam int MAX_TILES = 96;
  localparam int WORKLOAD_PASSES = 3;
  localparam int PIX_BEATS = 128;
  localparam int SPEC_BEATS = 256;
  localparam int READ_LATENCY = 6;

  // Cycles that a port may take to follow an asserted reset through its synchronizer
  localparam int RESET_GRACE = 4;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         reg_phase;
  logic [63:0]  s_pix_tdata;
  logic         s_pix_tvalid;
  logic         s_pix_tready;
  logic         s_pix_tlast;
  logic [127:0] s_ref_tdata;
  logic [4:0]   s_ref_tuser;
  logic         s_ref_tvalid;
  logic         s_ref_tready;
  logic         s_ref_tlast;
  logic [63:0]  m_diff_tdata;
  logic [31:0]  m_diff_tuser;
  logic         m_diff_tvalid;
  logic         m_diff_tready;
  logic         m_diff_tlast;
  logic [127:0] m_spec_tdata;
  logic [4:0]   m_spec_tuser;
  logic         m_spec_tvalid;
  logic         m_spec_tready;
  logic         m_spec_tlast;
  logic         s_axil_aresetn;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [191:0] fe_in;
  logic [191:0] fe_out;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  handsaw_dce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_phase      (reg_phase),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (s_pix_tlast),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tuser    (s_ref_tuser),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tlast    (s_ref_tlast),
    .m_diff_tdata   (m_diff_tdata),
    .m_diff_tuser   (m_diff_tuser),
    .m_diff_tvalid  (m_diff_tvalid),
    .m_diff_tready  (m_diff_tready),
    .m_diff_tlast   (m_diff_tlast),
    .m_spec_tdata   (m_spec_tdata),
    .m_spec_tuser   (m_spec_tuser),
    .m_spec_tvalid  (m_spec_tvalid),
    .m_spec_tready  (m_spec_tready),
    .m_spec_tlast   (m_spec_tlast),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .fe_in          (fe_in),
    .fe_out         (fe_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Register-clock divider and AXI4-Lite master
  logic master_clk;
  logic master_sample;

  dce_axil_master u_master (
    .aclk          (master_clk),
    .sample_strobe (master_sample),
    .aresetn       (s_axil_aresetn),
    .awaddr        (s_axil_awaddr),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .bresp         (s_axil_bresp),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .araddr        (s_axil_araddr),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready)
  );

  // Run options
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.941;
  longint max_cycles = 120000;
  longint stall_limit = 40000;

  // Expected data of the loaded cases, tile t from entry t*128 or t*256 on
  logic [63:0]  pix_mem [MAX_TILES * PIX_BEATS];
  logic [127:0] ref_mem [MAX_TILES * SPEC_BEATS];
  logic [7:0]   ref_exp_mem [MAX_TILES];
  logic [63:0]  diff_mem [MAX_TILES * SPEC_BEATS];
  logic [31:0]  diff_user_mem [MAX_TILES];
  logic [127:0] spec_mem [MAX_TILES * SPEC_BEATS];
  logic [7:0]   spec_exp_mem [MAX_TILES];
  logic [7:0]   flags_mem [MAX_TILES];
  logic [31:0]  count_mem [1];
  int           case_tiles = 0;

  // Results
  int    error_count = 0;
  string first_error = "";
  longint cycle = 0;
  longint last_progress = 0;
  bit    run_over = 0;

  // Port drives, applied just after each rising edge
  logic         rst_n_next = 0;
  logic         aresetn_next = 0;
  logic [63:0]  pix_data_next = '0;
  logic         pix_valid_next = 0;
  logic         pix_last_next = 0;
  logic [127:0] ref_data_next = '0;
  logic [4:0]   ref_user_next = '0;
  logic         ref_valid_next = 0;
  logic         ref_last_next = 0;
  logic         diff_ready_next = 0;
  logic         spec_ready_next = 0;

  // Reset requests from the test sequences
  bit core_reset_request = 1;
  bit reg_reset_request = 1;
  int restart_seq = 0;
  int core_reset_cycles = 0;
  int reset_port_delay_max = 0;
  string reset_port_late = "";

  // Source of test tiles, numbered from the start of the run
  int pix_seq = 0;
  int pix_beat = 0;
  int pix_limit = 0;
  int pix_stop_seq = -1;
  int pix_stop_beat = 0;
  int pix_gap_pct = 0;
  int pix_beats_total = 0;
  bit pix_force_offer = 0;

  // Source of reference spectra
  int ref_seq = 0;
  int ref_beat = 0;
  int ref_limit = 0;
  int ref_gap_pct = 0;
  int ref_period = 0;
  bit ref_user_noise = 0;
  int ref_beats_total = 0;
  bit ref_force_offer = 0;

  // Framing of each tile: 0 normal, 1 TLAST early, 2 TLAST late (on beat 0 of
  // the next tile), 3 TLAST missing, 4 an extra TLAST besides the right one
  int pix_framing [MAX_TILES * 2];
  int ref_framing [MAX_TILES * 2];
  localparam int PIX_EARLY_BEAT = 60;
  localparam int REF_EARLY_BEAT = 100;

  // Tile starts are forbidden while lanes are disabled by a register reset
  bit tile_start_forbidden = 0;

  // Difference sink
  int diff_seq = 0;
  int diff_beat = 0;
  int diff_stall_pct = 0;
  int diff_hold = 0;
  int diff_stall_seq = -1;
  int diff_stall_length = 0;
  int diff_tiles_done = 0;
  int diff_beats_checked = 0;
  longint diff_done_cycle [MAX_TILES * 2];
  logic   diff_waiting = 0;
  logic [63:0] diff_held_data;
  logic [31:0] diff_held_user;
  logic        diff_held_last;

  // Spectrum sink
  int spec_seq = 0;
  int spec_beat = 0;
  int spec_stall_pct = 0;
  int spec_hold = 0;
  int spec_stall_seq = -1;
  int spec_stall_length = 0;
  int spec_tiles_done = 0;
  int spec_beats_checked = 0;
  logic   spec_waiting = 0;
  logic [127:0] spec_held_data;
  logic [4:0]   spec_held_user;
  logic         spec_held_last;

  // Front-end bus history, newest first
  logic [191:0] fe_history [3];
  int fe_cycles = 0;
  int fe_checked = 0;

  // Register-clock alignment of the AXI4-Lite outputs
  logic [40:0] axil_before_middle;
  int middle_edges_checked = 0;

  // Clocks
  real high_ns;
  real low_ns;
  real skew_ns;
  real pre_ns;

  function automatic logic [40:0] axil_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
            s_axil_rvalid, s_axil_rresp, s_axil_rdata};
  endfunction

  // Failures and the end of a run
  function automatic void fail(input string text);
    if (run_over) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 20) begin
      $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $time);
    end
    if (error_count >= 20) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1;
    if (u_master.error_count != 0 && error_count == 0) begin
      first_error = {"register port: ", u_master.first_error};
    end
    error_count += u_master.error_count;
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  function automatic int case_index(input int seq);
    return seq % case_tiles;
  endfunction

  // Core clock, register-clock divider and reg_phase
  initial begin : clock_generator
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;
    skew_ns = 0.040;
    pre_ns = 0.010;

    clk = 0;
    master_clk = 0;
    master_sample = 0;
    reg_phase = 0;
    apply_drives();
    #(low_ns);
    forever begin
      clk = 1;
      master_clk = !master_clk;
      #(skew_ns);
      reg_phase = master_clk;
      if (!master_clk) begin
        check_middle_edge();
      end
      apply_drives();
      #(high_ns - skew_ns);
      clk = 0;
      #(low_ns - pre_ns);
      if (master_clk) begin
        axil_before_middle = axil_outputs();
      end else begin
        master_sample = !master_sample;
      end
      evaluate_cycle();
      #(pre_ns);
    end
  end

  // The register clock has no edge at the core edge in the middle of its
  // period, so the AXI4-Lite outputs must not move there
  function automatic void check_middle_edge();
    if (s_axil_aresetn && aresetn_next && cycle > 2) begin
      middle_edges_checked++;
      if (axil_outputs() !== axil_before_middle) begin
        fail($sformatf("AXI4-Lite outputs changed at a core edge between register-clock edges: %h -> %h",
                       axil_before_middle, axil_outputs()));
      end
    end
  endfunction

  function automatic void apply_drives();
    rst_n = rst_n_next;
    s_axil_aresetn = aresetn_next;
    s_pix_tdata = pix_data_next;
    s_pix_tvalid = pix_valid_next;
    s_pix_tlast = pix_last_next;
    s_ref_tdata = ref_data_next;
    s_ref_tuser = ref_user_next;
    s_ref_tvalid = ref_valid_next;
    s_ref_tlast = ref_last_next;
    m_diff_tready = diff_ready_next;
    m_spec_tready = spec_ready_next;
    fe_history[2] = fe_history[1];
    fe_history[1] = fe_history[0];
    fe_history[0] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    fe_in = fe_history[0];
    fe_cycles++;
  endfunction

  // Everything that happens at the coming rising edge, and the drives after it
  function automatic void evaluate_cycle();
    bit pix_taken;
    bit ref_taken;
    bit diff_taken;
    bit spec_taken;
    bit releasing;

    cycle++;
    if (run_over) begin
      return;
    end

    // Front-end bus, two cycles through either reset
    if (fe_cycles >= 3) begin
      fe_checked++;
      if (fe_out !== fe_history[2]) begin
        fail($sformatf("fe_out %h, expected fe_in of two cycles before %h", fe_out, fe_history[2]));
      end
    end

    // Core reset and its effect on the stream ports
    if (!rst_n) begin
      core_reset_cycles++;
      if (s_pix_tready || s_ref_tready || m_diff_tvalid || m_spec_tvalid) begin
        if (core_reset_cycles > reset_port_delay_max) begin
          reset_port_delay_max = core_reset_cycles;
          reset_port_late = $sformatf("s_pix_tready %b s_ref_tready %b m_diff_tvalid %b m_spec_tvalid %b",
                                      s_pix_tready, s_ref_tready, m_diff_tvalid, m_spec_tvalid);
        end
        if (core_reset_cycles > RESET_GRACE && cycle > 8) begin
          fail($sformatf("stream ready or valid high %0d cycles into rst_n (pix_tready %b ref_tready %b diff_tvalid %b spec_tvalid %b)",
                         core_reset_cycles, s_pix_tready, s_ref_tready, m_diff_tvalid, m_spec_tvalid));
        end
      end
    end else begin
      core_reset_cycles = 0;
    end

    pix_taken = s_pix_tvalid && s_pix_tready && rst_n;
    ref_taken = s_ref_tvalid && s_ref_tready && rst_n;
    diff_taken = m_diff_tvalid && m_diff_tready && rst_n;
    spec_taken = m_spec_tvalid && m_spec_tready && rst_n;
    if (pix_taken || ref_taken || diff_taken || spec_taken) begin
      last_progress = cycle;
    end

    // Test tiles
    if (pix_taken) begin
      if (pix_beat == 0) begin
        if (tile_start_forbidden) begin
          fail($sformatf("tile %0d started while every lane is disabled", pix_seq));
        end
      end
      pix_beats_total++;
      pix_beat++;
      if (pix_beat == PIX_BEATS) begin
        pix_beat = 0;
        pix_seq++;
      end
    end

    // Reference spectra
    if (ref_taken) begin
      ref_beats_total++;
      ref_beat++;
      if (ref_beat == SPEC_BEATS) begin
        ref_beat = 0;
        ref_seq++;
      end
    end

    // Differences
    if (diff_waiting && rst_n) begin
      if (!m_diff_tvalid) begin
        fail("m_diff TVALID dropped before the beat was taken");
      end else if (!(m_diff_tdata === diff_held_data && m_diff_tuser === diff_held_user && m_diff_tlast === diff_held_last)) begin
        fail("m_diff beat changed while TVALID was high and TREADY low");
      end
    end
    if (diff_taken) begin
      check_diff_beat();
    end
    diff_waiting = m_diff_tvalid && !m_diff_tready && rst_n;
    diff_held_data = m_diff_tdata;
    diff_held_user = m_diff_tuser;
    diff_held_last = m_diff_tlast;

    // Test spectra
    if (spec_waiting && rst_n) begin
      if (!m_spec_tvalid) begin
        fail("m_spec TVALID dropped before the beat was taken");
      end else if (!(m_spec_tdata === spec_held_data && m_spec_tuser === spec_held_user && m_spec_tlast === spec_held_last)) begin
        fail("m_spec beat changed while TVALID was high and TREADY low");
      end
    end
    if (spec_taken) begin
      check_spec_beat();
    end
    spec_waiting = m_spec_tvalid && !m_spec_tready && rst_n;
    spec_held_data = m_spec_tdata;
    spec_held_user = m_spec_tuser;
    spec_held_last = m_spec_tlast;

    // Both sources and both sinks start over at the restart tile
    releasing = !rst_n && !core_reset_request;
    rst_n_next = !core_reset_request;
    aresetn_next = !reg_reset_request;
    if (core_reset_request) begin
      pix_seq = restart_seq;
      pix_beat = 0;
      ref_seq = restart_seq;
      ref_beat = 0;
      diff_seq = restart_seq;
      diff_beat = 0;
      spec_seq = restart_seq;
      spec_beat = 0;
      diff_waiting = 0;
      spec_waiting = 0;
      pix_valid_next = 0;
      ref_valid_next = 0;
    end else begin
      if (releasing) begin
        pix_force_offer = 1;
        ref_force_offer = 1;
      end
      next_pix_drive(pix_taken);
      next_ref_drive(ref_taken);
    end
    next_diff_ready();
    next_spec_ready();

    // Watchdogs
    if (cycle - last_progress > stall_limit) begin
      if (expecting_traffic()) begin
        fail($sformatf("watchdog: no stream transfer for %0d cycles (pix tile %0d beat %0d, ref tile %0d beat %0d, diff tile %0d beat %0d, spec tile %0d beat %0d)",
                       stall_limit, pix_seq, pix_beat, ref_seq, ref_beat, diff_seq, diff_beat, spec_seq, spec_beat));
        finish_run();
      end
      last_progress = cycle;
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles (diff tile %0d, spec tile %0d)", max_cycles, diff_seq, spec_seq));
      finish_run();
    end
  endfunction

  function automatic bit expecting_traffic();
    return diff_seq < pix_seq || spec_seq < pix_seq || (pix_seq < pix_limit && rst_n);
  endfunction

  function automatic void next_pix_drive(input bit taken);
    bit may_start;
    bit offer;
    int index;
    if (s_pix_tvalid && !taken && rst_n) begin
      return;
    end
    may_start = pix_beat != 0 || pix_seq < pix_limit;
    if (pix_seq == pix_stop_seq && pix_beat >= pix_stop_beat) begin
      may_start = 0;
    end
    offer = may_start && (pix_force_offer || $urandom_range(99) >= pix_gap_pct);
    pix_force_offer = 0;
    pix_valid_next = offer;
    if (!offer) begin
      return;
    end
    index = case_index(pix_seq) * PIX_BEATS + pix_beat;
    pix_data_next = pix_mem[index];
    pix_last_next = pix_beat == PIX_BEATS - 1;
    case (pix_framing[pix_seq % (MAX_TILES * 2)])
      1: pix_last_next = pix_beat == PIX_EARLY_BEAT;
      2, 3: pix_last_next = 0;
      4: pix_last_next = pix_beat == PIX_EARLY_BEAT || pix_beat == PIX_BEATS - 1;
      default: ;
    endcase
    if (pix_beat == 0 && pix_seq > 0 && pix_framing[(pix_seq - 1) % (MAX_TILES * 2)] == 2) begin
      pix_last_next = 1;
    end
  endfunction

  function automatic void next_ref_drive(input bit taken);
    bit offer;
    int index;
    if (s_ref_tvalid && !taken && rst_n) begin
      return;
    end
    offer = (ref_beat != 0 || ref_seq < ref_limit) && (ref_force_offer || $urandom_range(99) >= ref_gap_pct);
    if (ref_period != 0 && cycle % ref_period != 0) begin
      offer = 0;
    end
    ref_force_offer = 0;
    ref_valid_next = offer;
    if (!offer) begin
      return;
    end
    index = case_index(ref_seq) * SPEC_BEATS + ref_beat;
    ref_data_next = ref_mem[index];
    ref_user_next = ref_exp_mem[case_index(ref_seq)][4:0];
    if (ref_user_noise && ref_beat != 0) begin
      ref_user_next = 5'($urandom());
    end
    ref_last_next = ref_beat == SPEC_BEATS - 1;
    case (ref_framing[ref_seq % (MAX_TILES * 2)])
      1: ref_last_next = ref_beat == REF_EARLY_BEAT;
      2, 3: ref_last_next = 0;
      4: ref_last_next = ref_beat == REF_EARLY_BEAT || ref_beat == SPEC_BEATS - 1;
      default: ;
    endcase
    if (ref_beat == 0 && ref_seq > 0 && ref_framing[(ref_seq - 1) % (MAX_TILES * 2)] == 2) begin
      ref_last_next = 1;
    end
  endfunction

  // Sink TREADY with random stalls, and one long stall from the first beat of
  // a chosen tile on
  function automatic void next_diff_ready();
    if (diff_hold > 0) begin
      diff_hold--;
      diff_ready_next = 0;
    end else if (diff_seq == diff_stall_seq && diff_beat == 0) begin
      diff_ready_next = 0;
      if (m_diff_tvalid && rst_n) begin
        diff_hold = diff_stall_length;
        diff_stall_seq = -1;
        $display("m_diff: TREADY held low for %0d cycles from the first beat of tile %0d", diff_stall_length, diff_seq);
      end
    end else begin
      diff_ready_next = $urandom_range(99) >= diff_stall_pct;
    end
  endfunction

  function automatic void next_spec_ready();
    if (spec_hold > 0) begin
      spec_hold--;
      spec_ready_next = 0;
    end else if (spec_seq == spec_stall_seq && spec_beat == 0) begin
      spec_ready_next = 0;
      if (m_spec_tvalid && rst_n) begin
        spec_hold = spec_stall_length;
        spec_stall_seq = -1;
        $display("m_spec: TREADY held low for %0d cycles from the first beat of tile %0d", spec_stall_length, spec_seq);
      end
    end else begin
      spec_ready_next = $urandom_range(99) >= spec_stall_pct;
    end
  endfunction

  function automatic void check_diff_beat();
    int tile;
    logic [63:0] expected_data;
    logic [31:0] expected_user;
    logic        expected_last;
    tile = case_index(diff_seq);
    expected_data = diff_mem[tile * SPEC_BEATS + diff_beat];
    expected_user = diff_user_mem[tile];
    expected_last = diff_beat == SPEC_BEATS - 1;
    if (m_diff_tdata !== expected_data || m_diff_tuser !== expected_user || m_diff_tlast !== expected_last) begin
      fail($sformatf("m_diff tile %0d (case tile %0d) beat %0d: expected data %h user %h last %b, got data %h user %h last %b",
                     diff_seq, tile, diff_beat, expected_data, expected_user, expected_last,
                     m_diff_tdata, m_diff_tuser, m_diff_tlast));
    end
    diff_beats_checked++;
    diff_beat++;
    if (diff_beat == SPEC_BEATS) begin
      diff_done_cycle[diff_seq % (MAX_TILES * 2)] = cycle;
      diff_beat = 0;
      diff_seq++;
      diff_tiles_done++;
    end
  endfunction

  function automatic void check_spec_beat();
    int tile;
    logic [127:0] expected_data;
    logic [4:0]   expected_user;
    logic         expected_last;
    tile = case_index(spec_seq);
    expected_data = spec_mem[tile * SPEC_BEATS + spec_beat];
    expected_user = spec_exp_mem[tile][4:0];
    expected_last = spec_beat == SPEC_BEATS - 1;
    if (m_spec_tdata !== expected_data || m_spec_tuser !== expected_user || m_spec_tlast !== expected_last) begin
      fail($sformatf("m_spec tile %0d (case tile %0d) beat %0d: expected data %h user %h last %b, got data %h user %h last %b",
                     spec_seq, tile, spec_beat, expected_data, expected_user, expected_last,
                     m_spec_tdata, m_spec_tuser, m_spec_tlast));
    end
    spec_beats_checked++;
    spec_beat++;
    if (spec_beat == SPEC_BEATS) begin
      spec_beat = 0;
      spec_seq++;
      spec_tiles_done++;
    end
  endfunction

  // Case files
  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name, input int first_tile, output int tiles);
    string folder;
    string files [9];
    int last;
    folder = {"tests/cases/", name, "/"};
    files = '{"count.hex", "pix.hex", "ref.hex", "ref_exp.hex", "diff.hex", "diff_user.hex",
              "spec.hex", "spec_exp.hex", "flags.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"case file missing: ", folder, files[i]});
        finish_run();
        return;
      end
    end
    count_mem[0] = 0;
    $readmemh({folder, "count.hex"}, count_mem);
    tiles = int'(count_mem[0]);
    case_tiles = first_tile + tiles;
    if (tiles < 1 || first_tile + tiles > MAX_TILES) begin
      fail($sformatf("case %s: tile count %0d out of range", name, tiles));
      finish_run();
      return;
    end
    last = first_tile + tiles - 1;

    // A short file leaves the sentinel in its last entry
    pix_mem[last * PIX_BEATS + PIX_BEATS - 1] = {16{4'hE}};
    ref_mem[last * SPEC_BEATS + SPEC_BEATS - 1] = {32{4'hE}};
    diff_mem[last * SPEC_BEATS + SPEC_BEATS - 1] = {16{4'hE}};
    spec_mem[last * SPEC_BEATS + SPEC_BEATS - 1] = {32{4'hE}};
    ref_exp_mem[last] = 8'hEE;
    diff_user_mem[last] = {8{4'hE}};
    spec_exp_mem[last] = 8'hEE;
    flags_mem[last] = 8'hEE;

    $readmemh({folder, "pix.hex"}, pix_mem, first_tile * PIX_BEATS);
    $readmemh({folder, "ref.hex"}, ref_mem, first_tile * SPEC_BEATS);
    $readmemh({folder, "ref_exp.hex"}, ref_exp_mem, first_tile);
    $readmemh({folder, "diff.hex"}, diff_mem, first_tile * SPEC_BEATS);
    $readmemh({folder, "diff_user.hex"}, diff_user_mem, first_tile);
    $readmemh({folder, "spec.hex"}, spec_mem, first_tile * SPEC_BEATS);
    $readmemh({folder, "spec_exp.hex"}, spec_exp_mem, first_tile);
    $readmemh({folder, "flags.hex"}, flags_mem, first_tile);

    if (pix_mem[last * PIX_BEATS + PIX_BEATS - 1] === {16{4'hE}}
        || ref_mem[last * SPEC_BEATS + SPEC_BEATS - 1] === {32{4'hE}}
        || diff_mem[last * SPEC_BEATS + SPEC_BEATS - 1] === {16{4'hE}}
        || spec_mem[last * SPEC_BEATS + SPEC_BEATS - 1] === {32{4'hE}}
        || ref_exp_mem[last] === 8'hEE || diff_user_mem[last] === {8{4'hE}}
        || spec_exp_mem[last] === 8'hEE || flags_mem[last] === 8'hEE) begin
      fail($sformatf("case %s: a file holds fewer entries than %0d tiles need", name, tiles));
      finish_run();
      return;
    end
    $display("case %s: %0d tiles loaded at tile %0d", name, tiles, first_tile);
  endtask

  // Waiting
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs(input int seq);
    while (diff_seq < seq || spec_seq < seq) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_master_phase(input bit high);
    @(posedge clk);
    while (master_clk != high) begin
      @(posedge clk);
    end
  endtask

  // Register access with checks
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    u_master.read(addr, data, resp);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_resp, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    u_master.read(addr, data, resp);
    if (resp !== expected_resp || (data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read 0x%03x expected %h (mask %h) resp %0d, got %h resp %0d",
                     what, addr, expected, mask, expected_resp, data, resp));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected_resp, input string what);
    logic [1:0] resp;
    u_master.write(addr, data, strb, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("%s: write 0x%03x data %h strobes %b expected resp %0d, got %0d",
                     what, addr, data, strb, expected_resp, resp));
    end
  endtask

  task automatic set_lanes(input logic [3:0] mask);
    expect_write(ADDR_CONTROL, {28'd0, mask}, 4'hF, RESP_OKAY, "CONTROL");
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0]  resp;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, data, resp);
      polls++;
    end while (data[0] !== 1'b0 && polls < 100);
    if (resp !== RESP_OKAY || data[0] !== 1'b0) begin
      fail($sformatf("STATUS still shows the core in reset after %0d reads (data %h resp %0d)", polls, data, resp));
    end
  endtask

  // Both resets from the start, then defaults and the lanes
  task automatic start_design(input logic [3:0] lanes);
    core_reset_request = 1;
    reg_reset_request = 1;
    core_cycles(40);
    core_reset_request = 0;
    reg_reset_request = 0;
    core_cycles(4);
    wait_core_ready();
    expect_write(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
    set_lanes(lanes);
  endtask

  // Core reset with the sources restarting at a chosen tile
  task automatic core_reset(input int length, input int restart);
    restart_seq = restart;
    core_reset_request = 1;
    core_cycles(length);
    core_reset_request = 0;
    @(posedge clk);
  endtask

  function automatic void allow_tiles(input int count);
    pix_limit = count;
    ref_limit = count;
  endfunction

  function automatic void set_stalls(input int source_gap_pct, input int sink_stall_pct);
    pix_gap_pct = source_gap_pct;
    ref_gap_pct = source_gap_pct;
    diff_stall_pct = sink_stall_pct;
    spec_stall_pct = sink_stall_pct;
  endfunction

  // Counters of the core after a run of tiles
  task automatic check_tile_counters(input int tiles_in, input int tiles_out, input string what);
    expect_read(ADDR_TILES_IN, tiles_in, '1, RESP_OKAY, {what, " TILES_IN"});
    expect_read(ADDR_TILES_OUT, tiles_out, '1, RESP_OKAY, {what, " TILES_OUT"});
  endtask

  task automatic read_lane_status(input int lane, output logic [31:0] data);
    logic [1:0] resp;
    reg_read(ADDR_LANE_STATUS + 12'(4 * lane), data, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("LANE_STATUS %0d answered %0d", lane, resp));
    end
  endtask

  function automatic void report_streams(input int tiles);
    if (diff_tiles_done < tiles || spec_tiles_done < tiles) begin
      fail($sformatf("streams: %0d m_diff and %0d m_spec tiles out of %0d", diff_tiles_done, spec_tiles_done, tiles));
    end
    $display("check streams: %0d m_diff beats and %0d m_spec beats of %0d tiles compared", diff_beats_checked,
             spec_beats_checked, diff_tiles_done);
  endfunction

  // Shift of a lane's last tile
  function automatic logic [31:0] expected_shift(input int seq);
    return diff_user_mem[case_index(seq)];
  endfunction

  // Lane of every finished tile. The dispatcher gives a tile to the next
  // enabled lane that can take it, so the bench reads the lane counters after
  // each tile's last m_diff beat and takes the lane whose count went up.
  int          tile_lane [MAX_TILES * 2];
  logic [31:0] tile_lane_status [MAX_TILES * 2];
  logic [31:0] tile_lane_shift [MAX_TILES * 2];
  int          lane_finished [4];
  int          tracked_seq = 0;
  int          tracker_unresolved = 0;
  bit          tracker_on = 0;
  bit          tracker_busy = 0;

  task automatic lane_tracker();
    logic [31:0] status [4];
    logic [31:0] shift;
    logic [1:0]  resp;
    int grown;
    int lane;
    tracker_busy = 1;
    while (tracker_on) begin
      if (diff_seq <= tracked_seq) begin
        @(posedge clk);
        continue;
      end
      core_cycles(8);
      grown = 0;
      lane = -1;
      for (int index = 0; index < 4; index++) begin
        read_lane_status(index, status[index]);
      end
      for (int index = 0; index < 4; index++) begin
        if (int'(status[index][31:16]) != lane_finished[index]) begin
          grown += int'(status[index][31:16]) - lane_finished[index];
          lane = index;
          lane_finished[index] = int'(status[index][31:16]);
        end
      end
      if (grown == 1) begin
        reg_read(ADDR_LANE_SHIFT + 12'(4 * lane), shift, resp);
        tile_lane[tracked_seq] = lane;
        tile_lane_status[tracked_seq] = status[lane];
        tile_lane_shift[tracked_seq] = shift;
        tracked_seq++;
      end else if (grown > 1) begin
        $display("lane tracker: %0d tiles finished between two reads from tile %0d on", grown, tracked_seq);
        repeat (grown) begin
          tile_lane[tracked_seq] = -1;
          tracked_seq++;
          tracker_unresolved++;
        end
      end
    end
    tracker_busy = 0;
  endtask

  task automatic start_tracker();
    foreach (tile_lane[i]) begin
      tile_lane[i] = -1;
    end
    foreach (lane_finished[i]) begin
      lane_finished[i] = 0;
    end
    tracked_seq = 0;
    tracker_on = 1;
    fork
      lane_tracker();
    join_none
  endtask

  task automatic stop_tracker(input int tiles);
    while (tracked_seq < tiles) begin
      @(posedge clk);
    end
    tracker_on = 0;
    while (tracker_busy) begin
      @(posedge clk);
    end
    if (tracker_unresolved != 0) begin
      fail($sformatf("lane tracker: %0d tiles without a known lane", tracker_unresolved));
    end
  endtask

  // Every lane's counter and last shift against the tiles that it finished
  task automatic check_lanes_after(input int tiles, input string what);
    logic [31:0] data;
    logic [31:0] shift;
    logic [1:0]  resp;
    int count;
    int last;
    for (int lane = 0; lane < 4; lane++) begin
      count = 0;
      last = -1;
      for (int seq = 0; seq < tiles; seq++) begin
        if (tile_lane[seq] == lane) begin
          count++;
          last = seq;
        end
      end
      read_lane_status(lane, data);
      if (data[0] !== 1'b0 || int'(data[31:16]) != count) begin
        fail($sformatf("%s: LANE_STATUS %0d is %h, expected idle with %0d tiles", what, lane, data, count));
      end
      reg_read(ADDR_LANE_SHIFT + 12'(4 * lane), shift, resp);
      if (last >= 0 && (resp !== RESP_OKAY || shift !== diff_user_mem[case_index(last)])) begin
        fail($sformatf("%s: LANE_SHIFT %0d is %h, expected %h of its last tile %0d", what, lane, shift,
                       diff_user_mem[case_index(last)], last));
      end
      $display("%s: lane %0d finished %0d tiles", what, lane, count);
    end
  endtask

  // Run 1, sustained workload on all lanes
  task automatic run_workload();
    int tiles;
    int lane;
    int worst;
    int interval;
    int latency;
    int latency_min;
    int latency_max;
    int unseen;
    int intervals;
    int count;
    longint previous;
    logic [31:0] data;
    logic [1:0]  resp;

    // The case runs three times over, because which bank takes a reference
    // depends on the traffic, and one pass of 32 tiles leaves some lane-bank
    // pairs unread.
    tiles = 0;
    for (int pass = 0; pass < WORKLOAD_PASSES; pass++) begin
      int pass_tiles;
      load_case("workload", tiles, pass_tiles);
      tiles += pass_tiles;
    end
    max_cycles = 260000 * WORKLOAD_PASSES;
    start_design(4'hF);
    start_tracker();
    allow_tiles(tiles);
    wait_outputs(tiles);
    report_streams(tiles);
    stop_tracker(tiles);

    // Steady-state tile time per lane, between the lane's third and later tiles
    worst = 0;
    intervals = 0;
    for (lane = 0; lane < 4; lane++) begin
      string line;
      count = 0;
      previous = 0;
      line = "";
      for (int seq = 0; seq < tiles; seq++) begin
        if (tile_lane[seq] == lane) begin
          count++;
          if (count > 3) begin
            interval = int'(diff_done_cycle[seq] - previous);
            intervals++;
            line = {line, $sformatf(" %0d", interval)};
            if (interval > worst) begin
              worst = interval;
            end
          end
          previous = diff_done_cycle[seq];
        end
      end
      $display("workload: lane %0d cycles between its finished tiles:%s", lane, line);
    end
    if (intervals < 4) begin
      fail($sformatf("workload: %0d steady-state intervals, too few for a figure", intervals));
    end
    $display("workload: %0d steady-state tile intervals measured", intervals);
    $display("FIGURE tile_cycles %0d", worst);

    reg_read(ADDR_PARAMS, data, resp);
    if (resp !== RESP_OKAY || data[4:0] < 8 || data[4:0] > 16) begin
      fail($sformatf("PARAMS %h resp %0d: CORDIC_STAGES outside 8 to 16", data, resp));
    end
    $display("FIGURE cordic_stages %0d", data[4:0]);

    // Bank read latency of every lane and bank
    latency_min = 99;
    latency_max = 0;
    unseen = 0;
    for (int index = 0; index < 32; index++) begin
      reg_read(ADDR_LATENCY + 12'(4 * index), data, resp);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("LATENCY lane %0d bank %0d answered %0d", index / 8, index % 8, resp));
      end
      if (!data[8]) begin
        unseen++;
        fail($sformatf("LATENCY lane %0d bank %0d: no read seen", index / 8, index % 8));
      end else begin
        latency = int'(data[3:0]);
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != READ_LATENCY) begin
          fail($sformatf("LATENCY lane %0d bank %0d: %0d cycles, expected %0d", index / 8, index % 8, latency, READ_LATENCY));
        end
      end
    end
    $display("check read latency: %0d of 32 lane-bank pairs seen", 32 - unseen);
    $display("FIGURE read_latency_min %0d", latency_min);
    $display("FIGURE read_latency_max %0d", latency_max);

    // Counters, lane status and the last shift of every lane
    check_tile_counters(tiles, tiles, "workload");
    expect_read(ADDR_ERRORS, 0, 32'h3, RESP_OKAY, "ERRORS after the workload");
    check_lanes_after(tiles, "workload");
    $display("check registers: counters, lane status and lane shifts after %0d tiles", tiles);
  endtask

  // Run 2, m_diff held off for 2,048 cycles and more at the start of readouts
  task automatic run_dr1();
    int tiles;
    load_case("workload", 0, tiles);
    tiles = 8;
    start_design(4'hF);
    set_stalls(10, 20);
    diff_stall_length = 2048 + $urandom_range(200);
    diff_stall_seq = 0;
    allow_tiles(tiles);
    wait_outputs(2);
    diff_stall_length = 2048 + $urandom_range(200);
    diff_stall_seq = 5;
    wait_outputs(tiles);
    report_streams(tiles);
    check_tile_counters(tiles, tiles, "dr1");
  endtask

  // Run 3, m_spec held off for 15,000 cycles while both sources keep sending
  task automatic run_dr2();
    int tiles;
    int pix_before;
    int ref_before;
    int diff_before;
    load_case("workload", 0, tiles);
    tiles = 12;
    start_design(4'hF);
    set_stalls(0, 0);
    diff_stall_pct = 20;
    spec_stall_length = 15000;
    spec_stall_seq = 0;
    allow_tiles(tiles);
    while (spec_hold == 0) begin
      @(posedge clk);
    end
    pix_before = pix_beats_total;
    ref_before = ref_beats_total;
    diff_before = diff_beats_checked;
    while (spec_hold > 0) begin
      @(posedge clk);
    end
    $display("dr2: during the stall %0d s_pix beats, %0d s_ref beats and %0d m_diff beats were taken",
             pix_beats_total - pix_before, ref_beats_total - ref_before, diff_beats_checked - diff_before);
    spec_stall_pct = 20;
    wait_outputs(tiles);
    report_streams(tiles);
    check_tile_counters(tiles, tiles, "dr2");

    // The bank pool from a core reset: m_spec held off until test spectra
    // take every free bank, then references slower than the lanes use them.
    // Nine and then ten tiles must come out.
    max_cycles = cycle + 240000;
    set_stalls(0, 0);
    core_reset(16, tiles);
    wait_core_ready();
    spec_stall_length = 28000;
    spec_stall_seq = tiles;
    allow_tiles(tiles + 9);
    wait_outputs(tiles + 9);
    check_tile_counters(9, 9, "dr2 after the long m_spec stall");
    core_reset(16, tiles + 9);
    wait_core_ready();
    ref_period = 30;
    allow_tiles(tiles + 19);
    wait_outputs(tiles + 19);
    ref_period = 0;
    check_tile_counters(10, 10, "dr2 with a reference beat every 30 cycles");
    report_streams(tiles + 19);
  endtask

  // Run 4, register clock alignment, with accesses to every register-domain register
  task automatic run_dr3();
    int tiles;
    int accesses = 0;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    logic [31:0] floor;
    logic [3:0]  lanes;
    load_case("shift", 0, tiles);
    u_master.random_drive = 1;
    u_master.random_ready = 1;
    start_design(4'h0);

    // Register domain, before any tile
    floor = WEIGHT_FLOOR_DEFAULT;
    lanes = 0;
    repeat (40) begin
      case ($urandom_range(7))
        0: expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID");
        1: begin
          value = $urandom();
          expect_write(ADDR_WEIGHT_FLOOR, value, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
          floor = value & 32'h00FF_FFFF;
        end
        2: expect_read(ADDR_WEIGHT_FLOOR, floor, '1, RESP_OKAY, "WEIGHT_FLOOR");
        3: begin
          value = $urandom();
          expect_write(ADDR_CONTROL, value, 4'hF, RESP_OKAY, "CONTROL");
          lanes = value[3:0];
          expect_write(ADDR_CONTROL, 0, 4'hF, RESP_OKAY, "CONTROL");
          lanes = 0;
        end
        4: expect_read(ADDR_CONTROL, {28'd0, lanes}, '1, RESP_OKAY, "CONTROL");
        5: begin
          reg_read(ADDR_PARAMS, data, resp);
          if (resp !== RESP_OKAY || data[4:0] < 8 || data[4:0] > 16) begin
            fail($sformatf("PARAMS %h resp %0d", data, resp));
          end
        end
        6: expect_read(ADDR_STATUS, 0, 32'h1, RESP_OKAY, "STATUS");
        default: begin
          expect_write(ADDR_ID, $urandom(), 4'hF, RESP_OKAY, "ID write");
          expect_write(ADDR_PARAMS, $urandom(), 4'hF, RESP_OKAY, "PARAMS write");
          expect_write(ADDR_STATUS, $urandom(), 4'hF, RESP_OKAY, "STATUS write");
          expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID after a write");
        end
      endcase
      accesses++;
    end
    expect_write(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
    expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR");

    // Tiles with register traffic alongside
    set_lanes(4'hF);
    set_stalls(10, 25);
    start_tracker();
    allow_tiles(tiles);
    while (diff_seq < tiles || spec_seq < tiles) begin
      case ($urandom_range(5))
        0: expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID");
        1: expect_read(ADDR_CONTROL, 32'hF, '1, RESP_OKAY, "CONTROL");
        2: expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR");
        3: expect_write(ADDR_CONTROL, 32'hF, 4'hF, RESP_OKAY, "CONTROL");
        4: expect_read(ADDR_STATUS, 0, 32'h1, RESP_OKAY, "STATUS");
        default: begin
          reg_read(ADDR_TILES_IN + 12'(4 * $urandom_range(1)), data, resp);
          if (resp !== RESP_OKAY || data > tiles) begin
            fail($sformatf("tile counter %h resp %0d", data, resp));
          end
        end
      endcase
      accesses++;
      core_cycles($urandom_range(20));
    end
    report_streams(tiles);
    stop_tracker(tiles);
    check_tile_counters(tiles, tiles, "dr3");
    check_lanes_after(tiles, "dr3");
    $display("check register clock: %0d accesses, %0d reads and %0d writes completed, %0d middle core edges checked",
             accesses, u_master.reads_done, u_master.writes_done, middle_edges_checked);
  endtask

  // Run 5, core reset alone in mid-traffic
  task automatic reset_core_checks();
    logic [31:0] data;
    logic [1:0]  resp;
    expect_read(ADDR_CONTROL, 32'hF, '1, RESP_OKAY, "CONTROL during rst_n");
    expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR during rst_n");
    expect_read(ADDR_STATUS, 1, 32'h1, RESP_OKAY, "STATUS during rst_n");
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID during rst_n");
    expect_read(ADDR_TILES_IN, 0, '1, RESP_SLVERR, "TILES_IN during rst_n");
    expect_read(ADDR_LATENCY, 0, '1, RESP_SLVERR, "LATENCY during rst_n");
    expect_write(ADDR_ERRORS, 32'h3, 4'hF, RESP_SLVERR, "ERRORS during rst_n");
    expect_read(ADDR_LANE_STATUS, 0, '1, RESP_SLVERR, "LANE_STATUS during rst_n");
    if (rst_n) begin
      fail("rst_n released before the register checks ended");
    end
  endtask

  task automatic run_reset_core();
    int tiles;
    int restart;
    load_case("workload", 0, tiles);
    start_design(4'hF);
    set_stalls(0, 10);

    // During the prefetch of tile 5, with 40 of its 128 beats taken
    allow_tiles(12);
    pix_stop_seq = 5;
    pix_stop_beat = 40;
    while (!(pix_seq == 5 && pix_beat == 40)) begin
      @(posedge clk);
    end
    core_cycles(4);
    $display("reset_core: rst_n with tiles 0 to 3 in the lanes and 40 beats of tile 5 taken");
    restart_seq = 5;
    core_reset_request = 1;
    core_cycles(RESET_GRACE + 2);
    reset_core_checks();
    pix_stop_seq = -1;
    core_cycles(4);
    core_reset_request = 0;
    @(posedge clk);
    wait_core_ready();

    // During a difference readout
    set_stalls(5, 25);
    allow_tiles(5 + 8);
    while (!(diff_seq == 6 && diff_beat >= 100)) begin
      @(posedge clk);
    end
    restart = pix_seq;
    $display("reset_core: rst_n at m_diff beat %0d of tile %0d, restarting at tile %0d", diff_beat, diff_seq, restart);
    core_reset(16 + $urandom_range(16), restart);
    allow_tiles(restart + 4);
    wait_outputs(restart + 4);
    report_streams(5);
    check_tile_counters(4, 4, "reset_core");
    $display("check reset_core: stream ports low after %0d core edges of rst_n (last high: %s)", reset_port_delay_max,
             reset_port_late);
  endtask

  // Run 6, register reset alone in mid-traffic
  task automatic run_reset_reg();
    int tiles;
    int taken;
    bit accepted;
    logic [31:0] data;
    logic [1:0]  resp;
    load_case("workload", 0, tiles);
    start_design(4'h0);

    // Defaults come back without traffic
    expect_write(ADDR_WEIGHT_FLOOR, 32'h00AB_CDEF, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
    expect_write(ADDR_CONTROL, 32'h5, 4'hF, RESP_OKAY, "CONTROL");
    wait_master_phase(1);
    reg_reset_request = 1;
    core_cycles(32);
    reg_reset_request = 0;
    expect_read(ADDR_CONTROL, 0, '1, RESP_OKAY, "CONTROL after s_axil_aresetn");
    expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR after s_axil_aresetn");

    // Mid-traffic, with a write whose data never comes
    set_lanes(4'hF);
    set_stalls(5, 20);
    allow_tiles(7);
    while (!(pix_seq == 2 && pix_beat >= 60)) begin
      @(posedge clk);
    end
    u_master.address_only(ADDR_WEIGHT_FLOOR, 6, accepted);
    if (accepted) begin
      $display("reset_reg: s_axil_aresetn at beat %0d of tile 2, write address taken and its data not sent", pix_beat);
    end else begin
      $display("reset_reg: s_axil_aresetn at beat %0d of tile 2, write address still waiting for its data", pix_beat);
    end
    wait_master_phase(1);
    reg_reset_request = 1;
    fork
      begin
        core_cycles(16);
        tile_start_forbidden = 1;
      end
    join_none
    core_cycles(40);
    reg_reset_request = 0;

    // First register-clock cycle after the release
    expect_read(ADDR_CONTROL, 0, '1, RESP_OKAY, "CONTROL after s_axil_aresetn");
    expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR after s_axil_aresetn");

    // Taken tiles finish, and nothing new starts
    taken = pix_seq + (pix_beat != 0 ? 1 : 0);
    $display("reset_reg: %0d tiles taken before the reset", taken);
    wait_outputs(taken);
    core_cycles(2000);
    if (pix_seq != taken || pix_beat != 0) begin
      fail($sformatf("tile %0d beat %0d taken while the lanes were disabled", pix_seq, pix_beat));
    end
    check_tile_counters(taken, taken, "reset_reg");
    tile_start_forbidden = 0;
    set_lanes(4'hF);
    wait_outputs(7);
    report_streams(7);
    check_tile_counters(7, 7, "reset_reg");
    $display("check reset_reg: AXI4-Lite outputs low at %0d register-clock edges in reset, after %0d edges at most",
             u_master.reset_edges_checked, u_master.reset_delay_max);
  endtask

  // Run 7, both resets at their minimum lengths, released in either core cycle
  // of a register-clock period
  bit background_reads = 0;
  bit background_busy = 0;

  task automatic background_reader();
    logic [31:0] data;
    logic [1:0]  resp;
    background_busy = 1;
    while (background_reads) begin
      reg_read(ADDR_ID, data, resp);
      if (!u_master.last_aborted && (resp !== RESP_OKAY || data !== ID_VALUE)) begin
        fail($sformatf("ID read during traffic: %h resp %0d", data, resp));
      end
      while (!s_axil_aresetn) begin
        @(posedge master_clk);
      end
    end
    background_busy = 0;
  endtask

  task automatic run_reset_both();
    int tiles;
    int restart;
    bit phase;
    load_case("workload", 0, tiles);
    start_design(4'hF);
    restart = 0;
    for (int round = 0; round < 4; round++) begin
      set_stalls($urandom_range(30), $urandom_range(40));
      allow_tiles(restart + 8);
      background_reads = 1;
      fork
        background_reader();
      join_none
      core_cycles(round == 3 ? $urandom_range(12000, 16000) : $urandom_range(200, 9000));
      phase = round[0];
      wait_master_phase(phase);
      restart = pix_seq + (pix_beat != 0 ? 1 : 0);
      $display("reset_both: round %0d at tile %0d beat %0d, m_diff tile %0d beat %0d, master phase %0d",
               round, pix_seq, pix_beat, diff_seq, diff_beat, phase);
      restart_seq = restart;
      if (round < 2) begin
        core_reset_request = 1;
        reg_reset_request = 1;
        core_cycles(16);
        core_reset_request = 0;
        core_cycles(16);
        reg_reset_request = 0;
      end else if (round == 2) begin
        core_reset_request = 1;
        core_cycles(1);
        reg_reset_request = 1;
        core_cycles(15);
        core_reset_request = 0;
        core_cycles(17);
        reg_reset_request = 0;
      end else begin
        reg_reset_request = 1;
        core_cycles(1);
        core_reset_request = 1;
        core_cycles(16);
        core_reset_request = 0;
        core_cycles(15);
        reg_reset_request = 0;
      end
      background_reads = 0;
      while (background_busy) begin
        @(posedge clk);
      end
      expect_read(ADDR_CONTROL, 0, '1, RESP_OKAY, "CONTROL after both resets");
      expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR after both resets");
      wait_core_ready();
      expect_read(ADDR_TILES_IN, 0, '1, RESP_OKAY, "TILES_IN after both resets");
      set_lanes(4'hF);
    end

    // Normal operation afterwards
    set_stalls(5, 20);
    allow_tiles(restart + 4);
    wait_outputs(restart + 4);
    report_streams(4);
    check_tile_counters(4, 4, "reset_both");
    $display("check reset_both: stream ports low after %0d core edges of rst_n (last high: %s)", reset_port_delay_max,
             reset_port_late);
  endtask

  // Run 8, uniform, line and noise tiles, with the lane flags of each tile
  task automatic run_dr5();
    int tiles;
    logic [31:0] status;
    load_case("dr5", 0, tiles);
    start_design(4'hF);
    set_stalls(10, 20);
    start_tracker();
    allow_tiles(tiles);
    wait_outputs(tiles);
    report_streams(tiles);
    stop_tracker(tiles);
    for (int seq = 0; seq < tiles; seq++) begin
      status = tile_lane_status[seq];
      if (status[1] !== flags_mem[seq][0] || status[2] !== flags_mem[seq][1]) begin
        fail($sformatf("tile %0d lane %0d: LANE_STATUS %h, expected dx_low %b dy_low %b",
                       seq, tile_lane[seq], status, flags_mem[seq][0], flags_mem[seq][1]));
      end
      if (tile_lane_shift[seq] !== diff_user_mem[seq]) begin
        fail($sformatf("tile %0d lane %0d: LANE_SHIFT %h, expected %h", seq, tile_lane[seq],
                       tile_lane_shift[seq], diff_user_mem[seq]));
      end
    end
    check_lanes_after(tiles, "dr5");
    check_tile_counters(tiles, tiles, "dr5");
    $display("check lane flags: dx_low, dy_low and shift of %0d tiles", tiles);
  endtask

  // Run 9, two cases, with a core reset between them
  task automatic run_dr6_dr7();
    int first;
    int second;
    load_case("dr6", 0, first);
    load_case("dr7", first, second);
    case_tiles = first + second;
    start_design(4'hF);
    set_stalls(10, 20);
    allow_tiles(first);
    wait_outputs(first);
    check_tile_counters(first, first, "dr6");
    core_reset(20, first);
    wait_core_ready();
    allow_tiles(first + second);
    wait_outputs(first + second);
    report_streams(first + second);
    check_tile_counters(second, second, "dr7");
  endtask

  // Run 10, TLAST early and late on both sources
  task automatic wait_sources(input int pix_tiles, input int ref_tiles);
    while (pix_seq < pix_tiles || ref_seq < ref_tiles) begin
      @(posedge clk);
    end
    core_cycles(24);
  endtask

  task automatic check_errors(input logic [1:0] expected, input string what);
    expect_read(ADDR_ERRORS, {30'd0, expected}, 32'h3, RESP_OKAY, {"ERRORS after ", what});
    expect_write(ADDR_ERRORS, 32'h0, 4'hF, RESP_OKAY, "ERRORS");
    expect_read(ADDR_ERRORS, {30'd0, expected}, 32'h3, RESP_OKAY, {"ERRORS after writing 0, ", what});
    expect_write(ADDR_ERRORS, {30'd0, ~expected}, 4'hF, RESP_OKAY, "ERRORS");
    expect_read(ADDR_ERRORS, {30'd0, expected}, 32'h3, RESP_OKAY, {"ERRORS after clearing the other bit, ", what});
    expect_write(ADDR_ERRORS, {30'd0, expected}, 4'hF, RESP_OKAY, "ERRORS");
    expect_read(ADDR_ERRORS, 0, 32'h3, RESP_OKAY, {"ERRORS after clearing, ", what});
  endtask

  task automatic run_malformed();
    int tiles;
    load_case("workload", 0, tiles);
    tiles = 8;
    start_design(4'hF);
    set_stalls(5, 20);
    ref_user_noise = 1;
    pix_framing[1] = 1;
    ref_framing[2] = 1;
    pix_framing[2] = 2;
    ref_framing[3] = 2;
    pix_framing[4] = 3;
    ref_framing[5] = 3;
    pix_framing[5] = 4;
    ref_framing[6] = 4;

    pix_limit = 2;
    ref_limit = 2;
    wait_sources(2, 2);
    check_errors(2'b01, "s_pix TLAST early");

    ref_limit = 3;
    wait_sources(2, 3);
    check_errors(2'b10, "s_ref TLAST early");

    pix_limit = 4;
    wait_sources(4, 3);
    check_errors(2'b01, "s_pix TLAST late");

    ref_limit = 5;
    wait_sources(4, 5);
    check_errors(2'b10, "s_ref TLAST late");

    pix_limit = 5;
    wait_sources(5, 5);
    check_errors(2'b01, "s_pix TLAST missing");

    ref_limit = 6;
    wait_sources(5, 6);
    check_errors(2'b10, "s_ref TLAST missing");

    pix_limit = 6;
    wait_sources(6, 6);
    check_errors(2'b01, "s_pix TLAST on an extra beat");

    ref_limit = 7;
    wait_sources(6, 7);
    check_errors(2'b10, "s_ref TLAST on an extra beat");

    allow_tiles(tiles);
    wait_outputs(tiles);
    report_streams(tiles);
    expect_read(ADDR_ERRORS, 0, 32'h3, RESP_OKAY, "ERRORS after well-formed tiles");
    check_tile_counters(tiles, tiles, "malformed");
    $display("check framing: PIX_FRAMING and REF_FRAMING set, kept and cleared");
  endtask

  // Run 11, register map and the AXI4-Lite slave
  task automatic run_registers();
    logic [31:0] params;
    logic [31:0] data;
    logic [31:0] floor;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [11:0] unmapped [8];
    int tiles;
    load_case("workload", 0, tiles);
    start_design(4'h0);

    // Identity and defaults
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID");
    reg_read(ADDR_PARAMS, params, rresp);
    if (rresp !== RESP_OKAY || params[4:0] < 8 || params[4:0] > 16 || params[31:5] !== 0) begin
      fail($sformatf("PARAMS %h resp %0d", params, rresp));
    end
    expect_read(ADDR_CONTROL, 0, '1, RESP_OKAY, "CONTROL default");
    expect_read(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, '1, RESP_OKAY, "WEIGHT_FLOOR default");
    expect_read(ADDR_STATUS, 0, '1, RESP_OKAY, "STATUS");
    expect_read(ADDR_ERRORS, 0, '1, RESP_OKAY, "ERRORS default");
    expect_read(ADDR_TILES_IN, 0, '1, RESP_OKAY, "TILES_IN default");
    expect_read(ADDR_TILES_OUT, 0, '1, RESP_OKAY, "TILES_OUT default");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(ADDR_LANE_STATUS + 12'(4 * lane), 0, 32'hFFFF_0001, RESP_OKAY, "LANE_STATUS default");
      reg_read(ADDR_LANE_SHIFT + 12'(4 * lane), data, rresp);
      if (rresp !== RESP_OKAY) begin
        fail($sformatf("LANE_SHIFT %0d answered %0d", lane, rresp));
      end
    end
    for (int index = 0; index < 32; index++) begin
      expect_read(ADDR_LATENCY + 12'(4 * index), 0, 32'h100, RESP_OKAY, "LATENCY seen bit after reset");
    end
    $display("check registers: ID, PARAMS and defaults");

    // Widths and byte strobes
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "CONTROL");
    expect_read(ADDR_CONTROL, 32'h0000_000F, '1, RESP_OKAY, "CONTROL width");
    expect_write(ADDR_CONTROL, 32'h0000_0000, 4'hE, RESP_OKAY, "CONTROL upper bytes");
    expect_read(ADDR_CONTROL, 32'h0000_000F, '1, RESP_OKAY, "CONTROL after a write without byte 0");
    expect_write(ADDR_CONTROL, 32'h0000_0005, 4'h1, RESP_OKAY, "CONTROL byte 0");
    expect_read(ADDR_CONTROL, 32'h0000_0005, '1, RESP_OKAY, "CONTROL byte 0");
    floor = 32'h00AA_BBCC;
    expect_write(ADDR_WEIGHT_FLOOR, 32'hFFAA_BBCC, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
    expect_read(ADDR_WEIGHT_FLOOR, floor, '1, RESP_OKAY, "WEIGHT_FLOOR width");
    for (int strobes = 0; strobes < 16; strobes++) begin
      value = $urandom();
      mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}} & 32'h00FF_FFFF;
      floor = (floor & ~mask) | (value & mask);
      expect_write(ADDR_WEIGHT_FLOOR, value, 4'(strobes), RESP_OKAY, "WEIGHT_FLOOR strobes");
      expect_read(ADDR_WEIGHT_FLOOR, floor, '1, RESP_OKAY, $sformatf("WEIGHT_FLOOR after strobes %b", 4'(strobes)));
    end

    // Address bits [1:0] are ignored
    expect_write(ADDR_WEIGHT_FLOOR | 12'h3, 32'h0012_3456, 4'hF, RESP_OKAY, "WEIGHT_FLOOR at 0x00B");
    expect_read(ADDR_WEIGHT_FLOOR | 12'h1, 32'h0012_3456, '1, RESP_OKAY, "WEIGHT_FLOOR at 0x009");
    $display("check registers: widths, byte strobes and address bits [1:0]");

    // Read-only registers ignore writes
    expect_write(ADDR_ID, 32'h0, 4'hF, RESP_OKAY, "ID write");
    expect_write(ADDR_PARAMS, 32'h0, 4'hF, RESP_OKAY, "PARAMS write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "STATUS write");
    expect_write(ADDR_TILES_IN, 32'h1234_5678, 4'hF, RESP_OKAY, "TILES_IN write");
    expect_write(ADDR_TILES_OUT, 32'h1234_5678, 4'hF, RESP_OKAY, "TILES_OUT write");
    expect_write(ADDR_LANE_STATUS + 12'h4, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "LANE_STATUS write");
    expect_write(ADDR_LANE_SHIFT + 12'h8, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "LANE_SHIFT write");
    expect_write(ADDR_LATENCY + 12'h44, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "LATENCY write");
    expect_write(ADDR_ERRORS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ERRORS write");
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID after a write");
    expect_read(ADDR_PARAMS, params, '1, RESP_OKAY, "PARAMS after a write");
    expect_read(ADDR_STATUS, 0, '1, RESP_OKAY, "STATUS after a write");
    expect_read(ADDR_TILES_IN, 0, '1, RESP_OKAY, "TILES_IN after a write");
    expect_read(ADDR_TILES_OUT, 0, '1, RESP_OKAY, "TILES_OUT after a write");
    expect_read(ADDR_LANE_STATUS + 12'h4, 0, 32'hFFFF_0001, RESP_OKAY, "LANE_STATUS after a write");
    expect_read(ADDR_LATENCY + 12'h44, 0, 32'h100, RESP_OKAY, "LATENCY after a write");
    expect_read(ADDR_ERRORS, 0, '1, RESP_OKAY, "ERRORS after writing ones");
    $display("check registers: writes to read-only registers");

    // Unmapped addresses
    unmapped = '{12'h030, 12'h03C, 12'h050, 12'h0FC, 12'h180, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 0, '1, RESP_DECERR, "unmapped read");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "unmapped write");
    end
    expect_read(ADDR_CONTROL, 32'h5, '1, RESP_OKAY, "CONTROL after unmapped writes");
    expect_read(ADDR_WEIGHT_FLOOR, 32'h0012_3456, '1, RESP_OKAY, "WEIGHT_FLOOR after unmapped writes");
    $display("check registers: DECERR on unmapped addresses");

    // A read and a complete write in the same cycle, write first
    u_master.access(1, 1, ADDR_WEIGHT_FLOOR, 32'h0000_BEEF, 4'hF, ADDR_WEIGHT_FLOOR, 0, 0, 0, bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== 32'h0000_BEEF) begin
      fail($sformatf("read with a pending write returned %h (resp %0d, write resp %0d), expected the new value 0000beef",
                     data, rresp, bresp));
    end
    u_master.access(1, 1, ADDR_CONTROL, 32'h0000_000A, 4'hF, ADDR_CONTROL, 0, 0, 0, bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== 32'h0000_000A) begin
      fail($sformatf("CONTROL read with a pending write returned %h, expected 0000000a", data));
    end
    expect_write(ADDR_CONTROL, 32'h0, 4'hF, RESP_OKAY, "CONTROL");

    // Address and data in either order
    u_master.access(1, 0, ADDR_WEIGHT_FLOOR, 32'h0000_1111, 4'hF, '0, 0, 4, 0, bresp, data, rresp);
    if (bresp !== RESP_OKAY) begin
      fail($sformatf("write with the address first answered %0d", bresp));
    end
    expect_read(ADDR_WEIGHT_FLOOR, 32'h0000_1111, '1, RESP_OKAY, "WEIGHT_FLOOR, address before data");
    u_master.access(1, 0, ADDR_WEIGHT_FLOOR, 32'h0000_2222, 4'hF, '0, 4, 0, 0, bresp, data, rresp);
    if (bresp !== RESP_OKAY) begin
      fail($sformatf("write with the data first answered %0d", bresp));
    end
    expect_read(ADDR_WEIGHT_FLOOR, 32'h0000_2222, '1, RESP_OKAY, "WEIGHT_FLOOR, data before address");

    // A read while a write waits for its data may return either value
    u_master.access(1, 1, ADDR_WEIGHT_FLOOR, 32'h0000_3333, 4'hF, ADDR_WEIGHT_FLOOR, 0, 6, 1, bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || (data !== 32'h2222 && data !== 32'h3333)) begin
      fail($sformatf("read during an incomplete write returned %h resp %0d", data, rresp));
    end
    if (data == 32'h3333) begin
      $display("registers: a read during an incomplete write waited and returned the new value");
    end else begin
      $display("registers: a read during an incomplete write returned the old value");
    end
    expect_read(ADDR_WEIGHT_FLOOR, 32'h0000_3333, '1, RESP_OKAY, "WEIGHT_FLOOR after the split write");

    // Back to back with random ready
    u_master.random_ready = 1;
    for (int index = 0; index < 16; index++) begin
      value = $urandom() & 32'h00FF_FFFF;
      expect_write(ADDR_WEIGHT_FLOOR, value, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
      expect_read(ADDR_WEIGHT_FLOOR, value, '1, RESP_OKAY, "WEIGHT_FLOOR with random ready");
    end
    u_master.random_ready = 0;
    $display("check registers: write before read, channel order and random ready");

    // One tile through, so the counters move
    expect_write(ADDR_WEIGHT_FLOOR, WEIGHT_FLOOR_DEFAULT, 4'hF, RESP_OKAY, "WEIGHT_FLOOR");
    set_lanes(4'hF);
    allow_tiles(1);
    wait_outputs(1);
    report_streams(1);
    check_tile_counters(1, 1, "registers");
  endtask

  // Run 12, a lane disabled while it holds two tiles, then test banks granted
  // in tile order
  task automatic run_lanes();
    int tiles;
    int first_lane;
    int busy_lanes;
    int last_allowed;
    logic [3:0]  enabled;
    logic [31:0] data;
    load_case("workload", 0, tiles);
    tiles = 11;
    start_design(4'hF);
    set_stalls(5, 25);
    start_tracker();

    // The lane of tile 0 is the only busy one after it starts
    pix_limit = 1;
    ref_limit = tiles;
    while (pix_seq < 1) begin
      @(posedge clk);
    end
    first_lane = -1;
    busy_lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_status(lane, data);
      if (data[0]) begin
        first_lane = lane;
        busy_lanes++;
      end
    end
    if (busy_lanes != 1) begin
      fail($sformatf("after tile 0, %0d lanes are busy", busy_lanes));
      first_lane = 0;
    end
    enabled = 4'hF & ~(4'b0001 << first_lane);

    // Disable that lane while it holds tile 0 and is taking tile 4
    pix_limit = tiles;
    while (!(pix_seq == 4 && pix_beat >= 40)) begin
      @(posedge clk);
    end
    set_lanes(enabled);
    last_allowed = pix_seq;
    $display("lanes: lane %0d disabled at beat %0d of tile 4, lanes %b stay enabled", first_lane, pix_beat, enabled);
    wait_outputs(tiles);
    report_streams(tiles);
    stop_tracker(tiles);

    if (tile_lane[0] != first_lane || tile_lane[4] != first_lane) begin
      fail($sformatf("lanes: tiles 0 and 4 went to lanes %0d and %0d, so lane %0d did not hold two tiles when disabled",
                     tile_lane[0], tile_lane[4], first_lane));
    end
    for (int seq = last_allowed + 1; seq < tiles; seq++) begin
      if (tile_lane[seq] == first_lane) begin
        fail($sformatf("lanes: tile %0d entered lane %0d after it was disabled", seq, first_lane));
      end
    end
    check_lanes_after(tiles, "lanes");
    check_tile_counters(tiles, tiles, "lanes");
    $display("check lanes: every tile out in order with lane %0d disabled", first_lane);

    // Second part from a fresh start of both resets, the streams at tile 0
    allow_tiles(0);
    restart_seq = 0;
    grant_order();
  endtask

  // Test banks in tile order. Lane 0 takes tiles 0 and 1 before lane 1 is
  // enabled for tiles 2 and 3. Lane 0 starts tile 1 only after tile 0's
  // inverse transform, so tile 2 asks for its test bank about 11,000 cycles
  // before tile 1 does, and waits for it past its own inverse transform.
  task automatic grant_order();
    int tiles;
    tiles = 4;
    start_design(4'b0001);
    set_stalls(5, 20);
    start_tracker();
    allow_tiles(tiles);
    while (!(pix_seq == 1 && pix_beat > 0)) begin
      @(posedge clk);
    end
    set_lanes(4'b0011);
    $display("grant_order: lane 1 enabled at beat %0d of tile %0d", pix_beat, pix_seq);
    wait_outputs(tiles);
    report_streams(tiles);
    stop_tracker(tiles);

    if (tile_lane[0] != 0 || tile_lane[1] != 0 || tile_lane[2] != 1 || tile_lane[3] != 1) begin
      fail($sformatf("grant_order: tiles 0 to 3 went to lanes %0d %0d %0d %0d, expected 0 0 1 1",
                     tile_lane[0], tile_lane[1], tile_lane[2], tile_lane[3]));
    end
    check_lanes_after(tiles, "grant_order");
    check_tile_counters(tiles, tiles, "grant_order");
    $display("check grant_order: test spectra of tiles 2 and 3 intact after waiting behind tile 1");
  endtask

  // Run selection
  initial begin : run_sequence
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    u_master.core_period_ns = period_ns;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    foreach (pix_framing[i]) begin
      pix_framing[i] = 0;
      ref_framing[i] = 0;
    end
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "dr1": run_dr1();
      "dr2": run_dr2();
      "dr3": run_dr3();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "dr5": run_dr5();
      "dr6_dr7": run_dr6_dr7();
      "malformed": run_malformed();
      "registers": run_registers();
      "lanes": run_lanes();
      default: fail({"unknown test ", test_name});
    endcase

    core_cycles(8);
    $display("check front-end bus: %0d cycles compared", fe_checked);
    if (fe_checked == 0) begin
      fail("front-end bus never compared");
    end
    finish_run();
  end

endmodule
