module config_field #(
  parameter int          WIDTH = 32,
  parameter logic [31:0] RESET = 32'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n || write),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= RESET[WIDTH-1:0];
    end else begin
      value <= wdata;
    end
  end

endmodule
