`timescale 1ns/1ps

module hold_probe;

  desync_tb bench ();

  // Tallies per partition, counted over the run (index 0) and over its traffic
  // (index 1): the workload's sustained window, or the loop runs' sources.
  longint visits[2][4];
  longint due[2][4];
  longint held[2][4];
  longint no_room[2][4];
  longint credit_sum[2][4];
  longint credit_visits[2][4];
  longint queued_sum[2][4];
  longint own_sum[2][4];
  int credit_most[2][4];
  int queued_most[2][4];
  int own_most[2][4];
  longint trib_visits[256];
  longint trib_due[256];
  longint trib_held[256];
  int trib_mismatch = 0;
  int expected_trib[4];

  int trace_trib = -1;
  int trace_file = 0;
  int detail_file = 0;
  longint trace_visits = 0;

  initial begin
    string name;
    void'($value$plusargs("hold_trib=%d", trace_trib));
    if (trace_trib >= 0 && $value$plusargs("hold_pattern=%s", name)) begin
      trace_file = $fopen(name, "w");
      $fdisplay(trace_file, "# pacer without room (1) or with room (0) at each visit of tributary %0d, from the", trace_trib);
      $fdisplay(trace_file, "# sources' start, written by scripts/hold_probe.sv through make hold-probe");
    end
    if (trace_trib >= 0 && $value$plusargs("hold_detail=%s", name))
      detail_file = $fopen(name, "w");
    foreach (expected_trib[p])
      expected_trib[p] = -1;
  end

  function automatic bit traffic();
    return bench.window_on || bench.sources_running;
  endfunction

  function automatic void tally(int p, bit room, bit release_due, int credit, int queued, int own, int trib,
                                int y, int integral, int frequency);
    for (int k = 0; k < 2; k++) begin
      if (k == 1 && !traffic())
        continue;
      visits[k][p]++;
      if (release_due)
        due[k][p]++;
      if (release_due && !room)
        held[k][p]++;
      if (!room)
        no_room[k][p]++;
      if (credit != 0)
        credit_visits[k][p]++;
      credit_sum[k][p] += credit;
      queued_sum[k][p] += queued;
      own_sum[k][p] += own;
      if (credit > credit_most[k][p])
        credit_most[k][p] = credit;
      if (queued > queued_most[k][p])
        queued_most[k][p] = queued;
      if (own > own_most[k][p])
        own_most[k][p] = own;
    end
    if (traffic()) begin
      trib_visits[64 * p + trib]++;
      if (release_due)
        trib_due[64 * p + trib]++;
      if (release_due && !room)
        trib_held[64 * p + trib]++;
    end
    if (64 * p + trib == trace_trib) begin
      trace_visits++;
      if (trace_file != 0 && traffic())
        $fdisplay(trace_file, "%0d", !room);
      if (detail_file != 0)
        $fdisplay(detail_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", bench.cycle, traffic(), !room, release_due, credit, queued, own,
                  y, integral, frequency);
    end
  endfunction

  // The visit at stage 10 releases when its carry or its credit is set and the
  // pacer has room. Its tributary is the sequencer's visit number less five,
  // checked against the release that follows.
  `define HOLD_SAMPLE(P, PART) \
    always @(posedge bench.clk) begin \
      if (bench.core_initialized && PART.u_pacer.release_valid && expected_trib[P] >= 0 \
          && int'(PART.u_pacer.release_trib) != expected_trib[P]) \
        trib_mismatch++; \
      expected_trib[P] = -1; \
      if (bench.core_initialized && PART.u_filter.stage_valid[10]) begin \
        automatic int trib = int'(6'(PART.u_sequencer.visit_trib - 6'd5)); \
        automatic int own = 0; \
        for (int i = 0; i < int'(PART.u_pacer.request_count); i++) \
          if (PART.u_pacer.request_entry[4'(PART.u_pacer.request_head + 4'(i))][5:0] == 6'(trib)) \
            own++; \
        tally(P, PART.u_filter.release_room, PART.u_filter.carry | PART.u_filter.credit_nonzero, \
              int'(PART.u_filter.credit), int'(PART.u_pacer.request_count), own, trib, \
              int'(PART.u_filter.error_8), int'(PART.u_filter.integral_8), int'(PART.u_filter.frequency_9)); \
        expected_trib[P] = trib; \
      end \
    end

  `HOLD_SAMPLE(0, bench.dut.u_part0)
  `HOLD_SAMPLE(1, bench.dut.u_part1)
  `HOLD_SAMPLE(2, bench.dut.u_part2)
  `HOLD_SAMPLE(3, bench.dut.u_part3)

  `undef HOLD_SAMPLE

  final begin
    string scope[2] = '{"run", "traffic"};
    $display("HOLD columns: scope partition visits no_room_pct due held held_of_due_pct credit_visits_pct credit_mean credit_max queued_mean queued_max own_mean own_max");
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 4; p++)
        if (visits[k][p] > 0)
          $display("HOLD %s %0d %0d %.2f %0d %0d %.2f %.2f %.3f %0d %.2f %0d %.3f %0d", scope[k], p, visits[k][p],
                   100.0 * no_room[k][p] / visits[k][p], due[k][p], held[k][p],
                   due[k][p] == 0 ? 0.0 : 100.0 * held[k][p] / due[k][p],
                   100.0 * credit_visits[k][p] / visits[k][p], real'(credit_sum[k][p]) / visits[k][p], credit_most[k][p],
                   real'(queued_sum[k][p]) / visits[k][p], queued_most[k][p], real'(own_sum[k][p]) / visits[k][p], own_most[k][p]);
    foreach (trib_visits[t])
      if (bench.traced[t] && trib_visits[t] > 0)
        $display("HOLD sourced %0d %0d %0d %0d %.2f", t, trib_visits[t], trib_due[t], trib_held[t],
                 trib_due[t] == 0 ? 0.0 : 100.0 * trib_held[t] / trib_due[t]);
    $display("HOLD tributary mismatches %0d", trib_mismatch);
    if (trace_trib >= 0)
      $display("HOLD tributary %0d: %0d visits traced", trace_trib, trace_visits);
    if (trace_file != 0)
      $fclose(trace_file);
    if (detail_file != 0)
      $fclose(detail_file);
  end

endmodule
