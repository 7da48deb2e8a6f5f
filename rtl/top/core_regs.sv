module core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // transfer from aclk
  input  logic             req,
  input  logic             req_write,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic             ack_slverr,
  output logic [31:0]      ack_rdata,
  output logic             core_busy,

  // status
  input  logic             ft_clear_done,
  input  logic [3:0]       mon_ready,
  output logic             core_ready,
  input  logic             ref_valid,

  // flow table
  output logic             ft_req,
  output logic             ft_write,
  output logic [7:0]       ft_index,
  output logic [31:0]      ft_wdata,
  input  logic             ft_ack,
  input  logic [31:0]      ft_rdata,

  // events
  input  logic             ev_hec_err,
  input  logic             ev_unknown_port,
  input  logic [1:0]       ev_len_err,
  input  logic             ev_map_miss,
  input  logic             ev_bmap_drop,

  output logic [31:0]      map_delay,

  // partitions
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       mon_valid,
  input  logic [3:0][31:0] mon_rdata
);

  localparam logic [31:0] FLOW_MASK = 32'h80FF_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    FLOW,
    PART_ISSUE,
    PART_WAIT,
    RESPOND,
    RESTART
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_MAP_DELAY,
    TARGET_COUNTER,
    TARGET_FLOW,
    TARGET_PART
  } target_t;

  state_t state;
  target_t target;

  // core ready
  logic [3:0] mon_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_ready_q <= '0;
      core_ready <= 1'b0;
    end else begin
      mon_ready_q <= mon_ready;
      core_ready <= ft_clear_done && &mon_ready_q;
    end
  end

  // reference restart, one write to every partition each time the
  // reference becomes valid, issued between software accesses
  localparam logic [7:0] REF_RESTART = 8'h0A;

  logic ref_valid_q;
  logic restart_pending;
  logic restart_issue;

  assign restart_issue = state == IDLE && restart_pending && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      if (ref_valid && !ref_valid_q) begin
        restart_pending <= 1'b1;
      end else if (state == RESTART) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // request capture
  logic        start;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        start_gclk;

  assign start = state == IDLE && req && !restart_issue;

  clock_gate u_gate_start (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(start_gclk)
  );

  always_ff @(posedge start_gclk) begin
    access_write <= req_write;
    access_addr <= req_addr[11:2];
    access_wdata <= req_wdata;
  end

  // address decode
  target_t decoded;

  always_comb begin
    decoded = TARGET_NONE;
    if (req_addr[15:2] == 14'h0002) begin
      decoded = TARGET_MAP_DELAY;
    end else if (req_addr[15:6] == 10'd0 && req_addr[5:2] >= 4'h4 && req_addr[5:2] <= 4'h8) begin
      decoded = TARGET_COUNTER;
    end else if (req_addr[15:10] == 6'b000001) begin
      decoded = TARGET_FLOW;
    end else if (req_addr[15:12] == 4'b0001) begin
      decoded = TARGET_PART;
    end
  end

  // counters
  logic [31:0] hec_err;
  logic [31:0] unknown_port;
  logic [31:0] len_err;
  logic [31:0] map_miss;
  logic [31:0] bmap_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hec_err <= '0;
      unknown_port <= '0;
      len_err <= '0;
      map_miss <= '0;
      bmap_drop <= '0;
    end else begin
      hec_err <= hec_err + 32'(ev_hec_err);
      unknown_port <= unknown_port + 32'(ev_unknown_port);
      len_err <= len_err + 32'(ev_len_err);
      map_miss <= map_miss + 32'(ev_map_miss);
      bmap_drop <= bmap_drop + 32'(ev_bmap_drop);
    end
  end

  logic [31:0] counter_rdata;

  always_comb begin
    case (access_addr[5:2])
      4'h4: counter_rdata = hec_err;
      4'h5: counter_rdata = unknown_port;
      4'h6: counter_rdata = len_err;
      4'h7: counter_rdata = map_miss;
      4'h8: counter_rdata = bmap_drop;
      default: counter_rdata = '0;
    endcase
  end

  // map delay
  logic map_delay_load;
  logic map_delay_gclk;

  assign map_delay_load = (state == ACCESS && target == TARGET_MAP_DELAY && access_write) || !rst_n;

  clock_gate u_gate_map_delay (
    .clk(clk),
    .enable(map_delay_load),
    .scan_en(scan_en),
    .gclk(map_delay_gclk)
  );

  always_ff @(posedge map_delay_gclk) begin
    if (!rst_n) begin
      map_delay <= 32'h0000_0980;
    end else begin
      map_delay <= access_wdata;
    end
  end

  // partition read data, registered at the top
  logic [3:0]       mon_valid_q;
  logic [3:0][31:0] mon_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_valid_q <= '0;
    end else begin
      mon_valid_q <= mon_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_mon
    logic gclk;

    clock_gate u_gate (
      .clk(clk),
      .enable(mon_valid[p]),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    logic [31:0] rdata;

    always_ff @(posedge gclk) begin
      rdata <= mon_rdata[p];
    end

    assign mon_rdata_q[p] = rdata;
  end

  // partition register bus, one copy per partition
  logic [1:0] part;

  assign part = access_addr[11:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_valid[p] <= (state == PART_ISSUE && part == 2'(p)) || state == RESTART;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_cfg
    logic gclk;

    clock_gate u_gate (
      .clk(clk),
      .enable((state == PART_ISSUE && part == 2'(p)) || state == RESTART),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;

    // the restart's data is ignored by the partition
    always_ff @(posedge gclk) begin
      if (state == RESTART) begin
        write <= 1'b1;
        addr <= REF_RESTART;
      end else begin
        write <= access_write;
        addr <= access_addr[9:2];
      end
      wdata <= access_wdata;
    end

    assign cfg_write[p] = write;
    assign cfg_addr[p] = addr;
    assign cfg_wdata[p] = wdata;
  end

  // flow table access
  assign ft_write = access_write;
  assign ft_index = access_addr[9:2];
  assign ft_wdata = access_wdata & FLOW_MASK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_req <= 1'b0;
    end else if (ft_ack) begin
      ft_req <= 1'b0;
    end else if (state == ACCESS && target == TARGET_FLOW) begin
      ft_req <= 1'b1;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= TARGET_NONE;
      ack_slverr <= 1'b0;
      ack_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (restart_issue) begin
            state <= RESTART;
          end else if (req) begin
            target <= decoded;
            if (core_ready) begin
              state <= ACCESS;
            end else begin
              ack_slverr <= 1'b1;
              ack_rdata <= '0;
              state <= RESPOND;
            end
          end
        end
        ACCESS: begin
          ack_slverr <= 1'b0;
          ack_rdata <= '0;
          case (target)
            TARGET_MAP_DELAY: begin
              ack_rdata <= map_delay;
              state <= RESPOND;
            end
            TARGET_COUNTER: begin
              ack_rdata <= counter_rdata;
              state <= RESPOND;
            end
            TARGET_FLOW: begin
              state <= FLOW;
            end
            TARGET_PART: begin
              state <= PART_ISSUE;
            end
            default: begin
              state <= RESPOND;
            end
          endcase
        end
        FLOW: begin
          if (ft_ack) begin
            ack_rdata <= ft_rdata & FLOW_MASK;
            state <= RESPOND;
          end
        end
        PART_ISSUE: begin
          state <= access_write ? RESPOND : PART_WAIT;
        end
        PART_WAIT: begin
          if (mon_valid_q[part]) begin
            ack_rdata <= mon_rdata_q[part];
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!req) begin
            state <= IDLE;
          end
        end
        RESTART: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ack = state == RESPOND;
  assign core_busy = state != IDLE;

endmodule
