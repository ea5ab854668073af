// AXI4-Lite slave on the register clock.
// Address, data and read address are each taken into a holding register, and
// one access is served at a time once no response is pending. A complete write
// goes ahead of a waiting read, so the read returns the written value. A read
// waits one cycle after its address is taken, because the core side registers
// the selected value on a core edge, and in test mode every core edge is also a
// register-clock edge.
module dce_axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        write_enable,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic read_address_settled;
  logic write_address_next;
  logic write_data_next;
  logic read_address_next;
  logic idle;
  logic read_enable;

  // Serving
  assign idle = !s_axil_bvalid && !s_axil_rvalid;
  assign write_enable = idle && write_address_held && write_data_held;
  assign read_enable = idle && read_address_settled && !(write_address_held && write_data_held);

  assign write_address_next = (write_address_held && !write_enable) || (s_axil_awvalid && s_axil_awready);
  assign write_data_next = (write_data_held && !write_enable) || (s_axil_wvalid && s_axil_wready);
  assign read_address_next = (read_address_held && !read_enable) || (s_axil_arvalid && s_axil_arready);

  // Handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      read_address_settled <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'b00;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= 2'b00;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      read_address_held <= read_address_next;
      read_address_settled <= read_address_held && !read_enable;
      s_axil_awready <= !write_address_next;
      s_axil_wready <= !write_data_next;
      s_axil_arready <= !read_address_next;
      if (write_enable) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_response;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (read_enable) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_response;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Holding registers and read data
  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_word <= s_axil_araddr[11:2];
    end
    if (read_enable) begin
      s_axil_rdata <= read_data;
    end
  end

endmodule
