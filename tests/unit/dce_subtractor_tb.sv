// Unit test of the difference readout against the Difference rule of the design plan
module dce_subtractor_tb;

  localparam int BEATS = 256;
  localparam int READ_LATENCY = 4;
  localparam int TILES = 136;
  localparam int TIMEOUT = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        issue = 1'b0;
  logic        can_issue;
  logic        in_valid = 1'b0;
  logic [63:0] in_recon = '0;
  logic [31:0] in_pixels = '0;
  logic        in_last = 1'b0;
  logic [6:0]  shift = '0;
  logic [31:0] user = '0;
  logic [63:0] diff_data;
  logic [31:0] diff_user;
  logic        diff_last;
  logic        diff_valid;
  logic        diff_ready = 1'b0;

  always #5 clk = !clk;

  dce_subtractor dut (.*);

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Shifts past 40 only move v further outside the 16-bit range (left) or
  // leave it at zero (right), so they are taken as 40 to stay within 64 bits.
  function automatic longint golden_difference(input longint recon, input longint pixel, input int s);
    longint value;
    int     k;
    if (s >= 0) begin
      k = (s > 40) ? 40 : s;
      value = recon * (longint'(1) << k);
    end else begin
      k = (-s > 40) ? 40 : -s;
      value = (recon + (longint'(1) << (k - 1))) >>> k;
    end
    return saturate16(pixel - value);
  endfunction

  function automatic logic [15:0] recon_part();
    case ($urandom_range(0, 11))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h0001;
      5: return 16'(32'($urandom_range(0, 511)) - 256);
      6: return 16'(32'($urandom_range(0, 8191)) - 4096);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] pixel_value();
    case ($urandom_range(0, 5))
      0: return 8'd0;
      1: return 8'd255;
      default: return 8'($urandom);
    endcase
  endfunction

  typedef struct {
    logic [63:0] data;
    logic [31:0] user;
    logic        last;
  } beat_t;

  beat_t  expected [$];
  int     arrival [int];
  int     errors = 0;
  int     received = 0;
  int     longest_tile = 0;

  task automatic report(input string text);
    errors++;
    if (errors < 10) $display("%s", text);
  endtask

  // Port checks at the clock edge
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic [31:0] held_user;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!diff_valid || diff_data !== held_data || diff_user !== held_user || diff_last !== held_last)) begin
        report("diff port changed while stalled");
      end
      held_valid <= diff_valid && !diff_ready;
      held_data <= diff_data;
      held_user <= diff_user;
      held_last <= diff_last;
      if (diff_valid && diff_ready) begin
        if (expected.size() == 0) begin
          report("beat with none expected");
        end else begin
          if (diff_data !== expected[0].data || diff_user !== expected[0].user || diff_last !== expected[0].last) begin
            report($sformatf("beat %0d: %h user %h last %b, expected %h %h %b", received, diff_data, diff_user, diff_last,
                             expected[0].data, expected[0].user, expected[0].last));
          end
          void'(expected.pop_front());
        end
        received++;
      end
    end
  end

  initial begin
    int    s;
    int    issued;
    int    arrived;
    int    mode;
    int    cycle;
    int    start;
    beat_t beat;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    for (int tile = 0; tile < TILES; tile++) begin
      s = (tile < 128) ? tile - 64 : $urandom_range(0, 127) - 64;
      shift = 7'(s);
      user = $urandom;
      mode = $urandom_range(0, 3);
      issued = 0;
      arrived = 0;
      start = cycle;

      while (arrived < BEATS && cycle < TIMEOUT) begin
        // Output side
        case (mode)
          0: diff_ready = 1'b1;
          1: diff_ready = ($urandom_range(0, 1) == 1);
          2: diff_ready = ($urandom_range(0, 15) == 0);
          default: diff_ready = ((cycle / 300) % 2 == 1);
        endcase

        // Reads
        issue = can_issue && issued < BEATS && ($urandom_range(0, 7) != 0);
        if (issue) begin
          arrival[cycle + READ_LATENCY] = issued;
          issued++;
        end

        // Read data
        in_valid = arrival.exists(cycle);
        in_last = 1'b0;
        if (in_valid) begin
          for (int i = 0; i < 4; i++) begin
            in_recon[16*i +: 16] = recon_part();
            in_pixels[8*i +: 8] = pixel_value();
            beat.data[16*i +: 16] = 16'(golden_difference(longint'($signed(in_recon[16*i +: 16])), longint'(in_pixels[8*i +: 8]), s));
          end
          in_last = (arrival[cycle] == BEATS - 1);
          beat.user = user;
          beat.last = in_last;
          expected.push_back(beat);
          arrival.delete(cycle);
          arrived++;
        end else begin
          in_recon = {4{recon_part()}};
          in_pixels = {4{pixel_value()}};
        end

        @(negedge clk);
        cycle++;
      end
      issue = 1'b0;
      in_valid = 1'b0;
      if (mode == 0 && cycle - start > longest_tile) longest_tile = cycle - start;
    end

    // Drain
    diff_ready = 1'b1;
    repeat (50) @(negedge clk);

    $display("%0d beats checked, %0d left over, a readout with the port always ready took at most %0d cycles",
             received, expected.size(), longest_tile);
    if (errors != 0 || received != TILES * BEATS || expected.size() != 0 || longest_tile > 2 * BEATS) begin
      $fatal(1, "FAIL dce_subtractor: %0d errors", errors);
    end
    $display("PASS dce_subtractor");
    $finish;
  end

endmodule
