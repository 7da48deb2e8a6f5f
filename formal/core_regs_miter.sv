module core_regs_miter (
  input  logic              reset_request,
  input  logic              req,
  input  logic              req_write,
  input  logic [15:2]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic              ft_clear_done,
  input  logic [3:0]        mon_ready,
  input  logic              ref_valid,
  input  logic              ft_ack,
  input  logic [31:0]       ft_rdata,
  input  logic              ev_hec_err,
  input  logic              ev_unknown_port,
  input  logic [1:0]        ev_len_err,
  input  logic              ev_map_miss,
  input  logic              ev_bmap_drop,
  input  logic [3:0]        mon_valid,
  input  logic [3:0][31:0]  mon_rdata,
  input  logic              snap_done,
  input  logic [63:0]       snap_s0_a,
  input  logic [63:0]       snap_s1_a,
  input  logic [31:0]       snap_cycle_a,
  input  logic [31:0]       snap_round_a,
  input  logic [63:0]       snap_s0_b,
  input  logic [63:0]       snap_s1_b,
  input  logic [31:0]       snap_cycle_b,
  input  logic [31:0]       snap_round_b,
  input  logic              ev_overflow,
  input  logic              ev_underflow,
  input  logic [2:0]        ev_seq_gap,
  input  logic              ev_aborted
);

  logic clk;
  logic rst_n;

  formal_clock u_clock (
    .clk(clk)
  );

  reset_source u_reset (
    .clk(clk),
    .request(reset_request),
    .rst_n(rst_n)
  );

  // both copies on the same inputs
  logic              original_ack;
  logic              original_ack_slverr;
  logic [31:0]       original_ack_rdata;
  logic              original_core_busy;
  logic              original_core_ready;
  logic              original_ft_req;
  logic              original_ft_write;
  logic [7:0]        original_ft_index;
  logic [31:0]       original_ft_wdata;
  logic [31:0]       original_map_delay;
  logic [3:0]        original_cfg_valid;
  logic [3:0]        original_cfg_write;
  logic [3:0][7:0]   original_cfg_addr;
  logic [3:0][31:0]  original_cfg_wdata;
  logic              mutant_ack;
  logic              mutant_ack_slverr;
  logic [31:0]       mutant_ack_rdata;
  logic              mutant_core_busy;
  logic              mutant_core_ready;
  logic              mutant_ft_req;
  logic              mutant_ft_write;
  logic [7:0]        mutant_ft_index;
  logic [31:0]       mutant_ft_wdata;
  logic [31:0]       mutant_map_delay;
  logic [3:0]        mutant_cfg_valid;
  logic [3:0]        mutant_cfg_write;
  logic [3:0][7:0]   mutant_cfg_addr;
  logic [3:0][31:0]  mutant_cfg_wdata;

  core_regs original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(original_ack),
    .ack_slverr(original_ack_slverr),
    .ack_rdata(original_ack_rdata),
    .core_busy(original_core_busy),
    .ft_clear_done(ft_clear_done),
    .mon_ready(mon_ready),
    .core_ready(original_core_ready),
    .ref_valid(ref_valid),
    .ft_req(original_ft_req),
    .ft_write(original_ft_write),
    .ft_index(original_ft_index),
    .ft_wdata(original_ft_wdata),
    .ft_ack(ft_ack),
    .ft_rdata(ft_rdata),
    .ev_hec_err(ev_hec_err),
    .ev_unknown_port(ev_unknown_port),
    .ev_len_err(ev_len_err),
    .ev_map_miss(ev_map_miss),
    .ev_bmap_drop(ev_bmap_drop),
    .map_delay(original_map_delay),
    .cfg_valid(original_cfg_valid),
    .cfg_write(original_cfg_write),
    .cfg_addr(original_cfg_addr),
    .cfg_wdata(original_cfg_wdata),
    .mon_valid(mon_valid),
    .mon_rdata(mon_rdata)
  );

  core_regs_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(mutant_ack),
    .ack_slverr(mutant_ack_slverr),
    .ack_rdata(mutant_ack_rdata),
    .core_busy(mutant_core_busy),
    .ft_clear_done(ft_clear_done),
    .mon_ready(mon_ready),
    .core_ready(mutant_core_ready),
    .ref_valid(ref_valid),
    .ft_req(mutant_ft_req),
    .ft_write(mutant_ft_write),
    .ft_index(mutant_ft_index),
    .ft_wdata(mutant_ft_wdata),
    .ft_ack(ft_ack),
    .ft_rdata(ft_rdata),
    .ev_hec_err(ev_hec_err),
    .ev_unknown_port(ev_unknown_port),
    .ev_len_err(ev_len_err),
    .ev_map_miss(ev_map_miss),
    .ev_bmap_drop(ev_bmap_drop),
    .map_delay(mutant_map_delay),
    .cfg_valid(mutant_cfg_valid),
    .cfg_write(mutant_cfg_write),
    .cfg_addr(mutant_cfg_addr),
    .cfg_wdata(mutant_cfg_wdata),
    .mon_valid(mon_valid),
    .mon_rdata(mon_rdata)
  );

  // Partition 1 reads the register bus of each copy. Its other units are
  // left out and their outputs taken as shared inputs.
  logic              original_part_mon_valid;
  logic [31:0]       original_part_mon_rdata;
  logic [5:0]        original_part_fill_target;
  logic [2:0]        original_part_fill_shift;
  logic [3:0]        original_part_kp;
  logic [4:0]        original_part_ki;
  logic [27:0]       original_part_nom_e1;
  logic [27:0]       original_part_nom_t1;
  logic [63:0]       original_part_trib_type;
  logic [159:0]      original_part_coef_flat;
  logic              original_part_ref_restart;
  logic              original_part_snap_arm;
  logic [5:0]        original_part_snap_sel;
  logic              mutant_part_mon_valid;
  logic [31:0]       mutant_part_mon_rdata;
  logic [5:0]        mutant_part_fill_target;
  logic [2:0]        mutant_part_fill_shift;
  logic [3:0]        mutant_part_kp;
  logic [4:0]        mutant_part_ki;
  logic [27:0]       mutant_part_nom_e1;
  logic [27:0]       mutant_part_nom_t1;
  logic [63:0]       mutant_part_trib_type;
  logic [159:0]      mutant_part_coef_flat;
  logic              mutant_part_ref_restart;
  logic              mutant_part_snap_arm;
  logic [5:0]        mutant_part_snap_sel;

  part_access original_part (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(original_cfg_valid[1]),
    .cfg_write(original_cfg_write[1]),
    .cfg_addr(original_cfg_addr[1]),
    .cfg_wdata(original_cfg_wdata[1]),
    .mon_valid(original_part_mon_valid),
    .mon_rdata(original_part_mon_rdata),
    .fill_target(original_part_fill_target),
    .fill_shift(original_part_fill_shift),
    .kp(original_part_kp),
    .ki(original_part_ki),
    .nom_e1(original_part_nom_e1),
    .nom_t1(original_part_nom_t1),
    .trib_type(original_part_trib_type),
    .coef_flat(original_part_coef_flat),
    .ref_restart(original_part_ref_restart),
    .snap_arm(original_part_snap_arm),
    .snap_sel(original_part_snap_sel),
    .snap_done(snap_done),
    .snap_s0_a(snap_s0_a),
    .snap_s1_a(snap_s1_a),
    .snap_cycle_a(snap_cycle_a),
    .snap_round_a(snap_round_a),
    .snap_s0_b(snap_s0_b),
    .snap_s1_b(snap_s1_b),
    .snap_cycle_b(snap_cycle_b),
    .snap_round_b(snap_round_b),
    .ev_overflow(ev_overflow),
    .ev_underflow(ev_underflow),
    .ev_seq_gap(ev_seq_gap),
    .ev_aborted(ev_aborted)
  );

  part_access mutant_part (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(mutant_cfg_valid[1]),
    .cfg_write(mutant_cfg_write[1]),
    .cfg_addr(mutant_cfg_addr[1]),
    .cfg_wdata(mutant_cfg_wdata[1]),
    .mon_valid(mutant_part_mon_valid),
    .mon_rdata(mutant_part_mon_rdata),
    .fill_target(mutant_part_fill_target),
    .fill_shift(mutant_part_fill_shift),
    .kp(mutant_part_kp),
    .ki(mutant_part_ki),
    .nom_e1(mutant_part_nom_e1),
    .nom_t1(mutant_part_nom_t1),
    .trib_type(mutant_part_trib_type),
    .coef_flat(mutant_part_coef_flat),
    .ref_restart(mutant_part_ref_restart),
    .snap_arm(mutant_part_snap_arm),
    .snap_sel(mutant_part_snap_sel),
    .snap_done(snap_done),
    .snap_s0_a(snap_s0_a),
    .snap_s1_a(snap_s1_a),
    .snap_cycle_a(snap_cycle_a),
    .snap_round_a(snap_round_a),
    .snap_s0_b(snap_s0_b),
    .snap_s1_b(snap_s1_b),
    .snap_cycle_b(snap_cycle_b),
    .snap_round_b(snap_round_b),
    .ev_overflow(ev_overflow),
    .ev_underflow(ev_underflow),
    .ev_seq_gap(ev_seq_gap),
    .ev_aborted(ev_aborted)
  );

  // Every register of core_regs is the same flop in both copies, so both
  // start from one arbitrary value. That matters for the registers without
  // a reset, and for state, restart_pending and core_ready, which decide
  // whether they load at the first clock edge. Those of g_cfg[1], whose
  // load the mutation changes, and the partition's boundary registers start
  // from values of their own.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (3'(original.state) == 3'(mutant.state));
      assume (original.restart_pending == mutant.restart_pending);
      assume (original.core_ready == mutant.core_ready);
      assume (original.access_write == mutant.access_write);
      assume (original.access_addr == mutant.access_addr);
      assume (original.access_wdata == mutant.access_wdata);
      assume (original.g_mon[0].rdata == mutant.g_mon[0].rdata);
      assume (original.g_mon[1].rdata == mutant.g_mon[1].rdata);
      assume (original.g_mon[2].rdata == mutant.g_mon[2].rdata);
      assume (original.g_mon[3].rdata == mutant.g_mon[3].rdata);
      assume (original.g_cfg[0].write == mutant.g_cfg[0].write);
      assume (original.g_cfg[0].addr == mutant.g_cfg[0].addr);
      assume (original.g_cfg[0].wdata == mutant.g_cfg[0].wdata);
      assume (original.g_cfg[2].write == mutant.g_cfg[2].write);
      assume (original.g_cfg[2].addr == mutant.g_cfg[2].addr);
      assume (original.g_cfg[2].wdata == mutant.g_cfg[2].wdata);
      assume (original.g_cfg[3].write == mutant.g_cfg[3].write);
      assume (original.g_cfg[3].addr == mutant.g_cfg[3].addr);
      assume (original.g_cfg[3].wdata == mutant.g_cfg[3].wdata);
    end
  end

  // The core's registers are reset at the first clock edge, the
  // partition's one edge later.
  logic core_reset_seen = 1'b0;
  logic part_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset_seen || !rst_n;
    part_reset_seen <= part_reset_seen || (core_reset_seen && !rst_n);
  end

  // The lemmas below only make the property inductive. A run that is
  // meant to fail leaves them out, so that the property alone is seen to
  // fail.
`ifdef PROPERTY_ONLY
  `define LEMMA(condition)
`else
  `define LEMMA(condition) assert (condition);
`endif

  // registers without a reset
  always_comb begin
    `LEMMA(original.access_write == mutant.access_write)
    `LEMMA(original.access_addr == mutant.access_addr)
    `LEMMA(original.access_wdata == mutant.access_wdata)
    `LEMMA(original.g_mon[0].rdata == mutant.g_mon[0].rdata)
    `LEMMA(original.g_mon[1].rdata == mutant.g_mon[1].rdata)
    `LEMMA(original.g_mon[2].rdata == mutant.g_mon[2].rdata)
    `LEMMA(original.g_mon[3].rdata == mutant.g_mon[3].rdata)
    `LEMMA(original.g_cfg[0].write == mutant.g_cfg[0].write)
    `LEMMA(original.g_cfg[0].addr == mutant.g_cfg[0].addr)
    `LEMMA(original.g_cfg[0].wdata == mutant.g_cfg[0].wdata)
    `LEMMA(original.g_cfg[2].write == mutant.g_cfg[2].write)
    `LEMMA(original.g_cfg[2].addr == mutant.g_cfg[2].addr)
    `LEMMA(original.g_cfg[2].wdata == mutant.g_cfg[2].wdata)
    `LEMMA(original.g_cfg[3].write == mutant.g_cfg[3].write)
    `LEMMA(original.g_cfg[3].addr == mutant.g_cfg[3].addr)
    `LEMMA(original.g_cfg[3].wdata == mutant.g_cfg[3].wdata)
  end

  // core state
  always_comb begin
    `LEMMA(core_reset_seen || !rst_n)
    `LEMMA(core_reset_seen || !part_reset_seen)
    `LEMMA(3'(original.state) == 3'(mutant.state))
    if (core_reset_seen) begin
      `LEMMA(3'(original.target) == 3'(mutant.target))
      `LEMMA(original.mon_ready_q == mutant.mon_ready_q)
      `LEMMA(original.core_ready == mutant.core_ready)
      `LEMMA(original.ref_valid_q == mutant.ref_valid_q)
      `LEMMA(original.restart_pending == mutant.restart_pending)
      `LEMMA(original.ack_slverr == mutant.ack_slverr)
      `LEMMA(original.ack_rdata == mutant.ack_rdata)
      `LEMMA(original.hec_err == mutant.hec_err)
      `LEMMA(original.unknown_port == mutant.unknown_port)
      `LEMMA(original.len_err == mutant.len_err)
      `LEMMA(original.map_miss == mutant.map_miss)
      `LEMMA(original.bmap_drop == mutant.bmap_drop)
      `LEMMA(original.map_delay == mutant.map_delay)
      `LEMMA(original.mon_valid_q == mutant.mon_valid_q)
      `LEMMA(original.cfg_valid == mutant.cfg_valid)
      `LEMMA(original.ft_req == mutant.ft_req)
      `LEMMA(original_part.reset_n == mutant_part.reset_n)
    end
  end

  // The argument itself: partition 1's register bus may differ between
  // the copies, but never in a cycle with cfg_valid, at the top or at the
  // partition's boundary register.
  always_comb begin
    if (core_reset_seen && original.cfg_valid[1]) begin
      `LEMMA(original.g_cfg[1].write == mutant.g_cfg[1].write)
      `LEMMA(original.g_cfg[1].addr == mutant.g_cfg[1].addr)
      `LEMMA(original.g_cfg[1].wdata == mutant.g_cfg[1].wdata)
    end
    if (part_reset_seen) begin
      `LEMMA(original_part.access_valid == mutant_part.access_valid)
    end
    if (part_reset_seen && original_part.access_valid) begin
      `LEMMA(original_part.access_write == mutant_part.access_write)
      `LEMMA(original_part.access_addr == mutant_part.access_addr)
      `LEMMA(original_part.access_wdata == mutant_part.access_wdata)
    end
  end

  // partition state
  always_comb begin
    `LEMMA(part_reset_seen || !rst_n)
    `LEMMA(part_reset_seen || !core_reset_seen || !original_part.reset_n)
    if (part_reset_seen) begin
      `LEMMA(original_part.u_regs.overflow_count == mutant_part.u_regs.overflow_count)
      `LEMMA(original_part.u_regs.underflow_count == mutant_part.u_regs.underflow_count)
      `LEMMA(original_part.u_regs.seq_gap_count == mutant_part.u_regs.seq_gap_count)
      `LEMMA(original_part.u_regs.aborted_count == mutant_part.u_regs.aborted_count)
    end
  end

  // every output from the first reset on
  //
  // Partition 1's register bus ends inside the unit, so its part_regs
  // outputs are compared instead.
  always_comb begin
    if (part_reset_seen) begin
      assert (original_ack == mutant_ack);
      assert (original_ack_slverr == mutant_ack_slverr);
      assert (original_ack_rdata == mutant_ack_rdata);
      assert (original_core_busy == mutant_core_busy);
      assert (original_core_ready == mutant_core_ready);
      assert (original_ft_req == mutant_ft_req);
      assert (original_ft_write == mutant_ft_write);
      assert (original_ft_index == mutant_ft_index);
      assert (original_ft_wdata == mutant_ft_wdata);
      assert (original_map_delay == mutant_map_delay);
      assert (original_cfg_valid == mutant_cfg_valid);
      for (int p = 0; p < 4; p++) begin
        if (p != 1) begin
          assert (original_cfg_write[p] == mutant_cfg_write[p]);
          assert (original_cfg_addr[p] == mutant_cfg_addr[p]);
          assert (original_cfg_wdata[p] == mutant_cfg_wdata[p]);
        end
      end
      assert (original_part_mon_valid == mutant_part_mon_valid);
      assert (original_part_mon_rdata == mutant_part_mon_rdata);
      assert (original_part_fill_target == mutant_part_fill_target);
      assert (original_part_fill_shift == mutant_part_fill_shift);
      assert (original_part_kp == mutant_part_kp);
      assert (original_part_ki == mutant_part_ki);
      assert (original_part_nom_e1 == mutant_part_nom_e1);
      assert (original_part_nom_t1 == mutant_part_nom_t1);
      assert (original_part_trib_type == mutant_part_trib_type);
      assert (original_part_coef_flat == mutant_part_coef_flat);
      assert (original_part_ref_restart == mutant_part_ref_restart);
      assert (original_part_snap_arm == mutant_part_snap_arm);
      assert (original_part_snap_sel == mutant_part_snap_sel);
    end
  end

  // The mutant's extra load must be reachable, and a later access to
  // partition 1 after it, or the proof says nothing about the argument.
  // A reference restart can also be the next load of g_cfg[1].
  logic flow_load_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (part_reset_seen && rst_n && mutant.state == mutant.FLOW && mutant.g_cfg[1].u_gate.enable) begin
      flow_load_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (flow_load_seen && original.g_cfg[1].addr != mutant.g_cfg[1].addr);
    cover (flow_load_seen && original_part.access_valid && !original_part.access_write);
    cover (flow_load_seen && original_part.access_valid && original_part.access_write);
    cover (flow_load_seen && original.state == original.RESTART && original.g_cfg[1].addr != mutant.g_cfg[1].addr);
  end

endmodule
