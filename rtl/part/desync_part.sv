module desync_part #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_err,
  input  logic [5:0]  in_trib,
  input  logic [3:0]  in_len,
  input  logic [15:0] in_seq,
  input  logic [31:0] in_rtp_ts,
  input  logic [31:0] in_arr_ts,
  input  logic        in_ts_valid,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_trib,
  input  logic        out_ready,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        mon_valid,
  output logic [31:0] mon_rdata,
  output logic        mon_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // boundary registers
  logic        reset_n;
  logic        ingress_valid;
  logic        ingress_sop;
  logic        ingress_eop;
  logic        ingress_err;
  logic [5:0]  ingress_trib;
  logic [3:0]  ingress_len;
  logic [7:0]  ingress_seq;
  logic [15:0] ingress_rtp_ts;
  logic [15:0] ingress_arr_ts;
  logic        ingress_ts_valid;
  logic [63:0] ingress_data;
  logic        egress_ready;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid <= 1'b0;
      egress_ready  <= 1'b0;
      access_valid  <= 1'b0;
    end else begin
      ingress_valid <= in_valid;
      egress_ready  <= out_ready;
      access_valid  <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingress_sop      <= in_sop;
    ingress_eop      <= in_eop;
    ingress_err      <= in_err;
    ingress_trib     <= in_trib;
    ingress_len      <= in_len;
    ingress_seq      <= in_seq[7:0];
    ingress_rtp_ts   <= in_rtp_ts[15:0];
    ingress_arr_ts   <= in_arr_ts[15:0];
    ingress_ts_valid <= in_ts_valid;
    ingress_data     <= in_data;
    access_write     <= cfg_write;
    access_addr      <= cfg_addr;
    access_wdata     <= cfg_wdata;
  end

  // only the low eight bits of the sequence number are compared, and the
  // transit keeps bits 15 to 5 of the timestamp difference
  logic unused_inputs;

  assign unused_inputs = ^{in_seq[15:8], in_rtp_ts[31:16], in_arr_ts[31:16], test_mode, scan_in};
  assign scan_out = 24'd0;

  // registers
  logic [5:0]   fill_target;
  logic [2:0]   fill_shift;
  logic [3:0]   kp;
  logic [4:0]   ki;
  logic [27:0]  nom_e1;
  logic [27:0]  nom_t1;
  logic [63:0]  trib_type;
  logic [159:0] coef_flat;
  logic         ref_restart;
  logic         snap_arm;
  logic [5:0]   snap_sel;
  logic         snap_done;
  logic [63:0]  snap_s0_a;
  logic [63:0]  snap_s1_a;
  logic [31:0]  snap_cycle_a;
  logic [31:0]  snap_round_a;
  logic [63:0]  snap_s0_b;
  logic [63:0]  snap_s1_b;
  logic [31:0]  snap_cycle_b;
  logic [31:0]  snap_round_b;
  logic         ev_overflow;
  logic         ev_underflow;
  logic [2:0]   ev_seq_gap;
  logic         ev_aborted;
  logic         read_valid;
  logic [31:0]  read_data;

  part_regs #(.TAPS(TAPS)) u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(access_valid),
    .cfg_write(access_write),
    .cfg_addr(access_addr),
    .cfg_wdata(access_wdata),
    .mon_valid(read_valid),
    .mon_rdata(read_data),
    .fill_target(fill_target),
    .fill_shift(fill_shift),
    .kp(kp),
    .ki(ki),
    .nom_e1(nom_e1),
    .nom_t1(nom_t1),
    .trib_type(trib_type),
    .coef_flat(coef_flat),
    .ref_restart(ref_restart),
    .snap_arm(snap_arm),
    .snap_sel(snap_sel),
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

  // queues
  logic        pop_valid;
  logic [5:0]  pop_trib;
  logic        pop_ais;
  logic        pop_take;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_empty;
  logic [5:0]  fill_query_trib;
  logic [5:0]  fill_words;
  logic [4:0]  fill_write_ptr;
  logic        commit_valid;
  logic [5:0]  commit_trib;
  logic        restart_valid;
  logic        fill_advance;

  logic buffer_clear_done;

  payload_buffer u_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_sop(ingress_sop),
    .in_eop(ingress_eop),
    .in_err(ingress_err),
    .in_trib(ingress_trib),
    .in_len(ingress_len),
    .in_seq(ingress_seq),
    .in_data(ingress_data),
    .pop_valid(pop_valid),
    .pop_trib(pop_trib),
    .pop_ais(pop_ais),
    .pop_take(pop_take),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_empty(word_empty),
    .fill_query_trib(fill_query_trib),
    .fill_words(fill_words),
    .fill_write_ptr(fill_write_ptr),
    .fill_advance(fill_advance),
    .commit_valid(commit_valid),
    .commit_trib(commit_trib),
    .restart_valid(restart_valid),
    .ev_overflow(ev_overflow),
    .ev_seq_gap(ev_seq_gap),
    .ev_aborted(ev_aborted),
    .clear_done(buffer_clear_done)
  );

  // phase detector
  logic              visit_valid;
  logic [5:0]        visit_trib;
  logic [15:0]       sample;
  logic [4:0]        queued_releases;
  logic [7:0]        visit_credit;
  logic [15:0]       visit_transit;
  logic              visit_type;
  logic              visit_fill_empty;
  logic [4:0]        visit_write_ptr;

  phase_detector u_phase (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_sop(ingress_sop),
    .in_len(ingress_len),
    .in_rtp_ts(ingress_rtp_ts),
    .in_arr_ts(ingress_arr_ts),
    .in_ts_valid(ingress_ts_valid),
    .commit_valid(commit_valid),
    .commit_trib(commit_trib),
    .restart_valid(restart_valid),
    .fill_target(fill_target),
    .fill_shift(fill_shift),
    .ref_restart(ref_restart),
    .trib_type(trib_type),
    .visit_valid(visit_valid),
    .visit_trib(visit_trib),
    .fill_query_trib(fill_query_trib),
    .fill_words(fill_words),
    .fill_write_ptr(fill_write_ptr),
    .queued_releases(queued_releases),
    .queued_advance(fill_advance),
    .credit(visit_credit),
    .phase_sample(sample),
    .visit_transit(visit_transit),
    .visit_type(visit_type),
    .visit_fill_empty(visit_fill_empty),
    .visit_write_ptr(visit_write_ptr)
  );

  // loop
  logic                     clear_done;
  logic [11:1]              stage_valid;
  logic [16*TAPS-1:0]       tap_row;
  logic [16*TAPS-1:0]       tap_row_next;
  logic [63:0]              t0_row;
  logic [63:0]              t1_row;
  logic [52:32]             t0_next;
  logic [54:16]             t1_next;
  logic signed [9:0]        deviation;
  logic [9:0]               age_next;
  logic [2:0]               longest_next;
  logic                     fresh;
  logic                     reference_restart;
  logic                     reference_ok_next;
  logic [63:0]              s0_row;
  logic [63:0]              s1_row;
  logic [63:0]              s0_next;
  logic [63:0]              s1_next;
  logic signed [35:0]       filter_sum;
  logic                     wb_valid;
  logic [5:0]               wb_trib;
  logic [63:0]              wb_s0;
  logic [63:0]              wb_s1;
  logic [31:0]              wb_round;
  logic                     release_valid;
  logic [5:0]               release_trib;
  logic                     release_ais;
  logic                     release_take;
  logic                     release_room;

  loop_sequencer #(.TAPS(TAPS)) u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .tap_row_next(tap_row_next),
    .t0_next(t0_next),
    .t1_next(t1_next),
    .s0_next(s0_next),
    .s1_next(s1_next),
    .clear_done(clear_done),
    .visit_valid(visit_valid),
    .visit_trib(visit_trib),
    .stage_valid(stage_valid),
    .tap_row(tap_row),
    .t0_row(t0_row),
    .t1_row(t1_row),
    .s0_row(s0_row),
    .s1_row(s1_row),
    .wb_valid(wb_valid),
    .wb_trib(wb_trib),
    .wb_s0(wb_s0),
    .wb_s1(wb_s1),
    .wb_round(wb_round)
  );

  assign visit_credit = s1_row[63:56];

  logic unused_stages;

  assign unused_stages = stage_valid[11] ^ stage_valid[1];

  // tributary state, from the T rows at stage 2 and written back with the taps
  loop_state u_state (
    .t0_row(t0_row),
    .t1_row(t1_row),
    .s0_row(s0_row),
    .transit(visit_transit),
    .write_ptr(visit_write_ptr),
    .fill_empty(visit_fill_empty),
    .trib_type(visit_type),
    .t0_next(t0_next),
    .t1_next(t1_next),
    .deviation(deviation),
    .age_next(age_next),
    .longest_next(longest_next),
    .fresh(fresh),
    .restart(reference_restart),
    .reference_ok_next(reference_ok_next)
  );

  prefilter #(.TAPS(TAPS)) u_prefilter (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(stage_valid[6:2]),
    .sample(sample),
    .tap_row(tap_row),
    .coef_flat(coef_flat),
    .tap_row_next(tap_row_next),
    .filter_sum(filter_sum)
  );

  loop_filter u_filter (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .stage_valid(stage_valid[10:2]),
    .filter_sum(filter_sum),
    .s0_row(s0_row),
    .s1_row(s1_row),
    .deviation(deviation),
    .age(age_next),
    .longest(longest_next),
    .fresh(fresh),
    .restart(reference_restart),
    .reference_ok(reference_ok_next),
    .fill_empty(visit_fill_empty),
    .trib_type(visit_type),
    .fill_shift(fill_shift),
    .kp(kp),
    .ki(ki),
    .nom_e1(nom_e1),
    .nom_t1(nom_t1),
    .release_room(release_room),
    .wb_trib(wb_trib),
    .s0_next(s0_next),
    .s1_next(s1_next),
    .release_valid(release_valid),
    .release_ais(release_ais),
    .release_take(release_take),
    .release_trib(release_trib)
  );

  loop_snapshot u_snapshot (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .snap_arm(snap_arm),
    .snap_sel(snap_sel),
    .wb_valid(wb_valid),
    .wb_trib(wb_trib),
    .wb_s0(wb_s0),
    .wb_s1(wb_s1),
    .wb_round(wb_round),
    .snap_done(snap_done),
    .snap_s0_a(snap_s0_a),
    .snap_s1_a(snap_s1_a),
    .snap_cycle_a(snap_cycle_a),
    .snap_round_a(snap_round_a),
    .snap_s0_b(snap_s0_b),
    .snap_s1_b(snap_s1_b),
    .snap_cycle_b(snap_cycle_b),
    .snap_round_b(snap_round_b)
  );

  // pacer, its output registers drive the egress ports
  playout_pacer u_pacer (
    .clk(clk),
    .rst_n(reset_n),
    .release_valid(release_valid),
    .release_trib(release_trib),
    .release_ais(release_ais),
    .release_take(release_take),
    .release_room(release_room),
    .query_trib(fill_query_trib),
    .queued_releases(queued_releases),
    .pop_valid(pop_valid),
    .pop_trib(pop_trib),
    .pop_ais(pop_ais),
    .pop_take(pop_take),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_empty(word_empty),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_trib(out_trib),
    .out_ready(egress_ready),
    .ev_underflow(ev_underflow)
  );

  // status outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mon_valid <= 1'b0;
      mon_rdata <= 32'd0;
      mon_ready <= 1'b0;
    end else begin
      mon_valid <= read_valid;
      mon_rdata <= read_data;
      mon_ready <= clear_done && buffer_clear_done;
    end
  end

endmodule
