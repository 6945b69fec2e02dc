--- a/rtl/top/ars_corr_seq.sv
+++ b/rtl/top/ars_corr_seq.sv
@@ -23,6 +23,7 @@
   input  logic [63:0]                   table_wdata,
   output logic                          table_done,
   output logic [63:0]                   table_rdata,
+  output logic                          live_table,
 
   // correction bus
   output logic [LANES-1:0]              corr_valid,
@@ -72,6 +73,8 @@
     end
   end
 
+  assign live_table = live;
+
   // slot order: slot {segment, lane} reads entry 64 lane + segment
   assign slot_fire = slot_start || (running && slot_edge);
   assign slot_now  = slot_start ? '0 : slot_count;
--- a/rtl/top/ars_regs.sv
+++ b/rtl/top/ars_regs.sv
@@ -22,6 +22,7 @@
   input  logic              busy,
   input  logic              strip_switch,
   input  logic              lane_mismatch,
+  input  logic              live_table,
 
   // control
   output logic              enable,
@@ -91,6 +92,7 @@
   logic        reply_done;
   logic        via_cfg;
   logic        busy_seen;
+  logic [7:0]  strips;
 
   // address decode
   logic aligned;
@@ -175,7 +177,7 @@
     case (access_addr[3:2])
       2'd0:    reg_rdata = ID_VALUE;
       2'd1:    reg_rdata = {26'd0, read_lane, 3'd0, enable};
-      2'd2:    reg_rdata = {28'd0, geom_err, lane_mismatch_flag, commit_pending, busy_seen};
+      2'd2:    reg_rdata = {16'd0, strips, 3'd0, live_table, geom_err, lane_mismatch_flag, commit_pending, busy_seen};
       default: reg_rdata = {4'd0, geom_rows, 6'd0, geom_cols};
     endcase
   end
@@ -295,6 +297,15 @@
     end
   end
 
+  // strips started since the core reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      strips <= '0;
+    end else if (strip_switch) begin
+      strips <= strips + 1'b1;
+    end
+  end
+
   // control, geometry and status
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/top/ars_top.sv
+++ b/rtl/top/ars_top.sv
@@ -193,6 +193,7 @@
   logic [63:0]       bus_rdata;
   logic              table_start;
   logic              table_live;
+  logic              live_table;
   logic              table_write;
   logic [7:0]        table_entry;
   logic [63:0]       table_wdata;
@@ -213,6 +214,7 @@
     .busy          (busy),
     .strip_switch  (strip_switch),
     .lane_mismatch (lane_mismatch),
+    .live_table    (live_table),
     .enable        (enable),
     .commit_pending(commit_pending),
     .geom_segments (geom_segments),
@@ -307,6 +309,7 @@
     .table_wdata (table_wdata),
     .table_done  (table_done),
     .table_rdata (table_rdata),
+    .live_table  (live_table),
     .corr_valid  (corr_valid),
     .corr_seg    (corr_seg),
     .corr_du     (corr_du),
