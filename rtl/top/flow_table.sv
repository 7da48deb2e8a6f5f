module flow_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  output logic [31:0] row,

  output logic        ready,
  output logic        clear_done,

  input  logic        ft_req,
  input  logic        ft_write,
  input  logic [7:0]  ft_index,
  input  logic [31:0] ft_wdata,
  output logic        ft_ack,
  output logic [31:0] ft_rdata
);

  localparam logic [31:0] ROW_MASK = 32'h80FF_FFFF;

  // clear after reset
  logic [7:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 8'd1;
      clear_done <= clear_index == 8'hFF;
    end
  end

  // software access
  // ready is lowered in the cycle after the request is seen, so the input
  // register is empty one cycle later and the access takes that SRAM slot.
  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ISSUE,
    READ,
    CAPTURE,
    ACK
  } access_state_t;

  access_state_t access_state;
  logic          start;

  assign start = (access_state == IDLE) & ft_req & clear_done & core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= IDLE;
      ready <= 1'b0;
      ft_ack <= 1'b0;
    end else begin
      ready <= core_ready & clear_done & ~start;
      ft_ack <= access_state == CAPTURE;
      case (access_state)
        IDLE: access_state <= start ? HOLD : IDLE;
        HOLD: access_state <= ISSUE;
        ISSUE: access_state <= READ;
        READ: access_state <= CAPTURE;
        CAPTURE: access_state <= ACK;
        default: access_state <= IDLE;
      endcase
    end
  end

  // sram pins
  logic        sram_en;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
    end else begin
      sram_en <= ~clear_done | (access_state == ISSUE) | lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_done) begin
      sram_write <= 1'b1;
      sram_addr <= clear_index;
      sram_wdata <= '0;
    end else if (access_state == ISSUE) begin
      sram_write <= ft_write;
      sram_addr <= ft_index;
      sram_wdata <= ft_wdata & ROW_MASK;
    end else begin
      sram_write <= 1'b0;
      sram_addr <= lookup_index;
    end
  end

  sram_256x32 u_sram (
    .clk(clk),
    .en(sram_en),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(row)
  );

  assign ft_rdata = row;

endmodule
