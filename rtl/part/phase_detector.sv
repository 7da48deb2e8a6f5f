module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_sop,
  input  logic [31:0]        in_rtp_ts,
  input  logic [31:0]        in_arr_ts,
  input  logic               in_ts_valid,

  input  logic               commit_valid,
  input  logic [5:0]         commit_trib,

  input  logic [5:0]         fill_target,
  input  logic [2:0]         fill_shift,
  input  logic [31:0]        lat_target,

  input  logic               visit_valid,
  input  logic [5:0]         visit_trib,
  output logic [5:0]         fill_query_trib,
  input  logic [5:0]         fill_words,
  output logic signed [15:0] sample
);

  // latency deviation of the packet in flight
  logic        stamp_valid;
  logic [31:0] transit;
  logic        transit_valid;
  logic [31:0] deviation_wide;
  logic        deviation_valid;
  logic [15:0] deviation_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else if (in_valid && in_sop) begin
      stamp_valid <= in_ts_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sop) begin
      transit <= in_arr_ts - in_rtp_ts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_valid   <= 1'b0;
      deviation_valid <= 1'b0;
    end else begin
      transit_valid   <= stamp_valid;
      deviation_valid <= transit_valid;
    end
  end

  always_ff @(posedge clk) begin
    deviation_wide <= transit - lat_target;
  end

  always_ff @(posedge clk) begin
    if (deviation_wide[31] && deviation_wide[30:15] != 16'hFFFF) begin
      deviation_pending <= 16'h8000;
    end else if (!deviation_wide[31] && deviation_wide[30:15] != 16'h0000) begin
      deviation_pending <= 16'h7FFF;
    end else begin
      deviation_pending <= deviation_wide[15:0];
    end
  end

  // per-tributary deviation, one clock gate per tributary
  logic [15:0] deviation [64];
  logic        deviation_write;

  assign deviation_write = commit_valid && deviation_valid;

  for (genvar t = 0; t < 64; t++) begin : g_deviation
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (deviation_write && commit_trib == t)),
      .scan_en(scan_en),
      .gclk(gated_clk)
    );

    logic [15:0] deviation_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        deviation_q <= 16'd0;
      end else begin
        deviation_q <= deviation_pending;
      end
    end

    assign deviation[t] = deviation_q;
  end

  // sample at the visit
  logic               visit_deviation_valid;
  logic signed [15:0] visit_deviation;

  assign fill_query_trib = visit_trib;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_deviation_valid <= 1'b0;
    end else begin
      visit_deviation_valid <= visit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_valid) begin
      visit_deviation <= deviation[visit_trib];
    end
  end

  logic signed [6:0]  fill_error;
  logic signed [13:0] fill_term;
  logic signed [16:0] sample_wide;

  assign fill_error  = $signed({1'b0, fill_words}) - $signed({1'b0, fill_target});
  assign fill_term   = 14'(fill_error) <<< fill_shift;
  assign sample_wide = 17'(fill_term) + 17'(visit_deviation);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= 16'sd0;
    end else if (visit_deviation_valid) begin
      if (sample_wide > 17'sd32767) begin
        sample <= 16'sh7FFF;
      end else if (sample_wide < -17'sd32768) begin
        sample <= 16'sh8000;
      end else begin
        sample <= sample_wide[15:0];
      end
    end
  end

endmodule
