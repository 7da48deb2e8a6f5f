module hec_check (
  input  logic        clk,
  input  logic [63:0] header,
  output logic        ok
);

  localparam logic [11:0] GENERATOR = 12'h539;

  function automatic logic [11:0] remainder(input logic [50:0] message);
    logic [11:0] state;
    logic        feedback;
    state = '0;
    for (int i = 50; i >= 0; i--) begin
      feedback = message[i] ^ state[11];
      state = {state[10:0], 1'b0};
      if (feedback) begin
        state = state ^ GENERATOR;
      end
    end
    return state;
  endfunction

  logic syndrome_ok;
  logic parity_ok;

  assign syndrome_ok = remainder(header[63:13]) == header[12:1];
  assign parity_ok = ~^header;

  always_ff @(posedge clk) begin
    ok <= syndrome_ok & parity_ok;
  end

endmodule
