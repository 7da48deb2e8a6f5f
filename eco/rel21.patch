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
