module xgem_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic [63:0] xgem_data,
  input  logic        xgem_valid,
  output logic        xgem_ready,
  input  logic        xgem_sob,
  input  logic        xgem_eob,
  input  logic [7:0]  xgem_alloc,
  input  logic        xgem_frame,

  output logic        lk_valid,
  output logic        lk_frame,
  output logic [7:0]  lk_alloc,
  input  logic [31:0] lk_ts,
  input  logic        lk_ts_valid,

  input  logic        ft_req,
  input  logic        ft_write,
  input  logic [7:0]  ft_index,
  input  logic [31:0] ft_wdata,
  output logic        ft_ack,
  output logic [31:0] ft_rdata,
  output logic        ft_clear_done,

  output logic        ing_valid,
  output logic        ing_sop,
  output logic        ing_eop,
  output logic        ing_err,
  output logic [7:0]  ing_trib,
  output logic [3:0]  ing_len,
  output logic [15:0] ing_seq,
  output logic [31:0] ing_rtp_ts,
  output logic [31:0] ing_arr_ts,
  output logic        ing_ts_valid,
  output logic [63:0] ing_data,

  output logic        ev_hec_err,
  output logic        ev_unknown_port,
  output logic [1:0]  ev_len_err
);

  logic accept;

  assign accept = xgem_valid & xgem_ready;

  // grant lookup at the first word of a burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= accept & xgem_sob;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & xgem_sob) begin
      lk_frame <= xgem_frame;
      lk_alloc <= xgem_alloc;
    end
  end

  // realignment
  logic        lookup_valid;
  logic [7:0]  lookup_index;
  logic        window_valid;
  logic        window_header;
  logic        window_sob;
  logic        window_eob;
  logic [63:0] window_data;

  xgem_realign u_realign (
    .clk(clk),
    .rst_n(rst_n),
    .accept(accept),
    .data(xgem_data),
    .sob(xgem_sob),
    .eob(xgem_eob),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .window_valid(window_valid),
    .window_header(window_header),
    .window_sob(window_sob),
    .window_eob(window_eob),
    .window_data(window_data)
  );

  // flow table
  // row bits 30:24 are always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] row;
  /* verilator lint_on UNUSEDSIGNAL */

  flow_table u_flow_table (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .row(row),
    .ready(xgem_ready),
    .clear_done(ft_clear_done),
    .ft_req(ft_req),
    .ft_write(ft_write),
    .ft_index(ft_index),
    .ft_wdata(ft_wdata),
    .ft_ack(ft_ack),
    .ft_rdata(ft_rdata)
  );

  // delay the windows until the row, the hec result and the grant answer arrive
  logic        check_valid;
  logic        check_header;
  logic        check_sob;
  logic        check_eob;
  logic [63:0] check_data;
  logic        tag_valid;
  logic        tag_header;
  logic        tag_sob;
  logic        tag_eob;
  logic [63:0] tag_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_header <= 1'b0;
      check_sob <= 1'b0;
      check_eob <= 1'b0;
      tag_valid <= 1'b0;
      tag_header <= 1'b0;
      tag_sob <= 1'b0;
      tag_eob <= 1'b0;
    end else begin
      check_valid <= window_valid;
      check_header <= window_valid & window_header;
      check_sob <= window_valid & window_sob;
      check_eob <= window_valid & window_eob;
      tag_valid <= check_valid;
      tag_header <= check_header;
      tag_sob <= check_sob;
      tag_eob <= check_eob;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      check_data <= window_data;
    end
    if (check_valid) begin
      tag_data <= check_data;
    end
  end

  logic hec_ok;

  hec_check u_hec (
    .clk(clk),
    .header(check_data),
    .ok(hec_ok)
  );

  // header classification
  logic [13:0] pli;
  logic        last_fragment;
  logic        idle_frame;
  logic        port_hit;
  logic        length_ok;
  logic [3:0]  length_words;

  assign pli = tag_data[63:50];
  assign last_fragment = tag_data[13];
  assign idle_frame = tag_data[47:32] == 16'hFFFF;
  assign port_hit = row[31] & (row[23:8] == tag_data[47:32]) & ~idle_frame;
  assign length_ok = (pli[2:0] == 3'd0) & (pli[13:7] == 7'd0) & (pli[6:3] >= 4'd3) & (pli[6:3] <= 4'd10);
  assign length_words = pli[6:3] - 4'd2;

  // packet state
  logic       discard;
  logic       in_packet;
  logic [3:0] window_index;
  logic       live;
  logic       header_seen;
  logic       packet_start;
  logic       payload;
  logic       last_word;
  logic       truncated;
  logic       cut;
  logic       cut_abort;

  assign live = tag_valid & (tag_sob | ~discard);
  assign header_seen = live & tag_header;
  assign packet_start = header_seen & hec_ok & port_hit & last_fragment & length_ok;
  assign payload = live & ~tag_header & in_packet & (window_index >= 4'd3);
  assign last_word = window_index == ing_len + 4'd2;
  assign truncated = live & ~tag_header & in_packet & tag_eob & ~last_word;

  // a new burst that starts inside an open packet ends it as a truncated one
  assign cut = header_seen & tag_sob & in_packet;
  assign cut_abort = cut & (window_index >= 4'd4);

  // the header of a new burst can fail its length in the cycle that ends the cut packet
  logic header_length_error;

  assign header_length_error = header_seen & hec_ok & port_hit & (~last_fragment | ~length_ok | tag_eob);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
      in_packet <= 1'b0;
      window_index <= '0;
      ev_hec_err <= 1'b0;
      ev_unknown_port <= 1'b0;
      ev_len_err <= 2'd0;
    end else begin
      ev_hec_err <= header_seen & ~hec_ok;
      ev_unknown_port <= header_seen & hec_ok & ~port_hit & ~idle_frame;
      ev_len_err <= {1'b0, header_length_error} + {1'b0, truncated | cut};

      if (tag_valid & tag_sob) begin
        discard <= 1'b0;
      end
      if (header_seen & ~hec_ok) begin
        discard <= 1'b1;
      end

      if (header_seen) begin
        in_packet <= packet_start & ~tag_eob;
        window_index <= 4'd1;
      end else if (live & in_packet) begin
        in_packet <= ~tag_eob & ~last_word;
        window_index <= window_index + 4'd1;
      end
    end
  end

  // packet tags, loaded rarely
  logic header_enable;
  logic header_clk;
  logic burst_enable;
  logic burst_clk;
  logic seq_enable;
  logic seq_clk;
  logic rtp_enable;
  logic rtp_clk;

  assign header_enable = packet_start;
  assign burst_enable = tag_valid & tag_sob;
  assign seq_enable = live & ~tag_header & in_packet & (window_index == 4'd1);
  assign rtp_enable = live & ~tag_header & in_packet & (window_index == 4'd2);

  clock_gate u_header_gate (
    .clk(clk),
    .enable(header_enable),
    .scan_en(scan_en),
    .gclk(header_clk)
  );

  clock_gate u_burst_gate (
    .clk(clk),
    .enable(burst_enable),
    .scan_en(scan_en),
    .gclk(burst_clk)
  );

  clock_gate u_seq_gate (
    .clk(clk),
    .enable(seq_enable),
    .scan_en(scan_en),
    .gclk(seq_clk)
  );

  clock_gate u_rtp_gate (
    .clk(clk),
    .enable(rtp_enable),
    .scan_en(scan_en),
    .gclk(rtp_clk)
  );

  // The tributary reaches ing_trib only with the control word, because an
  // abort of the packet before can leave in the cycle of this header.
  logic [7:0] packet_trib;

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_trib <= '0;
      ing_len <= '0;
    end else begin
      packet_trib <= row[7:0];
      ing_len <= length_words;
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_trib <= '0;
    end else begin
      ing_trib <= packet_trib;
    end
  end

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_ts_valid <= 1'b0;
    end else begin
      ing_ts_valid <= lk_ts_valid;
    end
  end

  always_ff @(posedge burst_clk) begin
    ing_arr_ts <= lk_ts;
  end

  // control word bits 15:0
  always_ff @(posedge seq_clk) begin
    ing_seq <= tag_data[47:32];
  end

  always_ff @(posedge rtp_clk) begin
    ing_rtp_ts <= tag_data[63:32];
  end

  // tdm words; a truncated or cut packet that has delivered words ends with an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
      ing_sop <= 1'b0;
      ing_eop <= 1'b0;
      ing_err <= 1'b0;
    end else begin
      ing_valid <= (payload & (~truncated | (window_index != 4'd3))) | cut_abort;
      ing_sop <= payload & ~truncated & (window_index == 4'd3);
      ing_eop <= (payload & (last_word | truncated)) | cut_abort;
      ing_err <= (payload & truncated) | cut_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (payload) begin
      ing_data <= tag_data;
    end
  end

endmodule
