module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_sop,
  input  logic [3:0]         in_len,
  input  logic [15:0]        in_rtp_ts,
  input  logic [15:0]        in_arr_ts,
  input  logic               in_ts_valid,

  input  logic               commit_valid,
  input  logic [5:0]         commit_trib,
  input  logic               restart_valid,

  input  logic [5:0]         fill_target,
  input  logic [2:0]         fill_shift,
  input  logic               ref_restart,
  input  logic [63:0]        trib_type,

  input  logic               visit_valid,
  input  logic [5:0]         visit_trib,
  output logic [5:0]         fill_query_trib,
  input  logic [5:0]         fill_words,
  input  logic [4:0]         fill_write_ptr,
  input  logic [4:0]         queued_releases,
  input  logic               queued_advance,
  input  logic [7:0]         credit,
  output logic signed [15:0] phase_sample,

  output logic [15:0]        visit_transit,
  output logic               visit_type,
  output logic               visit_fill_empty,
  output logic [4:0]         visit_write_ptr
);

  // length and transit of the packet in flight, in steps of 32 timestamp units
  logic        stamp_valid;
  logic [10:0] transit_step;
  logic [2:0]  length_less_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else if (in_valid && in_sop) begin
      stamp_valid <= in_ts_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sop) begin
      transit_step <= 11'((in_arr_ts - in_rtp_ts) >> 5);
      length_less_one <= 3'(in_len - 4'd1);
    end
  end

  // Per-tributary {restart, sample, len_m1, tr}. A commit comes three cycles
  // after the packet's last word, and the next packet's first word no
  // earlier, so the registers above still hold the committed packet's length
  // and step.
  logic [15:0] transit_flops [64];
  logic        stamp_write;

  assign stamp_write = commit_valid && stamp_valid;

  // Restarts and samples wait in a flag per tributary until its next visit
  // takes and clears it. An event in the visit's own cycle sets the flag
  // after the clear, so it is taken by the visit after and never lost.
  logic [63:0] visit_select;
  logic [63:0] commit_select;
  logic [63:0] restart_set;
  logic [63:0] sample_set;
  logic [63:0] restart_pending;
  logic [63:0] sample_pending;

  assign visit_select  = visit_valid ? 64'd1 << visit_trib : 64'd0;
  assign commit_select = 64'd1 << commit_trib;
  assign restart_set   = (restart_valid ? commit_select : 64'd0) | {64{ref_restart}};
  assign sample_set    = stamp_write ? commit_select : 64'd0;

  // flags of eight tributaries behind one clock gate
  for (genvar g = 0; g < 8; g++) begin : g_pending
    logic       pending_clk;
    logic [7:0] visit_group;
    logic [7:0] restart_group;
    logic [7:0] sample_group;
    logic [7:0] restart_q;
    logic [7:0] sample_q;

    assign visit_group   = visit_select[8*g +: 8];
    assign restart_group = restart_set[8*g +: 8];
    assign sample_group  = sample_set[8*g +: 8];

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || |{visit_group, restart_group, sample_group}),
      .scan_en(scan_en),
      .gclk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n) begin
        restart_q <= 8'd0;
        sample_q  <= 8'd0;
      end else begin
        restart_q <= (restart_q & ~visit_group) | restart_group;
        sample_q  <= (sample_q & ~visit_group) | sample_group;
      end
    end

    assign restart_pending[8*g +: 8] = restart_q;
    assign sample_pending[8*g +: 8]  = sample_q;
  end

  for (genvar t = 0; t < 64; t++) begin : g_transit
    logic commit_clk;
    logic stamp_clk;

    clock_gate u_commit_gate (
      .clk(clk),
      .enable(!rst_n || (commit_valid && commit_trib == t)),
      .scan_en(scan_en),
      .gclk(commit_clk)
    );

    clock_gate u_stamp_gate (
      .clk(clk),
      .enable(!rst_n || (stamp_write && commit_trib == t)),
      .scan_en(scan_en),
      .gclk(stamp_clk)
    );

    logic [2:0]  length_q;
    logic [10:0] step_q;

    always_ff @(posedge commit_clk) begin
      if (!rst_n) begin
        length_q <= 3'd0;
      end else begin
        length_q <= length_less_one;
      end
    end

    always_ff @(posedge stamp_clk) begin
      if (!rst_n) begin
        step_q <= 11'd0;
      end else begin
        step_q <= transit_step;
      end
    end

    assign transit_flops[t] = {restart_pending[t], sample_pending[t], length_q, step_q};
  end

  // visit inputs, taken at the state read
  logic visit_taken;

  assign fill_query_trib = visit_trib;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_taken <= 1'b0;
    end else begin
      visit_taken <= visit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_valid) begin
      visit_transit <= transit_flops[visit_trib];
      visit_type <= trib_type[visit_trib];
    end
  end

  // fill less the words already released, at cycle 1
  // A release stays owed from the pacer's request queue until the read
  // pointer that the fill was sampled with has moved past its word, so the
  // pop in flight is counted too.
  logic [4:0]        owed_queued;
  logic signed [7:0] sample;

  assign owed_queued = queued_releases + {4'd0, queued_advance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= 8'sd0;
    end else if (visit_taken) begin
      sample <= 8'(fill_words) - 8'(fill_target) - 8'(owed_queued);
    end
  end

  // credit from S1 as read, at cycle 2
  logic signed [9:0]  phase_error;
  logic signed [16:0] phase_scaled;

  assign phase_error  = 10'(sample) - $signed({2'b00, credit});
  assign phase_scaled = 17'(phase_error) <<< fill_shift;
  assign phase_sample = (phase_scaled[16] != phase_scaled[15]) ? {phase_scaled[16], {15{~phase_scaled[16]}}}
                                                                : phase_scaled[15:0];

  always_ff @(posedge clk) begin
    if (visit_taken) begin
      visit_fill_empty <= fill_words == 6'd0;
      visit_write_ptr <= fill_write_ptr;
    end
  end

endmodule
