module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // no clear of its own, so the output asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
