module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // latch open while clk is low, as in the gating cell
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch <= enable || scan_en;
    end
  end

  assign gclk = clk && enable_latch;

endmodule
