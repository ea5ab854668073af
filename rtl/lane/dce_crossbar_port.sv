// Lane side of the crossbar: slot register, request register, response port
// register and the read latency monitor. A request is loaded in the cycle
// where the registered slot shows its bank. The monitor stamps every read as
// it is loaded and measures the distance to its response in the port
// register, kept per bank.
module dce_crossbar_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   xbar_slot,
  output logic         xbar_req_valid,
  output logic         xbar_req_write,
  output logic [7:0]   xbar_req_addr,
  output logic [127:0] xbar_req_wdata,
  input  logic         xbar_rsp_valid,
  input  logic [127:0] xbar_rsp_data,
  input  logic         read_valid,
  input  logic [2:0]   read_bank,
  input  logic [7:0]   read_address,
  output logic         read_accept,
  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_accept,
  output logic         response_valid,
  output logic [127:0] response_data,
  output logic [31:0]  stat_latency,
  output logic [7:0]   stat_latency_seen
);

  // Slot and response port registers
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
      response_valid <= 1'b0;
    end else begin
      slot <= xbar_slot;
      response_valid <= xbar_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= xbar_rsp_data;
  end

  // Request register
  assign read_accept = read_valid && (read_bank == slot);
  assign write_accept = write_valid && (write_bank == slot) && !read_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_req_valid <= 1'b0;
      xbar_req_write <= 1'b0;
    end else begin
      xbar_req_valid <= read_accept || write_accept;
      if (read_accept || write_accept) begin
        xbar_req_write <= write_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept || write_accept) begin
      xbar_req_addr <= read_accept ? read_address : write_address;
      xbar_req_wdata <= write_data;
    end
  end

  // Latency monitor
  // Two reads can be in flight if the latency ever reaches a bank period. The
  // two stamps are plain registers rather than an array, because a synthesis
  // front end may order the writes of one array element differently.
  logic [3:0] now;
  logic [1:0] pending;
  logic [3:0] stamp_head;
  logic [3:0] stamp_tail;
  logic [2:0] bank_head;
  logic [2:0] bank_tail;
  logic       load_head;
  logic       load_tail;
  logic [3:0] latency;
  logic       measure;

  assign measure = response_valid && (pending != 2'd0);
  assign latency = now - stamp_head;
  assign load_head = read_accept && ((pending == 2'd0) || ((pending == 2'd1) && measure));
  assign load_tail = read_accept && !load_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 4'd0;
      pending <= 2'd0;
    end else begin
      now <= now + 4'd1;
      pending <= pending + 2'(read_accept) - 2'(measure);
    end
  end

  // A read loaded at the edge that ends cycle t is in the port register from
  // cycle t + latency + 1, so the stamp is taken one ahead.
  always_ff @(posedge clk) begin
    if (load_head) begin
      stamp_head <= now + 4'd1;
      bank_head <= read_bank;
    end else if (measure) begin
      stamp_head <= stamp_tail;
      bank_head <= bank_tail;
    end
    if (load_tail) begin
      stamp_tail <= now + 4'd1;
      bank_tail <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_latency <= '0;
      stat_latency_seen <= '0;
    end else if (measure) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_head == 3'(b)) begin
          stat_latency[4*b +: 4] <= latency;
          stat_latency_seen[b] <= 1'b1;
        end
      end
    end
  end

endmodule
