Top-level layout to GDS
=======================

Run P4 takes ``pbm`` from its floorplan over the partitions' views through
scan, spares, placement, the clock tree, global and detailed routing, the ECO
stage, fill and GDS, on the partitions of runs B8 and T6.

Views and outline
-----------------

The die is 634.770 x 130.140 um. Each partition's origin now lies on a
multiple of 0.432 um in x and 0.048 um in y, so that the partitions' M4 and M5
pins fall on the top's tracks, as the macro pins had to inside the partitions.

The floorplan, scan, spare and placement stages ran on the tally's views
written from its globally routed database, while the tally was still in
detailed routing. The LEF is the same as the final one, since pins and
obstructions do not move after placement; the timing view differs by the
tally's routing. The tree stage and everything after it read the bank's final
views. The tally's final views were written before the top's sign-off run,
which reads them.

Clock tree
----------

The tree builder took the five partition clock pins as macro sinks, with the
insertion delay of their timing views, and the top's 3,000 registers as the
register tree: 4 buffers to each partition pin and 8 to 9 to the registers.
The tree stage's report put the partition pins at about 190 ps and the top's
registers at up to 658 ps at SS; with the partitions' own 300 ps, their
registers sit at about 490 ps. Hold repair at the tree stage added 1,396
buffers for 681 endpoints.

The plan's designed trunk in the north corridor, with equal delay to each
partition and to the top's flop groups, is not built: the tree is the tree
builder's.

Global routing
--------------

The first global route had no overflow (16% of the resources used). Hold
repair on its parasitics then re-timed the whole block for every buffer and
had not ended after 45 minutes. Without it, setup repair ended at -428.6 ps on
``u_bank0/scan_in[2]`` with 784 failing endpoints, and the incremental route
after it stopped on ``GRT-0116`` (congestion). The top is therefore routed as
its tree stage left it, and sign-off judges the result.

Routing, ECO and flat timing
----------------------------

Detailed routing ended with no violation in the router's own check. The ECO
stage buffered 46 output ports that the top's logic drives while also feeding
its own logic, and routed them clean. In its first form it left each driver's
net with the port's name, so that the written netlist joined the net to the
port again through the buffer. The sign-off equivalence check then found 38
outputs differing from the synthesized netlist and 46 loops; the stage now
renames the driver's net, and the same renaming was applied to this run's ECO
database before fill and extraction.

Flat timing (``scripts/flat_timing.tcl`` with ``FLAT_SOURCE=flow``: every
level's routed netlist and the flow's extraction, each partition's SPEF on
each of its copies) shows where the top stands:

::

   FIGURE flat_func_ss_top_worst_ps -659.7 (6181 endpoints, worst at u_walker.rcl_valid[1]$_SDFF_PN0_/D)
   FIGURE flat_func_ss_u_bank0_worst_ps -234.0 (4459 endpoints, ...)
   FIGURE flat_func_ss_u_tally_worst_ps -685.6 (19996 endpoints, worst at u_tally/freed_valid_q[0]$_SDFF_PN0_/D)
   FIGURE flat_func_ss_negative_endpoints 1021
   FIGURE flat_func_ff_top_worst_ps -286.7 (6167 endpoints, worst at u_ingress.ing_adm_ready$_SDFF_PN0_/D)
   FIGURE flat_func_ff_u_bank0_worst_ps 6.1 (4459 endpoints, ...)
   FIGURE flat_func_ff_u_tally_worst_ps 2.7 (19996 endpoints, ...)
   FIGURE flat_clock_clk_ss_top_ps min 533.8 mean 746.7 max 933.2 (2673 registers)
   FIGURE flat_clock_clk_ss_u_bank0_ps min 505.5 mean 527.1 max 567.6 (1681 registers)
   FIGURE flat_clock_clk_ss_u_tally_ps min 502.8 mean 512.6 max 548.2 (9640 registers)
   FIGURE flat_clock_clk_ss_mean_spread_ps 234.1

Shift mode meets setup at SS; func mode misses setup at SS on 1,021 endpoints
and hold at FF on 977, all on paths between the top's registers and the
partitions. The cause is the clock: the top's registers see it about 210 ps
after the partitions' registers at SS, and their own arrivals spread over
400 ps. The partitions' pins came out early because the tree builder balanced
them against the insertion delay in their views, while the top's register tree
took 8 to 9 levels across the die. The planned trunk, which gives each
partition pin and each top flop group one delay, is the fix; with it the top's
tree and repair stages can run again. Inside the partitions flat hold is
+6.1 ps (banks) and +2.7 ps (tally) at FF, in line with their own runs.

The flat script was also run with the bank's SPEF read onto the tally's copy,
and failed on it:

::

   parasitics: 87549 drivers without, 83384 of them with loads; 331 partly without
   FAIL: 83384 loaded drivers without parasitics and 331 partly without

Sign-off
--------

The sign-off command's run on P4 (``signoff run signoff/pbm.toml --record``)
passed lock, size, structure, design, equivalence, placement, LVS, parasitics,
corners, exceptions, constraints, clocks, SDC, power, coverage, bench, macros,
gatesim and the RTL check, and failed:

::

   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry:
                      u_mgmt.u_command_fifo.read_count[1] (clk) to ...u_sync_read_pointer.stage1 (mgmt_clk)
   FAIL  slack        fail setup/func/SS: -0.65968 ns, u_walker.g_rcl_credit[3].u_credit.count[2] to
                      u_walker.rcl_valid[1]; 875 of 6854 endpoints miss
                      fail hold/func/FF: -0.28888 ns, u_tally/adm_open to u_ingress.ing_adm_ready;
                      917 of 6840 endpoints miss
                      fail output_hold/func/FF: -0.12622 ns, u_bank3/scan_out[1] to scan_out[13]
   FAIL  electrical   fail slew/func/SS: 130 pins over; worst _15765_/A 1.398 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst _18363_/Y 47.41 fF (at most 46.08)
   FAIL  ir           fail drop/VDD: 3.6106 % (at most 1.5), 25.3 mV at u_tally
                      fail drop/VSS: 3.7067 % (at most 1.5), 25.9 mV at u_bank0
   FAIL  routing      fail rules/Min_Area/M1: 34

It also failed the clock checks (port-register skew of 212 ps against
44.4 ps, and clock slew of 101.6 ps at TT on 73 pins), the deck's M1.A.1 on 24
markers in 180 of 896 windows, and the levels check, since both partitions'
own runs fail. Mutants passed (90% and 85%) and the outline goal held. The
verdict::

   SIGNOFF FAIL pbm (not signed off): 21 passed; failed: crossings, routing, ir, drc, slack, clocks, electrical, levels

The crossing is the top bit of each ring FIFO's Gray read pointer, which
synthesis keeps in one register with the binary count's top bit; it is listed
in the configuration now. The timing, slew and IR misses are the next work on
the top: the planned clock trunk, then repair on global-route parasitics, and
more straps from M7 into the partitions' M6 pins. Every miss stands in
``signoff/pending`` with its figure.


