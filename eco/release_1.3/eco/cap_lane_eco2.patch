diff -ru a/rtl/lane/cap_lane.v b/rtl/lane/cap_lane.v
--- a/rtl/lane/cap_lane.v
+++ b/rtl/lane/cap_lane.v
@@ -133,14 +133,21 @@
     if (!core_reset_n) begin
         flow_ready_in <= 1'b0;
         response_valid <= 1'b0;
-        access_valid <= 1'b0;
     end else begin
         flow_ready_in <= flow_ready;
         response_valid <= flow_rsp_valid;
-        access_valid <= reg_req_valid;
     end
 end
 
+// An access takes the pin's reset, a cycle ahead of the registers' copy, so that one in the first
+// cycle after core_rst_n rises is answered by registers that have just left reset.
+always @(posedge core_clk) begin
+    if (!core_rst_n)
+        access_valid <= 1'b0;
+    else
+        access_valid <= reg_req_valid;
+end
+
 cap_lane_front #(
     .FIFO_DEPTH (FIFO_DEPTH)
 ) u_front (
diff -ru a/rtl/lane/cap_lane_front.v b/rtl/lane/cap_lane_front.v
--- a/rtl/lane/cap_lane_front.v
+++ b/rtl/lane/cap_lane_front.v
@@ -80,8 +80,9 @@
 wire [15:0]  discard_gray_core;
 wire [3:0]   start_gray_core;
 wire [3:0]   drop_gray_core;
-reg          restart_armed;
-reg          acknowledge_seen;
+reg          count_restart;
+wire         restart_core;
+reg          restart_seen;
 reg  [1:0]   state;
 reg          request;
 reg          lane_cut;
@@ -130,6 +131,10 @@
 always @(posedge lane_clk)
     acknowledge <= !lane_reset_n || request_lane;
 
+// count restart flag
+always @(posedge lane_clk)
+    count_restart <= !lane_reset_n;
+
 cap_lane_gearbox u_gearbox (
     .clk          (lane_clk),
     .rst_n        (lane_reset_n),
@@ -151,11 +156,11 @@
 );
 
 // discard counter
-// A lane reset clears the count only while the acknowledge is already high, so the core side sees the
-// restart inside that acknowledge and keeps it out of the lane's registers.
+// A lane reset clears the count only once the restart flag is already high, and the flag falls one edge
+// after the last clear, so the core side's copy of the flag spans every restart whatever the lane clock does.
 always @(posedge lane_clk) begin
     if (!lane_reset_n) begin
-        if (acknowledge) begin
+        if (count_restart) begin
             discard_binary <= 16'd0;
             discard_gray <= 16'd0;
         end
@@ -179,7 +184,7 @@
 // entries that met a full fifo
 always @(posedge lane_clk) begin
     if (!lane_reset_n) begin
-        if (acknowledge) begin
+        if (count_restart) begin
             drop_binary <= 4'd0;
             drop_gray <= 4'd0;
         end
@@ -220,6 +225,12 @@
     .q   (acknowledge_core)
 );
 
+cap_sync u_restart_sync (
+    .clk (core_clk),
+    .d   (count_restart),
+    .q   (restart_core)
+);
+
 cap_sync #(.WIDTH(16)) u_discard_sync (
     .clk (core_clk),
     .d   (discard_gray),
@@ -292,22 +303,12 @@
 end
 
 // count restarts
-// The acknowledge that a lane reset raises spans the lane side's restart of its counts, and the counts
-// reach the registers two cycles after the acknowledge does, so the hold is the acknowledge two cycles late.
-// An acknowledge of the core side's own request holds nothing, since the lane side keeps counting through it.
+// The counts reach the registers two cycles after the restart flag does, so the hold is the flag two
+// cycles late. Neither the pin nor the acknowledge is used, since neither shows when the lane clock ran.
+// Like the copies of the counts, the hold takes no core reset, so it stays in step with them across one.
 always @(posedge core_clk) begin
-    if (!core_rst_n) begin
-        restart_armed <= 1'b1;
-        acknowledge_seen <= 1'b0;
-        count_hold <= 1'b0;
-    end else begin
-        if (!lane_reset_core_n)
-            restart_armed <= 1'b1;
-        else if (!acknowledge_core)
-            restart_armed <= 1'b0;
-        acknowledge_seen <= acknowledge_core;
-        count_hold <= restart_armed && acknowledge_seen;
-    end
+    restart_seen <= restart_core;
+    count_hold <= restart_seen;
 end
 
 // packets cut before the core side took their first word
