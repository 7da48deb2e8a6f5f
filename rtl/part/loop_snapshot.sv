module loop_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        snap_arm,
  input  logic [5:0]  snap_sel,
  input  logic        wb_valid,
  input  logic [5:0]  wb_trib,
  input  logic [63:0] wb_s0,
  input  logic [63:0] wb_s1,
  input  logic [31:0] wb_round,
  output logic        snap_done,
  output logic [63:0] snap_s0_a,
  output logic [63:0] snap_s1_a,
  output logic [31:0] snap_cycle_a,
  output logic [31:0] snap_round_a,
  output logic [63:0] snap_s0_b,
  output logic [63:0] snap_s1_b,
  output logic [31:0] snap_cycle_b,
  output logic [31:0] snap_round_b
);

  logic         armed;
  logic         second;
  logic         selected;
  logic         capture_a;
  logic         capture_b;
  logic         capture_a_clock;
  logic         capture_b_clock;
  logic [31:0]  cycle_count;
  logic [191:0] held_a;
  logic [191:0] held_b;

  // free-running cycle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // a write-back in the arming cycle is skipped, and the capture starts at the
  // following visit
  assign selected = armed & ~snap_arm & wb_valid & (wb_trib == snap_sel);
  assign capture_a = selected & ~second;
  assign capture_b = selected & second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      second <= 1'b0;
      snap_done <= 1'b0;
    end else if (snap_arm) begin
      armed <= 1'b1;
      second <= 1'b0;
      snap_done <= 1'b0;
    end else if (capture_a) begin
      second <= 1'b1;
    end else if (capture_b) begin
      armed <= 1'b0;
      second <= 1'b0;
      snap_done <= 1'b1;
    end
  end

  // captured rows
  clock_gate u_capture_a_gate (
    .clk(clk),
    .enable(capture_a),
    .scan_en(scan_en),
    .gclk(capture_a_clock)
  );

  clock_gate u_capture_b_gate (
    .clk(clk),
    .enable(capture_b),
    .scan_en(scan_en),
    .gclk(capture_b_clock)
  );

  always_ff @(posedge capture_a_clock) begin
    held_a <= {wb_s0, wb_s1, cycle_count, wb_round};
  end

  always_ff @(posedge capture_b_clock) begin
    held_b <= {wb_s0, wb_s1, cycle_count, wb_round};
  end

  // the held rows read as zero until done, which also gives their reset value
  // without a reset on the wide registers
  assign {snap_s0_a, snap_s1_a, snap_cycle_a, snap_round_a} = snap_done ? held_a : '0;
  assign {snap_s0_b, snap_s1_b, snap_cycle_b, snap_round_b} = snap_done ? held_b : '0;

endmodule
