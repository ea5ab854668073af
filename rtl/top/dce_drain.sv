// Test spectra from the banks out on m_spec.
// Reads go out through crossbar ports 5 and 7 and come back six cycles later,
// with the beat's TLAST and exponent following in a matching delay line. A read
// is issued only while the queue and output register have room for its data, so
// m_spec may stall for any time.
module dce_drain (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              grant,
  input  logic [2:0]        grant_bank,
  input  logic [4:0]        grant_exp,
  output logic              done,

  input  logic [2:0]        slot_even,
  input  logic [2:0]        slot_odd,
  output logic [1:0]        request_valid,
  output logic [7:0]        request_addr,
  input  logic [1:0]        return_valid,
  input  logic [1:0][127:0] return_data,

  output logic [127:0]      m_spec_tdata,
  output logic [4:0]        m_spec_tuser,
  output logic              m_spec_tvalid,
  output logic              m_spec_tlast,
  input  logic              m_spec_tready
);

  localparam int DEPTH = 4;
  localparam int RETURN_STAGES = 6;

  logic         active;
  logic [2:0]   bank;
  logic [4:0]   exponent;
  logic [7:0]   word;
  logic [2:0]   reserved;
  logic         hit_even;
  logic         hit_odd;
  logic         issue;
  logic         send;
  logic         load;

  logic [5:0]   tag_delay [RETURN_STAGES];
  logic         port_valid;
  logic [127:0] port_data;
  logic [5:0]   port_tag;

  logic         queue_valid;
  logic [133:0] queue_head;

  // Read issue
  assign hit_even = (slot_even == bank);
  assign hit_odd = (slot_odd == bank);
  assign issue = active && (reserved < 3'(DEPTH)) && (hit_even || hit_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 8'd0;
      done <= 1'b0;
      request_valid <= 2'b00;
    end else begin
      done <= issue && (word == 8'd255);
      request_valid <= {issue && hit_odd, issue && hit_even};
      if (grant) begin
        active <= 1'b1;
        word <= 8'd0;
      end else if (issue) begin
        word <= word + 8'd1;
        if (word == 8'd255) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      bank <= grant_bank;
      exponent <= grant_exp;
    end
    if (issue) begin
      request_addr <= word;
    end
  end

  // Tag delay line, level with the request register and the five stages behind it
  always_ff @(posedge clk) begin
    tag_delay[0] <= {word == 8'd255, exponent};
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      tag_delay[stage] <= tag_delay[stage - 1];
    end
  end

  // Port register, shared by ports 5 and 7 since their returns never coincide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= return_valid[0] || return_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[0] || return_valid[1]) begin
      port_data <= return_valid[1] ? return_data[1] : return_data[0];
      port_tag <= tag_delay[RETURN_STAGES - 1];
    end
  end

  // Queue and output register; reserved counts every read not yet sent
  assign send = m_spec_tvalid && m_spec_tready;
  assign load = queue_valid && (!m_spec_tvalid || m_spec_tready);

  dce_stream_fifo #(
    .WIDTH (134),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (port_valid),
    .push_data ({port_tag, port_data}),
    .pop       (load),
    .valid     (queue_valid),
    .head      (queue_head),
    .full      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      m_spec_tvalid <= 1'b0;
      m_spec_tlast <= 1'b0;
    end else begin
      reserved <= send ? (reserved + 3'(issue) - 3'd1) : (reserved + 3'(issue));
      if (load) begin
        m_spec_tvalid <= 1'b1;
        m_spec_tlast <= queue_head[133];
      end else if (send) begin
        m_spec_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_spec_tdata <= queue_head[127:0];
      m_spec_tuser <= queue_head[132:128];
    end
  end

endmodule
