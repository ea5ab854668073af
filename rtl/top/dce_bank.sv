// Spectrum bank: request register, 256x128 SRAM and read register
module dce_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hub_valid,
  input  logic         hub_write,
  input  logic [7:0]   hub_addr,
  input  logic [127:0] hub_wdata,
  output logic         read_valid,
  output logic [127:0] read_data
);

  logic         request_valid;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [127:0] request_wdata;
  logic         read_pending;
  logic [127:0] sram_rdata;

  // Bank request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= hub_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hub_valid) begin
      request_write <= hub_write;
      request_addr <= hub_addr;
      request_wdata <= hub_wdata;
    end
  end

  fakeram_256x128 u_sram (
    .rd_out  (sram_rdata),
    .addr_in (request_addr),
    .we_in   (request_write),
    .wd_in   (request_wdata),
    .clk     (clk),
    .ce_in   (request_valid)
  );

  // Bank read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= request_valid && !request_write;
      read_valid <= read_pending;
    end
  end

  // Loaded only after a read, because the macro's output is undefined after an idle cycle.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_rdata;
    end
  end

endmodule
