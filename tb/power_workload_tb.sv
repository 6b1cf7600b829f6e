// Workload activity window

`timescale 1ns/1ps

module power_workload_tb;

  honshu_shd_tb bench ();

  string  vcd_path;
  logic   dumping = 1'b0;
  longint first_cycle;
  realtime started;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path)) begin
      $display("BENCH FAIL no activity file given (+vcd=FILE)");
      $error("no activity file");
      $finish;
    end
  end

  // Dump from the first color handshake to the last one of the case.
  always @(negedge bench.clk) begin
    if (!dumping && bench.first_color_cycle >= 0 && bench.col_total > 0) begin
      dumping = 1'b1;
      first_cycle = bench.clk_cycle;
      started = $realtime;
      $display("power: window opens at %0.3f ns, clk cycle %0d, case %s", $realtime, bench.clk_cycle,
               bench.case_name);
      $dumpfile(vcd_path);
      $dumpvars(1, bench.dut);
    end else if (dumping && bench.col_index >= bench.col_total) begin
      $dumpflush;
      $display("power: window closes at %0.3f ns after %0d clk cycles, %0d colors, %0d failures", $realtime,
               bench.clk_cycle - first_cycle, bench.col_index, bench.failures);
      $display("power: window %0.3f ns to %0.3f ns", started, $realtime);
      if (bench.failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL the workload failed in the window");
      $finish;
    end
  end

endmodule
