B0 tally: a queue of fewer than 16 cells is always admitted

The compare stage admits a request whose queue holds fewer than 16 cells,
whatever the class threshold and the ingress-port limit. A queue of 16 cells
or more is judged by the threshold and the port limit as in A0. The rule
serves the next stepping's lossless class.

The rule reads the operand that the verdict already compares, the queue count
less its pending transmit decrements: pick_base, or pick_alt_base when the
admission just decided was admitted. Pending decrements are cells that have
already left the queue, so the count alone can read up to 31 cells high and
would refuse a queue that has drained. A0 keeps both merged counts as nets of
their own, so the change needs no new register. It is a zero detect of bits
13 to 4 of each count, a mux on verdict_admit, and an OR with the A0 terms,
which stay as they are.

The change has to bypass the port term as well as the threshold. A threshold
floored at 16 cells leaves the port limit in the AND, and a port at its limit
then refuses a queue below 16 cells.

Size, from make b0-gates: the flow maps pbm_tally_compare as a module of its
own before it flattens the tally, and that module grows from 245 to 252
cells, 7 gates and no flop. ABC maps the whole module afresh, so masters move
both ways; the tally's own count also rises by 7, from 62,022 to 62,029
cells. On the spares (eco/b0_pbm_tally.tcl) each zero detect takes 9 gates,
the mux 2 and the short request 2. Synthesis builds verdict_admit's input and
each lane's lane_admit bit apart, so the short request joins each of the nine
with two gates, 40 spare gates in all.

--- a/rtl/pbm_tally_compare.sv
+++ b/rtl/pbm_tally_compare.sv
@@ -26,6 +26,8 @@
   output logic [7:0] lane_admit
 );
 
+  localparam int SMALL_QUEUE = 16;
+
   // The merged counts stay nets of their own in the netlist, so that a
   // metal-only change can read them
   (* keep *) logic [COUNT_W-1:0] pick_base;
@@ -34,6 +36,9 @@
   logic alt_ok;
   logic queue_ok;
   logic port_ok;
+  logic base_small;
+  logic alt_small;
+  logic queue_small;
   logic admit;
 
   // Merge the lanes, since only the admission's lane is nonzero
@@ -53,7 +58,12 @@
   assign alt_ok = pick_alt_base < COUNT_W'(threshold);
   assign queue_ok = verdict_admit ? alt_ok : base_ok;
   assign port_ok = port_count < port_limit;
-  assign admit = request_valid && queue_ok && port_ok;
+
+  // Admit a queue below SMALL_QUEUE cells whatever the threshold and the port limit
+  assign base_small = pick_base < COUNT_W'(SMALL_QUEUE);
+  assign alt_small = pick_alt_base < COUNT_W'(SMALL_QUEUE);
+  assign queue_small = verdict_admit ? alt_small : base_small;
+  assign admit = request_valid && (queue_small || (queue_ok && port_ok));
 
   assign lane_admit = admit ? request_macro : '0;
 
