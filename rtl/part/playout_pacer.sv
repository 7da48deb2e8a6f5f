module playout_pacer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        release_valid,
  input  logic [5:0]  release_trib,
  input  logic        release_ais,
  input  logic        release_take,
  output logic        release_room,
  input  logic [5:0]  query_trib,
  output logic [4:0]  queued_releases,

  output logic        pop_valid,
  output logic [5:0]  pop_trib,
  output logic        pop_ais,
  output logic        pop_take,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_empty,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_trib,
  input  logic        out_ready,

  output logic        ev_underflow
);

  // release queue, each entry a tributary, whether it plays AIS and whether
  // it takes a word from the queue
  localparam int RequestDepth = 16;
  // room is kept while at least this many entries are free, eight promised plus slack
  localparam int RoomFree = 10;

  logic [7:0] request_entry [RequestDepth];
  logic [3:0] request_head;
  logic [3:0] request_tail;
  logic [4:0] request_count;
  logic       request_take;
  logic [4:0] request_count_next;

  always_ff @(posedge clk) begin
    if (release_valid) begin
      request_entry[request_tail] <= {release_take, release_ais, release_trib};
    end
  end

  assign request_count_next = request_count + {4'd0, release_valid} - {4'd0, request_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head  <= 4'd0;
      request_tail  <= 4'd0;
      request_count <= 5'd0;
      release_room  <= 1'b0;
    end else begin
      if (release_valid) begin
        request_tail <= request_tail + 4'd1;
      end
      if (request_take) begin
        request_head <= request_head + 4'd1;
      end
      request_count <= request_count_next;
      release_room  <= request_count_next <= 5'(RequestDepth - RoomFree);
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

  request_space_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    release_valid |-> request_count != 5'(RequestDepth));

  // one pop in flight at a time, issued only while its word has a place
  localparam int OutputDepth = 4;

  logic       pop_busy;
  logic [2:0] output_count;
  logic       output_push;
  logic       output_send;

  assign request_take = !pop_busy && request_count != 5'd0
                        && output_count < 3'(OutputDepth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_busy  <= 1'b0;
    end else begin
      pop_valid <= request_take;
      if (request_take) begin
        pop_busy <= 1'b1;
      end else if (word_valid) begin
        pop_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      {pop_take, pop_ais, pop_trib} <= request_entry[request_head];
    end
  end

  // releases of the queried tributary that will take a word, waiting or
  // issued in the last cycle
  logic [3:0] entry_offset [RequestDepth];
  logic       entry_match [RequestDepth];

  for (genvar i = 0; i < RequestDepth; i++) begin : g_match
    assign entry_offset[i] = 4'(i) - request_head;
    assign entry_match[i]  = {1'b0, entry_offset[i]} < request_count && request_entry[i][7]
                             && request_entry[i][5:0] == query_trib;
  end

  always_comb begin
    queued_releases = {4'd0, pop_valid && pop_take && pop_trib == query_trib};
    for (int i = 0; i < RequestDepth; i++) begin
      queued_releases = queued_releases + {4'd0, entry_match[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_underflow <= 1'b0;
    end else begin
      ev_underflow <= word_valid && word_empty;
    end
  end

  // output queue
  logic [31:0] output_data [OutputDepth];
  logic [5:0]  output_trib [OutputDepth];
  logic [1:0]  output_head;
  logic [1:0]  output_tail;

  assign output_push = word_valid;

  always_ff @(posedge clk) begin
    if (output_push) begin
      output_data[output_tail] <= word_data;
      output_trib[output_tail] <= pop_trib;
    end
  end

  // the merge takes every valid word, and a word is sent only while the registered ready is high
  assign output_send = output_count != 3'd0 && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_head  <= 2'd0;
      output_tail  <= 2'd0;
      output_count <= 3'd0;
      out_valid    <= 1'b0;
    end else begin
      if (output_push) begin
        output_tail <= output_tail + 2'd1;
      end
      if (output_send) begin
        output_head <= output_head + 2'd1;
      end
      output_count <= output_count + {2'd0, output_push} - {2'd0, output_send};
      out_valid    <= output_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 32'd0;
      out_trib <= 6'd0;
    end else if (output_send) begin
      out_data <= output_data[output_head];
      out_trib <= output_trib[output_head];
    end
  end

endmodule
