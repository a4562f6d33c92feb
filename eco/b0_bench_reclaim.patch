B0 testbench: the directed runs of the bank change, applied after b0_bench.patch

The run reclaim measures the share of one bank's decrements that go to reclaim
while transmit events for the bank wait in every cycle (FIGURE reclaim_share);
the backpressure run ends with the same phase, so that B0's bench keeps A0's
twelve runs (the limits allow twelve). It fails on A0's banks, so B0 without
the bank change leaves this patch out.

--- a/tb/pbm_tb.sv
+++ b/tb/pbm_tb.sv
@@ -2814,6 +2814,9 @@
     incast();
     return_pool();
     settle_and_check(16);
+    reclaim_phase();
+    return_pool();
+    settle_and_check(16);
   endtask
 
   task automatic run_hazards();
@@ -3095,6 +3098,101 @@
     ring_sync();
   endtask
 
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
@@ -4228,6 +4326,7 @@
         small_queues();
         end_run(0);
       end
+      "reclaim": run_reclaim();
       "config": run_config();
       "parity": run_parity();
       "core_reset": run_core_reset();
