module prefilter_mult (
  input  logic               clk_partial,
  input  logic               clk_product,
  input  logic signed [15:0] tap,
  input  logic [15:0]        coef,
  output logic signed [31:0] product
);

  logic signed [23:0] partial_high;
  logic signed [23:0] partial_low;
  logic signed [8:0]  coef_low;

  // one product per coefficient byte
  assign coef_low = {1'b0, coef[7:0]};

  always_ff @(posedge clk_partial) begin
    partial_high <= 24'(tap) * 24'($signed(coef[15:8]));
    partial_low <= 24'(tap) * 24'(coef_low);
  end

  // high byte weighs 256
  always_ff @(posedge clk_product) begin
    product <= {partial_high + (partial_low >>> 8), partial_low[7:0]};
  end

endmodule
