module loop_sequencer #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // the oldest tap drops out of the row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16*TAPS-1:0]   tap_row_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [52:32]         t0_next,
  input  logic [54:16]         t1_next,
  input  logic [63:0]          s0_next,
  input  logic [63:0]          s1_next,
  output logic                 clear_done,
  output logic                 visit_valid,
  output logic [5:0]           visit_trib,
  output logic [11:1]          stage_valid,
  output logic [16*TAPS-1:0]   tap_row,
  output logic [63:0]          t0_row,
  output logic [63:0]          t1_row,
  output logic [63:0]          s0_row,
  output logic [63:0]          s1_row,
  output logic                 wb_valid,
  output logic [5:0]           wb_trib,
  output logic [63:0]          wb_s0,
  output logic [63:0]          wb_s1,
  output logic [31:0]          wb_round
);

  // The next visit's shift drops the row's last tap, so three taps are
  // stored, two in T0 and one in T1. The bits above them hold the
  // tributary's loop state, which leaves no room for more taps.
  if (TAPS != 4) begin : g_illegal
    $error("loop_sequencer stores the loop state beside exactly 4 taps");
  end

  logic                     clearing;
  logic [5:0]               clear_row;
  logic                     visit_next;
  logic                     tap_enable;
  logic                     tap_write;
  logic [5:0]               tap_address;
  logic [54:0]              t1_wdata;
  // bits 47 to 49 of T0 are unused and written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [52:0]              t0_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]             tap_wdata;
  logic [127:0]             tap_rdata;
  logic                     tap_wdata_load;
  logic                     tap_wdata_clock;
  logic                     state_enable;
  logic                     state_write;
  logic [5:0]               state_address;
  logic [127:0]             state_wdata;
  logic                     state_wdata_load;
  logic                     state_wdata_clock;

  // clear, one row per cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
      clearing <= (clear_row != 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= ~clearing;
    end
  end

  // visits every second cycle
  assign visit_next = ~clearing & ~visit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_trib <= 6'd63;
      stage_valid <= '0;
    end else begin
      visit_valid <= visit_next;
      stage_valid <= {stage_valid[10:1], visit_valid};
      if (visit_next) begin
        visit_trib <= visit_trib + 6'd1;
      end
    end
  end

  // tap sram pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_enable <= 1'b0;
    end else begin
      tap_enable <= clearing | visit_next | stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    tap_write <= ~visit_next;
    if (clearing) begin
      tap_address <= clear_row;
    end else if (visit_next) begin
      tap_address <= visit_trib + 6'd1;
    end else begin
      tap_address <= visit_trib - 6'd1;
    end
  end

  assign tap_wdata_load = clearing | stage_valid[2];

  clock_gate u_tap_wdata_gate (
    .clk(clk),
    .enable(tap_wdata_load),
    .scan_en(scan_en),
    .gclk(tap_wdata_clock)
  );

  always_ff @(posedge tap_wdata_clock) begin
    if (clearing) begin
      t1_wdata <= '0;
      t0_wdata <= '0;
    end else begin
      t1_wdata <= {t1_next, tap_row_next[47:32]};
      t0_wdata <= {t0_next, tap_row_next[31:0]};
    end
  end

  assign tap_wdata = {9'd0, t1_wdata, 11'd0, t0_wdata[52:50], 3'd0, t0_wdata[46:0]};

  assign t0_row = tap_rdata[63:0];
  assign t1_row = tap_rdata[127:64];
  assign tap_row = {16'd0, t1_row[15:0], t0_row[31:0]};

  for (genvar i = 0; i < 2; i++) begin : g_tap
    sram_64x64 u_sram (
      .clk(clk),
      .en(tap_enable),
      .write(tap_write),
      .addr(tap_address),
      .wdata(tap_wdata[64*i+:64]),
      .rdata(tap_rdata[64*i+:64])
    );
  end


  // state sram pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_enable <= 1'b0;
    end else begin
      state_enable <= clearing | visit_next | stage_valid[10];
    end
  end

  always_ff @(posedge clk) begin
    state_write <= ~visit_next;
    if (clearing) begin
      state_address <= clear_row;
    end else if (visit_next) begin
      state_address <= visit_trib + 6'd1;
    end else begin
      state_address <= visit_trib - 6'd5;
    end
  end

  assign state_wdata_load = clearing | stage_valid[10];

  clock_gate u_state_wdata_gate (
    .clk(clk),
    .enable(state_wdata_load),
    .scan_en(scan_en),
    .gclk(state_wdata_clock)
  );

  always_ff @(posedge state_wdata_clock) begin
    if (clearing) begin
      state_wdata <= '0;
    end else begin
      state_wdata <= {s0_next, s1_next};
    end
  end

  sram_64x64 u_s0_sram (
    .clk(clk),
    .en(state_enable),
    .write(state_write),
    .addr(state_address),
    .wdata(state_wdata[127:64]),
    .rdata(s0_row)
  );

  sram_64x64 u_s1_sram (
    .clk(clk),
    .en(state_enable),
    .write(state_write),
    .addr(state_address),
    .wdata(state_wdata[63:0]),
    .rdata(s1_row)
  );

  // write-back to the snapshot
  assign wb_valid = stage_valid[11];
  assign wb_trib = state_address;
  assign wb_s0 = state_wdata[127:64];
  assign wb_s1 = state_wdata[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_round <= '0;
    end else if (wb_valid && (wb_trib == 6'd63)) begin
      wb_round <= wb_round + 32'd1;
    end
  end

  // read to write-back distance
  // the 11-deep history exists only in simulation, so its cost is accepted
  /* verilator lint_off TICKCOUNT */

  // Simulation starts from random register values, and the reset pipeline
  // can then pass short random pulses, so the checks wait for four
  // consecutive reset cycles.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles >= 3'd4) begin
      checks_armed <= 1'b1;
    end
  end
  state_latency_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $past(state_enable && !state_write, 11)
      |-> (state_enable && state_write && (state_address == $past(state_address, 11))));

  state_write_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (state_enable && state_write && clear_done)
      |-> $past(state_enable && !state_write, 11));
  /* verilator lint_on TICKCOUNT */

  tap_latency_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $past(tap_enable && !tap_write, 3)
      |-> (tap_enable && tap_write && (tap_address == $past(tap_address, 3))));

endmodule
