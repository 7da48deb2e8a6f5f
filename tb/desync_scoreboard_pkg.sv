package desync_scoreboard_pkg;

  typedef struct {
    int packet;
    int words;
    int gap_fillers;
    bit optional;
    bit alternative;
  } expected_packet_t;

  class egress_scoreboard;

    expected_packet_t expected[256][$];
    int position[256];
    int fillers[256];
    int data_words[256];
    int filler_words[256];
    int fillers_before[int];
    int completed[int];
    int optional_dropped[4];
    int dropped_words[256];
    bit late_start[256];
    bit restart_possible[256];
    int discarded_words[256];
    int late_starts;
    int delivered_to[int];
    int errors;
    int delivered_packets;
    int total_words;

    function new();
      errors = 0;
      delivered_packets = 0;
      total_words = 0;
      late_starts = 0;
      for (int p = 0; p < 4; p++)
        optional_dropped[p] = 0;
      flush();
    endfunction

    // a core reset empties every queue
    function void flush();
      for (int t = 0; t < 256; t++) begin
        expected[t].delete();
        position[t] = 0;
        fillers[t] = 0;
        data_words[t] = 0;
        filler_words[t] = 0;
        dropped_words[t] = 0;
        late_start[t] = 1'b0;
        restart_possible[t] = 1'b0;
        discarded_words[t] = 0;
      end
    endfunction

    // a tributary's queue is discarded while it waits for its reference
    function void forget(int trib);
      expected[trib].delete();
      position[trib] = 0;
      fillers[trib] = 0;
      data_words[trib] = 0;
      filler_words[trib] = 0;
      dropped_words[trib] = 0;
    endfunction

    function void add(int trib, int packet, int words, int gap_fillers, bit optional, bit alternative = 1'b0);
      expected_packet_t entry;
      entry.packet = packet;
      entry.words = 2 * words;
      entry.gap_fillers = gap_fillers;
      entry.optional = optional;
    entry.alternative = alternative;
      expected[trib].push_back(entry);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("BENCH ERROR scoreboard: %s", message);
    endfunction

    function void accept(int trib, logic [31:0] word);
      int packet;
      int index;
      expected_packet_t head;
      total_words++;
      if (word == 32'hFFFFFFFF) begin
        filler_words[trib]++;
        // A dropped packet takes the reference anew, so a late_start tributary
        // may go back to the wait inside a packet. The words it played count as
        // fillers, so that the discards that follow stay covered as at a late start.
        if (position[trib] != 0 && late_start[trib] && restart_possible[trib]) begin
          fillers[trib] = position[trib] + 1;
          position[trib] = 0;
          late_starts++;
        end else if (position[trib] != 0)
          fail($sformatf("tributary %0d: filler inside packet %0d at word %0d", trib, expected[trib][0].packet, position[trib]));
        else
          fillers[trib]++;
        return;
      end

      packet = int'(word[31:16]);
      if (word[7:0] == 8'h5A && word[15:12] == 4'hA)
        index = 2 * int'(word[11:8]);
      else if (word[7:0] == 8'hA5 && word[15:12] == 4'h5)
        index = 2 * int'(word[11:8]) + 1;
      else begin
        fail($sformatf("tributary %0d: word %h is neither data nor filler", trib, word));
        return;
      end

      forever begin
        if (expected[trib].size() == 0) begin
          fail($sformatf("tributary %0d: unexpected word %h (packet %0d)", trib, word, packet));
          return;
        end
        head = expected[trib][0];
        if (head.packet == packet)
          break;
        if (position[trib] == 0 && late_start[trib] && !head.optional && fillers[trib] >= head.words) begin
          void'(expected[trib].pop_front());
          late_starts++;
          discarded_words[trib] += head.words;
          fillers[trib] -= head.words;
          continue;
        end
        if (position[trib] == 0 && head.optional) begin
          void'(expected[trib].pop_front());
          // a packet offered to two tributaries leaves a copy that is not an overflow
          if (!head.alternative) begin
            optional_dropped[trib / 64]++;
            dropped_words[trib] += head.words / 2;
          end
          continue;
        end
        fail($sformatf("tributary %0d: word %h, expected packet %0d word %0d", trib, word, head.packet, position[trib]));
        // resynchronize on the packet seen, if it is expected later
        for (int i = 1; i < expected[trib].size(); i++)
          if (expected[trib][i].packet == packet) begin
            for (int j = 0; j < i; j++)
              void'(expected[trib].pop_front());
            position[trib] = 0;
            break;
          end
        if (expected[trib][0].packet != packet)
          return;
        head = expected[trib][0];
        break;
      end

      // A tributary marked late_start may still wait at the visit that finds its
      // packet, and discards one queue word with each AIS word it plays until it
      // runs, so it may start inside the packet after at least as many AIS words.
      if (index != position[trib] && position[trib] == 0 && late_start[trib] && index <= fillers[trib]) begin
        late_starts++;
        discarded_words[trib] += index;
        fillers[trib] = 0;
        position[trib] = index;
      end
      if (index != position[trib]) begin
        fail($sformatf("tributary %0d: packet %0d word %0d arrived as word %0d", trib, packet, index, position[trib]));
        position[trib] = index;
      end
      if (position[trib] == 0) begin
        fillers_before[packet] = fillers[trib];
        if (fillers[trib] < head.gap_fillers)
          fail($sformatf("tributary %0d: packet %0d follows %0d fillers, at least %0d expected", trib, packet, fillers[trib], head.gap_fillers));
        fillers[trib] = 0;
      end
      data_words[trib]++;
      position[trib]++;
      if (position[trib] >= head.words) begin
        void'(expected[trib].pop_front());
        position[trib] = 0;
        delivered_packets++;
        if (completed.exists(packet))
          fail($sformatf("packet %0d delivered twice", packet));
        completed[packet] = 1;
        delivered_to[packet] = trib;
      end
    endfunction

    function int pending(int trib);
      return expected[trib].size();
    endfunction

    function int mandatory_pending(int trib);
      int count = 0;
      for (int i = 0; i < expected[trib].size(); i++)
        if (!expected[trib][i].optional)
          count++;
      return count;
    endfunction

  endclass

endpackage
