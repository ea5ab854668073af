// Rotating time-slot crossbar between eight ports and eight banks.
// In a cycle with phase t, the hub request register of bank b takes the request
// register of port (b - t) mod 8, so port p reaches bank (p + t) mod 8 and no two
// ports ever meet on a bank. A read comes back four edges later through the hub
// return register of its port, which selects bank (p + t - 4) mod 8.
module dce_crossbar (
  input  logic                 clk,
  input  logic                 rst_n,

  // Port request registers: 0 to 3 lanes, 4 and 6 fill, 5 and 7 drain
  input  logic [7:0]           port_valid,
  input  logic [7:0]           port_write,
  input  logic [7:0][7:0]      port_addr,
  input  logic [7:0][127:0]    port_wdata,

  // Hub request registers, one a bank
  output logic [7:0]           hub_valid,
  output logic [7:0]           hub_write,
  output logic [7:0][7:0]      hub_addr,
  output logic [7:0][127:0]    hub_wdata,

  // Bank read registers
  input  logic [7:0]           read_valid,
  input  logic [7:0][127:0]    read_data,

  // Hub return registers, for the reading ports
  output logic [7:0]           return_valid,
  output logic [7:0][127:0]    return_data,

  // Slots
  output logic [3:0][2:0]      lane_slot,
  output logic [7:4][2:0]      next_slot
);

  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Hub request stage
  for (genvar b = 0; b < 8; b++) begin : g_request
    logic [2:0] source;

    assign source = 3'(b) - phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hub_valid[b] <= 1'b0;
      end else begin
        hub_valid[b] <= port_valid[source];
      end
    end

    always_ff @(posedge clk) begin
      if (port_valid[source]) begin
        hub_write[b] <= port_write[source];
        hub_addr[b] <= port_addr[source];
        hub_wdata[b] <= port_wdata[source];
      end
    end
  end

  // Hub return stage; the fill ports never read
  for (genvar p = 0; p < 8; p++) begin : g_return
    if (p == 4 || p == 6) begin : g_write_only
      assign return_valid[p] = 1'b0;
      assign return_data[p] = '0;
    end else begin : g_reading
      logic [2:0] source;

      assign source = 3'(p) + phase - 3'd4;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          return_valid[p] <= 1'b0;
        end else begin
          return_valid[p] <= read_valid[source];
        end
      end

      always_ff @(posedge clk) begin
        if (read_valid[source]) begin
          return_data[p] <= read_data[source];
        end
      end
    end
  end

  // Slots
  // A lane registers xbar_slot once before it loads its request register, so the
  // value at its pin leads the hub selection by two cycles. The top's own ports
  // load their request registers from next_slot directly.
  for (genvar p = 0; p < 4; p++) begin : g_lane_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_slot[p] <= 3'(p + 2);
      end else begin
        lane_slot[p] <= 3'(p + 3) + phase;
      end
    end
  end

  for (genvar p = 4; p < 8; p++) begin : g_next_slot
    assign next_slot[p] = 3'(p + 1) + phase;
  end

endmodule
