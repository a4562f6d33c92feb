B0 testbench: directed runs for both changes

The run reclaim measures the share of one bank's decrements that go to reclaim
while transmit events for the bank wait in every cycle (FIGURE reclaim_share);
the backpressure run ends with the same phase, so that B0's bench keeps A0's
twelve runs (the limits allow twelve). The threshold run gains a phase, also
run alone as small_queue, with requests to queues below 16 cells at
thresholds of 0 and 7, at exactly 15, 16 and 17 cells, and on a count whose
pending decrements take it below 16 (FIGURE small_queue_admits and
small_queue_misses). Both fail on A0.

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
@@ -2813,6 +2814,9 @@
     incast();
     return_pool();
     settle_and_check(16);
+    reclaim_phase();
+    return_pool();
+    settle_and_check(16);
   endtask
 
   task automatic run_hazards();
@@ -2962,6 +2966,233 @@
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
+  // Both ports send transmit events for cells of bank 0 in every cycle, while
+  // late drops of chains in bank 0 keep all four walk slots busy. Once the
+  // fourth drop is taken, every later drop is taken when a walk ends, so the
+  // walks that ended give the reclaims that the bank granted.
+  task automatic reclaim_phase();
+    int tx_queue = 8 * 40 + 1;
+    int drop_queue = 8 * 44 + 2;
+    int port = 12;
+    int chain_length = 4;
+    int chain_copies = 127;
+    int tx_copies = 100;
+    int tx_cells [$];
+    int chains [4][$];
+    int one [$];
+    int walks_sent = 0;
+    int walks_taken;
+    longint drops_start;
+    longint start = -1;
+    longint stop;
+    longint tx_start;
+    longint walks_start;
+    int reclaims;
+    int transmits;
+    real share;
+    pool_max = 160;
+    wait_pool(160);
+    alloc_enable = 0;
+    for (int i = 0; i < 8; i++) tx_cells.push_back(take_cell(0));
+    for (int c = 0; c < 4; c++) begin
+      for (int i = 0; i < chain_length; i++) chains[c].push_back(take_cell(0));
+    end
+    if (tx_cells.size() != 8 || tx_cells[7] < 0 || chains[3][chain_length - 1] < 0) fail("not enough cells of bank 0 in the pool");
+    reserve(tx_queue, 8 * tx_copies, port);
+    reserve(drop_queue, 4 * chain_copies * chain_length, port);
+    wait_verdicts();
+    foreach (tx_cells[i]) begin
+      one.delete();
+      one.push_back(tx_cells[i]);
+      link_chain(one, tx_copies, port);
+    end
+    for (int c = 0; c < 4; c++) link_chain(chains[c], chain_copies, port);
+    wait_links();
+    wait_cycles(10);
+
+    note($sformatf("%0d transmit events on each port for 8 cells of bank 0, with walks of %0d cells in bank 0", 4 * tx_copies, chain_length));
+    for (int i = 0; i < 8 * tx_copies; i++) send_tx(i % 2, tx_cells[i % 8], tx_queue, port, 0);
+    wait_cycles(40);
+    drops_start = drops_done;
+    arm("the transmit events", 20000);
+    while (tx_fifo[0].size() > 0 || tx_fifo[1].size() > 0 || tx_busy[0] || tx_busy[1]) begin
+      while (drop_fifo.size() < 2 && walks_sent < 4 * chain_copies) begin
+        send_drop(chains[walks_sent % 4][0], drop_queue, port, chain_length, 0);
+        walks_sent++;
+      end
+      step();
+      if (start < 0 && drops_done - drops_start == 4) begin
+        start = cycle;
+        tx_start = tx_done;
+        walks_start = drops_done;
+      end
+    end
+    disarm();
+    stop = cycle;
+    walks_taken = int'(drops_done - walks_start);
+    reclaims = walks_taken * chain_length;
+    transmits = int'(tx_done - tx_start);
+    share = reclaims + transmits == 0 ? 0.0 : real'(reclaims) / (reclaims + transmits);
+    note($sformatf("over %0d cycles: %0d transmit events and %0d walks of %0d cells ended, so %0d reclaims", stop - start, transmits, walks_taken, chain_length, reclaims));
+    $display("FIGURE reclaim_share %0.3f", share);
+    if (share < 0.38) fail($sformatf("reclaim took %0.3f of the bank's decrements while transmits waited in every cycle", share));
+
+    // walk the chains' other copies with the bank to themselves
+    arm("the rest of the walks", 20000);
+    while (walks_sent < 4 * chain_copies) begin
+      while (drop_fifo.size() < 2 && walks_sent < 4 * chain_copies) begin
+        send_drop(chains[walks_sent % 4][0], drop_queue, port, chain_length, 0);
+        walks_sent++;
+      end
+      step();
+    end
+    disarm();
+    wait_idle(20000);
+    wait_cycles(SETTLE_WALK);
+    reg_check(32'h0001_0000 + tx_queue * 4);
+    reg_check(32'h0001_0000 + drop_queue * 4);
+    reg_check(32'h0001_0000 + drop_queue * 4 + 2);
+    reg_check(32'h0002_0040 + port);
+    ring_sync();
+  endtask
+
+  task automatic run_reclaim();
+    reclaim_phase();
+    end_run(1);
+  endtask
+
   // Requests of 10 cells to one queue just under its threshold are taken at a
   // fixed spacing. Each verdict must see the outcome of every earlier one.
   task automatic burst_at_threshold(int queue, int below, int requests, int gap, ref int misses);
@@ -4083,6 +4314,11 @@
       "latency": run_latency();
       "multicast": run_multicast();
       "threshold": run_threshold();
+      "small_queue": begin
+        small_queues();
+        end_run(0);
+      end
+      "reclaim": run_reclaim();
       "config": run_config();
       "parity": run_parity();
       "core_reset": run_core_reset();
