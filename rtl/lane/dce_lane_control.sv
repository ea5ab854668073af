// Tile sequence of the lane. The engine takes one tile at a time through the
// forward transform, the band products, the ramp and the inverse transform,
// then hands buffer B and the tile's pixel buffer to the readout. Buffers
// change hands on release: the reference copy waits for B, the next forward
// transform waits for A to be written out to its test bank, and the pixel
// buffers alternate between tiles.
module dce_lane_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_start,
  input  logic [1:0]  pixel_busy,
  input  logic [1:0]  pixel_full,
  input  logic [7:0]  pixel_sequence0,
  input  logic [7:0]  pixel_sequence1,
  output logic        job_ref_req,
  output logic [7:0]  job_ref_seq,
  input  logic        job_ref_grant,
  input  logic [2:0]  job_ref_bank,
  input  logic [4:0]  job_ref_exp,
  output logic        job_ref_release,
  output logic        job_test_req,
  output logic [7:0]  job_test_seq,
  input  logic        job_test_grant,
  input  logic [2:0]  job_test_bank,
  output logic        job_test_done,
  output logic [4:0]  job_test_exp,
  output logic        reference_start,
  output logic [2:0]  reference_bank,
  input  logic        reference_done,
  output logic        test_start,
  output logic [2:0]  test_bank,
  input  logic        test_done,
  output logic        transform_start,
  output logic        transform_inverse,
  input  logic        transform_done,
  input  logic [4:0]  transform_exponent,
  output logic        band_start,
  input  logic        band_reads_done,
  input  logic        band_done,
  input  logic [15:0] band_dx,
  input  logic [15:0] band_dy,
  input  logic        band_dx_low,
  input  logic        band_dy_low,
  output logic        ramp_start,
  input  logic        ramp_done,
  output logic        readout_start,
  input  logic        readout_done,
  input  logic        diff_end,
  output logic        phase_forward,
  output logic        phase_band,
  output logic        phase_ramp,
  output logic        phase_inverse,
  output logic        engine_buffer,
  output logic        readout_buffer,
  output logic [1:0]  release_buffer,
  output logic [6:0]  readout_shift,
  output logic [31:0] readout_user,
  output logic        stat_busy,
  output logic        stat_dx_low,
  output logic        stat_dy_low,
  output logic [15:0] stat_dx,
  output logic [15:0] stat_dy,
  output logic [15:0] stat_tiles
);

  typedef enum logic [2:0] {IDLE, FORWARD, WAIT_REFERENCE, BAND, RAMP, INVERSE, HANDOFF} state_t;

  // Handshake input registers
  logic       ref_grant;
  logic [2:0] ref_bank;
  logic [4:0] ref_exp;
  logic       test_grant;
  logic [2:0] test_grant_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_grant <= 1'b0;
      test_grant <= 1'b0;
    end else begin
      ref_grant <= job_ref_grant;
      test_grant <= job_test_grant;
    end
  end

  always_ff @(posedge clk) begin
    ref_bank <= job_ref_bank;
    ref_exp <= job_ref_exp;
    test_grant_bank <= job_test_bank;
  end

  // Buffer ownership
  logic       a_free;
  logic       b_free;
  logic       b_reference;
  logic       reference_buffer;
  logic       copying;
  logic       test_granted;
  logic       a_readable;
  logic       subtractor_busy;
  logic [4:0] e_ref;
  logic [4:0] e_fwd;
  logic [4:0] e_inv;
  state_t     state;

  logic engine_start;
  logic handoff;

  assign engine_start = (state == IDLE) && pixel_full[engine_buffer] && a_free;
  assign handoff = (state == HANDOFF) && !subtractor_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      engine_buffer <= 1'b0;
    end else begin
      case (state)
        IDLE:           state <= engine_start ? FORWARD : IDLE;
        FORWARD:        state <= transform_done ? WAIT_REFERENCE : FORWARD;
        WAIT_REFERENCE: state <= b_reference ? BAND : WAIT_REFERENCE;
        BAND:           state <= band_done ? RAMP : BAND;
        RAMP:           state <= ramp_done ? INVERSE : RAMP;
        INVERSE:        state <= transform_done ? HANDOFF : INVERSE;
        default:        state <= handoff ? IDLE : HANDOFF;
      endcase
      if (handoff) begin
        engine_buffer <= !engine_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_start <= 1'b0;
      band_start <= 1'b0;
      ramp_start <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      transform_start <= engine_start || (state == RAMP && ramp_done);
      band_start <= (state == WAIT_REFERENCE) && b_reference;
      ramp_start <= (state == BAND) && band_done;
      readout_start <= handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      transform_inverse <= 1'b0;
    end else if (state == RAMP && ramp_done) begin
      transform_inverse <= 1'b1;
    end
    if (state == INVERSE && transform_done) begin
      e_inv <= transform_exponent;
    end
  end

  assign phase_forward = (state == FORWARD);
  assign phase_band = (state == BAND);
  assign phase_ramp = (state == RAMP);
  assign phase_inverse = (state == INVERSE);

  // Reference copy into B
  logic [7:0] reference_sequence;

  assign reference_sequence = reference_buffer ? pixel_sequence1 : pixel_sequence0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_free <= 1'b1;
      b_reference <= 1'b0;
      reference_buffer <= 1'b0;
      copying <= 1'b0;
      job_ref_req <= 1'b0;
      job_ref_release <= 1'b0;
      reference_start <= 1'b0;
    end else begin
      job_ref_release <= 1'b0;
      reference_start <= 1'b0;
      if (b_free && !copying && !job_ref_req && pixel_busy[reference_buffer]) begin
        job_ref_req <= 1'b1;
      end
      if (job_ref_req && ref_grant) begin
        job_ref_req <= 1'b0;
        copying <= 1'b1;
        b_free <= 1'b0;
        reference_start <= 1'b1;
      end
      if (copying && reference_done) begin
        copying <= 1'b0;
        b_reference <= 1'b1;
        job_ref_release <= 1'b1;
        reference_buffer <= !reference_buffer;
      end
      if (band_start) begin
        b_reference <= 1'b0;
      end
      if (readout_done) begin
        b_free <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ref_seq <= 8'd0;
    end else if (b_free && !copying && !job_ref_req) begin
      job_ref_seq <= reference_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (job_ref_req && ref_grant) begin
      reference_bank <= ref_bank;
      e_ref <= ref_exp;
    end
  end

  // Test write from A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_free <= 1'b1;
      a_readable <= 1'b0;
      test_granted <= 1'b0;
      job_test_req <= 1'b0;
      job_test_done <= 1'b0;
      test_start <= 1'b0;
    end else begin
      job_test_done <= 1'b0;
      test_start <= 1'b0;
      if (engine_start) begin
        a_free <= 1'b0;
      end
      if (state == FORWARD && transform_done) begin
        job_test_req <= 1'b1;
      end
      if (job_test_req && test_grant) begin
        job_test_req <= 1'b0;
        test_granted <= 1'b1;
      end
      if (band_reads_done) begin
        a_readable <= 1'b1;
      end
      if (test_granted && a_readable) begin
        test_granted <= 1'b0;
        a_readable <= 1'b0;
        test_start <= 1'b1;
      end
      if (test_done) begin
        a_free <= 1'b1;
        job_test_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_test_seq <= 8'd0;
      e_fwd <= 5'd0;
    end else if (state == FORWARD && transform_done) begin
      job_test_seq <= engine_buffer ? pixel_sequence1 : pixel_sequence0;
      e_fwd <= transform_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (job_test_req && test_grant) begin
      test_bank <= test_grant_bank;
    end
  end

  assign job_test_exp = e_fwd;

  // Readout
  logic [15:0] readout_dx;
  logic [15:0] readout_dy;
  logic        band_result_dx_low;
  logic        band_result_dy_low;
  logic        readout_dx_low;
  logic        readout_dy_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subtractor_busy <= 1'b0;
      release_buffer <= 2'b00;
    end else begin
      release_buffer <= 2'b00;
      if (handoff) begin
        subtractor_busy <= 1'b1;
      end
      if (readout_done) begin
        release_buffer[readout_buffer] <= 1'b1;
      end
      if (diff_end) begin
        subtractor_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BAND && band_done) begin
      readout_dx <= band_dx;
      readout_dy <= band_dy;
      band_result_dx_low <= band_dx_low;
      band_result_dy_low <= band_dy_low;
    end
    if (handoff) begin
      readout_dx_low <= band_result_dx_low;
      readout_dy_low <= band_result_dy_low;
      readout_buffer <= engine_buffer;
      readout_shift <= 7'(e_ref) + 7'(e_inv) - 7'd16;
      readout_user <= {readout_dy, readout_dx};
    end
  end

  // Status
  logic [1:0] tiles_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_held <= 2'd0;
      stat_busy <= 1'b0;
      stat_dx_low <= 1'b0;
      stat_dy_low <= 1'b0;
      stat_dx <= 16'd0;
      stat_dy <= 16'd0;
      stat_tiles <= 16'd0;
    end else begin
      tiles_held <= tiles_held + 2'(tile_start) - 2'(diff_end);
      stat_busy <= (tiles_held + 2'(tile_start) - 2'(diff_end)) != 2'd0;
      if (diff_end) begin
        stat_dx_low <= readout_dx_low;
        stat_dy_low <= readout_dy_low;
        stat_dx <= readout_user[15:0];
        stat_dy <= readout_user[31:16];
        stat_tiles <= stat_tiles + 16'd1;
      end
    end
  end

endmodule
