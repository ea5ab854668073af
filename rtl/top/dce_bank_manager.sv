// Ownership of the eight spectrum banks.
// Every bank carries a state, a tile number and a block exponent. The fill takes
// free banks round-robin while fewer than four banks hold references, lanes claim
// complete references and ask for test banks in tile order, a test bank goes only
// to a tile whose reference already has a bank, and the drain takes finished test
// banks in tile order. Lane requests are examined one lane a cycle
// in turn, and every grant leaves from a register.
module dce_bank_manager (
  input  logic            clk,
  input  logic            rst_n,

  // Fill
  output logic            fill_grant,
  output logic [2:0]      fill_bank,
  input  logic            fill_done,
  input  logic [4:0]      fill_exp,

  // Drain
  output logic            drain_grant,
  output logic [2:0]      drain_bank,
  output logic [4:0]      drain_exp,
  input  logic            drain_done,

  // Lanes
  input  logic [3:0]      ref_req,
  input  logic [3:0][7:0] ref_seq,
  output logic [3:0]      ref_grant,
  output logic [2:0]      ref_bank,
  output logic [4:0]      ref_exp,
  input  logic [3:0]      ref_release,
  input  logic [3:0]      test_req,
  input  logic [3:0][7:0] test_seq,
  output logic [3:0]      test_grant,
  output logic [2:0]      test_bank,
  input  logic [3:0]      test_done,
  input  logic [3:0][4:0] test_exp
);

  typedef enum logic [2:0] {
    FREE        = 3'd0,
    REF_FILL    = 3'd1,
    REF_READY   = 3'd2,
    REF_CLAIMED = 3'd3,
    TEST_WRITE  = 3'd4,
    TEST_READY  = 3'd5,
    DRAINING    = 3'd6
  } bank_state_t;

  bank_state_t     state [8];
  logic [7:0]      tile [8];
  logic [4:0]      exponent [8];

  logic [3:0]      ref_req_q;
  logic [3:0][7:0] ref_seq_q;
  logic [3:0]      ref_release_q;
  logic [3:0]      test_req_q;
  logic [3:0][7:0] test_seq_q;
  logic [3:0]      test_done_q;
  logic [3:0][4:0] test_exp_q;

  logic [3:0][2:0] claimed_bank;
  logic [3:0][2:0] written_bank;
  logic [1:0]      turn;
  logic [7:0]      ref_tile;
  logic [7:0]      test_tile;
  logic [7:0]      drain_tile;
  logic [2:0]      ref_count;
  logic            fill_busy;
  logic            drain_busy;
  logic [2:0]      fill_candidate;
  logic            fill_candidate_found;

  logic [7:0]      free;
  logic [7:0]      ref_match;
  logic [7:0]      drain_match;
  logic            ref_hit;
  logic [2:0]      ref_pick;
  logic [4:0]      ref_pick_exp;
  logic            test_hit;
  logic [2:0]      test_pick;
  logic            fill_hit;
  logic            drain_hit;
  logic [2:0]      drain_pick;
  logic [4:0]      drain_pick_exp;
  logic [2:0]      released;
  logic [2:0]      next_candidate;
  logic            next_candidate_found;

  // Lane inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_req_q <= '0;
      ref_release_q <= '0;
      test_req_q <= '0;
      test_done_q <= '0;
    end else begin
      ref_req_q <= ref_req;
      ref_release_q <= ref_release;
      test_req_q <= test_req;
      test_done_q <= test_done;
    end
  end

  always_ff @(posedge clk) begin
    ref_seq_q <= ref_seq;
    test_seq_q <= test_seq;
    test_exp_q <= test_exp;
  end

  // Bank views
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      free[b] = (state[b] == FREE);
      ref_match[b] = (state[b] == REF_READY) && (tile[b] == ref_seq_q[turn]);
      drain_match[b] = (state[b] == TEST_READY) && (tile[b] == drain_tile);
    end
  end

  // Reference claim, one lane a cycle
  always_comb begin
    ref_pick = 3'd0;
    ref_pick_exp = 5'd0;
    for (int b = 0; b < 8; b++) begin
      if (ref_match[b]) begin
        ref_pick = 3'(b);
      end
      ref_pick_exp = ref_pick_exp | (exponent[b] & {5{ref_match[b]}});
    end
  end

  assign ref_hit = ref_req_q[turn] && (ref_match != 8'd0);

  // Test bank, lowest free bank for the next tile in order, once that tile's
  // reference has a bank (the fill has passed it: test_tile differs from
  // ref_tile). A lane that holds a test bank can then always finish writing it,
  // so the pool cannot deadlock (doc/plan.rst, Crossbar and banks).
  always_comb begin
    test_pick = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (free[b]) begin
        test_pick = 3'(b);
      end
    end
  end

  assign test_hit = test_req_q[turn] && (test_seq_q[turn] == test_tile) && (test_tile != ref_tile) && (free != 8'd0);

  // Fill bank; a test grant wins a tie for the same bank
  assign fill_hit = !fill_busy && (ref_count < 3'd4) && fill_candidate_found && free[fill_candidate] && !(test_hit && (test_pick == fill_candidate));

  // Fill bank for the next reference
  // Reference t goes to bank (t + t/4) mod 8, and the fill waits until that
  // bank is free. Lanes take tiles round-robin, so each lane then reads every
  // bank once in eight of its tiles. A rotation over whichever banks were free
  // settled into a fixed pattern that left four lane-bank pairs unread.
  assign next_candidate = ref_tile[2:0] + ref_tile[4:2];
  assign next_candidate_found = free[next_candidate];

  // Drain bank, the next tile in order
  always_comb begin
    drain_pick = 3'd0;
    drain_pick_exp = 5'd0;
    for (int b = 0; b < 8; b++) begin
      if (drain_match[b]) begin
        drain_pick = 3'(b);
      end
      drain_pick_exp = drain_pick_exp | (exponent[b] & {5{drain_match[b]}});
    end
  end

  assign drain_hit = !drain_busy && (drain_match != 8'd0);

  assign released = 3'(ref_release_q[0]) + 3'(ref_release_q[1]) + 3'(ref_release_q[2]) + 3'(ref_release_q[3]);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      ref_tile <= 8'd0;
      test_tile <= 8'd0;
      drain_tile <= 8'd0;
      ref_count <= 3'd0;
      fill_busy <= 1'b0;
      drain_busy <= 1'b0;
      fill_bank <= 3'd7;
      fill_candidate <= 3'd0;
      fill_candidate_found <= 1'b0;
      fill_grant <= 1'b0;
      drain_grant <= 1'b0;
      ref_grant <= '0;
      test_grant <= '0;
    end else begin
      turn <= turn + 2'd1;
      fill_candidate <= next_candidate;
      fill_candidate_found <= next_candidate_found && !fill_hit;
      ref_count <= ref_count + 3'(fill_hit) - released;

      fill_grant <= fill_hit;
      if (fill_hit) begin
        fill_bank <= fill_candidate;
        ref_tile <= ref_tile + 8'd1;
        fill_busy <= 1'b1;
      end else if (fill_done) begin
        fill_busy <= 1'b0;
      end

      ref_grant <= '0;
      ref_grant[turn] <= ref_hit;

      test_grant <= '0;
      test_grant[turn] <= test_hit;
      if (test_hit) begin
        test_tile <= test_tile + 8'd1;
      end

      drain_grant <= drain_hit;
      if (drain_hit) begin
        drain_busy <= 1'b1;
      end else if (drain_done) begin
        drain_busy <= 1'b0;
        drain_tile <= drain_tile + 8'd1;
      end
    end
  end

  // Grant payloads, reset so that no lane input is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_bank <= 3'd0;
      ref_exp <= 5'd0;
      test_bank <= 3'd0;
      drain_bank <= 3'd0;
      drain_exp <= 5'd0;
      claimed_bank <= '0;
      written_bank <= '0;
    end else begin
      if (ref_hit) begin
        ref_bank <= ref_pick;
        ref_exp <= ref_pick_exp;
        claimed_bank[turn] <= ref_pick;
      end
      if (test_hit) begin
        test_bank <= test_pick;
        written_bank[turn] <= test_pick;
      end
      if (drain_hit) begin
        drain_bank <= drain_pick;
        drain_exp <= drain_pick_exp;
      end
    end
  end

  // Bank states; every event acts on a bank in a state of its own, so none collide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        state[b] <= FREE;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (fill_hit && (fill_candidate == 3'(b))) begin
          state[b] <= REF_FILL;
        end
        if (fill_done && (fill_bank == 3'(b)) && (state[b] == REF_FILL)) begin
          state[b] <= REF_READY;
        end
        if (ref_hit && (ref_pick == 3'(b))) begin
          state[b] <= REF_CLAIMED;
        end
        if (test_hit && (test_pick == 3'(b))) begin
          state[b] <= TEST_WRITE;
        end
        if (drain_hit && (drain_pick == 3'(b))) begin
          state[b] <= DRAINING;
        end
        if (drain_done && (drain_bank == 3'(b)) && (state[b] == DRAINING)) begin
          state[b] <= FREE;
        end
        for (int l = 0; l < 4; l++) begin
          if (ref_release_q[l] && (claimed_bank[l] == 3'(b)) && (state[b] == REF_CLAIMED)) begin
            state[b] <= FREE;
          end
          if (test_done_q[l] && (written_bank[l] == 3'(b)) && (state[b] == TEST_WRITE)) begin
            state[b] <= TEST_READY;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (fill_hit && (fill_candidate == 3'(b))) begin
        tile[b] <= ref_tile;
      end
      if (test_hit && (test_pick == 3'(b))) begin
        tile[b] <= test_tile;
      end
      if (fill_done && (fill_bank == 3'(b))) begin
        exponent[b] <= fill_exp;
      end
      for (int l = 0; l < 4; l++) begin
        if (test_done_q[l] && (written_bank[l] == 3'(b))) begin
          exponent[b] <= test_exp_q[l];
        end
      end
    end
  end

endmodule
