module axil_regs (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        rst_n,

  input  logic [15:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // from clk, synchronous to aclk
  input  logic        core_ready,
  input  logic        ref_valid,

  // transfer into clk
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_slverr,
  input  logic [31:0] ack_rdata,
  input  logic        core_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4453_4E43;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    CORE,
    RESPOND
  } state_t;

  state_t state;

  // address phase, a read wins a tie
  logic start_read;
  logic start_write;

  assign start_read = state == IDLE && axil_arvalid;
  assign start_write = state == IDLE && !axil_arvalid && axil_awvalid && axil_wvalid;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      axil_arready <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else if (!rst_n) begin
      axil_arready <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      axil_arready <= start_read;
      axil_awready <= start_write;
      axil_wready <= start_write;
    end
  end

  always_ff @(posedge aclk) begin
    if (start_read) begin
      req_write <= 1'b0;
      req_addr <= axil_araddr[15:2];
    end else if (start_write) begin
      req_write <= 1'b1;
      req_addr <= axil_awaddr[15:2];
      req_wdata <= axil_wdata;
    end
  end

  // local registers
  logic        core_side;
  logic [31:0] local_rdata;

  always_comb begin
    core_side = 1'b0;
    if (req_addr[15:2] == 14'h0002) begin
      core_side = 1'b1;
    end else if (req_addr[15:6] == 10'd0 && req_addr[5:2] >= 4'h4 && req_addr[5:2] <= 4'h8) begin
      core_side = 1'b1;
    end else if (req_addr[15:10] == 6'b000001 || req_addr[15:12] == 4'b0001) begin
      core_side = 1'b1;
    end
  end

  always_comb begin
    case (req_addr[15:2])
      14'h0000: local_rdata = BLOCK_ID;
      14'h0001: local_rdata = {30'd0, ref_valid, core_ready};
      default: local_rdata = '0;
    endcase
  end

  // An access goes on only once its handshakes are done, for a write both AW
  // and W. aresetn clears the readies at once but reaches the state below
  // two cycles later, so an access that it cut off before its handshake ends
  // here.
  logic handshake;

  assign handshake = req_write ? axil_awvalid && axil_awready && axil_wvalid && axil_wready
                               : axil_arvalid && axil_arready;

  // access sequence
  // A new transfer waits until the core is idle, because after an aresetn the
  // core may still be finishing the transfer that the reset cut off.
  logic        respond;
  logic        error;
  logic [31:0] rdata;

  always_comb begin
    respond = 1'b0;
    error = 1'b0;
    rdata = '0;
    case (state)
      ACCEPT: begin
        if (handshake && !core_side) begin
          respond = 1'b1;
          rdata = local_rdata;
        end else if (handshake && !core_ready) begin
          respond = 1'b1;
          error = 1'b1;
        end
      end
      CORE: begin
        if (req && ack) begin
          respond = 1'b1;
          error = ack_slverr;
          rdata = ack_rdata;
        end else if (!core_busy && !core_ready) begin
          respond = 1'b1;
          error = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_read || start_write) begin
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          if (!handshake) begin
            state <= IDLE;
          end else begin
            state <= respond ? RESPOND : CORE;
          end
        end
        CORE: begin
          if (respond) begin
            req <= 1'b0;
            state <= RESPOND;
          end else if (!req && !core_busy) begin
            req <= 1'b1;
          end
        end
        RESPOND: begin
          if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response channels
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else if (!rst_n) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      if (respond && req_write) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (respond && !req_write) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  // OKAY or SLVERR, so the low bit of a response is always zero
  logic resp_error;

  always_ff @(posedge aclk) begin
    if (respond) begin
      resp_error <= error;
      axil_rdata <= rdata;
    end
  end

  assign axil_bresp = {resp_error, 1'b0};
  assign axil_rresp = {resp_error, 1'b0};

  logic unused;

  assign unused = ^{axil_awprot, axil_arprot, axil_wstrb, axil_awaddr[1:0], axil_araddr[1:0]};

endmodule
