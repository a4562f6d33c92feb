B0 reference model: a queue below 16 cells is admitted whatever its class
threshold and port limit, and from 16 cells on both decide as in A0

--- a/tb/pbm_model.sv
+++ b/tb/pbm_model.sv
@@ -12,6 +12,9 @@
   // admission samples events older than this many cycles for certain
   localparam int SAMPLE_LAG = 16;
 
+  // a queue below this count is admitted whatever its threshold and port limit
+  localparam int SMALL_QUEUE = 16;
+
   // cycles within which a decrement has freed its cell inside the block
   localparam int SETTLE_TX = 48;
   localparam int SETTLE_WALK = 400;
@@ -405,8 +408,10 @@
     count_span = window(count[queue], count_log[queue], t);
     free_span = window(free_count(), free_log, t);
     port_span = window(port_count[port], port_log[port], t);
-    admit_surely = count_span.high < (free_span.low >> sh) && port_span.high < port_limit;
-    drop_surely = count_span.low >= (free_span.high >> sh) || port_span.low >= port_limit;
+    admit_surely = count_span.high < SMALL_QUEUE
+                   || (count_span.high < (free_span.low >> sh) && port_span.high < port_limit);
+    drop_surely = count_span.low >= SMALL_QUEUE
+                  && (count_span.low >= (free_span.high >> sh) || port_span.low >= port_limit);
     if (admit_surely) begin
       return 1;
     end
