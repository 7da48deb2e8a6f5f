module realign_miter (
  input  logic        reset_request,
  input  logic        accept,
  input  logic [63:0] data,
  input  logic        sob,
  input  logic        eob
);

  logic clk;
  logic rst_n;

  formal_clock u_clock (
    .clk(clk)
  );

  reset_source #(
    .FallingEdge(1'b1)
  ) u_reset (
    .clk(clk),
    .request(reset_request),
    .rst_n(rst_n)
  );

  // both copies on the same inputs
  logic        original_lookup_valid;
  logic [7:0]  original_lookup_index;
  logic        original_window_valid;
  logic        original_window_header;
  logic        original_window_sob;
  logic        original_window_eob;
  logic [63:0] original_window_data;
  logic        mutant_lookup_valid;
  logic [7:0]  mutant_lookup_index;
  logic        mutant_window_valid;
  logic        mutant_window_header;
  logic        mutant_window_sob;
  logic        mutant_window_eob;
  logic [63:0] mutant_window_data;

  xgem_realign original (
    .clk(clk),
    .rst_n(rst_n),
    .accept(accept),
    .data(data),
    .sob(sob),
    .eob(eob),
    .lookup_valid(original_lookup_valid),
    .lookup_index(original_lookup_index),
    .window_valid(original_window_valid),
    .window_header(original_window_header),
    .window_sob(original_window_sob),
    .window_eob(original_window_eob),
    .window_data(original_window_data)
  );

  xgem_realign_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .accept(accept),
    .data(data),
    .sob(sob),
    .eob(eob),
    .lookup_valid(mutant_lookup_valid),
    .lookup_index(mutant_lookup_index),
    .window_valid(mutant_window_valid),
    .window_header(mutant_window_header),
    .window_sob(mutant_window_sob),
    .window_eob(mutant_window_eob),
    .window_data(mutant_window_data)
  );

  // The registers without a reset are the same flops in both copies, so
  // they start from one arbitrary value. The mutant's window_valid is not
  // among them and starts from its own.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (original.word_data == mutant.word_data);
      assume (original.previous_low == mutant.previous_low);
      assume (original.window_data == mutant.window_data);
    end
  end

  // The mutant's window_valid catches up at the first clock edge in reset.
  logic reset_edge_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edge_seen <= !rst_n;
  end

  // The lemmas below only make the property inductive. A run that is
  // meant to fail leaves them out, so that the property alone is seen to
  // fail.
`ifdef PROPERTY_ONLY
  `define LEMMA(condition)
`else
  `define LEMMA(condition) assert (condition);
`endif

  // state of both copies
  always_comb begin
    `LEMMA(original.word_valid == mutant.word_valid)
    `LEMMA(original.word_sob == mutant.word_sob)
    `LEMMA(original.word_eob == mutant.word_eob)
    `LEMMA(original.word_data == mutant.word_data)
    `LEMMA(original.in_burst == mutant.in_burst)
    `LEMMA(original.words_to_header == mutant.words_to_header)
    `LEMMA(original.offset == mutant.offset)
    `LEMMA(original.previous_low == mutant.previous_low)
    `LEMMA(original.window_header == mutant.window_header)
    `LEMMA(original.window_sob == mutant.window_sob)
    `LEMMA(original.window_eob == mutant.window_eob)
    `LEMMA(original.window_data == mutant.window_data)
    if (rst_n || reset_edge_seen) begin
      `LEMMA(original.window_valid == mutant.window_valid)
    end
  end

  // every output out of reset
  always_comb begin
    if (rst_n) begin
      assert (original_lookup_valid == mutant_lookup_valid);
      assert (original_lookup_index == mutant_lookup_index);
      assert (original_window_valid == mutant_window_valid);
      assert (original_window_header == mutant_window_header);
      assert (original_window_sob == mutant_window_sob);
      assert (original_window_eob == mutant_window_eob);
      assert (original_window_data == mutant_window_data);
    end
  end

endmodule
