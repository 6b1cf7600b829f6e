// Netlist reset from all-X

`timescale 1ns/1ps

module reset_xcheck_tb;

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
  localparam int  CORE_RESET_CYCLES   = 32;
  localparam int  CORE_RESET_HCLKS    = 8;
  localparam int  FABRIC_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES        = 200;
  localparam logic [31:0] BLOCK_ID    = 32'h5348_4403;
  localparam int  AHB_TIMEOUT         = 100;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // idle inputs
  logic         rec_valid = 1'b0;
  logic [95:0]  rec_data = '0;
  logic         cb_tvalid = 1'b0;
  logic [127:0] cb_tdata = '0;
  logic         cb_tlast = 1'b0;
  logic         res_tvalid = 1'b0;
  logic [127:0] res_tdata = '0;
  logic         res_tlast = 1'b0;
  logic         col_ready = 1'b1;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         rec_ready;
  logic         cb_tready;
  logic         res_tready;
  logic         col_valid;
  logic [63:0]  col_data;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic [15:0]  scan_out;

  honshu_shd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .cb_tvalid    (cb_tvalid),
    .cb_tready    (cb_tready),
    .cb_tdata     (cb_tdata),
    .cb_tlast     (cb_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .col_valid    (col_valid),
    .col_ready    (col_ready),
    .col_data     (col_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, hclk out of phase with clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #0.313;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int failures = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  int unknown_samples [string];

  // Report the first unknown sample of each output, count the rest.
  function automatic void check_known(input string name, input logic [127:0] value, input int width,
                                      input string clock);
    string bits;
    logic  unknown;
    bits = "";
    unknown = 1'b0;
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, $sformatf("%b", value[i])};
      unknown |= $isunknown(value[i]);
    end
    if (!unknown)
      return;
    failures++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      $display("reset: %s is %s at %0.3f ns (%s)", name, bits, $realtime, clock);
    end
    unknown_samples[name]++;
  endfunction

  // Sample in the middle of each cycle, away from the zero-delay edges.
  task automatic check_core_outputs();
    check_known("rec_ready", rec_ready, 1, "clk");
    check_known("cb_tready", cb_tready, 1, "clk");
    check_known("res_tready", res_tready, 1, "clk");
    check_known("col_valid", col_valid, 1, "clk");
    check_known("col_data", col_data, 64, "clk");
    core_checks++;
  endtask

  task automatic check_fabric_outputs();
    check_known("ahb_readyout", ahb_readyout, 1, "hclk");
    check_known("ahb_resp", ahb_resp, 1, "hclk");
    check_known("ahb_rdata", ahb_rdata, 32, "hclk");
    fabric_checks++;
  endtask

  // register reads after each reset
  int read_failures = 0;
  int reads = 0;

  function automatic void read_failed(input string message);
    read_failures++;
    $display("reset: %s at %0.3f ns", message, $realtime);
  endfunction

  // One word read, with the address phase on the next hclk edge. The data is
  // sampled in the middle of the last cycle of the data phase.
  task automatic ahb_read(input logic [11:0] address, input string what, output logic [31:0] data);
    int waits;
    @(posedge hclk);
    #0.1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_readyout === 1'b1 || waits >= AHB_TIMEOUT)
        break;
      waits++;
      @(posedge hclk);
    end
    data = ahb_rdata;
    reads++;
    if (ahb_readyout !== 1'b1)
      read_failed($sformatf("read of 0x%03h after %s not done after %0d hclk cycles", address, what, waits));
    else if (ahb_resp !== 1'b0)
      read_failed($sformatf("read of 0x%03h after %s ended with response %b", address, what, ahb_resp));
    if ($isunknown(data))
      read_failed($sformatf("read of 0x%03h after %s returned %b", address, what, data));
  endtask

  // STATUS until CLK_RESET reads 0, then ID, each known, with ERROR at 0 after the clk reset
  task automatic read_registers(input string what);
    logic [31:0] status;
    logic [31:0] id;
    int          status_reads;
    status = '1;
    status_reads = 0;
    while (status[0] !== 1'b0 && status_reads < 16) begin
      ahb_read(12'h008, what, status);
      status_reads++;
      if (status[2] !== 1'b0)
        read_failed($sformatf("STATUS.ERROR after %s reads %b in STATUS 0x%08h, expected 0", what, status[2],
                              status));
    end
    if (status[0] !== 1'b0)
      read_failed($sformatf("STATUS.CLK_RESET after %s reads %b after %0d reads", what, status[0], status_reads));
    ahb_read(12'h000, what, id);
    $display("reset: after %s, STATUS reads 0x%08h after %0d reads, ID 0x%08h", what, status, status_reads, id);
    if (!$isunknown(id) && id !== BLOCK_ID)
      read_failed($sformatf("ID after %s reads 0x%08h, expected 0x%08h", what, id, BLOCK_ID));
  endtask

  int core_reset_cycles;

  initial begin
    core_reset_cycles = CORE_RESET_CYCLES;
    while (core_reset_cycles * CLK_PERIOD < CORE_RESET_HCLKS * HCLK_PERIOD)
      core_reset_cycles++;
    $display("reset: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, then %0d idle clk cycles",
             core_reset_cycles, FABRIC_RESET_CYCLES, CHECK_CYCLES);

    fork
      // release hresetn after an hclk edge, as a flip-flop on hclk would
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.1 hresetn = 1'b1;
        $display("reset: hresetn released at %0.3f ns", $realtime);
      end

      // release rst_n a quarter cycle after a falling clk edge
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        #(CLK_PERIOD / 4.0) rst_n = 1'b1;
        $display("reset: rst_n released at %0.3f ns", $realtime);
      end
    join

    // wait for the synchronizer, then check every cycle of each domain
    repeat (3) @(posedge clk);
    $display("reset: clk domain out of reset at %0.3f ns, checking outputs", $realtime);
    fork
      repeat (CHECK_CYCLES) begin
        @(negedge clk);
        check_core_outputs();
      end
      repeat (CHECK_CYCLES * CLK_PERIOD / HCLK_PERIOD) begin
        @(negedge hclk);
        check_fabric_outputs();
      end
      read_registers("both resets");
    join

    // rst_n alone, at its minimum length
    @(negedge clk);
    #(CLK_PERIOD / 4.0) rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD / 4.0) rst_n = 1'b1;
    repeat (3) @(posedge clk);
    read_registers("rst_n alone");

    // hresetn alone, at its minimum length
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    read_registers("hresetn alone");

    foreach (unknown_samples[name])
      $display("reset: %s unknown in %0d samples", name, unknown_samples[name]);
    $display("reset: %0d clk samples, %0d hclk samples, %0d unknown", core_checks, fabric_checks,
             failures);
    $display("reset: %0d register reads, %0d failed", reads, read_failures);
    if (failures != 0) begin
      $display("BENCH FAIL %0d unknown output samples after reset", failures);
      $error("outputs unknown after reset");
    end else if (read_failures != 0) begin
      $display("BENCH FAIL %0d failed register reads after reset", read_failures);
      $error("register reads after reset");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
