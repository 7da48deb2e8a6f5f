module part_access #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         mon_valid,
  output logic [31:0]  mon_rdata,

  output logic [5:0]   fill_target,
  output logic [2:0]   fill_shift,
  output logic [3:0]   kp,
  output logic [4:0]   ki,
  output logic [27:0]  nom_e1,
  output logic [27:0]  nom_t1,
  output logic [63:0]  trib_type,
  output logic [159:0] coef_flat,
  output logic         ref_restart,
  output logic         snap_arm,
  output logic [5:0]   snap_sel,

  input  logic         snap_done,
  input  logic [63:0]  snap_s0_a,
  input  logic [63:0]  snap_s1_a,
  input  logic [31:0]  snap_cycle_a,
  input  logic [31:0]  snap_round_a,
  input  logic [63:0]  snap_s0_b,
  input  logic [63:0]  snap_s1_b,
  input  logic [31:0]  snap_cycle_b,
  input  logic [31:0]  snap_round_b,
  input  logic         ev_overflow,
  input  logic         ev_underflow,
  input  logic [2:0]   ev_seq_gap,
  input  logic         ev_aborted
);

  // The boundary registers are written out here as desync_part has them,
  // because the whole partition is too large for the proof.
  logic        reset_n;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr  <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  part_regs #(.TAPS(TAPS)) u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(1'b0),
    .cfg_valid(access_valid),
    .cfg_write(access_write),
    .cfg_addr(access_addr),
    .cfg_wdata(access_wdata),
    .mon_valid(mon_valid),
    .mon_rdata(mon_rdata),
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

endmodule
