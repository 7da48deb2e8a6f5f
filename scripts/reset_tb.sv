`timescale 1ns/1ps

module reset_tb;

  logic clk = 0;
  logic aclk = 0;
  logic ref_clk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  logic ref_rst_n = 0;
  logic [63:0] xgem_data = '0;
  logic xgem_valid = 0;
  logic xgem_sob = 0;
  logic xgem_eob = 0;
  logic [7:0] xgem_alloc = '0;
  logic xgem_frame = 0;
  logic [63:0] bmap_data = '0;
  logic bmap_valid = 0;
  logic bmap_sof = 0;
  logic egr_ready = 1;
  logic [15:0] axil_awaddr = '0;
  logic [2:0] axil_awprot = '0;
  logic axil_awvalid = 0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 0;
  logic axil_bready = 1;
  logic [15:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  logic axil_arvalid = 0;
  logic axil_rready = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [114:0] scan_in = '0;
  wire xgem_ready;
  wire bmap_ready;
  wire [31:0] egr_data;
  wire [7:0] egr_trib;
  wire egr_valid;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire [114:0] scan_out;

  desync_top dut (.*);

  // clk at 130 MHz, aclk divided by 2 from it, ref_clk at 19.44 MHz
  always #3.846 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;
  always #25.72 ref_clk = ~ref_clk;

  localparam int ResetCycles = 32;
  localparam int RunCycles = 1500;

  // Control outputs, checked from the last reset cycle on. scan_out is
  // counted but not judged: it shows the last flop of each chain, which
  // need not be reset, and is read only in shift.
  logic checking = 0;
  int unknown [9];
  string names [9] = '{"xgem_ready", "bmap_ready", "egr_valid", "axil_awready", "axil_wready",
                       "axil_bvalid", "axil_arready", "axil_rvalid", "scan_out"};

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(xgem_ready)) unknown[0]++;
      if ($isunknown(bmap_ready)) unknown[1]++;
      if ($isunknown(egr_valid)) unknown[2]++;
      if ($isunknown(axil_awready)) unknown[3]++;
      if ($isunknown(axil_wready)) unknown[4]++;
      if ($isunknown(axil_bvalid)) unknown[5]++;
      if ($isunknown(axil_arready)) unknown[6]++;
      if ($isunknown(axil_rvalid)) unknown[7]++;
      if ($isunknown(scan_out)) unknown[8]++;
    end
  end

  // State read to write-back, at the S1 macro of every partition. A row is
  // read with the enable high and write low, and written back later. The
  // routed netlist keeps the macro under an escaped name.
  int cycle = 0;
  int latest = 0;
  int visits = 0;
  always @(posedge clk) cycle++;

`ifdef NETLIST
  `define S1_MACRO(part) dut.part.\u_sequencer.u_s1_sram.u_macro
`else
  `define S1_MACRO(part) dut.part.u_sequencer.u_s1_sram.u_macro
`endif

  `define WATCH_PARTITION(part) \
    int read_cycle_``part [64]; \
    always @(posedge clk) begin \
      if (`S1_MACRO(part) .A_MEN === 1'b1 && rst_n) begin \
        if (`S1_MACRO(part) .A_WEN === 1'b0) begin \
          read_cycle_``part[`S1_MACRO(part) .A_ADDR] = cycle; \
        end else if (`S1_MACRO(part) .A_WEN === 1'b1 \
                     && read_cycle_``part[`S1_MACRO(part) .A_ADDR] > 0) begin \
          visits++; \
          if (cycle - read_cycle_``part[`S1_MACRO(part) .A_ADDR] > latest) begin \
            latest = cycle - read_cycle_``part[`S1_MACRO(part) .A_ADDR]; \
          end \
        end \
      end \
    end

  `WATCH_PARTITION(u_part0)
  `WATCH_PARTITION(u_part1)
  `WATCH_PARTITION(u_part2)
  `WATCH_PARTITION(u_part3)

  initial begin
    int failed;
    repeat (ResetCycles - 1) @(posedge clk);
    checking = 1;
    @(posedge clk);
    rst_n = 1;
    aresetn = 1;
    ref_rst_n = 1;
    repeat (RunCycles) @(posedge clk);
    @(negedge clk);

    failed = 0;
    for (int i = 0; i < 8; i++) begin
      $display("FIGURE unknown_cycles_%s %0d", names[i], unknown[i]);
      if (unknown[i] != 0) failed++;
    end
    $display("scan_out unknown in %0d cycles outside shift (not judged)", unknown[8]);
    $display("FIGURE loop_latency_cycles %0d", latest);
    $display("FIGURE loop_visits %0d", visits);
    if (failed != 0) begin
      $error("reset check: FAIL, %0d control outputs unknown after reset", failed);
    end else begin
      $display("reset check: PASS");
    end
    $finish;
  end

endmodule
