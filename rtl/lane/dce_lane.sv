// Transform lane. One butterfly engine, one complex multiplier and one CORDIC
// are shared by the forward transform (pixel buffer into A), the band
// products and shift fit (A against the reference in B), the ramp multiply
// and the inverse transform (both in B). The readout of a tile from B and its
// pixel buffer overlaps the next tile's forward transform, and the bank
// traffic (reference into B, A out to a test bank) runs beside the engine.
module dce_lane
  import dce_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  pix_data,
  input  logic [7:0]   pix_seq,
  input  logic         pix_valid,
  output logic         pix_ready,
  output logic [63:0]  diff_data,
  output logic [31:0]  diff_user,
  output logic         diff_last,
  output logic         diff_valid,
  input  logic         diff_ready,
  input  logic [2:0]   xbar_slot,
  output logic         xbar_req_valid,
  output logic         xbar_req_write,
  output logic [7:0]   xbar_req_addr,
  output logic [127:0] xbar_req_wdata,
  input  logic         xbar_rsp_valid,
  input  logic [127:0] xbar_rsp_data,
  output logic         job_ref_req,
  output logic [7:0]   job_ref_seq,
  input  logic         job_ref_grant,
  input  logic [2:0]   job_ref_bank,
  input  logic [4:0]   job_ref_exp,
  output logic         job_ref_release,
  output logic         job_test_req,
  output logic [7:0]   job_test_seq,
  input  logic         job_test_grant,
  input  logic [2:0]   job_test_bank,
  output logic         job_test_done,
  output logic [4:0]   job_test_exp,
  input  logic [23:0]  cfg_weight_floor,
  output logic         stat_busy,
  output logic         stat_dx_low,
  output logic         stat_dy_low,
  output logic [15:0]  stat_dx,
  output logic [15:0]  stat_dy,
  output logic [15:0]  stat_tiles,
  output logic [31:0]  stat_latency,
  output logic [7:0]   stat_latency_seen,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int TAG_WIDTH = 52;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // Pixel input
  logic        pixel_write_valid;
  logic        pixel_write_buffer;
  logic [7:0]  pixel_write_address;
  logic [31:0] pixel_write_data;
  logic        tile_start;
  logic [1:0]  pixel_busy;
  logic [1:0]  pixel_full;
  logic [7:0]  pixel_sequence0;
  logic [7:0]  pixel_sequence1;
  logic [23:0] pixel_floor0;
  logic [23:0] pixel_floor1;
  logic [1:0]  release_buffer;

  dce_pixel_input u_pixel_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_data         (pix_data),
    .pix_seq          (pix_seq),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .cfg_weight_floor (cfg_weight_floor),
    .release_buffer   (release_buffer),
    .write_valid      (pixel_write_valid),
    .write_buffer     (pixel_write_buffer),
    .write_address    (pixel_write_address),
    .write_data       (pixel_write_data),
    .tile_start       (tile_start),
    .busy             (pixel_busy),
    .full             (pixel_full),
    .sequence0        (pixel_sequence0),
    .sequence1        (pixel_sequence1),
    .floor0           (pixel_floor0),
    .floor1           (pixel_floor1)
  );

  // Control
  logic        reference_start;
  logic [2:0]  reference_bank;
  logic        reference_done;
  logic        test_start;
  logic [2:0]  test_bank;
  logic        test_done;
  logic        transform_start;
  logic        transform_inverse;
  logic        transform_done;
  logic [4:0]  transform_exponent;
  logic        band_start;
  logic        band_reads_done;
  logic        band_done;
  logic [15:0] band_dx;
  logic [15:0] band_dy;
  logic        band_dx_low;
  logic        band_dy_low;
  logic        ramp_start;
  logic        ramp_done;
  logic        readout_start;
  logic        readout_done;
  logic        diff_end;
  logic        phase_forward;
  logic        phase_band;
  logic        phase_ramp;
  logic        phase_inverse;
  logic        engine_buffer;
  logic        readout_buffer;
  logic [6:0]  readout_shift;
  logic [31:0] readout_user;

  assign diff_end = diff_valid && diff_ready && diff_last;

  dce_lane_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_start         (tile_start),
    .pixel_busy         (pixel_busy),
    .pixel_full         (pixel_full),
    .pixel_sequence0    (pixel_sequence0),
    .pixel_sequence1    (pixel_sequence1),
    .job_ref_req        (job_ref_req),
    .job_ref_seq        (job_ref_seq),
    .job_ref_grant      (job_ref_grant),
    .job_ref_bank       (job_ref_bank),
    .job_ref_exp        (job_ref_exp),
    .job_ref_release    (job_ref_release),
    .job_test_req       (job_test_req),
    .job_test_seq       (job_test_seq),
    .job_test_grant     (job_test_grant),
    .job_test_bank      (job_test_bank),
    .job_test_done      (job_test_done),
    .job_test_exp       (job_test_exp),
    .reference_start    (reference_start),
    .reference_bank     (reference_bank),
    .reference_done     (reference_done),
    .test_start         (test_start),
    .test_bank          (test_bank),
    .test_done          (test_done),
    .transform_start    (transform_start),
    .transform_inverse  (transform_inverse),
    .transform_done     (transform_done),
    .transform_exponent (transform_exponent),
    .band_start         (band_start),
    .band_reads_done    (band_reads_done),
    .band_done          (band_done),
    .band_dx            (band_dx),
    .band_dy            (band_dy),
    .band_dx_low        (band_dx_low),
    .band_dy_low        (band_dy_low),
    .ramp_start         (ramp_start),
    .ramp_done          (ramp_done),
    .readout_start      (readout_start),
    .readout_done       (readout_done),
    .diff_end           (diff_end),
    .phase_forward      (phase_forward),
    .phase_band         (phase_band),
    .phase_ramp         (phase_ramp),
    .phase_inverse      (phase_inverse),
    .engine_buffer      (engine_buffer),
    .readout_buffer     (readout_buffer),
    .release_buffer     (release_buffer),
    .readout_shift      (readout_shift),
    .readout_user       (readout_user),
    .stat_busy          (stat_busy),
    .stat_dx_low        (stat_dx_low),
    .stat_dy_low        (stat_dy_low),
    .stat_dx            (stat_dx),
    .stat_dy            (stat_dy),
    .stat_tiles         (stat_tiles)
  );

  // Spectrum buffers
  logic        a_read0_valid;
  logic [9:0]  a_read0_location;
  logic        a_read1_valid;
  logic [9:0]  a_read1_location;
  logic [63:0] a_read0_data;
  logic [63:0] a_read1_data;
  logic        a_write0_valid;
  logic [9:0]  a_write0_location;
  logic [1:0]  a_write0_half;
  logic [63:0] a_write0_data;
  logic        a_write1_valid;
  logic [9:0]  a_write1_location;
  logic [1:0]  a_write1_half;
  logic [63:0] a_write1_data;
  logic        b_read0_valid;
  logic [9:0]  b_read0_location;
  logic        b_read1_valid;
  logic [9:0]  b_read1_location;
  logic [63:0] b_read0_data;
  logic [63:0] b_read1_data;
  logic        b_write0_valid;
  logic [9:0]  b_write0_location;
  logic [1:0]  b_write0_half;
  logic [63:0] b_write0_data;
  logic        b_write1_valid;
  logic [9:0]  b_write1_location;
  logic [1:0]  b_write1_half;
  logic [63:0] b_write1_data;

  dce_spectrum_buffer u_buffer_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .read0_valid     (a_read0_valid),
    .read0_location  (a_read0_location),
    .read1_valid     (a_read1_valid),
    .read1_location  (a_read1_location),
    .read0_data      (a_read0_data),
    .read1_data      (a_read1_data),
    .write0_valid    (a_write0_valid),
    .write0_location (a_write0_location),
    .write0_half     (a_write0_half),
    .write0_data     (a_write0_data),
    .write1_valid    (a_write1_valid),
    .write1_location (a_write1_location),
    .write1_half     (a_write1_half),
    .write1_data     (a_write1_data)
  );

  dce_spectrum_buffer u_buffer_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .read0_valid     (b_read0_valid),
    .read0_location  (b_read0_location),
    .read1_valid     (b_read1_valid),
    .read1_location  (b_read1_location),
    .read0_data      (b_read0_data),
    .read1_data      (b_read1_data),
    .write0_valid    (b_write0_valid),
    .write0_location (b_write0_location),
    .write0_half     (b_write0_half),
    .write0_data     (b_write0_data),
    .write1_valid    (b_write1_valid),
    .write1_location (b_write1_location),
    .write1_half     (b_write1_half),
    .write1_data     (b_write1_data)
  );

  // Pixel buffers
  // Filling, the forward pass 0 and the readout always use different buffers.
  logic        butterfly_pixel_valid;
  logic [7:0]  butterfly_pixel_address;
  logic        readout_issue;
  logic [7:0]  readout_pixel_address;
  logic [31:0] pixel_read_data [2];

  for (genvar x = 0; x < 2; x++) begin : g_pixel
    logic        fill_here;
    logic        forward_here;
    logic        readout_here;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign fill_here = pixel_write_valid && (pixel_write_buffer == 1'(x));
    assign forward_here = butterfly_pixel_valid && phase_forward && (engine_buffer == 1'(x));
    assign readout_here = readout_issue && (readout_buffer == 1'(x));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= fill_here || forward_here || readout_here;
      end
    end

    always_ff @(posedge clk) begin
      write <= fill_here;
      address <= fill_here ? pixel_write_address : forward_here ? butterfly_pixel_address : readout_pixel_address;
      write_data <= pixel_write_data;
    end

    dce_pixel_sram u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (pixel_read_data[x])
    );
  end

  // Transform sequencer
  logic       flag_clear;
  logic       issue_valid;
  logic [9:0] issue_location_a;
  logic [9:0] issue_location_b;
  logic [3:0] issue_twiddle;
  logic       pixel_pass;
  logic       conjugate;
  logic [1:0] pass_shift;
  logic       pipeline_empty;
  logic       big13;
  logic       big14;

  dce_address_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (transform_start),
    .inverse          (transform_inverse),
    .pipeline_empty   (pipeline_empty),
    .big13            (big13),
    .big14            (big14),
    .flag_clear       (flag_clear),
    .issue_valid      (issue_valid),
    .issue_location_a (issue_location_a),
    .issue_location_b (issue_location_b),
    .issue_twiddle    (issue_twiddle),
    .pixel_pass       (pixel_pass),
    .conjugate        (conjugate),
    .shift            (pass_shift),
    .done             (transform_done),
    .exponent         (transform_exponent)
  );

  // Butterfly
  logic        butterfly_valid;
  logic [15:0] butterfly_a_re;
  logic [15:0] butterfly_a_im;
  logic [15:0] butterfly_b_re;
  logic [15:0] butterfly_b_im;
  logic        butterfly_conjugate;
  logic [9:0]  butterfly_location_a;
  logic [9:0]  butterfly_location_b;
  logic [31:0] butterfly_sum;

  dce_butterfly u_butterfly (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_location_a   (issue_location_a),
    .issue_location_b   (issue_location_b),
    .issue_twiddle      (issue_twiddle),
    .pixel_pass         (pixel_pass),
    .conjugate          (conjugate),
    .shift              (pass_shift),
    .read0_data         (conjugate ? b_read0_data : a_read0_data),
    .read1_data         (conjugate ? b_read1_data : a_read1_data),
    .pixel_data         (pixel_read_data[engine_buffer]),
    .pixel_read_valid   (butterfly_pixel_valid),
    .pixel_read_address (butterfly_pixel_address),
    .operand_valid      (butterfly_valid),
    .operand_a_re       (butterfly_a_re),
    .operand_a_im       (butterfly_a_im),
    .operand_b_re       (butterfly_b_re),
    .operand_b_im       (butterfly_b_im),
    .operand_conjugate  (butterfly_conjugate),
    .operand_location_a (butterfly_location_a),
    .operand_location_b (butterfly_location_b),
    .operand_sum        (butterfly_sum)
  );

  // Band products and fit
  logic        band_read_valid;
  logic [9:0]  band_read_location;
  logic        band_valid;
  logic [15:0] band_a_re;
  logic [15:0] band_a_im;
  logic [15:0] band_b_re;
  logic [15:0] band_b_im;
  logic        vector_valid;
  logic [15:0] vector_re;
  logic [15:0] vector_im;
  logic        fit_clear;
  logic        pair_valid;
  logic        pair_axis;
  logic [16:0] pair_weight;
  logic [15:0] pair_phase;
  logic        fit_solve;
  logic        fit_done;
  logic [15:0] fit_dx;
  logic [15:0] fit_dy;
  logic        fit_dx_low;
  logic        fit_dy_low;

  // Multiplier and CORDIC results
  logic                 product_valid;
  logic [15:0]          product_re;
  logic [15:0]          product_im;
  logic [TAG_WIDTH-1:0] product_tag;
  logic                 cordic_ready;
  logic                 cordic_out_valid;
  logic                 cordic_out_rotate;
  logic [16:0]          cordic_magnitude;
  logic [15:0]          cordic_phase;
  logic [15:0]          cordic_cos;
  logic [15:0]          cordic_sin;
  logic [11:0]          cordic_tag;

  dce_band_products u_band (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (band_start),
    .read_valid          (band_read_valid),
    .read_location       (band_read_location),
    .test_data           (a_read0_data),
    .reference_data      (b_read0_data),
    .reads_done          (band_reads_done),
    .operand_valid       (band_valid),
    .operand_a_re        (band_a_re),
    .operand_a_im        (band_a_im),
    .operand_b_re        (band_b_re),
    .operand_b_im        (band_b_im),
    .product_valid       (product_valid && phase_band),
    .product_re          (product_re),
    .product_im          (product_im),
    .vector_valid        (vector_valid),
    .vector_ready        (cordic_ready),
    .vector_re           (vector_re),
    .vector_im           (vector_im),
    .polar_valid         (cordic_out_valid && !cordic_out_rotate),
    .polar_magnitude     (cordic_magnitude),
    .polar_phase         (cordic_phase),
    .fit_clear           (fit_clear),
    .pair_valid          (pair_valid),
    .pair_axis           (pair_axis),
    .pair_weight         (pair_weight),
    .pair_phase          (pair_phase),
    .fit_solve           (fit_solve),
    .fit_done            (fit_done),
    .fit_dx              (fit_dx),
    .fit_dy              (fit_dy),
    .fit_dx_low          (fit_dx_low),
    .fit_dy_low          (fit_dy_low),
    .done                (band_done),
    .dx                  (band_dx),
    .dy                  (band_dy),
    .dx_low              (band_dx_low),
    .dy_low              (band_dy_low)
  );

  dce_phase_fit u_phase_fit (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (fit_clear),
    .pair_valid   (pair_valid),
    .pair_axis    (pair_axis),
    .pair_weight  (pair_weight),
    .pair_phase   (pair_phase),
    .solve_start  (fit_solve),
    .weight_floor (engine_buffer ? pixel_floor1 : pixel_floor0),
    .done         (fit_done),
    .dx           (fit_dx),
    .dy           (fit_dy),
    .dx_low       (fit_dx_low),
    .dy_low       (fit_dy_low)
  );

  // Ramp
  logic        rotate_valid;
  logic [15:0] rotate_angle;
  logic [9:0]  rotate_location;
  logic        ramp_read_valid;
  logic [9:0]  ramp_read_location;
  logic        ramp_valid;
  logic [15:0] ramp_a_re;
  logic [15:0] ramp_a_im;
  logic [15:0] ramp_b_re;
  logic [15:0] ramp_b_im;
  logic [9:0]  ramp_location;
  logic        ramp_write_valid;
  logic [9:0]  ramp_write_location;
  logic [1:0]  ramp_write_half;
  logic [63:0] ramp_write_data;

  dce_ramp u_ramp (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (ramp_start),
    .dx               (band_dx),
    .dy               (band_dy),
    .rotate_valid     (rotate_valid),
    .rotate_ready     (cordic_ready),
    .rotate_angle     (rotate_angle),
    .rotate_location  (rotate_location),
    .phasor_valid     (cordic_out_valid && cordic_out_rotate),
    .phasor_cos       (cordic_cos),
    .phasor_sin       (cordic_sin),
    .phasor_location  (cordic_tag[9:0]),
    .read_valid       (ramp_read_valid),
    .read_location    (ramp_read_location),
    .read_data        (b_read0_data),
    .operand_valid    (ramp_valid),
    .operand_a_re     (ramp_a_re),
    .operand_a_im     (ramp_a_im),
    .operand_b_re     (ramp_b_re),
    .operand_b_im     (ramp_b_im),
    .operand_location (ramp_location),
    .product_valid    (product_valid && phase_ramp),
    .product_re       (product_re),
    .product_im       (product_im),
    .product_location (product_tag[9:0]),
    .write_valid      (ramp_write_valid),
    .write_location   (ramp_write_location),
    .write_half       (ramp_write_half),
    .write_data       (ramp_write_data),
    .done             (ramp_done)
  );

  // Complex multiplier
  // The operand sources are registers and only one is valid in a cycle, so
  // an AND-OR select is all that sits before the multiplier's input stage.
  logic                 multiply_valid;
  logic [15:0]          multiply_a_re;
  logic [15:0]          multiply_a_im;
  logic [15:0]          multiply_b_re;
  logic [15:0]          multiply_b_im;
  logic                 multiply_conjugate;
  logic [TAG_WIDTH-1:0] multiply_tag;

  assign multiply_valid = butterfly_valid || band_valid || ramp_valid;
  assign multiply_a_re = ({16{butterfly_valid}} & butterfly_a_re) | ({16{band_valid}} & band_a_re) | ({16{ramp_valid}} & ramp_a_re);
  assign multiply_a_im = ({16{butterfly_valid}} & butterfly_a_im) | ({16{band_valid}} & band_a_im) | ({16{ramp_valid}} & ramp_a_im);
  assign multiply_b_re = ({16{butterfly_valid}} & butterfly_b_re) | ({16{band_valid}} & band_b_re) | ({16{ramp_valid}} & ramp_b_re);
  assign multiply_b_im = ({16{butterfly_valid}} & butterfly_b_im) | ({16{band_valid}} & band_b_im) | ({16{ramp_valid}} & ramp_b_im);
  assign multiply_conjugate = (butterfly_valid && butterfly_conjugate) || band_valid;
  assign multiply_tag = ({TAG_WIDTH{butterfly_valid}} & {butterfly_sum, butterfly_location_b, butterfly_location_a})
                      | ({TAG_WIDTH{ramp_valid}} & {42'd0, ramp_location});

  dce_complex_multiplier u_multiplier (
    .clk       (clk),
    .in_valid  (multiply_valid),
    .a_re      (multiply_a_re),
    .a_im      (multiply_a_im),
    .b_re      (multiply_b_re),
    .b_im      (multiply_b_im),
    .conj_b    (multiply_conjugate),
    .shift16   (band_valid),
    .out_valid (product_valid),
    .p_re      (product_re),
    .p_im      (product_im)
  );

  logic [TAG_WIDTH-1:0] tag_delay [1:CMUL_LATENCY];

  always_ff @(posedge clk) begin
    tag_delay[1] <= multiply_tag;
    for (int k = 2; k <= CMUL_LATENCY; k++) begin
      tag_delay[k] <= tag_delay[k-1];
    end
  end

  assign product_tag = tag_delay[CMUL_LATENCY];

  // CORDIC
  dce_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (vector_valid || rotate_valid),
    .in_ready      (cordic_ready),
    .in_rotate     (rotate_valid),
    .in_re         (vector_re),
    .in_im         (vector_im),
    .in_angle      (rotate_angle),
    .in_tag        ({2'b00, rotate_location}),
    .out_valid     (cordic_out_valid),
    .out_rotate    (cordic_out_rotate),
    .out_magnitude (cordic_magnitude),
    .out_phase     (cordic_phase),
    .out_cos       (cordic_cos),
    .out_sin       (cordic_sin),
    .out_tag       (cordic_tag)
  );

  // Transform write back and size flags
  logic        transform_write;
  logic [31:0] product_bin;
  logic [31:0] sum_bin;

  assign transform_write = product_valid && (phase_forward || phase_inverse);
  assign product_bin = {product_im, product_re};
  assign sum_bin = product_tag[51:20];

  function automatic logic part_big13(input logic [15:0] value);
    part_big13 = value[15] ? !(value[14] && value[13]) : (value[14] || value[13]);
  endfunction

  function automatic logic part_big14(input logic [15:0] value);
    part_big14 = value[15] ^ value[14];
  endfunction

  logic       engine_write;
  logic [9:0] inflight;

  assign engine_write = transform_write || (product_valid && phase_ramp);
  assign pipeline_empty = (inflight == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 10'd0;
      big13 <= 1'b0;
      big14 <= 1'b0;
    end else begin
      inflight <= inflight + 10'(issue_valid) - 10'(transform_write);
      if (flag_clear || ramp_start) begin
        big13 <= 1'b0;
        big14 <= 1'b0;
      end else if (engine_write) begin
        big13 <= big13 || part_big13(product_re) || part_big13(product_im) || part_big13(sum_bin[15:0]) || part_big13(sum_bin[31:16]);
        big14 <= big14 || part_big14(product_re) || part_big14(product_im) || part_big14(sum_bin[15:0]) || part_big14(sum_bin[31:16]);
      end
    end
  end

  // Bank traffic
  logic         xbar_read_valid;
  logic [2:0]   xbar_read_bank;
  logic [7:0]   xbar_read_address;
  logic         xbar_read_accept;
  logic         xbar_write_valid;
  logic [2:0]   xbar_write_bank;
  logic [7:0]   xbar_write_address;
  logic [127:0] xbar_write_data;
  logic         xbar_write_accept;
  logic         response_valid;
  logic [127:0] response_data;
  logic         copy0_valid;
  logic [9:0]   copy0_location;
  logic [63:0]  copy0_data;
  logic         copy1_valid;
  logic [9:0]   copy1_location;
  logic [63:0]  copy1_data;
  logic         fetch_valid;
  logic [9:0]   fetch0_location;
  logic [9:0]   fetch1_location;

  dce_bank_transfer u_transfer (
    .clk             (clk),
    .rst_n           (rst_n),
    .reference_start (reference_start),
    .reference_bank  (reference_bank),
    .reference_done  (reference_done),
    .read_valid      (xbar_read_valid),
    .read_bank       (xbar_read_bank),
    .read_address    (xbar_read_address),
    .read_accept     (xbar_read_accept),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .copy0_valid     (copy0_valid),
    .copy0_location  (copy0_location),
    .copy0_data      (copy0_data),
    .copy1_valid     (copy1_valid),
    .copy1_location  (copy1_location),
    .copy1_data      (copy1_data),
    .test_start      (test_start),
    .test_bank       (test_bank),
    .test_done       (test_done),
    .fetch_valid     (fetch_valid),
    .fetch0_location (fetch0_location),
    .fetch1_location (fetch1_location),
    .fetch0_data     (a_read0_data),
    .fetch1_data     (a_read1_data),
    .write_valid     (xbar_write_valid),
    .write_bank      (xbar_write_bank),
    .write_address   (xbar_write_address),
    .write_data      (xbar_write_data),
    .write_accept    (xbar_write_accept)
  );

  dce_crossbar_port u_crossbar_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .xbar_slot         (xbar_slot),
    .xbar_req_valid    (xbar_req_valid),
    .xbar_req_write    (xbar_req_write),
    .xbar_req_addr     (xbar_req_addr),
    .xbar_req_wdata    (xbar_req_wdata),
    .xbar_rsp_valid    (xbar_rsp_valid),
    .xbar_rsp_data     (xbar_rsp_data),
    .read_valid        (xbar_read_valid),
    .read_bank         (xbar_read_bank),
    .read_address      (xbar_read_address),
    .read_accept       (xbar_read_accept),
    .write_valid       (xbar_write_valid),
    .write_bank        (xbar_write_bank),
    .write_address     (xbar_write_address),
    .write_data        (xbar_write_data),
    .write_accept      (xbar_write_accept),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .stat_latency      (stat_latency),
    .stat_latency_seen (stat_latency_seen)
  );

  // Readout and subtractor
  logic        can_issue;
  logic [9:0]  readout_location0;
  logic [9:0]  readout_location1;
  logic        recon_valid;
  logic [63:0] recon;
  logic [31:0] recon_pixels;
  logic        recon_last;

  dce_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (readout_start),
    .can_issue      (can_issue),
    .issue          (readout_issue),
    .read0_location (readout_location0),
    .read1_location (readout_location1),
    .pixel_address  (readout_pixel_address),
    .read0_data     (b_read0_data),
    .read1_data     (b_read1_data),
    .pixel_data     (pixel_read_data[readout_buffer]),
    .out_valid      (recon_valid),
    .out_recon      (recon),
    .out_pixels     (recon_pixels),
    .out_last       (recon_last),
    .done           (readout_done)
  );

  dce_subtractor u_subtractor (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue      (readout_issue),
    .can_issue  (can_issue),
    .in_valid   (recon_valid),
    .in_recon   (recon),
    .in_pixels  (recon_pixels),
    .in_last    (recon_last),
    .shift      (readout_shift),
    .user       (readout_user),
    .diff_data  (diff_data),
    .diff_user  (diff_user),
    .diff_last  (diff_last),
    .diff_valid (diff_valid),
    .diff_ready (diff_ready)
  );

  // Buffer A: forward transform, band reads, test write
  logic forward_issue;

  assign forward_issue = issue_valid && phase_forward && !pixel_pass;
  assign a_read0_valid = forward_issue || (band_read_valid && phase_band) || fetch_valid;
  assign a_read0_location = forward_issue ? issue_location_a : fetch_valid ? fetch0_location : band_read_location;
  assign a_read1_valid = forward_issue || fetch_valid;
  assign a_read1_location = forward_issue ? issue_location_b : fetch1_location;

  assign a_write0_valid = transform_write && phase_forward;
  assign a_write0_location = product_tag[9:0];
  assign a_write0_half = product_tag[1] ? 2'b10 : 2'b01;
  assign a_write0_data = {sum_bin, sum_bin};
  assign a_write1_valid = transform_write && phase_forward;
  assign a_write1_location = product_tag[19:10];
  assign a_write1_half = product_tag[11] ? 2'b10 : 2'b01;
  assign a_write1_data = {product_bin, product_bin};

  // Buffer B: reference copy, band reads, ramp, inverse transform, readout
  logic inverse_issue;

  assign inverse_issue = issue_valid && phase_inverse;
  assign b_read0_valid = inverse_issue || (band_read_valid && phase_band) || ramp_read_valid || readout_issue;
  assign b_read0_location = inverse_issue ? issue_location_a
                          : ramp_read_valid ? ramp_read_location
                          : readout_issue ? readout_location0
                          : band_read_location;
  assign b_read1_valid = inverse_issue || readout_issue;
  assign b_read1_location = inverse_issue ? issue_location_b : readout_location1;

  assign b_write0_valid = copy0_valid || (transform_write && phase_inverse) || ramp_write_valid;
  assign b_write0_location = copy0_valid ? copy0_location : phase_ramp ? ramp_write_location : product_tag[9:0];
  assign b_write0_half = copy0_valid ? 2'b11 : phase_ramp ? ramp_write_half : a_write0_half;
  assign b_write0_data = copy0_valid ? copy0_data : phase_ramp ? ramp_write_data : a_write0_data;
  assign b_write1_valid = copy1_valid || (transform_write && phase_inverse);
  assign b_write1_location = copy1_valid ? copy1_location : product_tag[19:10];
  assign b_write1_half = copy1_valid ? 2'b11 : a_write1_half;
  assign b_write1_data = copy1_valid ? copy1_data : a_write1_data;

endmodule
