diff -ru a/rtl/lane/cap_lane.v b2/rtl/lane/cap_lane.v
--- a/rtl/lane/cap_lane.v
+++ b2/rtl/lane/cap_lane.v
@@ -67,6 +67,7 @@
 wire         fifo_req;
 wire         core_run;
 wire         lane_up;
+wire         count_hold;
 wire [15:0]  discard_count;
 wire [3:0]   drop_count;
 wire         early_cut;
@@ -164,6 +165,7 @@
     .lane_up       (lane_up),
     .discard_count (discard_count),
     .drop_count    (drop_count),
+    .count_hold    (count_hold),
     .early_cut     (early_cut),
     .early_taken   (early_taken),
     .sop_taken     (sop_taken),
@@ -288,6 +290,7 @@
     .config_event  (config_event),
     .discard_count (discard_count),
     .drop_count    (drop_count),
+    .count_hold    (count_hold),
     .wptr_addr     (wptr_addr),
     .wptr_lap      (wptr_lap[31:0])
 );
diff -ru a/rtl/lane/cap_lane_front.v b2/rtl/lane/cap_lane_front.v
--- a/rtl/lane/cap_lane_front.v
+++ b2/rtl/lane/cap_lane_front.v
@@ -22,6 +22,7 @@
     output reg         lane_up,
     output reg [15:0]  discard_count,
     output reg [3:0]   drop_count,
+    output reg         count_hold,
     output             early_cut,
     input              early_taken,
     input              sop_taken,
@@ -79,6 +80,8 @@
 wire [15:0]  discard_gray_core;
 wire [3:0]   start_gray_core;
 wire [3:0]   drop_gray_core;
+reg          restart_armed;
+reg          acknowledge_seen;
 reg  [1:0]   state;
 reg          request;
 reg          lane_cut;
@@ -148,10 +151,14 @@
 );
 
 // discard counter
+// A lane reset clears the count only while the acknowledge is already high, so the core side sees the
+// restart inside that acknowledge and keeps it out of the lane's registers.
 always @(posedge lane_clk) begin
     if (!lane_reset_n) begin
-        discard_binary <= 16'd0;
-        discard_gray <= 16'd0;
+        if (acknowledge) begin
+            discard_binary <= 16'd0;
+            discard_gray <= 16'd0;
+        end
     end else if (discard) begin
         discard_binary <= discard_next;
         discard_gray <= discard_next ^ (discard_next >> 1);
@@ -172,8 +179,10 @@
 // entries that met a full fifo
 always @(posedge lane_clk) begin
     if (!lane_reset_n) begin
-        drop_binary <= 4'd0;
-        drop_gray <= 4'd0;
+        if (acknowledge) begin
+            drop_binary <= 4'd0;
+            drop_gray <= 4'd0;
+        end
     end else if (drop) begin
         drop_binary <= drop_next;
         drop_gray <= drop_next ^ (drop_next >> 1);
@@ -269,14 +278,35 @@
 wire [15:0] drop_core = gray_to_binary({12'd0, drop_gray_core});
 
 always @(posedge core_clk) begin
-    if (!core_rst_n) begin
+    if (!core_rst_n)
         lane_up <= 1'b0;
-        discard_count <= 16'd0;
-        drop_count <= 4'd0;
-    end else begin
+    else
         lane_up <= lane_reset_core_n && !acknowledge_core;
-        discard_count <= gray_to_binary(discard_gray_core);
-        drop_count <= drop_core[3:0];
+end
+
+// The copies of the lane side's counts take no core reset: a copy restarted at zero would show the
+// registers a step up to the lane side's count after the reset.
+always @(posedge core_clk) begin
+    discard_count <= gray_to_binary(discard_gray_core);
+    drop_count <= drop_core[3:0];
+end
+
+// count restarts
+// The acknowledge that a lane reset raises spans the lane side's restart of its counts, and the counts
+// reach the registers two cycles after the acknowledge does, so the hold is the acknowledge two cycles late.
+// An acknowledge of the core side's own request holds nothing, since the lane side keeps counting through it.
+always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+        restart_armed <= 1'b1;
+        acknowledge_seen <= 1'b0;
+        count_hold <= 1'b0;
+    end else begin
+        if (!lane_reset_core_n)
+            restart_armed <= 1'b1;
+        else if (!acknowledge_core)
+            restart_armed <= 1'b0;
+        acknowledge_seen <= acknowledge_core;
+        count_hold <= restart_armed && acknowledge_seen;
     end
 end
 
diff -ru a/rtl/lane/cap_lane_regs.v b2/rtl/lane/cap_lane_regs.v
--- a/rtl/lane/cap_lane_regs.v
+++ b2/rtl/lane/cap_lane_regs.v
@@ -14,6 +14,7 @@
     input             config_event,
     input      [15:0] discard_count,
     input      [3:0]  drop_count,
+    input             count_hold,
     input      [8:0]  wptr_addr,
     input      [31:0] wptr_lap
 );
@@ -56,7 +57,7 @@
     end
 end
 
-// the front's count restarts at every lane reset, so only its steps of one are added
+// only the front's steps of one are added, and none while its count restarts after a lane reset
 always @(posedge clk) begin
     discard_expected <= discard_count + 16'd1;
 end
@@ -67,7 +68,7 @@
         discarded <= 32'd0;
     end else begin
         discard_step <= discard_count == discard_expected;
-        if (discard_step)
+        if (discard_step && !count_hold)
             discarded <= discarded + 32'd1;
     end
 end
@@ -83,7 +84,7 @@
         dropped <= 16'd0;
     end else begin
         drop_step <= drop_count == drop_expected;
-        if (drop_step)
+        if (drop_step && !count_hold)
             dropped <= dropped + 16'd1;
     end
 end
