module adder_tree #(
  parameter int INPUTS = 8,
  parameter int WIDTH = 32
) (
  input  logic                    clk_first,
  input  logic                    clk_second,
  input  logic                    clk_third,
  input  logic [INPUTS*WIDTH-1:0] operands,
  output logic signed [WIDTH+3:0] sum
);

  // three levels for every legal count: nine or ten operands leave three sums
  // after the second level, and the third level adds all three to keep the
  // latency fixed
  localparam int FIRST_SUMS = (INPUTS + 1) / 2;
  localparam int SECOND_SUMS = (FIRST_SUMS + 1) / 2;
  localparam bit MERGE_THREE = (SECOND_SUMS == 3);
  localparam int THIRD_WIDTH = MERGE_THREE ? WIDTH + 4 : WIDTH + 3;

  logic [FIRST_SUMS*(WIDTH+1)-1:0]  first_sums;
  logic [SECOND_SUMS*(WIDTH+2)-1:0] second_sums;
  logic [THIRD_WIDTH-1:0]           third_sum;

  if (INPUTS < 4 || INPUTS > 12) begin : g_illegal
    $error("adder_tree takes 4 to 12 operands");
  end

  adder_level #(
    .COUNT(INPUTS),
    .WIDTH(WIDTH),
    .MERGE_THREE(1'b0)
  ) u_first (
    .clk(clk_first),
    .operands(operands),
    .sums(first_sums)
  );

  adder_level #(
    .COUNT(FIRST_SUMS),
    .WIDTH(WIDTH + 1),
    .MERGE_THREE(1'b0)
  ) u_second (
    .clk(clk_second),
    .operands(first_sums),
    .sums(second_sums)
  );

  adder_level #(
    .COUNT(SECOND_SUMS),
    .WIDTH(WIDTH + 2),
    .MERGE_THREE(MERGE_THREE)
  ) u_third (
    .clk(clk_third),
    .operands(second_sums),
    .sums(third_sum)
  );

  assign sum = (WIDTH + 4)'($signed(third_sum));

endmodule
