// Reference spectra from s_ref into the banks.
// Beats wait in a short FIFO behind the port register and are written through
// crossbar ports 4 and 6, each of which reaches the fill's bank once in eight
// cycles. TUSER of the first beat is the reference's block exponent, which goes
// back to the bank manager with the done pulse.
module dce_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_ref_tdata,
  input  logic [4:0]   s_ref_tuser,
  input  logic         s_ref_tvalid,
  input  logic         s_ref_tlast,
  output logic         s_ref_tready,

  input  logic         grant,
  input  logic [2:0]   grant_bank,
  output logic         done,
  output logic [4:0]   done_exp,

  input  logic [2:0]   slot_even,
  input  logic [2:0]   slot_odd,
  output logic [1:0]   request_valid,
  output logic [7:0]   request_addr,
  output logic [127:0] request_wdata,

  output logic         framing_error
);

  localparam int DEPTH = 2;

  logic         accept;
  logic [7:0]   in_beat;
  logic [1:0]   reserved;
  logic [1:0]   reserved_idle;
  logic [1:0]   reserved_taken;

  logic         pin_valid;
  logic [127:0] pin_data;
  logic [4:0]   pin_user;
  logic         pin_last;
  logic [7:0]   pin_beat;

  logic         queue_valid;
  logic [132:0] queue_head;
  logic         issue;
  logic         hit_even;
  logic         hit_odd;

  logic         active;
  logic [2:0]   bank;
  logic [7:0]   word;
  logic [4:0]   exponent;

  // Port handshake; TREADY is worked out for both outcomes and picked by the handshake
  assign accept = s_ref_tvalid && s_ref_tready;
  assign reserved_idle = reserved - 2'(issue);
  assign reserved_taken = reserved_idle + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_ref_tready <= 1'b0;
      reserved <= 2'd0;
      in_beat <= 8'd0;
      pin_valid <= 1'b0;
    end else begin
      s_ref_tready <= accept ? (reserved_taken < 2'(DEPTH)) : (reserved_idle < 2'(DEPTH));
      reserved <= accept ? reserved_taken : reserved_idle;
      pin_valid <= accept;
      if (accept) begin
        in_beat <= in_beat + 8'd1;
      end
    end
  end

  // Pin registers and framing check
  always_ff @(posedge clk) begin
    pin_data <= s_ref_tdata;
    pin_user <= s_ref_tuser;
    pin_last <= s_ref_tlast;
    pin_beat <= in_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= pin_valid && (pin_last != (pin_beat == 8'd255));
    end
  end

  // Beat queue; reserved counts the pin register and the queue
  dce_stream_fifo #(
    .WIDTH (133),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pin_valid),
    .push_data ({pin_user, pin_data}),
    .pop       (issue),
    .valid     (queue_valid),
    .head      (queue_head),
    .full      ()
  );

  // Write issue
  assign hit_even = (slot_even == bank);
  assign hit_odd = (slot_odd == bank);
  assign issue = active && queue_valid && (hit_even || hit_odd);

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
    end
    if (issue) begin
      request_addr <= word;
      request_wdata <= queue_head[127:0];
    end
    if (issue && (word == 8'd0)) begin
      exponent <= queue_head[132:128];
    end
  end

  assign done_exp = exponent;

endmodule
