--- a/rtl/lane/ars_bank_map.sv
+++ b/rtl/lane/ars_bank_map.sv
@@ -171,11 +171,18 @@ module ars_bank_map
     empty <= set_empty;
   end
 
+  // A set of more than MAX_SPAN rows is a configuration error, and with the
+  // next set's new rows it can need more banks than there are. Such a set
+  // is ready at once, so that the other lanes never wait for it.
+  logic oversize;
+
+  assign oversize = !fits || size > 4'(MAX_SPAN);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       row_ready <= 1'b0;
     end else begin
-      row_ready <= empty || (fits && size == count);
+      row_ready <= empty || oversize || size == count;
     end
   end
 
@@ -184,15 +191,24 @@ module ars_bank_map
   // ==========================================================================
 
   // The top of the slot window is registered, so that both bounds are
-  // plain compares and the table settles by E + 5.
+  // plain compares and the table settles by E + 5. It saturates at the last
+  // source row, because the sum wraps for sets that start above row 2039.
+  // The sum keeps a net of its own, so that the saturation is a select
+  // behind release 1.3's adder and can be made from spare cells.
   localparam logic signed [11:0] LAST_SLOT = 12'(MAX_SPAN - 1);
+  localparam logic signed [11:0] LAST_ROW  = 12'sd2047;
 
+  (* keep *) logic signed [11:0] window_sum;
+  logic                  window_full;
   logic signed [11:0]    window_hi;
   logic [BANKS-1:0]      slot_hit;
   logic [BANKS-1:0][3:0] slot_of;
 
+  assign window_sum  = run_lo + LAST_SLOT;
+  assign window_full = run_lo > LAST_ROW - LAST_SLOT;
+
   always_ff @(posedge clk) begin
-    window_hi <= run_lo + LAST_SLOT;
+    window_hi <= window_full ? LAST_ROW : window_sum;
     for (int b = 0; b < BANKS; b++) begin
       logic signed [11:0] row_value;
       row_value = 12'(row[b]);
--- a/rtl/top/ars_bridge_fabric.sv
+++ b/rtl/top/ars_bridge_fabric.sv
@@ -5,6 +5,7 @@
 module ars_bridge_fabric (
   input  logic        hclk,
   input  logic        rst,
+  input  logic        hresetn,
 
   // slave
   input  logic        access_start,
@@ -38,7 +39,9 @@ module ars_bridge_fabric (
 
   // The request rises only once the previous acknowledge has fallen, so an
   // acknowledge left over from an access cut short by a reset is never taken
-  // for the next one.
+  // for the next one. The synchronized reset comes two edges after hresetn
+  // falls, so the pin itself stops a transfer whose data phase ends in that
+  // time from becoming a request.
   always_ff @(posedge hclk) begin
     if (rst) begin
       pending <= 1'b0;
@@ -48,7 +51,7 @@ module ars_bridge_fabric (
     end else if (pending && !ack_seen) begin
       pending <= 1'b0;
       req     <= 1'b1;
-    end else if (access_start) begin
+    end else if (access_start && hresetn) begin
       pending <= 1'b1;
     end
   end
--- a/rtl/top/ars_regs.sv
+++ b/rtl/top/ars_regs.sv
@@ -50,7 +50,7 @@ module ars_regs
   input  logic [63:0]       table_rdata
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4152_5303;
+  localparam logic [31:0] ID_VALUE     = 32'h4152_5304;
   localparam logic [9:0]  LANE_GEOM    = 10'h016;
   localparam logic [4:0]  LANE_STATUS  = 5'h15;
   localparam logic [6:0]  LANE_END     = 7'h58;
--- a/rtl/top/ars_top.sv
+++ b/rtl/top/ars_top.sv
@@ -133,6 +133,7 @@ module ars_top
   ars_bridge_fabric u_bridge_fabric (
     .hclk          (hclk),
     .rst           (bridge_rst),
+    .hresetn       (hresetn),
     .access_start  (slave_start),
     .access_addr   (slave_addr),
     .access_write  (slave_write),
