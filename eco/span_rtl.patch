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
 
@@ -172,8 +175,10 @@
   end
 
   // A set of more than MAX_SPAN rows is a configuration error, and with the
-  // next set's new rows it can need more banks than there are. Such a set
-  // is ready at once, so that the other lanes never wait for it.
+  // next set's new rows it can need more banks than there are. Such a set is
+  // ready at once, as is any set that fails the span check, whose lane frees
+  // its rows at every row. The other lanes then never wait for a lane whose
+  // pixels are unspecified.
   logic oversize;
 
   assign oversize = !fits || size > 4'(MAX_SPAN);
@@ -182,7 +187,7 @@
     if (rst) begin
       row_ready <= 1'b0;
     end else begin
-      row_ready <= empty || oversize || size == count;
+      row_ready <= empty || oversize || next_bad || size == count;
     end
   end
 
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
