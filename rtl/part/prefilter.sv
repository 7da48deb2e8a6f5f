module prefilter #(
  parameter int TAPS = 8
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [6:2]          stage_valid,
  input  logic [15:0]         sample,
  // the oldest tap and the coefficients above TAPS are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16*TAPS-1:0]  tap_row,
  input  logic [159:0]        coef_flat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16*TAPS-1:0]  tap_row_next,
  output logic signed [35:0]  filter_sum
);

  logic [6:2]           stage_clock;
  logic [32*TAPS-1:0]   products;

  if (TAPS < 4 || TAPS > 10) begin : g_illegal
    $error("TAPS must be 4 to 10");
  end

  for (genvar k = 2; k <= 6; k++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[k]),
      .scan_en(scan_en),
      .gclk(stage_clock[k])
    );
  end

  // tap bank, registered multipliers and adder tree as in "Declarative
  // programming language simplifies hardware design", sections 4 to 6.2, with
  // the tap bank kept as one stored row per tributary

  // newest sample enters at tap 0, the oldest tap drops out
  assign tap_row_next = {tap_row[16*TAPS-17:0], sample};

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    prefilter_mult u_mult (
      .clk_partial(stage_clock[2]),
      .clk_product(stage_clock[3]),
      .tap(tap_row_next[16*j+:16]),
      .coef(coef_flat[16*j+:16]),
      .product(products[32*j+:32])
    );
  end

  adder_tree #(
    .INPUTS(TAPS),
    .WIDTH(32)
  ) u_tree (
    .clk_first(stage_clock[4]),
    .clk_second(stage_clock[5]),
    .clk_third(stage_clock[6]),
    .operands(products),
    .sum(filter_sum)
  );

endmodule
