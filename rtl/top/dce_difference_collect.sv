// Lane differences out on m_diff in tile order.
// The lane of every tile waits in a queue from the moment the tile is taken, and
// only the lane at its head sees diff_ready. Beats pass through a short queue to
// the output register, and diff_ready is held low whenever that queue could not
// take one more beat.
module dce_difference_collect (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            tile_start,
  input  logic [1:0]      tile_lane,
  output logic            lane_queue_full,

  input  logic [3:0]      diff_valid,
  input  logic [3:0][63:0] diff_data,
  input  logic [3:0][31:0] diff_user,
  input  logic [3:0]      diff_last,
  output logic [3:0]      diff_ready,

  output logic [63:0]     m_diff_tdata,
  output logic [31:0]     m_diff_tuser,
  output logic            m_diff_tvalid,
  output logic            m_diff_tlast,
  input  logic            m_diff_tready,

  output logic [31:0]     tiles_out
);

  localparam int DEPTH = 4;
  localparam int TILES_IN_FLIGHT = 16;

  logic        head_valid;
  logic [1:0]  head_lane;
  logic [3:0]  taken;
  logic        accept;
  logic        tile_end;
  logic [96:0] beat;
  logic [2:0]  reserved;
  logic [2:0]  reserved_kept;
  logic [2:0]  reserved_sent;
  logic        ready_kept;
  logic        ready_sent;
  logic        send;
  logic        sent_last;
  logic        load;
  logic        queue_valid;
  logic [96:0] queue_head;

  // Tile order
  dce_stream_fifo #(
    .WIDTH (2),
    .DEPTH (TILES_IN_FLIGHT)
  ) u_lane_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (tile_start),
    .push_data (tile_lane),
    .pop       (tile_end),
    .valid     (head_valid),
    .head      (head_lane),
    .full      (lane_queue_full)
  );

  // Beat from the head lane
  assign taken = diff_valid & diff_ready;
  assign accept = (taken != 4'd0);
  assign tile_end = (taken & diff_last) != 4'd0;

  always_comb begin
    beat = '0;
    for (int l = 0; l < 4; l++) begin
      beat = beat | ({diff_last[l], diff_user[l], diff_data[l]} & {97{taken[l]}});
    end
  end

  // Ready for the head lane while the queue has room; it drops for a cycle at a tile's end.
  // m_diff_tready only picks between two outcomes worked out beforehand.
  assign reserved_kept = reserved + 3'(accept);
  assign reserved_sent = reserved_kept - 3'd1;
  assign ready_kept = head_valid && !tile_end && (reserved_kept < 3'(DEPTH));
  assign ready_sent = head_valid && !tile_end && (reserved_sent < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      diff_ready <= 4'd0;
    end else begin
      reserved <= send ? reserved_sent : reserved_kept;
      diff_ready <= 4'd0;
      diff_ready[head_lane] <= send ? ready_sent : ready_kept;
    end
  end

  // Queue and output register
  assign send = m_diff_tvalid && m_diff_tready;
  assign load = queue_valid && (!m_diff_tvalid || m_diff_tready);

  dce_stream_fifo #(
    .WIDTH (97),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept),
    .push_data (beat),
    .pop       (load),
    .valid     (queue_valid),
    .head      (queue_head),
    .full      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_diff_tvalid <= 1'b0;
      m_diff_tlast <= 1'b0;
      sent_last <= 1'b0;
      tiles_out <= 32'd0;
    end else begin
      if (load) begin
        m_diff_tvalid <= 1'b1;
        m_diff_tlast <= queue_head[96];
      end else if (send) begin
        m_diff_tvalid <= 1'b0;
      end
      sent_last <= send && m_diff_tlast;
      if (sent_last) begin
        tiles_out <= tiles_out + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_diff_tdata <= queue_head[63:0];
      m_diff_tuser <= queue_head[95:64];
    end
  end

endmodule
