`timescale 1ns/1ps

module workload_activity;

  desync_tb bench ();

  string file_name = "workload.vcd";

  // The dump holds the sustained window only, the top's nets and those of
  // u_part0, which is all the layout reads and keeps the file near 200 MB.
  initial begin
    void'($value$plusargs("activity=%s", file_name));
    wait (bench.window_on);
    $dumpfile(file_name);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_part0);
    $display("activity dump from %0t", $realtime);
    wait (!bench.window_on);
    $dumpoff;
    $display("activity dump to %0t", $realtime);
  end

endmodule
