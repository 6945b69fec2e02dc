--- a/rtl/lane/ars_bank_map.sv
+++ b/rtl/lane/ars_bank_map.sv
@@ -25,6 +25,7 @@
   input  logic signed [11:0]       next_lo,
   input  logic signed [11:0]       next_hi,
   input  logic                     next_tag,
+  input  logic                     next_bad,
   output logic                     row_ready,
 
   // run side
@@ -54,6 +55,8 @@
   logic [1:0]         next_closed;
   logic [11:0]        release_floor;
 
+  // The bound compares unsigned, so one with bit 11 set, which only a lane
+  // whose set fails the span check gives, frees every full bank of its tag.
   assign free          = ~(filling | full);
   assign release_floor = release_lo;
 
@@ -171,11 +174,20 @@
     empty <= set_empty;
   end
 
+  // A set of more than MAX_SPAN rows is a configuration error, and with the
+  // next set's new rows it can need more banks than there are. Such a set is
+  // ready at once, as is any set that fails the span check, whose lane frees
+  // its rows at every row. The other lanes then never wait for a lane whose
+  // pixels are unspecified.
+  logic oversize;
+
+  assign oversize = !fits || size > 4'(MAX_SPAN);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       row_ready <= 1'b0;
     end else begin
-      row_ready <= empty || (fits && size == count);
+      row_ready <= empty || oversize || next_bad || size == count;
     end
   end
 
@@ -184,15 +196,17 @@
   // ==========================================================================
 
   // The top of the slot window is registered, so that both bounds are
-  // plain compares and the table settles by E + 5.
+  // plain compares and the table settles by E + 5. It saturates at the last
+  // source row, because the sum wraps for sets that start above row 2039.
   localparam logic signed [11:0] LAST_SLOT = 12'(MAX_SPAN - 1);
+  localparam logic signed [11:0] LAST_ROW  = 12'sd2047;
 
   logic signed [11:0]    window_hi;
   logic [BANKS-1:0]      slot_hit;
   logic [BANKS-1:0][3:0] slot_of;
 
   always_ff @(posedge clk) begin
-    window_hi <= run_lo + LAST_SLOT;
+    window_hi <= run_lo > LAST_ROW - LAST_SLOT ? LAST_ROW : run_lo + LAST_SLOT;
     for (int b = 0; b < BANKS; b++) begin
       logic signed [11:0] row_value;
       row_value = 12'(row[b]);
--- a/rtl/lane/ars_lane.sv
+++ b/rtl/lane/ars_lane.sv
@@ -205,6 +205,7 @@
   logic                      run_tag;
   logic signed [11:0]        next_lo;
   logic signed [11:0]        next_hi;
+  logic                      next_bad;
   logic                      next_tag;
   logic                      row_release;
   logic                      strip_release;
@@ -252,6 +253,7 @@
     .run_tag      (run_tag),
     .next_lo      (next_lo),
     .next_hi      (next_hi),
+    .next_bad     (next_bad),
     .next_tag     (next_tag),
     .row_release  (row_release),
     .strip_release(strip_release),
@@ -279,6 +281,7 @@
     .filling      (filling),
     .next_lo      (next_lo),
     .next_hi      (next_hi),
+    .next_bad     (next_bad),
     .next_tag     (next_tag),
     .row_ready    (bank_ready),
     .run_lo       (run_lo),
--- a/rtl/lane/ars_lane_ctrl.sv
+++ b/rtl/lane/ars_lane_ctrl.sv
@@ -55,6 +55,7 @@
   output logic signed [11:0]         next_lo,
   output logic signed [11:0]         next_hi,
   output logic                       next_tag,
+  output logic                       next_bad,
   output logic                       row_release,
   output logic                       strip_release,
   output logic signed [11:0]         release_lo,
@@ -373,6 +374,34 @@
                   || active_row_lo > ROW_LO_MAX
                   || active_row_hi < ROW_HI_MIN;
 
+  // The same check, as the bank map's release and readiness take it. A set
+  // that passes has ROW_LO from -5 to -2 and ROW_HI from 3 to 6, so within
+  // those bounds two bits of each step from the bound tell its size.
+  localparam logic signed [5:0] ROW_LO_MIN = 6'(RIGHT + 1 - MAX_SPAN);
+  localparam logic signed [5:0] ROW_HI_MAX = 6'(MAX_SPAN - 1 - LEFT);
+
+  function automatic logic [2:0] set_terms(logic signed [5:0] lo, logic signed [5:0] hi);
+    logic [1:0] lo_step;
+    logic [1:0] hi_step;
+    lo_step = 2'(lo - ROW_LO_MIN);
+    hi_step = 2'(hi - ROW_HI_MIN);
+    return {lo >= ROW_LO_MIN && lo <= ROW_LO_MAX, hi >= ROW_HI_MIN && hi <= ROW_HI_MAX, hi_step <= lo_step};
+  endfunction
+
+  // A lane whose set fails the check frees its banks at every row and takes
+  // its next set as ready at once, so that it never holds its slice or the
+  // scheduler back.
+  logic [2:0] run_terms;
+  logic [2:0] shadow_terms;
+  logic       run_bad;
+  logic       shadow_bad;
+
+  assign run_terms    = set_terms(active_row_lo, active_row_hi);
+  assign shadow_terms = set_terms(shadow_row_lo, shadow_row_hi);
+  assign run_bad      = !(&run_terms);
+  assign shadow_bad   = !(&shadow_terms);
+  assign next_bad     = go_strip_next ? shadow_bad : run_bad;
+
   // ==========================================================================
   // Row sequencing
   // ==========================================================================
@@ -436,7 +465,7 @@
     if (launch) begin
       strip_first <= run_strip;
       run_last    <= go_strip_next;
-      release_lo  <= run_lo;
+      release_lo  <= {run_bad | run_lo[11], run_lo[10:0]};
       release_tag <= run_tag;
     end
   end
--- a/rtl/top/ars_bridge_fabric.sv
+++ b/rtl/top/ars_bridge_fabric.sv
@@ -5,6 +5,7 @@
 module ars_bridge_fabric (
   input  logic        hclk,
   input  logic        rst,
+  input  logic        hresetn,
 
   // slave
   input  logic        access_start,
@@ -38,7 +39,9 @@
 
   // The request rises only once the previous acknowledge has fallen, so an
   // acknowledge left over from an access cut short by a reset is never taken
-  // for the next one.
+  // for the next one. The synchronized reset comes two edges after hresetn
+  // falls, so the pin itself stops a transfer whose data phase ends in that
+  // time from becoming a request.
   always_ff @(posedge hclk) begin
     if (rst) begin
       pending <= 1'b0;
@@ -48,7 +51,7 @@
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
@@ -50,7 +50,7 @@
   input  logic [63:0]       table_rdata
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4152_5301;
+  localparam logic [31:0] ID_VALUE     = 32'h4152_5306;
   localparam logic [9:0]  LANE_GEOM    = 10'h016;
   localparam logic [4:0]  LANE_STATUS  = 5'h15;
   localparam logic [6:0]  LANE_END     = 7'h58;
--- a/rtl/top/ars_top.sv
+++ b/rtl/top/ars_top.sv
@@ -133,6 +133,7 @@
   ars_bridge_fabric u_bridge_fabric (
     .hclk          (hclk),
     .rst           (bridge_rst),
+    .hresetn       (hresetn),
     .access_start  (slave_start),
     .access_addr   (slave_addr),
     .access_write  (slave_write),
