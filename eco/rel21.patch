diff --git a/rtl/part/desync_part.sv b/rtl/part/desync_part.sv
index 5af4295..d6bccce 100644
--- a/rtl/part/desync_part.sv
+++ b/rtl/part/desync_part.sv
@@ -171,6 +171,7 @@ module desync_part #(
   logic        commit_valid;
   logic [5:0]  commit_trib;
   logic [63:0] restart_toggles;
+  logic        fill_advance;
 
   logic buffer_clear_done;
 
@@ -196,6 +197,7 @@ module desync_part #(
     .fill_query_trib(fill_query_trib),
     .fill_words(fill_words),
     .fill_write_ptr(fill_write_ptr),
+    .fill_advance(fill_advance),
     .commit_valid(commit_valid),
     .commit_trib(commit_trib),
     .restart_toggles(restart_toggles),
@@ -209,6 +211,8 @@ module desync_part #(
   logic              visit_valid;
   logic [5:0]        visit_trib;
   logic [15:0]       sample;
+  logic [4:0]        queued_releases;
+  logic [7:0]        visit_credit;
   logic [15:0]       visit_transit;
   logic              visit_epoch;
   logic              visit_type;
@@ -237,7 +241,10 @@ module desync_part #(
     .fill_query_trib(fill_query_trib),
     .fill_words(fill_words),
     .fill_write_ptr(fill_write_ptr),
-    .sample(sample),
+    .queued_releases(queued_releases),
+    .queued_advance(fill_advance),
+    .credit(visit_credit),
+    .phase_sample(sample),
     .visit_transit(visit_transit),
     .visit_epoch(visit_epoch),
     .visit_type(visit_type),
@@ -301,6 +308,8 @@ module desync_part #(
     .wb_round(wb_round)
   );
 
+  assign visit_credit = s1_row[63:56];
+
   logic unused_stages;
 
   assign unused_stages = stage_valid[11] ^ stage_valid[1];
@@ -398,6 +407,8 @@ module desync_part #(
     .release_ais(release_ais),
     .release_take(release_take),
     .release_room(release_room),
+    .query_trib(fill_query_trib),
+    .queued_releases(queued_releases),
     .pop_valid(pop_valid),
     .pop_trib(pop_trib),
     .pop_ais(pop_ais),
diff --git a/rtl/part/loop_filter.sv b/rtl/part/loop_filter.sv
index 588b3ab..3482a58 100644
--- a/rtl/part/loop_filter.sv
+++ b/rtl/part/loop_filter.sv
@@ -46,6 +46,8 @@ module loop_filter (
   logic [2:0]               longest_2;
   logic signed [20:0]       correction_4;
   logic signed [13:0]       correction_term_6;
+  logic                     age_capped_4;
+  logic                     age_capped_6;
   logic                     run;
   logic                     keep;
   logic                     may_start;
@@ -145,11 +147,13 @@ module loop_filter (
   always_ff @(posedge hop_clock_4) begin
     carried_4 <= carried_2;
     correction_4 <= correction;
+    age_capped_4 <= age_2 == 10'd1023;
   end
 
   always_ff @(posedge hop_clock_6) begin
     carried_6 <= carried_4;
     correction_term_6 <= 14'((correction_4 >>> 7) >>> (3'd7 - fill_shift));
+    age_capped_6 <= age_capped_4;
   end
 
   always_ff @(posedge stage_clock[8]) begin
@@ -199,10 +203,13 @@ module loop_filter (
   assign run_next = keep_6 || (may_start_6 && error_small);
   assign integral_sum = 33'(integral) + 33'(error_sum);
 
+  // Once the age stops at its cap the age term no longer adds back the words
+  // due, so a hold of the egress in a packet gap would wind the integrator.
+  // The integrator holds and P is 0 until the next commit.
   always_ff @(posedge stage_clock[7]) begin
     error_7 <= error_sum;
     run_7 <= run_next;
-    if (!run_next) begin
+    if (!run_next || age_capped_6) begin
       integral_7 <= integral;
     end else if (integral_sum[32] != integral_sum[31]) begin
       integral_7 <= {integral_sum[32], {31{~integral_sum[32]}}};
@@ -213,7 +220,7 @@ module loop_filter (
 
   // gains
   assign nominal = type_6 ? nom_t1 : nom_e1;
-  assign proportional = fill_nonzero_6 ? 37'(error_7) <<< kp : 37'sd0;
+  assign proportional = (fill_nonzero_6 && !age_capped_6) ? 37'(error_7) <<< kp : 37'sd0;
   assign frequency_sum = 38'(nominal) + 38'(proportional) + 38'(integral_7 >>> ki);
 
   always_ff @(posedge stage_clock[8]) begin
diff --git a/rtl/part/payload_buffer.sv b/rtl/part/payload_buffer.sv
index b5e534a..055e646 100644
--- a/rtl/part/payload_buffer.sv
+++ b/rtl/part/payload_buffer.sv
@@ -23,6 +23,7 @@ module payload_buffer (
   input  logic [5:0]  fill_query_trib,
   output logic [5:0]  fill_words,
   output logic [4:0]  fill_write_ptr,
+  output logic        fill_advance,
 
   output logic        commit_valid,
   output logic [5:0]  commit_trib,
@@ -351,6 +352,19 @@ module payload_buffer (
     end
   end
 
+  // A pop of the queried tributary that has left the pacer but not yet
+  // reached the read pointer that the fill was sampled with. The advance in
+  // the sampling cycle itself lands one cycle late, so it is kept.
+  logic advance_at_sample;
+
+  always_ff @(posedge clk) begin
+    advance_at_sample <= advance_valid && advance_trib == fill_query_trib;
+  end
+
+  assign fill_advance = advance_at_sample
+                        || (advance_valid && advance_trib == fill_query_trib)
+                        || (p1_valid && !p1_empty && p1_trib == fill_query_trib);
+
   // payload read request, waits while its bank is written
   logic       read_pending;
   logic       read_bank;
diff --git a/rtl/part/phase_detector.sv b/rtl/part/phase_detector.sv
index e3647d1..fd4df3c 100644
--- a/rtl/part/phase_detector.sv
+++ b/rtl/part/phase_detector.sv
@@ -24,7 +24,10 @@ module phase_detector (
   output logic [5:0]         fill_query_trib,
   input  logic [5:0]         fill_words,
   input  logic [4:0]         fill_write_ptr,
-  output logic signed [15:0] sample,
+  input  logic [4:0]         queued_releases,
+  input  logic               queued_advance,
+  input  logic [7:0]         credit,
+  output logic signed [15:0] phase_sample,
 
   output logic [15:0]        visit_transit,
   output logic               visit_epoch,
@@ -127,19 +130,32 @@ module phase_detector (
     end
   end
 
-  // fill sample
-  logic signed [6:0] fill_error;
+  // fill less the words already released, at cycle 1
+  // A release stays owed from the pacer's request queue until the read
+  // pointer that the fill was sampled with has moved past its word, so the
+  // pop in flight is counted too.
+  logic [4:0]        owed_queued;
+  logic signed [7:0] sample;
 
-  assign fill_error = $signed({1'b0, fill_words}) - $signed({1'b0, fill_target});
+  assign owed_queued = queued_releases + {4'd0, queued_advance};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      sample <= 16'sd0;
+      sample <= 8'sd0;
     end else if (visit_taken) begin
-      sample <= 16'(fill_error) <<< fill_shift;
+      sample <= 8'(fill_words) - 8'(fill_target) - 8'(owed_queued);
     end
   end
 
+  // credit from S1 as read, at cycle 2
+  logic signed [9:0]  phase_error;
+  logic signed [16:0] phase_scaled;
+
+  assign phase_error  = 10'(sample) - $signed({2'b00, credit});
+  assign phase_scaled = 17'(phase_error) <<< fill_shift;
+  assign phase_sample = (phase_scaled[16] != phase_scaled[15]) ? {phase_scaled[16], {15{~phase_scaled[16]}}}
+                                                                : phase_scaled[15:0];
+
   always_ff @(posedge clk) begin
     if (visit_taken) begin
       visit_fill_empty <= fill_words == 6'd0;
diff --git a/rtl/part/playout_pacer.sv b/rtl/part/playout_pacer.sv
index f0ea168..a7e3ab6 100644
--- a/rtl/part/playout_pacer.sv
+++ b/rtl/part/playout_pacer.sv
@@ -7,6 +7,8 @@ module playout_pacer (
   input  logic        release_ais,
   input  logic        release_take,
   output logic        release_room,
+  input  logic [5:0]  query_trib,
+  output logic [4:0]  queued_releases,
 
   output logic        pop_valid,
   output logic [5:0]  pop_trib,
@@ -117,6 +119,24 @@ module playout_pacer (
     end
   end
 
+  // releases of the queried tributary that will take a word, waiting or
+  // issued in the last cycle
+  logic [3:0] entry_offset [RequestDepth];
+  logic       entry_match [RequestDepth];
+
+  for (genvar i = 0; i < RequestDepth; i++) begin : g_match
+    assign entry_offset[i] = 4'(i) - request_head;
+    assign entry_match[i]  = {1'b0, entry_offset[i]} < request_count && request_entry[i][7]
+                             && request_entry[i][5:0] == query_trib;
+  end
+
+  always_comb begin
+    queued_releases = {4'd0, pop_valid && pop_take && pop_trib == query_trib};
+    for (int i = 0; i < RequestDepth; i++) begin
+      queued_releases = queued_releases + {4'd0, entry_match[i]};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ev_underflow <= 1'b0;
diff --git a/tb/desync_tb.sv b/tb/desync_tb.sv
index 2882ef2..b5902c9 100644
--- a/tb/desync_tb.sv
+++ b/tb/desync_tb.sv
@@ -1195,15 +1195,38 @@ module desync_tb;
       fail($sformatf("tests/cases/snapshot_default.txt is for %0d taps, the bench for %0d", file_taps, TAPS));
   endtask
 
+  // The model spends every credit at once. In the design every idle tributary of a
+  // partition carries in the same round, 64 releases in 128 cycles, while the pacer
+  // plays an AIS word in 4 cycles and has room while at most 6 wait. About 25 of
+  // them are refused and keep one credit, which lowers the sample of the next
+  // visit by a word, and the next round takes them all, as no one carries then.
+  function automatic bit credit_possible(int round);
+    return round >= 2 && round - 1 < model_rows && model_s1[round - 1][27:0] < model_s1[round - 2][27:0];
+  endfunction
+
   function automatic void compare_model(int partition, logic [31:0] round, logic [63:0] s0, logic [63:0] s1);
+    int held = 0;
+    int step;
+    int y;
+    int y_model;
+    bit matched = 1'b0;
     if (round >= model_rows) begin
       fail($sformatf("visit %0d is beyond the model's %0d rows", round, model_rows));
       return;
     end
-    // the model spends every credit at once, but the design may hold one or two for a
-    // few visits when all idle tributaries carry in the same round and egress is busy
-    if (s0 !== model_s0[round] || s1[55:0] !== model_s1[round][55:0] || s1[63:56] < model_s1[round][63:56] || s1[63:56] > model_s1[round][63:56] + 2)
-      fail($sformatf("partition %0d tributary %0d visit %0d: S0 %h S1 %h, model S0 %h S1 %h", partition, snap_trib[partition], round, s0, s1, model_s0[round], model_s1[round]));
+    for (int j = 0; j < TAPS; j++)
+      if (int'(round) >= j && credit_possible(int'(round) - j))
+        held++;
+    step = int'((longint'(COEF_RESET) <<< fill_shift[partition]) >>> 15);
+    y = int'(signed'({s0[62], s0[62:32]}));
+    y_model = int'(signed'({model_s0[round][62], model_s0[round][62:32]}));
+    for (int k = 0; k <= held; k++)
+      if (y == y_model - k * step)
+        matched = 1'b1;
+    // and one or two credits may still be held in S1 when egress is busy
+    if (!matched || {s0[63], s0[31:0]} !== {model_s0[round][63], model_s0[round][31:0]} || s1[55:0] !== model_s1[round][55:0]
+        || s1[63:56] < model_s1[round][63:56] || s1[63:56] > model_s1[round][63:56] + 2)
+      fail($sformatf("partition %0d tributary %0d visit %0d: S0 %h S1 %h, model S0 %h S1 %h and %0d credits held at the taps", partition, snap_trib[partition], round, s0, s1, model_s0[round], model_s1[round], held));
   endfunction
 
   // header check code against the model's vectors
@@ -1291,6 +1314,44 @@ module desync_tb;
     clocks(128 * (TAPS + 2));
   endtask
 
+  // With every increment at zero no credit is added, and once egress has been
+  // quiet for two visits every credit held has been spent. The taps are then
+  // refilled with samples that owe nothing, so x comes from the fill alone.
+  logic [27:0] running_e1[4];
+  logic [27:0] running_t1[4];
+
+  task automatic stop_ncos();
+    int quiet = 0;
+    for (int p = 0; p < 4; p++) begin
+      running_e1[p] = nominal_e1[p];
+      running_t1[p] = nominal_t1[p];
+    end
+    write_all_partitions(NOM_E1, 32'd0);
+    write_all_partitions(NOM_T1, 32'd0);
+    for (int i = 0; i < 40000 && quiet < 300; i++) begin
+      @(posedge clk);
+      quiet = (egr_valid && egr_ready) ? 0 : quiet + 1;
+    end
+    if (quiet < 300)
+      fail("egress never went quiet with every increment at zero");
+    clocks(128 * (TAPS + 2));
+  endtask
+
+  task automatic restart_ncos();
+    for (int p = 0; p < 4; p++) begin
+      write_partition(p, NOM_E1, 32'(running_e1[p]));
+      write_partition(p, NOM_T1, 32'(running_t1[p]));
+    end
+  endtask
+
+  // the credit that the second visit of the last snapshot read, which must be 0
+  // while the increments are stopped
+  function automatic void expect_no_credit(int partition);
+    if (snap_result[partition].s1_a[63:56] != 0)
+      fail($sformatf("partition %0d tributary %0d holds %0d credits with every increment at zero", partition, snap_trib[partition],
+                     snap_result[partition].s1_a[63:56]));
+  endfunction
+
   function automatic int signed_y(int partition);
     return int'(signed'({snap_result[partition].s0_a[62], snap_result[partition].s0_a[62:32]}));
   endfunction
@@ -1301,9 +1362,9 @@ module desync_tb;
   // then to the snapshot's write, less two, and those to its last read, plus one.
   // The taps hold fills of fill_low to fill_high words, the longest packet since
   // the last reference event is longest_low to longest_high slots and the
-  // deviation d_low to d_high steps.
+  // deviation d_low to d_high steps. One tap may owe up to owed_high words more.
   function automatic void y_band(int partition, int trib, int fill_low, int fill_high, int longest_low, int longest_high,
-                                 int d_low, int d_high, output int low, output int high);
+                                 int d_low, int d_high, output int low, output int high, input int owed_high = 0);
     bit t1 = trib_type[partition][trib % 64];
     int shift = fill_shift[partition];
     int target = fill_target[partition];
@@ -1311,28 +1372,32 @@ module desync_tb;
     longint age_high = (snap_end - sent_cycle[trib]) / 128 + 1;
     age_low = age_low < 0 ? 0 : age_low > AGE_LIMIT ? AGE_LIMIT : age_low;
     age_high = age_high > AGE_LIMIT ? AGE_LIMIT : age_high;
-    low = steady_y((fill_low - target) <<< shift) + phase_term(d_low, int'(age_low), longest_high, t1, shift);
+    low = int'((longint'(TAPS - 1) * sample_x(fill_low, 0, target, shift) + sample_x(fill_low, owed_high, target, shift))
+               * longint'(COEF_RESET) >>> 15) + phase_term(d_low, int'(age_low), longest_high, t1, shift);
     high = steady_y((fill_high - target) <<< shift) + phase_term(d_high, int'(age_high), longest_low, t1, shift);
   endfunction
 
   function automatic void expect_y_band(int partition, int trib, int fill_low, int fill_high, int longest_low, int longest_high,
-                                        int d_low, int d_high, string what);
+                                        int d_low, int d_high, string what, int owed_high = 0);
     int low;
     int high;
-    y_band(partition, trib, fill_low, fill_high, longest_low, longest_high, d_low, d_high, low, high);
+    y_band(partition, trib, fill_low, fill_high, longest_low, longest_high, d_low, d_high, low, high, owed_high);
     if (signed_y(partition) < low || signed_y(partition) > high)
       fail($sformatf("tributary %0d: y %0d, %0d to %0d expected %s", trib, signed_y(partition), low, high, what));
   endfunction
 
   // A tributary without a reference that took one single-word packet. It waits,
   // and its queue is read at the nominal rate and discarded, so by the snapshot
-  // the fill may have dropped from 2 by the credits of the visits since.
+  // the fill may have dropped from 2 by the credits of the visits since. Every
+  // E1 tributary of the partition carries in the same round, and a release that
+  // the pacer refuses then keeps one credit until the next visit, so one tap may
+  // owe a word. A release of the visit before has played its word by then.
   function automatic void check_waiting(int partition, int trib, int fill);
     logic [27:0] nominal = trib_type[partition][trib % 64] ? nominal_t1[partition] : nominal_e1[partition];
     longint credits = ((snap_end - sent_cycle[trib]) / 128 + 1) * longint'(nominal) / (1 << 28) + 1;
     int fill_low = fill - int'(credits) < 0 ? 0 : fill - int'(credits);
     logic [27:0] proportional = clamp_frequency(longint'(nominal) + (longint'(signed_y_b(partition)) <<< kp_shadow[partition]));
-    expect_y_band(partition, trib, fill_low, fill, (fill + 1) / 2, (fill + 1) / 2, 0, 0, $sformatf("from a fill of %0d to %0d", fill_low, fill));
+    expect_y_band(partition, trib, fill_low, fill, (fill + 1) / 2, (fill + 1) / 2, 0, 0, $sformatf("from a fill of %0d to %0d", fill_low, fill), 1);
     if (snap_result[partition].s0_b[31:0] != 0 || (snap_result[partition].s1_b[55:28] != nominal && snap_result[partition].s1_b[55:28] != proportional))
       fail($sformatf("tributary %0d waits with integrator %h and frequency %h", trib, snap_result[partition].s0_b[31:0], snap_result[partition].s1_b[55:28]));
   endfunction
@@ -1354,10 +1419,10 @@ module desync_tb;
 
   // Latency reference for fast tributaries, which wait and discard their queue
   // until they have it. Each takes 256 single-slot packets with valid timestamps,
-  // round-robin and one every 300 cycles, so that every packet is sampled and the
-  // queue, read at one word a visit, is empty again before the next. Each
-  // starts at the visit of the last one. Their egress is traced meanwhile, since
-  // these words are not the test's.
+  // round-robin, one a round of at least 3.5 visits, so that every packet is
+  // sampled and the queue, read at up to 3/4 of a word a visit, is empty again
+  // before the next. Each starts at the visit of the last one. Their egress is
+  // traced meanwhile, since these words are not the test's.
   //
   // A tributary stops at every visit that finds its queue empty without a packet,
   // and a test's next packet must start it again at its first visit, before the
@@ -1376,14 +1441,16 @@ module desync_tb;
     return ((2 * (longest < 1 ? 1 : longest) - 1) * 4096 + 8192) / WEIGHT_T1;
   endfunction
 
-  task automatic take_reference(int tribs[$], int cycles_each = 32);
+  task automatic take_reference(int tribs[$]);
     bit ok;
     bit was_traced[int];
     int missing[$];
     int alloc;
     longint start;
-    int crowd[4] = '{0, 0, 0, 0};
-    int spacing = 300;
+    int crowd = 1;
+    int count[4] = '{0, 0, 0, 0};
+    longint rate;
+    int spacing;
     logic [27:0] nominal[4];
     foreach (tribs[i]) begin
       if (!flow_shadow[tribs[i]][31])
@@ -1404,18 +1471,27 @@ module desync_tb;
     rtp_offset = 0;
     start_offsets = 1'b0;
 
-    // A partition's pacer releases about a word every four cycles, and the last
-    // tributaries in its visit order fall behind when more is asked of it, so with
-    // many tributaries a round is longer and they run at three words a round.
+    // The pacer takes 8 cycles for each queue word, played or discarded, and 4
+    // for an AIS word, so a partition plays at most 16 queue words a round of 128
+    // cycles. The idle E1 tributaries all carry in the same round, and the pacer
+    // refuses some releases while their AIS words wait. A refused release stays
+    // as credit, which lowers the sample, and a tributary at one word a visit
+    // never spends it and never starts. The fast tributaries of a partition
+    // therefore take at most 10 words a round, and 3/4 of a word a visit each,
+    // which leaves a visit in four to spend a credit. A round of packets lasts
+    // for 2.625 words at that rate.
     foreach (tribs[i])
-      crowd[tribs[i] / 64]++;
-    foreach (crowd[p])
-      if (cycles_each * crowd[p] > spacing)
-        spacing = cycles_each * crowd[p];
+      count[tribs[i] / 64]++;
+    foreach (count[p])
+      if (count[p] > crowd)
+        crowd = count[p];
+    rate = (longint'(10) << 28) / crowd;
+    if (rate > (longint'(3) << 26))
+      rate = longint'(3) << 26;
+    spacing = int'(((longint'(336) << 28) + rate - 1) / rate);
     for (int p = 0; p < 4; p++) begin
       nominal[p] = nominal_t1[p];
-      if (spacing > 300)
-        write_partition(p, NOM_T1, 32'(clamp_frequency((longint'(3 * 128) << 28) / spacing)));
+      write_partition(p, NOM_T1, 32'(rate));
     end
     watchdog_end = watchdog_end + REFERENCE_PACKETS * (spacing + 5 * tribs.size()) * period_ns * 1ns;
     send_map(1'b0, 16, 40, 300, 1'b1, ok);
@@ -1435,8 +1511,7 @@ module desync_tb;
         @(posedge clk);
     end
     for (int p = 0; p < 4; p++)
-      if (spacing > 300)
-        write_partition(p, NOM_T1, 32'(nominal[p]));
+      write_partition(p, NOM_T1, 32'(nominal[p]));
     clocks(128 * 4);
 
     foreach (tribs[i]) begin
@@ -1822,6 +1897,7 @@ module desync_tb;
     end
     send_burst(0, 1'b1);
     resolve_shift(7);
+    stop_ncos();
     for (int p = 0; p < 4; p++)
       snap_trib[p] = 62;
     snapshot_round(1'b0);
@@ -1829,6 +1905,7 @@ module desync_tb;
       steps = 60 + 150 * p;
       expect_y_band(p, tribs[p], 0, 0, 1, 1, steps - 1, steps + 1, $sformatf("for a transit %0d steps above the reference", steps));
     end
+    restart_ncos();
     write_all_partitions(FILL_SHIFT, 4);
     drain(20000);
   endtask
@@ -2864,12 +2941,13 @@ module desync_tb;
     return seed;
   endfunction
 
-  // every idle tributary holds x = -FILL_TARGET << FILL_SHIFT in all its taps,
-  // so y = (x * sum of COEF) >>> 15 for each coefficient set
+  // every idle tributary holds x = -FILL_TARGET << FILL_SHIFT in all its taps
+  // while the increments are stopped, so y = (x * sum of COEF) >>> 15 for each
+  // coefficient set
   task automatic check_prefilter();
     logic [15:0] sets[$][COEF_SLOTS];
     logic [15:0] row[COEF_SLOTS];
-    int x = -(53 << 6);
+    int x = sample_x(0, 0, 53, 6);
     longint sum;
     int expected;
     for (int j = 0; j < TAPS; j++) begin
@@ -2896,7 +2974,7 @@ module desync_tb;
 
     write_all_partitions(FILL_TARGET, 53);
     write_all_partitions(FILL_SHIFT, 6);
-    clocks(128 * (TAPS + 2));
+    stop_ncos();
     foreach (sets[k]) begin
       for (int p = 0; p < 4; p++)
         for (int i = 0; i < TAPS; i++)
@@ -2909,12 +2987,15 @@ module desync_tb;
       for (int p = 0; p < 4; p++)
         snap_trib[p] = (11 * k + 5 * p) % 64;
       snapshot_round(1'b1, 1);
-      for (int p = 0; p < 4; p++)
+      for (int p = 0; p < 4; p++) begin
         if (signed_y(p) != expected + idle_term(snap_result[p].round_a, trib_type[p][snap_trib[p]], 6))
           fail($sformatf("partition %0d coefficient set %0d: y %0d, %0d expected for x %0d at visit %0d", p, k, signed_y(p),
                          expected + idle_term(snap_result[p].round_a, trib_type[p][snap_trib[p]], 6), x, snap_result[p].round_a));
+        expect_no_credit(p);
+      end
       check_rule(0);
     end
+    restart_ncos();
     for (int p = 0; p < 4; p++)
       for (int i = 0; i < TAPS; i++)
         write_partition(p, COEF + i, 32'(COEF_RESET));
@@ -2924,10 +3005,10 @@ module desync_tb;
 
   // Transit deviations through y. Twenty tributaries take their reference from
   // 260 packets of one transit each, then a last packet moves the transit by the
-  // tributary's own number of steps. With FILL_TARGET 0 and the queue played out,
-  // y is the deviation term alone. A step of 1024 is at the rail and restarts the
-  // reference, a burst without a valid timestamp leaves the transit as it was, and
-  // REF_RESTART clears every deviation.
+  // tributary's own number of steps. With FILL_TARGET 0, the queue played out and
+  // the increments stopped, y is the deviation term alone. A step of 1024 is at
+  // the rail and restarts the reference, a burst without a valid timestamp leaves
+  // the transit as it was, and REF_RESTART clears every deviation.
   task automatic check_deviations();
     bit ok;
     int locals[5] = '{7, 5, 6, 8, 9};
@@ -2971,6 +3052,7 @@ module desync_tb;
     end
     send_burst(6, 1'b0);
     resolve_shift(7);
+    stop_ncos();
     foreach (locals[i]) begin
       for (int p = 0; p < 4; p++)
         snap_trib[p] = locals[i];
@@ -2980,6 +3062,7 @@ module desync_tb;
         expect_y_band(p, trib, 0, 0, 1, 1, expected[trib], expected[trib],
                       $sformatf("for a transit %0d steps off its reference", transit_probe[trib]));
       end
+      expect_no_credit(0);
       check_rule(0);
     end
 
@@ -2991,6 +3074,7 @@ module desync_tb;
     snapshot_round(1'b0);
     for (int p = 0; p < 4; p++)
       expect_y_band(p, 64 * p + 7, 0, 0, 1, 1, 0, 0, "after REF_RESTART");
+    restart_ncos();
     write_all_partitions(FILL_SHIFT, SETTING_RESET[1]);
     rtp_offset = 0;
     drain(5000);
@@ -3405,10 +3489,10 @@ module desync_tb;
   endtask
 
   // Half of the tributaries take a reference of their own transit and then move it
-  // by their own number of steps, read back through y with FILL_TARGET 0 and the
-  // queue played out. A partition takes the local numbers whose parity differs
-  // from its neighbour's, so every local number is swept in two partitions, and a
-  // whole sweep would not fit the run's time. Even tributaries look up the first
+  // by their own number of steps, read back through y with FILL_TARGET 0, the
+  // queue played out and the increments stopped. A partition takes the local
+  // numbers whose parity differs from its neighbour's, so every local number is
+  // swept in two partitions, and a whole sweep would not fit the run's time. Even tributaries look up the first
   // map and odd ones the second, which streams in while the first round of bursts
   // looks up the first.
   task automatic sweep_deviations();
@@ -3452,6 +3536,7 @@ module desync_tb;
     join
     transit_rounds(all, 259, 800, 1'b1);
     resolve_shift(7);
+    stop_ncos();
 
     for (int local_trib = 0; local_trib < 64; local_trib++) begin
       for (int p = 0; p < 4; p++)
@@ -3465,13 +3550,15 @@ module desync_tb;
         expect_y_band(p, trib, 0, 0, 1, 1, expected, expected, $sformatf("for a transit %0d steps off its reference", transit_probe[trib]));
       end
     end
+    restart_ncos();
   endtask
 
   // x at its extremes with the largest FILL_SHIFT, after REF_RESTART has cleared
   // every deviation: local 62 holds 32 words with FILL_TARGET 0, then local 63
   // waits with an empty queue and FILL_TARGET 63. Egress is held back while local
   // 62 is read, because the idle tributaries of the sweep left it credits that
-  // would play its queue at once.
+  // would play its queue at once. Local 63 is read once the credits of the hold
+  // are spent, with the increments stopped.
   task automatic check_extremes();
     for (int p = 0; p < 4; p++) begin
       if (!flow_shadow[64 * p + 62][31])
@@ -3505,7 +3592,7 @@ module desync_tb;
     to_negedge();
     egr_ready = 1'b1;
     write_all_partitions(FILL_TARGET, 63);
-    clocks(128 * (TAPS + 2));
+    stop_ncos();
     for (int p = 0; p < 4; p++)
       snap_trib[p] = 63;
     snapshot_round(1'b1);
@@ -3515,8 +3602,10 @@ module desync_tb;
       else if (signed_y(p) != steady_y(-63 <<< 7) + idle_term(snap_result[p].round_a, 1'b0, 7))
         fail($sformatf("partition %0d tributary 63: y %0d with an empty queue under a FILL_TARGET of 63, %0d expected", p, signed_y(p),
                        steady_y(-63 <<< 7) + idle_term(snap_result[p].round_a, 1'b0, 7)));
+      expect_no_credit(p);
       check_rule(p, MODE_HELD);
     end
+    restart_ncos();
     write_all_partitions(KP, KP_RESET);
     write_all_partitions(KI, KI_RESET);
     write_all_partitions(FILL_TARGET, 0);
@@ -4388,10 +4477,8 @@ module desync_tb;
       chosen[tributary_partition(t)].push_back(t);
       tribs.push_back(64 * tributary_partition(t) + t);
     end
-    // Rounds of 300 cycles for 16 tributaries a partition leave the pacer behind,
-    // which builds up credits but no backlog in the queues.
     make_fast(tribs);
-    take_reference(tribs, 16);
+    take_reference(tribs);
     foreach (tribs[i])
       traced[tribs[i]] = 1'b1;
 
@@ -4567,12 +4654,15 @@ module desync_tb;
   // releases fall behind near one word in seven cycles, and queues overflow, so
   // the waiting tributaries read 2.75 words a round, a little more than their
   // packet, and a round lasts 1,300 cycles (1,150 overflowed, 1,200 passed).
+  // The credits that the pacer refuses are owed words, which keep x low, so
+  // the partition's releases stay under 10 words in 128 cycles, within the
+  // pacer's 16, and a round of 2.75 words a tributary lasts 2,300 cycles.
   task automatic reference_all(int tribs[$]);
     bit ok;
     int missing[$];
     int alloc;
     longint start;
-    int spacing = 1300;
+    int spacing = 2300;
     foreach (tribs[i]) begin
       traced[tribs[i]] = 1'b1;
       scoreboard.forget(tribs[i]);
diff --git a/tb/desync_tb_pkg.sv b/tb/desync_tb_pkg.sv
index 9ae8363..8e6898f 100644
--- a/tb/desync_tb_pkg.sv
+++ b/tb/desync_tb_pkg.sv
@@ -150,6 +150,17 @@ package desync_tb_pkg;
     logic [27:0] nominal;
   } loop_settings_t;
 
+  // the sample: the fill less the words that the NCO owes, which are the credit
+  // read from S1 and the releases that still wait for their word
+  function automatic int sample_x(int fill, int owed, int target, int shift);
+    longint value = longint'(fill - owed - target) <<< shift;
+    if (value > 32767)
+      return 32767;
+    if (value < -32768)
+      return -32768;
+    return int'(value);
+  endfunction
+
   // y once every tap holds the same sample x, with every coefficient at its reset value
   function automatic int steady_y(int x);
     longint sum = longint'(x) * TAPS * COEF_RESET;
