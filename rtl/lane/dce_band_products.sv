// Band cross-spectrum and shift fit. A first scan over the 81 band bins finds
// the largest part of T (buffer A) and of R (buffer B) outside DC, which sets
// the normalization shifts. A second scan forms the cross-spectrum C of each
// bin and has the CORDIC vector it. As the vectored bins come back in scan
// order, each gives its x pair and then its y pair (phase difference and the
// smaller magnitude) against the nine bins kept behind it, for the shift fit.
module dce_band_products
  import dce_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        read_valid,
  output logic [9:0]  read_location,
  input  logic [63:0] test_data,
  input  logic [63:0] reference_data,
  output logic        reads_done,
  output logic        operand_valid,
  output logic [15:0] operand_a_re,
  output logic [15:0] operand_a_im,
  output logic [15:0] operand_b_re,
  output logic [15:0] operand_b_im,
  input  logic        product_valid,
  input  logic [15:0] product_re,
  input  logic [15:0] product_im,
  output logic        vector_valid,
  input  logic        vector_ready,
  output logic [15:0] vector_re,
  output logic [15:0] vector_im,
  input  logic        polar_valid,
  input  logic [16:0] polar_magnitude,
  input  logic [15:0] polar_phase,
  output logic        fit_clear,
  output logic        pair_valid,
  output logic        pair_axis,
  output logic [16:0] pair_weight,
  output logic [15:0] pair_phase,
  output logic        fit_solve,
  input  logic        fit_done,
  input  logic [15:0] fit_dx,
  input  logic [15:0] fit_dy,
  input  logic        fit_dx_low,
  input  logic        fit_dy_low,
  output logic        done,
  output logic [15:0] dx,
  output logic [15:0] dy,
  output logic        dx_low,
  output logic        dy_low
);

  // One bin every PERIOD cycles, so that vectored bins come back at least two
  // cycles apart (one cycle for each of their pairs). A two-pass CORDIC takes
  // a vector only every other cycle, and there the step is doubled.
  localparam int PERIOD = (CORDIC_STAGES >= 16) ? 2 : 4;
  localparam int PAIRS = 144;

  typedef enum logic [2:0] {IDLE, SCAN, NORMALIZE, PRODUCTS, VECTORS, SOLVE} state_t;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Location of band index 0..8 (frequency index - 4) along one axis
  function automatic logic [4:0] band_position(input logic [3:0] index);
    band_position = bitrev5(5'(index) - 5'd4);
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? -value : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    larger = (a > b) ? a : b;
  endfunction

  function automatic logic [3:0] headroom(input logic [15:0] maximum);
    headroom = 4'd15;
    for (int b = 0; b < 15; b++) begin
      if (maximum[b]) begin
        headroom = 4'(14 - b);
      end
    end
    if (maximum[15]) begin
      headroom = 4'd0;
    end
  endfunction

  function automatic logic [15:0] scale_up(input logic [15:0] value, input logic [3:0] amount);
    logic [31:0] shifted;
    shifted = 32'($signed(value)) << amount;
    if (shifted[31:15] != {17{shifted[31]}}) begin
      scale_up = value[15] ? 16'h8000 : 16'h7fff;
    end else begin
      scale_up = shifted[15:0];
    end
  endfunction

  state_t     state;
  logic [6:0] step;
  logic [1:0] phase;
  logic [3:0] column;
  logic [3:0] row;
  logic [3:0] settle;
  logic [7:0] pairs_sent;
  logic       last_step;
  logic       step_end;

  assign last_step = (step == 7'd80);
  assign step_end = (phase == 2'(PERIOD - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:      state <= start ? SCAN : IDLE;
        SCAN:      state <= last_step ? NORMALIZE : SCAN;
        NORMALIZE: state <= (settle == 4'd7) ? PRODUCTS : NORMALIZE;
        PRODUCTS:  state <= (last_step && step_end) ? VECTORS : PRODUCTS;
        VECTORS:   state <= (pairs_sent == 8'(PAIRS)) ? SOLVE : VECTORS;
        default:   state <= fit_done ? IDLE : SOLVE;
      endcase
    end
  end

  // Scan counters
  always_ff @(posedge clk) begin
    if (state == IDLE || state == NORMALIZE) begin
      step <= 7'd0;
      phase <= 2'd0;
      column <= 4'd0;
      row <= 4'd0;
    end else if (state == SCAN || (state == PRODUCTS && step_end)) begin
      step <= step + 7'd1;
      phase <= 2'd0;
      column <= (column == 4'd8) ? 4'd0 : column + 4'd1;
      row <= (column == 4'd8) ? row + 4'd1 : row;
    end else if (state == PRODUCTS) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      settle <= settle + 4'd1;
    end else begin
      settle <= 4'd0;
    end
  end

  // Band reads
  logic scan_read;
  logic product_read;
  logic read_dc;

  assign scan_read = (state == SCAN);
  assign product_read = (state == PRODUCTS) && (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      reads_done <= 1'b0;
    end else begin
      read_valid <= scan_read || product_read;
      reads_done <= product_read && last_step;
    end
  end

  always_ff @(posedge clk) begin
    read_location <= {band_position(row), band_position(column)};
    read_dc <= (row == 4'd4) && (column == 4'd4);
  end

  // Read data tags, aligned with the buffer's read data
  logic [2:0] data_valid;
  logic [2:0] data_high;
  logic [2:0] data_dc;
  logic [2:0] data_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    data_high <= {data_high[1:0], read_location[1]};
    data_dc <= {data_dc[1:0], read_dc};
    data_product <= {data_product[1:0], state == PRODUCTS};
  end

  logic [31:0] test_bin;
  logic [31:0] reference_bin;

  assign test_bin = data_high[2] ? test_data[63:32] : test_data[31:0];
  assign reference_bin = data_high[2] ? reference_data[63:32] : reference_data[31:0];

  // Normalization scan
  logic        scan_valid_1;
  logic        scan_valid_2;
  logic [15:0] test_re_size;
  logic [15:0] test_im_size;
  logic [15:0] reference_re_size;
  logic [15:0] reference_im_size;
  logic [15:0] test_size;
  logic [15:0] reference_size;
  logic [15:0] test_maximum;
  logic [15:0] reference_maximum;
  logic [3:0]  test_shift;
  logic [3:0]  reference_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
    end else begin
      scan_valid_1 <= data_valid[2] && !data_product[2] && !data_dc[2];
      scan_valid_2 <= scan_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    test_re_size <= magnitude(test_bin[15:0]);
    test_im_size <= magnitude(test_bin[31:16]);
    reference_re_size <= magnitude(reference_bin[15:0]);
    reference_im_size <= magnitude(reference_bin[31:16]);
    test_size <= larger(test_re_size, test_im_size);
    reference_size <= larger(reference_re_size, reference_im_size);
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      test_maximum <= 16'd0;
      reference_maximum <= 16'd0;
    end else if (scan_valid_2) begin
      test_maximum <= larger(test_maximum, test_size);
      reference_maximum <= larger(reference_maximum, reference_size);
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      test_shift <= headroom(test_maximum);
      reference_shift <= headroom(reference_maximum);
    end
  end

  // Cross-spectrum operands, T' against conj(R')
  logic product_load;

  assign product_load = data_valid[2] && data_product[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= product_load;
    end
  end

  always_ff @(posedge clk) begin
    operand_a_re <= scale_up(test_bin[15:0], test_shift);
    operand_a_im <= scale_up(test_bin[31:16], test_shift);
    operand_b_re <= scale_up(reference_bin[15:0], reference_shift);
    operand_b_im <= scale_up(reference_bin[31:16], reference_shift);
  end

  // Cross-spectrum to the CORDIC, two-entry queue
  logic [31:0] queue_head;
  logic [31:0] queue_tail;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;

  assign push = product_valid;
  assign pop = vector_valid && vector_ready;
  assign vector_valid = (queue_count != 2'd0);
  assign vector_re = queue_head[15:0];
  assign vector_im = queue_head[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      queue_head <= {product_im, product_re};
    end else if (pop) begin
      queue_head <= queue_tail;
    end
    if (push) begin
      queue_tail <= {product_im, product_re};
    end
  end

  // Pairs
  // The history holds the nine bins before the current one, newest first, so
  // the left neighbour is entry 0 and the lower neighbour entry 8.
  logic [32:0] history [0:8];
  logic [3:0]  polar_column;
  logic [3:0]  polar_row;
  logic [16:0] left_magnitude;
  logic [16:0] lower_magnitude;

  assign left_magnitude = history[0][32:16];
  assign lower_magnitude = history[8][32:16];

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      polar_column <= 4'd0;
      polar_row <= 4'd0;
    end else if (polar_valid) begin
      polar_column <= (polar_column == 4'd8) ? 4'd0 : polar_column + 4'd1;
      polar_row <= (polar_column == 4'd8) ? polar_row + 4'd1 : polar_row;
    end
  end

  always_ff @(posedge clk) begin
    if (polar_valid) begin
      history[0] <= {polar_magnitude, polar_phase};
      for (int k = 1; k < 9; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  logic        y_pending;
  logic [16:0] y_weight;
  logic [15:0] y_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      y_pending <= 1'b0;
    end else begin
      pair_valid <= (polar_valid && polar_column != 4'd0) || y_pending;
      y_pending <= polar_valid && (polar_row != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (y_pending) begin
      pair_axis <= 1'b1;
      pair_weight <= y_weight;
      pair_phase <= y_phase;
    end else begin
      pair_axis <= 1'b0;
      pair_weight <= (polar_magnitude < left_magnitude) ? polar_magnitude : left_magnitude;
      pair_phase <= polar_phase - history[0][15:0];
    end
    if (polar_valid) begin
      y_weight <= (polar_magnitude < lower_magnitude) ? polar_magnitude : lower_magnitude;
      y_phase <= polar_phase - history[8][15:0];
    end
  end

  // Fit
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pairs_sent <= 8'd0;
    end else if (pair_valid) begin
      pairs_sent <= pairs_sent + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_clear <= 1'b0;
      fit_solve <= 1'b0;
      done <= 1'b0;
    end else begin
      fit_clear <= (state == IDLE) && start;
      fit_solve <= (state == VECTORS) && (pairs_sent == 8'(PAIRS));
      done <= (state == SOLVE) && fit_done;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SOLVE && fit_done) begin
      dx <= fit_dx;
      dy <= fit_dy;
      dx_low <= fit_dx_low;
      dy_low <= fit_dy_low;
    end
  end

endmodule
