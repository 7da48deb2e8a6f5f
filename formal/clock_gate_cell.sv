module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic latch_input;
  logic enable_latch;

  assign latch_input = GATE | SCE;

  always_latch begin
    if (!CLK) begin
      enable_latch = latch_input;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
