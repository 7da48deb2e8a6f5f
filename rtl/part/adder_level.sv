module adder_level #(
  parameter int COUNT = 8,
  parameter int WIDTH = 32,
  parameter bit MERGE_THREE = 1'b0,
  localparam int SUMS = MERGE_THREE ? 1 : (COUNT + 1) / 2,
  localparam int SUM_WIDTH = MERGE_THREE ? WIDTH + 2 : WIDTH + 1
) (
  input  logic                          clk,
  input  logic [COUNT*WIDTH-1:0]        operands,
  output logic [SUMS*SUM_WIDTH-1:0]     sums
);

  logic signed [SUM_WIDTH-1:0] extended [COUNT];

  for (genvar i = 0; i < COUNT; i++) begin : g_extend
    assign extended[i] = SUM_WIDTH'($signed(operands[WIDTH*i+:WIDTH]));
  end

  if (MERGE_THREE) begin : g_three
    always_ff @(posedge clk) begin
      sums <= extended[0] + extended[1] + extended[2];
    end
  end else begin : g_pairs
    for (genvar i = 0; i < COUNT / 2; i++) begin : g_pair
      always_ff @(posedge clk) begin
        sums[SUM_WIDTH*i+:SUM_WIDTH] <= extended[2*i] + extended[2*i+1];
      end
    end

    // odd leftover is registered to stay aligned
    if (COUNT % 2 == 1) begin : g_leftover
      always_ff @(posedge clk) begin
        sums[SUM_WIDTH*(SUMS-1)+:SUM_WIDTH] <= extended[COUNT-1];
      end
    end
  end

endmodule
