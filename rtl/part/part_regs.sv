module part_regs #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  localparam logic [7:0] AddrFillTarget = 8'h01;
  localparam logic [7:0] AddrFillShift  = 8'h02;
  localparam logic [7:0] AddrKp         = 8'h04;
  localparam logic [7:0] AddrKi         = 8'h05;
  localparam logic [7:0] AddrNomE1      = 8'h06;
  localparam logic [7:0] AddrNomT1      = 8'h07;
  localparam logic [7:0] AddrTypeLo     = 8'h08;
  localparam logic [7:0] AddrTypeHi     = 8'h09;
  localparam logic [7:0] AddrRefRestart = 8'h0A;
  localparam logic [7:0] AddrCoef       = 8'h10;
  localparam logic [7:0] AddrSnapSel    = 8'h20;

  logic write_access;

  assign write_access = cfg_valid && cfg_write;

  // settings
  config_field #(.WIDTH(6), .RESET(32'd16)) u_fill_target (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrFillTarget),
    .wdata(cfg_wdata[5:0]), .value(fill_target)
  );

  config_field #(.WIDTH(3), .RESET(32'd4)) u_fill_shift (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrFillShift),
    .wdata(cfg_wdata[2:0]), .value(fill_shift)
  );

  config_field #(.WIDTH(4), .RESET(32'd11)) u_kp (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrKp),
    .wdata(cfg_wdata[3:0]), .value(kp)
  );

  config_field #(.WIDTH(5), .RESET(32'd5)) u_ki (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrKi),
    .wdata(cfg_wdata[4:0]), .value(ki)
  );

  config_field #(.WIDTH(28), .RESET(32'h0102_1C6C)) u_nom_e1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrNomE1),
    .wdata(cfg_wdata[27:0]), .value(nom_e1)
  );

  config_field #(.WIDTH(28), .RESET(32'h00C2_976D)) u_nom_t1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrNomT1),
    .wdata(cfg_wdata[27:0]), .value(nom_t1)
  );

  config_field #(.WIDTH(32), .RESET(32'd0)) u_type_lo (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrTypeLo),
    .wdata(cfg_wdata), .value(trib_type[31:0])
  );

  config_field #(.WIDTH(32), .RESET(32'd0)) u_type_hi (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(write_access && cfg_addr == AddrTypeHi),
    .wdata(cfg_wdata), .value(trib_type[63:32])
  );

  // reference restart, any write
  assign ref_restart = write_access && cfg_addr == AddrRefRestart;

  // prefilter coefficients
  for (genvar i = 0; i < 10; i++) begin : g_coef
    if (i < TAPS) begin : g_used
      config_field #(.WIDTH(16), .RESET(32'h1000)) u_coef (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .write(write_access && cfg_addr == AddrCoef + 8'(i)),
        .wdata(cfg_wdata[15:0]), .value(coef_flat[16*i +: 16])
      );
    end else begin : g_unused
      assign coef_flat[16*i +: 16] = 16'd0;
    end
  end

  // snapshot selection
  logic snap_write;

  assign snap_write = write_access && cfg_addr == AddrSnapSel;

  config_field #(.WIDTH(6), .RESET(32'd0)) u_snap_sel (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .write(snap_write),
    .wdata(cfg_wdata[5:0]), .value(snap_sel)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_arm <= 1'b0;
    end else begin
      snap_arm <= snap_write;
    end
  end

  // event counters
  logic [31:0] overflow_count;
  logic [31:0] underflow_count;
  logic [31:0] seq_gap_count;
  logic [31:0] aborted_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count  <= 32'd0;
      underflow_count <= 32'd0;
      seq_gap_count   <= 32'd0;
      aborted_count   <= 32'd0;
    end else begin
      overflow_count  <= overflow_count + {31'd0, ev_overflow};
      underflow_count <= underflow_count + {31'd0, ev_underflow};
      seq_gap_count   <= seq_gap_count + {29'd0, ev_seq_gap};
      aborted_count   <= aborted_count + {31'd0, ev_aborted};
    end
  end

  // read mux
  logic [31:0] coef_read;
  logic [31:0] read_data;

  always_comb begin
    coef_read = 32'd0;
    for (int i = 0; i < TAPS; i++) begin
      if (cfg_addr[3:0] == 4'(i)) begin
        coef_read = {16'd0, coef_flat[16*i +: 16]};
      end
    end
  end

  always_comb begin
    case (cfg_addr)
      8'h01:   read_data = {26'd0, fill_target};
      8'h02:   read_data = {29'd0, fill_shift};
      8'h04:   read_data = {28'd0, kp};
      8'h05:   read_data = {27'd0, ki};
      8'h06:   read_data = {4'd0, nom_e1};
      8'h07:   read_data = {4'd0, nom_t1};
      8'h08:   read_data = trib_type[31:0];
      8'h09:   read_data = trib_type[63:32];
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19:
               read_data = coef_read;
      8'h20:   read_data = {snap_done, 25'd0, snap_sel};
      8'h21:   read_data = snap_s0_a[31:0];
      8'h22:   read_data = snap_s0_a[63:32];
      8'h23:   read_data = snap_s1_a[31:0];
      8'h24:   read_data = snap_s1_a[63:32];
      8'h25:   read_data = snap_cycle_a;
      8'h26:   read_data = snap_round_a;
      8'h27:   read_data = snap_s0_b[31:0];
      8'h28:   read_data = snap_s0_b[63:32];
      8'h29:   read_data = snap_s1_b[31:0];
      8'h2A:   read_data = snap_s1_b[63:32];
      8'h2B:   read_data = snap_cycle_b;
      8'h2C:   read_data = snap_round_b;
      8'h30:   read_data = overflow_count;
      8'h31:   read_data = underflow_count;
      8'h32:   read_data = seq_gap_count;
      8'h33:   read_data = aborted_count;
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_valid <= 1'b0;
      mon_rdata <= 32'd0;
    end else begin
      mon_valid <= cfg_valid && !cfg_write;
      mon_rdata <= (cfg_valid && !cfg_write) ? read_data : 32'd0;
    end
  end

endmodule
