diff -ruN a/rtl/top/lzc_counters.sv b/rtl/top/lzc_counters.sv
--- a/rtl/top/lzc_counters.sv	2026-12-23 05:55:09.406477826 +0000
+++ b/rtl/top/lzc_counters.sv	2026-12-23 05:55:09.418799589 +0000
@@ -15,6 +15,7 @@
     input  wire         cycles_valid,
     input  wire         cycles_last,
     input  wire [12:0]  cycles_value,
+    input  wire [2:0]   cycles_lane,
 
     // {LANE_CYCLES_MAX, LANE_CYCLES_LAST, FRAMING_ERRORS, BYTES_OUT, BYTES_IN,
     //  STORED_OVERFLOW, STORED_TIMEOUT, CHUNKS_COMPRESSED, CHUNKS_IN}
@@ -31,6 +32,9 @@
     reg [12:0] cycles_last_chunk;
     reg [12:0] cycles_most;
     reg [12:0] cycles_running;
+    reg [2:0]  lane_last_chunk;    // lane of each count
+    reg [2:0]  lane_most;
+    reg [2:0]  lane_running;
     reg        cycles_first;
     reg        cycles_update;
 
@@ -70,8 +74,12 @@
     end
 
     // LANE CYCLES
-    // The lanes' counts arrive one a cycle after each deadline.
+    // The lanes' counts arrive one a cycle after each deadline, starting at
+    // the first lane with a match and wrapping round to lane 0, so a tie goes
+    // to the lower lane number, not to the count that came first.
     wire [12:0] cycles_next = (cycles_first | (cycles_value > cycles_running)) ? cycles_value : cycles_running;
+    wire        lane_tie    = (cycles_value == cycles_running) & (cycles_lane < lane_running);
+    wire [2:0]  lane_next   = (cycles_first | (cycles_value > cycles_running) | lane_tie) ? cycles_lane : lane_running;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -82,22 +90,30 @@
             if (cycles_valid)
                 cycles_first <= cycles_last;
         end
-        if (cycles_valid)
+        if (cycles_valid) begin
             cycles_running <= cycles_next;
+            lane_running   <= lane_next;
+        end
     end
 
     always @(posedge clk) begin
         if (reset | clear) begin
             cycles_last_chunk <= 13'd0;
             cycles_most       <= 13'd0;
+            lane_last_chunk   <= 3'd0;
+            lane_most         <= 3'd0;
         end else if (cycles_update) begin
             cycles_last_chunk <= cycles_running;
-            if (cycles_running > cycles_most)
+            lane_last_chunk   <= lane_running;
+            if (cycles_running > cycles_most) begin
                 cycles_most <= cycles_running;
+                lane_most   <= lane_running;
+            end
         end
     end
 
-    assign counters = {19'd0, cycles_most, 19'd0, cycles_last_chunk, framing_errors, bytes_out, bytes_in,
+    assign counters = {13'd0, lane_most, 3'd0, cycles_most, 13'd0, lane_last_chunk, 3'd0, cycles_last_chunk,
+                       framing_errors, bytes_out, bytes_in,
                        stored_overflow, stored_timeout, chunks_compressed, chunks_in};
 
 endmodule
diff -ruN a/rtl/top/lzc_stitch_plan.sv b/rtl/top/lzc_stitch_plan.sv
--- a/rtl/top/lzc_stitch_plan.sv	2026-12-23 05:55:09.407032604 +0000
+++ b/rtl/top/lzc_stitch_plan.sv	2026-12-23 05:55:12.352974868 +0000
@@ -38,7 +38,8 @@
     // LANE CYCLES
     output reg                  cycles_valid,
     output reg                  cycles_last,
-    output reg  [12:0]          cycles_value
+    output reg  [12:0]          cycles_value,
+    output wire [2:0]           cycles_lane
 );
 
     localparam [15:0] CHUNK     = {LANES[3:0], 12'd0};
@@ -294,6 +295,8 @@
         cycles_last     <= group_valid & ~fetch_active;
     end
 
+    assign cycles_lane = capture_lane;
+
     // LITERAL RUNS
     // The lanes are scanned in order from the first lane with a match. Every
     // lane before it has no match and a skip of 0, so the first run is that
diff -ruN a/rtl/top/lzc_stitcher.sv b/rtl/top/lzc_stitcher.sv
--- a/rtl/top/lzc_stitcher.sv	2026-12-23 05:55:09.407342204 +0000
+++ b/rtl/top/lzc_stitcher.sv	2026-12-23 05:55:09.419521070 +0000
@@ -43,7 +43,8 @@
     output wire [1:0]           block_kind,
     output wire                 cycles_valid,
     output wire                 cycles_last,
-    output wire [12:0]          cycles_value
+    output wire [12:0]          cycles_value,
+    output wire [2:0]           cycles_lane
 );
 
     // PLAN
@@ -91,7 +92,8 @@
         .first_nibble    (first_nibble),
         .cycles_valid    (cycles_valid),
         .cycles_last     (cycles_last),
-        .cycles_value    (cycles_value)
+        .cycles_value    (cycles_value),
+        .cycles_lane     (cycles_lane)
     );
 
     // FIRST HEADER
diff -ruN a/rtl/top/lzc_top.sv b/rtl/top/lzc_top.sv
--- a/rtl/top/lzc_top.sv	2026-12-23 05:55:09.407409810 +0000
+++ b/rtl/top/lzc_top.sv	2026-12-23 05:55:09.419764005 +0000
@@ -245,6 +245,7 @@
     wire                cycles_valid;
     wire                cycles_last;
     wire [12:0]         cycles_value;
+    wire [2:0]          cycles_lane;
 
     generate
         for (k = 0; k < LANES; k = k + 1) begin : g_descriptor
@@ -285,7 +286,8 @@
         .block_kind      (block_kind),
         .cycles_valid    (cycles_valid),
         .cycles_last     (cycles_last),
-        .cycles_value    (cycles_value)
+        .cycles_value    (cycles_value),
+        .cycles_lane     (cycles_lane)
     );
 
     // COUNTERS
@@ -305,6 +307,7 @@
         .cycles_valid  (cycles_valid),
         .cycles_last   (cycles_last),
         .cycles_value  (cycles_value),
+        .cycles_lane   (cycles_lane),
         .counters      (counters)
     );
 
