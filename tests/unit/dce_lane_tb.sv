// Lane testbench with a bank and job model, checked against a model case
module dce_lane_tb;

  localparam int LANE = 0;
  localparam int MAX_TILES = 64;
  localparam int TIMEOUT = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  pix_data = '0;
  logic [7:0]   pix_seq = '0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [63:0]  diff_data;
  logic [31:0]  diff_user;
  logic         diff_last;
  logic         diff_valid;
  logic         diff_ready = 1'b0;
  logic [2:0]   xbar_slot = '0;
  logic         xbar_req_valid;
  logic         xbar_req_write;
  logic [7:0]   xbar_req_addr;
  logic [127:0] xbar_req_wdata;
  logic         xbar_rsp_valid = 1'b0;
  logic [127:0] xbar_rsp_data = '0;
  logic         job_ref_req;
  logic [7:0]   job_ref_seq;
  logic         job_ref_grant = 1'b0;
  logic [2:0]   job_ref_bank = '0;
  logic [4:0]   job_ref_exp = '0;
  logic         job_ref_release;
  logic         job_test_req;
  logic [7:0]   job_test_seq;
  logic         job_test_grant = 1'b0;
  logic [2:0]   job_test_bank = '0;
  logic         job_test_done;
  logic [4:0]   job_test_exp;
  logic [23:0]  cfg_weight_floor = 24'h000100;
  logic         stat_busy;
  logic         stat_dx_low;
  logic         stat_dy_low;
  logic [15:0]  stat_dx;
  logic [15:0]  stat_dy;
  logic [15:0]  stat_tiles;
  logic [31:0]  stat_latency;
  logic [7:0]   stat_latency_seen;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  dce_lane dut (.*);

  // Case files
  string       folder;
  int          stall;
  int          hold;
  int          ref_delay;
  int          test_delay;
  int          latency;
  int          tile_cycles;
  logic [31:0] count_words [1];
  logic [63:0] pix_words   [128*MAX_TILES];
  logic [127:0] ref_words  [256*MAX_TILES];
  logic [7:0]  ref_exp     [MAX_TILES];
  logic [63:0] diff_words  [256*MAX_TILES];
  logic [31:0] user_words  [MAX_TILES];
  logic [127:0] spec_words [256*MAX_TILES];
  logic [7:0]  spec_exp    [MAX_TILES];
  logic [3:0]  flag_words  [MAX_TILES];
  int          tiles;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/shift";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("hold=%d", hold)) begin
      hold = 0;
    end
    if (!$value$plusargs("ref_delay=%d", ref_delay)) begin
      ref_delay = 3;
    end
    if (!$value$plusargs("test_delay=%d", test_delay)) begin
      test_delay = 5;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 6;
    end
    if (latency < 3 || latency > 15) begin
      $fatal(1, "FAIL dce_lane: read latency %0d outside 3 to 15", latency);
    end
    if (!$value$plusargs("tile_cycles=%d", tile_cycles)) begin
      tile_cycles = 0;
    end
    if (tile_cycles != 0 && (stall != 0 || hold != 0)) begin
      $fatal(1, "FAIL dce_lane: the tile period is checked only without back-pressure");
    end
    $readmemh({folder, "/count.hex"}, count_words);
    tiles = int'(count_words[0]);
    if (tiles < 1 || tiles > MAX_TILES) begin
      $fatal(1, "FAIL dce_lane: cannot use %s (tile count %0d)", folder, tiles);
    end
    $readmemh({folder, "/pix.hex"}, pix_words, 0, 128*tiles-1);
    $readmemh({folder, "/ref.hex"}, ref_words, 0, 256*tiles-1);
    $readmemh({folder, "/ref_exp.hex"}, ref_exp, 0, tiles-1);
    $readmemh({folder, "/diff.hex"}, diff_words, 0, 256*tiles-1);
    $readmemh({folder, "/diff_user.hex"}, user_words, 0, tiles-1);
    $readmemh({folder, "/spec.hex"}, spec_words, 0, 256*tiles-1);
    $readmemh({folder, "/spec_exp.hex"}, spec_exp, 0, tiles-1);
    $readmemh({folder, "/flags.hex"}, flag_words, 0, tiles-1);
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Slot rotation: in cycle t the lane's request register reaches bank (LANE + t) mod 8,
  // and the pin shows the bank of the request loaded one edge later.
  always @(posedge clk) begin
    xbar_slot <= 3'((LANE + cycle + 2) % 8);
  end

  // Banks, with latency edges (six at the top) from request register to
  // port register. Above eight, two reads of a lane are in flight at once,
  // which the latency monitor must keep apart. From here on, lane outputs are
  // read only while rst_n is high, because a run from a random state shows
  // random outputs until the reset has acted.
  logic [127:0] bank [8][256];
  logic [2:0]   slot_history [1:2];
  logic         read_pipe_valid [0:12];
  logic [2:0]   read_pipe_bank  [0:12];
  logic [7:0]   read_pipe_addr  [0:12];
  logic [2:0]   granted_ref_bank;
  logic [2:0]   granted_test_bank;
  int           reads_seen = 0;
  int           writes_seen = 0;

  always @(posedge clk) begin
    slot_history[1] <= xbar_slot;
    slot_history[2] <= slot_history[1];
    read_pipe_valid[0] <= rst_n && xbar_req_valid && !xbar_req_write;
    read_pipe_bank[0] <= slot_history[2];
    read_pipe_addr[0] <= xbar_req_addr;
    for (int k = 1; k <= 12; k++) begin
      read_pipe_valid[k] <= read_pipe_valid[k-1];
      read_pipe_bank[k] <= read_pipe_bank[k-1];
      read_pipe_addr[k] <= read_pipe_addr[k-1];
    end
    xbar_rsp_valid <= read_pipe_valid[latency-3];
    xbar_rsp_data <= read_pipe_valid[latency-3] ? bank[read_pipe_bank[latency-3]][read_pipe_addr[latency-3]] : 128'd0;
    if (rst_n && xbar_req_valid && xbar_req_write) begin
      bank[slot_history[2]][xbar_req_addr] <= xbar_req_wdata;
      writes_seen <= writes_seen + 1;
      if (slot_history[2] != granted_test_bank) begin
        $display("ERROR write to bank %0d, test bank is %0d", slot_history[2], granted_test_bank);
        errors <= errors + 1;
      end
    end
    if (rst_n && xbar_req_valid && !xbar_req_write) begin
      reads_seen <= reads_seen + 1;
      if (slot_history[2] != granted_ref_bank) begin
        $display("ERROR read of bank %0d, reference bank is %0d", slot_history[2], granted_ref_bank);
        errors <= errors + 1;
      end
    end
  end

  // Reference and test bank jobs
  int ref_tile;
  int test_tile;

  initial begin
    granted_ref_bank = 3'd0;
    granted_test_bank = 3'd4;
    forever begin
      @(posedge clk);
      if (rst_n && job_ref_req && !job_ref_grant) begin
        repeat (ref_delay) @(posedge clk);
        ref_tile = int'(job_ref_seq);
        granted_ref_bank <= 3'(ref_tile % 4);
        for (int j = 0; j < 256; j++) begin
          bank[ref_tile % 4][j] = ref_words[256*ref_tile + j];
        end
        job_ref_grant <= 1'b1;
        job_ref_bank <= 3'(ref_tile % 4);
        job_ref_exp <= 5'(ref_exp[ref_tile]);
        @(posedge clk);
        job_ref_grant <= 1'b0;
        repeat (4) @(posedge clk);
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && job_test_req && !job_test_grant) begin
        repeat (test_delay) @(posedge clk);
        test_tile = int'(job_test_seq);
        granted_test_bank <= 3'(4 + test_tile % 4);
        job_test_grant <= 1'b1;
        job_test_bank <= 3'(4 + test_tile % 4);
        @(posedge clk);
        job_test_grant <= 1'b0;
        repeat (4) @(posedge clk);
      end
    end
  end

  int releases = 0;
  int spectra_checked = 0;
  logic [7:0] banks_read = '0;

  always @(posedge clk) begin
    if (rst_n && xbar_req_valid && !xbar_req_write) begin
      banks_read[slot_history[2]] <= 1'b1;
    end
  end

  // Each reference copy ends with its last response, so by its release the
  // monitor has measured every read so far
  always @(posedge clk) begin
    if (rst_n && job_ref_release) begin
      releases <= releases + 1;
      if (stat_latency_seen !== banks_read) begin
        $display("ERROR release %0d: banks seen %b, read %b", releases, stat_latency_seen, banks_read);
        errors <= errors + 1;
      end
      for (int b = 0; b < 8; b++) begin
        if (banks_read[b] && stat_latency[4*b +: 4] !== 4'(latency)) begin
          $display("ERROR release %0d: bank %0d latency %0d, expected %0d", releases, b, stat_latency[4*b +: 4], latency);
          errors <= errors + 1;
        end
      end
    end
    if (rst_n && job_test_done) begin
      automatic int bad = 0;
      for (int j = 0; j < 256; j++) begin
        if (bank[granted_test_bank][j] !== spec_words[256*test_tile + j]) begin
          if (bad < 4) begin
            $display("ERROR tile %0d spectrum word %0d: %h, expected %h", test_tile, j,
                     bank[granted_test_bank][j], spec_words[256*test_tile + j]);
          end
          bad++;
        end
      end
      if (job_test_exp != 5'(spec_exp[test_tile])) begin
        $display("ERROR tile %0d e_fwd %0d, expected %0d", test_tile, job_test_exp, spec_exp[test_tile]);
        bad++;
      end
      errors <= errors + bad;
      spectra_checked <= spectra_checked + 1;
    end
  end

  // Pixel stream, with a gap now and then. The source drives and samples
  // TREADY at the falling edge, so a beat moves at the rising edge between.
  logic pix_ready_seen = 1'b0;

  always @(negedge clk) begin
    pix_ready_seen = pix_ready;
  end

  initial begin
    @(posedge rst_n);
    for (int t = 0; t < tiles; t++) begin
      for (int b = 0; b < 128; b++) begin
        @(negedge clk);
        pix_data = pix_words[128*t + b];
        pix_seq = 8'(t);
        pix_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (!pix_ready_seen);
        @(negedge clk);
        pix_valid = 1'b0;
        if (($urandom % 8) == 0) begin
          @(negedge clk);
        end
      end
    end
  end

  // Difference stream, with random back-pressure (stall percent) and TREADY
  // held low for hold cycles from the first beat of every tile. From the third
  // tile on, each tile must leave exactly tile_cycles after the one before,
  // where that is given, because the revisions keep the product's timing at
  // the ports cycle for cycle.
  int beats = 0;
  int tiles_out = 0;
  int last_end = 0;
  int longest = 0;
  int held = 0;
  int periods = 0;

  always @(posedge clk) begin
    if (rst_n && diff_valid && beats % 256 == 0 && held < hold) begin
      held <= held + 1;
      diff_ready <= 1'b0;
    end else begin
      if (diff_valid && diff_ready && beats % 256 == 0) begin
        held <= 0;
      end
      diff_ready <= (stall == 0) || (($urandom % 100) >= stall);
    end
  end

  always @(posedge clk) begin
    if (rst_n && diff_valid && diff_ready) begin
      if (diff_data !== diff_words[beats]) begin
        if (errors < 20) begin
          $display("ERROR tile %0d beat %0d: %h, expected %h", beats / 256, beats % 256, diff_data, diff_words[beats]);
        end
        errors <= errors + 1;
      end
      if (diff_user !== user_words[beats / 256]) begin
        if (beats % 256 == 0) begin
          $display("ERROR tile %0d user %h, expected %h", beats / 256, diff_user, user_words[beats / 256]);
        end
        errors <= errors + 1;
      end
      if (diff_last !== (beats % 256 == 255)) begin
        $display("ERROR tile %0d beat %0d: last %b", beats / 256, beats % 256, diff_last);
        errors <= errors + 1;
      end
      if (diff_last) begin
        if (tiles_out >= 2 && cycle - last_end > longest) begin
          longest <= cycle - last_end;
        end
        if (tiles_out >= 2 && tile_cycles != 0) begin
          periods <= periods + 1;
          if (cycle - last_end != tile_cycles) begin
            $display("ERROR tile %0d out %0d cycles after the previous, expected %0d", tiles_out, cycle - last_end, tile_cycles);
            errors <= errors + 1;
          end
        end
        $display("tile %0d out at cycle %0d (%0d after the previous)", tiles_out, cycle, cycle - last_end);
        last_end <= cycle;
        tiles_out <= tiles_out + 1;
      end
      beats <= beats + 1;
    end
  end

  // Status after each tile
  logic diff_end_seen = 1'b0;

  always @(posedge clk) begin
    diff_end_seen <= rst_n && diff_valid && diff_ready && diff_last;
    if (diff_end_seen) begin
      if ({stat_dy_low, stat_dx_low} !== flag_words[tiles_out - 1][1:0]) begin
        $display("ERROR tile %0d low flags %b%b, expected %b", tiles_out - 1, stat_dy_low, stat_dx_low, flag_words[tiles_out - 1][1:0]);
        errors <= errors + 1;
      end
      if ({stat_dy, stat_dx} !== user_words[tiles_out - 1] || stat_tiles != 16'(tiles_out)) begin
        $display("ERROR tile %0d status shift %h%h, tiles %0d", tiles_out - 1, stat_dy, stat_dx, stat_tiles);
        errors <= errors + 1;
      end
    end
  end

  // Run
  int idle = 0;

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    while ((tiles_out < tiles || spectra_checked < tiles) && idle < TIMEOUT) begin
      @(posedge clk);
      idle = (diff_valid && diff_ready) || job_test_done ? 0 : idle + 1;
    end
    repeat (20) @(posedge clk);
    if (tiles_out < tiles) begin
      $display("ERROR timeout with %0d of %0d tiles out", tiles_out, tiles);
      errors++;
    end
    if (spectra_checked != tiles || releases != tiles) begin
      $display("ERROR %0d spectra checked, %0d references released, %0d tiles", spectra_checked, releases, tiles);
      errors++;
    end
    if (stat_busy) begin
      $display("ERROR lane still busy");
      errors++;
    end
    if (tile_cycles != 0 && periods == 0) begin
      $display("ERROR no tile period measured in %0d tiles", tiles);
      errors++;
    end
    for (int b = 0; b < 4; b++) begin
      if (stat_latency_seen[b]) begin
        $display("read latency bank %0d: %0d", b, stat_latency[4*b +: 4]);
        if (stat_latency[4*b +: 4] != 4'(latency)) begin
          errors++;
        end
      end
    end
    $display("FIGURE tile_cycles %0d", longest);
    if (errors != 0) begin
      $display("BENCH FAIL dce_lane: %0d errors in %0d tiles", errors, tiles);
      $fatal(1, "FAIL dce_lane: %0d errors in %0d tiles", errors, tiles);
    end
    $display("PASS dce_lane: %0d tiles of %s, read latency %0d", tiles, folder, latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
