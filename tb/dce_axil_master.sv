// AXI4-Lite master and protocol monitor for the register port
//
// The master runs on its own divide-by-2 clock (aclk) and drives its outputs a
// programmable delay after each rising edge. Inputs are taken from the strobe
// that the clock generator toggles just before every rising edge of aclk, which
// gives the values that a flip-flop would capture at that edge without racing
// the design's own register updates in the same time step.
`timescale 1ns / 1ps

module dce_axil_master (
  input  logic        aclk,
  input  logic        sample_strobe,
  input  logic        aresetn,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Timing of the drives, set by the testbench
  real core_period_ns = 1.0;
  bit  random_drive = 0;
  bit  random_ready = 0;
  int  access_timeout = 200;

  // Protocol findings, collected by the testbench
  int    error_count = 0;
  string first_error = "";
  int    reads_done = 0;
  int    reset_edges_checked = 0;
  int    reset_delay_max = 0;
  int    writes_done = 0;
  bit    last_aborted = 0;

  // Inputs as seen at the edge
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        seen_aresetn;

  always @(sample_strobe) begin
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_arready = arready;
    seen_rvalid = rvalid;
    seen_rdata = rdata;
    seen_rresp = rresp;
    seen_aresetn = aresetn;
  end

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Accesses from several threads take turns
  bit port_owned = 0;

  task automatic take_port();
    while (port_owned) begin
      @(posedge aclk);
    end
    port_owned = 1;
  endtask

  task automatic free_port();
    port_owned = 0;
  endtask

  function automatic void report(input string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 10) begin
      $display("ERROR axil: %s at %0t", text, $time);
    end
  endfunction

  // Drive point after the edge. Random drives land in either core cycle of the
  // register-clock period but stay clear of the middle core edge and of the
  // sampling strobe.
  function automatic real drive_delay();
    real choice [4];
    choice[0] = 0.10;
    choice[1] = 0.45;
    choice[2] = 1.20;
    choice[3] = 1.60;
    if (!random_drive) begin
      return 0.10 * core_period_ns;
    end
    return choice[$urandom_range(3)] * core_period_ns;
  endfunction

  function automatic logic ready_choice();
    if (!random_ready) begin
      return 1'b1;
    end
    return ($urandom_range(3) != 0);
  endfunction

  // Valids low while aresetn is asserted
  always @(negedge aresetn) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  end

  // One access, any mix of channels. The address and data channels start after
  // their own delays in master cycles, so the order of AW, W and AR can be set.
  task automatic access(input bit do_write, input bit do_read,
                        input logic [11:0] write_addr, input logic [31:0] write_data,
                        input logic [3:0] write_strb, input logic [11:0] read_addr,
                        input int aw_delay, input int w_delay, input int ar_delay,
                        output logic [1:0] write_resp, output logic [31:0] read_data,
                        output logic [1:0] read_resp);
    bit aw_done = 0;
    bit w_done = 0;
    bit b_done = 0;
    bit ar_done = 0;
    bit r_done = 0;
    int edges = 0;
    take_port();
    write_resp = 2'bxx;
    read_data = 'x;
    read_resp = 2'bxx;
    last_aborted = 0;
    if (!do_write) begin
      aw_done = 1;
      w_done = 1;
      b_done = 1;
    end
    if (!do_read) begin
      ar_done = 1;
      r_done = 1;
    end

    @(posedge aclk);
    while (1) begin
      #(drive_delay());
      if (!aresetn) begin
        last_aborted = 1;
        break;
      end
      awaddr = write_addr;
      wdata = write_data;
      wstrb = write_strb;
      araddr = read_addr;
      awvalid = !aw_done && edges >= aw_delay;
      wvalid = !w_done && edges >= w_delay;
      arvalid = !ar_done && edges >= ar_delay;
      bready = !b_done && ready_choice();
      rready = !r_done && ready_choice();

      @(posedge aclk);
      edges++;
      if (!seen_aresetn) begin
        last_aborted = 1;
        break;
      end
      if (awvalid && seen_awready) begin
        aw_done = 1;
      end
      if (wvalid && seen_wready) begin
        w_done = 1;
      end
      if (arvalid && seen_arready) begin
        ar_done = 1;
      end
      if (bready && seen_bvalid) begin
        b_done = 1;
        write_resp = seen_bresp;
        writes_done++;
      end
      if (rready && seen_rvalid) begin
        r_done = 1;
        read_data = seen_rdata;
        read_resp = seen_rresp;
        reads_done++;
      end
      if (aw_done && w_done && b_done && ar_done && r_done) begin
        break;
      end
      if (edges > access_timeout) begin
        report($sformatf("access timed out (write %0d addr 0x%03x, read %0d addr 0x%03x)",
                         do_write, write_addr, do_read, read_addr));
        last_aborted = 1;
        break;
      end
    end

    #(drive_delay());
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    free_port();
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input logic [3:0] strb, output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    access(1, 0, addr, data, strb, '0, 0, 0, 0, resp, unused_data, unused_resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    access(0, 1, '0, '0, '0, addr, 0, 0, 0, unused_resp, data, resp);
  endtask

  // Address phase of a write alone. It returns once the address is taken, or
  // after max_edges with awvalid still high.
  task automatic address_only(input logic [11:0] addr, input int max_edges, output bit accepted);
    int edges = 0;
    accepted = 0;
    take_port();
    @(posedge aclk);
    #(drive_delay());
    awaddr = addr;
    awvalid = 1'b1;
    while (edges < max_edges) begin
      @(posedge aclk);
      edges++;
      if (seen_awready) begin
        accepted = 1;
        #(drive_delay());
        awvalid = 1'b0;
        break;
      end
    end
    free_port();
  endtask

  // Protocol monitor
  int reads_open = 0;
  int aw_taken = 0;
  int w_taken = 0;
  int b_given = 0;
  int reset_edges = 0;
  bit bvalid_waiting = 0;
  bit rvalid_waiting = 0;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  // A reset held from time zero has no falling edge, so from a random start
  // state its synchronizer clears only at the first register-clock edge, and
  // that edge may come one master edge late. The power-up reset is judged from
  // its eighth edge, half the minimum length, once it has surely acted.
  bit power_up = 1;
  int reset_allowance;

  always @(posedge aclk) begin
    reset_allowance = power_up ? 7 : 3;
    if (!seen_aresetn) begin
      reset_edges++;
      // The slave's reset is synchronized into clk_reg; allow its stages
      if (reset_edges > reset_allowance) begin
        reset_edges_checked++;
      end
      if ((seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid) && reset_edges > reset_delay_max && !power_up) begin
        reset_delay_max = reset_edges;
      end
      if (reset_edges > reset_allowance && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)) begin
        report("valid or ready output high while s_axil_aresetn is asserted");
      end
      reads_open = 0;
      aw_taken = 0;
      w_taken = 0;
      b_given = 0;
      bvalid_waiting = 0;
      rvalid_waiting = 0;
    end else begin
      reset_edges = 0;
      power_up = 0;

      if (seen_rvalid && reads_open == 0) begin
        report("read response without an open read");
      end
      if (seen_bvalid && (aw_taken <= b_given || w_taken <= b_given)) begin
        report("write response without a complete write");
      end

      if (rvalid_waiting && !(seen_rvalid && seen_rdata == held_rdata && seen_rresp == held_rresp)) begin
        report("read response changed before it was taken");
      end
      if (bvalid_waiting && !(seen_bvalid && seen_bresp == held_bresp)) begin
        report("write response changed before it was taken");
      end
      rvalid_waiting = seen_rvalid && !rready;
      bvalid_waiting = seen_bvalid && !bready;
      held_rdata = seen_rdata;
      held_rresp = seen_rresp;
      held_bresp = seen_bresp;

      if (arvalid && seen_arready) begin
        reads_open++;
      end
      if (seen_rvalid && rready) begin
        reads_open--;
      end
      if (awvalid && seen_awready) begin
        aw_taken++;
      end
      if (wvalid && seen_wready) begin
        w_taken++;
      end
      if (seen_bvalid && bready) begin
        b_given++;
      end
    end
  end

endmodule
