--- a/tb/ars_tb.sv
+++ b/tb/ars_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] CORR_NEXT_BASE = 16'h2000;
   localparam logic [15:0] CORR_LIVE_BASE = 16'h3000;
 
-  localparam logic [31:0] ID_VALUE       = 32'h4152_5305;
+  localparam logic [31:0] ID_VALUE       = 32'h4152_5306;
 
   // CTRL and STATUS bits
   localparam logic [31:0] ENABLE         = 32'h01;
