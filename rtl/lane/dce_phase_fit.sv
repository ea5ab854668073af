// Shift fit from the band's pair phases. Every pair adds its weight and its
// weight times phase to the sums of its axis, the product taken in two stages
// on byte halves of the phase. When the fit is started, one restoring divider finds
// |S| / W for x and then for y, stopping at 12 quotient bits because anything
// from 2048 up clamps to half a pixel anyway.
module dce_phase_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pair_valid,
  input  logic        pair_axis,
  input  logic [16:0] pair_weight,
  input  logic [15:0] pair_phase,
  input  logic        solve_start,
  input  logic [23:0] weight_floor,
  output logic        done,
  output logic [15:0] dx,
  output logic [15:0] dy,
  output logic        dx_low,
  output logic        dy_low
);

  // Input registers
  logic               valid_1;
  logic               axis_1;
  logic        [16:0] weight_1;
  logic signed [15:0] phase_1;
  logic               solve_1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_1 <= 1'b0;
      solve_1 <= 1'b0;
    end else begin
      valid_1 <= pair_valid;
      solve_1 <= solve_start;
    end
  end

  always_ff @(posedge clk) begin
    axis_1 <= pair_axis;
    weight_1 <= pair_weight;
    phase_1 <= pair_phase;
  end

  // Partial products on the phase bytes
  logic signed [17:0] weight_signed;
  logic signed [8:0]  phase_low;
  logic signed [7:0]  phase_high;

  assign weight_signed = {1'b0, weight_1};
  assign phase_low = {1'b0, phase_1[7:0]};
  assign phase_high = phase_1[15:8];

  logic               valid_2;
  logic               axis_2;
  logic        [16:0] weight_2;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic               solve_2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_2 <= 1'b0;
      solve_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      solve_2 <= solve_1;
    end
  end

  always_ff @(posedge clk) begin
    axis_2 <= axis_1;
    weight_2 <= weight_1;
    product_low <= weight_signed * phase_low;
    product_high <= weight_signed * phase_high;
  end

  // Full product
  logic               valid_3;
  logic               axis_3;
  logic        [16:0] weight_3;
  logic signed [33:0] product;
  logic               solve_3;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_3 <= 1'b0;
      solve_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      solve_3 <= solve_2;
    end
  end

  always_ff @(posedge clk) begin
    axis_3 <= axis_2;
    weight_3 <= weight_2;
    product <= (34'(product_high) <<< 8) + 34'(product_low);
  end

  // Weighted sums
  logic        [23:0] weight_sum_x;
  logic        [23:0] weight_sum_y;
  logic signed [39:0] phase_sum_x;
  logic signed [39:0] phase_sum_y;
  logic               solve_4;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      solve_4 <= 1'b0;
    end else begin
      solve_4 <= solve_3;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      weight_sum_x <= '0;
      weight_sum_y <= '0;
      phase_sum_x <= '0;
      phase_sum_y <= '0;
    end else if (valid_3 && !axis_3) begin
      weight_sum_x <= weight_sum_x + 24'(weight_3);
      phase_sum_x <= phase_sum_x + 40'(product);
    end else if (valid_3 && axis_3) begin
      weight_sum_y <= weight_sum_y + 24'(weight_3);
      phase_sum_y <= phase_sum_y + 40'(product);
    end
  end

  // Divide sequence: x, then y
  typedef enum logic [2:0] {
    IDLE,
    LOAD_X,
    DIVIDE_X,
    WRITE_X,
    DIVIDE_Y,
    WRITE_Y
  } fit_state_t;

  fit_state_t         state;
  logic        [3:0]  step;
  logic        [39:0] remainder;
  logic        [34:0] divisor;
  logic        [11:0] quotient;
  logic               negative;
  logic               below_floor;

  logic               load;
  logic               load_axis;
  logic        [23:0] load_weight;
  logic signed [39:0] load_sum;
  logic               dividing;
  logic               last_step;
  logic        [40:0] trial;
  logic               trial_fits;

  assign load = (state == LOAD_X) || (state == WRITE_X);
  assign load_axis = (state == WRITE_X);
  assign load_weight = load_axis ? weight_sum_y : weight_sum_x;
  assign load_sum = load_axis ? phase_sum_y : phase_sum_x;
  assign dividing = (state == DIVIDE_X) || (state == DIVIDE_Y);
  assign last_step = (step == 4'd11);
  assign trial = {1'b0, remainder} - {6'd0, divisor};
  assign trial_fits = !trial[40];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:     state <= solve_4 ? LOAD_X : IDLE;
        LOAD_X:   state <= DIVIDE_X;
        DIVIDE_X: state <= last_step ? WRITE_X : DIVIDE_X;
        WRITE_X:  state <= DIVIDE_Y;
        DIVIDE_Y: state <= last_step ? WRITE_Y : DIVIDE_Y;
        default:  state <= IDLE;
      endcase
    end
  end

  // The divisor starts at W * 2**11, so the first quotient bit only says
  // whether |S| / W reaches 2048. The y operands load while dx is written.
  always_ff @(posedge clk) begin
    if (load) begin
      step <= 4'd0;
      remainder <= load_sum[39] ? 40'(-load_sum) : 40'(load_sum);
      divisor <= {load_weight, 11'd0};
      quotient <= '0;
      negative <= load_sum[39];
      below_floor <= (load_weight < weight_floor) || (load_weight == 24'd0);
    end else if (dividing) begin
      step <= step + 4'd1;
      remainder <= trial_fits ? trial[39:0] : remainder;
      divisor <= divisor >> 1;
      quotient <= {quotient[10:0], trial_fits};
    end
  end

  // Clamp to half a pixel and negate
  logic        [10:0] magnitude;
  logic signed [15:0] shift_value;

  assign magnitude = (quotient[11] || quotient[10:0] > 11'd1024) ? 11'd1024 : quotient[10:0];
  assign shift_value = below_floor ? 16'sd0 : negative ? 16'(magnitude) : -16'(magnitude);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dx <= '0;
      dy <= '0;
      dx_low <= 1'b0;
      dy_low <= 1'b0;
      done <= 1'b0;
    end else begin
      if (state == WRITE_X) begin
        dx <= shift_value;
        dx_low <= below_floor;
      end
      if (state == WRITE_Y) begin
        dy <= shift_value;
        dy_low <= below_floor;
      end
      done <= (state == WRITE_Y);
    end
  end

endmodule
