// Unit test of the shift fit against the weighted sums and clamped quotient of the design plan
module dce_phase_fit_tb;

  localparam int TILES = 3000;
  localparam int MAX_SOLVE_CYCLES = 80;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        pair_valid = 1'b0;
  logic        pair_axis = 1'b0;
  logic [16:0] pair_weight = '0;
  logic [15:0] pair_phase = '0;
  logic        solve_start = 1'b0;
  logic [23:0] weight_floor = 24'h000100;
  logic        done;
  logic [15:0] dx;
  logic [15:0] dy;
  logic        dx_low;
  logic        dy_low;

  always #5 clk = !clk;

  dce_phase_fit dut (.*);

  // Shift of one axis from its sums
  function automatic void golden_axis(input longint weight_sum, input longint phase_sum, input longint floor,
                                      output longint shift, output bit low);
    longint quotient;
    low = (weight_sum < floor) || (weight_sum == 0);
    if (low) begin
      shift = 0;
    end else begin
      quotient = phase_sum / weight_sum;
      shift = -quotient;
      if (shift > 1024) shift = 1024;
      if (shift < -1024) shift = -1024;
    end
  endfunction

  int errors = 0;
  int low_count = 0;
  int clamp_count = 0;
  int exact_count = 0;

  task automatic report(input string text);
    errors++;
    if (errors < 10) $display("%s", text);
  endtask

  initial begin
    longint weight_sum [0:1];
    longint phase_sum [0:1];
    longint expect_shift [0:1];
    bit     expect_low [0:1];
    longint weight;
    longint phase;
    longint center [0:1];
    int     spread;
    int     style;
    int     waited;
    int     pairs;
    int     count [0:1];
    int     slowest;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    slowest = 0;

    for (int tile = 0; tile < TILES; tile++) begin
      @(negedge clk);
      clear = 1'b1;
      style = $urandom_range(0, 7);
      case ($urandom_range(0, 3))
        0: weight_floor = 24'd0;
        1: weight_floor = 24'($urandom_range(0, 24'hffffff));
        2: weight_floor = (style == 1) ? 24'(72 * 76314 + $urandom_range(0, 1)) : 24'h000100;
        default: weight_floor = 24'h000100;
      endcase
      @(negedge clk);
      clear = 1'b0;

      for (int axis = 0; axis < 2; axis++) begin
        weight_sum[axis] = 0;
        phase_sum[axis] = 0;
        center[axis] = -2048 * longint'($urandom_range(0, 2048)) / 1024 + 2048;
      end
      spread = 1 << $urandom_range(0, 15);

      // 72 pairs an axis, mixed, with gaps
      pairs = 0;
      count[0] = 0;
      count[1] = 0;
      while (pairs < 144) begin
        pair_valid = ($urandom_range(0, 3) != 0);
        if (count[0] == 72) pair_axis = 1'b1;
        else if (count[1] == 72) pair_axis = 1'b0;
        else pair_axis = 1'($urandom);
        case (style)
          0: weight = 0;
          1: weight = 76314;
          2: weight = (pair_axis == 0) ? 0 : longint'($urandom_range(0, 76314));
          3: weight = longint'($urandom_range(0, 3));
          default: weight = longint'($urandom_range(0, 76314));
        endcase
        case (style)
          1: phase = ($urandom_range(0, 1) == 1) ? 32767 : -32768;
          4: phase = longint'($urandom_range(0, 65535)) - 32768;
          5: phase = ($urandom_range(0, 1) == 1) ? -32768 : 32767;
          default: phase = center[pair_axis] + longint'($urandom_range(0, 2 * spread)) - longint'(spread);
        endcase
        if (phase > 32767) phase = 32767;
        if (phase < -32768) phase = -32768;
        pair_weight = 17'(weight);
        pair_phase = 16'(phase);
        if (pair_valid) begin
          weight_sum[pair_axis] += weight;
          phase_sum[pair_axis] += weight * phase;
          pairs++;
          count[pair_axis]++;
        end
        @(negedge clk);
      end
      pair_valid = 1'b0;

      // Solve right after the last pair or a little later
      repeat ($urandom_range(0, 3)) @(negedge clk);
      solve_start = 1'b1;
      @(negedge clk);
      solve_start = 1'b0;
      waited = 1;
      while (!done && waited < MAX_SOLVE_CYCLES + 20) begin
        @(negedge clk);
        waited++;
      end
      if (waited > slowest) slowest = waited;

      for (int axis = 0; axis < 2; axis++) begin
        golden_axis(weight_sum[axis], phase_sum[axis], longint'(weight_floor), expect_shift[axis], expect_low[axis]);
        if (expect_low[axis]) low_count++;
        else if (expect_shift[axis] == 1024 || expect_shift[axis] == -1024) clamp_count++;
        else exact_count++;
      end

      if (!done || waited > MAX_SOLVE_CYCLES) begin
        report($sformatf("tile %0d: done after %0d cycles", tile, waited));
      end else if (longint'($signed(dx)) != expect_shift[0] || dx_low != expect_low[0] || longint'($signed(dy)) != expect_shift[1] || dy_low != expect_low[1]) begin
        report($sformatf("tile %0d: dx %0d low %b dy %0d low %b, expected %0d %b %0d %b (W %0d %0d, S %0d %0d)", tile,
                         $signed(dx), dx_low, $signed(dy), dy_low, expect_shift[0], expect_low[0], expect_shift[1], expect_low[1],
                         weight_sum[0], weight_sum[1], phase_sum[0], phase_sum[1]));
      end

      // Results hold until the next clear
      repeat ($urandom_range(1, 4)) @(negedge clk);
      if (done || longint'($signed(dx)) != expect_shift[0] || longint'($signed(dy)) != expect_shift[1]) report($sformatf("tile %0d: results did not hold", tile));
    end

    $display("axes: %0d below the floor, %0d clamped, %0d exact, done at most %0d cycles after solve", low_count, clamp_count, exact_count, slowest);
    if (errors != 0 || low_count < 100 || clamp_count < 100 || exact_count < 1000) begin
      $fatal(1, "FAIL dce_phase_fit: %0d errors", errors);
    end
    $display("PASS dce_phase_fit");
    $finish;
  end

endmodule
