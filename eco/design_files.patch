--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/shd_sram_256x128.sv",
     "rtl/shd_sram_256x64.sv",
     "rtl/shd_sync.sv",
+    "rtl/shd_sync_inverted.sv",
     "rtl/honshu_shd.sv"
   ],
   "inc": [],
