module distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ing_valid,
  input  logic             ing_sop,
  input  logic             ing_eop,
  input  logic             ing_err,
  input  logic [7:0]       ing_trib,
  input  logic [3:0]       ing_len,
  input  logic [15:0]      ing_seq,
  input  logic [31:0]      ing_rtp_ts,
  input  logic [31:0]      ing_arr_ts,
  input  logic             ing_ts_valid,
  input  logic [63:0]      ing_data,

  output logic [3:0]       in_valid,
  output logic [3:0]       in_sop,
  output logic [3:0]       in_eop,
  output logic [3:0]       in_err,
  output logic [3:0][5:0]  in_trib,
  output logic [3:0][3:0]  in_len,
  output logic [3:0][15:0] in_seq,
  output logic [3:0][31:0] in_rtp_ts,
  output logic [3:0][31:0] in_arr_ts,
  output logic [3:0]       in_ts_valid,
  output logic [3:0][63:0] in_data
);

  logic [3:0] select;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      select[p] = ing_valid && ing_trib[7:6] == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= select;
    end
  end

  // one register set per partition, loaded only for its own words
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic gclk;

    clock_gate u_gate (
      .clk(clk),
      .enable(select[p]),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    logic        sop;
    logic        eop;
    logic        err;
    logic [5:0]  trib;
    logic [3:0]  len;
    logic [15:0] seq;
    logic [31:0] rtp_ts;
    logic [31:0] arr_ts;
    logic        ts_valid;
    logic [63:0] data;

    always_ff @(posedge gclk) begin
      sop <= ing_sop;
      eop <= ing_eop;
      err <= ing_err;
      trib <= ing_trib[5:0];
      len <= ing_len;
      seq <= ing_seq;
      rtp_ts <= ing_rtp_ts;
      arr_ts <= ing_arr_ts;
      ts_valid <= ing_ts_valid;
      data <= ing_data;
    end

    assign in_sop[p] = sop;
    assign in_eop[p] = eop;
    assign in_err[p] = err;
    assign in_trib[p] = trib;
    assign in_len[p] = len;
    assign in_seq[p] = seq;
    assign in_rtp_ts[p] = rtp_ts;
    assign in_arr_ts[p] = arr_ts;
    assign in_ts_valid[p] = ts_valid;
    assign in_data[p] = data;
  end

endmodule
