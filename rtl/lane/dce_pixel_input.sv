// Pixel input. Each accepted beat of eight pixels is written to the filling
// pixel buffer as two words in the next two cycles, so the lane takes at most
// one beat every other cycle. The tile number and the weight floor are latched
// with the first beat, and the buffers alternate from tile to tile.
module dce_pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pix_data,
  input  logic [7:0]  pix_seq,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [23:0] cfg_weight_floor,
  input  logic [1:0]  release_buffer,
  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        tile_start,
  output logic [1:0]  busy,
  output logic [1:0]  full,
  output logic [7:0]  sequence0,
  output logic [7:0]  sequence1,
  output logic [23:0] floor0,
  output logic [23:0] floor1
);

  // Input registers
  logic        accept;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_seq;
  logic [23:0] weight_floor;

  assign accept = pix_valid && pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= pix_data;
      beat_seq <= pix_seq;
    end
    weight_floor <= cfg_weight_floor;
  end

  // Beat bookkeeping
  logic [6:0] beat;
  logic       fill;
  logic       second_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 7'd0;
      fill <= 1'b0;
      busy <= 2'b00;
      full <= 2'b00;
      tile_start <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      tile_start <= beat_valid && (beat == 7'd0);
      second_pending <= beat_valid;
      if (beat_valid) begin
        beat <= beat + 7'd1;
        if (beat == 7'd127) begin
          fill <= !fill;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (release_buffer[b]) begin
          busy[b] <= 1'b0;
          full[b] <= 1'b0;
        end else begin
          if (beat_valid && beat == 7'd0 && fill == 1'(b)) begin
            busy[b] <= 1'b1;
          end
          if (beat_valid && beat == 7'd127 && fill == 1'(b)) begin
            full[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat == 7'd0) begin
      if (fill) begin
        sequence1 <= beat_seq;
        floor1 <= weight_floor;
      end else begin
        sequence0 <= beat_seq;
        floor0 <= weight_floor;
      end
    end
  end

  // Ready for the cycle after next
  // While the last beat of a tile is being written, the next beat goes to the
  // other buffer, which must be free.
  logic space;

  always_comb begin
    if (beat_valid) begin
      space = (beat == 7'd127) ? !busy[!fill] : 1'b1;
    end else begin
      space = (beat != 7'd0) || !busy[fill];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= space && !accept;
    end
  end

  // Buffer writes
  logic       second_buffer;
  logic [6:0] second_beat;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      second_buffer <= fill;
      second_beat <= beat;
    end
  end

  assign write_valid = beat_valid || second_pending;
  assign write_buffer = beat_valid ? fill : second_buffer;
  assign write_address = beat_valid ? {beat, 1'b0} : {second_beat, 1'b1};
  assign write_data = beat_valid ? beat_data[31:0] : beat_data[63:32];

endmodule
