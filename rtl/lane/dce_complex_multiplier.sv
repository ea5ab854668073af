// Complex multiplier, four cycles from inputs to outputs, one product a cycle.
// Each 16x16 product is split on the second operand into a low byte (unsigned)
// and a high byte (signed), so the partial products settle in one stage and
// the four halves, the conjugate correction and the rounding bit add in the next.
// The last stage shifts by 15 or 16 and saturates to 16 bits.
module dce_complex_multiplier (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] b_re,
  input  logic [15:0] b_im,
  input  logic        conj_b,
  input  logic        shift16,
  output logic        out_valid,
  output logic [15:0] p_re,
  output logic [15:0] p_im
);

  // Input registers
  // For conj(b) we take ~b_im = -b_im - 1 and add a back later, which
  // negates the product terms exactly even for b_im = -32768.
  logic               valid_1;
  logic               conj_1;
  logic               shift16_1;
  logic signed [15:0] a_re_1;
  logic signed [15:0] a_im_1;
  logic signed [15:0] b_re_1;
  logic signed [15:0] b_im_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    conj_1 <= conj_b;
    shift16_1 <= shift16;
    a_re_1 <= a_re;
    a_im_1 <= a_im;
    b_re_1 <= b_re;
    b_im_1 <= conj_b ? ~b_im : b_im;
  end

  // Byte halves of the second operands
  logic signed [8:0] b_re_low;
  logic signed [7:0] b_re_high;
  logic signed [8:0] b_im_low;
  logic signed [7:0] b_im_high;

  assign b_re_low = {1'b0, b_re_1[7:0]};
  assign b_re_high = b_re_1[15:8];
  assign b_im_low = {1'b0, b_im_1[7:0]};
  assign b_im_high = b_im_1[15:8];

  // Partial products
  logic               valid_2;
  logic               shift16_2;
  logic signed [24:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ir_high;
  logic signed [15:0] re_correction;
  logic signed [15:0] im_correction;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    shift16_2 <= shift16_1;
    rr_low <= a_re_1 * b_re_low;
    rr_high <= a_re_1 * b_re_high;
    ii_low <= a_im_1 * b_im_low;
    ii_high <= a_im_1 * b_im_high;
    ri_low <= a_re_1 * b_im_low;
    ri_high <= a_re_1 * b_im_high;
    ir_low <= a_im_1 * b_re_low;
    ir_high <= a_im_1 * b_re_high;
    re_correction <= conj_1 ? a_im_1 : 16'sd0;
    im_correction <= conj_1 ? a_re_1 : 16'sd0;
  end

  // Sums with rounding
  logic signed [33:0] round_bit;
  logic signed [33:0] re_sum_next;
  logic signed [33:0] im_sum_next;

  assign round_bit = shift16_2 ? 34'sd32768 : 34'sd16384;
  assign re_sum_next = (34'(rr_high) <<< 8) + 34'(rr_low) - (34'(ii_high) <<< 8) - 34'(ii_low) - 34'(re_correction) + round_bit;
  assign im_sum_next = (34'(ri_high) <<< 8) + 34'(ri_low) + (34'(ir_high) <<< 8) + 34'(ir_low) + 34'(im_correction) + round_bit;

  logic               valid_3;
  logic               shift16_3;
  logic signed [33:0] re_sum;
  logic signed [33:0] im_sum;

  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    shift16_3 <= shift16_2;
    re_sum <= re_sum_next;
    im_sum <= im_sum_next;
  end

  // Shift and saturate
  logic signed [18:0] re_shifted;
  logic signed [18:0] im_shifted;
  logic signed [15:0] re_saturated;
  logic signed [15:0] im_saturated;

  assign re_shifted = shift16_3 ? 19'(re_sum >>> 16) : 19'(re_sum >>> 15);
  assign im_shifted = shift16_3 ? 19'(im_sum >>> 16) : 19'(im_sum >>> 15);
  assign re_saturated = (re_shifted > 19'sd32767) ? 16'sh7fff : (re_shifted < -19'sd32768) ? 16'sh8000 : re_shifted[15:0];
  assign im_saturated = (im_shifted > 19'sd32767) ? 16'sh7fff : (im_shifted < -19'sd32768) ? 16'sh8000 : im_shifted[15:0];

  always_ff @(posedge clk) begin
    out_valid <= valid_3;
    p_re <= re_saturated;
    p_im <= im_saturated;
  end

endmodule
