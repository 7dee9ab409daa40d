--- a/tb/nacrite_pce_tb_pkg.sv
+++ b/tb/nacrite_pce_tb_pkg.sv
@@ -4,7 +4,7 @@
   localparam int LEAF_TABLES = 5;
   localparam int LATENCY = 30;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E50_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4E50_4303;
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_STATUS = 6'h01;
   localparam logic [5:0] ADDR_COMMAND = 6'h02;
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -4,7 +4,7 @@
 BUCKETS = 256
 RULES_PER_BUCKET = 8
 
-ID_VALUE = 0x4E504301
+ID_VALUE = 0x4E504303
 
 ADDR_ID = 0x00
 ADDR_STATUS = 0x01
