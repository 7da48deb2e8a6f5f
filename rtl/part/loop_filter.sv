module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // stages 3 and 5, the fraction bits of the sum, and y and F as read are not
  // needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:2]        stage_valid,
  input  logic signed [35:0] filter_sum,
  input  logic [63:0]        s0_row,
  input  logic [63:0]        s1_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]         filter_trib,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic [27:0]        nom_e1,
  input  logic [27:0]        nom_t1,
  input  logic [63:0]        trib_type,
  input  logic               release_room,
  input  logic [5:0]         wb_trib,
  output logic [63:0]        s0_next,
  output logic [63:0]        s1_next,
  output logic               release_valid,
  output logic [5:0]         release_trib
);

  logic                     hop_clock_2;
  logic                     hop_clock_4;
  logic                     hop_clock_6;
  logic [9:7]               stage_clock;
  logic [67:0]              carried_2;
  logic [67:0]              carried_4;
  logic [67:0]              carried_6;
  logic [35:0]              carried_8;
  logic signed [31:0]       integral;
  logic [7:0]               credit;
  logic [27:0]              phase;
  logic signed [20:0]       scaled;
  logic signed [20:0]       scaled_7;
  logic signed [20:0]       scaled_8;
  logic signed [20:0]       integral_step_7;
  logic signed [20:0]       proportional_7;
  logic signed [32:0]       integral_sum;
  logic signed [31:0]       integral_8;
  logic [27:0]              nominal_8;
  logic signed [34:0]       frequency_sum;
  logic [27:0]              frequency_9;
  logic [28:0]              phase_sum;
  logic                     carry;
  logic                     credit_nonzero;
  logic                     credit_full;
  logic [7:0]               credit_up;
  logic [7:0]               credit_down;
  logic                     release_now;
  logic [7:0]               credit_next;

  // stages that load in a visit's cycle only
  clock_gate u_hop_gate_2 (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .gclk(hop_clock_2)
  );

  clock_gate u_hop_gate_4 (
    .clk(clk),
    .enable(stage_valid[4]),
    .scan_en(scan_en),
    .gclk(hop_clock_4)
  );

  clock_gate u_hop_gate_6 (
    .clk(clk),
    .enable(stage_valid[6]),
    .scan_en(scan_en),
    .gclk(hop_clock_6)
  );

  for (genvar k = 7; k <= 9; k++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[k]),
      .scan_en(scan_en),
      .gclk(stage_clock[k])
    );
  end

  // every stage holds its visit for two cycles, so the integral, credit and
  // phase read at stage 2 reach stages 8 and 10 in two-cycle steps
  always_ff @(posedge hop_clock_2) begin
    carried_2 <= {s0_row[31:0], s1_row[63:56], s1_row[27:0]};
  end

  always_ff @(posedge hop_clock_4) begin
    carried_4 <= carried_2;
  end

  always_ff @(posedge hop_clock_6) begin
    carried_6 <= carried_4;
  end

  always_ff @(posedge stage_clock[8]) begin
    carried_8 <= carried_6[35:0];
  end

  assign integral = carried_6[67:36];
  assign credit = carried_8[35:28];
  assign phase = carried_8[27:0];

  // scaling and gain shifts
  // ten products shifted right by 15 always fit in 21 bits, so y needs no
  // saturation
  assign scaled = filter_sum[35:15];

  always_ff @(posedge stage_clock[7]) begin
    scaled_7 <= scaled;
    integral_step_7 <= scaled >>> ki;
    proportional_7 <= scaled >>> kp;
  end

  // integrator
  assign integral_sum = 33'(integral) + 33'(integral_step_7);

  always_ff @(posedge stage_clock[8]) begin
    scaled_8 <= scaled_7;
    if (integral_sum[32] != integral_sum[31]) begin
      integral_8 <= {integral_sum[32], {31{~integral_sum[32]}}};
    end else begin
      integral_8 <= integral_sum[31:0];
    end
    if (trib_type[filter_trib]) begin
      nominal_8 <= nom_t1;
    end else begin
      nominal_8 <= nom_e1;
    end
  end

  // nco frequency
  // the offset is not saturated on its own, because nominal lies in 0 to
  // 2^28 - 1 and the exact offset clamps to the same frequency
  assign frequency_sum = 35'(nominal_8) + 35'(proportional_7) + 35'(integral_8);

  always_ff @(posedge stage_clock[9]) begin
    if (frequency_sum[34]) begin
      frequency_9 <= '0;
    end else if (frequency_sum[33:28] != 6'd0) begin
      frequency_9 <= '1;
    end else begin
      frequency_9 <= frequency_sum[27:0];
    end
  end

  // phase, credit and release
  assign phase_sum = {1'b0, phase} + {1'b0, frequency_9};
  assign carry = phase_sum[28];
  assign credit_nonzero = (credit != 8'd0);
  assign credit_full = (credit == 8'd255);
  assign credit_up = credit_full ? credit : credit + 8'd1;
  assign credit_down = credit - 8'd1;
  assign release_now = release_room & (carry | credit_nonzero);

  always_comb begin
    case ({carry, release_now})
      2'b11: credit_next = credit_full ? credit_down : credit;
      2'b10: credit_next = credit_up;
      2'b01: credit_next = credit_down;
      default: credit_next = credit;
    endcase
  end

  assign s0_next = {32'(scaled_8), integral_8};
  assign s1_next = {credit_next, frequency_9, phase_sum[27:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= stage_valid[10] & release_now;
    end
  end

  assign release_trib = wb_trib;

endmodule
