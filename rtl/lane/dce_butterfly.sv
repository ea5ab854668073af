// Butterfly datapath up to the multiplier. Operands come from the spectrum
// buffer three cycles after issue, or in the forward pass 0 from two pixel
// words fetched for every four butterflies. They are scaled by the pass's
// block exponent step, added and subtracted, and the difference goes to the
// multiplier with its twiddle while the sum travels alongside in the tag.
module dce_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [9:0]  issue_location_a,
  input  logic [9:0]  issue_location_b,
  input  logic [3:0]  issue_twiddle,
  input  logic        pixel_pass,
  input  logic        conjugate,
  input  logic [1:0]  shift,
  input  logic [63:0] read0_data,
  input  logic [63:0] read1_data,
  input  logic [31:0] pixel_data,
  output logic        pixel_read_valid,
  output logic [7:0]  pixel_read_address,
  output logic        operand_valid,
  output logic [15:0] operand_a_re,
  output logic [15:0] operand_a_im,
  output logic [15:0] operand_b_re,
  output logic [15:0] operand_b_im,
  output logic        operand_conjugate,
  output logic [9:0]  operand_location_a,
  output logic [9:0]  operand_location_b,
  output logic [31:0] operand_sum
);

  // Pixel fetch
  // Butterflies 4g to 4g+3 of a row pair pixels c and c+16, which are the
  // same byte of words 8r+q and 8r+4+q. Word 8r+q is read with butterfly 4g
  // and word 8r+4+q with 4g+1.
  assign pixel_read_valid = issue_valid && pixel_pass && !issue_location_a[1];
  assign pixel_read_address = {issue_location_a[9:5], issue_location_a[0], issue_location_a[3:2]};

  logic [1:0]  first_word_read;
  logic [1:0]  second_word_read;
  logic [31:0] first_word;
  logic [31:0] first_word_held;
  logic [31:0] second_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word_read <= '0;
      second_word_read <= '0;
    end else begin
      first_word_read <= {first_word_read[0], pixel_read_valid && !issue_location_a[0]};
      second_word_read <= {second_word_read[0], pixel_read_valid && issue_location_a[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (first_word_read[1]) begin
      first_word <= pixel_data;
    end
    if (second_word_read[1]) begin
      second_word <= pixel_data;
      first_word_held <= first_word;
    end
  end

  // Issue tags
  // Buffer data arrives with tag stage 3, pixel pairs with tag stage 4.
  logic       tag_valid      [1:4];
  logic [9:0] tag_location_a [1:4];
  logic [9:0] tag_location_b [1:4];
  logic [3:0] tag_twiddle    [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue_valid;
      for (int k = 2; k <= 4; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_location_a[1] <= issue_location_a;
    tag_location_b[1] <= issue_location_b;
    tag_twiddle[1] <= issue_twiddle;
    for (int k = 2; k <= 4; k++) begin
      tag_location_a[k] <= tag_location_a[k-1];
      tag_location_b[k] <= tag_location_b[k-1];
      tag_twiddle[k] <= tag_twiddle[k-1];
    end
  end

  // Operand registers
  // Pixels enter as p << 6 and take the pass 0 shift of 1 like any other part.
  logic        load_valid;
  logic [9:0]  load_location_a;
  logic [9:0]  load_location_b;
  logic [3:0]  load_twiddle;
  logic [31:0] bin_a;
  logic [31:0] bin_b;
  logic [7:0]  pixel_a;
  logic [7:0]  pixel_b;

  assign pixel_a = first_word_held[8*tag_location_a[4][1:0] +: 8];
  assign pixel_b = second_word[8*tag_location_a[4][1:0] +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= pixel_pass ? tag_valid[4] : tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_pass) begin
      load_location_a <= tag_location_a[4];
      load_location_b <= tag_location_b[4];
      load_twiddle <= tag_twiddle[4];
      bin_a <= {16'd0, 2'd0, pixel_a, 6'd0};
      bin_b <= {16'd0, 2'd0, pixel_b, 6'd0};
    end else begin
      load_location_a <= tag_location_a[3];
      load_location_b <= tag_location_b[3];
      load_twiddle <= tag_twiddle[3];
      bin_a <= tag_location_a[3][1] ? read0_data[63:32] : read0_data[31:0];
      bin_b <= tag_location_b[3][1] ? read1_data[63:32] : read1_data[31:0];
    end
  end

  // Block exponent step
  // Parts are divided by 2**shift and rounded half to even, so the rounding
  // carries no bias into the inverse transform's DC.
  function automatic logic [15:0] scale(input logic [15:0] value, input logic [1:0] amount);
    logic [15:0] quotient;
    logic        round_up;
    case (amount)
      2'd1: begin
        quotient = {value[15], value[15:1]};
        round_up = value[0] && value[1];
      end
      2'd2: begin
        quotient = {{2{value[15]}}, value[15:2]};
        round_up = value[1] && (value[0] || value[2]);
      end
      default: begin
        quotient = value;
        round_up = 1'b0;
      end
    endcase
    scale = quotient + 16'(round_up);
  endfunction

  logic               shifted_valid;
  logic [9:0]         shifted_location_a;
  logic [9:0]         shifted_location_b;
  logic [3:0]         shifted_twiddle;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    shifted_location_a <= load_location_a;
    shifted_location_b <= load_location_b;
    shifted_twiddle <= load_twiddle;
    a_re <= scale(bin_a[15:0], shift);
    a_im <= scale(bin_a[31:16], shift);
    b_re <= scale(bin_b[15:0], shift);
    b_im <= scale(bin_b[31:16], shift);
  end

  // Sum, difference and twiddle
  logic [31:0] twiddle;

  always_comb begin
    case (shifted_twiddle)
      4'd0:    twiddle = {16'sd0, 16'sd32767};
      4'd1:    twiddle = {-16'sd6393, 16'sd32137};
      4'd2:    twiddle = {-16'sd12539, 16'sd30273};
      4'd3:    twiddle = {-16'sd18204, 16'sd27245};
      4'd4:    twiddle = {-16'sd23170, 16'sd23170};
      4'd5:    twiddle = {-16'sd27245, 16'sd18204};
      4'd6:    twiddle = {-16'sd30273, 16'sd12539};
      4'd7:    twiddle = {-16'sd32137, 16'sd6393};
      4'd8:    twiddle = {-16'sd32767, 16'sd0};
      4'd9:    twiddle = {-16'sd32137, -16'sd6393};
      4'd10:   twiddle = {-16'sd30273, -16'sd12539};
      4'd11:   twiddle = {-16'sd27245, -16'sd18204};
      4'd12:   twiddle = {-16'sd23170, -16'sd23170};
      4'd13:   twiddle = {-16'sd18204, -16'sd27245};
      4'd14:   twiddle = {-16'sd12539, -16'sd30273};
      default: twiddle = {-16'sd6393, -16'sd32137};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_a_re <= a_re - b_re;
    operand_a_im <= a_im - b_im;
    operand_b_re <= twiddle[15:0];
    operand_b_im <= twiddle[31:16];
    operand_conjugate <= conjugate;
    operand_location_a <= shifted_location_a;
    operand_location_b <= shifted_location_b;
    operand_sum <= {a_im + b_im, a_re + b_re};
  end

endmodule
