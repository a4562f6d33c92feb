B0 testbench: the directed runs of the tally change

The threshold run gains a phase, also run alone as small_queue, with requests
to queues below 16 cells at thresholds of 0 and 7, at exactly 15, 16 and 17
cells, and on a count whose pending decrements take it below 16 (FIGURE
small_queue_admits and small_queue_misses). It fails on A0. The bench of B0
without the bank change (the A0 banks with the B0 tally) is A0's with this
patch alone; eco/b0_bench_reclaim.patch adds the bank change's runs.

--- a/tb/pbm_tb.sv
+++ b/tb/pbm_tb.sv
@@ -2090,7 +2090,7 @@
     ring_sync();
     if (count[queue] != CELLS >> 7 || drops[queue] != 1) fail($sformatf("threshold case gave count %0d drops %0d in the model", count[queue], drops[queue]));
 
-    note("shift 15 drops every request, shift 0 compares against all free cells");
+    note("shift 15 leaves only the floor of 16 cells, shift 0 compares against all free cells");
     reserve(8 * 3 + 5, 1, 2);
     reserve(8 * 3 + 6, 63, 2);
     reserve(8 * 3 + 6, 63, 2);
@@ -2158,6 +2158,7 @@
     reg_check(32'h0001_0000 + queue * 4 + 1);
     reg_check(32'h0001_0000 + queue * 4 + 2);
     ring_sync();
+    small_queues();
     return_pool();
     settle_and_check(40);
   endtask
@@ -2962,6 +2963,138 @@
     end_run(1);
   endtask
 
+  // Requests to one queue, each planned on the verdicts before it. A request
+  // is admitted below the class threshold or below 16 cells, whichever is higher.
+  task automatic small_burst(int queue, int sizes [$], int gap, ref int admits, ref int misses);
+    int threshold = free_count() >> shift[queue % CLASSES];
+    int planned = count[queue];
+    int expected [$];
+    int floor_only [$];
+    adm_c burst [$];
+    longint either = verdicts_either;
+    string seen = "";
+    string wanted = "";
+    bit bad = 0;
+    foreach (sizes[i]) begin
+      adm_c a = new;
+      bit admit = planned < threshold || planned < SMALL_QUEUE;
+      a.queue = queue;
+      a.port = 5;
+      a.cells = sizes[i];
+      a.gap = i == 0 ? 0 : gap;
+      a.observed = -1;
+      burst.push_back(a);
+      adm_fifo.push_back(a);
+      expected.push_back(admit);
+      floor_only.push_back(admit && planned >= threshold);
+      if (admit) planned += sizes[i];
+    end
+    wait_verdicts();
+    foreach (burst[i]) begin
+      seen = {seen, $sformatf(" %0d", burst[i].observed)};
+      wanted = {wanted, $sformatf(" %0d", expected[i])};
+      if (burst[i].observed != expected[i]) bad = 1;
+      if (floor_only[i] && burst[i].observed == 1) admits++;
+    end
+    note($sformatf("queue %0d against a threshold of %0d: verdicts%s, expected%s; count %0d", queue, threshold, seen, wanted, count[queue]));
+    if (bad) begin
+      misses++;
+      fail($sformatf("queue %0d: verdicts%s, expected%s", queue, seen, wanted));
+    end
+    if (verdicts_either != either) fail($sformatf("queue %0d: %0d verdicts were open to either answer", queue, verdicts_either - either));
+    for (int f = 0; f < 3; f++) reg_check(32'h0001_0000 + queue * 4 + f);
+    ring_sync();
+  endtask
+
+  // A queue holding fewer than 16 cells is admitted whatever its threshold,
+  // and one holding 16 or more is judged by the threshold alone.
+  task automatic small_queues();
+    int low_class = 4;
+    int mid_class = 2;
+    int queue = 8 * 30 + low_class;
+    int held_queue = 8 * 33 + low_class;
+    int other = -1;
+    int ones [$];
+    int cells [$];
+    adm_c pair [2];
+    int admits = 0;
+    int misses = 0;
+    longint either;
+    reg_write(32'h0002_0000 + low_class, 15);
+    reg_write(32'h0002_0000 + mid_class, 10);
+    reg_write(32'h0002_0008, 32'h3FFF);
+    ring_sync();
+    wait_pool(48);
+    alloc_enable = 0;
+    wait_cycles(2 * SAMPLE_LAG);
+
+    note("threshold 0: one-cell requests back to back from 0 to 15 cells, then 2 cells at 15 and one at 17");
+    for (int i = 0; i < 15; i++) ones.push_back(1);
+    ones.push_back(2);
+    ones.push_back(1);
+    small_burst(queue, ones, 1, admits, misses);
+    note("threshold 0: one-cell requests from 0 to 16 cells, two cycles apart");
+    ones.delete();
+    for (int i = 0; i < 17; i++) ones.push_back(1);
+    small_burst(queue + 8, ones, 2, admits, misses);
+    note($sformatf("threshold %0d: three-cell requests from 0 to 18 cells", free_count() >> 10));
+    ones.delete();
+    for (int i = 0; i < 7; i++) ones.push_back(3);
+    small_burst(8 * 31 + mid_class, ones, 1, admits, misses);
+
+    // Three transmits of a queue at 18 cells wait in its pending count while
+    // requests to another queue of its tally macro hold the macro. The queue
+    // then holds 15 cells, less than its count alone.
+    note("threshold 0: a queue at 18 cells with 3 transmit decrements pending");
+    for (int q = 0; q < QUEUES - 1 && other < 0; q++) begin
+      if (q % CLASSES != low_class && tally_macro(q) == tally_macro(held_queue)) other = q;
+    end
+    ones.delete();
+    for (int i = 0; i < 15; i++) ones.push_back(1);
+    ones.push_back(3);
+    small_burst(held_queue, ones, 1, admits, misses);
+    for (int i = 0; i < 3; i++) cells.push_back(take_cell(-1));
+    link_chain(cells, 2, 5);
+    wait_links();
+    wait_cycles(2 * SAMPLE_LAG);
+    either = verdicts_either;
+    foreach (cells[i]) send_tx(i % 2, cells[i], held_queue, 5, 0);
+    for (int i = 0; i < 40; i++) begin
+      adm_c a = new;
+      a.queue = other;
+      a.port = 6;
+      a.cells = 1;
+      adm_fifo.push_back(a);
+    end
+    for (int i = 0; i < 2; i++) begin
+      pair[i] = new;
+      pair[i].queue = held_queue;
+      pair[i].port = 5;
+      pair[i].cells = 1;
+      pair[i].gap = 1;
+      pair[i].observed = -1;
+      adm_fifo.push_back(pair[i]);
+    end
+    wait_verdicts();
+    note($sformatf("queue %0d at 18 cells less 3 pending, threshold 0: verdicts %0d %0d, expected 1 0", held_queue, pair[0].observed, pair[1].observed));
+    if (pair[0].observed == 1) admits++;
+    if (pair[0].observed != 1 || pair[1].observed != 0) begin
+      misses++;
+      fail($sformatf("queue %0d with 3 pending decrements: verdicts %0d %0d, expected 1 0", held_queue, pair[0].observed, pair[1].observed));
+    end
+    if (verdicts_either != either) fail($sformatf("queue %0d: %0d verdicts were open to either answer", held_queue, verdicts_either - either));
+    for (int f = 0; f < 4; f++) reg_check(32'h0001_0000 + held_queue * 4 + f);
+    ring_sync();
+    foreach (cells[i]) send_tx(i % 2, cells[i], held_queue, 5, 0);
+    wait_idle(500);
+
+    $display("FIGURE small_queue_admits %0d", admits);
+    $display("FIGURE small_queue_misses %0d", misses);
+    reg_write(32'h0002_0000 + low_class, 1);
+    reg_write(32'h0002_0000 + mid_class, 1);
+    ring_sync();
+  endtask
+
   // Requests of 10 cells to one queue just under its threshold are taken at a
   // fixed spacing. Each verdict must see the outcome of every earlier one.
   task automatic burst_at_threshold(int queue, int below, int requests, int gap, ref int misses);
@@ -4091,6 +4224,10 @@
       "latency": run_latency();
       "multicast": run_multicast();
       "threshold": run_threshold();
+      "small_queue": begin
+        small_queues();
+        end_run(0);
+      end
       "config": run_config();
       "parity": run_parity();
       "core_reset": run_core_reset();
