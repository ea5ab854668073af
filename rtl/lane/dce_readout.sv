// Difference readout of buffer B in natural order, four locations a beat,
// with the matching word of the held pixel buffer. Reads are issued only
// while the subtractor has room for their results.
module dce_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        can_issue,
  output logic        issue,
  output logic [9:0]  read0_location,
  output logic [9:0]  read1_location,
  output logic [7:0]  pixel_address,
  input  logic [63:0] read0_data,
  input  logic [63:0] read1_data,
  input  logic [31:0] pixel_data,
  output logic        out_valid,
  output logic [63:0] out_recon,
  output logic [31:0] out_pixels,
  output logic        out_last,
  output logic        done
);

  logic       running;
  logic [7:0] beat;

  assign issue = running && can_issue;
  assign read0_location = {beat, 2'd0};
  assign read1_location = {beat, 2'd1};
  assign pixel_address = beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (issue && beat == 8'd255) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= 8'd0;
    end else if (issue) begin
      beat <= beat + 8'd1;
    end
  end

  // Buffer data is back three cycles after the issue, pixel data two.
  logic [2:0] issued;
  logic [2:0] issued_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      done <= 1'b0;
    end else begin
      issued <= {issued[1:0], issue};
      done <= out_valid && out_last;
    end
  end

  always_ff @(posedge clk) begin
    issued_last <= {issued_last[1:0], beat == 8'd255};
    if (issued[1]) begin
      out_pixels <= pixel_data;
    end
  end

  assign out_valid = issued[2];
  assign out_last = issued_last[2];
  assign out_recon = {read0_data[47:32], read1_data[47:32], read1_data[15:0], read0_data[15:0]};

endmodule
