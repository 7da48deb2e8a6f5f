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
  input  logic signed [9:0]  deviation,
  input  logic [9:0]         age,
  input  logic [2:0]         longest,
  input  logic               fresh,
  input  logic               restart,
  input  logic               reference_ok,
  input  logic               fill_empty,
  input  logic               trib_type,
  input  logic [2:0]         fill_shift,
  input  logic [3:0]         kp,
  input  logic [4:0]         ki,
  input  logic [27:0]        nom_e1,
  input  logic [27:0]        nom_t1,
  input  logic               release_room,
  input  logic [5:0]         wb_trib,
  output logic [63:0]        s0_next,
  output logic [63:0]        s1_next,
  output logic               release_valid,
  output logic               release_ais,
  output logic               release_take,
  output logic [5:0]         release_trib
);

  logic                     hop_clock_2;
  logic                     hop_clock_4;
  logic                     hop_clock_6;
  logic [9:7]               stage_clock;
  logic [71:0]              carried_2;
  logic [71:0]              carried_4;
  logic [71:0]              carried_6;
  logic [37:0]              carried_8;
  logic signed [9:0]        deviation_2;
  logic [9:0]               age_2;
  logic [2:0]               longest_2;
  logic signed [20:0]       correction_4;
  logic signed [13:0]       correction_term_6;
  logic                     age_capped_4;
  logic                     age_capped_6;
  logic                     run;
  logic                     keep;
  logic                     may_start;
  logic                     type_2;
  logic                     keep_6;
  logic                     may_start_6;
  logic                     fill_nonzero_6;
  logic                     fill_nonzero_8;
  logic                     type_6;
  logic signed [31:0]       integral;
  logic                     run_7;
  logic                     run_8;
  logic [7:0]               credit;
  logic [27:0]              phase;
  logic [20:0]              deviation_offset;
  logic [20:0]              deviation_term_1;
  logic [20:0]              deviation_term_2;
  logic [20:0]              deviation_term_3;
  logic [20:0]              age_wide;
  logic [9:0]               age_inverse;
  logic [20:0]              age_term_1;
  logic [20:0]              age_term_2;
  logic [2:0]               longest_inverse;
  logic [20:0]              length_term;
  logic [20:0]              correction_offset;
  logic [20:0]              correction;
  logic signed [20:0]       scaled;
  logic signed [21:0]       error_sum;
  logic                     error_small;
  logic                     run_next;
  logic signed [32:0]       integral_sum;
  logic signed [21:0]       error_7;
  logic signed [31:0]       integral_7;
  logic [27:0]              nominal;
  logic signed [36:0]       proportional;
  logic signed [37:0]       frequency_sum;
  logic signed [37:0]       frequency_8;
  logic signed [21:0]       error_8;
  logic signed [31:0]       integral_8;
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

  // Mode as read from S0. A running tributary keeps running unless the
  // reference restarts or its queue ran empty without a commit, and a waiting
  // one may start with the reference taken, a queue not empty and a small y.
  assign run = s0_row[63];
  assign keep = run && !restart && !(fill_empty && !fresh);
  assign may_start = !run && reference_ok && !fill_empty;

  // every stage holds its visit for two cycles, so the mode, integral, credit
  // and phase taken at stage 2 reach stages 8 and 10 in two-cycle steps
  always_ff @(posedge hop_clock_2) begin
    carried_2 <= {keep, may_start, !fill_empty, trib_type, s0_row[31:0], s1_row[63:56], s1_row[27:0]};
    deviation_2 <= deviation;
    age_2 <= age;
    longest_2 <= longest;
  end

  always_ff @(posedge hop_clock_4) begin
    carried_4 <= carried_2;
    correction_4 <= correction;
    age_capped_4 <= age_2 == 10'd1023;
  end

  always_ff @(posedge hop_clock_6) begin
    carried_6 <= carried_4;
    correction_term_6 <= 14'((correction_4 >>> 7) >>> (3'd7 - fill_shift));
    age_capped_6 <= age_capped_4;
  end

  always_ff @(posedge stage_clock[8]) begin
    carried_8 <= {fill_nonzero_6, run_7, carried_6[35:0]};
  end

  assign type_2 = carried_2[68];
  assign keep_6 = carried_6[71];
  assign may_start_6 = carried_6[70];
  assign fill_nonzero_6 = carried_6[69];
  assign type_6 = carried_6[68];
  assign integral = carried_6[67:36];
  assign fill_nonzero_8 = carried_8[37];
  assign run_8 = carried_8[36];
  assign credit = carried_8[35:28];
  assign phase = carried_8[27:0];

  // Phase error of the fill held after the last packet, in words (Q13):
  // d * (216 or 163) + age * (516 or 389) - (2 * longest + 1) * 4096, the
  // constants for E1 or T1 as shifts and adds in one sum. The deviation
  // enters offset by 512, and the age and length terms that are taken off
  // enter inverted, so every term is unsigned and one constant per type
  // removes the offsets.
  assign deviation_offset = 21'({~deviation_2[9], deviation_2[8:0]});
  assign deviation_term_1 = type_2 ? deviation_offset << 5 : deviation_offset << 6;
  assign deviation_term_2 = type_2 ? deviation_offset << 1 : deviation_offset << 4;
  assign deviation_term_3 = type_2 ? deviation_offset : deviation_offset << 3;

  assign age_wide = 21'(age_2);
  assign age_inverse = ~age_2;
  assign age_term_1 = type_2 ? 21'(age_inverse) << 7 : 21'd0;
  assign age_term_2 = type_2 ? age_wide : 21'd0;
  assign longest_inverse = ~longest_2;
  assign length_term = 21'(longest_inverse) << 13;
  assign correction_offset = type_2 ? 21'd275840 : 21'd172032;

  assign correction = (deviation_offset << 7) + deviation_term_1 + deviation_term_2 + deviation_term_3
                      + (age_wide << 9) + (age_wide << 2) + age_term_1 + age_term_2 + length_term
                      - correction_offset;

  // error, mode and integrator
  // ten products shifted right by 15 always fit in 21 bits, so y needs no
  // saturation
  assign scaled = filter_sum[35:15];
  assign error_sum = 22'(scaled) + 22'(correction_term_6);
  assign error_small = error_sum[21:1] == 21'd0 || error_sum == -22'sd1;
  assign run_next = keep_6 || (may_start_6 && error_small);
  assign integral_sum = 33'(integral) + 33'(error_sum);

  // Once the age stops at its cap the age term no longer adds back the words
  // due, so a hold of the egress in a packet gap would wind the integrator.
  // The integrator holds and P is 0 until the next commit.
  always_ff @(posedge stage_clock[7]) begin
    error_7 <= error_sum;
    run_7 <= run_next;
    if (!run_next || age_capped_6) begin
      integral_7 <= integral;
    end else if (integral_sum[32] != integral_sum[31]) begin
      integral_7 <= {integral_sum[32], {31{~integral_sum[32]}}};
    end else begin
      integral_7 <= integral_sum[31:0];
    end
  end

  // gains
  assign nominal = type_6 ? nom_t1 : nom_e1;
  assign proportional = (fill_nonzero_6 && !age_capped_6) ? 37'(error_7) <<< kp : 37'sd0;
  assign frequency_sum = 38'(nominal) + 38'(proportional) + 38'(integral_7 >>> ki);

  always_ff @(posedge stage_clock[8]) begin
    frequency_8 <= frequency_sum;
    error_8 <= error_7;
    integral_8 <= integral_7;
  end

  // nco frequency, the exact sum clamped
  always_ff @(posedge stage_clock[9]) begin
    if (frequency_8[37]) begin
      frequency_9 <= '0;
    end else if (frequency_8[36:28] != 9'd0) begin
      frequency_9 <= '1;
    end else begin
      frequency_9 <= frequency_8[27:0];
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

  assign s0_next = {run_8, 31'(error_8), integral_8};
  assign s1_next = {credit_next, frequency_9, phase_sum[27:0]};

  // A tributary that waits plays AIS, and its release takes a word from the
  // queue only if the visit found the queue not empty, since a packet that
  // commits after the visit must keep its first word for the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= stage_valid[10] & release_now;
    end
  end

  always_ff @(posedge clk) begin
    release_ais <= ~run_8;
    release_take <= run_8 | fill_nonzero_8;
  end

  assign release_trib = wb_trib;

endmodule
