// Unit test of the CORDIC against the vectoring and rotation loops of the design plan
module dce_cordic_tb;

  import dce_lane_pkg::*;

  localparam int CYCLES = 60000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_rotate = 1'b0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;
  logic [15:0] in_angle = '0;
  logic [11:0] in_tag = '0;
  logic        out_valid;
  logic        out_rotate;
  logic [16:0] out_magnitude;
  logic [15:0] out_phase;
  logic [15:0] out_cos;
  logic [15:0] out_sin;
  logic [11:0] out_tag;

  always #5 clk = !clk;

  dce_cordic dut (.*);

  localparam longint ATAN [0:15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  // Vectoring loop
  function automatic void golden_vectoring(input longint re, input longint im, output longint magnitude, output longint phase);
    longint x;
    longint y;
    longint z;
    longint x_old;
    if (re < 0) begin
      x = -re;
      y = -im;
      z = 32768;
    end else begin
      x = re;
      y = im;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + ATAN[i];
      end else begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - ATAN[i];
      end
    end
    magnitude = x;
    phase = (((z + 32768) % 65536 + 65536) % 65536) - 32768;
  endfunction

  // Rotation loop
  function automatic void golden_rotation(input longint theta, output longint cosine, output longint sine);
    longint x;
    longint y;
    longint z;
    longint x_old;
    x = 19898;
    y = 0;
    z = theta;
    if (z > 16384) begin
      x = -19898;
      z = z - 32768;
    end
    if (z < -16384) begin
      x = -19898;
      z = z + 32768;
    end
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (z >= 0) begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - ATAN[i];
      end else begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + ATAN[i];
      end
    end
    cosine = (x > 32767) ? 32767 : (x < -32767) ? -32767 : x;
    sine = (y > 32767) ? 32767 : (y < -32767) ? -32767 : y;
  endfunction

  function automatic logic [15:0] component();
    case ($urandom_range(0, 11))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h0001;
      5: return 16'(32'($urandom_range(0, 15)) - 8);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] angle();
    case ($urandom_range(0, 11))
      0: return 16'sd16384;
      1: return -16'sd16384;
      2: return 16'sd16385;
      3: return -16'sd16385;
      4: return 16'h8000;
      5: return 16'h7fff;
      6: return 16'(32'($urandom_range(0, 7)) - 4);
      default: return 16'($urandom);
    endcase
  endfunction

  // Expected results by the cycle in which they must appear
  bit     expect_valid [int];
  bit     expect_rotate [int];
  longint expect_first [int];
  longint expect_second [int];
  int     expect_tag [int];
  bit     taken [int];
  int     errors = 0;
  int     vectors = 0;
  int     rotations = 0;
  int     not_ready = 0;
  int     demand = 0;

  task automatic report(input string text);
    errors++;
    if (errors < 10) $display("%s", text);
  endtask

  initial begin
    int mode;
    int tag;
    longint first;
    longint second;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    mode = 0;
    tag = 0;

    for (int cycle = 0; cycle < CYCLES + CORDIC_LATENCY + 2; cycle++) begin
      @(negedge clk);

      // Outputs due this cycle
      if (out_valid !== expect_valid.exists(cycle)) begin
        report($sformatf("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid.exists(cycle)));
      end else if (out_valid) begin
        if (out_tag != 12'(expect_tag[cycle]) || out_rotate != expect_rotate[cycle]) begin
          report($sformatf("cycle %0d: tag %0d rotate %b, expected %0d %b", cycle, out_tag, out_rotate, expect_tag[cycle], expect_rotate[cycle]));
        end else if (!out_rotate && (longint'(out_magnitude) != expect_first[cycle] || longint'($signed(out_phase)) != expect_second[cycle])) begin
          report($sformatf("cycle %0d: magnitude %0d phase %0d, expected %0d %0d", cycle, out_magnitude, $signed(out_phase), expect_first[cycle], expect_second[cycle]));
        end else if (out_rotate && (longint'($signed(out_cos)) != expect_first[cycle] || longint'($signed(out_sin)) != expect_second[cycle])) begin
          report($sformatf("cycle %0d: phasor (%0d, %0d), expected (%0d, %0d)", cycle, $signed(out_cos), $signed(out_sin), expect_first[cycle], expect_second[cycle]));
        end
      end

      // The vector offered in the previous cycle was taken if in_ready was high
      // Offer a new vector, in bursts of full and sparse demand
      if (cycle % 2000 == 0) mode = $urandom_range(0, 2);
      if (cycle < CYCLES) begin
        in_valid = (mode == 0) ? 1'b1 : (mode == 1) ? ($urandom_range(0, 1) == 1) : ($urandom_range(0, 9) == 0);
      end else begin
        in_valid = 1'b0;
      end
      in_rotate = 1'($urandom);
      in_re = component();
      in_im = component();
      in_angle = angle();
      in_tag = 12'(tag);
      #1;
      if (CORDIC_STAGES >= 16 && in_ready !== 1'b1) report($sformatf("cycle %0d: in_ready low with 16 stages", cycle));

      // Two passes: in_ready must be low exactly when a vector taken
      // CORDIC_STAGES cycles earlier returns to stage 1. Holding off more
      // often keeps every result right and only loses rate.
      if (CORDIC_STAGES < 16 && in_ready !== !taken.exists(cycle - CORDIC_STAGES)) begin
        report($sformatf("cycle %0d: in_ready %b, expected %b", cycle, in_ready, !taken.exists(cycle - CORDIC_STAGES)));
      end
      if (in_valid) demand++;
      if (in_valid && !in_ready) not_ready++;
      if (in_valid && in_ready) begin
        taken[cycle] = 1'b1;
        if (in_rotate) begin
          golden_rotation(longint'($signed(in_angle)), first, second);
          rotations++;
        end else begin
          golden_vectoring(longint'($signed(in_re)), longint'($signed(in_im)), first, second);
          if (first < 0 || first > 76314) report($sformatf("golden magnitude %0d out of range", first));
          vectors++;
        end
        expect_valid[cycle + CORDIC_LATENCY] = 1'b1;
        expect_rotate[cycle + CORDIC_LATENCY] = in_rotate;
        expect_first[cycle + CORDIC_LATENCY] = first;
        expect_second[cycle + CORDIC_LATENCY] = second;
        expect_tag[cycle + CORDIC_LATENCY] = tag;
        tag++;
      end
    end

    $display("CORDIC_STAGES %0d: %0d vectorings, %0d rotations, %0d of %0d offers held off", CORDIC_STAGES, vectors, rotations, not_ready, demand);
    if (CORDIC_STAGES < 16 && (vectors + rotations) * 3 < demand) report("fewer than a third of the offers were taken");
    if (errors != 0 || vectors < 1000 || rotations < 1000) begin
      $fatal(1, "FAIL dce_cordic: %0d errors", errors);
    end
    $display("PASS dce_cordic");
    $finish;
  end

endmodule
