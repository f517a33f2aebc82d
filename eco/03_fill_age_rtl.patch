diff -ruN a/rtl/top/dump_collector.sv b/rtl/top/dump_collector.sv
--- a/rtl/top/dump_collector.sv
+++ b/rtl/top/dump_collector.sv
@@ -211,13 +211,20 @@
   // --------------------------------------------------------------------------
   // Fill age and report window
   // --------------------------------------------------------------------------
-  assign delivery_seen = epoch_waiting && epoch_delivered;
+  // The epoch port captures the strobe at edge A and presents the acceptance
+  // for the quarter cycle after it, so the collector takes it one edge late,
+  // at A + 1. The age it loads there is the one that A's 1 has reached, 2.
+  // The epoch waits from A on, so a tagged sample that has left the west
+  // register by A + 1 is a delivery at A + 1, which restarts the age at 1.
+  assign delivery_seen = (epoch_waiting || epoch_accepted) && epoch_delivered;
 
   always_ff @(posedge clk_qtr) begin
     if (core_reset)
       fill_age <= '0;
-    else if (epoch_accepted || delivery_seen)
+    else if (delivery_seen)
       fill_age <= 16'd1;
+    else if (epoch_accepted)
+      fill_age <= 16'd2;
     else if (fill_age != AGE_LIMIT)
       fill_age <= fill_age + 16'd1;
   end
@@ -226,7 +233,7 @@
     if (core_reset)
       epoch_waiting <= 1'b0;
     else if (epoch_accepted)
-      epoch_waiting <= 1'b1;
+      epoch_waiting <= ~epoch_delivered;
     else if (epoch_delivered)
       epoch_waiting <= 1'b0;
   end
