`timescale 1ns/1ps
module loop_unit_tb;
  logic clk = 0;
  logic rst_n = 0;
  always #3.846 clk = ~clk;

  logic        in_valid = 0, in_sop = 0, in_eop = 0, in_err = 0, in_ts_valid = 0;
  logic [5:0]  in_trib = 0;
  logic [3:0]  in_len = 0;
  logic [15:0] in_seq = 0;
  logic [31:0] in_rtp_ts = 0, in_arr_ts = 0;
  logic [63:0] in_data = 0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [5:0]  out_trib;
  logic        out_ready = 1;
  logic        cfg_valid = 0, cfg_write = 0;
  logic [7:0]  cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic        mon_valid, mon_ready;
  logic [31:0] mon_rdata;
  logic [23:0] scan_out;

  desync_part dut (
    .clk, .rst_n, .in_valid, .in_sop, .in_eop, .in_err, .in_trib, .in_len, .in_seq, .in_rtp_ts,
    .in_arr_ts, .in_ts_valid, .in_data, .out_valid, .out_data, .out_trib, .out_ready,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .mon_valid, .mon_rdata, .mon_ready,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'd0), .scan_out);

  int fd;
  longint edge_count = 0;
  int rounds = 20000;
  int fs = -1, kp = -1, ki = -1;
  int seed = 1;
  logic ready_seen = 1;

  // log, sampled at each edge before the update
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (dut.u_sequencer.visit_valid)
      $fdisplay(fd, "A %0d %0d", edge_count, dut.u_sequencer.visit_trib);
    if (dut.u_sequencer.stage_valid[2])
      $fdisplay(fd, "V %0d %h %0d %0d %0d %h %h", edge_count, dut.u_phase.visit_transit,
        dut.u_phase.visit_write_ptr, $signed(dut.sample), dut.u_phase.visit_fill_empty, dut.t0_row, dut.t1_row);
    if (dut.u_sequencer.stage_valid[10])
      $fdisplay(fd, "R %0d %0d", edge_count, dut.release_room);
    if (dut.u_sequencer.stage_valid[11])
      $fdisplay(fd, "W %0d %0d %h %h %0d %0d", edge_count, dut.wb_trib, dut.wb_s0, dut.wb_s1,
        dut.release_valid, dut.release_ais);
    if (dut.commit_valid)
      $fdisplay(fd, "C %0d %0d %0d", edge_count, dut.commit_trib, 8'(dut.u_buffer.apply_expected - 8'd1));
    if (dut.ev_overflow)
      $fdisplay(fd, "D %0d", edge_count);
    if (dut.ev_underflow)
      $fdisplay(fd, "U %0d", edge_count);
    if (out_valid)
      $fdisplay(fd, "O %0d %0d %h", edge_count, out_trib, out_data);

    // pacer, for the model's own request queue
    ready_seen <= out_ready;
    if (out_ready !== ready_seen)
      $fdisplay(fd, "Y %0d %0d", edge_count, out_ready);
    if (dut.u_pacer.pop_valid)
      $fdisplay(fd, "Q %0d %0d %0d %0d", edge_count, dut.u_pacer.pop_trib, dut.u_pacer.pop_ais,
        dut.u_pacer.pop_take);
    if (dut.u_pacer.word_valid)
      $fdisplay(fd, "M %0d", edge_count);
  end

  // Egress holds: short ones of 1 to 40 cycles and longer ones of 200 to
  // 2,000 cycles at random, within every source's headroom, and one long
  // hold of whole rounds, which can pass it.
  int short_holds = 0;
  int hold_start = -1, hold_rounds = 0;
  int current_round = -1;

  initial begin
    int left = 0;
    void'($value$plusargs("short_holds=%d", short_holds));
    void'($value$plusargs("hold_start=%d", hold_start));
    void'($value$plusargs("hold_rounds=%d", hold_rounds));
    if (short_holds || hold_rounds) begin
      wait (current_round >= 0);
      forever begin
        @(posedge clk);
        #0.2;
        if (left > 0) left--;
        else if (short_holds && $urandom_range(0, 19199) == 0) left = $urandom_range(200, 2000);
        else if (short_holds && $urandom_range(0, 999) < 3) left = $urandom_range(1, 40);
        out_ready = !(left > 0 || (current_round >= hold_start && current_round < hold_start + hold_rounds));
      end
    end
  end

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic cfg_wr(logic [7:0] a, logic [31:0] d);
    $fdisplay(fd, "G %0d %h %h", edge_count, a, d);
    cfg_valid = 1; cfg_write = 1; cfg_addr = a; cfg_wdata = d;
    tick();
    cfg_valid = 0; cfg_write = 0;
    tick(2);
  endtask

  task automatic cfg_rd(logic [7:0] a, output logic [31:0] d);
    cfg_valid = 1; cfg_write = 0; cfg_addr = a;
    tick();
    cfg_valid = 0;
    while (!mon_valid) tick();
    d = mon_rdata;
    tick();
  endtask

  task automatic send(int trib, int len, int seq, logic [31:0] rtp, logic [31:0] arr, bit tsv, bit err);
    $fdisplay(fd, "P %0d %0d %0d %0d %0d %0d %0d %0d", edge_count, trib, seq, len, err, tsv, rtp, arr);
    for (int w = 0; w < len; w++) begin
      in_valid = 1; in_sop = (w == 0); in_eop = (w == len - 1); in_err = err && (w == len - 1);
      in_trib = trib; in_len = len; in_seq = seq; in_rtp_ts = rtp; in_arr_ts = arr; in_ts_valid = tsv;
      in_data = {8'hA0 | 8'(trib), 8'(seq), 8'(w), 8'h11, 8'hB0 | 8'(trib), 8'(seq), 8'(w), 8'h22};
      tick();
    end
    in_valid = 0; in_sop = 0; in_eop = 0; in_err = 0;
    tick(3);
  endtask

  // sources: words a visit in 2^-24, packet length, word length in timestamp units
  localparam int ACTIVE = 14;
  int          rate[ACTIVE];
  int          length[ACTIVE];
  int          word_units[ACTIVE];
  int          jitter_span[ACTIVE];
  longint      credit[ACTIVE];
  longint      words_sent[ACTIVE];
  int          seqs[ACTIVE];
  logic [31:0] rtp_origin[ACTIVE];
  logic [31:0] arr_offset[ACTIVE];

  int gap_start, restart_round, rail_round, ref_round_1, ref_round_2, origin_round;

  task automatic source(int t, int round);
    int len;
    int pieces;
    logic [31:0] rtp, arr;
    bit tsv, err;
    len = length[t];
    if (t == 2) len = 1 + (words_sent[t] * 7 + round / 64) % 8;
    credit[t] += rate[t];
    pieces = (t == 6 || t == 8) ? 2 : 1;
    if (credit[t] < longint'(2 * len * pieces) << 24) return;
    // The origin sources open with a 2-slot packet on credit and then send
    // 10% slow, so their queue runs dry between packets within the interval
    // of the longest packet.
    if (t >= 12 && words_sent[t] == 0) len = 2;
    for (int k = 0; k < pieces; k++) begin
      credit[t] -= longint'(2 * len) << 24;
      rtp = rtp_origin[t] + 32'(words_sent[t] * word_units[t]);
      // an origin change of 400 steps without a sequence restart
      if (t >= 12 && round >= origin_round) rtp -= 32'd12800;
      words_sent[t] += 2 * len;
      arr = 32'((edge_count * 598) / 1000) + arr_offset[t] + 32'($urandom_range(0, jitter_span[t]));
      if (t == 5 && round >= rail_round) arr += 32'd20000;
      tsv = !(t == 7 && (round % 900) < 40);
      err = (t == 7 && (round % 700) == 350);
      // lost source packets are never sent
      if (t == 3 && round >= gap_start && round < gap_start + 700) begin
        seqs[t] += 1;
        continue;
      end
      if (t == 7 && (round % 1100) == 500) seqs[t] += 3;
      if (t == 4 && round == restart_round) seqs[t] += 50;
      send(t, len, seqs[t] & 16'hFFFF, rtp, arr, tsv, err);
      if (!err) seqs[t] += 1;
    end
  endtask

  initial begin
    logic [31:0] r;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("fs=%d", fs));
    void'($value$plusargs("kp=%d", kp));
    void'($value$plusargs("ki=%d", ki));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fd = $fopen("log.txt", "w");
    gap_start = rounds * 40 / 100;
    restart_round = rounds * 45 / 100;
    rail_round = rounds * 50 / 100;
    ref_round_1 = rounds * 80 / 100;
    ref_round_2 = rounds * 80 / 100 + 200;
    origin_round = rounds * 66 / 100;
    // 0 E1 steady, 1 T1 two slots, 2 E1 lengths 1 to 8, 3 E1 gap, 4 E1 restart,
    // 5 T1 rail, 6 E1 two commits between visits, 7 E1 losses, aborts and no
    // stamps, 8 E1 overflow in pairs, 9 T1 jitter, 10 E1 +200 ppm, 11 T1
    // -100 ppm, 12 E1 and 13 T1 origin change with the queue running dry
    for (int t = 0; t < ACTIVE; t++) begin
      bit t1;
      t1 = (t == 1 || t == 5 || t == 9 || t == 11 || t == 13);
      rate[t] = t1 ? 32'h0C2976D * 16 / 256 : 32'h1021C6C * 16 / 256;
      length[t] = (t == 1) ? 2 : (t == 9 || t == 8) ? 4 : 1;
      word_units[t] = t1 ? 1612 : 1215;
      jitter_span[t] = (t == 9) ? 6000 : 600;
      // fourteen words ahead, so the queue fills towards the target at the start
      credit[t] = longint'(t >= 12 ? 1 << 24 : 14 << 24) + longint'($urandom_range(0, 1 << 24));
      words_sent[t] = 0;
      seqs[t] = $urandom_range(0, 255);
      rtp_origin[t] = $urandom();
      arr_offset[t] = $urandom();
    end
    rate[8] = rate[8] * 3;
    rate[10] = rate[10] + rate[10] / 5000;
    rate[11] = rate[11] - rate[11] / 10000;
    rate[12] = rate[12] - rate[12] / 10;
    rate[13] = rate[13] - rate[13] / 10;
    word_units[12] = 1350;
    word_units[13] = 1791;
    tick(20);
    rst_n = 1;
    while (!mon_ready) tick();
    if (fs >= 0) cfg_wr(8'h02, fs);
    if (kp >= 0) cfg_wr(8'h04, kp);
    if (ki >= 0) cfg_wr(8'h05, ki);
    cfg_wr(8'h08, 32'h0000_2A22);
    // the system testbench's coefficients, which leave y's fill term small
    cfg_wr(8'h10, 32'h0100);
    cfg_wr(8'h11, 32'h0080);
    cfg_wr(8'h12, 32'h00C0);
    cfg_wr(8'h13, 32'h0040);
    cfg_rd(8'h04, r); $fdisplay(fd, "K %0d", r);
    cfg_rd(8'h05, r); $fdisplay(fd, "I %0d", r);
    cfg_rd(8'h02, r); $fdisplay(fd, "F %0d", r);
    for (int round = 0; round < rounds; round++) begin
      automatic longint start = edge_count;
      current_round = round;
      for (int t = 0; t < ACTIVE; t++) source(t, round);
      if (round == ref_round_1 || round == ref_round_2) cfg_wr(8'h0A, 32'h1);
      // a second restart within the same visit interval
      if (round == ref_round_2) cfg_wr(8'h0A, 32'h1);
      while (edge_count - start < 128) tick();
    end
    $fclose(fd);
    $display("loop unit bench: %0d cycles", edge_count);
    $finish;
  end
endmodule
