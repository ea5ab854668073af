// Spectrum buffer (A or B): 1,024 bins in four register files. Location L
// lives in SRAM {L[9], parity(L)}, word L[8:2], half L[1], so the two
// locations of a butterfly always fall in different SRAMs. Each port request
// is registered together with its SRAM number and then steered to that SRAM.
// Read data comes back registered, three cycles after the request.
module dce_spectrum_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read0_valid,
  input  logic [9:0]  read0_location,
  input  logic        read1_valid,
  input  logic [9:0]  read1_location,
  output logic [63:0] read0_data,
  output logic [63:0] read1_data,
  input  logic        write0_valid,
  input  logic [9:0]  write0_location,
  input  logic [1:0]  write0_half,
  input  logic [63:0] write0_data,
  input  logic        write1_valid,
  input  logic [9:0]  write1_location,
  input  logic [1:0]  write1_half,
  input  logic [63:0] write1_data
);

  function automatic logic [1:0] sram_of(input logic [9:0] location);
    sram_of = {location[9], ^location};
  endfunction

  // Port registers
  logic        read0_valid_q;
  logic        read1_valid_q;
  logic [1:0]  read0_sram_q;
  logic [1:0]  read1_sram_q;
  logic [6:0]  read0_word_q;
  logic [6:0]  read1_word_q;
  logic        write0_valid_q;
  logic        write1_valid_q;
  logic [1:0]  write0_sram_q;
  logic [1:0]  write1_sram_q;
  logic [6:0]  write0_word_q;
  logic [6:0]  write1_word_q;
  logic [1:0]  write0_half_q;
  logic [1:0]  write1_half_q;
  logic [63:0] write0_data_q;
  logic [63:0] write1_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_valid_q <= 1'b0;
      read1_valid_q <= 1'b0;
      write0_valid_q <= 1'b0;
      write1_valid_q <= 1'b0;
    end else begin
      read0_valid_q <= read0_valid;
      read1_valid_q <= read1_valid;
      write0_valid_q <= write0_valid;
      write1_valid_q <= write1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read0_sram_q <= sram_of(read0_location);
    read1_sram_q <= sram_of(read1_location);
    read0_word_q <= read0_location[8:2];
    read1_word_q <= read1_location[8:2];
    write0_sram_q <= sram_of(write0_location);
    write1_sram_q <= sram_of(write1_location);
    write0_word_q <= write0_location[8:2];
    write1_word_q <= write1_location[8:2];
    write0_half_q <= write0_half;
    write1_half_q <= write1_half;
    write0_data_q <= write0_data;
    write1_data_q <= write1_data;
  end

  // A butterfly, a crossbar word and a readout beat each touch two SRAMs,
  // so two requests of one kind must never address the same SRAM. Each check
  // looks eight cycles after its start, so that a random power-up state is not
  // judged before the reset pipeline has reached the lane; the first eight
  // cycles after a reset are idle anyway.
  assert property (@(posedge clk) disable iff (!rst_n)
    ##8 ((read0_valid_q && read1_valid_q && read0_sram_q == read1_sram_q) == 1'b0));
  assert property (@(posedge clk) disable iff (!rst_n)
    ##8 ((write0_valid_q && write1_valid_q && write0_sram_q == write1_sram_q) == 1'b0));

  // SRAMs
  logic [63:0] sram_data [4];

  for (genvar s = 0; s < 4; s++) begin : g_sram
    logic        read0_here;
    logic        read1_here;
    logic        write0_here;
    logic        write1_here;
    logic [1:0]  half;

    assign read0_here = read0_valid_q && (read0_sram_q == 2'(s));
    assign read1_here = read1_valid_q && (read1_sram_q == 2'(s));
    assign write0_here = write0_valid_q && (write0_sram_q == 2'(s));
    assign write1_here = write1_valid_q && (write1_sram_q == 2'(s));
    assign half = write0_here ? write0_half_q : write1_half_q;

    dce_spectrum_sram u_sram (
      .clk           (clk),
      .read_enable   (read0_here || read1_here),
      .read_address  (read0_here ? read0_word_q : read1_word_q),
      .read_data     (sram_data[s]),
      .write_enable  (write0_here || write1_here),
      .write_address (write0_here ? write0_word_q : write1_word_q),
      .write_data    (write0_here ? write0_data_q : write1_data_q),
      .write_mask    ({{32{half[1]}}, {32{half[0]}}})
    );
  end

  // Read data registers
  logic       read0_valid_2;
  logic       read1_valid_2;
  logic [1:0] read0_sram_2;
  logic [1:0] read1_sram_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_valid_2 <= 1'b0;
      read1_valid_2 <= 1'b0;
    end else begin
      read0_valid_2 <= read0_valid_q;
      read1_valid_2 <= read1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read0_sram_2 <= read0_sram_q;
    read1_sram_2 <= read1_sram_q;
  end

  always_ff @(posedge clk) begin
    if (read0_valid_2) begin
      read0_data <= sram_data[read0_sram_2];
    end
    if (read1_valid_2) begin
      read1_data <= sram_data[read1_sram_2];
    end
  end

endmodule
