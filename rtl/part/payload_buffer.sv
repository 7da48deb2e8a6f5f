module payload_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_err,
  input  logic [5:0]  in_trib,
  input  logic [3:0]  in_len,
  input  logic [7:0]  in_seq,
  input  logic [63:0] in_data,

  input  logic        pop_valid,
  input  logic [5:0]  pop_trib,
  input  logic        pop_ais,
  input  logic        pop_take,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_empty,

  input  logic [5:0]  fill_query_trib,
  output logic [5:0]  fill_words,
  output logic [4:0]  fill_write_ptr,
  output logic        fill_advance,

  output logic        commit_valid,
  output logic [5:0]  commit_trib,
  output logic        restart_valid,

  output logic        ev_overflow,
  output logic [2:0]  ev_seq_gap,
  output logic        ev_aborted,

  output logic        clear_done
);

  // per-tributary queue state
  logic [4:0]  write_ptr [64];
  logic [7:0]  expected_seq [64];
  logic        seq_seen [64];
  logic [4:0]  read_ptr [64];
  logic        read_half [64];

  // commit of the last packet
  logic        apply_valid;
  logic [5:0]  apply_trib;
  logic [4:0]  apply_write_ptr;
  logic [7:0]  apply_expected;
  logic        apply_accept;
  logic        apply_restart;

  // read pointer update from a pop
  logic        advance_valid;
  logic [5:0]  advance_trib;
  logic [4:0]  advance_read_ptr;
  logic        advance_half;

  // ingress stage 1: state of the packet's tributary
  logic        s1_valid;
  logic        s1_sop;
  logic        s1_eop;
  logic        s1_err;
  logic [5:0]  s1_trib;
  logic [3:0]  s1_len;
  logic [7:0]  s1_seq;
  logic [63:0] s1_data;
  logic [4:0]  s1_write_ptr;
  logic [4:0]  s1_read_ptr;
  logic [7:0]  s1_expected;
  logic        s1_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop  <= in_sop;
    s1_eop  <= in_eop;
    s1_err  <= in_err;
    s1_data <= in_data;
    if (in_valid && in_sop) begin
      s1_trib     <= in_trib;
      s1_len      <= in_len;
      s1_seq      <= in_seq;
      s1_read_ptr <= read_ptr[in_trib];
      // a commit of the same tributary lands in this cycle
      if (apply_valid && apply_trib == in_trib) begin
        s1_write_ptr <= apply_write_ptr;
        s1_expected  <= apply_expected;
        s1_seen      <= 1'b1;
      end else begin
        s1_write_ptr <= write_ptr[in_trib];
        s1_expected  <= expected_seq[in_trib];
        s1_seen      <= seq_seen[in_trib];
      end
    end
  end

  // accept decision
  logic [7:0] seq_distance;
  logic [2:0] lost_packets;
  logic [6:0] filler_slots;
  logic [6:0] total_slots;
  logic [4:0] used_slots;
  logic [4:0] free_slots;

  assign seq_distance = s1_seq - s1_expected;
  assign lost_packets = (s1_seen && seq_distance[7:3] == 5'd0) ? seq_distance[2:0] : 3'd0;
  assign filler_slots = lost_packets * s1_len;
  assign total_slots  = filler_slots + {3'd0, s1_len};
  assign used_slots   = s1_write_ptr - s1_read_ptr;
  assign free_slots   = 5'd16 - used_slots;

  // packet context, loaded when the first word passes stage 1
  logic        packet_accept;
  logic [5:0]  packet_trib;
  logic [3:0]  packet_len;
  logic [4:0]  packet_write_ptr;
  logic [3:0]  packet_first_slot;
  logic [4:0]  packet_total;
  logic [7:0]  packet_next_seq;
  logic [2:0]  packet_lost;
  logic        packet_restart;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_sop) begin
      packet_accept    <= total_slots <= {2'd0, free_slots};
      packet_trib      <= s1_trib;
      packet_len       <= s1_len;
      packet_write_ptr  <= s1_write_ptr;
      packet_first_slot <= s1_write_ptr[3:0] + filler_slots[3:0];
      packet_total     <= total_slots[4:0];
      packet_next_seq  <= s1_seq + 8'd1;
      packet_lost      <= lost_packets;
      packet_restart   <= s1_seen && seq_distance[7:3] != 5'd0;
    end
  end

  // ingress stage 2: payload write
  logic        s2_valid;
  logic        s2_sop;
  logic        s2_eop;
  logic        s2_err;
  logic [63:0] s2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_sop  <= s1_sop;
    s2_eop  <= s1_eop;
    s2_err  <= s1_err;
    s2_data <= s1_data;
  end

  logic [3:0] next_slot;
  logic [3:0] words_left;
  logic [3:0] write_slot;
  logic [3:0] write_left;
  logic       write_word;
  logic [8:0] write_addr;

  assign write_slot = s2_sop ? packet_first_slot : next_slot;
  assign write_left = s2_sop ? packet_len : words_left;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      next_slot  <= write_slot + 4'd1;
      words_left <= write_left - {3'd0, write_left != 4'd0};
    end
  end

  // words beyond in_len are dropped to keep a bad length out of the next queue
  assign write_word = s2_valid && !(s2_eop && s2_err) && packet_accept && write_left != 4'd0;
  assign write_addr = {packet_trib, write_slot[3:1]};

  logic s2_last;

  assign s2_last = s2_valid && s2_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_accept <= 1'b0;
      ev_overflow <= 1'b0;
      ev_seq_gap  <= 3'd0;
      ev_aborted  <= 1'b0;
    end else begin
      apply_valid  <= s2_last && !s2_err;
      apply_accept <= s2_last && !s2_err && packet_accept;
      ev_overflow  <= s2_last && !s2_err && !packet_accept;
      ev_seq_gap   <= (s2_last && !s2_err) ? packet_lost : 3'd0;
      ev_aborted   <= s2_last && s2_err;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_last) begin
      apply_trib     <= packet_trib;
      apply_expected <= packet_next_seq;
      apply_restart  <= packet_restart;
      if (packet_accept) begin
        apply_write_ptr <= packet_write_ptr + packet_total;
      end else begin
        apply_write_ptr <= packet_write_ptr;
      end
    end
  end

  // a dropped packet takes the reference anew, as a sequence restart does
  assign commit_valid  = apply_accept;
  assign commit_trib   = apply_trib;
  assign restart_valid = apply_valid && (apply_restart || !apply_accept);

  // ingress-owned state, one clock gate per tributary
  for (genvar t = 0; t < 64; t++) begin : g_ingress_state
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (apply_valid && apply_trib == t)),
      .scan_en(scan_en),
      .gclk(gated_clk)
    );

    logic [4:0]  write_ptr_q;
    logic [7:0]  expected_q;
    logic        seen_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        write_ptr_q <= 5'd0;
        expected_q  <= 8'd0;
        seen_q      <= 1'b0;
      end else begin
        write_ptr_q <= apply_write_ptr;
        expected_q  <= apply_expected;
        seen_q      <= 1'b1;
      end
    end

    assign write_ptr[t]    = write_ptr_q;
    assign expected_seq[t] = expected_q;
    assign seq_seen[t]     = seen_q;
  end

  // pacer-owned state, one clock gate per tributary
  for (genvar t = 0; t < 64; t++) begin : g_pacer_state
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (advance_valid && advance_trib == t)),
      .scan_en(scan_en),
      .gclk(gated_clk)
    );

    logic [4:0] read_ptr_q;
    logic       half_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        read_ptr_q <= 5'd0;
        half_q     <= 1'b0;
      end else begin
        read_ptr_q <= advance_read_ptr;
        half_q     <= advance_half;
      end
    end

    assign read_ptr[t]  = read_ptr_q;
    assign read_half[t] = half_q;
  end

  // fill and write pointer for the phase detector
  logic [4:0] fill_read_ptr;
  logic       fill_half;
  logic [4:0] fill_used;

  always_ff @(posedge clk) begin
    fill_write_ptr <= write_ptr[fill_query_trib];
    fill_read_ptr  <= read_ptr[fill_query_trib];
    fill_half      <= read_half[fill_query_trib];
  end

  assign fill_used  = fill_write_ptr - fill_read_ptr;
  assign fill_words = {fill_used, 1'b0} - {5'd0, fill_half};

  // pop stage 1: state of the popped tributary
  // there is no bypass for the pop before, because the pacer keeps one pop in flight
  logic        p1_valid;
  logic [5:0]  p1_trib;
  logic [4:0]  p1_write_ptr;
  logic [4:0]  p1_read_ptr;
  logic        p1_half;
  logic        p1_filler;
  logic        p1_ais;
  logic        p1_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      p1_trib      <= pop_trib;
      p1_write_ptr <= write_ptr[pop_trib];
      p1_read_ptr  <= read_ptr[pop_trib];
      p1_half      <= read_half[pop_trib];
      p1_filler    <= pop_pending;
      p1_ais       <= pop_ais;
      p1_take      <= pop_take;
    end
  end

  // an AIS pop that may not take a word is served as from an empty queue
  logic p1_empty;

  assign p1_empty = p1_write_ptr == p1_read_ptr || !p1_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= p1_valid && !p1_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      advance_trib     <= p1_trib;
      advance_half     <= !p1_half;
      advance_read_ptr <= p1_read_ptr + {4'd0, p1_half};
    end
  end

  // A pop of the queried tributary that has left the pacer but not yet
  // reached the read pointer that the fill was sampled with. The advance in
  // the sampling cycle itself lands one cycle late, so it is kept.
  logic advance_at_sample;

  always_ff @(posedge clk) begin
    advance_at_sample <= advance_valid && advance_trib == fill_query_trib;
  end

  assign fill_advance = advance_at_sample
                        || (advance_valid && advance_trib == fill_query_trib)
                        || (p1_valid && !p1_empty && p1_trib == fill_query_trib);

  // payload read request, waits while its bank is written
  logic       read_pending;
  logic       read_bank;
  logic [8:0] read_addr;
  logic       read_low;
  logic       read_grant;

  assign read_grant = read_pending && !(write_word && write_slot[0] == read_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (p1_valid && !p1_empty && !p1_filler) begin
      read_pending <= 1'b1;
    end else if (read_grant) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      read_bank <= p1_read_ptr[0];
      read_addr <= {p1_trib, p1_read_ptr[3:1]};
      read_low  <= p1_half;
    end
  end

  // Filler slots are never written. Every free slot holds 0xFFFFFFFF_FFFFFFFF
  // instead: the payload is filled after reset, the pacer writes a slot back
  // to all ones after its second read, and the slots of an aborted packet are
  // written back from a queue of runs. An ingress write cancels a pending
  // clear of its slot, and a pop of a slot still pending plays the filler
  // value without reading.
  localparam int RunDepth = 8;

  // fill after reset
  logic       init_active;
  logic [8:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 9'd0;
      clear_done  <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 9'd1;
        if (init_row == 9'd511) begin
          init_active <= 1'b0;
        end
      end
      clear_done <= !init_active;
    end
  end

  // slot freed by the pacer
  logic       free_pending;
  logic       free_bank;
  logic [8:0] free_addr;
  logic       free_hit_ingress;
  logic       free_issue;

  assign free_hit_ingress = write_word && write_addr == free_addr && write_slot[0] == free_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else if (read_grant && read_low) begin
      free_pending <= 1'b1;
    end else if (free_issue || free_hit_ingress) begin
      free_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant && read_low) begin
      free_bank <= read_bank;
      free_addr <= read_addr;
    end
  end

  // Runs of aborted packets. A run holds at most four slots in each bank.
  // Ingress never writes a bank in two consecutive cycles, and the pacer,
  // with one pop in flight, takes at most three bank cycles in fourteen for
  // its reads and clears. The head run is therefore cleared within twenty
  // cycles, in which at most seven more runs arrive (one word and two idle
  // cycles each), so eight entries always suffice.
  logic [5:0] run_trib [RunDepth];
  logic [3:0] run_first [RunDepth];
  logic [7:0] run_mask [RunDepth];
  logic [2:0] run_head;
  logic [2:0] run_tail;
  logic [3:0] run_count;
  logic       run_push;
  logic [7:0] run_push_mask;
  logic       run_pop;
  logic [7:0] run_issued;
  logic [7:0] run_cancel [RunDepth];

  assign run_push      = s2_last && s2_err && packet_accept;
  assign run_push_mask = 8'((9'd1 << packet_len) - 9'd1);

  for (genvar e = 0; e < RunDepth; e++) begin : g_run_cancel
    logic [3:0] offset;

    assign offset = write_slot - run_first[e];
    assign run_cancel[e] = (write_word && packet_trib == run_trib[e] && !offset[3]) ? 8'(8'd1 << offset[2:0]) : 8'd0;
  end

  logic [7:0] head_mask;
  logic [7:0] head_left;

  assign head_mask = run_mask[run_head];
  assign head_left = head_mask & ~run_issued & ~run_cancel[run_head];
  assign run_pop   = run_count != 4'd0 && head_left == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_head  <= 3'd0;
      run_tail  <= 3'd0;
      run_count <= 4'd0;
    end else begin
      if (run_push) begin
        run_tail <= run_tail + 3'd1;
      end
      if (run_pop) begin
        run_head <= run_head + 3'd1;
      end
      run_count <= run_count + {3'd0, run_push} - {3'd0, run_pop};
    end
  end

  for (genvar e = 0; e < RunDepth; e++) begin : g_run
    always_ff @(posedge clk) begin
      if (run_push && run_tail == 3'(e)) begin
        run_trib[e]  <= packet_trib;
        run_first[e] <= packet_first_slot;
        run_mask[e]  <= run_push_mask;
      end else if (run_head == 3'(e)) begin
        run_mask[e] <= head_left;
      end else begin
        run_mask[e] <= run_mask[e] & ~run_cancel[e];
      end
    end
  end

  // pending check for a pop
  logic [3:0] pop_slot;
  logic       pop_pending;
  logic [3:0] pop_offset [RunDepth];
  logic [RunDepth-1:0] pop_run_hit;

  assign pop_slot = read_ptr[pop_trib][3:0];

  for (genvar e = 0; e < RunDepth; e++) begin : g_pop_check
    logic [2:0] age;

    assign age            = 3'(e) - run_head;
    assign pop_offset[e]  = pop_slot - run_first[e];
    assign pop_run_hit[e] = {1'b0, age} < run_count && run_trib[e] == pop_trib
                            && !pop_offset[e][3] && run_mask[e][pop_offset[e][2:0]];
  end

  assign pop_pending = pop_run_hit != '0
                       || (free_pending && free_addr == {pop_trib, pop_slot[3:1]} && free_bank == pop_slot[0]);

  // bank ports, registered at the macros
  logic        bank_en [2];
  logic        bank_write [2];
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];

  logic [1:0] bank_busy;
  logic [1:0] free_take;
  logic [1:0] run_take;
  logic [8:0] run_addr [2];
  logic [2:0] run_pick [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_written;
    logic bank_read;
    logic bank_clear;

    assign bank_written = write_word && write_slot[0] == b;
    assign bank_read    = read_grant && read_bank == b;
    assign bank_busy[b] = bank_written || bank_read;

    // lowest slot of the head run that lies in this bank
    logic       parity;
    logic [3:0] candidates;

    assign parity = run_first[run_head][0] != 1'(b);

    always_comb begin
      candidates = '0;
      for (int i = 0; i < 4; i++) begin
        candidates[i] = head_mask[2 * i + int'(parity)] && !run_cancel[run_head][2 * i + int'(parity)];
      end
      run_pick[b] = 3'(parity);
      for (int i = 3; i >= 0; i--) begin
        if (candidates[i]) begin
          run_pick[b] = 3'(2 * i + int'(parity));
        end
      end
    end

    assign run_addr[b] = {run_trib[run_head], 3'((run_first[run_head] + {1'b0, run_pick[b]}) >> 1)};
    assign free_take[b] = free_pending && free_bank == b && !bank_busy[b] && !free_hit_ingress;
    assign run_take[b]  = run_count != 4'd0 && candidates != 4'd0 && !bank_busy[b] && !free_take[b];
    assign bank_clear   = !bank_busy[b] && (init_active || free_take[b] || run_take[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_en[b]    <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_en[b]    <= bank_busy[b] || bank_clear;
        bank_write[b] <= bank_written || bank_clear;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_written) begin
        bank_addr[b]  <= write_addr;
        bank_wdata[b] <= s2_data;
      end else if (bank_read) begin
        bank_addr[b] <= read_addr;
      end else if (bank_clear) begin
        bank_wdata[b] <= '1;
        if (init_active) begin
          bank_addr[b] <= init_row;
        end else if (free_take[b]) begin
          bank_addr[b] <= free_addr;
        end else begin
          bank_addr[b] <= run_addr[b];
        end
      end
    end

    sram_512x64 u_sram (
      .clk(clk),
      .en(bank_en[b]),
      .write(bank_write[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  assign free_issue = free_take != 2'd0;

  always_comb begin
    run_issued = '0;
    for (int b = 0; b < 2; b++) begin
      if (run_take[b]) begin
        run_issued[run_pick[b]] = 1'b1;
      end
    end
  end

  // read data returns two cycles after the macro cycle
  logic [2:0] read_track;
  logic [2:0] read_track_bank;
  logic [2:0] read_track_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_track <= 3'd0;
    end else begin
      read_track <= {read_track[1:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_track_bank <= {read_track_bank[1:0], read_bank};
    read_track_low  <= {read_track_low[1:0], read_low};
  end

  logic [63:0] read_word;

  assign read_word = bank_rdata[read_track_bank[2]];

  // An AIS pop reads and frees its slot like any other but plays the filler
  // value, and it counts no underflow. Its flag stays valid until the word
  // returns, because the pacer keeps one pop in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_empty <= 1'b0;
    end else begin
      word_valid <= read_track[2] || (p1_valid && (p1_empty || p1_filler));
      word_empty <= p1_valid && p1_empty && !p1_ais;
    end
  end

  always_ff @(posedge clk) begin
    if (read_track[2] && !p1_ais) begin
      word_data <= read_track_low[2] ? read_word[31:0] : read_word[63:32];
    end else begin
      word_data <= 32'hFFFF_FFFF;
    end
  end

  // Simulation starts from random register values, and the reset pipeline
  // can then pass short random pulses, so the checks wait for four
  // consecutive reset cycles.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles >= 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // hazards that the pipeline does not bypass
  packet_spacing_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (in_valid && in_sop) |-> !($past(in_valid && in_eop, 1) || $past(in_valid && in_eop, 2)));

  run_space_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    run_push |-> run_count != 4'(RunDepth));

  free_overrun_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (read_grant && read_low) |-> !free_pending || free_issue);

  idle_during_fill_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    init_active |-> !write_word && !read_grant);

  single_pop_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    pop_valid |-> !(p1_valid || advance_valid || read_pending || read_track != 3'd0));

endmodule
