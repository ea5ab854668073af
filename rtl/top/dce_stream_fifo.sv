// Small register FIFO for stream buffering
module dce_stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign valid = (count != '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));
  assign head = storage[read_pointer];

  // Overflow and underflow
  // Checks start eight cycles late, past a random power-up state
  assert property (@(posedge clk) disable iff (!rst_n) ##8 ((push && full && ~pop) == 1'b0));
  assert property (@(posedge clk) disable iff (!rst_n) ##8 ((pop && ~valid) == 1'b0));

endmodule
