module buffer_miter (
  input  logic        clk,
  input  logic        reset_request,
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
  input  logic [5:0]  fill_query_trib,
  input  logic        tracked_bank,
  input  logic [8:0]  tracked_row
);

  logic rst_n;
  logic idle;

  reset_source u_reset (
    .clk(clk),
    .request(reset_request && !idle),
    .rst_n(rst_n)
  );

  // Both copies see the same inputs. A run that is meant to fail holds them
  // at 0 in reset and during the fill, so that the 530 cycles up to the
  // first payload write unroll to constants.
  logic        unit_in_valid;
  logic        unit_in_sop;
  logic        unit_in_eop;
  logic        unit_in_err;
  logic [5:0]  unit_in_trib;
  logic [3:0]  unit_in_len;
  logic [7:0]  unit_in_seq;
  logic [63:0] unit_in_data;
  logic        unit_pop_valid;
  logic [5:0]  unit_pop_trib;
  logic        unit_pop_ais;
  logic        unit_pop_take;
  logic [5:0]  unit_fill_query_trib;

`ifdef IDLE_FILL
  assign idle = !rst_n || original.init_active;
`else
  assign idle = 1'b0;
`endif

  assign {unit_in_valid, unit_in_sop, unit_in_eop, unit_in_err, unit_in_trib, unit_in_len, unit_in_seq, unit_in_data,
          unit_pop_valid, unit_pop_trib, unit_pop_ais, unit_pop_take, unit_fill_query_trib}
    = idle ? '0 : {in_valid, in_sop, in_eop, in_err, in_trib, in_len, in_seq, in_data, pop_valid, pop_trib, pop_ais, pop_take,
                   fill_query_trib};

  // both copies
  logic        original_word_valid;
  logic [31:0] original_word_data;
  logic        original_word_empty;
  logic [5:0]  original_fill_words;
  logic [4:0]  original_fill_write_ptr;
  logic        original_commit_valid;
  logic [5:0]  original_commit_trib;
  logic        original_restart_valid;
  logic        original_ev_overflow;
  logic [2:0]  original_ev_seq_gap;
  logic        original_ev_aborted;
  logic        original_clear_done;
  logic        mutant_word_valid;
  logic [31:0] mutant_word_data;
  logic        mutant_word_empty;
  logic [5:0]  mutant_fill_words;
  logic [4:0]  mutant_fill_write_ptr;
  logic        mutant_commit_valid;
  logic [5:0]  mutant_commit_trib;
  logic        mutant_restart_valid;
  logic        mutant_ev_overflow;
  logic [2:0]  mutant_ev_seq_gap;
  logic        mutant_ev_aborted;
  logic        mutant_clear_done;

  payload_buffer original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(unit_in_valid),
    .in_sop(unit_in_sop),
    .in_eop(unit_in_eop),
    .in_err(unit_in_err),
    .in_trib(unit_in_trib),
    .in_len(unit_in_len),
    .in_seq(unit_in_seq),
    .in_data(unit_in_data),
    .pop_valid(unit_pop_valid),
    .pop_trib(unit_pop_trib),
    .pop_ais(unit_pop_ais),
    .pop_take(unit_pop_take),
    .word_valid(original_word_valid),
    .word_data(original_word_data),
    .word_empty(original_word_empty),
    .fill_query_trib(unit_fill_query_trib),
    .fill_words(original_fill_words),
    .fill_write_ptr(original_fill_write_ptr),
    .commit_valid(original_commit_valid),
    .commit_trib(original_commit_trib),
    .restart_valid(original_restart_valid),
    .ev_overflow(original_ev_overflow),
    .ev_seq_gap(original_ev_seq_gap),
    .ev_aborted(original_ev_aborted),
    .clear_done(original_clear_done)
  );

  payload_buffer_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(unit_in_valid),
    .in_sop(unit_in_sop),
    .in_eop(unit_in_eop),
    .in_err(unit_in_err),
    .in_trib(unit_in_trib),
    .in_len(unit_in_len),
    .in_seq(unit_in_seq),
    .in_data(unit_in_data),
    .pop_valid(unit_pop_valid),
    .pop_trib(unit_pop_trib),
    .pop_ais(unit_pop_ais),
    .pop_take(unit_pop_take),
    .word_valid(mutant_word_valid),
    .word_data(mutant_word_data),
    .word_empty(mutant_word_empty),
    .fill_query_trib(unit_fill_query_trib),
    .fill_words(mutant_fill_words),
    .fill_write_ptr(mutant_fill_write_ptr),
    .commit_valid(mutant_commit_valid),
    .commit_trib(mutant_commit_trib),
    .restart_valid(mutant_restart_valid),
    .ev_overflow(mutant_ev_overflow),
    .ev_seq_gap(mutant_ev_seq_gap),
    .ev_aborted(mutant_ev_aborted),
    .clear_done(mutant_clear_done)
  );

  // The buffer's own hazard checks are its contract with the partition, so
  // they hold the inputs here. As in the RTL, they are waived in reset.
  logic eop_one_ago;
  logic eop_two_ago;

  always_ff @(posedge clk) begin
    eop_one_ago <= unit_in_valid && unit_in_eop;
    eop_two_ago <= eop_one_ago;
  end

  always_comb begin
    if (rst_n) begin
      if (unit_in_valid && unit_in_sop) begin
        assume (!eop_one_ago && !eop_two_ago);
      end
      if (original.run_push) begin
        assume (original.run_count != 4'd8);
      end
      if (original.read_grant && original.read_low) begin
        assume (!original.free_pending || original.free_issue);
      end
      if (original.init_active) begin
        assume (!original.write_word && !original.read_grant);
      end
      if (unit_pop_valid) begin
        assume (!(original.p1_valid || original.advance_valid || original.read_pending || original.read_track != 3'd0));
      end
    end
  end

  // One word of the payload banks is kept in full for each copy, at an
  // address that the prover chooses once. A read of another address gets
  // one arbitrary word, the same in both copies when both read it. Since
  // the address is arbitrary, a proof that the two copies of this word
  // never differ holds for every word of both banks, and up to the first
  // difference every read returns what the macros would.
  (* keep *) logic [63:0] original_word;
  (* keep *) logic [63:0] mutant_word;
  logic        held_bank;
  logic [8:0]  held_row;

  always_ff @(posedge clk) begin
    held_bank <= tracked_bank;
    held_row <= tracked_row;
  end

  logic [1:0]  original_read;
  logic [1:0]  mutant_read;
  logic [1:0]  original_write;
  logic [1:0]  mutant_write;
  logic [8:0]  original_address [2];
  logic [8:0]  mutant_address [2];
  logic [63:0] original_wdata [2];
  logic [63:0] mutant_wdata [2];
  logic [63:0] original_read_data [2];
  logic [63:0] mutant_read_data [2];
  logic [63:0] original_dout [2];
  logic [63:0] mutant_dout [2];
  logic [63:0] original_rdata [2];
  logic [63:0] mutant_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign original_read[b] = original.g_bank[b].u_sram.u_macro.A_MEN && original.g_bank[b].u_sram.u_macro.A_REN;
    assign mutant_read[b] = mutant.g_bank[b].u_sram.u_macro.A_MEN && mutant.g_bank[b].u_sram.u_macro.A_REN;
    assign original_write[b] = original.g_bank[b].u_sram.u_macro.A_MEN && original.g_bank[b].u_sram.u_macro.A_WEN;
    assign mutant_write[b] = mutant.g_bank[b].u_sram.u_macro.A_MEN && mutant.g_bank[b].u_sram.u_macro.A_WEN;
    assign original_address[b] = original.g_bank[b].u_sram.u_macro.A_ADDR;
    assign mutant_address[b] = mutant.g_bank[b].u_sram.u_macro.A_ADDR;
    assign original_wdata[b] = original.g_bank[b].u_sram.u_macro.A_DIN;
    assign mutant_wdata[b] = mutant.g_bank[b].u_sram.u_macro.A_DIN;
    assign original_read_data[b] = original.g_bank[b].u_sram.u_macro.read_data;
    assign mutant_read_data[b] = mutant.g_bank[b].u_sram.u_macro.read_data;
    assign original_dout[b] = original.g_bank[b].u_sram.u_macro.A_DOUT;
    assign mutant_dout[b] = mutant.g_bank[b].u_sram.u_macro.A_DOUT;
    assign original_rdata[b] = original.g_bank[b].u_sram.rdata;
    assign mutant_rdata[b] = mutant.g_bank[b].u_sram.rdata;

    always_comb begin
      if (original_read[b] && tracked_bank == 1'(b) && original_address[b] == tracked_row) begin
        assume (original_read_data[b] == original_word);
      end
      if (mutant_read[b] && tracked_bank == 1'(b) && mutant_address[b] == tracked_row) begin
        assume (mutant_read_data[b] == mutant_word);
      end
      if (original_read[b] && mutant_read[b] && original_address[b] == mutant_address[b]
          && !(tracked_bank == 1'(b) && original_address[b] == tracked_row)) begin
        assume (original_read_data[b] == mutant_read_data[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (original_write[tracked_bank] && original_address[tracked_bank] == tracked_row) begin
      original_word <= original_wdata[tracked_bank];
    end
    if (mutant_write[tracked_bank] && mutant_address[tracked_bank] == tracked_row) begin
      mutant_word <= mutant_wdata[tracked_bank];
    end
  end

  // Both copies start from one arbitrary state, since the mutation changes
  // logic and not the state that the chip powers up in. After that, every
  // register that the mutation cannot reach stays equal.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (tracked_bank == held_bank);
      assume (tracked_row == held_row);
    end
  end

  // The lemmas below only make the property inductive. A run that is
  // meant to fail leaves them out, so that the property alone is seen to
  // fail.
`ifdef PROPERTY_ONLY
  `define LEMMA(condition)
`else
  `define LEMMA(condition) assert (condition);
`endif

  `define SAME(name) \
    if (!started) begin \
      assume (original.name == mutant.name); \
    end else begin \
      `LEMMA(original.name == mutant.name) \
    end

  always_comb begin
    `SAME(s1_valid)
    `SAME(s1_sop)
    `SAME(s1_eop)
    `SAME(s1_err)
    `SAME(s1_data)
    `SAME(s1_trib)
    `SAME(s1_len)
    `SAME(s1_seq)
    `SAME(s1_read_ptr)
    `SAME(s1_write_ptr)
    `SAME(s1_expected)
    `SAME(s1_seen)
    `SAME(packet_accept)
    `SAME(packet_trib)
    `SAME(packet_len)
    `SAME(packet_write_ptr)
    `SAME(packet_first_slot)
    `SAME(packet_total)
    `SAME(packet_next_seq)
    `SAME(packet_lost)
    `SAME(packet_restart)
    `SAME(s2_valid)
    `SAME(s2_sop)
    `SAME(s2_eop)
    `SAME(s2_err)
    `SAME(s2_data)
    `SAME(next_slot)
    `SAME(words_left)
    `SAME(apply_valid)
    `SAME(apply_accept)
    `SAME(ev_overflow)
    `SAME(ev_seq_gap)
    `SAME(ev_aborted)
    `SAME(apply_trib)
    `SAME(apply_expected)
    `SAME(apply_restart)
    `SAME(apply_write_ptr)
    `SAME(fill_write_ptr)
    `SAME(fill_read_ptr)
    `SAME(fill_half)
    `SAME(p1_valid)
    `SAME(p1_trib)
    `SAME(p1_write_ptr)
    `SAME(p1_read_ptr)
    `SAME(p1_half)
    `SAME(p1_filler)
    `SAME(p1_ais)
    `SAME(p1_take)
    `SAME(advance_valid)
    `SAME(advance_trib)
    `SAME(advance_half)
    `SAME(advance_read_ptr)
    `SAME(read_pending)
    `SAME(read_bank)
    `SAME(read_addr)
    `SAME(read_low)
    `SAME(init_active)
    `SAME(init_row)
    `SAME(clear_done)
    `SAME(free_pending)
    `SAME(free_bank)
    `SAME(free_addr)
    `SAME(run_head)
    `SAME(run_tail)
    `SAME(run_count)
    `SAME(read_track)
    `SAME(read_track_bank)
    `SAME(read_track_low)
    `SAME(word_valid)
    `SAME(word_empty)
    `SAME(word_data)
  end

  for (genvar t = 0; t < 64; t++) begin : g_tributary
    always_comb begin
      `SAME(g_ingress_state[t].write_ptr_q)
      `SAME(g_ingress_state[t].expected_q)
      `SAME(g_ingress_state[t].seen_q)
      `SAME(g_ingress_state[t].u_gate.u_cell.enable_latch)
      `SAME(g_pacer_state[t].read_ptr_q)
      `SAME(g_pacer_state[t].half_q)
      `SAME(g_pacer_state[t].u_gate.u_cell.enable_latch)
    end
  end

  // A run entry outside the queue may have lost bits in the mutant only.
  for (genvar e = 0; e < 8; e++) begin : g_run
    logic [2:0] age;
    logic       stale;

    assign age = 3'(e) - original.run_head;
    assign stale = {1'b0, age} >= original.run_count;

    always_comb begin
      `SAME(run_trib[e])
      `SAME(run_first[e])
      if (!started) begin
        assume (original.run_mask[e] == mutant.run_mask[e]);
      end else if (stale) begin
        `LEMMA((mutant.run_mask[e] & ~original.run_mask[e]) == 8'd0)
      end else begin
        `LEMMA(original.run_mask[e] == mutant.run_mask[e])
      end
    end
  end

  always_comb begin
    if (started) begin
      `LEMMA(original.run_count <= 4'd8)
      `LEMMA(original.run_tail == original.run_head + original.run_count[2:0])
    end
  end

  // The mutant may clear a word that the original leaves alone. Otherwise
  // both drive the same macro cycles, and read data arrive equal.
  for (genvar b = 0; b < 2; b++) begin : g_pins
    always_comb begin
      if (!started) begin
        assume (original.bank_en[b] == mutant.bank_en[b]);
        assume (original.bank_write[b] == mutant.bank_write[b]);
        assume (original.bank_addr[b] == mutant.bank_addr[b]);
        assume (original.bank_wdata[b] == mutant.bank_wdata[b]);
        assume (original_dout[b] == mutant_dout[b]);
        assume (original_rdata[b] == mutant_rdata[b]);
      end else begin
        if (original.bank_en[b]) begin
          `LEMMA(mutant.bank_en[b])
          `LEMMA(original.bank_write[b] == mutant.bank_write[b])
          `LEMMA(original.bank_addr[b] == mutant.bank_addr[b])
        end
        if (original.bank_en[b] && original.bank_write[b]) begin
          `LEMMA(original.bank_wdata[b] == mutant.bank_wdata[b])
        end
        if (!original.bank_en[b] && mutant.bank_en[b]) begin
          `LEMMA(mutant.bank_write[b])
          `LEMMA(mutant.bank_wdata[b] == '1)
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      if (original.read_track[0]) begin
        `LEMMA(original.bank_en[original.read_track_bank[0]] && !original.bank_write[original.read_track_bank[0]])
      end
      if (original.read_track[1]) begin
        `LEMMA(original_dout[original.read_track_bank[1]] == mutant_dout[original.read_track_bank[1]])
      end
      if (original.read_track[2]) begin
        `LEMMA(original_rdata[original.read_track_bank[2]] == mutant_rdata[original.read_track_bank[2]])
      end
    end
  end

  // A bit of a run outside the queue names a word that holds all ones once
  // the fill after reset has landed: every later write of payload cancels
  // the bits of its word in every entry.
  logic init_drained = 1'b0;

  always_ff @(posedge clk) begin
    init_drained <= !original.init_active;
  end

  logic stale_hit;

  always_comb begin
    stale_hit = 1'b0;
    for (int e = 0; e < 8; e++) begin
      logic [2:0] age;
      logic [3:0] slot;
      age = 3'(e) - original.run_head;
      for (int i = 0; i < 8; i++) begin
        slot = original.run_first[e] + 4'(i);
        if ({1'b0, age} >= original.run_count && original.run_mask[e][i]
            && {original.run_trib[e], slot[3:1]} == tracked_row && slot[0] == tracked_bank) begin
          stale_hit = 1'b1;
        end
      end
    end
  end

  logic tracked_write_pending;
  logic tracked_ones_pending;

  assign tracked_write_pending = original.bank_en[tracked_bank] && original.bank_write[tracked_bank]
                                 && original.bank_addr[tracked_bank] == tracked_row;
  assign tracked_ones_pending = tracked_write_pending && original.bank_wdata[tracked_bank] == '1;

  always_comb begin
    if (started) begin
      if (!original.init_active && init_drained && stale_hit) begin
        `LEMMA(original_word == '1)
      end
      if (tracked_write_pending && !tracked_ones_pending) begin
        `LEMMA(!stale_hit)
      end
      if (!original.bank_en[tracked_bank] && mutant.bank_en[tracked_bank]
          && mutant.bank_addr[tracked_bank] == tracked_row) begin
        `LEMMA(original_word == '1)
      end
      if (original.init_active && {1'b0, tracked_row} + 10'd1 < {1'b0, original.init_row}) begin
        `LEMMA(original_word == '1)
      end
      if (original.init_active && original.init_row != 9'd0 && tracked_row + 9'd1 == original.init_row) begin
        `LEMMA(tracked_ones_pending)
      end
      if (!original.init_active && !init_drained) begin
        if (tracked_row != 9'd511) begin
          `LEMMA(original_word == '1)
        end else begin
          `LEMMA(tracked_ones_pending)
        end
      end
    end
  end

  // every output out of reset, and the payload word
  always_comb begin
    if (rst_n) begin
      assert (original_word_valid == mutant_word_valid);
      assert (original_word_data == mutant_word_data);
      assert (original_word_empty == mutant_word_empty);
      assert (original_fill_words == mutant_fill_words);
      assert (original_fill_write_ptr == mutant_fill_write_ptr);
      assert (original_commit_valid == mutant_commit_valid);
      assert (original_commit_trib == mutant_commit_trib);
      assert (original_restart_valid == mutant_restart_valid);
      assert (original_ev_overflow == mutant_ev_overflow);
      assert (original_ev_seq_gap == mutant_ev_seq_gap);
      assert (original_ev_aborted == mutant_ev_aborted);
      assert (original_clear_done == mutant_clear_done);
    end
    if (!started) begin
      assume (original_word == mutant_word);
    end
    assert (original_word == mutant_word);
  end

endmodule
