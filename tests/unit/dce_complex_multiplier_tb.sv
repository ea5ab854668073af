// Unit test of the complex multiplier against cmul() of the design plan
module dce_complex_multiplier_tb;

  localparam int CYCLES = 40000;
  localparam int LATENCY = dce_lane_pkg::CMUL_LATENCY;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] a_re = '0;
  logic [15:0] a_im = '0;
  logic [15:0] b_re = '0;
  logic [15:0] b_im = '0;
  logic        conj_b = 1'b0;
  logic        shift16 = 1'b0;
  logic        out_valid;
  logic [15:0] p_re;
  logic [15:0] p_im;

  always #5 clk = !clk;

  dce_complex_multiplier dut (.*);

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Golden cmul(a, b, s), with conj(b) negating the imaginary part first
  function automatic void golden(input longint ar, input longint ai, input longint br, input longint bi,
                                 input bit conj, input bit use16, output longint re, output longint im);
    longint s;
    longint b_imag;
    s = use16 ? 16 : 15;
    b_imag = conj ? -bi : bi;
    re = saturate16((ar * br - ai * b_imag + (longint'(1) << (s - 1))) >>> s);
    im = saturate16((ar * b_imag + ai * br + (longint'(1) << (s - 1))) >>> s);
  endfunction

  function automatic logic [15:0] operand();
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  bit     expect_valid [0:CYCLES+LATENCY];
  longint expect_re    [0:CYCLES+LATENCY];
  longint expect_im    [0:CYCLES+LATENCY];
  int     errors = 0;
  int     checked = 0;

  initial begin
    for (int c = 0; c <= CYCLES + LATENCY; c++) begin
      expect_valid[c] = 1'b0;
    end

    for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
      @(negedge clk);

      // Check what was driven LATENCY cycles ago
      if (cycle >= LATENCY) begin
        if (out_valid !== expect_valid[cycle]) begin
          errors++;
          if (errors < 10) $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[cycle]);
        end else if (expect_valid[cycle]) begin
          checked++;
          if (longint'($signed(p_re)) != expect_re[cycle] || longint'($signed(p_im)) != expect_im[cycle]) begin
            errors++;
            if (errors < 10) $display("cycle %0d: got (%0d, %0d), expected (%0d, %0d)", cycle, $signed(p_re), $signed(p_im), expect_re[cycle], expect_im[cycle]);
          end
        end
      end

      // New operands
      if (cycle < CYCLES) begin
        in_valid = ($urandom_range(0, 9) < 8);
        a_re = operand();
        a_im = operand();
        b_re = operand();
        b_im = operand();
        conj_b = 1'($urandom);
        shift16 = 1'($urandom);
        expect_valid[cycle + LATENCY] = in_valid;
        golden(longint'($signed(a_re)), longint'($signed(a_im)), longint'($signed(b_re)), longint'($signed(b_im)), conj_b, shift16,
               expect_re[cycle + LATENCY], expect_im[cycle + LATENCY]);
      end else begin
        in_valid = 1'b0;
      end
    end

    if (errors != 0 || checked < CYCLES / 2) begin
      $fatal(1, "FAIL dce_complex_multiplier: %0d errors in %0d products", errors, checked);
    end
    $display("PASS dce_complex_multiplier: %0d products checked", checked);
    $finish;
  end

endmodule
