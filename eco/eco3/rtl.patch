--- a/rtl/pce_control.sv
+++ b/rtl/pce_control.sv
@@ -25,7 +25,7 @@
   localparam logic [1:0] DONE    = 2'b11;
   localparam logic [1:0] RELEASE = 2'b10;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4E50_4301;
+  localparam logic [31:0] IDENTIFICATION = 32'h4E50_4303;
 
   localparam logic [5:0] ADDRESS_ID      = 6'h00;
   localparam logic [5:0] ADDRESS_STATUS  = 6'h01;
