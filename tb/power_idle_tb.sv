// Idle activity window

`timescale 1ns/1ps

module power_idle_tb;

  // take the clk period from the run, as the main testbench does
  function automatic real period_from_run();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      $fatal(1, "the run gives no +period_ns for clk");
    end
    return period;
  endfunction

  real CLK_PERIOD = period_from_run();
  localparam real HCLK_PERIOD = 2.5;
  localparam int  SETTLE_CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         rec_ready, cb_tready, res_tready, col_valid, ahb_readyout, ahb_resp;
  logic [63:0]  col_data;
  logic [31:0]  ahb_rdata;
  logic [15:0]  scan_out;

  // every input idle: no records, no beats, no bus transfers, the blender ready
  honshu_shd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rec_valid    (1'b0),
    .rec_ready    (rec_ready),
    .rec_data     (96'd0),
    .cb_tvalid    (1'b0),
    .cb_tready    (cb_tready),
    .cb_tdata     (128'd0),
    .cb_tlast     (1'b0),
    .res_tvalid   (1'b0),
    .res_tready   (res_tready),
    .res_tdata    (128'd0),
    .res_tlast    (1'b0),
    .col_valid    (col_valid),
    .col_ready    (1'b1),
    .col_data     (col_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // clocks as in the workload, hclk out of phase with clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #0.313;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  string   vcd_path;
  int      cycles;
  realtime started;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path) || !$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("BENCH FAIL give the activity file and window length (+vcd=FILE +cycles=N)");
      $error("missing arguments");
      $finish;
    end

    // reset both domains for their minimum lengths
    fork
      begin
        repeat (4) @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        #(CLK_PERIOD / 4.0) rst_n = 1'b1;
      end
    join

    // let the clk domain settle, then dump the window
    repeat (SETTLE_CYCLES) @(negedge clk);
    if ($isunknown({rec_ready, cb_tready, res_tready, col_valid, ahb_readyout, ahb_resp})) begin
      $display("BENCH FAIL control outputs unknown after reset");
      $error("outputs unknown");
      $finish;
    end
    started = $realtime;
    $display("power: window opens at %0.3f ns", $realtime);
    $dumpfile(vcd_path);
    $dumpvars(1, dut);
    repeat (cycles) @(negedge clk);
    $dumpflush;
    $display("power: window closes at %0.3f ns after %0d clk cycles", $realtime, cycles);
    $display("power: window %0.3f ns to %0.3f ns", started, $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
