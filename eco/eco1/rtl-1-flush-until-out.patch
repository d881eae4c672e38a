--- a/rtl/tce_tri.sv
+++ b/rtl/tce_tri.sv
@@ -46,6 +46,7 @@
   } tag_t;
 
   localparam int STARVE_LIMIT = 24;
+  localparam int FLUSH_ADVANCES = LAST_STAGE + 1;
 
   logic                   advance;
   logic                   advance_next;
@@ -60,6 +61,8 @@
   logic                   entry_taken_last;
   logic                   output_moving;
   logic                   flushing;
+  logic                   flush_start;
+  logic [4:0]             flush_left;
   logic [LAST_STAGE:1]    valid;
 
   logic [18:0]            entry_position;
@@ -128,9 +131,23 @@
   assign occupied = entry_valid | (valid != '0) | entry_taken;
   assign starved = (starve == 5'(STARVE_LIMIT));
   assign newest_last_next = entry_taken ? entry_taken_last : newest_last;
-  assign flushing = occupied & output_moving & (newest_last_next | starved);
+  assign flush_start = occupied & (newest_last_next | starved);
+  assign flushing = occupied & output_moving & (flush_start | (flush_left != 5'd0));
   assign advance_next = room_next & (feed_next | flushing);
 
+  // A flush, once started, owes every entry then inside the advances that
+  // take it out. New input doesn't end it, since a stall that paused the
+  // flush would otherwise strand those entries until more input came.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_left <= 5'd0;
+    end else if (flush_start) begin
+      flush_left <= 5'(FLUSH_ADVANCES);
+    end else if (advance_next && flush_left != 5'd0) begin
+      flush_left <= flush_left - 5'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       starve <= 5'd0;
