module reset_source #(
  parameter int MinCycles = 16,
  parameter bit FallingEdge = 1'b0
) (
  input  logic clk,
  input  logic request,
  output logic rst_n
);

  logic       release_allowed;
  logic       next_rst_n;
  logic [4:0] low_cycles = '0;
  logic [4:0] next_low_cycles;

  initial rst_n = 1'b0;

  // A reset, the first included, is released only after MinCycles cycles low.
  assign release_allowed = rst_n || low_cycles >= 5'(MinCycles - 1);
  assign next_rst_n = release_allowed ? !request : 1'b0;
  assign next_low_cycles = release_allowed ? 5'd0 : low_cycles + 5'd1;

  // A register with an asynchronous reset must see the release a moment
  // after a rising edge, as from the reset synchronizer, and not at the
  // edge itself. Where the proof models both clock edges, the reset
  // therefore changes on the falling edge.
  if (FallingEdge) begin : g_falling
    always_ff @(negedge clk) begin
      rst_n <= next_rst_n;
      low_cycles <= next_low_cycles;
    end
  end else begin : g_rising
    always_ff @(posedge clk) begin
      rst_n <= next_rst_n;
      low_cycles <= next_low_cycles;
    end
  end

endmodule
