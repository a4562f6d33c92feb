B0 reference model: the admission rule with its floor of 16 cells

--- a/tb/pbm_model.sv
+++ b/tb/pbm_model.sv
@@ -12,6 +12,9 @@
   // admission samples events older than this many cycles for certain
   localparam int SAMPLE_LAG = 16;
 
+  // a queue below this count is admitted whatever its threshold
+  localparam int SMALL_QUEUE = 16;
+
   // cycles within which a decrement has freed its cell inside the block
   localparam int SETTLE_TX = 48;
   localparam int SETTLE_WALK = 400;
@@ -355,6 +358,13 @@
     end
   endfunction
 
+  // queue limit for a free count: the class threshold, at least SMALL_QUEUE
+  function automatic int queue_limit(int free, int sh);
+    /*verilator no_inline_task*/
+    int threshold = free >> sh;
+    return threshold < SMALL_QUEUE ? SMALL_QUEUE : threshold;
+  endfunction
+
   // admission rule: 0 drop, 1 admit, 2 either; count span returned for the watermark
   function automatic int admission_rule(int queue, int port, longint t, output span_t count_span);
     span_t free_span;
@@ -368,8 +378,8 @@
     count_span = window(count[queue], count_log[queue], t);
     free_span = window(free_count(), free_log, t);
     port_span = window(port_count[port], port_log[port], t);
-    admit_surely = count_span.high < (free_span.low >> sh) && port_span.high < port_limit;
-    drop_surely = count_span.low >= (free_span.high >> sh) || port_span.low >= port_limit;
+    admit_surely = count_span.high < queue_limit(free_span.low, sh) && port_span.high < port_limit;
+    drop_surely = count_span.low >= queue_limit(free_span.high, sh) || port_span.low >= port_limit;
     if (admit_surely) begin
       return 1;
     end
