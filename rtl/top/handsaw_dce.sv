// Handsaw-DCE top: four transform lanes around eight spectrum banks.
// The pixel dispatch hands tiles to the lanes round-robin, the fill writes
// reference spectra into banks and the drain reads test spectra out, all through
// the rotating crossbar, while the bank manager keeps one owner for every bank.
// Differences leave in tile order through the difference collect.
module handsaw_dce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_phase,

  input  logic [63:0]  s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tlast,

  input  logic [127:0] s_ref_tdata,
  input  logic [4:0]   s_ref_tuser,
  input  logic         s_ref_tvalid,
  output logic         s_ref_tready,
  input  logic         s_ref_tlast,

  output logic [63:0]  m_diff_tdata,
  output logic [31:0]  m_diff_tuser,
  output logic         m_diff_tvalid,
  input  logic         m_diff_tready,
  output logic         m_diff_tlast,

  output logic [127:0] m_spec_tdata,
  output logic [4:0]   m_spec_tuser,
  output logic         m_spec_tvalid,
  input  logic         m_spec_tready,
  output logic         m_spec_tlast,

  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic [191:0] fe_in,
  output logic [191:0] fe_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Clocks and resets
  logic                clk_reg;
  logic                reg_tick;
  logic                core_rst_n;
  logic [3:0]          lane_rst_n;
  logic                core_in_reset;
  logic                reg_rst_n;

  // Crossbar
  logic [7:0]          port_valid;
  logic [7:0]          port_write;
  logic [7:0][7:0]     port_addr;
  logic [7:0][127:0]   port_wdata;
  logic [7:0]          hub_valid;
  logic [7:0]          hub_write;
  logic [7:0][7:0]     hub_addr;
  logic [7:0][127:0]   hub_wdata;
  logic [7:0]          read_valid;
  logic [7:0][127:0]   read_data;
  logic [7:0]          return_valid;
  logic [7:0][127:0]   return_data;
  logic [3:0][2:0]     lane_slot;
  logic [7:4][2:0]     next_slot;

  // Fill and drain
  logic                fill_grant;
  logic [2:0]          fill_bank;
  logic                fill_done;
  logic [4:0]          fill_exp;
  logic [1:0]          fill_request_valid;
  logic [7:0]          fill_request_addr;
  logic [127:0]        fill_request_wdata;
  logic                drain_grant;
  logic [2:0]          drain_bank;
  logic [4:0]          drain_exp;
  logic                drain_done;
  logic [1:0]          drain_request_valid;
  logic [7:0]          drain_request_addr;

  // Lane jobs
  logic [3:0]          job_ref_req;
  logic [3:0][7:0]     job_ref_seq;
  logic [3:0]          job_ref_grant;
  logic [2:0]          job_ref_bank;
  logic [4:0]          job_ref_exp;
  logic [3:0]          job_ref_release;
  logic [3:0]          job_test_req;
  logic [3:0][7:0]     job_test_seq;
  logic [3:0]          job_test_grant;
  logic [2:0]          job_test_bank;
  logic [3:0]          job_test_done;
  logic [3:0][4:0]     job_test_exp;

  // Lane streams
  logic [3:0]          pix_valid;
  logic [3:0]          pix_ready;
  logic [63:0]         pix_data;
  logic [7:0]          pix_seq;
  logic [3:0]          diff_valid;
  logic [3:0]          diff_ready;
  logic [3:0][63:0]    diff_data;
  logic [3:0][31:0]    diff_user;
  logic [3:0]          diff_last;
  logic [3:0]          lane_tile_done;
  logic                tile_start;
  logic [1:0]          tile_lane;
  logic                lane_queue_full;

  // Lane status
  logic [3:0]          stat_busy;
  logic [3:0]          stat_dx_low;
  logic [3:0]          stat_dy_low;
  logic [3:0][15:0]    stat_dx;
  logic [3:0][15:0]    stat_dy;
  logic [3:0][15:0]    stat_tiles;
  logic [3:0][31:0]    stat_latency;
  logic [3:0][7:0]     stat_latency_seen;

  // Registers
  logic                write_enable;
  logic [9:0]          write_word;
  logic [31:0]         write_data;
  logic [3:0]          write_strobe;
  logic [1:0]          write_response;
  logic [9:0]          read_word;
  logic [31:0]         register_read_data;
  logic [1:0]          read_response;
  logic [3:0]          lane_enable;
  logic [23:0]         weight_floor;
  logic [31:0]         tiles_in;
  logic [31:0]         tiles_out;
  logic                pix_framing;
  logic                ref_framing;

  dce_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_phase      (reg_phase),
    .s_axil_aresetn (s_axil_aresetn),
    .test_mode      (test_mode),
    .clk_reg        (clk_reg),
    .reg_tick       (reg_tick),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .core_in_reset  (core_in_reset),
    .reg_rst_n      (reg_rst_n)
  );

  dce_frontend_pipe u_frontend_pipe (
    .clk    (clk),
    .fe_in  (fe_in),
    .fe_out (fe_out)
  );

  // Crossbar ports; the fill and the drain each drive their two ports from one address register
  assign port_valid[7:4] = {drain_request_valid[1], fill_request_valid[1], drain_request_valid[0], fill_request_valid[0]};
  assign port_write[7:4] = 4'b0101;
  assign port_addr[4] = fill_request_addr;
  assign port_addr[5] = drain_request_addr;
  assign port_addr[6] = fill_request_addr;
  assign port_addr[7] = drain_request_addr;
  assign port_wdata[4] = fill_request_wdata;
  assign port_wdata[5] = '0;
  assign port_wdata[6] = fill_request_wdata;
  assign port_wdata[7] = '0;

  dce_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_valid   (port_valid),
    .port_write   (port_write),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .hub_valid    (hub_valid),
    .hub_write    (hub_write),
    .hub_addr     (hub_addr),
    .hub_wdata    (hub_wdata),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .return_valid (return_valid),
    .return_data  (return_data),
    .lane_slot    (lane_slot),
    .next_slot    (next_slot)
  );

  // Banks
  dce_bank u_bank0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[0]),
    .hub_write  (hub_write[0]),
    .hub_addr   (hub_addr[0]),
    .hub_wdata  (hub_wdata[0]),
    .read_valid (read_valid[0]),
    .read_data  (read_data[0])
  );

  dce_bank u_bank1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[1]),
    .hub_write  (hub_write[1]),
    .hub_addr   (hub_addr[1]),
    .hub_wdata  (hub_wdata[1]),
    .read_valid (read_valid[1]),
    .read_data  (read_data[1])
  );

  dce_bank u_bank2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[2]),
    .hub_write  (hub_write[2]),
    .hub_addr   (hub_addr[2]),
    .hub_wdata  (hub_wdata[2]),
    .read_valid (read_valid[2]),
    .read_data  (read_data[2])
  );

  dce_bank u_bank3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[3]),
    .hub_write  (hub_write[3]),
    .hub_addr   (hub_addr[3]),
    .hub_wdata  (hub_wdata[3]),
    .read_valid (read_valid[3]),
    .read_data  (read_data[3])
  );

  dce_bank u_bank4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[4]),
    .hub_write  (hub_write[4]),
    .hub_addr   (hub_addr[4]),
    .hub_wdata  (hub_wdata[4]),
    .read_valid (read_valid[4]),
    .read_data  (read_data[4])
  );

  dce_bank u_bank5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[5]),
    .hub_write  (hub_write[5]),
    .hub_addr   (hub_addr[5]),
    .hub_wdata  (hub_wdata[5]),
    .read_valid (read_valid[5]),
    .read_data  (read_data[5])
  );

  dce_bank u_bank6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[6]),
    .hub_write  (hub_write[6]),
    .hub_addr   (hub_addr[6]),
    .hub_wdata  (hub_wdata[6]),
    .read_valid (read_valid[6]),
    .read_data  (read_data[6])
  );

  dce_bank u_bank7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hub_valid  (hub_valid[7]),
    .hub_write  (hub_write[7]),
    .hub_addr   (hub_addr[7]),
    .hub_wdata  (hub_wdata[7]),
    .read_valid (read_valid[7]),
    .read_data  (read_data[7])
  );

  dce_bank_manager u_bank_manager (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fill_grant  (fill_grant),
    .fill_bank   (fill_bank),
    .fill_done   (fill_done),
    .fill_exp    (fill_exp),
    .drain_grant (drain_grant),
    .drain_bank  (drain_bank),
    .drain_exp   (drain_exp),
    .drain_done  (drain_done),
    .ref_req     (job_ref_req),
    .ref_seq     (job_ref_seq),
    .ref_grant   (job_ref_grant),
    .ref_bank    (job_ref_bank),
    .ref_exp     (job_ref_exp),
    .ref_release (job_ref_release),
    .test_req    (job_test_req),
    .test_seq    (job_test_seq),
    .test_grant  (job_test_grant),
    .test_bank   (job_test_bank),
    .test_done   (job_test_done),
    .test_exp    (job_test_exp)
  );

  dce_fill u_fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_ref_tdata   (s_ref_tdata),
    .s_ref_tuser   (s_ref_tuser),
    .s_ref_tvalid  (s_ref_tvalid),
    .s_ref_tlast   (s_ref_tlast),
    .s_ref_tready  (s_ref_tready),
    .grant         (fill_grant),
    .grant_bank    (fill_bank),
    .done          (fill_done),
    .done_exp      (fill_exp),
    .slot_even     (next_slot[4]),
    .slot_odd      (next_slot[6]),
    .request_valid (fill_request_valid),
    .request_addr  (fill_request_addr),
    .request_wdata (fill_request_wdata),
    .framing_error (ref_framing)
  );

  dce_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .grant         (drain_grant),
    .grant_bank    (drain_bank),
    .grant_exp     (drain_exp),
    .done          (drain_done),
    .slot_even     (next_slot[5]),
    .slot_odd      (next_slot[7]),
    .request_valid (drain_request_valid),
    .request_addr  (drain_request_addr),
    .return_valid  ({return_valid[7], return_valid[5]}),
    .return_data   ({return_data[7], return_data[5]}),
    .m_spec_tdata  (m_spec_tdata),
    .m_spec_tuser  (m_spec_tuser),
    .m_spec_tvalid (m_spec_tvalid),
    .m_spec_tlast  (m_spec_tlast),
    .m_spec_tready (m_spec_tready)
  );

  assign lane_tile_done = diff_valid & diff_ready & diff_last;

  dce_pixel_dispatch u_pixel_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_pix_tdata     (s_pix_tdata),
    .s_pix_tvalid    (s_pix_tvalid),
    .s_pix_tlast     (s_pix_tlast),
    .s_pix_tready    (s_pix_tready),
    .lane_enable     (lane_enable),
    .lane_tile_done  (lane_tile_done),
    .pix_ready       (pix_ready),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_seq         (pix_seq),
    .tile_start      (tile_start),
    .tile_lane       (tile_lane),
    .lane_queue_full (lane_queue_full),
    .tiles_in        (tiles_in),
    .framing_error   (pix_framing)
  );

  dce_difference_collect u_difference_collect (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tile_start      (tile_start),
    .tile_lane       (tile_lane),
    .lane_queue_full (lane_queue_full),
    .diff_valid      (diff_valid),
    .diff_data       (diff_data),
    .diff_user       (diff_user),
    .diff_last       (diff_last),
    .diff_ready      (diff_ready),
    .m_diff_tdata    (m_diff_tdata),
    .m_diff_tuser    (m_diff_tuser),
    .m_diff_tvalid   (m_diff_tvalid),
    .m_diff_tlast    (m_diff_tlast),
    .m_diff_tready   (m_diff_tready),
    .tiles_out       (tiles_out)
  );

  dce_axil_slave u_axil_slave (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write_enable   (write_enable),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_word      (read_word),
    .read_data      (register_read_data),
    .read_response  (read_response)
  );

  dce_register_file u_register_file (
    .clk               (clk),
    .clk_reg           (clk_reg),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .core_in_reset     (core_in_reset),
    .reg_tick          (reg_tick),
    .write_enable      (write_enable),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_response    (write_response),
    .read_word         (read_word),
    .read_data         (register_read_data),
    .read_response     (read_response),
    .lane_enable       (lane_enable),
    .weight_floor      (weight_floor),
    .pix_framing       (pix_framing),
    .ref_framing       (ref_framing),
    .tiles_in          (tiles_in),
    .tiles_out         (tiles_out),
    .stat_busy         (stat_busy),
    .stat_dx_low       (stat_dx_low),
    .stat_dy_low       (stat_dy_low),
    .stat_dx           (stat_dx),
    .stat_dy           (stat_dy),
    .stat_tiles        (stat_tiles),
    .stat_latency      (stat_latency),
    .stat_latency_seen (stat_latency_seen)
  );

  // The top's own chains are tied off until scan insertion stitches them.
  assign scan_out[3:0] = 4'd0;

  // Lanes
  dce_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .pix_data          (pix_data),
    .pix_seq           (pix_seq),
    .pix_valid         (pix_valid[0]),
    .pix_ready         (pix_ready[0]),
    .diff_data         (diff_data[0]),
    .diff_user         (diff_user[0]),
    .diff_last         (diff_last[0]),
    .diff_valid        (diff_valid[0]),
    .diff_ready        (diff_ready[0]),
    .xbar_slot         (lane_slot[0]),
    .xbar_req_valid    (port_valid[0]),
    .xbar_req_write    (port_write[0]),
    .xbar_req_addr     (port_addr[0]),
    .xbar_req_wdata    (port_wdata[0]),
    .xbar_rsp_valid    (return_valid[0]),
    .xbar_rsp_data     (return_data[0]),
    .job_ref_req       (job_ref_req[0]),
    .job_ref_seq       (job_ref_seq[0]),
    .job_ref_grant     (job_ref_grant[0]),
    .job_ref_bank      (job_ref_bank),
    .job_ref_exp       (job_ref_exp),
    .job_ref_release   (job_ref_release[0]),
    .job_test_req      (job_test_req[0]),
    .job_test_seq      (job_test_seq[0]),
    .job_test_grant    (job_test_grant[0]),
    .job_test_bank     (job_test_bank),
    .job_test_done     (job_test_done[0]),
    .job_test_exp      (job_test_exp[0]),
    .cfg_weight_floor  (weight_floor),
    .stat_busy         (stat_busy[0]),
    .stat_dx_low       (stat_dx_low[0]),
    .stat_dy_low       (stat_dy_low[0]),
    .stat_dx           (stat_dx[0]),
    .stat_dy           (stat_dy[0]),
    .stat_tiles        (stat_tiles[0]),
    .stat_latency      (stat_latency[0]),
    .stat_latency_seen (stat_latency_seen[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4 +: 4]),
    .scan_out          (scan_out[4 +: 4])
  );

  dce_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .pix_data          (pix_data),
    .pix_seq           (pix_seq),
    .pix_valid         (pix_valid[1]),
    .pix_ready         (pix_ready[1]),
    .diff_data         (diff_data[1]),
    .diff_user         (diff_user[1]),
    .diff_last         (diff_last[1]),
    .diff_valid        (diff_valid[1]),
    .diff_ready        (diff_ready[1]),
    .xbar_slot         (lane_slot[1]),
    .xbar_req_valid    (port_valid[1]),
    .xbar_req_write    (port_write[1]),
    .xbar_req_addr     (port_addr[1]),
    .xbar_req_wdata    (port_wdata[1]),
    .xbar_rsp_valid    (return_valid[1]),
    .xbar_rsp_data     (return_data[1]),
    .job_ref_req       (job_ref_req[1]),
    .job_ref_seq       (job_ref_seq[1]),
    .job_ref_grant     (job_ref_grant[1]),
    .job_ref_bank      (job_ref_bank),
    .job_ref_exp       (job_ref_exp),
    .job_ref_release   (job_ref_release[1]),
    .job_test_req      (job_test_req[1]),
    .job_test_seq      (job_test_seq[1]),
    .job_test_grant    (job_test_grant[1]),
    .job_test_bank     (job_test_bank),
    .job_test_done     (job_test_done[1]),
    .job_test_exp      (job_test_exp[1]),
    .cfg_weight_floor  (weight_floor),
    .stat_busy         (stat_busy[1]),
    .stat_dx_low       (stat_dx_low[1]),
    .stat_dy_low       (stat_dy_low[1]),
    .stat_dx           (stat_dx[1]),
    .stat_dy           (stat_dy[1]),
    .stat_tiles        (stat_tiles[1]),
    .stat_latency      (stat_latency[1]),
    .stat_latency_seen (stat_latency_seen[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[8 +: 4]),
    .scan_out          (scan_out[8 +: 4])
  );

  dce_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .pix_data          (pix_data),
    .pix_seq           (pix_seq),
    .pix_valid         (pix_valid[2]),
    .pix_ready         (pix_ready[2]),
    .diff_data         (diff_data[2]),
    .diff_user         (diff_user[2]),
    .diff_last         (diff_last[2]),
    .diff_valid        (diff_valid[2]),
    .diff_ready        (diff_ready[2]),
    .xbar_slot         (lane_slot[2]),
    .xbar_req_valid    (port_valid[2]),
    .xbar_req_write    (port_write[2]),
    .xbar_req_addr     (port_addr[2]),
    .xbar_req_wdata    (port_wdata[2]),
    .xbar_rsp_valid    (return_valid[2]),
    .xbar_rsp_data     (return_data[2]),
    .job_ref_req       (job_ref_req[2]),
    .job_ref_seq       (job_ref_seq[2]),
    .job_ref_grant     (job_ref_grant[2]),
    .job_ref_bank      (job_ref_bank),
    .job_ref_exp       (job_ref_exp),
    .job_ref_release   (job_ref_release[2]),
    .job_test_req      (job_test_req[2]),
    .job_test_seq      (job_test_seq[2]),
    .job_test_grant    (job_test_grant[2]),
    .job_test_bank     (job_test_bank),
    .job_test_done     (job_test_done[2]),
    .job_test_exp      (job_test_exp[2]),
    .cfg_weight_floor  (weight_floor),
    .stat_busy         (stat_busy[2]),
    .stat_dx_low       (stat_dx_low[2]),
    .stat_dy_low       (stat_dy_low[2]),
    .stat_dx           (stat_dx[2]),
    .stat_dy           (stat_dy[2]),
    .stat_tiles        (stat_tiles[2]),
    .stat_latency      (stat_latency[2]),
    .stat_latency_seen (stat_latency_seen[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[12 +: 4]),
    .scan_out          (scan_out[12 +: 4])
  );

  dce_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .pix_data          (pix_data),
    .pix_seq           (pix_seq),
    .pix_valid         (pix_valid[3]),
    .pix_ready         (pix_ready[3]),
    .diff_data         (diff_data[3]),
    .diff_user         (diff_user[3]),
    .diff_last         (diff_last[3]),
    .diff_valid        (diff_valid[3]),
    .diff_ready        (diff_ready[3]),
    .xbar_slot         (lane_slot[3]),
    .xbar_req_valid    (port_valid[3]),
    .xbar_req_write    (port_write[3]),
    .xbar_req_addr     (port_addr[3]),
    .xbar_req_wdata    (port_wdata[3]),
    .xbar_rsp_valid    (return_valid[3]),
    .xbar_rsp_data     (return_data[3]),
    .job_ref_req       (job_ref_req[3]),
    .job_ref_seq       (job_ref_seq[3]),
    .job_ref_grant     (job_ref_grant[3]),
    .job_ref_bank      (job_ref_bank),
    .job_ref_exp       (job_ref_exp),
    .job_ref_release   (job_ref_release[3]),
    .job_test_req      (job_test_req[3]),
    .job_test_seq      (job_test_seq[3]),
    .job_test_grant    (job_test_grant[3]),
    .job_test_bank     (job_test_bank),
    .job_test_done     (job_test_done[3]),
    .job_test_exp      (job_test_exp[3]),
    .cfg_weight_floor  (weight_floor),
    .stat_busy         (stat_busy[3]),
    .stat_dx_low       (stat_dx_low[3]),
    .stat_dy_low       (stat_dy_low[3]),
    .stat_dx           (stat_dx[3]),
    .stat_dy           (stat_dy[3]),
    .stat_tiles        (stat_tiles[3]),
    .stat_latency      (stat_latency[3]),
    .stat_latency_seen (stat_latency_seen[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[16 +: 4]),
    .scan_out          (scan_out[16 +: 4])
  );

endmodule
