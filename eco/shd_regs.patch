--- a/rtl/shd_regs.sv
+++ b/rtl/shd_regs.sv
@@ -29,11 +29,12 @@
   input  logic [12:0] bank_status
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5348_4401;
+  localparam logic [31:0] IDENTIFIER = 32'h5348_4402;
   localparam logic [31:0] CONFIGURATION = {16'd0, 8'd4, 8'(LANES)};
   localparam int          COUNTERS = 6;
   localparam logic [2:0]  BANKS_INDEX = 3'd6;
   localparam logic [2:0]  CLEAR_INDEX = 3'd7;
+  localparam logic [1:0]  BANK_LOADING = 2'd1;
 
   logic        ready;
   logic        response;
@@ -70,6 +71,11 @@
   logic        counter_enable;
   logic        counter_clk;
 
+  logic [5:0]  in_flight;
+  logic        idle;
+  logic        idle_seen;
+  logic        idle_status;
+
   // decode the address phase
   assign transfer = hresetn & ahb_sel & ahb_trans[1] & ahb_ready & ready;
   assign word_access = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'b00);
@@ -89,7 +95,7 @@
       case (ahb_addr[3:2])
         2'd0:    local_value = IDENTIFIER;
         2'd1:    local_value = CONFIGURATION;
-        2'd2:    local_value = {31'd0, clk_reset_seen};
+        2'd2:    local_value = {30'd0, idle_status, clk_reset_seen};
         default: local_value = scratch_pending ? ahb_wdata : scratch;
       endcase
     end
@@ -209,4 +215,34 @@
     end
   end
 
+  // count records without a color
+  // The counter gate opens on every record and color, so the count needs no gate of its own.
+  always_ff @(posedge counter_clk) begin
+    if (reset) begin
+      in_flight <= '0;
+    end else begin
+      in_flight <= in_flight + 6'(record_accepted) - 6'(color_sent);
+    end
+  end
+
+  // flag an idle clk domain
+  always_ff @(posedge clk) begin
+    idle <= ~reset
+          & (in_flight == 6'd0)
+          & (bank_status[1:0] != BANK_LOADING)
+          & (bank_status[9:8] != BANK_LOADING);
+  end
+
+  // cross to hclk
+  // Like CLK_RESET, the synchronizer stays out of hresetn, so IDLE always shows the clk domain.
+  shd_sync u_idle_sync (
+    .clk      (hclk),
+    .reset    (1'b0),
+    .data_in  (idle),
+    .data_out (idle_seen)
+  );
+
+  // IDLE reads 0 whenever CLK_RESET reads 1, since the two flags cross apart.
+  assign idle_status = idle_seen & ~clk_reset_seen;
+
 endmodule
