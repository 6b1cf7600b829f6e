--- a/rtl/shd_regs.sv
+++ b/rtl/shd_regs.sv
@@ -29,7 +29,7 @@
   input  logic [12:0] bank_status
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5348_4402;
+  localparam logic [31:0] IDENTIFIER = 32'h5348_4403;
   localparam logic [31:0] CONFIGURATION = {16'd0, 8'd4, 8'(LANES)};
   localparam int          COUNTERS = 6;
   localparam logic [2:0]  BANKS_INDEX = 3'd6;
@@ -76,6 +76,10 @@
   logic        idle_seen;
   logic        idle_status;
   logic [7:0]  revision;
+  logic        error_n;
+  logic        error;
+  logic        error_seen;
+  logic        error_status;
 
   // revision on tie cells
   shd_revision #(
@@ -103,7 +107,7 @@
       case (ahb_addr[3:2])
         2'd0:    local_value = {IDENTIFIER[31:8], revision};
         2'd1:    local_value = CONFIGURATION;
-        2'd2:    local_value = {30'd0, idle_status, clk_reset_seen};
+        2'd2:    local_value = {29'd0, error_status, idle_status, clk_reset_seen};
         default: local_value = scratch_pending ? ahb_wdata : scratch;
       endcase
     end
@@ -253,4 +257,29 @@
   // IDLE reads 0 whenever CLK_RESET reads 1, since the two flags cross apart.
   assign idle_status = idle_seen & ~clk_reset_seen;
 
+  // flag a counted error
+  // The flag sets on every event that FORMAT_ERRORS or LOAD_ERRORS counts and clears with the counters, the clear
+  // before the set. Its register holds the flag's complement, reset to 1, as the spare flip-flop that carries it in
+  // the layout does: that flip-flop has an inverted output only, which then gives the flag itself.
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      error_n <= 1'b1;
+    end else if (color_error || load_framing_error) begin
+      error_n <= 1'b0;
+    end
+  end
+
+  // cross to hclk
+  // Like the idle flag's, the synchronizer stays out of hresetn.
+  assign error = ~error_n;
+
+  shd_sync_inverted u_error_sync (
+    .clk      (hclk),
+    .data_in  (error),
+    .data_out (error_seen)
+  );
+
+  // ERROR reads 0 whenever CLK_RESET reads 1, like IDLE.
+  assign error_status = error_seen & ~clk_reset_seen;
+
 endmodule
--- /dev/null
+++ b/rtl/shd_sync_inverted.sv
@@ -0,0 +1,21 @@
+// Two-stage synchronizer with an inverting second stage
+
+module shd_sync_inverted (
+  input  logic clk,
+  input  logic data_in,
+  output logic data_out
+);
+
+  logic stage1;
+  logic stage2_n;
+
+  // The second stage holds the first stage's complement, as a flip-flop with an inverted output only does when it
+  // takes the first stage's output directly. Neither stage has a reset.
+  always_ff @(posedge clk) begin
+    stage1 <= data_in;
+    stage2_n <= ~stage1;
+  end
+
+  assign data_out = ~stage2_n;
+
+endmodule
