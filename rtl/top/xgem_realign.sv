module xgem_realign (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        accept,
  input  logic [63:0] data,
  input  logic        sob,
  input  logic        eob,

  output logic        lookup_valid,
  output logic [7:0]  lookup_index,

  output logic        window_valid,
  output logic        window_header,
  output logic        window_sob,
  output logic        window_eob,
  output logic [63:0] window_data
);

  // input register
  logic        word_valid;
  logic        word_sob;
  logic        word_eob;
  logic [63:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sob <= 1'b0;
      word_eob <= 1'b0;
    end else begin
      word_valid <= accept;
      word_sob <= accept & sob;
      word_eob <= accept & eob;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= data;
    end
  end

  // frame position
  // frames are 4-byte aligned, so every word completes exactly one 8-byte
  // window of the current frame. With offset set, that window starts at
  // byte 4 of the previous word.
  logic        in_burst;
  logic [11:0] words_to_header;
  logic        offset;
  logic [31:0] previous_low;

  logic        active;
  logic        at_header;
  logic        current_offset;
  logic [11:0] current_count;
  logic [63:0] window;
  logic [13:0] pli;
  logic [12:0] pli_dwords;
  logic [11:0] header_gap;

  assign active = word_sob | in_burst;
  assign current_offset = word_sob ? 1'b0 : offset;
  assign current_count = word_sob ? 12'd0 : words_to_header;
  assign at_header = word_valid & active & (current_count == 12'd0);
  assign window = current_offset ? {previous_low, word_data[63:32]} : word_data;

  // frame length L = 2 + ceil(PLI / 4) dwords, next header after
  // (L + 1 - offset) / 2 words
  assign pli = window[63:50];
  assign pli_dwords = 13'((15'(pli) + 15'd3) >> 2);
  assign header_gap = 12'((14'(pli_dwords) + 14'd1 - 14'(current_offset)) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      words_to_header <= '0;
      offset <= 1'b0;
    end else if (word_valid) begin
      in_burst <= active & ~word_eob;
      if (at_header) begin
        words_to_header <= header_gap;
        offset <= current_offset ^ pli_dwords[0];
      end else begin
        words_to_header <= current_count - 12'd1;
        offset <= current_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_low <= word_data[31:0];
    end
  end

  // flow-table lookup at Port-ID[7:0]
  assign lookup_valid = at_header;
  assign lookup_index = window[39:32];

  // window stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_header <= 1'b0;
      window_sob <= 1'b0;
      window_eob <= 1'b0;
    end else begin
      window_valid <= word_valid & active;
      window_header <= at_header;
      window_sob <= word_sob;
      window_eob <= word_eob;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      window_data <= window;
    end
  end

endmodule
