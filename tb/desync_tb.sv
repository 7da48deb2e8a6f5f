`timescale 1ns/1ps

module desync_tb;
  import desync_tb_pkg::*;
  import desync_scoreboard_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic ref_rst_n = 1'b0;

  // ingress and bandwidth map
  logic [63:0] xgem_data = '0;
  logic xgem_valid = 1'b0;
  logic xgem_ready;
  logic xgem_sob = 1'b0;
  logic xgem_eob = 1'b0;
  logic [7:0] xgem_alloc = '0;
  logic xgem_frame = 1'b0;
  logic [63:0] bmap_data = '0;
  logic bmap_valid = 1'b0;
  logic bmap_ready;
  logic bmap_sof = 1'b0;

  // egress
  logic [31:0] egr_data;
  logic [7:0] egr_trib;
  logic egr_valid;
  logic egr_ready = 1'b1;

  // register access
  logic [15:0] axil_awaddr = '0;
  logic [2:0] axil_awprot = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [15:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [114:0] scan_in = '0;
  logic [114:0] scan_out;

  desync_top dut (.*);

  string test_name = "";
  real period_ns = 7.692;
  realtime negedge_time = 0.0;
  longint cycle = 0;
  int errors = 0;
  egress_scoreboard scoreboard;

  // monitor state
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  bit egress_on = 1'b0;
  bit core_initialized = 1'b0;
  int accepted_words = 0;
  int ready_gaps[$];
  int flow_accesses = 0;
  bit record_egress = 1'b0;
  int egress_partitions[$];
  bit window_on = 1'b0;
  int window_offered = 0;
  int window_accepted = 0;
  int window_idle = 0;
  int aw_outstanding = 0;
  int w_outstanding = 0;
  int ar_outstanding = 0;
  int ref_ticks = 0;
  longint ref_assert_cycle = -1000000;
  longint ref_release_cycle = -1000000;
  bit ref_confirmed = 1'b0;
  bit axi_busy = 1'b0;
  logic [3:0] write_strobe = 4'hF;
  logic [2:0] access_protection = 3'b000;
  int max_loop_interval = 0;
  realtime watchdog_end = 2ms;
  int read_bound = READ_BOUND;

  // register shadows
  logic [31:0] flow_shadow[256];
  logic [31:0] map_delay_shadow = MAP_DELAY_RESET;
  logic [27:0] nominal_e1[4];
  logic [27:0] nominal_t1[4];
  logic [63:0] trib_type[4];
  int kp_shadow[4];
  int ki_shadow[4];
  int fill_target[4];
  int fill_shift[4];

  // map state as the tracker should hold it
  int map_count[2];
  int map_class[2];
  logic [31:0] map_base[2];
  int map_start[2][256];
  int map_index = 0;
  bit map_parity = 1'b0;
  bit map_sof_seen = 1'b0;
  int map_serial[2] = '{0, 0};
  int map_number = 0;

  // sequence and queue model
  int seq_send[256];
  int seq_expected[256];
  bit seq_known[256];
  int committed_all[256];
  int committed_mandatory[256];
  int latency_class[256];
  int deviation_expected[256];
  int deviation_map[256];
  int rtp_offset = 0;
  int next_packet = 1;

  // longest packet in slots since each tributary's last reference event, 0 for none
  int longest_seen[256];
  bit start_offsets = 1'b0;

  // loop sources: a packet of source_slots every source_period cycles
  int source_slots[int];
  real source_period[int];
  real source_next[int];
  int source_shift[int];
  int source_jitter[int];
  bit source_on[int];
  bit source_last[int];
  int source_probe[int];
  int last_probe[int];
  int source_words[int];
  longint source_sent[int];
  int source_seed[int];
  int loop_seeds[$];
  int late_most = 0;
  int late_bound = 0;
  int source_start_level[int];
  longint source_reached[int];
  int source_packets[int][$];
  bit sources_stop = 1'b0;
  bit sources_running = 1'b0;
  longint first_data_cycle[256];
  longint sent_cycle[256];
  longint snap_begin = 0;
  longint snap_end = 0;
  int words_at_first[256];

  // egress of the loop runs' tributaries, one entry per word: -1 for AIS, else
  // packet * 16 + index
  bit traced[256];
  int trace[256][$];
  longint trace_cycle[256][$];

  // transit of each tributary for the reference runs
  int transit_alloc[int];
  bit transit_parity[int];
  int transit_shift[int];
  int transit_probe[int];

  // counters expected
  int exp_hec = 0;
  int exp_unknown = 0;
  int exp_len = 0;
  int exp_map_miss = 0;
  int exp_map_miss_ambiguous = 0;
  int exp_bmap_drop = 0;
  int exp_aborted[4];
  int exp_seq_gap[4];
  int exp_drops[4];
  int exp_optional[4];

  // burst under construction
  frame_t plan[$];
  logic [63:0] burst_words[$];
  int watch_packet[$];
  int watch_first[$];
  int watch_last[$];
  int watch_sequence[$];

  // snapshot results
  int snap_trib[4];
  snapshot_t snap_result[4];
  int snap_mode[4];
  bit snap_empty[4];

  // model rows
  logic [63:0] model_s0[4096];
  logic [63:0] model_s1[4096];
  int model_rows = 0;

  // traffic generator control
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_tribs[$];
  int traffic_cursor = 0;
  int traffic_words = 2;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0d at cycle %0d: %s", errors, cycle, message);
  endfunction

  // clocks: aclk is clk divided by 2 with rising edges aligned
  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("read_bound=%d", read_bound));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      negedge_time = $realtime;
    end
  end

  initial begin
    #1.37;
    forever #25.72 ref_clk = ~ref_clk;
  end

  always @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n)
      ref_ticks <= 0;
    else
      ref_ticks <= ref_ticks + 1;

  // core side monitor
  always @(posedge clk) begin
    if (core_armed && !rst_n && (xgem_ready !== 1'b0 || bmap_ready !== 1'b0 || egr_valid !== 1'b0))
      fail("a core port is ready or valid while rst_n is asserted");
    if (core_armed && rst_n && $isunknown({xgem_ready, bmap_ready, egr_valid}))
      fail("xgem_ready, bmap_ready or egr_valid is unknown");
    if (xgem_valid && xgem_ready)
      accepted_words++;
    if (window_on) begin
      if (xgem_valid)
        window_offered++;
      else
        window_idle++;
      if (xgem_valid && xgem_ready)
        window_accepted++;
    end
    if (!rst_n)
      core_initialized = 1'b0;
    else if (core_initialized && !xgem_ready)
      ready_gaps.push_back(accepted_words);
    else if (xgem_ready)
      core_initialized = 1'b1;
    if (egress_on && rst_n && egr_valid && egr_ready) begin
      if (traced[egr_trib])
        trace_word(int'(egr_trib), egr_data);
      else
        scoreboard.accept(int'(egr_trib), egr_data);
    end
    if (egress_on && rst_n && egr_valid && egr_ready && egr_data != FILLER && first_data_cycle[egr_trib] < 0) begin
      first_data_cycle[egr_trib] = cycle;
      words_at_first[egr_trib] = source_words.exists(int'(egr_trib)) ? source_words[int'(egr_trib)] : 0;
    end
    if (record_egress && egr_valid && egr_ready)
      egress_partitions.push_back(int'(egr_trib[7:6]));
  end

  // register interface monitor
  always @(posedge aclk) begin
    if (axi_armed && !aresetn) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("a register channel is ready or valid while aresetn is asserted");
      aw_outstanding = 0;
      w_outstanding = 0;
      ar_outstanding = 0;
    end else if (axi_armed) begin
      if (axil_awvalid && axil_awready)
        aw_outstanding++;
      if (axil_wvalid && axil_wready)
        w_outstanding++;
      if (axil_arvalid && axil_arready)
        ar_outstanding++;
      if (axil_bvalid && aw_outstanding == 0)
        fail("write response without a write");
      if (axil_rvalid && ar_outstanding == 0)
        fail("read response without a read");
      if (axil_bvalid && axil_bready && aw_outstanding > 0) begin
        aw_outstanding--;
        w_outstanding--;
      end
      if (axil_rvalid && axil_rready && ar_outstanding > 0)
        ar_outstanding--;
    end
  end

  // read latency of partition registers and flow-table rows, from the address
  // handshake to rvalid. A read taken while an earlier response still waits is not
  // timed, since its answer may wait for rready.
  bit read_waiting = 1'b0;
  int read_age = 0;

  always @(posedge aclk) begin
    if (!aresetn)
      read_waiting <= 1'b0;
    else if (axil_arvalid && axil_arready && !axil_rvalid && bounded_read(axil_araddr)) begin
      read_waiting <= 1'b1;
      read_age <= 1;
    end else if (axil_rvalid)
      read_waiting <= 1'b0;
    else if (read_waiting)
      read_age <= read_age + 1;
  end

  read_latency: assert property (@(posedge aclk) disable iff (!aresetn)
    !(read_waiting && !axil_rvalid && read_age >= read_bound))
    else fail($sformatf("register read without rvalid %0d aclk cycles after its address", $sampled(read_age)));

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // inputs change on the falling edge of clk and outputs are sampled on the rising
  // edge, because a nonblocking drive at the rising edge races the design in Verilator
  task automatic to_negedge();
    if ($realtime != negedge_time)
      @(negedge clk);
  endtask

  // register access

  function automatic bit is_flow(logic [15:0] address);
    return address >= REG_FLOW && address < REG_FLOW + 16'h400;
  endfunction

  function automatic bit bounded_read(logic [15:0] address);
    return is_flow(address) || (address >= 16'h1000 && address < 16'h2000);
  endfunction

  task automatic axi_write(logic [15:0] address, logic [31:0] data, bit immediate, output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    if (!immediate) begin
      @(posedge aclk);
      @(negedge clk);
    end
    if (!aresetn) begin
      axi_busy = 1'b0;
      return;
    end
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = write_strobe;
    axil_awprot = access_protection;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      address_done = axil_awvalid && axil_awready;
      data_done = axil_wvalid && axil_wready;
      response_done = axil_bvalid && axil_bready;
      if (response_done)
        response = axil_bresp;
      @(negedge clk);
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
      if (response_done) begin
        completed = 1'b1;
        if (response == RESP_OKAY && is_flow(address))
          flow_accesses++;
        break;
      end
      if (!aresetn)
        break;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("write to %h never completed", address));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, bit immediate, output logic [31:0] data, output logic [1:0] response, output bit completed);
    bit address_done;
    bit response_done;
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    if (!immediate) begin
      @(posedge aclk);
      @(negedge clk);
    end
    if (!aresetn) begin
      axi_busy = 1'b0;
      return;
    end
    axil_araddr = address;
    axil_arprot = access_protection;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      address_done = axil_arvalid && axil_arready;
      response_done = axil_rvalid && axil_rready;
      if (response_done) begin
        response = axil_rresp;
        data = axil_rdata;
      end
      @(negedge clk);
      if (address_done)
        axil_arvalid = 1'b0;
      if (response_done) begin
        completed = 1'b1;
        if (response == RESP_OKAY && is_flow(address))
          flow_accesses++;
        break;
      end
      if (!aresetn)
        break;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("read of %h never completed", address));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, 1'b0, response, completed);
    if (!completed || response != RESP_OKAY)
      fail($sformatf("write %h to %h: response %b, completed %0d", data, address, response, completed));
    if (address == REG_MAP_DELAY)
      map_delay_shadow = data;
    if (address >= REG_FLOW && address < REG_FLOW + 16'h400)
      flow_shadow[(address - REG_FLOW) / 4] = data & 32'h80FFFFFF;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, 1'b0, data, response, completed);
    if (!completed || response != RESP_OKAY)
      fail($sformatf("read of %h: response %b, completed %0d", address, response, completed));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic write_partition(int partition, int register, logic [31:0] data);
    write_register(partition_address(partition, register), data);
    case (register)
      NOM_E1: nominal_e1[partition] = data[27:0];
      NOM_T1: nominal_t1[partition] = data[27:0];
      TYPE_LO: trib_type[partition][31:0] = data;
      TYPE_HI: trib_type[partition][63:32] = data;
      FILL_TARGET: fill_target[partition] = int'(data[5:0]);
      FILL_SHIFT: fill_shift[partition] = int'(data[2:0]);
      KP: kp_shadow[partition] = int'(data[3:0]);
      KI: ki_shadow[partition] = int'(data[4:0]);
      REF_RESTART:
        for (int t = 64 * partition; t < 64 * partition + 64; t++)
          longest_seen[t] = 0;
      default: ;
    endcase
  endtask

  task automatic write_all_partitions(int register, logic [31:0] data);
    for (int p = 0; p < 4; p++)
      write_partition(p, register, data);
  endtask

  task automatic write_flow(int row, logic [31:0] data);
    write_register(flow_address(row), data);
  endtask

  // shadow state after a core reset
  function automatic void clear_core_shadow();
    for (int t = 0; t < 256; t++) begin
      flow_shadow[t] = '0;
      seq_known[t] = 1'b0;
      committed_all[t] = 0;
      committed_mandatory[t] = 0;
      latency_class[t] = 0;
      longest_seen[t] = 0;
    end
    start_offsets = 1'b0;
    for (int p = 0; p < 4; p++) begin
      nominal_e1[p] = NOM_E1_RESET;
      nominal_t1[p] = NOM_T1_RESET;
      trib_type[p] = '0;
      kp_shadow[p] = KP_RESET;
      ki_shadow[p] = KI_RESET;
      fill_target[p] = 16;
      fill_shift[p] = 4;
      exp_aborted[p] = 0;
      exp_seq_gap[p] = 0;
      exp_drops[p] = 0;
      exp_optional[p] = 0;
      scoreboard.optional_dropped[p] = 0;
    end
    map_delay_shadow = MAP_DELAY_RESET;
    map_count[0] = 0;
    map_count[1] = 0;
    map_sof_seen = 1'b0;
    exp_hec = 0;
    exp_unknown = 0;
    exp_len = 0;
    exp_map_miss = 0;
    exp_map_miss_ambiguous = 0;
    exp_bmap_drop = 0;
    ready_gaps.delete();
    flow_accesses = 0;
    scoreboard.flush();
  endfunction

  // resets at their minimum lengths
  task automatic assert_core_reset();
    to_negedge();
    rst_n = 1'b0;
    clear_core_shadow();
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    to_negedge();
    aresetn = 1'b0;
    repeat (8) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  endtask

  task automatic assert_ref_reset();
    ref_rst_n = 1'b0;
    ref_assert_cycle = cycle;
    ref_confirmed = 1'b0;
  endtask

  task automatic pulse_ref_reset(real phase_ns);
    assert_ref_reset();
    repeat (4) @(posedge ref_clk);
    @(posedge clk);
    #(phase_ns);
    ref_rst_n = 1'b1;
    ref_release_cycle = cycle;
  endtask

  function automatic int ref_class();
    if (!ref_rst_n)
      return (cycle < ref_assert_cycle + 12) ? 2 : 0;
    if (cycle < ref_assert_cycle + 12)
      return 2;
    if (ref_confirmed)
      return 1;
    if (cycle < ref_release_cycle + 30)
      return 0;
    return 2;
  endfunction

  task automatic wait_core_ready();
    int waited = 0;
    while (!xgem_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail("xgem_ready never rose after the core reset");
        return;
      end
    end
  endtask

  task automatic wait_status();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == 2'b11) begin
        ref_confirmed = 1'b1;
        return;
      end
      clocks(8);
    end
    fail($sformatf("STATUS stays %h", status));
  endtask

  // all three resets together at their minimum lengths
  task automatic reset_together();
    to_negedge();
    assert_ref_reset();
    aresetn = 1'b0;
    assert_core_reset();
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
      begin
        repeat (4) @(posedge ref_clk);
        #2.1;
        ref_rst_n = 1'b1;
        ref_release_cycle = cycle;
      end
    join
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    aresetn = 1'b0;
    ref_rst_n = 1'b0;
    clear_core_shadow();
    clocks(3);
    core_armed = 1'b1;
    @(posedge aclk);
    axi_armed = 1'b1;
    reset_together();
    egress_on = 1'b1;
    wait_core_ready();
    wait_status();
  endtask

  // bandwidth map

  task automatic send_map(bit parity, int count, int first_start, int step, bit with_sof, output bit ok);
    logic [63:0] entry;
    bit taken;
    int start;
    ok = 1'b0;
    to_negedge();
    for (int i = 0; i < count; i++) begin
      start = (first_start + i * step) & 16'hFFFF;
      entry = {parity, 1'b0, 14'(16'h0100 + i), 16'd0, 16'd64, 16'(start)};
      bmap_data = entry;
      bmap_sof = with_sof && i == 0;
      bmap_valid = 1'b1;
      do begin
        @(posedge clk);
        if (!rst_n) begin
          bmap_valid = 1'b0;
          bmap_sof = 1'b0;
          return;
        end
        taken = bmap_ready;
        @(negedge clk);
      end while (!taken);

      // a core reset asserted at this negedge has cleared the map shadow already
      if (!rst_n) begin
        bmap_valid = 1'b0;
        bmap_sof = 1'b0;
        return;
      end
      if (bmap_sof) begin
        map_sof_seen = 1'b1;
        map_parity = parity;
        map_index = 0;
        map_count[parity] = 0;
        map_class[parity] = ref_class();
        map_base[parity] = 32'(ref_ticks - 2) + map_delay_shadow;
        map_number++;
        map_serial[parity] = map_number;
      end
      if (!map_sof_seen || map_index >= 256)
        exp_bmap_drop++;
      else begin
        map_start[parity][map_index] = start;
        map_count[parity] = map_index + 1;
      end
      map_index++;
    end
    bmap_valid = 1'b0;
    bmap_sof = 1'b0;
    ok = 1'b1;
  endtask

  // bursts

  function automatic void plan_ces(int trib, int words, int fate = FATE_AUTO, int sequence_number = -1);
    frame_t frame;
    frame.kind = FRAME_CES;
    frame.trib = trib;
    frame.packet = next_packet;
    next_packet = (next_packet + 1) & 16'hFFFF;
    frame.sequence_number = sequence_number;
    frame.words = words;
    frame.rtp = '0;
    frame.pli = 16 + 8 * words;
    frame.last_fragment = 1'b1;
    frame.port = ces_port(trib);
    frame.bad_hec = 0;
    frame.rtp_shift = 0;
    frame.alt_trib = -1;
    frame.fate = fate;
    plan.push_back(frame);
  endfunction

  function automatic void plan_other(logic [15:0] port, int pli);
    frame_t frame;
    frame.kind = FRAME_OTHER;
    frame.trib = 0;
    frame.packet = 0;
    frame.sequence_number = 0;
    frame.words = 0;
    frame.rtp = '0;
    frame.pli = pli;
    frame.last_fragment = 1'b1;
    frame.port = port;
    frame.bad_hec = 0;
    frame.rtp_shift = 0;
    frame.alt_trib = -1;
    frame.fate = FATE_AUTO;
    plan.push_back(frame);
  endfunction

  function automatic void update_latency(int trib, int timestamp_class);
    if (timestamp_class == 1)
      latency_class[trib] = 1;
    else if (timestamp_class == 2 && latency_class[trib] == 0)
      latency_class[trib] = 2;
  endfunction

  // queue model: delivered when it surely fits, dropped when it surely does not
  function automatic void deliver(int trib, int packet, int words, int sequence_number, int fate, int timestamp_class);
    int partition = trib / 64;
    int gap;
    int gap_slots;
    int need;
    int upper;
    int lower;
    gap = seq_known[trib] ? ((sequence_number - seq_expected[trib]) & 255) : 0;
    gap_slots = (gap >= 1 && gap <= 7) ? gap * words : 0;
    need = words + gap_slots;
    upper = committed_all[trib] - scoreboard.dropped_words[trib] - scoreboard.data_words[trib] / 2;
    lower = committed_mandatory[trib] - (scoreboard.data_words[trib] + scoreboard.filler_words[trib] + 1) / 2 - 5;
    if (fate == FATE_AUTO)
      fate = (upper + need <= QUEUE_WORDS) ? FATE_DELIVER : (lower + need > QUEUE_WORDS) ? FATE_DROP : FATE_AUTO;
    if (traced[trib]) begin
      seq_expected[trib] = (sequence_number + 1) & 16'hFFFF;
      seq_known[trib] = 1'b1;
      return;
    end
    if (fate == FATE_DELIVER) begin
      scoreboard.add(trib, packet, words, 2 * gap_slots, 1'b0);
      committed_all[trib] += need;
      committed_mandatory[trib] += need;
      if (gap_slots > 0)
        exp_seq_gap[partition] += gap;
      update_latency(trib, timestamp_class);
    end else if (fate == FATE_DROP) begin
      exp_drops[partition]++;
      scoreboard.restart_possible[trib] = 1'b1;
    end else begin
      scoreboard.restart_possible[trib] = 1'b1;
      scoreboard.add(trib, packet, words, 0, 1'b1);
      committed_all[trib] += need;
      exp_optional[partition]++;
      if (timestamp_class != 0)
        latency_class[trib] = 2;
    end
    seq_expected[trib] = (sequence_number + 1) & 16'hFFFF;
    seq_known[trib] = 1'b1;
  endfunction

  // turns the plan into words, and registers what the design must do with each frame
  function automatic void build_burst(int alloc, bit parity, int keep_bytes = -1, bit cut = 1'b0);
    logic [7:0] stream[$];
    logic [7:0] payload[$];
    logic [31:0] fields[$];
    logic [63:0] header;
    logic [63:0] word;
    logic [31:0] arrival;
    int timestamp_class;
    int offset = 0;
    int size;
    int start;
    bit dead = 1'b0;
    bit truncated;
    bit hit;
    bit reaches;
    int trib;
    logic [31:0] row;

    burst_words.delete();
    timestamp_class = (alloc < map_count[parity]) ? map_class[parity] : 0;
    // the lookup also needs STATUS.ref_valid
    if (timestamp_class != 0 && ref_class() != 1)
      timestamp_class = (ref_class() == 0) ? 0 : 2;
    if (timestamp_class == 0)
      exp_map_miss++;
    else if (timestamp_class == 2)
      exp_map_miss_ambiguous++;
    arrival = (alloc < 256) ? map_base[parity] * 4 + 32'(map_start[parity][alloc]) : '0;

    foreach (plan[i]) begin
      size = 8 + ((plan[i].pli + 3) / 4) * 4;
      start = offset;
      offset += size;
      truncated = keep_bytes >= 0 && start + size > keep_bytes;
      reaches = 1'b0;
      trib = plan[i].trib;
      if (plan[i].kind == FRAME_CES && plan[i].sequence_number < 0)
        plan[i].sequence_number = seq_send[plan[i].trib];
      if (plan[i].kind == FRAME_CES && start_offsets)
        plan[i].rtp_shift += start_steps(plan[i].words > longest_seen[trib] ? plan[i].words : longest_seen[trib]) * TRANSIT_STEP;
      plan[i].rtp = arrival - 32'(rtp_offset) - 32'(plan[i].rtp_shift);

      if (!dead && !(keep_bytes >= 0 && start + 8 > keep_bytes)) begin
        row = flow_shadow[plan[i].port[7:0]];
        hit = plan[i].alt_trib >= 0 || (row[31] && row[23:8] == plan[i].port);
        if (plan[i].bad_hec != 0) begin
          exp_hec++;
          dead = 1'b1;
        end else if (plan[i].port == IDLE_PORT)
          hit = 1'b0;
        else if (!hit)
          exp_unknown++;
        else begin
          if (plan[i].alt_trib < 0)
            trib = int'(row[7:0]);
          if (!plan[i].last_fragment || plan[i].pli < 24 || plan[i].pli > 80 || plan[i].pli % 8 != 0)
            exp_len++;
          else if (truncated) begin
            exp_len++;
            // an abort needs a TDM word complete ahead of the xgem_eob word, or
            // anywhere in a burst that the next xgem_sob cuts off
            if (start + 32 <= 8 * ((keep_bytes + 7) / 8 - (cut ? 0 : 1)))
              exp_aborted[trib / 64]++;
          end else
            reaches = 1'b1;
        end
      end

      if (reaches && plan[i].kind == FRAME_CES) begin
        sent_cycle[trib] = cycle;
        if (plan[i].words > longest_seen[trib])
          longest_seen[trib] = plan[i].words;
        if (plan[i].alt_trib >= 0) begin
          scoreboard.add(plan[i].trib, plan[i].packet, plan[i].words, 0, 1'b1, 1'b1);
          scoreboard.add(plan[i].alt_trib, plan[i].packet, plan[i].words, 0, 1'b1, 1'b1);
          watch_packet.push_back(plan[i].packet);
          watch_first.push_back(start / 8);
          watch_last.push_back((start + 7) / 8);
          watch_sequence.push_back(plan[i].sequence_number);
        end else begin
          deliver(trib, plan[i].packet, plan[i].words, plan[i].sequence_number, plan[i].fate, timestamp_class);
          seq_send[plan[i].trib] = (plan[i].sequence_number + 1) & 16'hFFFF;
          if (timestamp_class == 1) begin
            deviation_expected[trib] = rtp_offset + plan[i].rtp_shift;
            deviation_map[trib] = map_serial[parity];
          end
        end
      end

      header = xgem_header(plan[i].pli, plan[i].port, plan[i].last_fragment);
      // a flipped option bit fails the remainder, a flipped bit 0 only the parity,
      // and two flipped bits fail the remainder with the parity still even
      if (plan[i].bad_hec == 1)
        header = header ^ 64'h0000_0000_0010_0000;
      else if (plan[i].bad_hec == 2)
        header = header ^ 64'h1;
      else if (plan[i].bad_hec == 3)
        header = header ^ 64'h0000_0000_0030_0000;
      else if (plan[i].bad_hec == 4)
        header = header ^ 64'h0000_0100_0000_0004;
      for (int b = 7; b >= 0; b--)
        stream.push_back(header[8*b +: 8]);
      payload.delete();
      fields.delete();
      if (plan[i].kind == FRAME_CES) begin
        fields.push_back({16'd0, 16'(plan[i].sequence_number)});
        fields.push_back({8'h80, 8'h00, 16'(plan[i].sequence_number)});
        fields.push_back(plan[i].rtp);
        fields.push_back({16'h5353, 8'h00, 8'(plan[i].trib)});
        for (int k = 0; k < plan[i].words; k++) begin
          word = tdm_word(plan[i].packet, k);
          fields.push_back(word[63:32]);
          fields.push_back(word[31:0]);
        end
      end
      foreach (fields[f])
        for (int b = 3; b >= 0; b--)
          payload.push_back(fields[f][8*b +: 8]);
      for (int b = 0; b < size - 8; b++)
        stream.push_back(b < payload.size() && b < plan[i].pli ? payload[b] : 8'hC3);
    end

    if (keep_bytes >= 0)
      while (stream.size() > keep_bytes)
        void'(stream.pop_back());
    while (stream.size() % 8 != 0)
      stream.push_back(8'h00);
    for (int w = 0; w < stream.size() / 8; w++) begin
      for (int b = 0; b < 8; b++)
        word[63 - 8*b -: 8] = stream[8*w + b];
      burst_words.push_back(word);
    end
    plan.delete();
  endfunction

  task automatic drive_burst(int alloc, bit parity, output int first_index, output bit ok, input bit with_eob = 1'b1);
    bit taken;
    ok = 1'b0;
    to_negedge();
    first_index = accepted_words;
    foreach (burst_words[i]) begin
      xgem_data = burst_words[i];
      xgem_sob = i == 0;
      xgem_eob = with_eob && i == burst_words.size() - 1;
      xgem_alloc = 8'(alloc);
      xgem_frame = parity;
      xgem_valid = 1'b1;
      do begin
        @(posedge clk);
        if (!rst_n) begin
          xgem_valid = 1'b0;
          xgem_sob = 1'b0;
          xgem_eob = 1'b0;
          return;
        end
        taken = xgem_ready;
        @(negedge clk);
      end while (!taken);
    end
    xgem_valid = 1'b0;
    xgem_sob = 1'b0;
    xgem_eob = 1'b0;
    ok = 1'b1;
  endtask

  task automatic send_burst(int alloc, bit parity, int keep_bytes = -1, bit cut = 1'b0);
    int first_index;
    bit ok;
    build_burst(alloc, parity, keep_bytes, cut);
    drive_burst(alloc, parity, first_index, ok, !cut);
  endtask

  task automatic program_tribs(int tribs[$]);
    foreach (tribs[i])
      write_flow(tribs[i], flow_row(ces_port(tribs[i]), tribs[i]));
  endtask

  // whether a packet surely fits in the tributary's queue, with the burst planned so far
  function automatic bit surely_fits(int trib, int words);
    int queued = committed_all[trib] - scoreboard.dropped_words[trib] - scoreboard.data_words[trib] / 2;
    foreach (plan[i])
      if (plan[i].kind == FRAME_CES && plan[i].trib == trib)
        queued += plan[i].words;
    return queued + words <= QUEUE_WORDS;
  endfunction

  // A map, then one burst per allocation, until stopped. A dropped packet takes
  // the tributary's reference anew, after which it waits for 256 packets and
  // discards its queue, so a tributary gets a packet only when it surely fits.
  task automatic traffic_loop();
    bit ok;
    bit parity = 1'b0;
    int trib;
    int words;
    traffic_running = 1'b1;
    while (!traffic_stop && rst_n) begin
      send_map(parity, 8, 40, 300, 1'b1, ok);
      if (!ok)
        break;
      clocks(16);
      for (int alloc = 0; alloc < 8 && ok && !traffic_stop; alloc++) begin
        if (alloc % 3 == 1)
          plan_other(16'h3400 + 16'(alloc), 4 + 8 * (alloc % 2));
        for (int k = 0; k < 3; k++) begin
          trib = traffic_tribs[traffic_cursor % traffic_tribs.size()];
          traffic_cursor++;
          words = 1 + (traffic_cursor % traffic_words);
          if (surely_fits(trib, words))
            plan_ces(trib, words);
        end
        if (plan.size() > 0) begin
          int first_index;
          build_burst(alloc, parity);
          drive_burst(alloc, parity, first_index, ok);
        end
        clocks(2 + alloc % 3);
      end
      if (!ok)
        break;
      parity = ~parity;
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(posedge clk);
    traffic_stop = 1'b0;
  endtask

  // waits until every packet that must come out has come out
  task automatic drain(int limit);
    int remaining;
    for (int i = 0; i < limit / 64; i++) begin
      remaining = 0;
      for (int t = 0; t < 256; t++)
        remaining += scoreboard.mandatory_pending(t);
      if (remaining == 0)
        return;
      clocks(64);
    end
    fail($sformatf("%0d packets still not played out", remaining));
    for (int t = 0; t < 256; t++)
      if (scoreboard.mandatory_pending(t) > 0)
        $display("  tributary %0d: %0d packets waiting, first %0d", t, scoreboard.mandatory_pending(t), scoreboard.expected[t][0].packet);
  endtask

  // counters

  task automatic check_top_counters();
    logic [31:0] value;
    expect_register(REG_HEC_ERR, exp_hec, "HEC_ERR");
    expect_register(REG_UNKNOWN_PORT, exp_unknown, "UNKNOWN_PORT");
    expect_register(REG_LEN_ERR, exp_len, "LEN_ERR");
    read_register(REG_MAP_MISS, value);
    if (value < exp_map_miss || value > exp_map_miss + exp_map_miss_ambiguous)
      fail($sformatf("MAP_MISS reads %0d, expected %0d to %0d", value, exp_map_miss, exp_map_miss + exp_map_miss_ambiguous));
    expect_register(REG_BMAP_DROP, exp_bmap_drop, "BMAP_DROP");
  endtask

  task automatic check_partition_counters();
    logic [31:0] value;
    int low;
    for (int p = 0; p < 4; p++) begin
      read_register(partition_address(p, OVERFLOW), value);
      low = exp_drops[p] + scoreboard.optional_dropped[p];
      if (value < low || value > exp_drops[p] + exp_optional[p])
        fail($sformatf("partition %0d OVERFLOW reads %0d, expected %0d to %0d", p, value, low, exp_drops[p] + exp_optional[p]));
      expect_register(partition_address(p, SEQ_GAP), exp_seq_gap[p], $sformatf("partition %0d SEQ_GAP", p));
      expect_register(partition_address(p, ABORTED), exp_aborted[p], $sformatf("partition %0d ABORTED", p));
    end
  endtask

  // snapshots

  task automatic snapshot_round(bit full, int full_partitions = 4);
    logic [31:0] value;
    logic [31:0] words[12];
    bit done;
    snap_begin = cycle;
    for (int p = 0; p < 4; p++)
      if (snap_trib[p] >= 0)
        write_partition(p, SNAP_SEL, snap_trib[p]);
    for (int p = 0; p < 4; p++) begin
      if (snap_trib[p] < 0)
        continue;
      done = 1'b0;
      for (int i = 0; i < 40 && !done; i++) begin
        read_register(partition_address(p, SNAP_SEL), value);
        done = value[31];
        if (value[5:0] != 6'(snap_trib[p]))
          fail($sformatf("partition %0d SNAP_SEL reads %h after selecting %0d", p, value, snap_trib[p]));
        if (!done)
          clocks(24);
      end
      if (!done)
        fail($sformatf("partition %0d snapshot of tributary %0d never done", p, snap_trib[p]));
      for (int i = 0; i < 12; i++)
        if ((full && p < full_partitions) || i == 1 || i == 5)
          read_register(partition_address(p, SNAP_A + i), words[i]);
        else
          words[i] = '0;
      snap_result[p].s0_a = {words[1], words[0]};
      snap_result[p].s1_a = {words[3], words[2]};
      snap_result[p].cycle_a = words[4];
      snap_result[p].round_a = words[5];
      snap_result[p].s0_b = {words[7], words[6]};
      snap_result[p].s1_b = {words[9], words[8]};
      snap_result[p].cycle_b = words[10];
      snap_result[p].round_b = words[11];
    end
    snap_end = cycle;
  endtask

  function automatic void check_rule(int partition, int expected_mode = MODE_EITHER);
    string message;
    logic [27:0] nominal;
    int trib = snap_trib[partition];
    int interval;
    int mode;
    bit empty;
    nominal = trib_type[partition][trib] ? nominal_t1[partition] : nominal_e1[partition];
    message = check_pair(snap_result[partition], nominal, kp_shadow[partition], ki_shadow[partition], mode, empty);
    snap_mode[partition] = mode;
    snap_empty[partition] = empty;
    if (message != "")
      fail($sformatf("snapshot of tributary %0d in partition %0d: %s", trib, partition, message));
    else if (expected_mode != MODE_EITHER && mode != expected_mode)
      fail($sformatf("snapshot of tributary %0d in partition %0d: %s, expected %s", trib, partition,
                     mode == MODE_RUN ? "running" : "waiting", expected_mode == MODE_RUN ? "running" : "waiting"));
    interval = int'(snap_result[partition].cycle_b - snap_result[partition].cycle_a);
    if (interval > max_loop_interval)
      max_loop_interval = interval;
    if (interval != 128)
      fail($sformatf("tributary %0d in partition %0d visited %0d cycles apart", trib, partition, interval));
  endfunction

  // tap count named in a case file's header line, or -1
  function automatic int taps_in(string line);
    int value;
    for (int i = 0; i + 5 < line.len(); i++)
      if (line.substr(i, i + 4) == "taps " && $sscanf(line.substr(i + 5, line.len() - 1), "%d", value) == 1)
        return value;
    return -1;
  endfunction

  task automatic load_model();
    int file;
    int file_taps = -1;
    int visit;
    logic [63:0] s0;
    logic [63:0] s1;
    string line;
    file = $fopen("tests/cases/snapshot_default.txt", "r");
    if (file == 0) begin
      fail("tests/cases/snapshot_default.txt cannot be read");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line[0] == "#" && taps_in(line) >= 0)
        file_taps = taps_in(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h", visit, s0, s1) == 3 && visit < 4096) begin
        model_s0[visit] = s0;
        model_s1[visit] = s1;
        model_rows = visit + 1;
      end
    end
    $fclose(file);
    if (file_taps != TAPS)
      fail($sformatf("tests/cases/snapshot_default.txt is for %0d taps, the bench for %0d", file_taps, TAPS));
  endtask

  // The model spends every credit at once. In the design every idle tributary of a
  // partition carries in the same round, 64 releases in 128 cycles, while the pacer
  // plays an AIS word in 4 cycles and has room while at most 6 wait. About 25 of
  // them are refused and keep one credit, which lowers the sample of the next
  // visit by a word, and the next round takes them all, as no one carries then.
  function automatic bit credit_possible(int round);
    return round >= 2 && round - 1 < model_rows && model_s1[round - 1][27:0] < model_s1[round - 2][27:0];
  endfunction

  function automatic void compare_model(int partition, logic [31:0] round, logic [63:0] s0, logic [63:0] s1);
    int held = 0;
    int step;
    int y;
    int y_model;
    bit matched = 1'b0;
    if (round >= model_rows) begin
      fail($sformatf("visit %0d is beyond the model's %0d rows", round, model_rows));
      return;
    end
    for (int j = 0; j < TAPS; j++)
      if (int'(round) >= j && credit_possible(int'(round) - j))
        held++;
    step = int'((longint'(COEF_RESET) <<< fill_shift[partition]) >>> 15);
    y = int'(signed'({s0[62], s0[62:32]}));
    y_model = int'(signed'({model_s0[round][62], model_s0[round][62:32]}));
    for (int k = 0; k <= held; k++)
      if (y == y_model - k * step)
        matched = 1'b1;
    // and one or two credits may still be held in S1 when egress is busy
    if (!matched || {s0[63], s0[31:0]} !== {model_s0[round][63], model_s0[round][31:0]} || s1[55:0] !== model_s1[round][55:0]
        || s1[63:56] < model_s1[round][63:56] || s1[63:56] > model_s1[round][63:56] + 2)
      fail($sformatf("partition %0d tributary %0d visit %0d: S0 %h S1 %h, model S0 %h S1 %h and %0d credits held at the taps", partition, snap_trib[partition], round, s0, s1, model_s0[round], model_s1[round], held));
  endfunction

  // header check code against the model's vectors
  task automatic check_hec_vectors();
    int file;
    int count = 0;
    logic [63:0] header;
    string line;
    file = $fopen("tests/cases/hec_vectors.txt", "r");
    if (file == 0) begin
      fail("tests/cases/hec_vectors.txt cannot be read");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h", header) == 1) begin
        count++;
        if (xgem_hec(header) !== header)
          fail($sformatf("header check code of %h gives %h", header, xgem_hec(header)));
      end
    end
    $fclose(file);
    if (count == 0)
      fail("no header vectors read");
  endtask

  // run helpers

  // The tributaries under test run as T1 at the largest increment, so that their
  // queues drain in a few thousand cycles, while the idle ones stay at the E1 rate.
  // FILL_TARGET 0 starts a tributary at the visit after its first packet.
  task automatic make_fast(int tribs[$]);
    logic [63:0] types[4] = '{64'd0, 64'd0, 64'd0, 64'd0};
    foreach (tribs[i])
      types[tribs[i] / 64][tribs[i] % 64] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      write_partition(p, FILL_TARGET, tribs.size() > 0 ? 0 : 16);
      write_partition(p, NOM_T1, 32'h0FFF_FFFF);
      write_partition(p, TYPE_LO, types[p][31:0]);
      write_partition(p, TYPE_HI, types[p][63:32]);
    end
  endtask

  // One single-word packet per tributary and round, each round at least spacing
  // cycles long, so that every commit of a tributary falls between two of its visits
  // and is sampled. The arrival timestamp of an allocation stays the same while its
  // map is kept, so each tributary's transit is rtp_offset plus its transit_shift,
  // and with probe set the last round adds transit_probe steps.
  task automatic transit_rounds(int tribs[$], int rounds, int spacing, bit probe);
    longint start;
    int k;
    int alloc;
    bit parity;
    for (int round = 0; round < rounds; round++) begin
      start = cycle;
      k = 0;
      while (k < tribs.size()) begin
        alloc = transit_alloc[tribs[k]];
        parity = transit_parity[tribs[k]];
        while (k < tribs.size() && plan.size() < 8 && transit_alloc[tribs[k]] == alloc && transit_parity[tribs[k]] == parity) begin
          plan_ces(tribs[k], 1, FATE_DELIVER);
          plan[$].rtp_shift = transit_shift[tribs[k]];
          if (probe && round == rounds - 1)
            plan[$].rtp_shift += TRANSIT_STEP * transit_probe[tribs[k]];
          k++;
        end
        send_burst(alloc, parity);
      end
      while (cycle < start + spacing)
        @(posedge clk);
    end
  endtask

  // A waiting tributary whose queue runs dry within 40 visits a slot of its last
  // packet while y was above 16 takes its reference anew. The reference is
  // therefore taken at FILL_SHIFT 0, where y stays small, and the larger shift
  // that resolves a deviation in y is written only once every queue has been dry
  // for longer than that.
  task automatic resolve_shift(int shift, int slots = 1);
    clocks(128 * (40 * slots + 2));
    write_all_partitions(FILL_SHIFT, shift);
    clocks(128 * (TAPS + 2));
  endtask

  // With every increment at zero no credit is added, and once egress has been
  // quiet for two visits every credit held has been spent. The taps are then
  // refilled with samples that owe nothing, so x comes from the fill alone.
  logic [27:0] running_e1[4];
  logic [27:0] running_t1[4];

  task automatic stop_ncos();
    int quiet = 0;
    for (int p = 0; p < 4; p++) begin
      running_e1[p] = nominal_e1[p];
      running_t1[p] = nominal_t1[p];
    end
    write_all_partitions(NOM_E1, 32'd0);
    write_all_partitions(NOM_T1, 32'd0);
    for (int i = 0; i < 40000 && quiet < 300; i++) begin
      @(posedge clk);
      quiet = (egr_valid && egr_ready) ? 0 : quiet + 1;
    end
    if (quiet < 300)
      fail("egress never went quiet with every increment at zero");
    clocks(128 * (TAPS + 2));
  endtask

  task automatic restart_ncos();
    for (int p = 0; p < 4; p++) begin
      write_partition(p, NOM_E1, 32'(running_e1[p]));
      write_partition(p, NOM_T1, 32'(running_t1[p]));
    end
  endtask

  // the credit that the second visit of the last snapshot read, which must be 0
  // while the increments are stopped
  function automatic void expect_no_credit(int partition);
    if (snap_result[partition].s1_a[63:56] != 0)
      fail($sformatf("partition %0d tributary %0d holds %0d credits with every increment at zero", partition, snap_trib[partition],
                     snap_result[partition].s1_a[63:56]));
  endfunction

  function automatic int signed_y(int partition);
    return int'(signed'({snap_result[partition].s0_a[62], snap_result[partition].s0_a[62:32]}));
  endfunction

  // Bounds of y at the first visit of the last snapshot, for a tributary whose
  // last packet was sent at sent_cycle[trib]. The packet commits within a burst's
  // time and is seen at the next visit, so the age lies between the visits from
  // then to the snapshot's write, less two, and those to its last read, plus one.
  // The taps hold fills of fill_low to fill_high words, the longest packet since
  // the last reference event is longest_low to longest_high slots and the
  // deviation d_low to d_high steps. One tap may owe up to owed_high words more.
  function automatic void y_band(int partition, int trib, int fill_low, int fill_high, int longest_low, int longest_high,
                                 int d_low, int d_high, output int low, output int high, input int owed_high = 0);
    bit t1 = trib_type[partition][trib % 64];
    int shift = fill_shift[partition];
    int target = fill_target[partition];
    longint age_low = (snap_begin - sent_cycle[trib]) / 128 - 2;
    longint age_high = (snap_end - sent_cycle[trib]) / 128 + 1;
    age_low = age_low < 0 ? 0 : age_low > AGE_LIMIT ? AGE_LIMIT : age_low;
    age_high = age_high > AGE_LIMIT ? AGE_LIMIT : age_high;
    low = int'((longint'(TAPS - 1) * sample_x(fill_low, 0, target, shift) + sample_x(fill_low, owed_high, target, shift))
               * longint'(COEF_RESET) >>> 15) + phase_term(d_low, int'(age_low), longest_high, t1, shift);
    high = steady_y((fill_high - target) <<< shift) + phase_term(d_high, int'(age_high), longest_low, t1, shift);
  endfunction

  function automatic void expect_y_band(int partition, int trib, int fill_low, int fill_high, int longest_low, int longest_high,
                                        int d_low, int d_high, string what, int owed_high = 0);
    int low;
    int high;
    y_band(partition, trib, fill_low, fill_high, longest_low, longest_high, d_low, d_high, low, high, owed_high);
    if (signed_y(partition) < low || signed_y(partition) > high)
      fail($sformatf("tributary %0d: y %0d, %0d to %0d expected %s", trib, signed_y(partition), low, high, what));
  endfunction

  // A tributary without a reference that took one single-word packet. It waits,
  // and its queue is read at the nominal rate and discarded, so by the snapshot
  // the fill may have dropped from 2 by the credits of the visits since. Every
  // E1 tributary of the partition carries in the same round, and a release that
  // the pacer refuses then keeps one credit until the next visit, so one tap may
  // owe a word. A release of the visit before has played its word by then.
  function automatic void check_waiting(int partition, int trib, int fill);
    logic [27:0] nominal = trib_type[partition][trib % 64] ? nominal_t1[partition] : nominal_e1[partition];
    longint credits = ((snap_end - sent_cycle[trib]) / 128 + 1) * longint'(nominal) / (1 << 28) + 1;
    int fill_low = fill - int'(credits) < 0 ? 0 : fill - int'(credits);
    logic [27:0] proportional = clamp_frequency(longint'(nominal) + (longint'(signed_y_b(partition)) <<< kp_shadow[partition]));
    expect_y_band(partition, trib, fill_low, fill, (fill + 1) / 2, (fill + 1) / 2, 0, 0, $sformatf("from a fill of %0d to %0d", fill_low, fill), 1);
    if (snap_result[partition].s0_b[31:0] != 0 || (snap_result[partition].s1_b[55:28] != nominal && snap_result[partition].s1_b[55:28] != proportional))
      fail($sformatf("tributary %0d waits with integrator %h and frequency %h", trib, snap_result[partition].s0_b[31:0], snap_result[partition].s1_b[55:28]));
  endfunction

  function automatic int signed_y_b(int partition);
    return int'(signed'({snap_result[partition].s0_b[62], snap_result[partition].s0_b[62:32]}));
  endfunction

  task automatic bring_up(int tribs[$], bit fast);
    bit ok;
    start_up();
    program_tribs(tribs);
    if (fast) begin
      make_fast(tribs);
      take_reference(tribs);
    end
    traffic_tribs = tribs;
  endtask

  // Latency reference for fast tributaries, which wait and discard their queue
  // until they have it. Each takes 256 single-slot packets with valid timestamps,
  // round-robin, one a round of at least 3.5 visits, so that every packet is
  // sampled and the queue, read at up to 3/4 of a word a visit, is empty again
  // before the next. Each starts at the visit of the last one. Their egress is
  // traced meanwhile, since these words are not the test's.
  //
  // A tributary stops at every visit that finds its queue empty without a packet,
  // and a test's next packet must start it again at its first visit, before the
  // wait discards a word. At FILL_SHIFT 0 and FILL_TARGET 0 the coefficients
  // below keep the fill term of y at 0 for any fill up to 32 words, while every
  // tap's product is nonzero, so y at that visit is (d * 163 - (2 L - 1) * 4096)
  // >>> 14 with L the longest packet since the reference event. No one transit
  // offset d holds that within -1 to 1 for L of 1 to 8, so each packet after the
  // reference takes the offset of its own L, which centres y at 0 and allows the
  // bench's L to be up to two slots above the visit's, as when packets commit
  // together.
  localparam int REFERENCE_PACKETS = 256;
  localparam logic [15:0] FAST_COEF[4] = '{16'h0100, 16'h0080, 16'h00C0, 16'h0040};

  function automatic int start_steps(int longest);
    return ((2 * (longest < 1 ? 1 : longest) - 1) * 4096 + 8192) / WEIGHT_T1;
  endfunction

  task automatic take_reference(int tribs[$]);
    bit ok;
    bit was_traced[int];
    int missing[$];
    int alloc;
    longint start;
    int crowd = 1;
    int count[4] = '{0, 0, 0, 0};
    longint rate;
    int spacing;
    logic [27:0] nominal[4];
    foreach (tribs[i]) begin
      if (!flow_shadow[tribs[i]][31])
        write_flow(tribs[i], flow_row(ces_port(tribs[i]), tribs[i]));
      was_traced[tribs[i]] = traced[tribs[i]];
      traced[tribs[i]] = 1'b1;
      scoreboard.forget(tribs[i]);
      committed_all[tribs[i]] = 0;
      committed_mandatory[tribs[i]] = 0;
      trace[tribs[i]].delete();
      trace_cycle[tribs[i]].delete();
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < TAPS; i++)
        write_partition(p, COEF + i, 32'(FAST_COEF[i % 4]));
    write_all_partitions(FILL_SHIFT, 0);
    // every reference at transit 0, so that a second bring-up keeps the offset
    rtp_offset = 0;
    start_offsets = 1'b0;

    // The pacer takes 8 cycles for each queue word, played or discarded, and 4
    // for an AIS word, so a partition plays at most 16 queue words a round of 128
    // cycles. The idle E1 tributaries all carry in the same round, and the pacer
    // refuses some releases while their AIS words wait. A refused release stays
    // as credit, which lowers the sample, and a tributary at one word a visit
    // never spends it and never starts. The fast tributaries of a partition
    // therefore take at most 10 words a round, and 3/4 of a word a visit each,
    // which leaves a visit in four to spend a credit. A round of packets lasts
    // for 2.625 words at that rate.
    foreach (tribs[i])
      count[tribs[i] / 64]++;
    foreach (count[p])
      if (count[p] > crowd)
        crowd = count[p];
    rate = (longint'(10) << 28) / crowd;
    if (rate > (longint'(3) << 26))
      rate = longint'(3) << 26;
    spacing = int'(((longint'(336) << 28) + rate - 1) / rate);
    for (int p = 0; p < 4; p++) begin
      nominal[p] = nominal_t1[p];
      write_partition(p, NOM_T1, 32'(rate));
    end
    watchdog_end = watchdog_end + REFERENCE_PACKETS * (spacing + 5 * tribs.size()) * period_ns * 1ns;
    send_map(1'b0, 16, 40, 300, 1'b1, ok);
    clocks(16);

    for (int round = 0; round < REFERENCE_PACKETS && rst_n; round++) begin
      start = cycle;
      alloc = 0;
      foreach (tribs[i]) begin
        plan_ces(tribs[i], 1, FATE_DELIVER);
        if (plan.size() == 8 || i == tribs.size() - 1) begin
          send_burst(alloc, 1'b0);
          alloc = (alloc + 1) % 16;
        end
      end
      while (cycle < start + spacing)
        @(posedge clk);
    end
    for (int p = 0; p < 4; p++)
      write_partition(p, NOM_T1, 32'(nominal[p]));
    clocks(128 * 4);

    foreach (tribs[i]) begin
      ok = 1'b0;
      foreach (trace[tribs[i]][k])
        if (trace[tribs[i]][k] >= 0)
          ok = 1'b1;
      if (!ok)
        missing.push_back(tribs[i]);
      traced[tribs[i]] = was_traced[tribs[i]];
      trace[tribs[i]].delete();
      trace_cycle[tribs[i]].delete();
    end
    if (missing.size() > 0)
      fail($sformatf("tributaries %p never started after %0d packets with timestamps", missing, REFERENCE_PACKETS));
    start_offsets = 1'b1;
  endtask

  task automatic finish_traffic(int limit);
    stop_traffic();
    drain(limit);
    check_top_counters();
    check_partition_counters();
  endtask

  // runs

  task automatic test_workload();
    int tribs[$];
    bit ok;
    bit map_ok;
    bit parity = 1'b0;
    int trib = 0;
    int first_index;
    int percent;
    bit map_busy;
    for (int t = 0; t < 256; t++)
      tribs.push_back(t);
    start_up();

    // partitions from reset, every tributary idle
    load_model();
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 17 * p;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      compare_model(p, snap_result[p].round_a, snap_result[p].s0_a, snap_result[p].s1_a);
      compare_model(p, snap_result[p].round_b, snap_result[p].s0_b, snap_result[p].s1_b);
      check_rule(p, MODE_HELD);
    end
    check_partition_resets();
    check_partition_writes();
    check_prefilter();
    check_deviations();
    check_idle_fillers();
    check_gaps_and_aborts();
    check_abort_refill();
    check_run_cancel();

    // The tributaries that kept a reference from the checks above run as E1 with
    // the bring-up's coefficients, where y at the visit after a packet is within -1
    // to 1 only for mean lengths of 2.3 to 8.3 slots. With a shorter mean a
    // tributary waits on and discards words, so it may start inside a packet.
    program_tribs(tribs);
    traffic_tribs = tribs;
    foreach (tribs[i])
      scoreboard.late_start[tribs[i]] = 1'b1;
    send_map(parity, 16, 40, 250, 1'b1, map_ok);
    clocks(16);

    // sustained window, no register access
    to_negedge();
    window_on = 1'b1;
    while (window_offered + window_idle < 12000) begin
      map_busy = 1'b1;
      fork
        begin
          send_map(~parity, 16, 40, 250, 1'b1, map_ok);
          map_busy = 1'b0;
        end
      join_none
      for (int alloc = 0; alloc < 16; alloc++) begin
        if (alloc % 4 == 1)
          plan_other(16'h3400 + 16'(alloc), (alloc % 8 == 1) ? 4 : 12);
        for (int k = 0; k < 3; k++) begin
          plan_ces(trib % 256, 1 + (trib * 5 + k) % 8);
          trib++;
        end
        build_burst(alloc, parity);
        drive_burst(alloc, parity, first_index, ok);
      end
      while (map_busy)
        @(posedge clk);
      parity = ~parity;
    end
    window_on = 1'b0;
    percent = window_offered == 0 ? 0 : int'((longint'(window_accepted) * 100) / window_offered);
    $display("window: %0d words offered, %0d accepted, %0d idle cycles", window_offered, window_accepted, window_idle);
    $display("FIGURE ingress_accept_pct %0d", percent);
    if (window_accepted != window_offered || window_idle != 0)
      fail("ingress did not take one word in every cycle of the window");

    clocks(1000);
    check_top_counters();
    check_partition_counters();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = (round == 0) ? 5 + 9 * p : 42 + 5 * p;
      snapshot_round(1'b1);
      for (int p = 0; p < 4; p++)
        check_rule(p);
    end
    $display("FIGURE loop_interval_cycles %0d", max_loop_interval);
    $display("starts inside a packet after a wait %0d", scoreboard.late_starts);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    bit ok;
    int accepted_before;
    start_up();
    traffic_tribs = '{3, 17, 69, 104, 137, 191, 192, 225};
    program_tribs(traffic_tribs);
    make_fast('{3, 17, 69, 104, 127, 137, 191, 192, 225});
    take_reference('{3, 17, 69, 104, 127, 137, 191, 192, 225});

    // The first abort in partition 1 since power-up, while its local 63 holds a
    // whole packet. With no run queued, no slot of another queue may be cleared,
    // whatever the run entries held at power-up.
    write_flow(127, flow_row(ces_port(127), 127));
    send_map(1'b0, 8, 40, 300, 1'b1, ok);
    clocks(16);
    plan_ces(127, 8, FATE_DELIVER);
    send_burst(0, 1'b0);
    clocks(40);
    plan_ces(69, 4);
    send_burst(1, 1'b0, 48);
    clocks(300);
    make_fast('{3, 17, 69, 104, 127, 137, 191, 192, 225});
    drain(20000);
    make_fast(traffic_tribs);
    check_top_counters();
    check_partition_counters();

    for (int round = 0; round < 2; round++) begin
      fork
        traffic_loop();
      join_none
      clocks(round == 0 ? 1500 : 911);
      for (int i = 0; i < 400 && !(xgem_valid && !xgem_sob && !xgem_eob); i++)
        @(posedge clk);

      // reset in mid-traffic, with a register read while it is asserted
      fork
        begin
          pulse_core_reset();
          axi_write(REG_MAP_DELAY, 32'h0000_0777, 1'b1, response, completed);
          if (!completed || response != RESP_SLVERR)
            fail($sformatf("write in the first cycle after the core reset: response %b, completed %0d", response, completed));
        end
        begin
          clocks(1);
          axi_read(REG_MAP_DELAY, 1'b0, value, response, completed);
          if (!completed || response != RESP_SLVERR)
            fail($sformatf("read during the core reset: response %b, completed %0d", response, completed));
        end
      join
      stop_traffic();
      expect_register(REG_ID, ID_VALUE, "ID during initialization");

      // a burst and a map entry wait for the first ready cycle
      accepted_before = accepted_words;
      fork
        begin
          plan_ces(3, 1);
          plan_other(16'h3401, 12);
          plan_ces(69, 2);
          send_burst(0, 1'b0);
        end
        send_map(1'b1, 2, 40, 300, 1'b1, ok);
        begin
          wait_core_ready();
          if (accepted_words != accepted_before || !xgem_valid)
            fail("ingress word not offered at the first ready cycle");
          to_negedge();
          if (accepted_words != accepted_before + 1)
            fail("first ready cycle after initialization took no word");
          axi_write(flow_address(104), flow_row(ces_port(104), 104), 1'b1, response, completed);
          if (!completed || response != RESP_OKAY)
            fail($sformatf("write in the first cycle after initialization: response %b", response));
          flow_shadow[104] = flow_row(ces_port(104), 104);
        end
      join

      // the reset cleared the flow table and the counters
      expect_register(REG_MAP_DELAY, MAP_DELAY_RESET, "MAP_DELAY after the core reset");
      for (int i = 0; i < traffic_tribs.size(); i++) begin
        read_register(flow_address(traffic_tribs[i]), value);
        if (value[31] != (traffic_tribs[i] == 104))
          fail($sformatf("flow row %0d reads %h after the core reset", traffic_tribs[i], value));
      end
      read_register(REG_STATUS, value);
      if (value[0] != 1'b1)
        fail("STATUS.core_ready low after initialization");
      check_top_counters();
      check_partition_counters();
      program_tribs(traffic_tribs);
      make_fast(traffic_tribs);
      take_reference(traffic_tribs);
    end
    fork
      traffic_loop();
    join_none
    clocks(2000);
    finish_traffic(20000);
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [31:0] written[$];
    logic [1:0] response;
    bit completed;
    bit found;
    bring_up('{1, 40, 70, 100, 150, 180, 200, 255}, 1'b1);
    fork
      traffic_loop();
    join_none
    for (int round = 0; round < 3; round++) begin
      clocks(300 + 97 * round);
      // NOM_E1 of partition 1 paces only its idle tributaries, since make_fast made
      // the traffic T1, so values near the reset value leave the traffic alone
      written.delete();
      written.push_back(32'(NOM_E1_RESET));
      fork
        for (int i = 1; i < 100; i++) begin
          written.push_back(32'(NOM_E1_RESET) + 32'h111 * i);
          axi_write(partition_address(1, NOM_E1), 32'(NOM_E1_RESET) + 32'h111 * i, 1'b0, response, completed);
          if (!completed)
            break;
        end
      join_none
      clocks(20 + 5 * round);
      pulse_axi_reset();

      // first access in the first aclk cycle after release
      axi_write(REG_MAP_DELAY, 32'h0000_0A00 + round, 1'b1, response, completed);
      if (!completed || response != RESP_OKAY)
        fail($sformatf("write in the first cycle after aresetn: response %b, completed %0d", response, completed));
      map_delay_shadow = 32'h0000_0A00 + round;
      expect_register(REG_MAP_DELAY, map_delay_shadow, "MAP_DELAY after aresetn");
      read_register(partition_address(1, NOM_E1), value);
      found = 1'b0;
      foreach (written[i])
        if (value == written[i])
          found = 1'b1;
      if (!found)
        fail($sformatf("NOM_E1 reads %h after aresetn, which was never written", value));
      write_partition(1, NOM_E1, 32'(NOM_E1_RESET));
    end
    clocks(1000);
    finish_traffic(20000);
  endtask

  task automatic test_reset_ref();
    int tribs[$];
    int gaps[8] = '{10, 10, 10, 10, 20, 40, 80, 120};
    int index = 0;
    bit ok;
    logic [31:0] status;
    longint issued;
    bit seen_low;
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 16; j++)
        tribs.push_back(64 * p + 3 * j + p);
    bring_up(tribs, 1'b0);
    write_all_partitions(FILL_SHIFT, 0);
    rtp_offset = 5000;
    // one packet each is no reference, so these words are discarded
    foreach (tribs[i])
      traced[tribs[i]] = 1'b1;

    for (int k = 0; k < 8; k++) begin
      seen_low = 1'b0;
      fork
        // one single-word packet per tributary, before, during and after the pulse
        for (int j = 0; j < 8; j++) begin
          send_map(1'(index), 1, 100 + 50 * j, 0, 1'b1, ok);
          clocks(16);
          plan_ces(tribs[index], 1);
          send_burst(0, 1'(index));
          index++;
          clocks(gaps[j]);
        end
        begin
          clocks(40);
          #0.9;
          pulse_ref_reset(k * period_ns / 8.0);
        end
        begin
          for (int i = 0; i < 200; i++) begin
            issued = cycle;
            read_register(REG_STATUS, status);
            if (!status[1])
              seen_low = 1'b1;
            else if (seen_low && ref_rst_n && issued > ref_release_cycle && ref_release_cycle > ref_assert_cycle) begin
              ref_confirmed = 1'b1;
              if (cycle - ref_release_cycle > 400)
                fail($sformatf("STATUS.ref_valid returned %0d cycles after ref_rst_n", cycle - ref_release_cycle));
              break;
            end
          end
          if (!seen_low)
            fail("STATUS.ref_valid never dropped during ref_rst_n");
          if (!ref_confirmed)
            fail("STATUS.ref_valid never returned after ref_rst_n");
        end
      join
      clocks(50);
    end

    clocks(1500);
    begin
      int classes[3] = '{0, 0, 0};
      foreach (tribs[i])
        classes[latency_class[tribs[i]]]++;
      $display("tributaries without, with and perhaps with a valid timestamp: %0d %0d %0d", classes[0], classes[1], classes[2]);
    end
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = tribs[16 * p + round] % 64;
      snapshot_round(1'b1);
      for (int p = 0; p < 4; p++) begin
        check_rule(p, MODE_HELD);
        check_waiting(p, tribs[16 * p + round], 2);
      end
    end
    write_all_partitions(FILL_TARGET, 0);
    drain(20000);
    check_top_counters();
    check_partition_counters();
    if (errors + scoreboard.errors == 0)
      check_long_count();
    if (errors + scoreboard.errors == 0)
      check_count_high();
  endtask

  // The transit register keeps timestamp bits 18:5, which come from reference
  // count bits 16:3. Four tributaries take their reference from a map taken early,
  // the count then runs past 2^16 (about 3.4 ms) so that the highest of those bits
  // has risen, and a packet of a map taken then must show the transit
  // that the bench gave it. The bench knows each frame base only to a reference
  // tick, so the transit may be one step off.
  task automatic check_long_count();
    bit ok;
    int tribs[$];
    int steps;
    int y;
    for (int p = 0; p < 4; p++) begin
      tribs.push_back(64 * p + 62);
      write_flow(64 * p + 62, flow_row(ces_port(64 * p + 62), 64 * p + 62));
      transit_alloc[64 * p + 62] = 0;
      transit_parity[64 * p + 62] = 1'b0;
      transit_shift[64 * p + 62] = 100 * p;
      traced[64 * p + 62] = 1'b1;
    end
    make_fast(tribs);
    write_all_partitions(FILL_SHIFT, 0);
    watchdog_end = $realtime + 5ms;
    send_map(1'b0, 1, 100, 0, 1'b1, ok);
    clocks(16);
    transit_rounds(tribs, 260, 300, 1'b0);
    $display("reference taken at reference count %0d", ref_ticks);
    while (ref_ticks < (1 << 16) + 1000)
      clocks(4096);
    $display("reference count at %0d", ref_ticks);
    send_map(1'b1, 1, 100, 0, 1'b1, ok);
    clocks(16);
    foreach (tribs[i]) begin
      plan_ces(tribs[i], 1, FATE_DELIVER);
      plan[$].rtp_shift = transit_shift[tribs[i]] + TRANSIT_STEP * (60 + 150 * i);
    end
    send_burst(0, 1'b1);
    resolve_shift(7);
    stop_ncos();
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 62;
    snapshot_round(1'b0);
    for (int p = 0; p < 4; p++) begin
      steps = 60 + 150 * p;
      expect_y_band(p, tribs[p], 0, 0, 1, 1, steps - 1, steps + 1, $sformatf("for a transit %0d steps above the reference", steps));
    end
    restart_ncos();
    write_all_partitions(FILL_SHIFT, 4);
    drain(20000);
  endtask

  // Bit 18 of the Gray-coded count first rises at count 2^18 (13.5 ms), and from
  // then on a fault in it inverts the low bits of the count. The tributaries of
  // check_long_count keep their reference while the count runs past 2^18, and one
  // more packet each must show the transit that the bench gave it. Every increment
  // is 0 during the wait, because idle pacers make the cheapest cycles to simulate.
  task automatic check_count_high();
    bit ok;
    int tribs[$];
    int steps;
    logic [27:0] saved_e1[4];
    logic [27:0] saved_t1[4];
    for (int p = 0; p < 4; p++) begin
      tribs.push_back(64 * p + 62);
      saved_e1[p] = nominal_e1[p];
      saved_t1[p] = nominal_t1[p];
    end
    write_all_partitions(NOM_E1, 32'd0);
    write_all_partitions(NOM_T1, 32'd0);
    watchdog_end = $realtime + 14ms;
    while (ref_ticks < (1 << 18) + 1000)
      clocks(4096);
    $display("reference count at %0d", ref_ticks);
    for (int p = 0; p < 4; p++) begin
      write_partition(p, NOM_E1, 32'(saved_e1[p]));
      write_partition(p, NOM_T1, 32'(saved_t1[p]));
    end

    write_all_partitions(FILL_SHIFT, 0);
    send_map(1'b0, 1, 100, 0, 1'b1, ok);
    clocks(16);
    foreach (tribs[i]) begin
      plan_ces(tribs[i], 1, FATE_DELIVER);
      plan[$].rtp_shift = transit_shift[tribs[i]] + TRANSIT_STEP * (80 + 140 * i);
    end
    send_burst(0, 1'b0);
    resolve_shift(7);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 62;
    snapshot_round(1'b0);
    for (int p = 0; p < 4; p++) begin
      steps = 80 + 140 * p;
      expect_y_band(p, tribs[p], 0, 0, 1, 1, steps - 1, steps + 1, $sformatf("for a transit %0d steps above the reference, past count 2^18", steps));
    end
    write_all_partitions(FILL_SHIFT, 4);
    drain(20000);
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    bring_up('{0, 63, 64, 127, 128, 191, 192, 255}, 1'b1);
    fork
      traffic_loop();
    join_none
    clocks(1500);
    stop_traffic();
    drain(20000);
    check_top_counters();
    check_partition_counters();

    fork
      traffic_loop();
    join_none
    clocks(700);
    reset_together();
    stop_traffic();
    wait_core_ready();
    wait_status();
    expect_register(REG_MAP_DELAY, MAP_DELAY_RESET, "MAP_DELAY after the resets");
    read_register(flow_address(63), value);
    if (value[31])
      fail("flow row 63 still valid after the resets");
    program_tribs(traffic_tribs);
    make_fast(traffic_tribs);
    take_reference(traffic_tribs);
    fork
      traffic_loop();
    join_none
    clocks(1500);
    finish_traffic(20000);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 11 * p;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++)
      check_rule(p);
  endtask

  task automatic test_reset_xfer();
    logic [15:0] address = partition_address(3, TYPE_HI);
    logic [31:0] old_value = 32'h5A5A_A5A5;
    logic [31:0] new_value = 32'hA5A5_5A5A;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint start;
    int write_cycles;
    int read_cycles;
    string name;
    start_up();
    start = cycle;
    write_register(address, old_value);
    write_cycles = int'(cycle - start);
    start = cycle;
    read_register(address, value);
    read_cycles = int'(cycle - start);
    $display("register write takes %0d cycles, read %0d", write_cycles, read_cycles);

    for (int kind = 0; kind < 3; kind++) begin
      name = kind == 0 ? "rst_n" : kind == 1 ? "aresetn" : "ref_rst_n";

      // write into the core
      for (int j = 0; j <= write_cycles + 1; j++) begin
        write_register(address, old_value);
        fork
          axi_write(address, new_value, 1'b0, response, completed);
          begin
            clocks(j);
            if (kind == 0)
              pulse_core_reset();
            else if (kind == 1)
              pulse_axi_reset();
            else
              pulse_ref_reset(0.4 * j);
          end
        join
        if (kind == 0) begin
          wait_core_ready();
          wait_status();
        end else begin
          clocks(4);
          if (kind == 2)
            wait_status();
        end
        read_register(address, value);
        if (kind == 0 && value != 32'h0)
          fail($sformatf("%s in cycle %0d of a write: TYPE_HI %h, reset value expected", name, j, value));
        if (kind == 1 && value != old_value && value != new_value)
          fail($sformatf("%s in cycle %0d of a write: TYPE_HI %h is neither old nor new", name, j, value));
        if (kind == 2 && (value != new_value || !completed || response != RESP_OKAY))
          fail($sformatf("%s in cycle %0d of a write: TYPE_HI %h, response %b", name, j, value, response));
        if (kind == 1 && completed && response != RESP_OKAY)
          fail($sformatf("%s in cycle %0d of a write: response %b", name, j, response));
      end

      // read from the core
      for (int j = 0; j <= read_cycles + 1; j++) begin
        write_register(address, old_value);
        fork
          axi_read(address, 1'b0, value, response, completed);
          begin
            clocks(j);
            if (kind == 0)
              pulse_core_reset();
            else if (kind == 1)
              pulse_axi_reset();
            else
              pulse_ref_reset(0.4 * j);
          end
        join
        if (completed && response == RESP_OKAY && value != old_value)
          fail($sformatf("%s in cycle %0d of a read: data %h, expected %h", name, j, value, old_value));
        if (completed && response != RESP_OKAY && kind != 0)
          fail($sformatf("%s in cycle %0d of a read: response %b", name, j, response));
        if (kind == 2 && !completed)
          fail($sformatf("%s in cycle %0d of a read: no response", name, j));
        if (kind == 0) begin
          wait_core_ready();
          wait_status();
        end else begin
          clocks(4);
          if (kind == 2)
            wait_status();
        end
        expect_register(REG_ID, ID_VALUE, "ID");
      end
    end

    // partition and flow-table reads back to back through a core reset and the
    // initialization after it: SLVERR until the core is ready, reset values after
    fork
      pulse_core_reset();
      begin
        int refused = 0;
        int answered = 0;
        logic [15:0] read_address;
        clocks(2);
        for (int i = 0; i < 600 && answered < 8; i++) begin
          read_address = (i % 5 == 4) ? flow_address(7 * i % 256) : partition_address(i % 4, FILL_TARGET);
          axi_read(read_address, 1'b0, value, response, completed);
          if (!completed)
            fail($sformatf("read %0d of %h through the core reset never completed", i, read_address));
          else if (response == RESP_SLVERR)
            refused++;
          else if (response != RESP_OKAY)
            fail($sformatf("read %0d of %h through the core reset: response %b", i, read_address, response));
          else begin
            answered++;
            if (value != (is_flow(read_address) ? 32'h0 : 32'd16))
              fail($sformatf("read %0d of %h after the core reset: %h", i, read_address, value));
          end
        end
        if (refused == 0 || answered < 8)
          fail($sformatf("reads through the core reset: %0d refused, %0d answered", refused, answered));
      end
    join
  endtask

  task automatic test_errors();
    bit ok;
    int length_tribs[8] = '{2, 70, 140, 200, 200, 140, 70, 2};
    bring_up('{2, 70, 140, 200, 201, 202}, 1'b1);
    send_map(1'b0, 8, 40, 300, 1'b1, ok);
    clocks(16);

    // header check fails: the rest of the burst is lost
    plan_ces(2, 1);
    plan_ces(70, 2);
    plan[$].bad_hec = 1;
    plan_ces(140, 1);
    send_burst(0, 1'b0);
    plan_other(16'h3401, 12);
    plan_ces(140, 1);
    plan[$].bad_hec = 2;
    plan_ces(200, 1);
    send_burst(1, 1'b0);
    plan_ces(70, 2);
    plan_ces(140, 1);
    send_burst(2, 1'b0);

    // ports that miss the flow table
    plan_other(16'h3402, 4);
    plan_ces(200, 1);
    plan_other(16'hFFFF, 12);
    plan_ces(201, 3);
    plan_other(16'h56C8, 8);
    send_burst(3, 1'b0);

    // bad lengths and fragment bit, each followed by a good packet
    plan_ces(202, 1);
    plan[$].pli = 16;
    plan_ces(202, 9);
    plan_ces(202, 1);
    plan[$].pli = 28;
    plan_other(16'h3403, 4);
    plan_ces(202, 2);
    plan[$].last_fragment = 1'b0;
    plan_ces(202, 1);
    send_burst(4, 1'b0);

    // truncated after two words of payload, then inside the packet header
    plan_ces(2, 1);
    plan_ces(70, 4);
    send_burst(5, 1'b0, 72);
    plan_ces(70, 2);
    send_burst(6, 1'b0);
    plan_other(16'h3404, 4);
    plan_ces(140, 2);
    send_burst(7, 1'b0, 28);
    plan_ces(140, 1);
    plan_ces(201, 8);
    send_burst(7, 1'b0);

    // two flipped header bits keep the parity even but fail the remainder
    clocks(400);
    plan_ces(2, 1);
    plan_ces(70, 1);
    plan[$].bad_hec = 3;
    plan_ces(140, 2);
    plan_ces(200, 1);
    send_burst(0, 1'b0);
    plan_ces(201, 1);
    plan[$].bad_hec = 4;
    plan_ces(2, 1);
    plan_other(16'h3406, 12);
    send_burst(1, 1'b0);
    plan_ces(200, 1);
    plan_ces(70, 1);
    send_burst(2, 1'b0);

    // packets of every length back to back, nine words per queue
    clocks(600);
    for (int words = 1; words <= 8; words++)
      plan_ces(length_tribs[words - 1], words);
    send_burst(3, 1'b0);

    // a truncated packet in every partition, with whole TDM words inside the burst
    clocks(600);
    plan_ces(2, 4);
    send_burst(4, 1'b0, 48);
    plan_ces(70, 1);
    plan_ces(140, 3);
    send_burst(5, 1'b0, 72);
    plan_ces(201, 3);
    send_burst(6, 1'b0, 40);
    plan_ces(200, 8);
    plan_ces(202, 2);
    send_burst(7, 1'b0, 96);
    plan_ces(2, 1);
    plan_ces(140, 1);
    plan_ces(200, 1);
    plan_ces(202, 1);
    send_burst(0, 1'b0);

    clocks(200);
    drain(20000);
    check_top_counters();
    check_partition_counters();
    for (int p = 0; p < 4; p++)
      if (exp_aborted[p] == 0)
        fail($sformatf("the run aborted no packet in partition %0d", p));

    // the burst ends with the packet's first TDM word, which completes only in
    // the xgem_eob word, so nothing was delivered and nothing is aborted
    plan_ces(201, 2);
    send_burst(6, 1'b0, 32);
    clocks(200);
    check_top_counters();
    expect_register(partition_address(3, ABORTED), exp_aborted[3], "ABORTED unchanged after a burst that ends with the first TDM word");

    check_cut_bursts();
    check_idle_frames();
  endtask

  // A burst whose xgem_eob never comes is ended by the next xgem_sob. The open
  // packet counts as a truncated one and the new burst is parsed from its start.
  task automatic check_cut_bursts();
    int aborted_before[4];
    int length_before;
    for (int p = 0; p < 4; p++)
      aborted_before[p] = exp_aborted[p];
    length_before = exp_len;

    // cut after four of six TDM words, the next burst in the following cycle
    plan_ces(2, 1);
    plan_ces(70, 6);
    send_burst(0, 1'b0, 88, 1'b1);
    plan_ces(70, 2, FATE_DELIVER);
    plan_ces(140, 1, FATE_DELIVER);
    plan_ces(2, 1, FATE_DELIVER);
    send_burst(1, 1'b0);

    // cut with the header straddling two words, and idle cycles before the next burst
    plan_other(16'h3407, 4);
    plan_ces(200, 8);
    send_burst(2, 1'b0, 68, 1'b1);
    clocks(3);
    plan_ces(200, 3, FATE_DELIVER);
    send_burst(3, 1'b0);

    // cut inside the control words, before any TDM word: no abort
    plan_ces(201, 3);
    send_burst(4, 1'b0, 24, 1'b1);
    plan_ces(201, 1, FATE_DELIVER);
    plan_ces(202, 2, FATE_DELIVER);
    send_burst(5, 1'b0);

    // three cut bursts back to back, each ending one packet of its own partition
    plan_ces(2, 8);
    send_burst(6, 1'b0, 56, 1'b1);
    plan_ces(140, 5);
    send_burst(7, 1'b0, 48, 1'b1);
    plan_ces(202, 4);
    send_burst(0, 1'b0, 40, 1'b1);
    plan_ces(202, 1, FATE_DELIVER);
    plan_ces(140, 2, FATE_DELIVER);
    plan_ces(2, 1, FATE_DELIVER);
    send_burst(1, 1'b0);

    clocks(200);
    drain(20000);
    if (exp_len - length_before != 6)
      fail($sformatf("bench expects %0d length errors from the cut bursts, 6 planned", exp_len - length_before));
    for (int p = 0; p < 4; p++)
      if (exp_aborted[p] == aborted_before[p])
        fail($sformatf("bench expects no abort from the cut bursts in partition %0d", p));
    check_top_counters();
    check_partition_counters();
  endtask

  // Idle frames (Port-ID 0xFFFF) of every length are skipped uncounted, also with a
  // valid row 255 that holds 0xFFFF. Frames of unprovisioned ports still count.
  task automatic check_idle_frames();
    int unknown_before = exp_unknown;
    write_flow(255, flow_row(IDLE_PORT, 202));
    plan_other(IDLE_PORT, 0);
    plan_ces(2, 1, FATE_DELIVER);
    plan_other(IDLE_PORT, 24);
    plan_other(16'hFFFE, 0);
    plan_other(IDLE_PORT, 4);
    plan_ces(70, 2, FATE_DELIVER);
    plan_other(16'h12FF, 8);
    plan_other(IDLE_PORT, 12);
    send_burst(2, 1'b0);
    plan_other(16'h7FFF, 12);
    plan_other(IDLE_PORT, 60);
    plan_ces(140, 1, FATE_DELIVER);
    plan_other(IDLE_PORT, 0);
    plan_other(IDLE_PORT, 0);
    plan_other(16'h00FF, 4);
    plan_ces(201, 1, FATE_DELIVER);
    plan_other(IDLE_PORT, 40);
    send_burst(3, 1'b0);

    // a burst of idle frames only
    for (int i = 0; i < 6; i++)
      plan_other(IDLE_PORT, 8 * i);
    send_burst(4, 1'b0);
    write_flow(255, 32'h0);
    clocks(200);
    drain(20000);
    if (exp_unknown - unknown_before != 4)
      fail($sformatf("bench expects %0d unknown ports, 4 planned", exp_unknown - unknown_before));
    check_top_counters();
    check_partition_counters();
  endtask

  task automatic test_buffers();
    bit ok;
    int gap_packet;
    int full_packet;
    int played = 0;
    int restart_packet;
    int wrap_packet;
    int gap_fillers[4] = '{0, 0, 0, 0};
    logic [31:0] value;
    int observed;
    // the reference's 256 packets leave the low byte of the next number as it was
    seq_send[75] = 100;
    seq_send[150] = 16'hFFFF;
    bring_up('{10, 75, 150, 230}, 1'b1);
    send_map(1'b0, 8, 40, 300, 1'b1, ok);
    clocks(16);

    // Overflow: two full packets fill the queue and the third is dropped. The drop
    // takes the reference anew, so the visit that sees it sends the tributary to
    // the wait, which discards its queue. At most one visit falls between the
    // commits, and it releases at most one word of the first packet.
    traced[10] = 1'b1;
    trace[10].delete();
    full_packet = next_packet;
    plan_ces(10, 8, FATE_DELIVER);
    plan_ces(10, 8, FATE_DELIVER);
    plan_ces(10, 1, FATE_DROP);
    send_burst(0, 1'b0);
    exp_drops[0]++;

    // sequence gaps: two packets lost, and a wrap of the number
    plan_ces(75, 2, FATE_DELIVER, 100);
    gap_packet = next_packet;
    plan_ces(75, 2, FATE_DELIVER, 103);
    plan_ces(75, 1, FATE_DELIVER, 104);
    send_burst(1, 1'b0);
    gap_fillers[1] = 8;
    plan_ces(150, 1, FATE_DELIVER, 16'hFFFF);
    wrap_packet = next_packet;
    plan_ces(150, 1, FATE_DELIVER, 1);
    send_burst(2, 1'b0);
    gap_fillers[2] = 2;

    // room again once the queue has drained
    drain(40000);
    plan_ces(10, 2);
    send_burst(3, 1'b0);
    drain(20000);
    check_top_counters();
    check_partition_counters();
    if (scoreboard.fillers_before[gap_packet] != 8)
      fail($sformatf("%0d fillers played for two lost packets of two words, 8 expected", scoreboard.fillers_before[gap_packet]));
    if (scoreboard.fillers_before[wrap_packet] != 2)
      fail($sformatf("%0d fillers played for one lost packet across the wrap, 2 expected", scoreboard.fillers_before[wrap_packet]));
    foreach (trace[10][i])
      if (trace[10][i] >= 0) begin
        if (trace[10][i] != full_packet * 16 + played || played >= 1)
          fail($sformatf("tributary 10 played word %0d of packet %0d after its overflow", trace[10][i] % 16, trace[10][i] / 16));
        played++;
      end

    // A restart of the sequence drops the reference, so the packet that restarts
    // it is discarded and counts no gap.
    traced[75] = 1'b1;
    trace[75].delete();
    restart_packet = next_packet;
    plan_ces(75, 1, FATE_DELIVER, (seq_send[75] + 16) & 16'hFFFF);
    send_burst(4, 1'b0);
    clocks(128 * 8);
    foreach (trace[75][i])
      if (trace[75][i] >= 0)
        fail($sformatf("tributary 75 played word %0d of packet %0d after its sequence restarted", trace[75][i] % 16, trace[75][i] / 16));
    check_top_counters();
    check_partition_counters();
    snap_trib = '{10, 75 % 64, -1, -1};
    snapshot_round(1'b1, 2);
    check_rule(0, MODE_HELD);
    check_rule(1, MODE_HELD);

    // A running tributary waits at its first visit with an empty queue, and a
    // waiting one counts no underflow, so no partition counts one.
    for (int p = 0; p < 4; p++)
      expect_register(partition_address(p, UNDERFLOW), 32'd0, $sformatf("partition %0d UNDERFLOW", p));
  endtask

  task automatic test_egress();
    int tribs[$];
    int valid_cycles = 0;
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 8; j++)
        tribs.push_back(64 * p + 7 * j + 2);
    bring_up(tribs, 1'b1);
    traffic_words = 2;
    fork
      traffic_loop();
    join_none
    clocks(1500);

    // held low while every partition has words
    to_negedge();
    egr_ready = 1'b0;
    repeat (2000) begin
      @(posedge clk);
      if (egr_valid)
        valid_cycles++;
    end
    @(negedge clk);
    egr_ready = 1'b1;
    record_egress = 1'b1;
    clocks(12);
    record_egress = 1'b0;
    for (int i = 1; i < 8 && i < egress_partitions.size(); i++)
      if (egress_partitions[i] != (egress_partitions[i - 1] + 1) % 4)
        fail($sformatf("after release, egress words came from partitions %p", egress_partitions));
    if (egress_partitions.size() < 8)
      fail($sformatf("only %0d words in the first 12 cycles after release", egress_partitions.size()));
    if (valid_cycles < 1900)
      fail($sformatf("egr_valid high in only %0d of 2000 held cycles", valid_cycles));
    clocks(988);

    // random stalls
    repeat (2000) begin
      @(negedge clk);
      egr_ready = 1'($urandom_range(0, 1));
    end
    @(negedge clk);
    egr_ready = 1'b1;
    finish_traffic(40000);
  endtask

  task automatic test_flowtable();
    bit ok;
    bit parity = 1'b0;
    int first_index;
    int watch_base;
    int sequence_number = 0;
    int operations = 0;
    int write_gap[$];
    int write_trib[$];
    int gap_number;
    int row_trib;
    bit ambiguous;
    int expected_trib;
    logic [31:0] value;
    int trib_a = 20;
    int trib_b = 90;
    int routed[3] = '{0, 0, 0};
    int gap_base;
    // A sequence restart would drop the reference, so both tributaries expect number
    // 0 next and the row's packets count up by one. A tributary that the row left
    // for a few packets then sees a gap of that many, which the bench adds up
    // from where the packets played.
    seq_send[trib_a] = 0;
    seq_send[trib_b] = 0;
    bring_up('{1, 66, 131, 196, 20, 90}, 1'b1);
    write_flow(90, '0);
    write_flow(77, '0);
    send_map(parity, 8, 40, 300, 1'b1, ok);
    clocks(16);
    gap_base = ready_gaps.size();
    write_gap.push_back(-1);
    write_trib.push_back(trib_a);

    fork
      // back-to-back bursts, the port of row 20 in every fourth one, so that the row
      // moves within every run of eight
      for (int burst = 0; burst < 64; burst++) begin
        if (burst % 3 == 2)
          plan_other(16'h3405, 12);
        plan_ces(traffic_tribs[burst % 4], 1);
        if (burst % 4 == 0) begin
          plan_ces(trib_a, 1, FATE_AUTO, sequence_number);
          plan[$].alt_trib = trib_b;
          sequence_number++;
        end
        watch_base = watch_packet.size();
        build_burst(burst % 8, parity);
        drive_burst(burst % 8, parity, first_index, ok);
        for (int i = watch_base; i < watch_packet.size(); i++) begin
          watch_first[i] += first_index;
          watch_last[i] += first_index;
        end
      end
      // the row moves between two tributaries, with reads and an unused row between
      for (int i = 0; i < 8; i++) begin
        clocks(20 + 7 * i);
        write_flow(20, flow_row(ces_port(20), (i % 2 == 0) ? trib_b : trib_a));
        operations++;
        write_gap.push_back(operations - 1);
        write_trib.push_back((i % 2 == 0) ? trib_b : trib_a);
        expect_register(flow_address(20), flow_row(ces_port(20), (i % 2 == 0) ? trib_b : trib_a), "flow row 20");
        operations++;
        write_flow(77, flow_row(16'h9977, 7));
        operations++;
        expect_register(flow_address(77), flow_row(16'h9977, 7), "flow row 77");
        operations++;
      end
    join
    to_negedge();
    xgem_valid = 1'b0;

    if (ready_gaps.size() - gap_base != operations)
      fail($sformatf("%0d flow-table accesses took %0d cycles of xgem_ready low", operations, ready_gaps.size() - gap_base));

    // every packet of row 20 must go where the row pointed when its header was taken
    for (int i = 0; i < watch_packet.size(); i++) begin
      row_trib = trib_a;
      ambiguous = 1'b0;
      for (int w = 1; w < write_gap.size(); w++) begin
        gap_number = gap_base + write_gap[w];
        if (gap_number >= ready_gaps.size())
          continue;
        if (ready_gaps[gap_number] <= watch_first[i])
          row_trib = write_trib[w];
        else if (ready_gaps[gap_number] <= watch_last[i])
          ambiguous = 1'b1;
      end
      expected_trib = row_trib;
      if (ambiguous)
        routed[2]++;
      else
        routed[expected_trib == trib_a ? 0 : 1]++;
      for (int wait_round = 0; wait_round < 100 && !scoreboard.delivered_to.exists(watch_packet[i]); wait_round++)
        clocks(64);
      if (!scoreboard.delivered_to.exists(watch_packet[i]))
        fail($sformatf("packet %0d of row 20 never played out", watch_packet[i]));
      else if (!ambiguous && scoreboard.delivered_to[watch_packet[i]] != expected_trib)
        fail($sformatf("packet %0d of row 20 went to tributary %0d, row pointed to %0d", watch_packet[i], scoreboard.delivered_to[watch_packet[i]], expected_trib));
    end
    $display("row 20 packets to the first, the second and either tributary: %0d %0d %0d", routed[0], routed[1], routed[2]);
    foreach (routed[k])
      routed[k] = -1;
    for (int i = 0; i < watch_packet.size(); i++)
      if (scoreboard.delivered_to.exists(watch_packet[i])) begin
        row_trib = scoreboard.delivered_to[watch_packet[i]] == trib_a ? 0 : 1;
        if (watch_sequence[i] - routed[row_trib] - 1 > 0)
          exp_seq_gap[row_trib == 0 ? trib_a / 64 : trib_b / 64] += watch_sequence[i] - routed[row_trib] - 1;
        routed[row_trib] = watch_sequence[i];
      end

    // a read and a write of one address at once, on the flow table, a top and a partition register
    access_tie(flow_address(77), flow_row(16'h9977, 7), flow_row(16'h8877, 9));
    access_tie(REG_MAP_DELAY, 32'h0000_0990, 32'h0000_09A0);
    access_tie(partition_address(2, NOM_E1), 32'h0102_1C11, 32'h0102_1C22);
    axi_pipelined(80);
    drain(20000);
    check_top_counters();
    check_partition_counters();
  endtask

  // a read and a write of one address offered in the same cycle: the read sees the
  // old value if its address phase completes first or together with the write's
  task automatic access_tie(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value);
    longint read_accepted = -1;
    longint write_accepted = -1;
    logic [31:0] data = '0;
    logic [31:0] expected;
    logic [1:0] read_response = 2'b11;
    logic [1:0] write_response = 2'b11;
    bit read_done = 1'b0;
    bit write_done = 1'b0;
    bit address_write;
    bit data_write;
    bit address_read;
    bit response_write;
    bit response_read;
    write_register(address, old_value);
    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = new_value;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    for (int i = 0; i < 400 && !(read_done && write_done); i++) begin
      @(posedge aclk);
      address_write = axil_awvalid && axil_awready;
      data_write = axil_wvalid && axil_wready;
      address_read = axil_arvalid && axil_arready;
      response_write = axil_bvalid && axil_bready;
      response_read = axil_rvalid && axil_rready;
      if (address_write)
        write_accepted = cycle;
      if (address_read)
        read_accepted = cycle;
      if (response_write) begin
        write_response = axil_bresp;
        write_done = 1'b1;
      end
      if (response_read) begin
        read_response = axil_rresp;
        data = axil_rdata;
        read_done = 1'b1;
      end
      @(negedge clk);
      if (address_write)
        axil_awvalid = 1'b0;
      if (data_write)
        axil_wvalid = 1'b0;
      if (address_read)
        axil_arvalid = 1'b0;
      if (response_write)
        axil_bready = 1'b0;
      if (response_read)
        axil_rready = 1'b0;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_busy = 1'b0;
    if (!read_done || !write_done || read_response != RESP_OKAY || write_response != RESP_OKAY) begin
      fail($sformatf("read and write of %h together: responses %b and %b", address, read_response, write_response));
      return;
    end
    if (is_flow(address)) begin
      flow_accesses += 2;
      flow_shadow[(address - REG_FLOW) / 4] = new_value & 32'h80FFFFFF;
    end
    if (address == REG_MAP_DELAY)
      map_delay_shadow = new_value;
    expected = (read_accepted <= write_accepted) ? old_value : new_value;
    if (is_flow(address))
      expected = expected & 32'h80FFFFFF;
    if (data != expected)
      fail($sformatf("read of %h taken in cycle %0d, write in cycle %0d: data %h, expected %h", address, read_accepted, write_accepted, data, expected));
    expect_register(address, is_flow(address) ? new_value & 32'h80FFFFFF : new_value, "register after a read and write together");
  endtask

  // The next address phase is offered while a response waits, with random ready
  // delays and either of awvalid and wvalid leading. Reads see the last write in
  // program order, since one address phase completes before the next starts.
  task automatic axi_pipelined(int count);
    logic [15:0] addresses[$];
    logic [31:0] write_mask[$];
    logic [31:0] read_mask[$];
    logic [31:0] model[$];
    logic [31:0] saved[$];
    bit expect_write[$];
    logic [31:0] expect_data[$];
    logic [31:0] expect_mask[$];
    logic [15:0] expect_address[$];
    logic [31:0] value;
    int answered = 0;

    // addresses in every partition, the flow table and the top
    for (int p = 0; p < 4; p++) begin
      addresses.push_back(partition_address(p, FILL_TARGET));
      write_mask.push_back(32'h3F);
      read_mask.push_back(32'hFFFF_FFFF);
      addresses.push_back(partition_address(p, RESERVED));
      write_mask.push_back(32'h0);
      read_mask.push_back(32'hFFFF_FFFF);
      addresses.push_back(partition_address(p, REF_RESTART));
      write_mask.push_back(32'h0);
      read_mask.push_back(32'hFFFF_FFFF);
      addresses.push_back(partition_address(p, KI));
      write_mask.push_back(32'h1F);
      read_mask.push_back(32'hFFFF_FFFF);
      addresses.push_back(partition_address(p, COEF + 2 * p + 1));
      write_mask.push_back(2 * p + 1 < TAPS ? 32'hFFFF : 32'h0);
      read_mask.push_back(32'hFFFF_FFFF);
      addresses.push_back(partition_address(p, COEF + 9));
      write_mask.push_back(9 < TAPS ? 32'hFFFF : 32'h0);
      read_mask.push_back(32'hFFFF_FFFF);
      addresses.push_back(partition_address(p, SNAP_SEL));
      write_mask.push_back(32'h3F);
      read_mask.push_back(32'h3F);
    end
    for (int row = 240; row < 243; row++) begin
      addresses.push_back(flow_address(row));
      write_mask.push_back(32'h80FF_FFFF);
      read_mask.push_back(32'hFFFF_FFFF);
    end
    addresses.push_back(REG_ID);
    write_mask.push_back(32'h0);
    read_mask.push_back(32'hFFFF_FFFF);
    addresses.push_back(REG_HEC_ERR + 16'h14);
    write_mask.push_back(32'h0);
    read_mask.push_back(32'hFFFF_FFFF);
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
      model.push_back(value);
      saved.push_back(value);
    end

    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    fork
      // address phases
      for (int i = 0; i < count; i++) begin
        int k = $urandom_range(0, addresses.size() - 1);
        bit write = 1'($urandom_range(0, 1));
        logic [31:0] data = $urandom();
        int lead = $urandom_range(0, 3);
        bit data_first = 1'($urandom_range(0, 1));
        bit address_done = 1'b0;
        bit data_done = 1'b0;
        int waited = 0;
        expect_write.push_back(write);
        expect_address.push_back(addresses[k]);
        if (write) begin
          if (write_mask[k] != 0)
            model[k] = data & write_mask[k];
          expect_data.push_back('0);
          expect_mask.push_back('0);
          axil_awaddr = addresses[k];
          axil_wdata = data;
          axil_awvalid = lead == 0 || !data_first;
          axil_wvalid = lead == 0 || data_first;
          repeat (lead) @(posedge aclk);
          if (lead > 0) begin
            @(negedge clk);
            axil_awvalid = 1'b1;
            axil_wvalid = 1'b1;
          end
          while (!(address_done && data_done) && waited < 400) begin
            @(posedge aclk);
            address_done |= axil_awvalid && axil_awready;
            data_done |= axil_wvalid && axil_wready;
            @(negedge clk);
            if (address_done)
              axil_awvalid = 1'b0;
            if (data_done)
              axil_wvalid = 1'b0;
            waited++;
          end
        end else begin
          expect_data.push_back(model[k]);
          expect_mask.push_back(read_mask[k]);
          axil_araddr = addresses[k];
          axil_arvalid = 1'b1;
          while (!address_done && waited < 400) begin
            @(posedge aclk);
            address_done = axil_arready;
            @(negedge clk);
            waited++;
          end
          axil_arvalid = 1'b0;
        end
        if (waited >= 400) begin
          fail($sformatf("pipelined access %0d to %h never accepted", i, addresses[k]));
          break;
        end
        repeat ($urandom_range(0, 2)) @(posedge aclk);
        @(negedge clk);
      end

      // responses, ready raised before valid or up to four aclk cycles after it, and
      // now and then long enough for a core-side access to finish behind it
      begin
        int delay = $urandom_range(0, 4);
        int waited = 0;
        int idle = 0;
        bit write_response;
        bit read_response;
        axil_bready = delay == 0;
        axil_rready = delay == 0;
        while (answered < count && idle < 600) begin
          @(posedge aclk);
          write_response = axil_bvalid && axil_bready;
          read_response = axil_rvalid && axil_rready;
          idle++;
          if (write_response || read_response) begin
            idle = 0;
            if (expect_write.size() == 0)
              fail("response with no access outstanding");
            else begin
              if (expect_write[0] != write_response || (write_response && read_response))
                fail($sformatf("pipelined access %0d to %h: write response %0d, read response %0d", answered, expect_address[0], write_response, read_response));
              else if ((write_response ? axil_bresp : axil_rresp) != RESP_OKAY)
                fail($sformatf("pipelined access %0d to %h: response %b", answered, expect_address[0], write_response ? axil_bresp : axil_rresp));
              else if (read_response && (axil_rdata & expect_mask[0]) != (expect_data[0] & expect_mask[0]))
                fail($sformatf("pipelined read %0d of %h: data %h, expected %h", answered, expect_address[0], axil_rdata, expect_data[0]));
              if (is_flow(expect_address[0]))
                flow_accesses++;
              void'(expect_write.pop_front());
              void'(expect_address.pop_front());
              void'(expect_data.pop_front());
              void'(expect_mask.pop_front());
            end
            answered++;
            delay = ($urandom_range(0, 4) == 0) ? $urandom_range(10, 40) : $urandom_range(0, 4);
            waited = 0;
          end else if (axil_bvalid || axil_rvalid)
            waited++;
          @(negedge clk);
          axil_bready = delay <= waited;
          axil_rready = delay <= waited;
        end
        if (answered < count)
          fail($sformatf("%0d of %0d pipelined accesses answered", answered, count));
      end
    join
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_busy = 1'b0;

    foreach (addresses[i])
      if (write_mask[i] != 0)
        write_register(addresses[i], saved[i]);
  endtask

  // reset values, ignored fields and unused addresses
  task automatic check_register_map();
    logic [15:0] unused[6] = '{16'h0024, 16'h0100, 16'h0FFC, 16'h1900, 16'h2000, 16'hFFFC};
    logic [1:0] response;
    bit completed;
    logic [31:0] value;
    expect_register(REG_ID, ID_VALUE, "ID");
    for (int r = REG_HEC_ERR; r <= REG_BMAP_DROP; r += 4)
      expect_register(16'(r), 32'd0, $sformatf("counter at %h", r));
    check_partition_resets();

    // strobes, protection and the low address bits are ignored
    write_strobe = 4'h0;
    access_protection = 3'b111;
    write_register(REG_MAP_DELAY | 16'h3, 32'h0000_0ABC);
    write_strobe = 4'hF;
    expect_register(REG_MAP_DELAY | 16'h1, 32'h0000_0ABC, "MAP_DELAY written without strobes");
    access_protection = 3'b000;
    write_register(REG_MAP_DELAY, MAP_DELAY_RESET);

    // unused bits of a flow row read as zero
    write_flow(200, 32'hFFFF_FFFF);
    expect_register(flow_address(200), 32'h80FF_FFFF, "flow row 200");
    write_flow(200, 32'h0);

    // unused addresses read zero and ignore writes, with OKAY
    foreach (unused[i]) begin
      write_register(unused[i], 32'hDEAD_BEEF);
      expect_register(unused[i], 32'h0, $sformatf("unused address %h", unused[i]));
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
  endtask

  // partition settings and their read-back masks
  // 0x03 is reserved and REF_RESTART at 0x0A is a strobe, so both read zero
  localparam logic [31:0] SETTING_RESET[10] = '{32'd16, 32'd4, 32'd0, 32'(KP_RESET), 32'(KI_RESET), 32'h01021C6C, 32'h00C2976D, 32'd0, 32'd0, 32'd0};
  localparam logic [31:0] SETTING_MASK[10] = '{32'h3F, 32'h7, 32'h0, 32'hF, 32'h1F, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0};

  task automatic check_partition_resets();
    for (int p = 0; p < 4; p++) begin
      for (int a = 1; a <= 10; a++)
        expect_register(partition_address(p, a), SETTING_RESET[a - 1], $sformatf("partition %0d register %h", p, a));
      for (int i = 0; i < COEF_SLOTS; i++)
        expect_register(partition_address(p, COEF + i), (i < TAPS) ? 32'(COEF_RESET) : 32'h0, $sformatf("partition %0d COEF[%0d]", p, i));
      expect_register(partition_address(p, OVERFLOW), 32'd0, $sformatf("partition %0d OVERFLOW", p));
      expect_register(partition_address(p, SEQ_GAP), 32'd0, $sformatf("partition %0d SEQ_GAP", p));
      expect_register(partition_address(p, ABORTED), 32'd0, $sformatf("partition %0d ABORTED", p));
    end
  endtask

  function automatic logic [31:0] setting_pattern(int partition, int register);
    logic [31:0] value = 32'h9E37_79B9 * (partition * 32 + register + 1);
    return value ^ (value >> 13);
  endfunction

  // every setting of the outer partitions written with its own pattern, all read back, then reset values
  // restored. The restored values are read twice, because a read must not write a setting.
  task automatic check_partition_writes();
    for (int p = 0; p < 4; p += 3) begin
      for (int a = 1; a <= 10; a++)
        write_partition(p, a, setting_pattern(p, a));
      for (int i = 0; i < TAPS; i++)
        write_partition(p, COEF + i, setting_pattern(p, COEF + i));
    end
    for (int p = 0; p < 4; p += 3) begin
      for (int a = 1; a <= 10; a++)
        expect_register(partition_address(p, a), setting_pattern(p, a) & SETTING_MASK[a - 1], $sformatf("partition %0d register %h after a write", p, a));
      for (int i = 0; i < COEF_SLOTS; i++)
        expect_register(partition_address(p, COEF + i), (i < TAPS) ? setting_pattern(p, COEF + i) & 32'hFFFF : 32'h0, $sformatf("partition %0d COEF[%0d] after a write", p, i));
    end
    for (int p = 0; p < 4; p += 3) begin
      for (int a = 1; a <= 10; a++)
        write_partition(p, a, SETTING_RESET[a - 1]);
      for (int i = 0; i < TAPS; i++)
        write_partition(p, COEF + i, 32'(COEF_RESET));
    end
    for (int p = 0; p < 4; p += 3)
      for (int k = 0; k < 2; k++) begin
        for (int a = 1; a <= 10; a++)
          expect_register(partition_address(p, a), SETTING_RESET[a - 1], $sformatf("partition %0d register %h read %0d after the restore", p, a, k));
        for (int i = 0; i < TAPS; i++)
          expect_register(partition_address(p, COEF + i), 32'(COEF_RESET), $sformatf("partition %0d COEF[%0d] read %0d after the restore", p, i, k));
      end
  endtask

  // a coefficient near seed whose product with x has bits 14:12 at 001, so that
  // a lost bit 12 anywhere in the adder tree moves y
  function automatic logic [15:0] pick_coefficient(logic [15:0] seed, int x);
    logic [15:0] value = seed;
    longint product;
    for (int i = 0; i < 4096; i++) begin
      product = longint'(x) * longint'(signed'(value));
      if (product[14:12] == 3'b001)
        return value;
      value = value + 16'h0105;
    end
    return seed;
  endfunction

  // every idle tributary holds x = -FILL_TARGET << FILL_SHIFT in all its taps
  // while the increments are stopped, so y = (x * sum of COEF) >>> 15 for each
  // coefficient set
  task automatic check_prefilter();
    logic [15:0] sets[$][COEF_SLOTS];
    logic [15:0] row[COEF_SLOTS];
    int x = sample_x(0, 0, 53, 6);
    longint sum;
    int expected;
    for (int j = 0; j < TAPS; j++) begin
      for (int i = 0; i < COEF_SLOTS; i++)
        row[i] = '0;
      row[j] = pick_coefficient(16'h5A5B + 16'(16'h2F17 * j), x);
      sets.push_back(row);
    end
    for (int i = 0; i < COEF_SLOTS; i++)
      row[i] = pick_coefficient(16'hA6C3 + 16'(16'h1D31 * i), x);
    sets.push_back(row);

    // x is a multiple of 64, so coefficients summing to a multiple of 512 put the
    // sum of products exactly on a multiple of 2^15, where a product bit lost
    // below bit 15 moves y down by one. The odd coefficients set bit 6 of their products.
    for (int i = 0; i < COEF_SLOTS; i++)
      row[i] = '0;
    row[0] = 16'h4000;
    for (int j = 1; j < TAPS; j++) begin
      row[j] = 16'h2345 + 16'(16'h0202 * j);
      row[0] -= row[j];
    end
    sets.push_back(row);

    write_all_partitions(FILL_TARGET, 53);
    write_all_partitions(FILL_SHIFT, 6);
    stop_ncos();
    foreach (sets[k]) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < TAPS; i++)
          if (k == 0 || sets[k][i] != sets[k - 1][i])
            write_partition(p, COEF + i, {16'd0, sets[k][i]});
      sum = 0;
      for (int i = 0; i < TAPS; i++)
        sum += longint'(x) * longint'(signed'(sets[k][i]));
      expected = int'(sum >>> 15);
      for (int p = 0; p < 4; p++)
        snap_trib[p] = (11 * k + 5 * p) % 64;
      snapshot_round(1'b1, 1);
      for (int p = 0; p < 4; p++) begin
        if (signed_y(p) != expected + idle_term(snap_result[p].round_a, trib_type[p][snap_trib[p]], 6))
          fail($sformatf("partition %0d coefficient set %0d: y %0d, %0d expected for x %0d at visit %0d", p, k, signed_y(p),
                         expected + idle_term(snap_result[p].round_a, trib_type[p][snap_trib[p]], 6), x, snap_result[p].round_a));
        expect_no_credit(p);
      end
      check_rule(0);
    end
    restart_ncos();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < TAPS; i++)
        write_partition(p, COEF + i, 32'(COEF_RESET));
    write_all_partitions(FILL_TARGET, SETTING_RESET[0]);
    write_all_partitions(FILL_SHIFT, SETTING_RESET[1]);
  endtask

  // Transit deviations through y. Twenty tributaries take their reference from
  // 260 packets of one transit each, then a last packet moves the transit by the
  // tributary's own number of steps. With FILL_TARGET 0, the queue played out and
  // the increments stopped, y is the deviation term alone. A step of 1024 is at
  // the rail and restarts the reference, a burst without a valid timestamp leaves
  // the transit as it was, and REF_RESTART clears every deviation.
  task automatic check_deviations();
    bit ok;
    int locals[5] = '{7, 5, 6, 8, 9};
    int tribs[$];
    int trib;
    int steps;
    int expected[int];
    for (int p = 0; p < 4; p++)
      foreach (locals[i]) begin
        trib = 64 * p + locals[i];
        tribs.push_back(trib);
        if (!flow_shadow[trib][31])
          write_flow(trib, flow_row(ces_port(trib), trib));
        transit_alloc[trib] = p;
        transit_parity[trib] = 1'b0;
        transit_shift[trib] = 37 * i + 11 * p;
        case (i)
          0: steps = (p % 2 == 0) ? 1023 : -1023;
          1: steps = 5 + 97 * p;
          2: steps = -300 - 77 * p;
          3: steps = (p % 2 == 0) ? 1024 : -1024;
          default: steps = p - 2;
        endcase
        transit_probe[trib] = steps;
        expected[trib] = (steps >= 512 || steps <= -512) ? 0 : steps;
        traced[trib] = 1'b1;
      end
    make_fast(tribs);
    write_all_partitions(FILL_SHIFT, 0);
    rtp_offset = 1200;
    send_map(1'b0, 4, 100, 40, 1'b1, ok);
    clocks(16);
    transit_rounds(tribs, 260, 300, 1'b1);

    // allocation 6 lies beyond the map
    for (int p = 0; p < 4; p++) begin
      plan_ces(64 * p + 7, 1);
      plan[$].rtp_shift = 900;
      plan_ces(64 * p + 9, 1);
      plan[$].rtp_shift = 700;
    end
    send_burst(6, 1'b0);
    resolve_shift(7);
    stop_ncos();
    foreach (locals[i]) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = locals[i];
      snapshot_round(1'b1, 1);
      for (int p = 0; p < 4; p++) begin
        trib = 64 * p + locals[i];
        expect_y_band(p, trib, 0, 0, 1, 1, expected[trib], expected[trib],
                      $sformatf("for a transit %0d steps off its reference", transit_probe[trib]));
      end
      expect_no_credit(0);
      check_rule(0);
    end

    // a REF_RESTART write drops every reference
    write_all_partitions(REF_RESTART, 32'h1);
    clocks(200);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 7;
    snapshot_round(1'b0);
    for (int p = 0; p < 4; p++)
      expect_y_band(p, 64 * p + 7, 0, 0, 1, 1, 0, 0, "after REF_RESTART");
    restart_ncos();
    write_all_partitions(FILL_SHIFT, SETTING_RESET[1]);
    rtp_offset = 0;
    drain(5000);
    foreach (tribs[i])
      traced[tribs[i]] = 1'b0;
    make_fast('{});
    write_all_partitions(NOM_T1, SETTING_RESET[6]);
  endtask

  // Idle tributaries play AIS fast until the pacer is stopped by a zero increment.
  // They wait for a first packet, so UNDERFLOW must not move however many fillers
  // they play.
  task automatic check_idle_fillers();
    int quiet = 0;
    int seen;
    int fillers;
    logic [31:0] value;
    logic [31:0] underflow_before[4];
    for (int p = 0; p < 4; p++)
      read_register(partition_address(p, UNDERFLOW), underflow_before[p]);
    write_all_partitions(NOM_E1, 32'h0FFF_FFFF);
    check_stall();
    clocks(500);
    write_all_partitions(NOM_E1, 32'h0);
    seen = scoreboard.total_words;
    for (int i = 0; i < 20000 && quiet < 400; i++) begin
      @(posedge clk);
      quiet = (scoreboard.total_words == seen) ? quiet + 1 : 0;
      seen = scoreboard.total_words;
    end
    if (quiet < 400)
      fail("egress never went quiet with every increment at zero");
    for (int p = 0; p < 4; p++) begin
      fillers = 0;
      for (int t = 64 * p; t < 64 * p + 64; t++) begin
        fillers += scoreboard.filler_words[t];
        if (scoreboard.filler_words[t] < 2 && scoreboard.pending(t) == 0)
          fail($sformatf("idle tributary %0d played %0d fillers", t, scoreboard.filler_words[t]));
      end
      expect_register(partition_address(p, UNDERFLOW), underflow_before[p], $sformatf("partition %0d UNDERFLOW after %0d fillers of idle tributaries", p, fillers));
    end
    write_all_partitions(NOM_E1, SETTING_RESET[5]);
  endtask

  // credits build up while egress is held back, and must follow the update rule
  task automatic check_stall();
    to_negedge();
    egr_ready = 1'b0;
    clocks(600);
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = 13 * round + 3 * p + 1;
      snapshot_round(1'b1, 1 + round);
      for (int p = 0; p <= round; p++)
        check_rule(p);
    end
    to_negedge();
    egr_ready = 1'b1;
  endtask

  // gap fillers next to data in neighbouring tributaries, and packets after an abort
  task automatic check_gaps_and_aborts();
    bit ok;
    int gap_tribs[4] = '{22, 3, 86, 131};
    int data_tribs[4] = '{20, 1, 84, 129};
    int fast[$];
    foreach (gap_tribs[i])
      if (!flow_shadow[gap_tribs[i]][31] || !flow_shadow[data_tribs[i]][31]) begin
        write_flow(gap_tribs[i], flow_row(ces_port(gap_tribs[i]), gap_tribs[i]));
        write_flow(data_tribs[i], flow_row(ces_port(data_tribs[i]), data_tribs[i]));
      end
    foreach (gap_tribs[i]) begin
      fast.push_back(gap_tribs[i]);
      fast.push_back(data_tribs[i]);
    end
    fast.push_back(10);
    fast.push_back(12);
    make_fast(fast);
    foreach (gap_tribs[i])
      seq_send[gap_tribs[i]] = 16'h3204;
    take_reference(fast);
    send_map(1'b1, 8, 40, 300, 1'b1, ok);
    clocks(16);
    foreach (gap_tribs[i]) begin
      plan_ces(gap_tribs[i], 1, FATE_DELIVER, 16'h3204);
      plan_ces(data_tribs[i], 8, FATE_DELIVER);
    end
    send_burst(0, 1'b1);
    foreach (gap_tribs[i])
      plan_ces(gap_tribs[i], 2, FATE_DELIVER, 16'h320B);
    send_burst(1, 1'b1);

    // an aborted packet, then packets of the same tributary and its neighbour
    plan_ces(10, 4);
    send_burst(2, 1'b1, 48);
    plan_ces(10, 2, FATE_DELIVER);
    plan_ces(12, 3, FATE_DELIVER);
    plan_ces(10, 1, FATE_DELIVER);
    send_burst(3, 1'b1);
    drain(20000);
    check_top_counters();
    check_partition_counters();
    make_fast('{});
    write_all_partitions(NOM_T1, SETTING_RESET[6]);
  endtask

  // Ten aborts in every partition and sixty-four more in partition 0, so that the
  // queues of aborted runs wrap. Each long abort is followed by a packet whose gap
  // fillers take the aborted slots, and these must play as 0xFFFFFFFF. A short abort
  // five cycles behind a long one lands on a queue holding 13 slots of data, which
  // must play intact. Gap fillers also take slots that data has passed through.
  task automatic check_abort_refill();
    bit ok;
    int alloc = 0;
    int aborted[$];
    int long_tribs[4] = '{57, 121, 185, 249};
    int fast[$];
    int pair_long = 44;
    int pair_short = 45;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 10; i++)
        aborted.push_back(64 * p + 24 + 2 * i);
    aborted.push_back(pair_long);
    fast = aborted;
    fast.push_back(pair_short);
    foreach (long_tribs[i])
      fast.push_back(long_tribs[i]);
    foreach (fast[i])
      if (!flow_shadow[fast[i]][31])
        write_flow(fast[i], flow_row(ces_port(fast[i]), fast[i]));
    make_fast(fast);
    take_reference(fast);
    send_map(1'b0, 16, 40, 200, 1'b1, ok);
    clocks(16);

    // a first packet, so that the next one's gap counts
    foreach (aborted[i])
      plan_ces(aborted[i], aborted[i] == pair_long ? 8 : 1, FATE_DELIVER);
    send_burst(alloc++, 1'b0);

    // two full packets, so that the read pointer passes slot 8
    foreach (long_tribs[i])
      plan_ces(long_tribs[i], 8, FATE_DELIVER);
    send_burst(alloc++, 1'b0);
    foreach (long_tribs[i])
      plan_ces(long_tribs[i], 8, FATE_DELIVER);
    send_burst(alloc++, 1'b0);

    // six of eight words arrive before the end of each burst
    for (int i = 0; i < 40; i++) begin
      plan_ces(aborted[i], 8);
      send_burst(alloc++ % 16, 1'b0, 80);
    end

    // pairs, the short burst with one word of three
    plan_ces(pair_short, 8, FATE_DELIVER);
    plan_ces(pair_short, 5, FATE_DELIVER);
    send_burst(alloc++ % 16, 1'b0);
    for (int i = 0; i < 32; i++) begin
      clocks((i + i / 4) % 8);
      plan_ces(pair_long, 8);
      send_burst(alloc++ % 16, 1'b0, 80);
      plan_ces(pair_short, 3);
      send_burst(alloc++ % 16, 1'b0, 40);
    end

    // four packets lost, so eight filler slots from the aborted packet's first slot
    clocks(800);
    foreach (aborted[i])
      plan_ces(aborted[i], 2, FATE_DELIVER, (seq_send[aborted[i]] + 4) & 16'hFFFF);
    send_burst(alloc++ % 16, 1'b0);
    drain(20000);

    // four fillers on slots that the two full packets used and the pacer freed
    foreach (long_tribs[i])
      plan_ces(long_tribs[i], 1, FATE_DELIVER, (seq_send[long_tribs[i]] + 4) & 16'hFFFF);
    send_burst(alloc++ % 16, 1'b0);
    drain(20000);
    foreach (long_tribs[i])
      if (scoreboard.fillers_before[next_packet - 4 + i] < 8)
        fail($sformatf("tributary %0d: %0d fillers ahead of the packet after a gap of four", long_tribs[i], scoreboard.fillers_before[next_packet - 4 + i]));
    check_top_counters();
    check_partition_counters();
    make_fast('{});
    write_all_partitions(NOM_T1, SETTING_RESET[6]);
  endtask

  // Seven cut bursts of four words leave runs of eight slots to clear, so the run
  // of an even tributary waits while its own next packet and a full packet of the
  // odd one after it write the same slots of their queues. The slots that the even
  // tributary rewrites must keep their data, and its other aborted slots must still
  // be cleared, because its gap fillers play them next. Each round pushes nine runs,
  // the last one alone, so the waiting run takes each of the eight run entries in turn.
  task automatic check_run_cancel();
    int backlog[8] = '{24, 26, 28, 30, 32, 34, 36, 38};
    int even[8] = '{14, 16, 18, 46, 48, 50, 52, 54};
    int fast[$];
    int trib;
    bit ok;
    for (int p = 0; p < 4; p++) begin
      foreach (even[k]) begin
        fast.push_back(64 * p + even[k]);
        fast.push_back(64 * p + even[k] + 1);
      end
      foreach (backlog[i])
        fast.push_back(64 * p + backlog[i]);
    end
    foreach (fast[i])
      if (!flow_shadow[fast[i]][31])
        write_flow(fast[i], flow_row(ces_port(fast[i]), fast[i]));
    make_fast(fast);
    take_reference(fast);
    send_map(1'b1, 16, 40, 200, 1'b1, ok);
    clocks(16);
    // a first packet for every tributary, so that the gaps count and the loops run
    for (int p = 0; p < 4; p++)
      foreach (even[k]) begin
        plan_ces(64 * p + even[k], 1, FATE_DELIVER);
        plan_ces(64 * p + even[k] + 1, 1, FATE_DELIVER);
      end
    send_burst(0, 1'b1);
    clocks(400);

    for (int round = 0; round < 8; round++)
      for (int p = 0; p < 4; p++) begin
        trib = 64 * p + even[round];
        for (int i = 0; i < 7; i++) begin
          plan_ces(64 * p + backlog[i], 8);
          send_burst(1 + i, 1'b1, 32, 1'b1);
        end
        plan_ces(trib, 8);
        send_burst(9, 1'b1, 80, 1'b1);
        plan_ces(trib, 3, FATE_DELIVER);
        plan_ces(trib + 1, 8, FATE_DELIVER);
        send_burst(10, 1'b1);
        clocks(40);
        plan_ces(64 * p + backlog[7], 8);
        send_burst(8, 1'b1, 40);
        clocks(20);
      end

    clocks(400);
    for (int p = 0; p < 4; p++)
      foreach (even[k])
        plan_ces(64 * p + even[k], 2, FATE_DELIVER, (seq_send[64 * p + even[k]] + 4) & 16'hFFFF);
    send_burst(11, 1'b1);
    drain(20000);
    check_top_counters();
    check_partition_counters();
    make_fast('{});
    write_all_partitions(NOM_T1, SETTING_RESET[6]);
  endtask

  task automatic test_snapshot();
    int file;
    string line;
    logic [15:0] custom_x;
    logic [31:0] custom_y;
    bit have_custom = 1'b0;
    int file_taps = -1;
    logic [15:0] coefficients[COEF_SLOTS];
    int coefficient_count = 0;
    string rest;
    start_up();
    load_model();

    // the custom case gives its tap count, its coefficients and the expected y
    file = $fopen("tests/cases/snapshot_custom.txt", "r");
    if (file == 0)
      fail("tests/cases/snapshot_custom.txt cannot be read");
    else begin
      while (!$feof(file) && !have_custom) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() > 0 && line[0] == "#") begin
          if (taps_in(line) >= 0)
            file_taps = taps_in(line);
          if (line.len() > 7 && line.substr(0, 6) == "# coef ") begin
            rest = line.substr(7, line.len() - 1);
            while (coefficient_count < COEF_SLOTS && rest.len() >= 4 && $sscanf(rest, "%h", coefficients[coefficient_count]) == 1) begin
              coefficient_count++;
              rest = rest.len() > 5 ? rest.substr(5, rest.len() - 1) : "";
            end
          end
        end
        else if (line.len() > 0 && $sscanf(line, "%h %h", custom_x, custom_y) == 2)
          have_custom = 1'b1;
      end
      $fclose(file);
    end
    if (file_taps != TAPS || coefficient_count < TAPS) begin
      fail($sformatf("the custom case is for %0d taps with %0d coefficients, the bench for %0d", file_taps, coefficient_count, TAPS));
      have_custom = 1'b0;
    end

    // reset settings, idle tributaries
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = (round == 0) ? 7 + 13 * p : 63 - 17 * p;
      snapshot_round(1'b1);
      for (int p = 0; p < 4; p++) begin
        compare_model(p, snap_result[p].round_a, snap_result[p].s0_a, snap_result[p].s1_a);
        compare_model(p, snap_result[p].round_b, snap_result[p].s0_b, snap_result[p].s1_b);
        check_rule(p, MODE_HELD);
      end
    end

    check_register_map();

    // programmed settings in partition 2, tributaries 9 and 45 as T1
    write_partition(2, FILL_TARGET, 20);
    write_partition(2, FILL_SHIFT, 3);
    write_partition(2, KP, 2);
    write_partition(2, KI, 6);
    for (int i = 0; i < TAPS; i++)
      write_partition(2, COEF + i, {16'd0, have_custom ? coefficients[i] : COEF_RESET});
    write_partition(2, TYPE_LO, 32'h0000_0200);
    write_partition(2, TYPE_HI, 32'h0000_2000);
    clocks(128 * 12);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = (p == 2) ? ((round == 0) ? 9 : 45) : 20 + 3 * p + round;
      snapshot_round(1'b1);
      for (int p = 0; p < 4; p++) begin
        check_rule(p);
        if (p != 2) begin
          compare_model(p, snap_result[p].round_a, snap_result[p].s0_a, snap_result[p].s1_a);
          compare_model(p, snap_result[p].round_b, snap_result[p].s0_b, snap_result[p].s1_b);
        end else if (have_custom) begin
          if (signed_y(p) != int'(custom_y) + idle_term(snap_result[p].round_a, 1'b1, 3)
              || signed_y_b(p) != int'(custom_y) + idle_term(snap_result[p].round_b, 1'b1, 3))
            fail($sformatf("T1 tributary %0d with programmed settings: y %0d and %0d at visits %0d and %0d, model %0d (x %h) and the age part",
                           snap_trib[p], signed_y(p), signed_y_b(p), snap_result[p].round_a, snap_result[p].round_b, int'(custom_y), custom_x));
        end
      end
    end
  endtask

  task automatic test_grants();
    bit ok;
    int first[4] = '{4, 68, 132, 196};
    int second[4] = '{5, 69, 133, 197};
    bring_up('{4, 68, 132, 196, 5, 69, 133, 197}, 1'b0);
    write_all_partitions(FILL_SHIFT, 0);
    rtp_offset = 5000;
    // one packet each is no reference, so these words are discarded
    foreach (first[i]) begin
      traced[first[i]] = 1'b1;
      traced[second[i]] = 1'b1;
    end

    // entries before the first map start, and beyond the 256th, are dropped
    send_map(1'b0, 3, 500, 10, 1'b0, ok);
    send_map(1'b0, 258, 0, 250, 1'b1, ok);
    clocks(16);

    // allocation 1 is granted but sends nothing
    plan_ces(4, 1);
    send_burst(0, 1'b0);
    clocks(5);
    plan_ces(68, 1);
    send_burst(2, 1'b0);
    plan_ces(132, 1);
    send_burst(255, 1'b0);

    // the other parity's bank under a new delay, a map miss, and the first bank still in use
    write_register(REG_MAP_DELAY, 32'h0000_1234);
    send_map(1'b1, 10, 30000, 250, 1'b1, ok);
    clocks(16);
    plan_ces(5, 1);
    send_burst(0, 1'b1);
    plan_ces(69, 1);
    send_burst(3, 1'b1);
    plan_ces(133, 1);
    send_burst(12, 1'b1);
    plan_ces(196, 1);
    send_burst(5, 1'b0);

    // a new map in the first bank leaves the second untouched
    send_map(1'b0, 4, 50000, 250, 1'b1, ok);
    clocks(16);
    plan_ces(197, 1);
    send_burst(4, 1'b1);

    clocks(1600);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = first[p] % 64;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      check_rule(p, MODE_HELD);
      check_waiting(p, first[p], 2);
    end
    for (int p = 0; p < 4; p++)
      snap_trib[p] = second[p] % 64;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      check_rule(p, MODE_HELD);
      check_waiting(p, second[p], 2);
    end
    if (exp_map_miss != 1 || exp_bmap_drop != 5)
      fail($sformatf("bench expects %0d map misses and %0d dropped entries", exp_map_miss, exp_bmap_drop));
    write_all_partitions(FILL_TARGET, 0);
    drain(20000);
    check_top_counters();
    check_partition_counters();

    sweep_deviations();
    check_extremes();
    drain(20000);
    check_top_counters();
    check_partition_counters();
  endtask

  // Half of the tributaries take a reference of their own transit and then move it
  // by their own number of steps, read back through y with FILL_TARGET 0, the
  // queue played out and the increments stopped. A partition takes the local
  // numbers whose parity differs from its neighbour's, so every local number is
  // swept in two partitions, and a whole sweep would not fit the run's time. Even tributaries look up the first
  // map and odd ones the second, which streams in while the first round of bursts
  // looks up the first.
  task automatic sweep_deviations();
    bit ok;
    int group[2][$];
    int all[$];
    int trib;
    int expected;
    watchdog_end = $realtime + 3ms;
    for (int t = 0; t < 256; t++) begin
      if ((t % 64 + t / 64) % 2 != 0)
        continue;
      group[t % 2].push_back(t);
      if (!flow_shadow[t][31])
        write_flow(t, flow_row(ces_port(t), t));
      transit_alloc[t] = (group[t % 2].size() - 1) / 8;
      transit_parity[t] = 1'(t % 2);
      transit_shift[t] = 13 * t;
      transit_probe[t] = (t * 37) % 1999 - 999;
      traced[t] = 1'b1;
    end
    all = group[0];
    foreach (group[1][i])
      all.push_back(group[1][i]);
    write_all_partitions(FILL_TARGET, 0);
    write_all_partitions(FILL_SHIFT, 0);
    // The swept tributaries wait and read their queues at NOM_E1, and the idle
    // ones turn T1 at its reset rate, so that each partition's pacer keeps up.
    for (int p = 0; p < 4; p++) begin
      write_partition(p, TYPE_LO, (p % 2 == 0) ? 32'hAAAA_AAAA : 32'h5555_5555);
      write_partition(p, TYPE_HI, (p % 2 == 0) ? 32'hAAAA_AAAA : 32'h5555_5555);
    end
    write_all_partitions(NOM_T1, SETTING_RESET[6]);
    write_all_partitions(NOM_E1, 32'h0800_0000);
    rtp_offset = 2000;
    send_map(1'b0, 16, 100, 40, 1'b1, ok);
    clocks(16);
    fork
      send_map(1'b1, 16, 7000, 40, 1'b1, ok);
      transit_rounds(group[0], 1, 0, 1'b0);
    join
    transit_rounds(all, 259, 800, 1'b1);
    resolve_shift(7);
    stop_ncos();

    for (int local_trib = 0; local_trib < 64; local_trib++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = local_trib;
      snapshot_round(1'b0);
      for (int p = 0; p < 4; p++) begin
        trib = 64 * p + local_trib;
        if (!transit_probe.exists(trib))
          continue;
        expected = (transit_probe[trib] >= 512 || transit_probe[trib] <= -512) ? 0 : transit_probe[trib];
        expect_y_band(p, trib, 0, 0, 1, 1, expected, expected, $sformatf("for a transit %0d steps off its reference", transit_probe[trib]));
      end
    end
    restart_ncos();
  endtask

  // x at its extremes with the largest FILL_SHIFT, after REF_RESTART has cleared
  // every deviation: local 62 holds 32 words with FILL_TARGET 0, then local 63
  // waits with an empty queue and FILL_TARGET 63. Egress is held back while local
  // 62 is read, because the idle tributaries of the sweep left it credits that
  // would play its queue at once. Local 63 is read once the credits of the hold
  // are spent, with the increments stopped.
  task automatic check_extremes();
    for (int p = 0; p < 4; p++) begin
      if (!flow_shadow[64 * p + 62][31])
        write_flow(64 * p + 62, flow_row(ces_port(64 * p + 62), 64 * p + 62));
      traced[64 * p + 62] = 1'b1;
    end
    write_all_partitions(REF_RESTART, 32'h1);
    write_all_partitions(TYPE_HI, 32'h4000_0000);
    write_all_partitions(NOM_T1, 32'h0);
    write_all_partitions(KP, 32'h0);
    write_all_partitions(KI, 32'd31);
    write_all_partitions(FILL_TARGET, 0);
    write_all_partitions(FILL_SHIFT, 7);
    to_negedge();
    egr_ready = 1'b0;
    for (int p = 0; p < 4; p++)
      plan_ces(64 * p + 62, 8, FATE_DELIVER);
    send_burst(0, 1'b1);
    for (int p = 0; p < 4; p++)
      plan_ces(64 * p + 62, 8, FATE_DELIVER);
    send_burst(1, 1'b1);
    clocks(1500);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 62;
    snapshot_round(1'b1);
    // REF_RESTART clears the sweep's longest packet, so the two 8-slot packets set it
    for (int p = 0; p < 4; p++) begin
      expect_y_band(p, 64 * p + 62, 32, 32, 8, 8, 0, 0, "with 32 words over a FILL_TARGET of 0");
      check_rule(p);
    end
    to_negedge();
    egr_ready = 1'b1;
    write_all_partitions(FILL_TARGET, 63);
    stop_ncos();
    for (int p = 0; p < 4; p++)
      snap_trib[p] = 63;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      if (sent_cycle[64 * p + 63] >= 0)
        expect_y_band(p, 64 * p + 63, 0, 0, 1, 1, 0, 0, "with an empty queue under a FILL_TARGET of 63");
      else if (signed_y(p) != steady_y(-63 <<< 7) + idle_term(snap_result[p].round_a, 1'b0, 7))
        fail($sformatf("partition %0d tributary 63: y %0d with an empty queue under a FILL_TARGET of 63, %0d expected", p, signed_y(p),
                       steady_y(-63 <<< 7) + idle_term(snap_result[p].round_a, 1'b0, 7)));
      expect_no_credit(p);
      check_rule(p, MODE_HELD);
    end
    restart_ncos();
    write_all_partitions(KP, KP_RESET);
    write_all_partitions(KI, KI_RESET);
    write_all_partitions(FILL_TARGET, 0);
    write_all_partitions(NOM_T1, 32'h0FFF_FFFF);
  endtask


  // loop runs

  // faster loop than the reset gains, so that a start settles within the run
  task automatic fast_loop(logic [27:0] nominal_e1_value, logic [27:0] nominal_t1_value);
    write_all_partitions(FILL_TARGET, 8);
    write_all_partitions(FILL_SHIFT, 7);
    write_all_partitions(KP, 15);
    write_all_partitions(KI, 2);
    write_all_partitions(NOM_E1, 32'(nominal_e1_value));
    write_all_partitions(NOM_T1, 32'(nominal_t1_value));
  endtask

  function automatic void trace_word(int trib, logic [31:0] word);
    int index;
    if (word == FILLER)
      index = -1;
    else if (word[7:0] == 8'h5A && word[15:12] == 4'hA)
      index = int'(word[31:16]) * 16 + 2 * int'(word[11:8]);
    else if (word[7:0] == 8'hA5 && word[15:12] == 4'h5)
      index = int'(word[31:16]) * 16 + 2 * int'(word[11:8]) + 1;
    else begin
      fail($sformatf("tributary %0d: word %h is neither data nor AIS", trib, word));
      index = -2;
    end
    trace[trib].push_back(index);
    trace_cycle[trib].push_back(cycle);
  endfunction

  // cycles between packets of a source offset by ppm from the tributary's nominal rate
  function automatic real source_interval(int trib, int slots, real ppm);
    int p = trib / 64;
    real nominal = real'(trib_type[p][trib % 64] ? nominal_t1[p] : nominal_e1[p]);
    return 2.0 * slots * 128.0 * 268435456.0 / nominal / (1.0 + ppm * 1.0e-6);
  endfunction

  // a draw of its own for each seed and tributary, so that one group of sources
  // sees the same phases and origins whatever runs beside it
  function automatic logic [31:0] seeded(int seed, int trib, int which);
    logic [63:0] z = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(trib) * 64'hBF58_476D_1CE4_E5B9 + 64'(which);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return 32'(z ^ (z >> 31));
  endfunction

  function automatic void add_source(int trib, int slots, real ppm, int jitter, int seed);
    source_slots[trib] = slots;
    source_seed[trib] = seed;
    source_period[trib] = source_interval(trib, slots, ppm);
    source_next[trib] = real'(cycle) + real'(seeded(seed, trib, 0) % 32'(int'(source_period[trib]) + 1));
    source_shift[trib] = int'(seeded(seed, trib, 1) % 32'((1 << 20) + 1));
    source_jitter[trib] = jitter;
    source_on[trib] = 1'b1;
    source_last[trib] = 1'b0;
    source_probe[trib] = 0;
    source_sent[trib] = -1;
    traced[trib] = 1'b1;
    restart_source(trib);
  endfunction

  // the tributary may start once a reference is taken from the packets sent from here
  function automatic void restart_source(int trib);
    source_words[trib] = 0;
    source_reached[trib] = -1;
    source_start_level[trib] = 2 * source_slots[trib] * 256;
    first_data_cycle[trib] = -1;
  endfunction

  // every source sends from allocation 0 of the map of parity 0
  task automatic run_sources();
    int due[$];
    real due_at[$];
    int trib;
    int jitter;
    sources_running = 1'b1;
    while (!sources_stop) begin
      due.delete();
      foreach (source_on[t])
        if (source_on[t] && source_next[t] <= real'(cycle))
          due.push_back(t);
      if (due.size() == 0) begin
        clocks(8);
        continue;
      end
      foreach (due[i]) begin
        trib = due[i];
        plan_ces(trib, source_slots[trib], FATE_DELIVER);
        jitter = 0;
        if (source_jitter[trib] > 0)
          jitter = int'($urandom_range(0, 2 * source_jitter[trib])) - source_jitter[trib];
        plan[$].rtp_shift = source_shift[trib] + jitter + TRANSIT_STEP * source_probe[trib];
        source_packets[trib].push_back(plan[$].packet);
        if (source_probe[trib] != 0)
          last_probe[trib] = source_probe[trib];
        source_probe[trib] = 0;
        if (source_last[trib])
          source_on[trib] = 1'b0;
        source_last[trib] = 1'b0;
        due_at.push_back(source_next[trib]);
        source_next[trib] += source_period[trib];
        source_sent[trib] = cycle;
        if (ref_class() != 0)
          source_words[trib] += 2 * source_slots[trib];
        if (source_reached[trib] < 0 && source_words[trib] >= source_start_level[trib])
          source_reached[trib] = cycle;
        if (plan.size() == 8)
          send_sources(due_at);
      end
      if (plan.size() > 0)
        send_sources(due_at);
    end
    sources_running = 1'b0;
  endtask

  // one burst of due packets, and how late its last word went in
  task automatic send_sources(ref real due_at[$]);
    send_burst(0, 1'b0);
    foreach (due_at[i])
      if (int'(real'(cycle) - due_at[i]) > late_most)
        late_most = int'(real'(cycle) - due_at[i]);
    due_at.delete();
  endtask

  task automatic stop_sources();
    sources_stop = 1'b1;
    while (sources_running)
      @(posedge clk);
    sources_stop = 1'b0;
  endtask

  // From the trace entry first_entry on: AIS only until the first data word, which
  // comes only once 256 packets that may carry a timestamp were sent since
  // restart_source, and
  // from there the queue's words in the order sent, without AIS, up to last_cycle.
  // Returns the trace entry after the last one checked.
  function automatic int check_played(int trib, int first_entry, longint last_cycle, string when);
    int position = -1;
    int entry;
    int word;
    int packet;
    int index;
    int expect_packet;
    int expect_index;
    int words = 2 * source_slots[trib];
    int sent[$] = source_packets[trib];
    for (entry = first_entry; entry < trace[trib].size() && trace_cycle[trib][entry] <= last_cycle; entry++) begin
      word = trace[trib][entry];
      if (position < 0) begin
        if (word < 0)
          continue;
        packet = word / 16;
        position = -1;
        foreach (sent[i])
          if (sent[i] == packet)
            position = i;
        if (position < 0) begin
          fail($sformatf("tributary %0d %s: first word %0d of packet %0d, never sent", trib, when, word % 16, packet));
          return entry + 1;
        end
        if (source_reached[trib] < 0 || trace_cycle[trib][entry] < source_reached[trib])
          fail($sformatf("tributary %0d %s: played packet %0d at cycle %0d, before 256 packets with timestamps were sent", trib, when, packet, trace_cycle[trib][entry]));
        expect_packet = position;
        expect_index = word % 16;
      end else if (word < 0) begin
        fail($sformatf("tributary %0d %s: AIS at cycle %0d after its start, packet %0d word %0d expected", trib, when, trace_cycle[trib][entry],
                       sent[expect_packet], expect_index));
        return entry + 1;
      end else if (expect_packet >= sent.size() || word != sent[expect_packet] * 16 + expect_index) begin
        fail($sformatf("tributary %0d %s: packet %0d word %0d played, packet %0d word %0d expected", trib, when, word / 16, word % 16,
                       expect_packet < sent.size() ? sent[expect_packet] : -1, expect_index));
        return entry + 1;
      end
      expect_index++;
      if (expect_index == words) begin
        expect_index = 0;
        expect_packet++;
      end
    end
    if (position < 0)
      fail($sformatf("tributary %0d %s: never started, %0d packets sent", trib, when, source_words[trib] / words));
    return entry;
  endfunction

  task automatic expect_counters_clean(string when);
    for (int p = 0; p < 4; p++) begin
      expect_register(partition_address(p, UNDERFLOW), 32'd0, $sformatf("partition %0d UNDERFLOW %s", p, when));
      expect_register(partition_address(p, OVERFLOW), 32'd0, $sformatf("partition %0d OVERFLOW %s", p, when));
    end
  endtask

  // settled bands of the reference model, one line per source kind
  typedef struct {
    int t1;
    int ppm;
    int slots;
    int jitter;
    int integral_low;
    int integral_high;
    int y_low;
    int y_high;
  } settled_t;

  settled_t settled_cases[$];

  task automatic load_settled();
    int file;
    string line;
    settled_t entry;
    file = $fopen("tests/cases/cold_start.txt", "r");
    if (file == 0) begin
      fail("tests/cases/cold_start.txt cannot be read; make cases writes it from the reference model");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 15 && line.substr(0, 14) == "# packets up to")
        void'($sscanf(line.substr(15, line.len() - 1), "%d", late_bound));
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d", entry.t1, entry.ppm, entry.slots, entry.jitter,
                  entry.integral_low, entry.integral_high, entry.y_low, entry.y_high) == 8)
        settled_cases.push_back(entry);
    end
    $fclose(file);
    if (settled_cases.size() == 0)
      fail("tests/cases/cold_start.txt holds no settled band");
    if (late_bound <= 0)
      fail("tests/cases/cold_start.txt does not say how late its packets may be");
  endtask

  // seeds of the loop runs' sources, one group of 16 tributaries each
  task automatic read_seeds();
    string list;
    int value;
    int start = 0;
    loop_seeds.delete();
    if (!$value$plusargs("seeds=%s", list))
      list = "1";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if ($sscanf(list.substr(start, i - 1), "%d", value) == 1)
          loop_seeds.push_back(value);
        start = i + 1;
      end
    if (loop_seeds.size() == 0 || loop_seeds.size() > 4)
      fail($sformatf("+seeds=%s: one to four seeds expected", list));
  endtask

  // sources of the loop runs: for each seed and in every partition, E1 at +50 and
  // -50 ppm and T1 at +32 and -32 ppm, one slot a packet, random RTP origins
  localparam int LOOP_PPM[4] = '{50, -50, 32, -32};

  // Every tributary, idle ones included, releases words at its nominal rate, and
  // the egress merge passes one word a cycle. At 0.375 and 0.344 words a visit the
  // 256 tributaries ask for 0.74 words a cycle; near one word a visit they asked
  // for 1.9, the pacers stalled and the sourced queues overflowed.
  localparam logic [27:0] LOOP_NOM_E1 = 28'h600_0000;
  localparam logic [27:0] LOOP_NOM_T1 = 28'h580_0000;

  task automatic loop_sources(int base, output int tribs[$]);
    bit ok;
    int trib;
    logic [63:0] types[4] = '{64'd0, 64'd0, 64'd0, 64'd0};
    read_seeds();
    foreach (loop_seeds[g])
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 4; k++) begin
          trib = 64 * p + 16 * k + (base + 4 * g + p) % 16;
          tribs.push_back(trib);
          types[p][trib % 64] = k >= 2;
        end
    for (int p = 0; p < 4; p++) begin
      write_partition(p, TYPE_LO, types[p][31:0]);
      write_partition(p, TYPE_HI, types[p][63:32]);
    end
    fast_loop(LOOP_NOM_E1, LOOP_NOM_T1);
    program_tribs(tribs);
    send_map(1'b0, 1, 100, 0, 1'b1, ok);
    clocks(16);
    foreach (tribs[i])
      add_source(tribs[i], 1, real'(LOOP_PPM[i % 4]), 0, loop_seeds[i / 16]);
  endtask

  // source j of a partition: the (j % 4)-th of the seed numbered j / 4
  function automatic int loop_source(int tribs[$], int p, int j);
    return tribs[16 * (j / 4) + 4 * p + j % 4];
  endfunction

  // snapshot of source j of every partition
  task automatic loop_snapshot(int tribs[$], int j);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = loop_source(tribs, p, j) % 64;
    snapshot_round(1'b1);
  endtask

  function automatic string seed_of(int trib);
    return $sformatf("tributary %0d (seed %0d)", trib, source_seed[trib]);
  endfunction

  // A cold start with fast nominal rates and gains, so that a reference is taken in
  // 1360 to 1520 visits and the loop settles by 2000.
  localparam int COLD_VISITS = 2000;

  task automatic test_cold_start();
    int tribs[$];
    int trib;
    longint finish;
    int round = 0;
    bit ran[int];
    int slack;
    int integral;
    int found;
    int sources;
    int k;
    start_up();
    watchdog_end = 4ms;
    load_settled();
    loop_sources(5, tribs);
    fork
      run_sources();
    join_none
    finish = cycle + 128 * COLD_VISITS;
    sources = 4 * loop_seeds.size();

    // the visit rule all along, the integrator at 0 until the start, running after it
    while (cycle < finish) begin
      loop_snapshot(tribs, round % sources);
      for (int p = 0; p < 4; p++) begin
        trib = loop_source(tribs, p, round % sources);
        check_rule(p, ran.exists(trib) ? MODE_RUN : MODE_EITHER);
        if (!snap_result[p].s0_b[63] && snap_result[p].s0_b[31:0] != 0)
          fail($sformatf("%s waits with integrator %h", seed_of(trib), snap_result[p].s0_b[31:0]));
        if (snap_result[p].s0_b[63]) begin
          if (!ran.exists(trib) && source_reached[trib] < 0)
            fail($sformatf("%s runs with %0d packets sent", seed_of(trib), source_words[trib] / 2));
          ran[trib] = 1'b1;
        end
      end
      round++;
      clocks(200);
    end
    expect_counters_clean("after the cold start");

    // settled: integrator and y in the model's bands, which hold for packets up to
    // late_bound cycles late
    $display("FIGURE source_late_cycles %0d", late_most);
    if (late_most > late_bound)
      fail($sformatf("a packet went in %0d cycles late, and tests/cases/cold_start.txt allows %0d", late_most, late_bound));
    for (int j = 0; j < sources; j++) begin
      loop_snapshot(tribs, j);
      for (int p = 0; p < 4; p++) begin
        trib = loop_source(tribs, p, j);
        k = j % 4;
        check_rule(p, MODE_RUN);
        integral = int'(signed'(snap_result[p].s0_b[31:0])) >>> ki_shadow[p];
        found = 0;
        foreach (settled_cases[c])
          if (settled_cases[c].t1 == (k >= 2) && settled_cases[c].ppm == LOOP_PPM[k] && settled_cases[c].slots == 1
              && settled_cases[c].jitter == 0) begin
            found++;
            // the bench's source phase is none of the model's, so the band is widened by half
            slack = (settled_cases[c].integral_high - settled_cases[c].integral_low) / 2;
            if (integral < settled_cases[c].integral_low - slack || integral > settled_cases[c].integral_high + slack)
              fail($sformatf("%s: I >>> KI %0d, model band %0d to %0d", seed_of(trib), integral, settled_cases[c].integral_low, settled_cases[c].integral_high));
            if (signed_y_b(p) < settled_cases[c].y_low || signed_y_b(p) > settled_cases[c].y_high)
              fail($sformatf("%s: y %0d, model band %0d to %0d", seed_of(trib), signed_y_b(p), settled_cases[c].y_low, settled_cases[c].y_high));
          end
        if (found != 1)
          fail($sformatf("tests/cases/cold_start.txt holds %0d bands for tributary %0d", found, trib));
      end
    end
    foreach (tribs[i])
      void'(check_played(tribs[i], 0, cycle, $sformatf("(seed %0d) in the cold start", source_seed[tribs[i]])));
    stop_sources();
    check_top_counters();
    check_partition_counters();
  endtask

  // A gap that empties a queue, then ref_rst_n alone in mid-traffic. Every source
  // starts as in the cold start; the first of each partition stops for 160 visits.
  // In the model a tributary runs again 480 to 680 visits after its packets resume,
  // and 1360 to 1520 visits after the REF_RESTART write of the top.
  localparam int GAP_START_VISITS = 1700;
  localparam int GAP_RESUME_VISITS = 900;
  localparam int GAP_RESTART_VISITS = 1700;
  task automatic test_loop_gap();
    int tribs[$];
    int gap[16];
    int gaps;
    int trib;
    longint mark;
    longint ref_mark;
    logic [31:0] frozen[16];
    logic [63:0] s1;
    int resume_entry[16];
    int restart_entry[64];
    start_up();
    watchdog_end = 6ms;
    loop_sources(3, tribs);
    gaps = 4 * loop_seeds.size();
    for (int q = 0; q < gaps; q++)
      gap[q] = tribs[4 * q];
    fork
      run_sources();
    join_none
    clocks(128 * GAP_START_VISITS);
    for (int j = 0; j < 4 * loop_seeds.size(); j++) begin
      loop_snapshot(tribs, j);
      for (int p = 0; p < 4; p++)
        check_rule(p, MODE_RUN);
    end

    // the gap: wait and AIS once the queue is empty, the integrator held
    for (int q = 0; q < gaps; q++)
      source_on[gap[q]] = 1'b0;
    mark = cycle;
    clocks(128 * 60);
    foreach (loop_seeds[g]) begin
      loop_snapshot(tribs, 4 * g);
      for (int p = 0; p < 4; p++) begin
        check_rule(p, MODE_HELD);
        frozen[4 * g + p] = snap_result[p].s0_b[31:0];
        if (!snap_empty[p])
          fail($sformatf("%s: frequency with a proportional term 60 visits into its gap", seed_of(gap[4 * g + p])));
      end
    end
    clocks(128 * 100);
    foreach (loop_seeds[g]) begin
      loop_snapshot(tribs, 4 * g);
      for (int p = 0; p < 4; p++) begin
        check_rule(p, MODE_HELD);
        if (snap_result[p].s0_b[31:0] != frozen[4 * g + p])
          fail($sformatf("%s: integrator %h while waiting, %h 100 visits before", seed_of(gap[4 * g + p]), snap_result[p].s0_b[31:0], frozen[4 * g + p]));
      end
    end
    for (int q = 0; q < gaps; q++) begin
      resume_entry[q] = 0;
      while (resume_entry[q] < trace[gap[q]].size() && (trace_cycle[gap[q]][resume_entry[q]] < mark || trace[gap[q]][resume_entry[q]] >= 0))
        resume_entry[q]++;
      void'(check_played(gap[q], 0, resume_entry[q] < trace[gap[q]].size() ? trace_cycle[gap[q]][resume_entry[q]] - 1 : cycle,
                         $sformatf("(seed %0d) before the gap", source_seed[gap[q]])));
      for (int i = resume_entry[q]; i < trace[gap[q]].size(); i++)
        if (trace[gap[q]][i] >= 0)
          fail($sformatf("%s: data word in its gap at cycle %0d", seed_of(gap[q]), trace_cycle[gap[q]][i]));
      resume_entry[q] = trace[gap[q]].size();
      source_next[gap[q]] = real'(cycle);
      source_on[gap[q]] = 1'b1;
      source_reached[gap[q]] = cycle;
    end

    // the resume: the reference is kept, so the queue plays again once y is small
    clocks(128 * GAP_RESUME_VISITS);
    for (int q = 0; q < gaps; q++)
      void'(check_played(gap[q], resume_entry[q], cycle, $sformatf("(seed %0d) after its gap", source_seed[gap[q]])));
    foreach (loop_seeds[g]) begin
      loop_snapshot(tribs, 4 * g);
      for (int p = 0; p < 4; p++)
        check_rule(p, MODE_RUN);
    end
    expect_counters_clean("after the gap");

    // ref_rst_n alone: every tributary waits and takes its reference anew
    foreach (tribs[i])
      restart_entry[i] = check_played(tribs[i], i % 4 == 0 ? resume_entry[i / 4] : 0, cycle, $sformatf("(seed %0d) before ref_rst_n", source_seed[tribs[i]]));

    // The count restarts here, ahead of REF_RESTART, and takes only packets sent
    // while a timestamp is possible. A packet stamped before the reset still counts
    // as the first of the new reference when no visit saw it before the restart,
    // so one sent in the last 128 cycles counts too.
    foreach (tribs[i]) begin
      restart_source(tribs[i]);
      if (source_sent[tribs[i]] >= cycle - 128)
        source_words[tribs[i]] = 2 * source_slots[tribs[i]];
    end
    pulse_ref_reset(1.3);
    ref_mark = cycle;
    wait_status();
    clocks(128 * 20);
    for (int j = 0; j < 4 * loop_seeds.size(); j++) begin
      loop_snapshot(tribs, j);
      for (int p = 0; p < 4; p++)
        check_rule(p, MODE_HELD);
    end
    clocks(128 * GAP_RESTART_VISITS);
    foreach (tribs[i]) begin
      while (restart_entry[i] < trace[tribs[i]].size() && trace[tribs[i]][restart_entry[i]] >= 0)
        restart_entry[i]++;
      void'(check_played(tribs[i], restart_entry[i], cycle, $sformatf("(seed %0d) after ref_rst_n", source_seed[tribs[i]])));
    end
    for (int j = 0; j < 4 * loop_seeds.size(); j++) begin
      loop_snapshot(tribs, j);
      for (int p = 0; p < 4; p++)
        check_rule(p, MODE_RUN);
    end
    stop_sources();
    check_top_counters();
    expect_counters_clean("after the reference was taken again");
    for (int p = 0; p < 4; p++)
      expect_register(partition_address(p, SEQ_GAP), 32'd0, $sformatf("partition %0d SEQ_GAP", p));
  endtask

  // egress held low in stretches of low_cycles, each followed by high_cycles
  task automatic hold_egress(int stretches, int low_cycles, int high_cycles);
    for (int k = 0; k < stretches; k++) begin
      to_negedge();
      egr_ready = 1'b0;
      clocks(low_cycles);
      to_negedge();
      egr_ready = 1'b1;
      clocks(high_cycles);
    end
  endtask

  // integrator of every source, and the largest credit seen in each partition
  task automatic read_integrators(int tribs[$], ref int integral[int], ref int credit_most[4]);
    int trib;
    for (int j = 0; j < 4 * loop_seeds.size(); j++) begin
      loop_snapshot(tribs, j);
      for (int p = 0; p < 4; p++) begin
        trib = loop_source(tribs, p, j);
        check_rule(p, MODE_RUN);
        integral[trib] = int'(signed'(snap_result[p].s0_b[31:0]));
        if (int'(snap_result[p].s1_a[63:56]) > credit_most[p])
          credit_most[p] = int'(snap_result[p].s1_a[63:56]);
      end
    end
  endtask

  // The run's gains weigh the integrator 128 times as much as the reset gains do
  // (FILL_SHIFT 7 and KI 2 against 4 and 5), so a pull is judged as the phase
  // error that the integrator sums. At the reset gains holdover's 1 ppm, the
  // gap-rate limit, is 16.9 LSB of I >>> 5 for E1 and 12.75 for T1, 67.7 and 51.0
  // word-visits of phase error at 8 LSB of y a word. At FILL_SHIFT 7, 64 LSB a
  // word, that is 4,330 and 3,264 LSB of the integrator.
  function automatic int integral_limit(int trib);
    return trib_type[trib / 64][trib % 64] ? 3264 : 4330;
  endfunction

  // egress and packets of an earlier run in the same simulation are not this run's
  function automatic void forget_sources(int tribs[$]);
    foreach (tribs[i]) begin
      trace[tribs[i]].delete();
      trace_cycle[tribs[i]].delete();
      source_packets[tribs[i]].delete();
    end
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  localparam int HOLD_START_VISITS = 1700;
  localparam int HOLD_WINDOW_VISITS = 384;
  localparam int HOLD_LOW_CYCLES = 1024;
  localparam int HOLD_HIGH_CYCLES = 5120;

  // Egress held low for 8 visits in every 48 while the cold start's sources run.
  // Each stretch leaves the pacers of every partition short of room for about 35
  // visits, in which a source's credit reaches 4 to 10 words, within the queue's
  // headroom at FILL_TARGET 8. The integrator of every source must move no more
  // over the held window than the limit above. The same window without holds
  // comes first.
  task automatic test_egress_hold();
    int tribs[$];
    int trib;
    int start_integral[int];
    int free_integral[int];
    int held_integral[int];
    int free_credit[4] = '{0, 0, 0, 0};
    int held_credit[4] = '{0, 0, 0, 0};
    int stretches = 128 * HOLD_WINDOW_VISITS / (HOLD_LOW_CYCLES + HOLD_HIGH_CYCLES);
    int free_most = 0;
    int held_most = 0;
    longint window_end;
    start_up();
    watchdog_end = $realtime + 4ms;
    loop_sources(5, tribs);
    forget_sources(tribs);
    fork
      run_sources();
    join_none
    clocks(128 * HOLD_START_VISITS);

    read_integrators(tribs, start_integral, free_credit);
    window_end = cycle + 128 * HOLD_WINDOW_VISITS;
    while (cycle < window_end)
      read_integrators(tribs, free_integral, free_credit);
    window_end = cycle + 128 * HOLD_WINDOW_VISITS;
    fork
      hold_egress(stretches, HOLD_LOW_CYCLES, HOLD_HIGH_CYCLES);
    join_none
    while (cycle < window_end)
      read_integrators(tribs, held_integral, held_credit);

    // the holds must have left credits in every partition
    for (int p = 0; p < 4; p++)
      if (held_credit[p] < 3)
        fail($sformatf("partition %0d: largest credit seen with egress held %0d, 3 or more expected", p, held_credit[p]));
    foreach (tribs[i]) begin
      trib = tribs[i];
      if (abs_int(free_integral[trib] - start_integral[trib]) > free_most)
        free_most = abs_int(free_integral[trib] - start_integral[trib]);
      if (abs_int(held_integral[trib] - free_integral[trib]) > held_most)
        held_most = abs_int(held_integral[trib] - free_integral[trib]);
      if (abs_int(held_integral[trib] - free_integral[trib]) > integral_limit(trib))
        fail($sformatf("%s: integrator moved by %0d over the held window (%0d without holds), limit %0d", seed_of(trib),
                       held_integral[trib] - free_integral[trib], free_integral[trib] - start_integral[trib], integral_limit(trib)));
    end
    $display("hold: credit most %0d %0d %0d %0d", held_credit[0], held_credit[1], held_credit[2], held_credit[3]);
    $display("hold: integrator moved most %0d", held_most);
    $display("hold: integrator moved most without holds %0d", free_most);
    expect_counters_clean("after the egress holds");
    foreach (tribs[i])
      void'(check_played(tribs[i], 0, cycle, $sformatf("(seed %0d) with egress holds", source_seed[tribs[i]])));
    stop_sources();
    source_on.delete();
    check_top_counters();
    check_partition_counters();
  endtask

  // One E1 tributary a partition with single-slot packets at +50 ppm, from a
  // cold start at 0.75 words a visit, then at the nominal E1 rate, which the age
  // term of y assumes. The other tributaries are T1 at 0.0625 words a visit, so
  // that the egress stays lightly loaded. The packets stop, and egress is held
  // low from the gap's start for 1,300 visits, past the age's cap of 1,023. After
  // the hold the queue drains and the tributary must play holdover at nominal +
  // (I >>> KI) with the integrator within the limit above of its value before
  // the gap.
  localparam logic [27:0] GAP_HOLD_START_E1 = 28'hC00_0000;
  localparam logic [27:0] GAP_HOLD_IDLE_T1 = 28'h100_0000;
  localparam int GAP_HOLD_START_VISITS = 900;
  localparam int GAP_HOLD_SETTLE_VISITS = 512;
  localparam int GAP_HOLD_VISITS = 1300;
  localparam int GAP_HOLD_DRAIN_VISITS = 200;

  task automatic test_gap_hold();
    int tribs[$];
    int settled[int];
    int held[int];
    int trib;
    int moved;
    longint gap_cycle;
    bit ok;
    logic [63:0] idle;
    logic [27:0] holdover;
    start_up();
    watchdog_end = $realtime + 4ms;
    read_seeds();
    for (int p = 0; p < 4; p++) begin
      tribs.push_back(64 * p + (5 + 4 * p) % 16);
      idle = ~(64'd1 << ((5 + 4 * p) % 16));
      write_partition(p, TYPE_LO, idle[31:0]);
      write_partition(p, TYPE_HI, idle[63:32]);
    end
    fast_loop(GAP_HOLD_START_E1, GAP_HOLD_IDLE_T1);
    program_tribs(tribs);
    send_map(1'b0, 1, 100, 0, 1'b1, ok);
    clocks(16);
    foreach (tribs[i])
      add_source(tribs[i], 1, 50.0, 0, loop_seeds[0]);
    forget_sources(tribs);
    fork
      run_sources();
    join_none
    clocks(128 * GAP_HOLD_START_VISITS);

    write_all_partitions(NOM_E1, 32'(NOM_E1_RESET));
    foreach (tribs[i])
      source_period[tribs[i]] = source_interval(tribs[i], 1, 50.0);
    clocks(128 * GAP_HOLD_SETTLE_VISITS);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = tribs[p] % 64;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      check_rule(p, MODE_RUN);
      settled[tribs[p]] = int'(signed'(snap_result[p].s0_b[31:0]));
    end

    // the gap, egress held from its start
    foreach (tribs[i])
      source_on[tribs[i]] = 1'b0;
    gap_cycle = cycle;
    to_negedge();
    egr_ready = 1'b0;
    clocks(128 * GAP_HOLD_VISITS);
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++)
      held[tribs[p]] = int'(signed'(snap_result[p].s0_b[31:0]));
    to_negedge();
    egr_ready = 1'b1;
    clocks(128 * GAP_HOLD_DRAIN_VISITS);

    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      trib = tribs[p];
      check_rule(p, MODE_HELD);
      moved = int'(signed'(snap_result[p].s0_b[31:0])) - settled[trib];
      holdover = snap_result[p].s1_b[55:28];
      $display("gap hold: tributary %0d settled %0d, %0d at the end of the hold, %0d in holdover, frequency %0d", trib,
               settled[trib], held[trib] - settled[trib], moved, int'(holdover) - int'(nominal_e1[p]));
      if (!snap_empty[p])
        fail($sformatf("%s: frequency %h with a proportional term after the held gap", seed_of(trib), holdover));
      if (abs_int(moved) > integral_limit(trib))
        fail($sformatf("%s: integrator moved by %0d from %0d over a gap with egress held, limit %0d", seed_of(trib),
                       moved, settled[trib], integral_limit(trib)));
    end
    foreach (tribs[i])
      void'(check_played(tribs[i], 0, gap_cycle, $sformatf("(seed %0d) before the held gap", source_seed[tribs[i]])));
    stop_sources();
    source_on.delete();
    check_top_counters();
    for (int p = 0; p < 4; p++)
      expect_register(partition_address(p, OVERFLOW), 32'd0, $sformatf("partition %0d OVERFLOW after the held gap", p));
  endtask

  typedef enum {HOLD_NONE, HOLD_EGRESS, HOLD_GAP} hold_kind;
  hold_kind active_hold = HOLD_NONE;

  initial forever begin wait (active_hold == HOLD_EGRESS); test_egress_hold(); active_hold = HOLD_NONE; end
  initial forever begin wait (active_hold == HOLD_GAP); test_gap_hold(); active_hold = HOLD_NONE; end

  // A tributary with its reference, stopped on an empty queue, takes a single-slot
  // packet at a phase that moves by 7 cycles from one packet to the next. The
  // visit after the commit starts it, and a visit that found the queue empty takes
  // no word even if the packet commits before its release, so every packet must
  // play both its words in order from word 0.
  task automatic test_head_word();
    int trib = 36;
    int whole = 0;
    int played[$];
    bit ok;
    start_up();
    make_fast('{36});
    take_reference('{36});
    traced[trib] = 1'b1;
    send_map(1'b0, 1, 100, 0, 1'b1, ok);
    clocks(16);
    for (int k = 0; k < 24; k++) begin
      trace[trib].delete();
      clocks(7 * k);
      plan_ces(trib, 1, FATE_DELIVER);
      send_burst(0, 1'b0);
      clocks(128 * 6);
      played.delete();
      foreach (trace[trib][i])
        if (trace[trib][i] >= 0)
          played.push_back(trace[trib][i]);
      if (played.size() == 2 && played[0] % 16 == 0 && played[1] == played[0] + 1)
        whole++;
      else
        $display("packet %0d at phase %0d: words played %p", k, 7 * k, played);
    end
    $display("FIGURE head_word_whole_packets %0d", whole);
    if (whole != 24)
      fail($sformatf("%0d of 24 packets played whole from word 0 after a start", whole));
  endtask

  // Packets of one slot back to back in one burst for one tributary, two to four of
  // them, so that they commit within one visit interval. The phase of each burst
  // against the visits moves by 37 cycles. Whatever the detector makes of the
  // commits, every packet must be played whole and in order, with no word from an
  // empty queue and no drop.
  task automatic test_multi_commit();
    int trib = 150;
    bit ok;
    start_up();
    make_fast('{150});
    take_reference('{150});
    send_map(1'b0, 1, 100, 0, 1'b1, ok);
    clocks(16);
    for (int k = 0; k < 24; k++) begin
      clocks(37 * k % 128);
      for (int i = 0; i < 2 + k % 3; i++)
        plan_ces(trib, 1, FATE_DELIVER);
      send_burst(0, 1'b0);
      clocks(128 * 12);
    end
    drain(128 * 64);
    check_top_counters();
    check_partition_counters();
    expect_counters_clean("after packets that commit between two visits");
    if (scoreboard.discarded_words[trib] != 0)
      fail($sformatf("tributary %0d discarded %0d words", trib, scoreboard.discarded_words[trib]));
  endtask

  // one tributary for each local number, 16 in each partition, with
  // neighbouring numbers in different partitions
  function automatic int tributary_partition(int local_trib);
    return (2 * local_trib + local_trib / 2 + 2) % 4;
  endfunction

  task automatic expect_events_clear(string when);
    expect_counters_clean(when);
    for (int p = 0; p < 4; p++) begin
      expect_register(partition_address(p, SEQ_GAP), 32'd0, $sformatf("partition %0d SEQ_GAP %s", p, when));
      expect_register(partition_address(p, ABORTED), 32'd0, $sformatf("partition %0d ABORTED %s", p, when));
    end
    check_top_counters();
  endtask

  // words of a traced tributary's packet, whole and in order, and nothing else
  function automatic bit played_only(int trib, int packet, int words);
    int played[$];
    foreach (trace[trib][i])
      if (trace[trib][i] >= 0)
        played.push_back(trace[trib][i]);
    if (played.size() != words)
      return 1'b0;
    foreach (played[i])
      if (played[i] != packet * 16 + i)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_tributaries();
    bit ok;
    int alloc = 0;
    int sizes[6] = '{1, 1, 2, 4, 8, 2};
    int chosen[4][$];
    int tribs[$];
    int trib;
    int packet_of[int];
    int quiet;
    logic [31:0] value;
    start_up();
    expect_events_clear("right after power-up");

    // Every queue of every partition takes 16 slots in packets of 1, 1, 2, 4 and 8
    // slots, which carries its write pointer through every bit, and then drops a
    // packet of two. A zero increment and a FILL_TARGET above any fill stop every
    // NCO, so no queue word is read meanwhile. Each tributary's packets are 255
    // packets apart, so no commit of its own is still in flight at its next one.
    write_all_partitions(NOM_E1, 32'd0);
    write_all_partitions(FILL_TARGET, 32'd63);
    for (int t = 0; t < 256; t++)
      tribs.push_back(t);
    program_tribs(tribs);
    send_map(1'b0, 16, 40, 300, 1'b1, ok);
    clocks(16);
    foreach (sizes[k])
      for (int t = 0; t < 256; t++) begin
        plan_ces(t, sizes[k], k < 5 ? FATE_DELIVER : FATE_DROP);
        if (plan.size() == 8) begin
          send_burst(alloc, 1'b0);
          alloc = (alloc + 1) % 16;
        end
      end
    clocks(64);
    check_top_counters();
    check_partition_counters();
    for (int p = 0; p < 4; p++)
      expect_register(partition_address(p, UNDERFLOW), 32'd0, $sformatf("partition %0d UNDERFLOW with every NCO stopped", p));

    // a core reset alone clears what the queues counted
    pulse_core_reset();
    wait_core_ready();
    expect_events_clear("right after a core reset");

    // every local number takes its reference and starts
    tribs.delete();
    for (int t = 0; t < 64; t++) begin
      chosen[tributary_partition(t)].push_back(t);
      tribs.push_back(64 * tributary_partition(t) + t);
    end
    make_fast(tribs);
    take_reference(tribs);
    foreach (tribs[i])
      traced[tribs[i]] = 1'b1;

    // Underflow: one running tributary a partition with the others stopped. With
    // egress held, its 5-slot packet fills the egress path and leaves a few words
    // in its queue. It is released again at every visit that finds words there, so
    // more words are released than the queue holds, and those beyond its packet
    // must play from an empty queue and count in UNDERFLOW. The credits that the
    // reference rounds left are spent first with every increment at zero, because
    // their AIS words would take the pacer's room.
    write_all_partitions(NOM_T1, 32'd0);
    write_all_partitions(NOM_E1, 32'd0);
    quiet = 0;
    for (int i = 0; i < 40000 && quiet < 300; i++) begin
      @(posedge clk);
      quiet = (egr_valid && egr_ready) ? 0 : quiet + 1;
    end
    if (quiet < 300)
      fail("egress never went quiet with every increment at zero");
    for (int p = 0; p < 4; p++) begin
      write_partition(p, TYPE_LO, 32'(64'd1 << chosen[p][0]));
      write_partition(p, TYPE_HI, 32'((64'd1 << chosen[p][0]) >> 32));
    end
    write_all_partitions(NOM_T1, 32'h0FFF_FFFF);
    to_negedge();
    egr_ready = 1'b0;
    for (int p = 0; p < 4; p++) begin
      trib = 64 * p + chosen[p][0];
      trace[trib].delete();
      packet_of[trib] = next_packet;
      plan_ces(trib, 5, FATE_DELIVER);
    end
    send_burst(0, 1'b0);
    clocks(128 * 20);
    to_negedge();
    egr_ready = 1'b1;
    clocks(128 * 12);
    for (int p = 0; p < 4; p++) begin
      trib = 64 * p + chosen[p][0];
      if (!played_only(trib, packet_of[trib], 10))
        fail($sformatf("tributary %0d: words %p for a packet of 5 slots behind a held egress", trib, trace[trib]));
      read_register(partition_address(p, UNDERFLOW), value);
      $display("partition %0d UNDERFLOW %0d", p, value);
      if (value == 0)
        fail($sformatf("partition %0d UNDERFLOW reads 0 after more releases than queue words", p));
    end
    make_fast(tribs);

    // Sequence restarts, one tributary a partition at a time. The restarted one
    // drops its reference and plays none of its packet, while every tributary not
    // yet restarted keeps its reference and plays its next packet whole.
    for (int round = 0; round < 16; round++) begin
      foreach (tribs[i])
        trace[tribs[i]].delete();
      for (int p = 0; p < 4; p++) begin
        trib = 64 * p + chosen[p][round];
        packet_of[trib] = next_packet;
        plan_ces(trib, 1, FATE_DELIVER, (seq_send[trib] + 16) & 16'hFFFF);
      end
      send_burst(1, 1'b0);
      clocks(128 * 2);
      for (int p = 0; p < 4; p++)
        for (int i = round + 1; i < 16; i++) begin
          trib = 64 * p + chosen[p][i];
          packet_of[trib] = next_packet;
          plan_ces(trib, 1, FATE_DELIVER);
          if (plan.size() == 8) begin
            send_burst(2 + alloc, 1'b0);
            alloc = (alloc + 1) % 14;
          end
        end
      if (plan.size() > 0)
        send_burst(2 + alloc, 1'b0);
      clocks(128 * 4);
      for (int p = 0; p < 4; p++)
        for (int i = round; i < 16; i++) begin
          trib = 64 * p + chosen[p][i];
          if (i == round && !played_only(trib, packet_of[trib], 0))
            fail($sformatf("tributary %0d played %p after its sequence restarted", trib, trace[trib]));
          if (i > round && !played_only(trib, packet_of[trib], 2))
            fail($sformatf("tributary %0d played %p for packet %0d after tributary %0d restarted", trib, trace[trib], packet_of[trib], 64 * p + chosen[p][round]));
        end
    end
    check_top_counters();
    check_partition_counters();

    // A local that its partition did not choose has had no packet since the core
    // reset and more than 1,023 visits, so its age is at the cap. With the E1
    // increment still at zero, FILL_TARGET 0 and an empty queue every sample is 0,
    // and y is the age term alone, which steps by 4 LSB a visit at FILL_SHIFT 7.
    write_all_partitions(FILL_TARGET, 0);
    write_all_partitions(FILL_SHIFT, 7);
    clocks(128 * 2);
    for (int p = 0; p < 4; p++)
      for (int t = 63; t >= 0; t--)
        if (tributary_partition(t) != p)
          snap_trib[p] = t;
    snapshot_round(1'b1);
    for (int p = 0; p < 4; p++) begin
      if (snap_result[p].round_a < AGE_LIMIT - 1)
        fail($sformatf("bench: partition %0d tributary %0d reached visit %0d only, before its age cap", p, snap_trib[p], snap_result[p].round_a));
      else if (signed_y(p) != idle_term(snap_result[p].round_a, 1'b0, 7) || signed_y_b(p) != signed_y(p))
        fail($sformatf("partition %0d tributary %0d: y %0d and %0d at visits %0d and %0d with no packet since the core reset, %0d expected at the age cap",
                       p, snap_trib[p], signed_y(p), signed_y_b(p), snap_result[p].round_a, snap_result[p].round_b,
                       idle_term(snap_result[p].round_a, 1'b0, 7)));
      expect_no_credit(p);
      check_rule(p, MODE_HELD);
    end

    // A core reset while egress is held clears UNDERFLOW too
    foreach (tribs[i]) begin
      traced[tribs[i]] = 1'b0;
      trace[tribs[i]].delete();
    end
    to_negedge();
    egr_ready = 1'b0;
    clocks(128);
    pulse_core_reset();
    clocks(8);
    to_negedge();
    egr_ready = 1'b1;
    wait_core_ready();
    expect_events_clear("right after a core reset with egress held");
  endtask

  // MAP_DELAY for a frame base with bit 9 at the given value, for a map whose
  // first entry is taken about lead reference ticks from now. The base is placed
  // in the middle of its 512-tick half, so the lead may be off by 250 ticks.
  task automatic place_frame_base(bit bit9, int lead);
    int target = bit9 ? 768 : 256;
    write_register(REG_MAP_DELAY, 32'h0000_0800 + 32'((target - (ref_ticks - 2 + lead)) & 1023));
  endtask

  // Every tributary of every partition takes its reference from 256 single-slot
  // packets of a map whose frame base has bit 9 set. One tributary a partition
  // then takes a packet of a map with that bit clear, and y must show the
  // transit that the bench gave it, because only entries after a map's first
  // take the base from its register.
  task automatic test_references();
    int tribs[$];
    int probes[4];
    int packet_of[int];
    int expected;
    bit ok;
    start_up();
    for (int l = 0; l < 64; l++)
      for (int p = 0; p < 4; p++)
        tribs.push_back(64 * p + l);
    program_tribs(tribs);
    make_fast(tribs);
    place_frame_base(1'b1, 60);
    reference_all(tribs);
    if (!map_base[0][9])
      fail($sformatf("bench: the reference map's frame base %h has bit 9 clear", map_base[0]));

    // reference bursts of locals 0, 1, 32 and 33 took entry 0
    for (int p = 0; p < 4; p++) begin
      probes[p] = 64 * p + 5 + 16 * p;
      traced[probes[p]] = 1'b1;
      trace[probes[p]].delete();
    end
    watchdog_end = $realtime + 2ms;
    place_frame_base(1'b0, 4);
    send_map(1'b1, 16, 40, 300, 1'b1, ok);
    clocks(16);
    if (map_base[1][9])
      fail($sformatf("bench: the second map's frame base %h has bit 9 set", map_base[1]));
    foreach (probes[p]) begin
      packet_of[probes[p]] = next_packet;
      plan_ces(probes[p], 1, FATE_DELIVER);
    end
    send_burst(3, 1'b1);
    resolve_shift(7);
    for (int p = 0; p < 4; p++)
      snap_trib[p] = probes[p] % 64;
    snapshot_round(1'b0);
    expected = start_steps(1);
    for (int p = 0; p < 4; p++) begin
      expect_y_band(p, probes[p], 0, 0, 1, 1, expected - 1, expected + 1, "for a packet of a map whose frame base has bit 9 clear");
      if (!played_only(probes[p], packet_of[probes[p]], 2))
        fail($sformatf("tributary %0d played %p for its first packet after the reference", probes[p], trace[probes[p]]));
    end
    write_all_partitions(FILL_SHIFT, 0);
    clocks(128 * (TAPS + 2));

    start_lengths(tribs);
    check_run_entries();
    drain(20000);
    check_top_counters();
    check_partition_counters();
  endtask

  // As take_reference, for every tributary at once. Ingress takes about four
  // words a packet, so 256 packets need 1,024 cycles, and each partition's pacer
  // then plays a discarded word every 16 cycles for the packets alone. Its
  // releases fall behind near one word in seven cycles, and queues overflow, so
  // the waiting tributaries read 2.75 words a round, a little more than their
  // packet, and a round lasts 1,300 cycles (1,150 overflowed, 1,200 passed).
  // The credits that the pacer refuses are owed words, which keep x low, so
  // the partition's releases stay under 10 words in 128 cycles, within the
  // pacer's 16, and a round of 2.75 words a tributary lasts 2,300 cycles.
  task automatic reference_all(int tribs[$]);
    bit ok;
    int missing[$];
    int alloc;
    longint start;
    int spacing = 2300;
    foreach (tribs[i]) begin
      traced[tribs[i]] = 1'b1;
      scoreboard.forget(tribs[i]);
      committed_all[tribs[i]] = 0;
      committed_mandatory[tribs[i]] = 0;
      trace[tribs[i]].delete();
      trace_cycle[tribs[i]].delete();
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < TAPS; i++)
        write_partition(p, COEF + i, 32'(FAST_COEF[i % 4]));
    write_all_partitions(FILL_SHIFT, 0);
    write_all_partitions(NOM_T1, 32'(clamp_frequency((longint'(11 * 32) << 28) / spacing)));
    rtp_offset = 0;
    start_offsets = 1'b0;
    watchdog_end = watchdog_end + REFERENCE_PACKETS * spacing * period_ns * 1.2ns;
    send_map(1'b0, 16, 40, 300, 1'b1, ok);
    clocks(16);

    for (int round = 0; round < REFERENCE_PACKETS && rst_n; round++) begin
      start = cycle;
      alloc = 0;
      foreach (tribs[i]) begin
        plan_ces(tribs[i], 1, FATE_DELIVER);
        if (plan.size() == 8 || i == tribs.size() - 1) begin
          send_burst(alloc, 1'b0);
          alloc = (alloc + 1) % 16;
        end
      end
      while (cycle < start + spacing)
        @(posedge clk);
    end
    clocks(128 * 16);

    // A round is 18 visits, so a sample counted at every visit would take the
    // reference in round 14. No word may play before the last round's packet.
    foreach (tribs[i]) begin
      ok = 1'b0;
      foreach (trace[tribs[i]][k])
        if (trace[tribs[i]][k] >= 0 && !ok) begin
          ok = 1'b1;
          if (trace_cycle[tribs[i]][k] < start)
            fail($sformatf("tributary %0d played data at cycle %0d, before its packet of round %0d at cycle %0d", tribs[i],
                           trace_cycle[tribs[i]][k], REFERENCE_PACKETS - 1, start));
        end
      if (!ok)
        missing.push_back(tribs[i]);
      trace[tribs[i]].delete();
      trace_cycle[tribs[i]].delete();
    end
    if (missing.size() > 0)
      fail($sformatf("%0d tributaries never started after %0d packets with timestamps, the first %0d", missing.size(), REFERENCE_PACKETS, missing[0]));
    check_partition_counters();
    start_offsets = 1'b1;
  endtask

  // Two rounds in which every tributary takes one packet and must start on it
  // and play it whole. In each burst, every partition takes an 8-slot packet and
  // then a single-slot one, and the even and odd local numbers swap sizes in the
  // second round. The length that a visit uses is then the tributary's own only
  // if its transit register loads at its own commit and at no other, since the
  // other commits that its visit can follow are the other size. A size 4 slots or
  // more from its own moves y out of the start's window of 1 LSB.
  task automatic start_lengths(int tribs[$]);
    int packet_of[int];
    int long_trib;
    int short_trib;
    int played[$];
    longint start;
    watchdog_end = $realtime + 1ms;
    write_all_partitions(NOM_T1, 32'h0400_0000);
    foreach (tribs[i])
      traced[tribs[i]] = 1'b1;
    for (int round = 0; round < 2; round++) begin
      foreach (tribs[i])
        trace[tribs[i]].delete();
      for (int k = 0; k < 32; k++) begin
        start = cycle;
        for (int p = 0; p < 4; p++) begin
          long_trib = 64 * p + 2 * k + round;
          short_trib = 64 * p + 2 * k + 1 - round;
          packet_of[long_trib] = next_packet;
          plan_ces(long_trib, 8, FATE_DELIVER);
          packet_of[short_trib] = next_packet;
          plan_ces(short_trib, 1, FATE_DELIVER);
        end
        send_burst(1 + k % 15, 1'b1);
        while (cycle < start + 200)
          @(posedge clk);
      end
      clocks(128 * 80);
      foreach (tribs[i])
        if (!played_only(tribs[i], packet_of[tribs[i]], (tribs[i] % 2 == round) ? 16 : 2)) begin
          played.delete();
          foreach (trace[tribs[i]][k])
            if (trace[tribs[i]][k] >= 0)
              played.push_back(trace[tribs[i]][k]);
          fail($sformatf("tributary %0d played %0d AIS words and data %p for its packet %0d of %0d slots in round %0d", tribs[i],
                         trace[tribs[i]].size() - played.size(), played, packet_of[tribs[i]], (tribs[i] % 2 == round) ? 8 : 1, round));
        end
    end
    foreach (tribs[i]) begin
      traced[tribs[i]] = 1'b0;
      trace[tribs[i]].delete();
    end
  endtask

  // Aborted packets of 8 slots whose runs wait in the run queue. In each round
  // every partition takes four to six cut bursts of one word, the cut burst of a
  // tributary that delivers seven words, and after a gap of up to three cycles a
  // 4-slot packet of another tributary, whose writes hold the waiting run back.
  // The run counts of the rounds move the waiting run through every entry, and
  // the gaps change how long it waits. Each waiting tributary then takes a packet
  // after a gap of four, whose eight filler slots cover the aborted ones and must
  // play as 0xFFFFFFFF, so a slot that its run failed to clear plays an old word.
  // The second block repeats the first with every gap one cycle longer, because
  // a run that waits an odd number of cycles in one block waits an even number
  // in the other for most entries.
  task automatic check_run_entries();
    int alloc = 0;
    int trib;
    watchdog_end = $realtime + 2ms;
    for (int block = 0; block < 2; block++) begin
      for (int round = 0; round < 40; round++)
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 4 + round % 3; i++) begin
            plan_ces(64 * p + 56 + i, 8);
            send_burst(alloc, 1'b1, 32, 1'b1);
            alloc = (alloc + 1) % 16;
          end
          plan_ces(64 * p + round, 8);
          send_burst(alloc, 1'b1, 80, 1'b1);
          clocks((round + block) % 4);
          plan_ces(64 * p + 40 + round % 16, 4, FATE_DELIVER);
          send_burst(alloc, 1'b1);
          clocks(60);
        end

      clocks(400);
      for (int round = 0; round < 40; round++)
        for (int p = 0; p < 4; p++) begin
          trib = 64 * p + round;
          plan_ces(trib, 2, FATE_DELIVER, (seq_send[trib] + 4) & 16'hFFFF);
          if (plan.size() == 8) begin
            send_burst(alloc, 1'b1);
            alloc = (alloc + 1) % 16;
          end
        end
      clocks(128 * 100);
      foreach (scoreboard.expected[t])
        if (scoreboard.mandatory_pending(t) > 0)
          fail($sformatf("tributary %0d still holds %0d packets after the aborted runs", t, scoreboard.mandatory_pending(t)));
    end
  endtask

  // Reference events that meet between two visits. The tributaries run on a
  // slow NCO with a full queue, so that only a reference event makes them wait,
  // and two events must act as one: two REF_RESTART writes to partition 0, two
  // dropped packets in partition 1 and two sequence restarts in partition 2.
  // The two writes reach the partition about 16 cycles apart, and its locals
  // are 32 cycles apart in the visit order, so at most one is visited between
  // them. Each pair of packets goes out in one burst, 200 cycles after the
  // last pair, to locals whose visits then fall 40 cycles or more apart against
  // the bursts, so a visit comes between the two commits for one of a group at
  // most.
  localparam logic [31:0] SLOW_T1 = 32'h0080_0000;

  task automatic expect_running(int tribs[$], bit running, string when);
    int chosen[4][$];
    int rounds = 0;
    int trib;
    foreach (tribs[i])
      chosen[tribs[i] / 64].push_back(tribs[i]);
    foreach (chosen[p])
      if (chosen[p].size() > rounds)
        rounds = chosen[p].size();
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < 4; p++)
        snap_trib[p] = round < chosen[p].size() ? chosen[p][round] % 64 : -1;
      snapshot_round(1'b1);
      for (int p = 0; p < 4; p++) begin
        if (snap_trib[p] < 0)
          continue;
        trib = 64 * p + snap_trib[p];
        if (snap_result[p].s0_a[63] != running || snap_result[p].s0_b[63] != running)
          fail($sformatf("tributary %0d %s: run bits %0d and %0d at visits %0d and %0d, %0d expected", trib, when,
                         snap_result[p].s0_a[63], snap_result[p].s0_b[63], snap_result[p].round_a, snap_result[p].round_b, running));
      end
    end
    for (int p = 0; p < 4; p++)
      snap_trib[p] = -1;
  endtask

  task automatic test_ref_events();
    int restarted[$] = '{0, 16, 32, 48};
    int dropped[$] = '{66, 124, 118};
    int renumbered[$] = '{130, 188, 182};
    int tribs[$];
    int alloc = 0;
    int sequence_number;
    logic [31:0] overflow_before;
    logic [31:0] value;
    longint start;
    bit ok;
    watchdog_end = $realtime + 1ms;
    tribs = {restarted, dropped, renumbered};
    bring_up(tribs, 1'b1);
    foreach (tribs[i])
      traced[tribs[i]] = 1'b1;

    // a word every 32 visits, and a first packet of 8 slots
    for (int p = 0; p < 3; p++)
      write_partition(p, NOM_T1, SLOW_T1);
    send_map(1'b1, 16, 40, 300, 1'b1, ok);
    clocks(16);
    foreach (tribs[i]) begin
      plan_ces(tribs[i], 8, FATE_DELIVER);
      if (plan.size() == 5 || i == tribs.size() - 1) begin
        send_burst(alloc, 1'b1);
        alloc++;
      end
    end
    // Two slots more leave fewer than 8 free. They follow two visits later,
    // since a visit takes the longest packet from the last commit only.
    clocks(128 * 2);
    foreach (dropped[i]) begin
      plan_ces(dropped[i], 1, FATE_DELIVER);
      plan_ces(dropped[i], 1, FATE_DELIVER);
    end
    send_burst(alloc, 1'b1);
    alloc++;
    clocks(128 * 4);
    expect_running(tribs, 1'b1, "with its queue full");
    read_register(partition_address(1, OVERFLOW), overflow_before);

    // dropped pairs
    start = cycle;
    foreach (dropped[k]) begin
      while (cycle < start + 200 * k)
        @(posedge clk);
      plan_ces(dropped[k], 8, FATE_DROP);
      plan_ces(dropped[k], 8, FATE_DROP);
      send_burst(alloc, 1'b1);
      alloc++;
    end

    // restart pairs, each packet 16 numbers on
    start = cycle;
    foreach (renumbered[k]) begin
      while (cycle < start + 200 * k)
        @(posedge clk);
      sequence_number = (seq_send[renumbered[k]] + 16) & 16'hFFFF;
      plan_ces(renumbered[k], 1, FATE_DELIVER, sequence_number);
      plan_ces(renumbered[k], 1, FATE_DELIVER, (sequence_number + 16) & 16'hFFFF);
      send_burst(alloc, 1'b1);
      alloc++;
    end

    // REF_RESTART pair
    start = cycle;
    write_partition(0, REF_RESTART, 32'd1);
    write_partition(0, REF_RESTART, 32'd1);
    $display("REF_RESTART written twice in %0d cycles", cycle - start);
    clocks(128 * 2);

    read_register(partition_address(1, OVERFLOW), value);
    if (value != overflow_before + 2 * dropped.size())
      fail($sformatf("partition 1 OVERFLOW reads %0d after %0d packets dropped, %0d before", value, 2 * dropped.size(), overflow_before));
    expect_register(partition_address(2, OVERFLOW), 32'd0, "partition 2 OVERFLOW after sequence restarts");
    expect_running(restarted, 1'b0, "after two REF_RESTART writes 16 cycles apart");
    expect_running(dropped, 1'b0, "after two packets dropped between two visits");
    expect_running(renumbered, 1'b0, "after two sequence restarts between two visits");
  endtask

  // Reference samples of E1 tributaries at the reset gains and coefficients,
  // two of which take one single-slot packet in each burst and two of which
  // take two, back to back, which commit about 4 cycles apart. Every visit
  // that finds new packets with timestamps takes one sample, and bursts come
  // 4.5 visits apart, so each tributary has its reference at the visit after
  // its 256th burst. It runs at that visit, since with FILL_SHIFT 0,
  // FILL_TARGET 0 and at most 4 words queued its y is floor(sum of the taps'
  // fills / 8) - 1 = -1, and its words play in that round. The bound allows
  // one round more. The paired locals are 8 apart, and the bursts move by 64
  // cycles a round against the visits, so a visit comes between the two
  // commits for one of them at most.
  localparam int SAMPLE_SPACING = 576;

  task automatic test_ref_samples();
    int single[$] = '{133, 165};
    int paired[$] = '{141, 149};
    int tribs[$];
    int first_round[int];
    logic [63:0] types = '1;
    longint start;
    int alloc = 0;
    bit ok;
    tribs = {single, paired};
    watchdog_end = $realtime + 1ms + (REFERENCE_PACKETS + 1) * SAMPLE_SPACING * period_ns * 1.2ns;
    start_up();
    program_tribs(tribs);

    // the four take a word at every visit, the rest of the partition is T1 and stopped
    foreach (tribs[i])
      types[tribs[i] % 64] = 1'b0;
    write_partition(2, TYPE_LO, types[31:0]);
    write_partition(2, TYPE_HI, types[63:32]);
    write_partition(2, NOM_T1, 32'd0);
    write_partition(2, NOM_E1, 32'h0FFF_FFFF);
    write_partition(2, FILL_TARGET, 32'd0);
    write_partition(2, FILL_SHIFT, 32'd0);
    foreach (tribs[i]) begin
      traced[tribs[i]] = 1'b1;
      trace[tribs[i]].delete();
      first_round[tribs[i]] = -1;
    end
    send_map(1'b0, 16, 40, 300, 1'b1, ok);
    clocks(16);

    for (int round = 1; round <= REFERENCE_PACKETS + 1; round++) begin
      start = cycle;
      foreach (single[i])
        plan_ces(single[i], 1, FATE_DELIVER);
      foreach (paired[i]) begin
        plan_ces(paired[i], 1, FATE_DELIVER);
        plan_ces(paired[i], 1, FATE_DELIVER);
      end
      send_burst(alloc, 1'b0);
      alloc = (alloc + 1) % 16;
      while (cycle < start + SAMPLE_SPACING)
        @(posedge clk);
      foreach (tribs[i])
        if (first_round[tribs[i]] < 0)
          foreach (trace[tribs[i]][k])
            if (trace[tribs[i]][k] >= 0)
              first_round[tribs[i]] = round;
    end

    foreach (tribs[i]) begin
      $display("tributary %0d, %0d packets a burst: first data in round %0d", tribs[i], i < single.size() ? 1 : 2, first_round[tribs[i]]);
      if (first_round[tribs[i]] < 0)
        fail($sformatf("tributary %0d with %0d packets a burst played no data in %0d bursts", tribs[i], i < single.size() ? 1 : 2,
                       REFERENCE_PACKETS + 1));
      else if (i < single.size() && first_round[tribs[i]] < REFERENCE_PACKETS)
        fail($sformatf("tributary %0d played data in round %0d, before its 256th sample", tribs[i], first_round[tribs[i]]));
      traced[tribs[i]] = 1'b0;
      trace[tribs[i]].delete();
      trace_cycle[tribs[i]].delete();
    end
  endtask

  // Accesses that aresetn cuts off before their handshake. The valids rise in
  // an aclk cycle in which the slave is idle, aresetn falls just after the
  // edge that ends it and holds for 8 to 11 cycles, and the valids fall with
  // it. Neither the register nor the flow table may see the access.
  task automatic cut_access(logic [15:0] address, logic [31:0] data, bit write, int length, output bit handshake);
    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    if (write) begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
    end else begin
      axil_araddr = address;
      axil_arvalid = 1'b1;
    end
    // readies as the edge that ends the cycle sees them
    @(negedge clk);
    handshake = write ? (axil_awready || axil_wready) : axil_arready;
    @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    repeat (length) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
    axi_busy = 1'b0;
  endtask

  task automatic test_aresetn_cut();
    string names[4] = '{"MAP_DELAY write", "flow row write", "FILL_TARGET write", "flow row read"};
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int row;
    int partition;
    int gaps;
    int cut = 0;
    int taken = 0;
    int wrong[4] = '{0, 0, 0, 0};
    bit handshake;
    bit effect;
    watchdog_end = $realtime + 1ms;
    start_up();
    for (int length = 8; length <= 11; length++)
      for (int k = 0; k < 3; k++)
        for (int kind = 0; kind < 4; kind++) begin
          row = 40 + 12 * (length - 8) + 4 * k + kind;
          partition = (length + k) % 4;
          case (kind)
            0: begin
              address = REG_MAP_DELAY;
              old_value = 32'h0000_0A00 + 32'(16 * length + k);
              new_value = old_value ^ 32'h0000_5000;
            end
            1, 3: begin
              address = flow_address(row);
              old_value = flow_row(16'h2200 + 16'(row), row);
              new_value = flow_row(16'h3300 + 16'(row), row ^ 1);
            end
            default: begin
              address = partition_address(partition, FILL_TARGET);
              old_value = 32'(20 + length + k);
              new_value = 32'(40 + length + k);
            end
          endcase
          if (kind == 2)
            write_partition(partition, FILL_TARGET, old_value);
          else
            write_register(address, old_value);
          clocks(8);
          gaps = ready_gaps.size();
          cut_access(address, new_value, kind != 3, length, handshake);
          clocks(48);
          if (handshake)
            taken++;
          else
            cut++;
          effect = 1'b0;
          if (ready_gaps.size() > gaps + int'(handshake && kind != 0 && kind != 2)) begin
            effect = 1'b1;
            fail($sformatf("%s to %h cut by aresetn of %0d cycles before its handshake: xgem_ready low in %0d cycles", names[kind], address,
                           length, ready_gaps.size() - gaps));
          end
          read_register(address, value);
          if (value != old_value && (!handshake || value != new_value)) begin
            effect = 1'b1;
            fail($sformatf("%s to %h cut by aresetn of %0d cycles before its handshake: reads %h, %h before", names[kind], address, length,
                           value, old_value));
          end
          if (effect)
            wrong[kind]++;
        end
    $display("accesses cut by aresetn: %0d before the handshake, %0d taken in their first cycle", cut, taken);
    foreach (wrong[kind])
      $display("%s: %0d of 12 cut accesses took effect", names[kind], wrong[kind]);
    if (cut == 0)
      fail("every access was taken in its first cycle, so none was cut before its handshake");
  endtask

  // Every run has its own process, which waits for the dispatcher to start it.
  // The simulator inlines every task into the process that calls it, so a single
  // process calling all runs compiles into a few functions too large to build fast.
  typedef enum {
    RUN_REFERENCES,
    RUN_NONE, RUN_WORKLOAD, RUN_RESET_CORE, RUN_RESET_AXI, RUN_RESET_REF,
    RUN_RESET_ALL, RUN_RESET_XFER, RUN_ERRORS, RUN_BUFFERS, RUN_EGRESS,
    RUN_FLOWTABLE, RUN_SNAPSHOT, RUN_GRANTS, RUN_COLD_START, RUN_LOOP_GAP,
    RUN_HEAD_WORD, RUN_MULTI_COMMIT, RUN_TRIBUTARIES, RUN_REF_EVENTS, RUN_REF_SAMPLES,
    RUN_ARESETN_CUT
  } run_kind;
  run_kind active_run = RUN_NONE;

  initial forever begin wait (active_run == RUN_REFERENCES); test_references(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_WORKLOAD); test_workload(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_RESET_CORE); test_reset_core(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_RESET_AXI); test_reset_axi(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_RESET_REF); test_reset_ref(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_RESET_ALL); test_reset_all(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_RESET_XFER); test_reset_xfer(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_ERRORS); test_errors(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_BUFFERS); test_buffers(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_EGRESS); test_egress(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_FLOWTABLE); test_flowtable(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_SNAPSHOT); test_snapshot(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_GRANTS); test_grants(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_COLD_START); test_cold_start(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_LOOP_GAP); test_loop_gap(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_HEAD_WORD); test_head_word(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_MULTI_COMMIT); test_multi_commit(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_TRIBUTARIES); test_tributaries(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_REF_EVENTS); test_ref_events(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_REF_SAMPLES); test_ref_samples(); active_run = RUN_NONE; end
  initial forever begin wait (active_run == RUN_ARESETN_CUT); test_aresetn_cut(); active_run = RUN_NONE; end

  task automatic run_test(string name);
    case (name)
      "references": active_run = RUN_REFERENCES;
      "workload": active_run = RUN_WORKLOAD;
      "reset_core": active_run = RUN_RESET_CORE;
      "reset_axi": active_run = RUN_RESET_AXI;
      "reset_ref": active_run = RUN_RESET_REF;
      "reset_all": active_run = RUN_RESET_ALL;
      "reset_xfer": active_run = RUN_RESET_XFER;
      "errors": active_run = RUN_ERRORS;
      "buffers": active_run = RUN_BUFFERS;
      "egress": active_run = RUN_EGRESS;
      "flowtable": active_run = RUN_FLOWTABLE;
      "snapshot": active_run = RUN_SNAPSHOT;
      "grants": active_run = RUN_GRANTS;
      "cold_start": active_run = RUN_COLD_START;
      "loop_gap": active_run = RUN_LOOP_GAP;
      "head_word": active_run = RUN_HEAD_WORD;
      "multi_commit": active_run = RUN_MULTI_COMMIT;
      "tributaries": active_run = RUN_TRIBUTARIES;
      "ref_events": active_run = RUN_REF_EVENTS;
      "ref_samples": active_run = RUN_REF_SAMPLES;
      "aresetn_cut": active_run = RUN_ARESETN_CUT;
      "egress_hold": active_hold = HOLD_EGRESS;
      "gap_hold": active_hold = HOLD_GAP;
      default: begin
        fail($sformatf("no run named %s", name));
        return;
      end
    endcase
    wait (active_run == RUN_NONE && active_hold == HOLD_NONE);
  endtask

  string next_test = "";

  initial begin
    scoreboard = new();
    for (int t = 0; t < 256; t++)
      seq_send[t] = ((t * 37) << 8 | (1 + t % 7)) & 16'hFFFF;
    for (int p = 0; p < 4; p++)
      snap_trib[p] = -1;
    for (int t = 0; t < 256; t++) begin
      first_data_cycle[t] = -1;
      sent_cycle[t] = -1;
    end
    #1;
    check_hec_vectors();
    run_test(test_name);

    // the bench has at most twelve runs, so short runs can follow another in one simulation (+then=a,b)
    if ($value$plusargs("then=%s", next_test)) begin
      int start = 0;
      for (int i = 0; i <= next_test.len(); i++)
        if (i == next_test.len() || next_test[i] == ",") begin
          run_test(next_test.substr(start, i - 1));
          start = i + 1;
        end
    end
    if (core_initialized && ready_gaps.size() != flow_accesses)
      fail($sformatf("xgem_ready low in %0d cycles after initialization, with %0d flow-table accesses", ready_gaps.size(), flow_accesses));
    errors += scoreboard.errors;
    $display("packets played out %0d, egress words %0d, cycles %0d", scoreboard.delivered_packets, scoreboard.total_words, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    while ($realtime < watchdog_end)
      #100us;
    $display("BENCH FAIL watchdog in run %s at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
