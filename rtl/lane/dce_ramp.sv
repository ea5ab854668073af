// Ramp multiply over buffer B. Bins are visited by frequency, row by row, and
// the ramp angle -(kx*dx + ky*dy) is stepped by adding -dx or -dy, with a
// reload where kx or ky wraps from 15 to -16. The CORDIC rotates each angle
// into a phasor, and the bin is read back when its phasor comes out,
// multiplied and written in place.
module dce_ramp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] dx,
  input  logic [15:0] dy,
  output logic        rotate_valid,
  input  logic        rotate_ready,
  output logic [15:0] rotate_angle,
  output logic [9:0]  rotate_location,
  input  logic        phasor_valid,
  input  logic [15:0] phasor_cos,
  input  logic [15:0] phasor_sin,
  input  logic [9:0]  phasor_location,
  output logic        read_valid,
  output logic [9:0]  read_location,
  input  logic [63:0] read_data,
  output logic        operand_valid,
  output logic [15:0] operand_a_re,
  output logic [15:0] operand_a_im,
  output logic [15:0] operand_b_re,
  output logic [15:0] operand_b_im,
  output logic [9:0]  operand_location,
  input  logic        product_valid,
  input  logic [15:0] product_re,
  input  logic [15:0] product_im,
  input  logic [9:0]  product_location,
  output logic        write_valid,
  output logic [9:0]  write_location,
  output logic [1:0]  write_half,
  output logic [63:0] write_data,
  output logic        done
);

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Angle generator
  logic        running;
  logic [10:0] generated;
  logic [4:0]  u;
  logic [4:0]  v;
  logic [15:0] angle_x;
  logic [15:0] angle_y;
  logic [15:0] minus_dx;
  logic [15:0] minus_dy;
  logic        advance;

  assign advance = running && (!rotate_valid || rotate_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (advance && generated == 11'd1023) begin
        running <= 1'b0;
      end
      if (advance) begin
        rotate_valid <= 1'b1;
      end else if (rotate_ready) begin
        rotate_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      generated <= 11'd0;
      u <= 5'd0;
      v <= 5'd0;
      angle_x <= 16'd0;
      angle_y <= 16'd0;
      minus_dx <= -dx;
      minus_dy <= -dy;
    end else if (advance) begin
      generated <= generated + 11'd1;
      u <= u + 5'd1;
      angle_x <= (u == 5'd31) ? 16'd0 : (u == 5'd15) ? -(minus_dx <<< 4) : angle_x + minus_dx;
      if (u == 5'd31) begin
        v <= v + 5'd1;
        angle_y <= (v == 5'd31) ? 16'd0 : (v == 5'd15) ? -(minus_dy <<< 4) : angle_y + minus_dy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rotate_angle <= angle_x + angle_y;
      rotate_location <= {bitrev5(v), bitrev5(u)};
    end
  end

  // Bin read on the phasor's return
  assign read_valid = phasor_valid;
  assign read_location = phasor_location;

  logic [2:0]  phasor_delayed_valid;
  logic [31:0] phasor_delayed    [1:3];
  logic [9:0]  location_delayed  [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_delayed_valid <= '0;
    end else begin
      phasor_delayed_valid <= {phasor_delayed_valid[1:0], phasor_valid};
    end
  end

  always_ff @(posedge clk) begin
    phasor_delayed[1] <= {phasor_sin, phasor_cos};
    location_delayed[1] <= phasor_location;
    for (int k = 2; k <= 3; k++) begin
      phasor_delayed[k] <= phasor_delayed[k-1];
      location_delayed[k] <= location_delayed[k-1];
    end
  end

  // Operands
  logic [31:0] bin;

  assign bin = location_delayed[3][1] ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= phasor_delayed_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    operand_a_re <= bin[15:0];
    operand_a_im <= bin[31:16];
    operand_b_re <= phasor_delayed[3][15:0];
    operand_b_im <= phasor_delayed[3][31:16];
    operand_location <= location_delayed[3];
  end

  // Write back
  logic [10:0] written;

  assign write_valid = product_valid;
  assign write_location = product_location;
  assign write_half = product_location[1] ? 2'b10 : 2'b01;
  assign write_data = {product_im, product_re, product_im, product_re};

  always_ff @(posedge clk) begin
    if (start) begin
      written <= 11'd0;
    end else if (product_valid) begin
      written <= written + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_valid && (written == 11'd1023);
    end
  end

endmodule
