module desync_top (
  input  logic          clk,
  input  logic          aclk,
  input  logic          ref_clk,
  input  logic          rst_n,
  input  logic          aresetn,
  input  logic          ref_rst_n,

  input  logic [63:0]   xgem_data,
  input  logic          xgem_valid,
  output logic          xgem_ready,
  input  logic          xgem_sob,
  input  logic          xgem_eob,
  input  logic [7:0]    xgem_alloc,
  input  logic          xgem_frame,

  input  logic [63:0]   bmap_data,
  input  logic          bmap_valid,
  output logic          bmap_ready,
  input  logic          bmap_sof,

  output logic [31:0]   egr_data,
  output logic [7:0]    egr_trib,
  output logic          egr_valid,
  input  logic          egr_ready,

  input  logic [15:0]   axil_awaddr,
  input  logic [2:0]    axil_awprot,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [15:0]   axil_araddr,
  input  logic [2:0]    axil_arprot,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [114:0]  scan_in,
  output logic [114:0]  scan_out
);

  // reset synchronizers
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic axi_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ref_rst_sync_n;

  reset_sync u_reset_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reset_axi (
    .clk(aclk),
    .rst_n_in(aresetn),
    .test_mode(test_mode),
    .rst_n_out(axi_rst_n)
  );

  reset_sync u_reset_ref (
    .clk(ref_clk),
    .rst_n_in(ref_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ref_rst_sync_n)
  );

  // Registers that feed another clock domain take a reset that is asserted on
  // a clock edge, so that a reset never clears part of a word in flight.
  logic core_sync_rst_n;
  logic axi_sync_rst_n;
  logic ref_sync_rst_n;

  reset_pipe u_pipe_core (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_sync_rst_n)
  );

  reset_pipe u_pipe_axi (
    .clk(aclk),
    .rst_n_in(axi_rst_n),
    .rst_n_out(axi_sync_rst_n)
  );

  reset_pipe u_pipe_ref (
    .clk(ref_clk),
    .rst_n_in(ref_rst_sync_n),
    .rst_n_out(ref_sync_rst_n)
  );

  // partition resets, two stages each
  logic [3:0] part_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_part_reset
    reset_pipe u_pipe (
      .clk(clk),
      .rst_n_in(core_rst_n),
      .rst_n_out(part_rst_n[p])
    );
  end

  // ingress and grant map
  logic        core_ready;
  logic        lk_valid;
  logic        lk_frame;
  logic [7:0]  lk_alloc;
  logic [31:0] lk_ts;
  logic        lk_ts_valid;
  logic        ft_req;
  logic        ft_write;
  logic [7:0]  ft_index;
  logic [31:0] ft_wdata;
  logic        ft_ack;
  logic [31:0] ft_rdata;
  logic        ft_clear_done;
  logic        ing_valid;
  logic        ing_sop;
  logic        ing_eop;
  logic        ing_err;
  logic [7:0]  ing_trib;
  logic [3:0]  ing_len;
  logic [15:0] ing_seq;
  logic [31:0] ing_rtp_ts;
  logic [31:0] ing_arr_ts;
  logic        ing_ts_valid;
  logic [63:0] ing_data;
  logic        ev_hec_err;
  logic        ev_unknown_port;
  logic [1:0]  ev_len_err;
  logic        ev_map_miss;
  logic        ev_bmap_drop;
  logic [31:0] ref_count;
  logic        ref_valid;
  logic [31:0] map_delay;

  xgem_parser u_xgem_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .xgem_data(xgem_data),
    .xgem_valid(xgem_valid),
    .xgem_ready(xgem_ready),
    .xgem_sob(xgem_sob),
    .xgem_eob(xgem_eob),
    .xgem_alloc(xgem_alloc),
    .xgem_frame(xgem_frame),
    .lk_valid(lk_valid),
    .lk_frame(lk_frame),
    .lk_alloc(lk_alloc),
    .lk_ts(lk_ts),
    .lk_ts_valid(lk_ts_valid),
    .ft_req(ft_req),
    .ft_write(ft_write),
    .ft_index(ft_index),
    .ft_wdata(ft_wdata),
    .ft_ack(ft_ack),
    .ft_rdata(ft_rdata),
    .ft_clear_done(ft_clear_done),
    .ing_valid(ing_valid),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_err(ing_err),
    .ing_trib(ing_trib),
    .ing_len(ing_len),
    .ing_seq(ing_seq),
    .ing_rtp_ts(ing_rtp_ts),
    .ing_arr_ts(ing_arr_ts),
    .ing_ts_valid(ing_ts_valid),
    .ing_data(ing_data),
    .ev_hec_err(ev_hec_err),
    .ev_unknown_port(ev_unknown_port),
    .ev_len_err(ev_len_err)
  );

  grant_tracker u_grant_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .bmap_data(bmap_data),
    .bmap_valid(bmap_valid),
    .bmap_ready(bmap_ready),
    .bmap_sof(bmap_sof),
    .ref_count(ref_count),
    .ref_valid(ref_valid),
    .map_delay(map_delay),
    .lk_valid(lk_valid),
    .lk_frame(lk_frame),
    .lk_alloc(lk_alloc),
    .lk_ts(lk_ts),
    .lk_ts_valid(lk_ts_valid),
    .ev_map_miss(ev_map_miss),
    .ev_bmap_drop(ev_bmap_drop)
  );

  ref_counter u_ref_counter (
    .ref_clk(ref_clk),
    .ref_rst_n(ref_sync_rst_n),
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .ref_count(ref_count),
    .ref_valid(ref_valid)
  );

  // partitions
  logic [3:0]       in_valid;
  logic [3:0]       in_sop;
  logic [3:0]       in_eop;
  logic [3:0]       in_err;
  logic [3:0][5:0]  in_trib;
  logic [3:0][3:0]  in_len;
  logic [3:0][15:0] in_seq;
  logic [3:0][31:0] in_rtp_ts;
  logic [3:0][31:0] in_arr_ts;
  logic [3:0]       in_ts_valid;
  logic [3:0][63:0] in_data;
  logic [3:0]       out_valid;
  logic [3:0][31:0] out_data;
  logic [3:0][5:0]  out_trib;
  logic [3:0]       out_ready;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       mon_valid;
  logic [3:0][31:0] mon_rdata;
  logic [3:0]       mon_ready;

  distributor u_distributor (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .ing_valid(ing_valid),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_err(ing_err),
    .ing_trib(ing_trib),
    .ing_len(ing_len),
    .ing_seq(ing_seq),
    .ing_rtp_ts(ing_rtp_ts),
    .ing_arr_ts(ing_arr_ts),
    .ing_ts_valid(ing_ts_valid),
    .ing_data(ing_data),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_err(in_err),
    .in_trib(in_trib),
    .in_len(in_len),
    .in_seq(in_seq),
    .in_rtp_ts(in_rtp_ts),
    .in_arr_ts(in_arr_ts),
    .in_ts_valid(in_ts_valid),
    .in_data(in_data)
  );

  desync_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_sop(in_sop[0]),
    .in_eop(in_eop[0]),
    .in_err(in_err[0]),
    .in_trib(in_trib[0]),
    .in_len(in_len[0]),
    .in_seq(in_seq[0]),
    .in_rtp_ts(in_rtp_ts[0]),
    .in_arr_ts(in_arr_ts[0]),
    .in_ts_valid(in_ts_valid[0]),
    .in_data(in_data[0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_trib(out_trib[0]),
    .out_ready(out_ready[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .mon_valid(mon_valid[0]),
    .mon_rdata(mon_rdata[0]),
    .mon_ready(mon_ready[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:0]),
    .scan_out(scan_out[23:0])
  );

  desync_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_sop(in_sop[1]),
    .in_eop(in_eop[1]),
    .in_err(in_err[1]),
    .in_trib(in_trib[1]),
    .in_len(in_len[1]),
    .in_seq(in_seq[1]),
    .in_rtp_ts(in_rtp_ts[1]),
    .in_arr_ts(in_arr_ts[1]),
    .in_ts_valid(in_ts_valid[1]),
    .in_data(in_data[1]),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_trib(out_trib[1]),
    .out_ready(out_ready[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .mon_valid(mon_valid[1]),
    .mon_rdata(mon_rdata[1]),
    .mon_ready(mon_ready[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:24]),
    .scan_out(scan_out[47:24])
  );

  desync_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_sop(in_sop[2]),
    .in_eop(in_eop[2]),
    .in_err(in_err[2]),
    .in_trib(in_trib[2]),
    .in_len(in_len[2]),
    .in_seq(in_seq[2]),
    .in_rtp_ts(in_rtp_ts[2]),
    .in_arr_ts(in_arr_ts[2]),
    .in_ts_valid(in_ts_valid[2]),
    .in_data(in_data[2]),
    .out_valid(out_valid[2]),
    .out_data(out_data[2]),
    .out_trib(out_trib[2]),
    .out_ready(out_ready[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .mon_valid(mon_valid[2]),
    .mon_rdata(mon_rdata[2]),
    .mon_ready(mon_ready[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[71:48]),
    .scan_out(scan_out[71:48])
  );

  desync_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_sop(in_sop[3]),
    .in_eop(in_eop[3]),
    .in_err(in_err[3]),
    .in_trib(in_trib[3]),
    .in_len(in_len[3]),
    .in_seq(in_seq[3]),
    .in_rtp_ts(in_rtp_ts[3]),
    .in_arr_ts(in_arr_ts[3]),
    .in_ts_valid(in_ts_valid[3]),
    .in_data(in_data[3]),
    .out_valid(out_valid[3]),
    .out_data(out_data[3]),
    .out_trib(out_trib[3]),
    .out_ready(out_ready[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .mon_valid(mon_valid[3]),
    .mon_rdata(mon_rdata[3]),
    .mon_ready(mon_ready[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[95:72]),
    .scan_out(scan_out[95:72])
  );

  // top chains are stitched after synthesis
  logic unused_scan;

  assign scan_out[114:96] = '0;
  assign unused_scan = ^scan_in[114:96];

  egress_merge u_egress_merge (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .arst_n(core_rst_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_trib(out_trib),
    .out_ready(out_ready),
    .egr_data(egr_data),
    .egr_trib(egr_trib),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready)
  );

  // registers
  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_slverr;
  logic [31:0] ack_rdata;
  logic        core_busy;

  axil_regs u_axil_regs (
    .aclk(aclk),
    .arst_n(axi_rst_n),
    .rst_n(axi_sync_rst_n),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .core_ready(core_ready),
    .ref_valid(ref_valid),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_slverr(ack_slverr),
    .ack_rdata(ack_rdata),
    .core_busy(core_busy)
  );

  core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_slverr(ack_slverr),
    .ack_rdata(ack_rdata),
    .core_busy(core_busy),
    .ft_clear_done(ft_clear_done),
    .mon_ready(mon_ready),
    .core_ready(core_ready),
    .ref_valid(ref_valid),
    .ft_req(ft_req),
    .ft_write(ft_write),
    .ft_index(ft_index),
    .ft_wdata(ft_wdata),
    .ft_ack(ft_ack),
    .ft_rdata(ft_rdata),
    .ev_hec_err(ev_hec_err),
    .ev_unknown_port(ev_unknown_port),
    .ev_len_err(ev_len_err),
    .ev_map_miss(ev_map_miss),
    .ev_bmap_drop(ev_bmap_drop),
    .map_delay(map_delay),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .mon_valid(mon_valid),
    .mon_rdata(mon_rdata)
  );

endmodule
