--- a/rtl/lane/ars_bank_map.sv
+++ b/rtl/lane/ars_bank_map.sv
@@ -25,6 +25,7 @@
   input  logic signed [11:0]       next_lo,
   input  logic signed [11:0]       next_hi,
   input  logic                     next_tag,
+  input  logic                     next_lo_bad,
   output logic                     row_ready,
 
   // run side
@@ -172,8 +173,10 @@
   end
 
   // A set of more than MAX_SPAN rows is a configuration error, and with the
-  // next set's new rows it can need more banks than there are. Such a set
-  // is ready at once, so that the other lanes never wait for it.
+  // next set's new rows it can need more banks than there are. Such a set is
+  // ready at once, and so is a set whose ROW_LO is out of bounds, whose rows
+  // the lane frees at every row. The other lanes then never wait for a lane
+  // whose pixels are unspecified.
   logic oversize;
 
   assign oversize = !fits || size > 4'(MAX_SPAN);
@@ -182,7 +185,7 @@
     if (rst) begin
       row_ready <= 1'b0;
     end else begin
-      row_ready <= empty || oversize || size == count;
+      row_ready <= empty || oversize || next_lo_bad || size == count;
     end
   end
 
--- a/rtl/lane/ars_lane.sv
+++ b/rtl/lane/ars_lane.sv
@@ -205,6 +205,7 @@
   logic                      run_tag;
   logic signed [11:0]        next_lo;
   logic signed [11:0]        next_hi;
+  logic                      next_lo_bad;
   logic                      next_tag;
   logic                      row_release;
   logic                      strip_release;
@@ -252,6 +253,7 @@
     .run_tag      (run_tag),
     .next_lo      (next_lo),
     .next_hi      (next_hi),
+    .next_lo_bad  (next_lo_bad),
     .next_tag     (next_tag),
     .row_release  (row_release),
     .strip_release(strip_release),
@@ -279,6 +281,7 @@
     .filling      (filling),
     .next_lo      (next_lo),
     .next_hi      (next_hi),
+    .next_lo_bad  (next_lo_bad),
     .next_tag     (next_tag),
     .row_ready    (bank_ready),
     .run_lo       (run_lo),
--- a/rtl/lane/ars_lane_ctrl.sv
+++ b/rtl/lane/ars_lane_ctrl.sv
@@ -55,6 +55,7 @@
   output logic signed [11:0]         next_lo,
   output logic signed [11:0]         next_hi,
   output logic                       next_tag,
+  output logic                       next_lo_bad,
   output logic                       row_release,
   output logic                       strip_release,
   output logic signed [11:0]         release_lo,
@@ -373,6 +374,22 @@
                   || active_row_lo > ROW_LO_MAX
                   || active_row_hi < ROW_HI_MIN;
 
+  // A legal set has at most MAX_SPAN rows and ROW_HI >= RIGHT, so its ROW_LO
+  // lies from -5 to -2. A lane whose ROW_LO lies outside -8 to -1 sets
+  // CFG_ERR, frees its banks at every row and has its sets taken as ready at
+  // once, so that it never holds its slice or the scheduler back. The wider
+  // bounds take only the top three bits, which keeps the adders' low bits
+  // free of further loads.
+  localparam logic signed [5:0] ROW_LO_LOW  = -6'sd8;
+  localparam logic signed [5:0] ROW_LO_HIGH = -6'sd1;
+
+  // The flag keeps a net of its own, so that its fanout to the release bound
+  // is one gate a bit when it is made from spare cells.
+  (* keep *) logic run_lo_bad;
+
+  assign run_lo_bad  = active_row_lo < ROW_LO_LOW || active_row_lo > ROW_LO_HIGH;
+  assign next_lo_bad = next_row_lo < ROW_LO_LOW || next_row_lo > ROW_LO_HIGH;
+
   // ==========================================================================
   // Row sequencing
   // ==========================================================================
@@ -390,6 +407,8 @@
   logic [3:0]          row_delay;
   logic [3:0]          strip_delay;
 
+  localparam logic signed [11:0] LAST_ROW = 12'sd2047;
+
   // row_go reaches this block one edge after E, so the count runs
   // to the edge before the row starts.
   always_ff @(posedge clk) begin
@@ -436,7 +455,7 @@
     if (launch) begin
       strip_first <= run_strip;
       run_last    <= go_strip_next;
-      release_lo  <= run_lo;
+      release_lo  <= run_lo_bad ? LAST_ROW : run_lo;
       release_tag <= run_tag;
     end
   end
--- a/rtl/top/ars_regs.sv
+++ b/rtl/top/ars_regs.sv
@@ -50,7 +50,7 @@
   input  logic [63:0]       table_rdata
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4152_5304;
+  localparam logic [31:0] ID_VALUE     = 32'h4152_5305;
   localparam logic [9:0]  LANE_GEOM    = 10'h016;
   localparam logic [4:0]  LANE_STATUS  = 5'h15;
   localparam logic [6:0]  LANE_END     = 7'h58;
