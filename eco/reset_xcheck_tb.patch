--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -10,6 +10,8 @@
   localparam int  CORE_RESET_HCLKS    = 8;
   localparam int  FABRIC_RESET_CYCLES = 4;
   localparam int  CHECK_CYCLES        = 200;
+  localparam logic [31:0] BLOCK_ID    = 32'h5348_4403;
+  localparam int  AHB_TIMEOUT         = 100;
 
   logic clk = 1'b0;
   logic hclk = 1'b0;
@@ -133,6 +135,70 @@
     fabric_checks++;
   endtask
 
+  // register reads after each reset
+  int read_failures = 0;
+  int reads = 0;
+
+  function automatic void read_failed(input string message);
+    read_failures++;
+    $display("reset: %s at %0.3f ns", message, $realtime);
+  endfunction
+
+  // One word read, with the address phase on the next hclk edge. The data is
+  // sampled in the middle of the last cycle of the data phase.
+  task automatic ahb_read(input logic [11:0] address, input string what, output logic [31:0] data);
+    int waits;
+    @(posedge hclk);
+    #0.1;
+    ahb_sel = 1'b1;
+    ahb_trans = 2'b10;
+    ahb_addr = address;
+    ahb_write = 1'b0;
+    ahb_size = 3'd2;
+    @(posedge hclk);
+    #0.1;
+    ahb_sel = 1'b0;
+    ahb_trans = 2'b00;
+    waits = 0;
+    forever begin
+      @(negedge hclk);
+      if (ahb_readyout === 1'b1 || waits >= AHB_TIMEOUT)
+        break;
+      waits++;
+      @(posedge hclk);
+    end
+    data = ahb_rdata;
+    reads++;
+    if (ahb_readyout !== 1'b1)
+      read_failed($sformatf("read of 0x%03h after %s not done after %0d hclk cycles", address, what, waits));
+    else if (ahb_resp !== 1'b0)
+      read_failed($sformatf("read of 0x%03h after %s ended with response %b", address, what, ahb_resp));
+    if ($isunknown(data))
+      read_failed($sformatf("read of 0x%03h after %s returned %b", address, what, data));
+  endtask
+
+  // STATUS until CLK_RESET reads 0, then ID, each known, with ERROR at 0 after the clk reset
+  task automatic read_registers(input string what);
+    logic [31:0] status;
+    logic [31:0] id;
+    int          status_reads;
+    status = '1;
+    status_reads = 0;
+    while (status[0] !== 1'b0 && status_reads < 16) begin
+      ahb_read(12'h008, what, status);
+      status_reads++;
+      if (status[2] !== 1'b0)
+        read_failed($sformatf("STATUS.ERROR after %s reads %b in STATUS 0x%08h, expected 0", what, status[2],
+                              status));
+    end
+    if (status[0] !== 1'b0)
+      read_failed($sformatf("STATUS.CLK_RESET after %s reads %b after %0d reads", what, status[0], status_reads));
+    ahb_read(12'h000, what, id);
+    $display("reset: after %s, STATUS reads 0x%08h after %0d reads, ID 0x%08h", what, status, status_reads, id);
+    if (!$isunknown(id) && id !== BLOCK_ID)
+      read_failed($sformatf("ID after %s reads 0x%08h, expected 0x%08h", what, id, BLOCK_ID));
+  endtask
+
   int core_reset_cycles;
 
   initial begin
@@ -171,15 +237,36 @@
         @(negedge hclk);
         check_fabric_outputs();
       end
+      read_registers("both resets");
     join
 
+    // rst_n alone, at its minimum length
+    @(negedge clk);
+    #(CLK_PERIOD / 4.0) rst_n = 1'b0;
+    repeat (core_reset_cycles) @(posedge clk);
+    @(negedge clk);
+    #(CLK_PERIOD / 4.0) rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    read_registers("rst_n alone");
+
+    // hresetn alone, at its minimum length
+    @(posedge hclk);
+    #0.1 hresetn = 1'b0;
+    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+    #0.1 hresetn = 1'b1;
+    read_registers("hresetn alone");
+
     foreach (unknown_samples[name])
       $display("reset: %s unknown in %0d samples", name, unknown_samples[name]);
     $display("reset: %0d clk samples, %0d hclk samples, %0d unknown", core_checks, fabric_checks,
              failures);
+    $display("reset: %0d register reads, %0d failed", reads, read_failures);
     if (failures != 0) begin
       $display("BENCH FAIL %0d unknown output samples after reset", failures);
       $error("outputs unknown after reset");
+    end else if (read_failures != 0) begin
+      $display("BENCH FAIL %0d failed register reads after reset", read_failures);
+      $error("register reads after reset");
     end else begin
       $display("BENCH PASS");
     end
