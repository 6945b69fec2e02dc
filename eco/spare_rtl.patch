--- a/rtl/top/ars_regs.sv
+++ b/rtl/top/ars_regs.sv
@@ -50,7 +50,7 @@
   input  logic [63:0]       table_rdata
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4152_5301;
+  localparam logic [31:0] ID_VALUE     = 32'h4152_5303;
   localparam logic [9:0]  LANE_GEOM    = 10'h016;
   localparam logic [4:0]  LANE_STATUS  = 5'h15;
   localparam logic [6:0]  LANE_END     = 7'h58;
@@ -93,6 +93,7 @@
   logic        via_cfg;
   logic        busy_seen;
   logic [7:0]  strips;
+  logic [7:0]  revision;
 
   // address decode
   logic aligned;
@@ -172,10 +173,17 @@
                    && geom_cols <= COLS_W'(MAX_COLS)
                    && geom_rows != '0;
 
+  // ID bits 7:0 come from tie cells, to be changed in metal alone
+  ars_revision #(
+    .VALUE(ID_VALUE[7:0])
+  ) u_revision (
+    .value(revision)
+  );
+
   // small registers
   always_comb begin
     case (access_addr[3:2])
-      2'd0:    reg_rdata = ID_VALUE;
+      2'd0:    reg_rdata = {ID_VALUE[31:8], revision};
       2'd1:    reg_rdata = {26'd0, read_lane, 3'd0, enable};
       2'd2:    reg_rdata = {16'd0, strips, 3'd0, live_table, geom_err, lane_mismatch_flag, commit_pending, busy_seen};
       default: reg_rdata = {4'd0, geom_rows, 6'd0, geom_cols};
--- /dev/null
+++ b/rtl/top/ars_revision.sv
@@ -0,0 +1,23 @@
+// ============================================================================
+// ars_revision.sv : metal-programmable revision bits
+// ============================================================================
+
+module ars_revision #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  // Both cells of a pair stay, each bit reading the one that VALUE names,
+  // so that a later revision moves one connection in metal and adds no cell.
+  for (genvar i = 0; i < 8; i++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
+    (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L(low));
+
+    assign value[i] = VALUE[i] ? high : low;
+  end
+
+endmodule
