Release 1.2: LATE_DROPS, SENT and UNROUTED[N] are cleared by a read as well as a write.

diff -ru a/rtl/barito_er_ahb.v b/rtl/barito_er_ahb.v
--- a/rtl/barito_er_ahb.v
+++ b/rtl/barito_er_ahb.v
@@ -144,7 +144,7 @@
 
   // UNROUTED COUNTERS
 
-  wire [127:0] unrouted_next;
+  wire [127:0] unrouted_counted;
 
   genvar port;
   generate
@@ -153,16 +153,19 @@
 
       reg  [31:0] count;
       wire [31:0] count_plus_one = count + 32'd1;
-      wire clear = top_write & (index == INDEX);
+      wire clear = top_access & (index == INDEX);
 
-      // A clearing write wins over an increment in the same cycle.
-      assign unrouted_next[32*port +: 32] = clear ? 32'd0 : unrouted[port] ? count_plus_one : count;
+      // A read returns the count with the event of its own cycle, and then clears it. A clearing
+      // write wins over an increment in the same cycle.
+      assign unrouted_counted[32*port +: 32] = unrouted[port] ? count_plus_one : count;
 
       always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           count <= 32'd0;
+        end else if (clear) begin
+          count <= 32'd0;
         end else begin
-          count <= unrouted_next[32*port +: 32];
+          count <= unrouted_counted[32*port +: 32];
         end
       end
     end
@@ -170,7 +173,8 @@
 
   // TOP READ DATA
 
-  // Time, error and counters are read as they will be in the cycle in which the data phase ends.
+  // Time, error and the unrouted counts are read as they will be in the cycle in which the data phase
+  // ends, a count before the clear of its read.
   reg [31:0] top_value;
 
   always @* begin
@@ -181,10 +185,10 @@
       4'd3: top_value = {16'd0, divider};
       4'd4: top_value = {20'd0, error_next};
       4'd6: top_value = {4'd0, macro_fail, 13'd0, bist_fail, bist_done, bist_busy};
-      4'd8: top_value = unrouted_next[31:0];
-      4'd9: top_value = unrouted_next[63:32];
-      4'd10: top_value = unrouted_next[95:64];
-      4'd11: top_value = unrouted_next[127:96];
+      4'd8: top_value = unrouted_counted[31:0];
+      4'd9: top_value = unrouted_counted[63:32];
+      4'd10: top_value = unrouted_counted[95:64];
+      4'd11: top_value = unrouted_counted[127:96];
       default: top_value = 32'd0;
     endcase
   end
diff -ru a/rtl/barito_link_cfg.v b/rtl/barito_link_cfg.v
--- a/rtl/barito_link_cfg.v
+++ b/rtl/barito_link_cfg.v
@@ -104,18 +104,20 @@
     end
   end
 
-  wire clear_late_drops = register_op & write_q & (address_q[1:0] == 2'd0);
-  wire clear_sent = register_op & write_q & (address_q[1:0] == 2'd1);
+  // A read or a write of a counter clears it in the cycle in which rdata_q samples it.
+  wire clear_late_drops = register_op & (address_q[1:0] == 2'd0);
+  wire clear_sent = register_op & (address_q[1:0] == 2'd1);
 
   reg [31:0] late_drops;
   reg [31:0] sent;
 
-  // A clearing write wins over an increment in the same cycle.
+  // A read keeps the increment of its own cycle, which the value read does not hold, so no event
+  // is lost or counted twice. A clearing write wins over that increment.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       late_drops <= 32'd0;
     end else if (clear_late_drops) begin
-      late_drops <= 32'd0;
+      late_drops <= write_q ? 32'd0 : {30'd0, late_increment};
     end else begin
       late_drops <= late_drops + {30'd0, late_increment};
     end
@@ -125,7 +127,7 @@
     if (!rst_n) begin
       sent <= 32'd0;
     end else if (clear_sent) begin
-      sent <= 32'd0;
+      sent <= write_q ? 32'd0 : {31'd0, sent_increment};
     end else if (sent_increment) begin
       sent <= sent + 32'd1;
     end
