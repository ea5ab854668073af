// Difference readout. The real parts read from buffer B are scaled by 2**s,
// subtracted from the held pixels with saturation, and queued for the diff
// port. Reads are issued against credits that come back only when a beat
// leaves the queue, so the queue never overflows however long the port stalls.
module dce_subtractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  output logic        can_issue,
  input  logic        in_valid,
  input  logic [63:0] in_recon,
  input  logic [31:0] in_pixels,
  input  logic        in_last,
  input  logic [6:0]  shift,
  input  logic [31:0] user,
  output logic [63:0] diff_data,
  output logic [31:0] diff_user,
  output logic        diff_last,
  output logic        diff_valid,
  input  logic        diff_ready
);

  localparam int DEPTH = 8;

  // Shift decode
  // Left shifts stop at 16 because any nonzero part shifted by 16 already
  // saturates the difference, and right shifts stop at 16 because the
  // rounded result is zero from there on.
  logic signed [6:0]  shift_signed;
  logic        [4:0]  left_amount_next;
  logic        [3:0]  right_amount_next;
  logic        [14:0] overflow_mask_next;

  assign shift_signed = shift;
  assign left_amount_next = (shift_signed > 7'sd16) ? 5'd16 : shift_signed[4:0];
  assign right_amount_next = (shift_signed < -7'sd16) ? 4'd15 : 4'(-shift_signed - 7'sd1);

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      overflow_mask_next[j] = !shift_signed[6] && (j >= 16 - int'(left_amount_next));
    end
  end

  logic        shift_left;
  logic [4:0]  left_amount;
  logic [3:0]  right_amount;
  logic [14:0] overflow_mask;

  always_ff @(posedge clk) begin
    shift_left <= !shift_signed[6];
    left_amount <= left_amount_next;
    right_amount <= right_amount_next;
    overflow_mask <= overflow_mask_next;
  end

  // Tile parity selects the TUSER slot, so a beat still queued from the
  // previous tile keeps its own dx and dy.
  logic        tile_parity;
  logic [31:0] user_slot [0:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_parity <= 1'b0;
    end else if (in_valid && in_last) begin
      tile_parity <= !tile_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      user_slot[tile_parity] <= user;
    end
  end

  // Input registers
  logic        valid_1;
  logic [63:0] recon_1;
  logic [31:0] pixels_1;
  logic        last_1;
  logic        parity_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    recon_1 <= in_recon;
    pixels_1 <= in_pixels;
    last_1 <= in_last;
    parity_1 <= tile_parity;
  end

  // Scale and subtract
  logic [63:0] difference;

  for (genvar i = 0; i < 4; i++) begin : g_part
    logic signed [15:0] recon;
    logic        [7:0]  pixel;
    logic signed [16:0] left_value;
    logic signed [15:0] right_half;
    logic signed [16:0] value;
    logic               round_up;
    logic               overflow;
    logic signed [17:0] raw;

    assign recon = recon_1[16*i+15:16*i];
    assign pixel = pixels_1[8*i+7:8*i];
    assign left_value = 17'(recon) <<< left_amount;
    assign right_half = recon >>> right_amount;
    assign value = shift_left ? left_value : 17'(right_half >>> 1);
    assign round_up = !shift_left && right_half[0];
    assign overflow = |((recon[14:0] ^ {15{recon[15]}}) & overflow_mask);

    // p - v - round_up as one adder, with the carry in standing for the +1
    // of the negation
    assign raw = $signed({10'd0, pixel}) + ~18'(value) + $signed({17'd0, !round_up});

    always_comb begin
      if (overflow) begin
        difference[16*i+15:16*i] = recon[15] ? 16'h7fff : 16'h8000;
      end else if (raw > 18'sd32767) begin
        difference[16*i+15:16*i] = 16'h7fff;
      end else if (raw < -18'sd32768) begin
        difference[16*i+15:16*i] = 16'h8000;
      end else begin
        difference[16*i+15:16*i] = raw[15:0];
      end
    end
  end

  // Queue
  logic [65:0] queue [0:DEPTH-1];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  credits_used;
  logic        queue_empty;
  logic        pop;
  logic [65:0] head;

  assign queue_empty = (write_pointer == read_pointer);
  assign pop = !queue_empty && (!diff_valid || diff_ready);
  assign head = queue[read_pointer[2:0]];
  assign can_issue = (credits_used < 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (valid_1) begin
      queue[write_pointer[2:0]] <= {parity_1, last_1, difference};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credits_used <= '0;
    end else begin
      if (valid_1) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      credits_used <= credits_used + 4'(issue) - 4'(pop);
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_last <= 1'b0;
    end else if (pop) begin
      diff_valid <= 1'b1;
      diff_last <= head[64];
    end else if (diff_ready) begin
      diff_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      diff_data <= head[63:0];
      diff_user <= user_slot[head[65]];
    end
  end

endmodule
