--- a/tb/README.rst
+++ b/tb/README.rst
@@ -168,9 +168,9 @@
 in strip 11 of -2 to 6. Every lane has the same ``B(j)``, except where the
 table gives a lane as rows low, whose ``B(j)`` lies that many rows below the
 others'. In strip 2 a lane of release 1.4 holds its slice 12 rows behind, and
-the lead stops the other slices after output row 13. In strip 11 two
-``CFG_ERR`` lanes stand at the edge of the lead condition of interface section
-3.
+the lead stops the other slices after output row 13. In strip 11 three
+``CFG_ERR`` lanes with ``ROW_LO`` from -8 to -1 lie 7, 4 and 1 rows below the
+legal lane, which a mend that keeps the rows of such lanes does not pass.
 
 =====  =====  ======  ====  ==================================  ============
 Strip  Rows   ``DP``  Sent  ``CFG_ERR`` lanes and sets          Stops 1.4
@@ -185,8 +185,9 @@
 9      12     3       42    3: -32 to -32                       yes
 10     18     1       26    0: -1 to 3, 2: 10 to -10,           no
                             3: -6 to 2
-11     10     3       40    0: -4 to 2, 2: -5 to 31 (4 rows     no
-                            low), 3: -8 to 31 (1 row low)
+11     12     3       48    0: -5 to 10 (7 rows low), 2: -8 to  not run
+                            10 (4 rows low), 3: -8 to 31 (1
+                            row low)
 13     16     1       26    2: -28 to 3, after a legal strip    yes
 14     8      3       30    0: -32 to 31, after strip 13        yes
 =====  =====  ======  ====  ==================================  ============
@@ -227,7 +228,7 @@
 generator refuses a scenario whose flags differ from the ones it was built for,
 whose first row needs more than twelve banks, or whose lanes need rows further
 apart than the renderer's lead. A ``CFG_ERR`` lane is exempt from the second
-test, and counts in the third as interface section 3 gives. The source image
+test and does not count in the third (interface section 3). The source image
 is not stored. The bench and the generator draw every source pixel from the
 same hash of the strip's seed, the lane, the row and the column.
 
@@ -266,10 +267,6 @@
 shows only in its bits 6 and 7, or at its wrap from 255 to 0, is caught by
 ``wrap`` alone.
 
-A ``CFG_ERR`` lane whose ``ROW_LO`` lies from -8 to -1 keeps its rows, and
-``cfg_stop`` runs such a lane below the other lanes only at the edge of the
-lead condition of interface section 3 (strip 11). The generator refuses a lane
-further below.
 
 The sweep of ``strips`` judges the edge that decodes a ``STATUS`` read from
 the ports, on two premises: edge ``g`` lies 38 edges before the strip's first
--- a/tb/ars_tb.sv
+++ b/tb/ars_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] CORR_NEXT_BASE = 16'h2000;
   localparam logic [15:0] CORR_LIVE_BASE = 16'h3000;
 
-  localparam logic [31:0] ID_VALUE       = 32'h4152_5305;
+  localparam logic [31:0] ID_VALUE       = 32'h4152_5306;
 
   // CTRL and STATUS bits
   localparam logic [31:0] ENABLE         = 32'h01;
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -349,8 +349,8 @@
 # CFG_ERR strips of cfg_stop: COLS, ROWS, DP of v, source rows sent, ROW_HI
 # of the legal lanes, and each CFG_ERR lane with its (ROW_LO, ROW_HI), flags
 # and, where given, how many rows its B(j) lies below the others'. The first
-# strip stopped release 1.4 after output row 13. The last puts two CFG_ERR
-# lanes at the edge of the lead condition of interface section 3.
+# strip stopped release 1.4 after output row 13. The last puts CFG_ERR lanes
+# with ROW_LO from -8 to -1 up to 7 rows below the others.
 CFG_ONLY = frozenset({"CFG_ERR"})
 CFG_AND_ROW = frozenset({"CFG_ERR", "ROW_ERR"})
 
@@ -364,7 +364,7 @@
     (80, 10, 3.0, 36, 3, {3: ((-32, 31), CFG_ONLY)}),
     (80, 12, 3.0, 42, 3, {3: ((-32, -32), CFG_AND_ROW)}),
     (80, 18, 1.0, 26, 3, {0: ((-1, 3), CFG_AND_ROW), 2: ((10, -10), CFG_AND_ROW), 3: ((-6, 2), CFG_AND_ROW)}),
-    (80, 10, 3.0, 40, 6, {0: ((-4, 2), CFG_AND_ROW), 2: ((-5, 31), CFG_AND_ROW, 4), 3: ((-8, 31), CFG_ONLY, 1)}),
+    (80, 12, 3.0, 48, 6, {0: ((-5, 10), CFG_AND_ROW, 7), 2: ((-8, 10), CFG_AND_ROW, 4), 3: ((-8, 31), CFG_ONLY, 1)}),
 ]
 
 # strips of cfg_stop sent and committed while the one before runs: ROWS, DP
@@ -464,15 +464,12 @@
             raise SystemExit(f"{where} lane {l}: the first row needs rows 0 to {first_high}, "
                              f"more than the {BANKS} banks")
 
-    # A CFG_ERR lane counts with B(j) + ROW_LO + 8 where its ROW_LO lies from
-    # -8 to -1, and not at all otherwise (interface section 3).
+    # A CFG_ERR lane does not count (interface section 3).
     for j in range(plan.rows):
         highs = []
         for l, lane in enumerate(plan.lanes):
             if "CFG_ERR" not in lane.flags:
                 highs.append(row_sets[l][j][1])
-            elif -8 <= lane.span[0] <= -1:
-                highs.append(row_sets[l][j][1] - lane.span[1] + lane.span[0] + 8)
         if max(highs) - min(highs) >= MAX_LEAD:
             raise SystemExit(f"{where} row {j}: the lanes need rows {max(highs) - min(highs)} apart, "
                              f"beyond the renderer's lead of {MAX_LEAD}")
--- a/tb/vectors/cfg_stop/expect.hex
+++ b/tb/vectors/cfg_stop/expect.hex
@@ -14479,6 +14479,166 @@
 ffffff1fafff
 ffffff274fff
 ffffff1adfff
+ffffff1b0fff
+ffffff301fff
+ffffff3adfff
+ffffff37bfff
+ffffff20dfff
+ffffff166fff
+ffffff2b8fff
+ffffff306fff
+ffffff3fdfff
+ffffff12dfff
+ffffff25efff
+ffffff041fff
+ffffff0aefff
+ffffff34cfff
+ffffff10dfff
+ffffff0e4fff
+ffffff1edfff
+ffffff20cfff
+ffffff082fff
+ffffff24efff
+ffffff132fff
+ffffff0bffff
+ffffff1f1fff
+ffffff350fff
+ffffff0ddfff
+ffffff2f7fff
+ffffff0c2fff
+ffffff263fff
+ffffff3fffff
+ffffff2cdfff
+ffffff27dfff
+ffffff000fff
+ffffff3fffff
+ffffff082fff
+ffffff3a4fff
+ffffff1edfff
+ffffff053fff
+ffffff31afff
+ffffff22afff
+ffffff170fff
+ffffff000fff
+ffffff2a8fff
+ffffff35bfff
+ffffff30cfff
+ffffff230fff
+ffffff304fff
+ffffff247fff
+ffffff222fff
+ffffff237fff
+ffffff17cfff
+ffffff3fffff
+ffffff107fff
+ffffff1e1fff
+ffffff3ccfff
+ffffff128fff
+ffffff2fdfff
+ffffff186fff
+ffffff2dafff
+ffffff18dfff
+ffffff182fff
+ffffff148fff
+ffffff21dfff
+ffffff1c0fff
+ffffff159fff
+ffffff081fff
+ffffff1dcfff
+ffffff141fff
+ffffff0b0fff
+ffffff326fff
+ffffff108fff
+ffffff344fff
+ffffff283fff
+ffffff16ffff
+ffffff208fff
+ffffff216fff
+ffffff2dafff
+ffffff3dafff
+ffffff029fff
+ffffff0c7fff
+ffffff1d7fff
+ffffff145fff
+ffffff000fff
+ffffff2b3fff
+ffffff004fff
+ffffff000fff
+ffffff253fff
+ffffff0b7fff
+ffffff329fff
+ffffff315fff
+ffffff222fff
+ffffff14efff
+ffffff170fff
+ffffff1d6fff
+ffffff2e0fff
+ffffff16dfff
+ffffff3c3fff
+ffffff30efff
+ffffff011fff
+ffffff14efff
+ffffff32efff
+ffffff1a2fff
+ffffff0a3fff
+ffffff14dfff
+ffffff216fff
+ffffff275fff
+ffffff25efff
+ffffff1cafff
+ffffff1fafff
+ffffff276fff
+ffffff27dfff
+ffffff25bfff
+ffffff063fff
+ffffff1dffff
+ffffff369fff
+ffffff3d0fff
+ffffff1c0fff
+ffffff348fff
+ffffff168fff
+ffffff1edfff
+ffffff183fff
+ffffff35efff
+ffffff0c8fff
+ffffff25cfff
+ffffff0a1fff
+ffffff1b8fff
+ffffff1fefff
+ffffff0f2fff
+ffffff0f2fff
+ffffff34afff
+ffffff3fffff
+ffffff2c9fff
+ffffff308fff
+ffffff0e2fff
+ffffff332fff
+ffffff073fff
+ffffff34afff
+ffffff2a7fff
+ffffff2b1fff
+ffffff139fff
+ffffff21dfff
+ffffff125fff
+ffffff3fffff
+ffffff023fff
+ffffff131fff
+ffffff185fff
+ffffff2b2fff
+ffffff3ebfff
+ffffff172fff
+ffffff2b2fff
+ffffff162fff
+ffffff0cefff
+ffffff331fff
+ffffff00cfff
+ffffff1e4fff
+ffffff173fff
+ffffff1a8fff
+ffffff383fff
+ffffff32dfff
+ffffff0bffff
+ffffff1fafff
 0e4203197352
 15e3441ab2df
 12e35e3fe225
--- a/tb/vectors/cfg_stop/strips.hex
+++ b/tb/vectors/cfg_stop/strips.hex
@@ -1408,18 +1408,18 @@
 00000000
 00000000
 0000b00c
-000a0050
-00000028
-00000028
-00000028
-00000028
+000c0050
+00000030
+00000030
+00000030
+00000030
 00000003
 00000000
 00000003
 00000001
-0000023c
+00000a3b
 0000063e
-00001f3b
+00000a38
 00001f38
 00003570
 00000005
@@ -1433,8 +1433,8 @@
 00000000
 00000000
 00000000
-44cccccd
-00000000
+d4cccccd
+000000ff
 2ffffff0
 00000000
 0000d1b7
@@ -1549,7 +1549,7 @@
 0000033e
 0000033e
 0000033e
-00003890
+00003930
 00000004
 e0000000
 00000001
@@ -1677,7 +1677,7 @@
 0000033e
 00000324
 0000033e
-00003a10
+00003ab0
 00000003
 90000000
 00000000
@@ -1805,7 +1805,7 @@
 0000033e
 0000033e
 0000033e
-00003d10
+00003db0
 00000003
 90000000
 00000000
@@ -1933,7 +1933,7 @@
 0000033e
 0000033e
 0000033e
-00003e90
+00003f30
 00000003
 90000000
 00000000
