module egress_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            arst_n,
  input  logic            scan_en,

  input  logic [3:0]      out_valid,
  input  logic [3:0][31:0] out_data,
  input  logic [3:0][5:0] out_trib,
  output logic [3:0]      out_ready,

  output logic [31:0]     egr_data,
  output logic [7:0]      egr_trib,
  output logic            egr_valid,
  input  logic            egr_ready
);

  // input buffers
  logic [3:0][1:0] write_pointer;
  logic [3:0][1:0] read_pointer;
  logic [3:0][2:0] fill;
  logic [3:0][3:0][37:0] entry;
  logic [3:0]      waiting;
  logic [3:0]      take;

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic gclk;

      clock_gate u_gate (
        .clk(clk),
        .enable(out_valid[p] && write_pointer[p] == 2'(e)),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      logic [37:0] word;

      always_ff @(posedge gclk) begin
        word <= {out_trib[p], out_data[p]};
      end

      assign entry[p][e] = word;
    end

    assign waiting[p] = fill[p] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= '0;
        read_pointer[p] <= '0;
        fill[p] <= '0;
      end else begin
        if (out_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 2'd1;
        end
        if (take[p]) begin
          read_pointer[p] <= read_pointer[p] + 2'd1;
        end
        fill[p] <= fill[p] + 3'(out_valid[p]) - 3'(take[p]);
      end
    end
  end

  // ready to the partitions
  // A cycle with ready high lets a word arrive two cycles later, through the
  // partition's input and output registers. Ready stays high only while the
  // buffer is empty and nothing arrives, so at most three words land in the
  // empty buffer (four with one more partition stage). It rises again only
  // after three cycles low, when no word can still be on its way.
  logic [3:0] ready_last;
  logic [3:0] ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= '0;
      ready_last <= '0;
      ready_before <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        out_ready[p] <= !waiting[p] && !out_valid[p] && (out_ready[p] || (!ready_last[p] && !ready_before[p]));
      end
      ready_last <= out_ready;
      ready_before <= ready_last;
    end
  end

  // round robin from the partition after the last one served
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic       any_waiting;
  logic       load;

  always_comb begin
    chosen = last_served;
    any_waiting = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_served + 2'(step))]) begin
        chosen = 2'(last_served + 2'(step));
        any_waiting = 1'b1;
      end
    end
  end

  // The merge loads a word while the output stage has a free entry, which
  // depends only on registers. egr_ready steers the output stage alone, to
  // keep the port's input delay off the buffer state.
  logic        skid_valid;
  logic [39:0] skid_word;

  assign load = any_waiting && !skid_valid;

  always_comb begin
    take = '0;
    take[chosen] = load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd3;
    end else if (load) begin
      last_served <= chosen;
    end
  end

  // output stage, egress register and one skid entry
  logic [37:0] head;

  assign head = entry[chosen][read_pointer[chosen]];

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      egr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rst_n) begin
      egr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!egr_valid || egr_ready) begin
        egr_valid <= skid_valid || load;
      end
      skid_valid <= egr_valid && !egr_ready && (skid_valid || load);
    end
  end

  always_ff @(posedge clk) begin
    if (load && egr_valid) begin
      skid_word <= {chosen, head};
    end
  end

  always_ff @(posedge clk) begin
    if (!egr_valid || egr_ready) begin
      if (skid_valid) begin
        egr_data <= skid_word[31:0];
        egr_trib <= skid_word[39:32];
      end else if (load) begin
        egr_data <= head[31:0];
        egr_trib <= {chosen, head[37:32]};
      end
    end
  end

endmodule
