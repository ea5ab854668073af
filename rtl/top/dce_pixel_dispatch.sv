// Test tiles from s_pix to the lanes.
// A tile is numbered and given to a lane when its first beat is accepted, taking
// the next enabled lane round-robin that can take a beat. Its 128 beats then go
// to that lane through a short queue whatever the lane's enable does meanwhile,
// and the lane of every tile is passed on to the difference collect.
module dce_pixel_dispatch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  output logic        s_pix_tready,

  input  logic [3:0]  lane_enable,
  input  logic [3:0]  lane_tile_done,
  input  logic [3:0]  pix_ready,
  output logic [3:0]  pix_valid,
  output logic [63:0] pix_data,
  output logic [7:0]  pix_seq,

  output logic        tile_start,
  output logic [1:0]  tile_lane,
  input  logic        lane_queue_full,

  output logic [31:0] tiles_in,
  output logic        framing_error
);

  localparam int DEPTH = 4;

  logic        accept;
  logic        first_beat;
  logic [6:0]  in_beat;
  logic [1:0]  current_lane;
  logic [2:0]  reserved;
  logic [2:0]  reserved_idle;
  logic [2:0]  reserved_taken;
  logic        ready_idle;
  logic        ready_taken;

  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_last;
  logic [6:0]  pin_beat;
  logic [1:0]  pin_lane;
  logic        pin_first;
  logic [7:0]  pin_seq;
  logic [7:0]  current_seq;

  logic [1:0]  buffers_used [4];
  logic [3:0]  lane_has_buffer;
  logic [3:0]  eligible;
  logic        start_ok;
  logic [1:0]  start_pick;
  logic [1:0]  start_lane;

  logic        queue_valid;
  logic [73:0] queue_head;
  logic        output_busy;
  logic        pop;

  // Pixel buffers in use, a tile from its first beat to its last difference
  // A lane's pix_ready only tells whether the next beat fits, so a lane still
  // filling one buffer looked free for a third tile. Counting tiles per lane
  // starts a tile only in a lane with a buffer to spare.
  for (genvar l = 0; l < 4; l++) begin : g_buffers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffers_used[l] <= 2'd0;
      end else begin
        buffers_used[l] <= buffers_used[l] + 2'(accept && first_beat && (start_lane == 2'(l))) - 2'(lane_tile_done[l]);
      end
    end

    assign lane_has_buffer[l] = (buffers_used[l] != 2'd2);
  end

  // Lane for the next tile, round-robin after the lane that took the last one
  assign eligible = lane_enable & lane_has_buffer;
  assign start_ok = (eligible != 4'd0) && !lane_queue_full;

  always_comb begin
    start_pick = current_lane;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(current_lane + 2'(step))]) begin
        start_pick = current_lane + 2'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    start_lane <= start_pick;
  end

  // Port handshake
  // The port drives only the pin registers and a few state bits, so TREADY is
  // worked out for both outcomes of the cycle and picked by the handshake last.
  assign accept = s_pix_tvalid && s_pix_tready;
  assign first_beat = (in_beat == 7'd0);

  assign reserved_idle = reserved - 3'(pop);
  assign reserved_taken = reserved_idle + 3'd1;
  assign ready_idle = (reserved_idle < 3'(DEPTH)) && (!first_beat || start_ok);
  assign ready_taken = (reserved_taken < 3'(DEPTH)) && ((in_beat != 7'd127) || start_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
      reserved <= 3'd0;
      in_beat <= 7'd0;
      current_lane <= 2'd3;
      pin_valid <= 1'b0;
    end else begin
      s_pix_tready <= accept ? ready_taken : ready_idle;
      reserved <= accept ? reserved_taken : reserved_idle;
      pin_valid <= accept;
      if (accept) begin
        in_beat <= in_beat + 7'd1;
      end
      if (accept && first_beat) begin
        current_lane <= start_lane;
      end
    end
  end

  // Pin registers
  always_ff @(posedge clk) begin
    pin_data <= s_pix_tdata;
    pin_last <= s_pix_tlast;
    pin_beat <= in_beat;
    pin_lane <= first_beat ? start_lane : current_lane;
  end

  // Tile numbering and framing check
  assign pin_first = pin_valid && (pin_beat == 7'd0);
  assign pin_seq = pin_first ? tiles_in[7:0] : current_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_in <= 32'd0;
      tile_start <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      tile_start <= pin_first;
      framing_error <= pin_valid && (pin_last != (pin_beat == 7'd127));
      if (pin_first) begin
        tiles_in <= tiles_in + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_first) begin
      current_seq <= tiles_in[7:0];
      tile_lane <= pin_lane;
    end
  end

  // Beat queue
  dce_stream_fifo #(
    .WIDTH (74),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pin_valid),
    .push_data ({pin_seq, pin_lane, pin_data}),
    .pop       (pop),
    .valid     (queue_valid),
    .head      (queue_head),
    .full      ()
  );

  // Lane output register
  assign output_busy = ((pix_valid & ~pix_ready) != 4'd0);
  assign pop = queue_valid && !output_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 4'd0;
    end else if (!output_busy) begin
      pix_valid <= 4'd0;
      if (pop) begin
        pix_valid[queue_head[65:64]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_data <= queue_head[63:0];
      pix_seq <= queue_head[73:66];
    end
  end

endmodule
