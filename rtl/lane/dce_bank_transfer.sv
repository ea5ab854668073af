// Bank traffic of the lane: the reference copy from a bank into buffer B and
// the test write from buffer A into a test bank, 256 crossbar words each.
// Reads go out one per slot of the bank and their responses are written to B
// in arrival order. For the test write each word is read from A ahead of its
// slot and held in the buffer's read registers until the slot comes round.
module dce_bank_transfer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reference_start,
  input  logic [2:0]   reference_bank,
  output logic         reference_done,
  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         read_accept,
  input  logic         response_valid,
  input  logic [127:0] response_data,
  output logic         copy0_valid,
  output logic [9:0]   copy0_location,
  output logic [63:0]  copy0_data,
  output logic         copy1_valid,
  output logic [9:0]   copy1_location,
  output logic [63:0]  copy1_data,
  input  logic         test_start,
  input  logic [2:0]   test_bank,
  output logic         test_done,
  output logic         fetch_valid,
  output logic [9:0]   fetch0_location,
  output logic [9:0]   fetch1_location,
  input  logic [63:0]  fetch0_data,
  input  logic [63:0]  fetch1_data,
  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_accept
);

  // Reference copy
  logic       copying;
  logic [8:0] requested;
  logic [7:0] received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
      reference_done <= 1'b0;
    end else begin
      reference_done <= 1'b0;
      if (reference_start) begin
        copying <= 1'b1;
      end else if (copying && response_valid && received == 8'd255) begin
        copying <= 1'b0;
        reference_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reference_start) begin
      requested <= 9'd0;
      received <= 8'd0;
      read_bank <= reference_bank;
    end else begin
      if (read_accept) begin
        requested <= requested + 9'd1;
      end
      if (copying && response_valid) begin
        received <= received + 8'd1;
      end
    end
  end

  assign read_valid = copying && !requested[8];
  assign read_address = requested[7:0];

  // Bins 4j and 4j+3 share one SRAM word, bins 4j+1 and 4j+2 the other.
  assign copy0_valid = copying && response_valid;
  assign copy0_location = {received, 2'd0};
  assign copy0_data = {response_data[127:96], response_data[31:0]};
  assign copy1_valid = copying && response_valid;
  assign copy1_location = {received, 2'd1};
  assign copy1_data = {response_data[95:64], response_data[63:32]};

  // Test write
  typedef enum logic [1:0] {IDLE, FETCH, WAIT, OFFER} state_t;

  state_t     state;
  logic [8:0] sent;
  logic [1:0] wait_count;
  logic [3:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= test_start ? FETCH : IDLE;
        FETCH:   state <= sent[8] ? IDLE : WAIT;
        WAIT:    state <= (wait_count == 2'd2) ? OFFER : WAIT;
        default: state <= write_accept ? FETCH : OFFER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (test_start) begin
      sent <= 9'd0;
      write_bank <= test_bank;
    end else if (write_accept) begin
      sent <= sent + 9'd1;
    end
    if (state == WAIT) begin
      wait_count <= wait_count + 2'd1;
    end else begin
      wait_count <= 2'd0;
    end
  end

  assign fetch_valid = (state == FETCH) && !sent[8];
  assign fetch0_location = {sent[7:0], 2'd0};
  assign fetch1_location = {sent[7:0], 2'd1};
  assign write_valid = (state == OFFER);
  assign write_address = sent[7:0];
  assign write_data = {fetch0_data[63:32], fetch1_data[63:32], fetch1_data[31:0], fetch0_data[31:0]};

  // The done pulse waits out the hub and bank registers behind the last write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 4'd0;
      test_done <= 1'b0;
    end else begin
      test_done <= (tail == 4'd1);
      if (state == FETCH && sent[8]) begin
        tail <= 4'd8;
      end else if (tail != 4'd0) begin
        tail <= tail - 4'd1;
      end
    end
  end

endmodule
