// CORDIC for the phase and magnitude of pair products (vectoring) and for the
// ramp phasors (rotation). Stage 0 folds the start vector into the right half
// plane, then each of the CORDIC_STAGES stages does one of the 16 iterations.
// With fewer than 16 stages a vector goes round the stages twice, so the input
// is held off in the cycle before a first-pass vector returns to stage 1.
module dce_cordic
  import dce_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_rotate,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [15:0] in_angle,
  input  logic [11:0] in_tag,
  output logic        out_valid,
  output logic        out_rotate,
  output logic [16:0] out_magnitude,
  output logic [15:0] out_phase,
  output logic [15:0] out_cos,
  output logic [15:0] out_sin,
  output logic [11:0] out_tag
);

  localparam int  STAGES = CORDIC_STAGES;
  localparam bit  TWO_PASS = CORDIC_STAGES < 16;

  // round(32767 / K) for the gain of 16 iterations
  localparam logic signed [18:0] ROTATION_START = 19'sd19898;

  function automatic logic signed [17:0] atan_entry(input int index);
    case (index)
      0:       atan_entry = 18'sd8192;
      1:       atan_entry = 18'sd4836;
      2:       atan_entry = 18'sd2555;
      3:       atan_entry = 18'sd1297;
      4:       atan_entry = 18'sd651;
      5:       atan_entry = 18'sd326;
      6:       atan_entry = 18'sd163;
      7:       atan_entry = 18'sd81;
      8:       atan_entry = 18'sd41;
      9:       atan_entry = 18'sd20;
      10:      atan_entry = 18'sd10;
      11:      atan_entry = 18'sd5;
      12:      atan_entry = 18'sd3;
      13:      atan_entry = 18'sd1;
      14:      atan_entry = 18'sd1;
      default: atan_entry = 18'sd0;
    endcase
  endfunction

  // Stage registers, index 0 is the folded input
  logic               stage_valid  [0:STAGES];
  logic               stage_second [0:STAGES];
  logic               stage_rotate [0:STAGES];
  logic signed [18:0] stage_x      [0:STAGES];
  logic signed [18:0] stage_y      [0:STAGES];
  logic signed [17:0] stage_z      [0:STAGES];
  logic [11:0]        stage_tag    [0:STAGES];

  // Return to stage 1
  logic recirculate;

  if (TWO_PASS) begin : g_return
    assign recirculate = stage_valid[STAGES] && !stage_second[STAGES];
    assign in_ready = !(stage_valid[STAGES-1] && !stage_second[STAGES-1]);
  end else begin : g_straight
    assign recirculate = 1'b0;
    assign in_ready = 1'b1;
  end

  // Vectoring start
  logic signed [15:0] vector_re;
  logic signed [15:0] vector_im;
  logic               vector_fold;
  logic signed [18:0] vector_x;
  logic signed [18:0] vector_y;
  logic signed [17:0] vector_z;

  assign vector_re = in_re;
  assign vector_im = in_im;
  assign vector_fold = vector_re[15];
  assign vector_x = vector_fold ? -19'(vector_re) : 19'(vector_re);
  assign vector_y = vector_fold ? -19'(vector_im) : 19'(vector_im);
  assign vector_z = vector_fold ? 18'sd32768 : 18'sd0;

  // Rotation start
  logic signed [15:0] theta;
  logic               theta_high;
  logic               theta_low;
  logic signed [18:0] rotation_x;
  logic signed [17:0] rotation_z;

  assign theta = in_angle;
  assign theta_high = theta > 16'sd16384;
  assign theta_low = theta < -16'sd16384;
  assign rotation_x = (theta_high || theta_low) ? -ROTATION_START : ROTATION_START;
  assign rotation_z = theta_high ? 18'(theta) - 18'sd32768 : theta_low ? 18'(theta) + 18'sd32768 : 18'(theta);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    stage_second[0] <= 1'b0;
    stage_rotate[0] <= in_rotate;
    stage_x[0] <= in_rotate ? rotation_x : vector_x;
    stage_y[0] <= in_rotate ? 19'sd0 : vector_y;
    stage_z[0] <= in_rotate ? rotation_z : vector_z;
    stage_tag[0] <= in_tag;
  end

  // Iteration stages
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int  FIRST = k - 1;
    localparam int  SECOND = STAGES + k - 1;
    localparam bit  SECOND_ITERATES = TWO_PASS && (SECOND <= 15);

    logic               valid_in;
    logic               second_in;
    logic               rotate_in;
    logic signed [18:0] x_in;
    logic signed [18:0] y_in;
    logic signed [17:0] z_in;
    logic [11:0]        tag_in;

    if (k == 1) begin : g_entry
      assign valid_in = recirculate || stage_valid[0];
      assign second_in = recirculate;
      assign rotate_in = recirculate ? stage_rotate[STAGES] : stage_rotate[0];
      assign x_in = recirculate ? stage_x[STAGES] : stage_x[0];
      assign y_in = recirculate ? stage_y[STAGES] : stage_y[0];
      assign z_in = recirculate ? stage_z[STAGES] : stage_z[0];
      assign tag_in = recirculate ? stage_tag[STAGES] : stage_tag[0];
    end else begin : g_chain
      assign valid_in = stage_valid[k-1];
      assign second_in = stage_second[k-1];
      assign rotate_in = stage_rotate[k-1];
      assign x_in = stage_x[k-1];
      assign y_in = stage_y[k-1];
      assign z_in = stage_z[k-1];
      assign tag_in = stage_tag[k-1];
    end

    // Shifted terms for this pass
    logic signed [18:0] x_term;
    logic signed [18:0] y_term;
    logic signed [17:0] angle;
    logic               hold;

    if (SECOND_ITERATES) begin : g_two
      assign x_term = second_in ? (x_in >>> SECOND) : (x_in >>> FIRST);
      assign y_term = second_in ? (y_in >>> SECOND) : (y_in >>> FIRST);
      assign angle = second_in ? atan_entry(SECOND) : atan_entry(FIRST);
      assign hold = 1'b0;
    end else begin : g_one
      assign x_term = x_in >>> FIRST;
      assign y_term = y_in >>> FIRST;
      assign angle = atan_entry(FIRST);
      assign hold = TWO_PASS && second_in;
    end

    // Rotate towards y = 0 or z = 0
    logic               counter_clockwise;
    logic signed [18:0] x_next;
    logic signed [18:0] y_next;
    logic signed [17:0] z_next;

    assign counter_clockwise = rotate_in ? !z_in[17] : y_in[18];
    assign x_next = counter_clockwise ? x_in - y_term : x_in + y_term;
    assign y_next = counter_clockwise ? y_in + x_term : y_in - x_term;
    assign z_next = counter_clockwise ? z_in - angle : z_in + angle;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      stage_second[k] <= second_in;
      stage_rotate[k] <= rotate_in;
      stage_x[k] <= hold ? x_in : x_next;
      stage_y[k] <= hold ? y_in : y_next;
      stage_z[k] <= hold ? z_in : z_next;
      stage_tag[k] <= tag_in;
    end
  end

  // Results
  logic               final_valid;
  logic signed [18:0] final_x;
  logic signed [18:0] final_y;
  logic signed [15:0] cos_clamped;
  logic signed [15:0] sin_clamped;

  assign final_valid = stage_valid[STAGES] && (stage_second[STAGES] || !TWO_PASS);
  assign final_x = stage_x[STAGES];
  assign final_y = stage_y[STAGES];
  assign cos_clamped = (final_x > 19'sd32767) ? 16'sd32767 : (final_x < -19'sd32767) ? -16'sd32767 : final_x[15:0];
  assign sin_clamped = (final_y > 19'sd32767) ? 16'sd32767 : (final_y < -19'sd32767) ? -16'sd32767 : final_y[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_rotate <= stage_rotate[STAGES];
    out_magnitude <= final_x[16:0];
    out_phase <= stage_z[STAGES][15:0];
    out_cos <= cos_clamped;
    out_sin <= sin_clamped;
    out_tag <= stage_tag[STAGES];
  end

endmodule
