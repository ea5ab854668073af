--- a/tb/handsaw_dce_tb.sv
+++ b/tb/handsaw_dce_tb.sv
@@ -21,9 +21,15 @@
   localparam logic [11:0] ADDR_LANE_SHIFT = 12'h040;
   localparam logic [11:0] ADDR_LATENCY = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4443_4532;
   localparam logic [31:0] WEIGHT_FLOOR_DEFAULT = 32'h0000_0100;
 
+  // ERRORS bits
+  localparam logic [31:0] PIX_FRAMING = 32'h1;
+  localparam logic [31:0] REF_FRAMING = 32'h2;
+  localparam logic [31:0] WEAK_FIT = 32'h4;
+  localparam logic [31:0] ERRORS_BITS = 32'h7;
+
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
   localparam logic [1:0] RESP_DECERR = 2'd3;
@@ -180,6 +186,10 @@
   logic [31:0]  count_mem [1];
   int           case_tiles = 0;
 
+  // Case tile of each tile, where a test chooses them
+  int           case_pick [MAX_TILES * 2];
+  bit           case_picked = 0;
+
   // Results
   int    error_count = 0;
   string first_error = "";
@@ -238,6 +248,7 @@
   bit tile_start_forbidden = 0;
 
   // Difference sink
+  bit diff_frozen = 0;
   int diff_seq = 0;
   int diff_beat = 0;
   int diff_stall_pct = 0;
@@ -317,11 +328,15 @@
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL %s", first_error);
+      $error("%0d checks failed", error_count);
     end
     $finish;
   endfunction
 
   function automatic int case_index(input int seq);
+    if (case_picked) begin
+      return case_pick[seq % (MAX_TILES * 2)];
+    end
     return seq % case_tiles;
   endfunction
 
@@ -610,7 +625,9 @@
   // Sink TREADY with random stalls, and one long stall from the first beat of
   // a chosen tile on
   function automatic void next_diff_ready();
-    if (diff_hold > 0) begin
+    if (diff_frozen) begin
+      diff_ready_next = 0;
+    end else if (diff_hold > 0) begin
       diff_hold--;
       diff_ready_next = 0;
     end else if (diff_seq == diff_stall_seq && diff_beat == 0) begin
@@ -1804,25 +1821,368 @@
     $display("check grant_order: test spectra of tiles 2 and 3 intact after waiting behind tile 1");
   endtask
 
-  // Run selection
-  initial begin : run_sequence
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", period_ns));
-    void'($urandom(seed));
-    u_master.core_period_ns = period_ns;
-    scan_en = 0;
-    test_mode = 0;
-    scan_in = '0;
+  // Revision 2, WEAK_FIT in ERRORS[2]. These runs may follow others in one
+  // simulation, so each starts from the bench's defaults and both resets.
+  task automatic fresh_bench(input string name, input longint budget);
+    int tiles;
+    allow_tiles(0);
+    restart_seq = 0;
+    set_stalls(0, 0);
+    pix_stop_seq = -1;
+    diff_stall_seq = -1;
+    spec_stall_seq = -1;
+    diff_hold = 0;
+    spec_hold = 0;
+    diff_frozen = 0;
+    ref_user_noise = 0;
+    tile_start_forbidden = 0;
+    u_master.random_drive = 0;
+    u_master.random_ready = 0;
     foreach (pix_framing[i]) begin
       pix_framing[i] = 0;
       ref_framing[i] = 0;
     end
-    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
+    load_case(name, 0, tiles);
+    case_picked = 1;
+    max_cycles = cycle + budget;
+  endtask
+
+  task automatic check_revision();
+    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID of revision 2");
+  endtask
+
+  // The skip-th case tile whose fit sets exactly these flags (bit 0 dx_low, bit 1 dy_low)
+  function automatic int case_with_flags(input logic [1:0] flags, input int skip);
+    for (int tile = 0; tile < case_tiles; tile++) begin
+      if (flags_mem[tile][1:0] == flags) begin
+        if (skip == 0) begin
+          return tile;
+        end
+        skip--;
+      end
+    end
+    fail($sformatf("no case tile with flags %b", flags));
+    finish_run();
+    return 0;
+  endfunction
+
+  // Queue one more tile from a chosen case tile, with only one lane enabled
+  task automatic send_tile(input int lane, input int case_tile, output int seq);
+    seq = pix_limit;
+    case_pick[seq % (MAX_TILES * 2)] = case_tile;
+    set_lanes(4'b0001 << lane);
+    allow_tiles(seq + 1);
+  endtask
+
+  task automatic expect_errors(input logic [31:0] expected, input string what);
+    expect_read(ADDR_ERRORS, expected, ERRORS_BITS, RESP_OKAY, {"ERRORS ", what});
+  endtask
+
+  // One tile through one lane. LANE_STATUS is read until it first counts the
+  // tile, and ERRORS must already show its flags in the read that follows.
+  task automatic lane_tile(input int lane, input int case_tile, input logic [31:0] errors_expected);
+    int seq;
+    int count;
+    int polls;
+    logic [31:0] status;
+    read_lane_status(lane, status);
+    count = int'(status[31:16]) + 1;
+    send_tile(lane, case_tile, seq);
+    while (diff_seq < seq || (diff_seq == seq && diff_beat == 0)) begin
+      @(posedge clk);
+    end
+    polls = 0;
+    do begin
+      read_lane_status(lane, status);
+      polls++;
+    end while (int'(status[31:16]) < count && polls < 1000);
+    expect_errors(errors_expected, $sformatf("after LANE_STATUS %0d first counted tile %0d (case tile %0d)",
+                                             lane, seq, case_tile));
+    if (int'(status[31:16]) != count || status[2:1] !== flags_mem[case_tile][1:0]) begin
+      fail($sformatf("LANE_STATUS %0d is %h after tile %0d, expected %0d tiles with dx_low %b dy_low %b",
+                     lane, status, seq, count, flags_mem[case_tile][0], flags_mem[case_tile][1]));
+    end
+    wait_outputs(seq + 1);
+  endtask
+
+  // Set by every lane, once through dx_low alone and once through dy_low alone
+  task automatic run_weak_fit_lanes();
+    int picks [2];
+    fresh_bench("dr5", 160000);
+    start_design(4'h0);
+    check_revision();
+    expect_errors(0, "after reset");
+    picks[0] = case_with_flags(2'b01, 0);
+    picks[1] = case_with_flags(2'b10, 0);
+    for (int lane = 0; lane < 4; lane++) begin
+      foreach (picks[i]) begin
+        lane_tile(lane, picks[i], WEAK_FIT);
+        expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+        expect_errors(0, $sformatf("cleared after lane %0d", lane));
+      end
+    end
+    $display("check weak_fit_lanes: every lane sets WEAK_FIT through dx_low and through dy_low");
+  endtask
+
+  // Tiles that set neither flag leave it clear on every lane
+  task automatic run_weak_fit_normal();
+    int tiles;
+    int lanes_used;
+    fresh_bench("dr5", 100000);
+    tiles = 8;
+    for (int seq = 0; seq < tiles; seq++) begin
+      case_pick[seq] = case_with_flags(2'b00, seq % 4);
+    end
+    start_design(4'hF);
+    check_revision();
+    set_stalls(5, 20);
+    start_tracker();
+    allow_tiles(tiles);
+    wait_outputs(tiles);
+    stop_tracker(tiles);
+    expect_errors(0, "after tiles without low flags");
+    lanes_used = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int seq = 0; seq < tiles; seq++) begin
+        if (tile_lane[seq] == lane) begin
+          lanes_used++;
+          break;
+        end
+      end
+    end
+    if (lanes_used != 4) begin
+      fail($sformatf("weak_fit_normal: the tiles went to %0d lanes, expected all four", lanes_used));
+    end
+    for (int seq = 0; seq < tiles; seq++) begin
+      if (tile_lane_status[seq][2:1] !== 2'b00) begin
+        fail($sformatf("tile %0d: LANE_STATUS %h shows a low flag", seq, tile_lane_status[seq]));
+      end
+    end
+    check_lanes_after(tiles, "weak_fit_normal");
+
+    // The same check would pass on a bit that never sets
+    set_stalls(0, 0);
+    lane_tile(2, case_with_flags(2'b11, 0), WEAK_FIT);
+    $display("check weak_fit_normal: %0d tiles without low flags leave WEAK_FIT clear", tiles);
+  endtask
+
+  // Cleared by a 1 in bit 2 under strobe 0, and by nothing else; the
+  // framing bits are set alongside and cleared on their own
+  task automatic run_weak_fit_clear();
+    fresh_bench("dr5", 60000);
+    start_design(4'h0);
+    check_revision();
+    pix_framing[0] = 1;
+    lane_tile(0, case_with_flags(2'b01, 0), WEAK_FIT | PIX_FRAMING);
+    expect_write(ADDR_ERRORS, 32'h0, 4'hF, RESP_OKAY, "ERRORS");
+    expect_errors(WEAK_FIT | PIX_FRAMING, "after writing 0");
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'hE, RESP_OKAY, "ERRORS");
+    expect_errors(WEAK_FIT | PIX_FRAMING, "after writing bit 2 without strobe 0");
+    expect_write(ADDR_ERRORS, ~WEAK_FIT, 4'hF, RESP_OKAY, "ERRORS");
+    expect_errors(WEAK_FIT, "after writing every bit but bit 2");
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+    expect_errors(0, "after writing bit 2 under strobe 0");
+
+    ref_framing[1] = 1;
+    lane_tile(1, case_with_flags(2'b10, 0), WEAK_FIT | REF_FRAMING);
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'hF, RESP_OKAY, "ERRORS");
+    expect_errors(REF_FRAMING, "after clearing bit 2 with every strobe");
+    expect_write(ADDR_ERRORS, REF_FRAMING, 4'h1, RESP_OKAY, "ERRORS");
+    expect_errors(0, "after clearing REF_FRAMING");
+    $display("check weak_fit_clear: cleared only by a 1 in bit 2 under strobe 0");
+  endtask
+
+  // Core reset clears it, and core-side accesses during the reset get SLVERR
+  task automatic run_weak_fit_reset();
+    fresh_bench("dr5", 60000);
+    start_design(4'h0);
+    check_revision();
+    lane_tile(3, case_with_flags(2'b11, 0), WEAK_FIT);
+
+    restart_seq = pix_limit;
+    core_reset_request = 1;
+    core_cycles(RESET_GRACE + 2);
+    expect_read(ADDR_ERRORS, 0, '1, RESP_SLVERR, "ERRORS read during rst_n");
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'hF, RESP_SLVERR, "ERRORS clear during rst_n");
+    expect_read(ADDR_LANE_STATUS + 12'h00C, 0, '1, RESP_SLVERR, "LANE_STATUS read during rst_n");
+    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID during rst_n");
+    if (rst_n) begin
+      fail("rst_n released before the register checks ended");
+    end
+    core_cycles(4);
+    core_reset_request = 0;
+    @(posedge clk);
+    wait_core_ready();
+    expect_read(ADDR_ERRORS, 0, '1, RESP_OKAY, "ERRORS after rst_n");
+
+    lane_tile(3, case_with_flags(2'b10, 0), WEAK_FIT);
+    $display("check weak_fit_reset: cleared by rst_n, SLVERR while it is asserted, set again after it");
+  endtask
+
+  // Clear in the cycle of a new event. The bench sees only the ports, so we
+  // time both from there. A lane's outputs show a finished tile
+  // LAST_BEAT_DELAY core edges before the handshake of its last m_diff beat
+  // while TREADY stays high, and a write to ERRORS started at a rising edge of
+  // the master clock clears at the CLEAR_DELAY-th core edge after it. We
+  // measured both once in simulation, at the lane's ports and in the register
+  // file. They must be measured again if either path changes depth, because
+  // the run cannot tell on its own.
+  localparam int LAST_BEAT_DELAY = 3;
+  localparam int CLEAR_DELAY = 8;
+  localparam int LATE_CLEAR = 32;
+
+  function automatic bit master_rises_at(input longint target);
+    return (((target - cycle) % 2) == 0) == master_clk;
+  endfunction
+
+  // A tile held on m_diff until it stalls in its lane, then released so that
+  // the lane's outputs show it in a known core cycle. With a clear, the write
+  // is placed so that the clear acts `offset` core cycles after the one in
+  // which the outputs first show the tile (0: in that cycle).
+  task automatic timed_tile(input int lane, input int case_tile, input bit clear, input int offset,
+                            input int readout, output int measured);
+    int seq;
+    longint release_edge;
+    longint clear_edge;
+    longint write_edge;
+    logic [1:0] resp;
+    send_tile(lane, case_tile, seq);
+    diff_frozen = 1;
+    while (!(spec_seq > seq && diff_seq == seq && m_diff_tvalid)) begin
+      @(posedge clk);
+    end
+    core_cycles(256);
+
+    release_edge = cycle + 8;
+    write_edge = 0;
+    if (clear) begin
+      clear_edge = release_edge + longint'(readout - LAST_BEAT_DELAY + 1 + offset);
+      write_edge = clear_edge - CLEAR_DELAY;
+      if (!master_rises_at(write_edge)) begin
+        release_edge++;
+        write_edge++;
+      end
+    end
+    while (cycle < release_edge) begin
+      @(posedge clk);
+    end
+    diff_frozen = 0;
+    if (clear) begin
+      while (cycle < write_edge) begin
+        @(posedge clk);
+      end
+      u_master.write(ADDR_ERRORS, WEAK_FIT, 4'h1, resp);
+      if (resp !== RESP_OKAY) begin
+        fail($sformatf("timed ERRORS clear answered %0d", resp));
+      end
+    end
+    wait_outputs(seq + 1);
+    measured = int'(diff_done_cycle[seq % (MAX_TILES * 2)] - release_edge);
+    if (clear && measured != readout) begin
+      fail($sformatf("tile %0d on lane %0d left %0d cycles after its release, calibrated %0d, so the clear missed its cycle",
+                     seq, lane, measured, readout));
+    end
+  endtask
+
+  task automatic run_weak_fit_same_cycle();
+    int readout;
+    int measured;
+    int picks [3];
+    logic [31:0] data;
+    logic [1:0]  resp;
+    fresh_bench("dr5", 200000);
+    start_design(4'h0);
+    check_revision();
+    picks[0] = case_with_flags(2'b01, 0);
+    picks[1] = case_with_flags(2'b10, 0);
+    picks[2] = case_with_flags(2'b11, 0);
+
+    // Release to last m_diff beat, without a clear
+    timed_tile(0, picks[2], 0, 0, 0, readout);
+    $display("weak_fit_same_cycle: last m_diff beat %0d core edges after the release", readout);
+    expect_errors(WEAK_FIT, "after the calibration tile");
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+    expect_errors(0, "after clearing");
+
+    // Clear in the event's cycle on every lane, then a cycle before it
+    for (int lane = 0; lane < 4; lane++) begin
+      timed_tile(lane, picks[lane % 2], 1, 0, readout, measured);
+      expect_errors(WEAK_FIT, $sformatf("after a clear in the cycle of lane %0d's event", lane));
+      expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+      expect_errors(0, "after clearing");
+    end
+    timed_tile(1, picks[0], 1, -1, readout, measured);
+    expect_errors(WEAK_FIT, "after a clear one cycle before the event");
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+
+    // A cycle after the event either value is allowed, since the set may be
+    // registered; well after it the clear must act
+    timed_tile(2, picks[1], 1, 1, readout, measured);
+    reg_read(ADDR_ERRORS, data, resp);
+    $display("weak_fit_same_cycle: a clear one cycle after the event leaves ERRORS at %h", data);
+    expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+    timed_tile(3, picks[0], 1, LATE_CLEAR, readout, measured);
+    expect_errors(0, $sformatf("after a clear %0d cycles after the event", LATE_CLEAR));
+    $display("check weak_fit_same_cycle: a clear in the cycle of a new event leaves WEAK_FIT set on every lane");
+  endtask
+
+  // Identity of revision 2
+  task automatic run_weak_fit_id();
+    fresh_bench("dr5", 20000);
+    start_design(4'h0);
+    expect_read(ADDR_ID, 32'h4443_4532, '1, RESP_OKAY, "ID");
+    expect_write(ADDR_ID, 32'h4443_4531, 4'hF, RESP_OKAY, "ID write");
+    expect_read(ADDR_ID, 32'h4443_4532, '1, RESP_OKAY, "ID after a write");
+    expect_read(ADDR_ERRORS, 0, '1, RESP_OKAY, "ERRORS after reset");
+    expect_write(ADDR_ERRORS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ERRORS");
+    expect_read(ADDR_ERRORS, 0, '1, RESP_OKAY, "ERRORS after writing ones");
+    $display("check weak_fit_id: ID reads 44434532");
+  endtask
 
-    case (test_name)
+  // Register reset asserted right behind a write that clears WEAK_FIT, then a
+  // weak tile finishes while the register domain is held in reset
+  task automatic run_weak_fit_reg_reset();
+    int seq;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    fresh_bench("dr5", 200000);
+    start_design(4'h0);
+    for (int offset = 0; offset < 4; offset++) begin
+      send_tile(0, case_with_flags(2'b01, 0), seq);
+      diff_frozen = 1;
+      while (!(spec_seq > seq && diff_seq == seq && m_diff_tvalid)) begin
+        @(posedge clk);
+      end
+      core_cycles(64);
+      fork
+        u_master.write(ADDR_ERRORS, WEAK_FIT, 4'h1, resp);
+        begin
+          do begin
+            @(posedge clk);
+          end while (!(master_clk && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready));
+          core_cycles(offset);
+          reg_reset_request = 1;
+        end
+      join
+      core_cycles(8);
+      diff_frozen = 0;
+      wait_outputs(seq + 1);
+      core_cycles(64);
+      reg_reset_request = 0;
+      core_cycles(8);
+      reg_read(ADDR_ERRORS, data, resp);
+      $display("weak_fit_reg_reset: offset %0d, ERRORS %h after the tile finished in the register reset", offset, data);
+      if (data[2] !== 1'b1) begin
+        fail($sformatf("weak_fit_reg_reset offset %0d: WEAK_FIT lost, ERRORS %h", offset, data));
+      end
+      expect_write(ADDR_ERRORS, WEAK_FIT, 4'h1, RESP_OKAY, "ERRORS");
+    end
+    $display("check weak_fit_reg_reset: done");
+  endtask
+
+  // Run selection. A comma-separated list runs several in turn.
+  task automatic run_named(input string name);
+    case (name)
       "workload": run_workload();
       "dr1": run_dr1();
       "dr2": run_dr2();
@@ -1835,8 +2195,42 @@
       "malformed": run_malformed();
       "registers": run_registers();
       "lanes": run_lanes();
-      default: fail({"unknown test ", test_name});
+      "weak_fit_lanes": run_weak_fit_lanes();
+      "weak_fit_normal": run_weak_fit_normal();
+      "weak_fit_clear": run_weak_fit_clear();
+      "weak_fit_same_cycle": run_weak_fit_same_cycle();
+      "weak_fit_reset": run_weak_fit_reset();
+      "weak_fit_id": run_weak_fit_id();
+      "weak_fit_reg_reset": run_weak_fit_reg_reset();
+      default: fail({"unknown test ", name});
     endcase
+  endtask
+
+  initial begin : run_sequence
+    int start;
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    void'($urandom(seed));
+    u_master.core_period_ns = period_ns;
+    scan_en = 0;
+    test_mode = 0;
+    scan_in = '0;
+    foreach (pix_framing[i]) begin
+      pix_framing[i] = 0;
+      ref_framing[i] = 0;
+    end
+    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
+
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name[index] == ",") begin
+        run_named(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
 
     core_cycles(8);
     $display("check front-end bus: %0d cycles compared", fe_checked);
--- a/designs/handsaw_dce.json
+++ b/designs/handsaw_dce.json
@@ -76,10 +76,10 @@
    "+test=reset_core +seed=1",
    "+test=reset_reg +seed=1",
    "+test=reset_both +seed=1",
-   "+test=dr5 +seed=1",
+   "+test=dr5,weak_fit_lanes,weak_fit_normal,weak_fit_same_cycle +seed=1",
    "+test=dr6_dr7 +seed=1",
    "+test=malformed +seed=1",
-   "+test=registers +seed=1",
+   "+test=registers,weak_fit_id,weak_fit_clear,weak_fit_reset,weak_fit_reg_reset +seed=1",
    "+test=lanes +seed=1"
   ]
  },
