module ref_counter (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] ref_count,
  output logic        ref_valid
);

  // reference count, gray coded at its register
  logic [31:0] count_bin;
  logic [31:0] count_next;
  logic [31:0] count_gray;

  assign count_next = count_bin + 32'd1;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      count_bin <= '0;
      count_gray <= '0;
    end else begin
      count_bin <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // reset notice, two stages so that it leads the gray path
  logic ref_running;

  sync_2ff #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(ref_rst_n),
    .q(ref_running)
  );

  // gray count into clk
  logic [31:0] gray_sync;

  sync_2ff #(
    .WIDTH(32),
    .STAGES(3)
  ) u_sync_count (
    .clk(clk),
    .rst_n(1'b1),
    .d(count_gray),
    .q(gray_sync)
  );

  logic [31:0] gray_last;
  logic [31:0] sync_bin;
  logic [31:0] gray_decoded;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      gray_decoded[i] = ^(gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    gray_last <= gray_sync;
    sync_bin <= gray_decoded;
  end

  // hold and valid
  logic       seen_moving;
  logic [3:0] settle_count;
  logic       valid_next;

  assign valid_next = ref_running && (ref_valid || (seen_moving && settle_count == 4'd15));

  always_ff @(posedge clk) begin
    if (!ref_running) begin
      seen_moving <= 1'b0;
      settle_count <= '0;
    end else if (!ref_valid) begin
      if (gray_sync != gray_last) begin
        seen_moving <= 1'b1;
      end
      if (seen_moving) begin
        settle_count <= settle_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ref_valid <= valid_next;
  end

  // the core reset only clears a count that is not valid, to give it a value at power-up
  always_ff @(posedge clk) begin
    if (valid_next) begin
      ref_count <= sync_bin;
    end else if (!rst_n && !ref_valid) begin
      ref_count <= '0;
    end
  end

endmodule
