B0 testbench: the directed runs of the tally change

The threshold run gains a phase, also run alone as small_queue, that sends
requests to queues below 16 cells with the port limit at 0, where A0 and a
B0 that floors only the threshold refuse every request. The phase covers a
class threshold near half the cells, of 7 and of 0, counts of exactly 15, 16
and 17 cells, a count whose pending decrements take it below 16, a port at
its limit of 3 against a queue of 15 cells, and no cell free (FIGURE
small_queue_admits and small_queue_misses). It fails on A0. The bench of B0
without the bank change (the A0 banks with the B0 tally) is A0's with this
patch alone; eco/b0_bench_reclaim.patch adds the bank change's runs.

--- a/tb/pbm_tb.sv
+++ b/tb/pbm_tb.sv
@@ -2155,7 +2155,7 @@
     ring_sync();
     if (count[queue] != CELLS >> 7 || drops[queue] != 1) fail($sformatf("threshold case gave count %0d drops %0d in the model", count[queue], drops[queue]));
 
-    note("shift 15 drops every request, shift 0 compares against all free cells");
+    note("shift 15 admits only a queue below 16 cells, shift 0 compares against all free cells");
     reserve(8 * 3 + 5, 1, 2);
     reserve(8 * 3 + 6, 63, 2);
     reserve(8 * 3 + 6, 63, 2);
@@ -2223,6 +2223,7 @@
     reg_check(32'h0001_0000 + queue * 4 + 1);
     reg_check(32'h0001_0000 + queue * 4 + 2);
     ring_sync();
+    small_queues();
     return_pool();
     settle_and_check(40);
   endtask
@@ -3027,6 +3028,227 @@
     end_run(1);
   endtask
 
+  // Requests to one queue, each planned on the verdicts before it. A request
+  // is admitted below 16 cells whatever the threshold and the port limit, and
+  // from 16 cells on only below both, as in A0.
+  task automatic small_burst(int queue, int sizes [$], int ports [$], int gap, ref int admits, ref int misses);
+    int threshold = free_count() >> shift[queue % CLASSES];
+    int planned = count[queue];
+    int expected [$];
+    int small_only [$];
+    adm_c burst [$];
+    longint either = verdicts_either;
+    string seen = "";
+    string wanted = "";
+    bit bad = 0;
+    foreach (sizes[i]) begin
+      adm_c a = new;
+      bit limits_pass = planned < threshold && port_count[ports[i]] < port_limit;
+      bit admit = planned < SMALL_QUEUE || limits_pass;
+      a.queue = queue;
+      a.port = ports[i];
+      a.cells = sizes[i];
+      a.gap = i == 0 ? 0 : gap;
+      a.observed = -1;
+      burst.push_back(a);
+      adm_fifo.push_back(a);
+      expected.push_back(admit);
+      small_only.push_back(admit && !limits_pass);
+      if (admit) planned += sizes[i];
+    end
+    wait_verdicts();
+    foreach (burst[i]) begin
+      seen = {seen, $sformatf(" %0d", burst[i].observed)};
+      wanted = {wanted, $sformatf(" %0d", expected[i])};
+      if (burst[i].observed != expected[i]) bad = 1;
+      if (small_only[i] && burst[i].observed == 1) admits++;
+      if (i > 0 && burst[i].accepted - burst[i - 1].accepted != gap) begin
+        fail($sformatf("queue %0d: request %0d taken %0d cycles after the one before, planned %0d", queue, i + 1, burst[i].accepted - burst[i - 1].accepted, gap));
+      end
+    end
+    note($sformatf("queue %0d against a threshold of %0d and a port limit of %0d: verdicts%s, expected%s; count %0d, drops %0d",
+                   queue, threshold, port_limit, seen, wanted, count[queue], drops[queue]));
+    if (bad) begin
+      misses++;
+      fail($sformatf("queue %0d: verdicts%s, expected%s", queue, seen, wanted));
+    end
+    if (verdicts_either != either) fail($sformatf("queue %0d: %0d verdicts were open to either answer", queue, verdicts_either - either));
+    for (int f = 0; f < 3; f++) reg_check(32'h0001_0000 + queue * 4 + f);
+    ring_sync();
+  endtask
+
+  // n requests of one size from one port, added to a burst
+  function automatic void add_requests(ref int sizes [$], ref int ports [$], input int n, input int cells, input int port);
+    repeat (n) begin
+      sizes.push_back(cells);
+      ports.push_back(port);
+    end
+  endfunction
+
+  // write PORT_LIMIT and let every operand settle
+  task automatic set_port_limit(int limit);
+    reg_write(32'h0002_0008, limit);
+    ring_sync();
+    wait_cycles(2 * SAMPLE_LAG);
+  endtask
+
+  // A queue holding fewer than 16 cells is admitted whatever its threshold and
+  // the port limit, and one holding 16 or more is judged by both as in A0. The
+  // port limit stays at 0 unless a case sets it, so that only the queue's own
+  // count can admit.
+  task automatic small_queues();
+    int low_class = 4;
+    int mid_class = 2;
+    int high_class = 7;
+    int fresh_queue = 8 * 47 + 1;
+    int queue = 8 * 30 + low_class;
+    int held_queue = 8 * 33 + low_class;
+    int limit_queue = 8 * 35 + high_class;
+    int empty_queue = 8 * 37 + low_class;
+    int limit_port = 20;
+    int free_port = 21;
+    int other = -1;
+    int sizes [$];
+    int ports [$];
+    int cells [$];
+    adm_c pair [2];
+    int admits = 0;
+    int misses = 0;
+    longint either;
+
+    // Shifts keep their reset value of 1 in the run alone, so the threshold
+    // is near half the cells while the port limit refuses every request.
+    note("port limit 0, threshold high: 20 one-cell requests back to back to an empty queue");
+    arm("ing_adm_ready", 1000);
+    while (!ing_adm_ready) step();
+    disarm();
+    reg_write(32'h0002_0008, 0);
+    ring_sync();
+    wait_cycles(24);
+    if (count[fresh_queue] != 0) fail($sformatf("queue %0d already holds %0d cells", fresh_queue, count[fresh_queue]));
+    add_requests(sizes, ports, 20, 1, 3);
+    small_burst(fresh_queue, sizes, ports, 1, admits, misses);
+    if (count[fresh_queue] != 16 || drops[fresh_queue] != 4) fail($sformatf("queue %0d: model count %0d drops %0d, expected 16 and 4", fresh_queue, count[fresh_queue], drops[fresh_queue]));
+
+    reg_write(32'h0002_0000 + low_class, 15);
+    reg_write(32'h0002_0000 + mid_class, 10);
+    ring_sync();
+    wait_pool(48);
+    alloc_enable = 0;
+    wait_cycles(2 * SAMPLE_LAG);
+
+    note("threshold 0: one-cell requests back to back from 0 to 15 cells, then 2 cells at 15 and one at 17");
+    sizes.delete();
+    ports.delete();
+    add_requests(sizes, ports, 15, 1, 5);
+    add_requests(sizes, ports, 1, 2, 5);
+    add_requests(sizes, ports, 1, 1, 5);
+    small_burst(queue, sizes, ports, 1, admits, misses);
+    note("threshold 0: one-cell requests from 0 to 16 cells, two cycles apart");
+    sizes.delete();
+    ports.delete();
+    add_requests(sizes, ports, 17, 1, 5);
+    small_burst(queue + 8, sizes, ports, 2, admits, misses);
+    note($sformatf("threshold %0d: three-cell requests from 0 to 18 cells", free_count() >> 10));
+    sizes.delete();
+    ports.delete();
+    add_requests(sizes, ports, 7, 3, 5);
+    small_burst(8 * 31 + mid_class, sizes, ports, 1, admits, misses);
+
+    // Three transmits of a queue at 18 cells wait in its pending count while
+    // requests to another queue of its tally macro hold the macro. The queue
+    // then holds 15 cells, less than its count alone.
+    note("threshold 0: a queue at 18 cells with 3 transmit decrements pending");
+    for (int q = 0; q < QUEUES - 1 && other < 0; q++) begin
+      if (q % CLASSES != low_class && tally_macro(q) == tally_macro(held_queue)) other = q;
+    end
+    sizes.delete();
+    ports.delete();
+    add_requests(sizes, ports, 15, 1, 5);
+    add_requests(sizes, ports, 1, 3, 5);
+    small_burst(held_queue, sizes, ports, 1, admits, misses);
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
+    // Port limit_port holds 3 linked cells against a limit of 3, and the
+    // queue is filled to 15 from a port below the limit. The queue's class
+    // threshold is near half the cells.
+    note("port at its limit of 3: 2 cells at 15, then one cell at 17 from that port and from another");
+    cells.delete();
+    for (int i = 0; i < 3; i++) cells.push_back(take_cell(-1));
+    link_chain(cells, 1, limit_port);
+    wait_links();
+    set_port_limit(3);
+    reserve(limit_queue, 15, free_port);
+    wait_verdicts();
+    wait_cycles(2 * SAMPLE_LAG);
+    if (port_count[limit_port] != 3 || port_count[free_port] != 0 || count[limit_queue] != 15) begin
+      fail($sformatf("ports %0d and %0d hold %0d and %0d cells and queue %0d %0d in the model, expected 3, 0 and 15",
+                     limit_port, free_port, port_count[limit_port], port_count[free_port], limit_queue, count[limit_queue]));
+    end
+    sizes.delete();
+    ports.delete();
+    add_requests(sizes, ports, 1, 2, limit_port);
+    add_requests(sizes, ports, 1, 1, limit_port);
+    add_requests(sizes, ports, 1, 1, free_port);
+    small_burst(limit_queue, sizes, ports, 1, admits, misses);
+    reg_check(32'h0002_0040 + limit_port);
+    ring_sync();
+    send_drop(cells[0], DISCARD_QUEUE, limit_port, 3, 0);
+    wait_idle(1000);
+    wait_cycles(SETTLE_WALK + 20);
+
+    note("no cell free, shift 15, port limit 0: one-cell requests from 0 to 17 cells");
+    take_every_cell();
+    set_port_limit(0);
+    if (count[empty_queue] != 0) fail($sformatf("queue %0d already holds %0d cells", empty_queue, count[empty_queue]));
+    sizes.delete();
+    ports.delete();
+    add_requests(sizes, ports, 18, 1, 3);
+    small_burst(empty_queue, sizes, ports, 1, admits, misses);
+    return_pool();
+    pool_max = 48;
+
+    $display("FIGURE small_queue_admits %0d", admits);
+    $display("FIGURE small_queue_misses %0d", misses);
+    reg_write(32'h0002_0000 + low_class, 1);
+    reg_write(32'h0002_0000 + mid_class, 1);
+    reg_write(32'h0002_0008, 32'h3FFF);
+    ring_sync();
+  endtask
+
   // Requests of 10 cells to one queue just under its threshold are taken at a
   // fixed spacing. Each verdict must see the outcome of every earlier one.
   task automatic burst_at_threshold(int queue, int below, int requests, int gap, ref int misses);
@@ -4191,6 +4413,10 @@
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
