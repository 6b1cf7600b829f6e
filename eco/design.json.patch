--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=bridge_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=reset_edge +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=registers +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
-      "+test=idle +seed=10",
+      "+test=idle +seed=10 +also=error",
       "+test=decode +seed=12"
     ]
   },
