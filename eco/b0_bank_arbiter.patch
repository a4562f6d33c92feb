B0 bank arbiter: transmit and reclaim take turns

In every bank, a transmit decrement and a late-drop reclaim that wait in the
same traffic slot are granted in turn, in place of A0's fixed transmit
priority. One new flop, reclaim_turn, is cleared by reset and inverts at each
such contest. A slot in which only one source waits leaves it as it is. The
arbiter still works in its own stage from the registered request flags, and
the two transmit ports still alternate between themselves.

Size, from make b0-gates: the flow maps the arbiter as a module of its own,
and that module grows from 21 to 30 cells, one flop and 8 gates (net of XOR2,
AND3, AOI211, two OA211 and two OR2 added and of OAI21, OA21, NOR2 and OR5
taken out, with two more buffers). On the spare types (NAND2, NOR2, AOI21,
OAI21, XOR2 and INV) the change takes about 15 gates and one spare flop.

--- a/rtl/pbm_bank_arbiter.sv
+++ b/rtl/pbm_bank_arbiter.sv
@@ -27,6 +27,10 @@
   logic reclaim_request;
   logic traffic_slot;
   logic tx1_turn;
+  logic transmit_request;
+  logic contest;
+  logic reclaim_turn;
+  logic reclaim_first;
 
   assign tx0_request = tx0_arrived | tx0_queued;
   assign tx1_request = tx1_arrived | tx1_queued;
@@ -37,10 +41,13 @@
   assign grant_pop = pop_request & ~config_urgent;
   assign traffic_slot = ~config_urgent & ~pop_request;
 
-  // alternate the transmit ports, reclaim only when neither waits
-  assign grant_tx0 = traffic_slot & tx0_request & (~tx1_request | ~tx1_turn);
-  assign grant_tx1 = traffic_slot & tx1_request & (~tx0_request | tx1_turn);
-  assign grant_reclaim = traffic_slot & reclaim_request & ~tx0_request & ~tx1_request;
+  // alternate the transmit ports, and transmit with reclaim when both wait
+  assign transmit_request = tx0_request | tx1_request;
+  assign contest = traffic_slot & transmit_request & reclaim_request;
+  assign reclaim_first = reclaim_request & reclaim_turn;
+  assign grant_tx0 = traffic_slot & ~reclaim_first & tx0_request & (~tx1_request | ~tx1_turn);
+  assign grant_tx1 = traffic_slot & ~reclaim_first & tx1_request & (~tx0_request | tx1_turn);
+  assign grant_reclaim = traffic_slot & reclaim_request & (~transmit_request | reclaim_turn);
 
   // remember which port goes next
   always_ff @(posedge clk) begin
@@ -53,4 +60,13 @@
     end
   end
 
+  // take turns between transmit and reclaim at each contest
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reclaim_turn <= 1'b0;
+    end else begin
+      reclaim_turn <= reclaim_turn ^ contest;
+    end
+  end
+
 endmodule
