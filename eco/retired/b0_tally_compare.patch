B0 tally: a queue of fewer than 16 cells is always admitted

The admission threshold of every class is floored at 16 cells, so a request
to a queue that holds fewer than 16 cells is admitted whatever the class
threshold, and a queue of 16 or more is judged by the threshold as in A0.
The ingress-port limit still applies.

The rule reads the same count as the verdict, the queue count less its
pending transmit decrements. Those decrements are cells that have already
left the queue, so the count alone can read up to 31 cells high and would
refuse a queue that has drained. The compare stage also holds only the count
less pending, for both outcomes of the admission ahead, so the count alone
would need new registers in every lane.

The floor is applied between the threshold registers of the arithmetic and
compare stages (adm_a_threshold and threshold), a path between two
registers, so the compare path and its B0 margin are unchanged.

Size, from make b0-gates: the logic that only the threshold register reads
grows from 14 to 20 cells in the tally's netlist, 6 gates (three AND4, OA21,
OR2, INV and a buffer added, one NOR2 taken out). On the spare types the
zero detect of bits 13 to 4 takes 9 two-input gates and bits 4 to 0 about 3
more, about 12 in all. Bits 13 to 5 of the register are unchanged.

--- a/rtl/pbm_tally.sv
+++ b/rtl/pbm_tally.sv
@@ -184,6 +184,7 @@
   // Admission pipeline beside the lanes. The threshold and the port count
   // are sampled in the read stage and wait out the arithmetic stage, which
   // keeps their lag behind the request as the interface states.
+  localparam int SMALL_QUEUE = 16;
   logic adm_r_valid;
   logic [LANES-1:0] adm_r_macro;
   logic [PW-1:0] adm_r_port;
@@ -226,7 +227,10 @@
       adm_a_port_count <= adm_port_count;
       adm_c_valid <= adm_a_valid;
       adm_c_macro <= adm_a_macro;
-      threshold <= adm_a_threshold;
+      // Floor the threshold at SMALL_QUEUE cells, so that a queue holding
+      // fewer is always admitted. The floor goes ahead of the register to
+      // keep it off the compare path.
+      threshold <= adm_a_threshold < FW'(SMALL_QUEUE) ? FW'(SMALL_QUEUE) : adm_a_threshold;
       adm_c_port_count <= adm_a_port_count;
     end
   end
