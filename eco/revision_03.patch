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
