// Pass sequencer of the forward and inverse transforms. Each of the ten
// passes issues 512 butterflies, one a cycle. Passes 0 to 4 run along rows and
// 5 to 9 along columns. After the last butterfly of a pass we wait until the
// pipeline has written everything back, then take the next pass's shift from
// the size flags of the values just written.
module dce_address_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       inverse,
  input  logic       pipeline_empty,
  input  logic       big13,
  input  logic       big14,
  output logic       flag_clear,
  output logic       issue_valid,
  output logic [9:0] issue_location_a,
  output logic [9:0] issue_location_b,
  output logic [3:0] issue_twiddle,
  output logic       pixel_pass,
  output logic       conjugate,
  output logic [1:0] shift,
  output logic       done,
  output logic [4:0] exponent
);

  typedef enum logic [1:0] {IDLE, RUN, DRAIN} state_t;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  state_t     state;
  logic [3:0] pass;
  logic [2:0] stage;
  logic       column;
  logic [8:0] count;
  logic       drained;
  logic [1:0] next_shift;

  assign drained = pipeline_empty && !issue_valid;
  assign next_shift = big14 ? 2'd2 : big13 ? 2'd1 : 2'd0;

  // Pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flag_clear <= 1'b0;
      done <= 1'b0;
    end else begin
      flag_clear <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            flag_clear <= 1'b1;
          end
        end
        RUN: begin
          if (count == 9'd511) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drained) begin
            if (pass == 4'd9) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= RUN;
              flag_clear <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      pass <= 4'd0;
      stage <= 3'd0;
      column <= 1'b0;
      conjugate <= inverse;
      pixel_pass <= !inverse;
      shift <= inverse ? next_shift : 2'd1;
      exponent <= inverse ? 5'(next_shift) : 5'd1;
    end else if (state == DRAIN && drained && pass != 4'd9) begin
      pass <= pass + 4'd1;
      stage <= (stage == 3'd4) ? 3'd0 : stage + 3'd1;
      column <= column || (stage == 3'd4);
      pixel_pass <= 1'b0;
      shift <= next_shift;
      exponent <= exponent + 5'(next_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      count <= count + 9'd1;
    end else begin
      count <= 9'd0;
    end
  end

  // Butterfly addresses
  // The span is h = 16 >> stage. Index i along the pass direction is the
  // butterfly number j with a zero inserted at bit 4 - stage.
  logic [3:0] index;
  logic [4:0] other;
  logic [4:0] first;
  logic [4:0] span;
  logic [3:0] twiddle;
  logic [4:0] first_at;
  logic [4:0] second_at;

  assign index = count[3:0];
  assign other = count[8:4];

  always_comb begin
    case (stage)
      3'd0: begin
        first = {1'b0, index};
        span = 5'd16;
        twiddle = index;
      end
      3'd1: begin
        first = {index[3], 1'b0, index[2:0]};
        span = 5'd8;
        twiddle = {index[2:0], 1'b0};
      end
      3'd2: begin
        first = {index[3:2], 1'b0, index[1:0]};
        span = 5'd4;
        twiddle = {index[1:0], 2'b0};
      end
      3'd3: begin
        first = {index[3:1], 1'b0, index[0]};
        span = 5'd2;
        twiddle = {index[0], 3'b0};
      end
      default: begin
        first = {index, 1'b0};
        span = 5'd1;
        twiddle = 4'd0;
      end
    endcase
  end

  assign first_at = conjugate ? bitrev5(first) : first;
  assign second_at = conjugate ? bitrev5(first | span) : (first | span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (state == RUN);
    end
  end

  always_ff @(posedge clk) begin
    issue_location_a <= column ? {first_at, other} : {other, first_at};
    issue_location_b <= column ? {second_at, other} : {other, second_at};
    issue_twiddle <= twiddle;
  end

endmodule
