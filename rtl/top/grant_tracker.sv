module grant_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] bmap_data,
  input  logic        bmap_valid,
  output logic        bmap_ready,
  input  logic        bmap_sof,

  input  logic [31:0] ref_count,
  input  logic        ref_valid,
  input  logic [31:0] map_delay,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        lk_valid,
  input  logic        lk_frame,
  input  logic [7:0]  lk_alloc,
  output logic [31:0] lk_ts,
  output logic        lk_ts_valid,

  output logic        ev_map_miss,
  output logic        ev_bmap_drop
);

  // input queue, keeping only sof, parity and start time
  logic        push;
  logic        head_valid;
  logic [17:0] head_entry;
  logic        taking;

  assign push = bmap_valid & bmap_ready;

  bmap_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .push(push),
    .push_entry({bmap_sof, bmap_data[63], bmap_data[15:0]}),
    .ready(bmap_ready),
    .pop(taking),
    .head_valid(head_valid),
    .head_entry(head_entry)
  );

  logic        head_sof;
  logic        head_parity;
  logic [15:0] head_start;

  assign head_sof = head_entry[17];
  assign head_parity = head_entry[16];
  assign head_start = head_entry[15:0];

  // frame base candidate
  // bases are kept to 30 bits, because only base x 4 mod 2^32 is stored.
  logic [29:0] base_next;
  logic        base_next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_next <= '0;
      base_next_valid <= 1'b0;
    end else begin
      base_next <= ref_count[29:0] + map_delay[29:0];
      base_next_valid <= ref_valid;
    end
  end

  // entry numbering
  logic       started;
  logic       map_parity;
  logic [8:0] count [2];
  logic       base_valid [2];
  logic [8:0] index;
  logic       row_parity;
  logic       drop;
  logic       write;

  // lookups take the SRAM first, the entry waits in the queue
  assign taking = head_valid & ~lk_valid;
  assign index = head_sof ? 9'd0 : count[map_parity];
  assign row_parity = head_sof ? head_parity : map_parity;
  assign drop = ~head_sof & (~started | index[8]);
  assign write = taking & ~drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      map_parity <= 1'b0;
      ev_bmap_drop <= 1'b0;
    end else begin
      ev_bmap_drop <= taking & drop;
      if (taking & head_sof) begin
        started <= 1'b1;
        map_parity <= head_parity;
      end
    end
  end

  // frame base
  logic        base_enable;
  logic        base_clk;
  logic [29:0] base;
  logic [29:0] base_used;
  logic [31:0] timestamp;

  assign base_enable = taking & head_sof;

  clock_gate u_base_gate (
    .clk(clk),
    .enable(base_enable),
    .scan_en(scan_en),
    .gclk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= base_next;
  end

  assign base_used = head_sof ? base_next : base;
  assign timestamp = {base_used, 2'b00} + {16'd0, head_start};

  // entry counts and base validity per frame parity
  for (genvar p = 0; p < 2; p++) begin : g_frame
    logic count_enable;
    logic count_clk;

    assign count_enable = write & (row_parity == 1'(p));

    clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable),
      .scan_en(scan_en),
      .gclk(count_clk)
    );

    logic [8:0] frame_count;
    logic       frame_base_valid;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_count <= '0;
        frame_base_valid <= 1'b0;
      end else if (head_sof) begin
        frame_count <= 9'd1;
        frame_base_valid <= base_next_valid;
      end else begin
        frame_count <= frame_count + 9'd1;
      end
    end

    assign count[p] = frame_count;
    assign base_valid[p] = frame_base_valid;
  end

  // sram pins
  logic        sram_en;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
    end else begin
      sram_en <= lk_valid | write;
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= ~lk_valid;
    if (lk_valid) begin
      sram_addr <= {lk_frame, lk_alloc};
    end else begin
      sram_addr <= {row_parity, index[7:0]};
      sram_wdata <= {32'd0, timestamp};
    end
  end

  sram_512x64 u_sram (
    .clk(clk),
    .en(sram_en),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // lookup answer, three cycles after lk_valid
  logic [1:0] lookup_valid;
  logic [1:0] lookup_hit;
  logic       hit;

  assign hit = (9'(lk_alloc) < count[lk_frame]) & base_valid[lk_frame] & ref_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_hit <= '0;
      lk_ts_valid <= 1'b0;
      ev_map_miss <= 1'b0;
    end else begin
      lookup_valid <= {lookup_valid[0], lk_valid};
      lookup_hit <= {lookup_hit[0], hit};
      lk_ts_valid <= lookup_valid[1] & lookup_hit[1];
      ev_map_miss <= lookup_valid[1] & ~lookup_hit[1];
    end
  end

  assign lk_ts = sram_rdata[31:0];

endmodule
