Edson-PBM implementation plan
=============================

Edson-PBM is the packet-buffer accounting block of one shared-buffer slice in a
25.6 Tb/s switch. The chip has 16 slices, each with its own copy of the block.
It is built in ASAP7 at 1.125 GHz (0.8888 ns) at the slow corner (SS, 0.63 V,
100 C), as a top level over five hardened partitions. What the block does at
its ports is specified in :doc:`interface`. This document gives the
implementation: levels, pipelines, clocks, floorplan, power and test, with the
main sizes and margins derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``pbm``
     - 1
     - about 15,800 of its own (estimate 10,000)
     - none of its own
   * - bank partition
     - ``pbm_bank``
     - ``u_bank0`` to ``u_bank3``
     - about 7,900 (estimate 22,000)
     - 8 x ``fakeregfile_128x64``
   * - tally partition
     - ``pbm_tally``
     - ``u_tally``
     - about 57,000 (estimate 20,000)
     - 8 x ``fakeregfile_64x64``

The planned sizes were corrected after trial synthesis at ``BANK_CELLS`` =
2,048, with no padding and no function cut, so the block is about 104,000
cells and 40 macros against the requirements' estimate of 118,000. The bank
keeps its state in the macros, and its logic is one read-modify-write
pipeline, five small FIFOs and a free list, so it is far below the estimate.
The tally holds the 512 five-bit pending counts, their drain picks and eight
update lanes with back-to-back admission and side drains in flops and logic,
so it is far above. The top is mostly the two reorder buffers. Cell counts
are logic cells without buffers and ties, from ``make synth``.

The bank is hardened once and placed four times. Every macro sits behind a
wrapper (``pbm_sram_128x64``, ``pbm_sram_64x64``), as do the clock gate
(``pbm_icg``) and the synchronizers (``pbm_sync``, ``pbm_reset_sync``). The
kit's macro models have other ports than the LEF, so the project simulates its
own models (``models/``), which register read data on ``rclk``, write on
``wclk`` under a per-bit mask, and return the old word on a same-address read
and write.

The sizing parameter ``BANK_CELLS`` (``rtl/pbm_pkg.sv``) is 2,048. One
128 x 64 macro holds 256 entries, so a bank has ``BANK_CELLS / 256`` macros.
Trial synthesis at 1,536, 2,048 and 2,560 is recorded in the run table.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 0.8888 ns
     - 10 ns
     - every partition and the top's core logic
   * - ``mgmt_clk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - the ring node at the west end of the top

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. In
``shift``, ``test_mode`` and ``scan_en`` are 1. Capture is timed by ``func``.
Every register uses a synchronous reset, since ASAP7's scan flop has none; the
synchronizers are the only flops without it.

Hop budget
----------

Every path between the top and a partition is registered at both ends, so a
hop has one full cycle less the setup uncertainty, 888.8 - 27 = 861.8 ps. The
top's side carries the clock-to-output of its flop and up to about 300 um of
repeated wire to the far bank, so it gets 500 ps. The partition keeps 361.8 ps
for its pin-to-flop and flop-to-pin paths. The partitions' SDC therefore sets
500 ps of input and output delay on every data port (:doc:`constraints`).

Read-modify-write budget
------------------------

The macro's read data is valid 218 ps after ``rclk``, 240 ps with the 10% derate
that sign-off puts on a typical-only view. The bank's modify stage (select one
of 16 halves, fold in the forward sources, decrement, zero detect and parity)
therefore has 888.8 - 27 - 240 = 621.8 ps less the flop's setup. The plan's
serial form took about 610 ps in RVT; the issue stage registers one-hot macro,
half and forward selects, and zero is detected as ``copies == 1`` beside the
decrement, which takes the depth down to an AND-OR tree, a 7-bit decrement and
a mux.

Latency
-------

Counted in edges from the accepting edge to the edge at which the output flop
loads, with every output ready:

.. list-table::
   :header-rows: 1

   * - step
     - admission
     - chain response
   * - hop to the partition's input flop
     - 1
     - 1
   * - issue (read-address flop)
     - in the input flop
     - 1
   * - SRAM read
     - 1
     - 1
   * - read stage (SRAM word and forward sources registered)
     - 1
     - none
   * - modify
     - 1
     - 1
   * - compare and verdict flop, or result flop
     - 1
     - 1
   * - hop back into the output flop
     - 1
     - 1
   * - total (limit)
     - 6 (7)
     - 6 (9)

The tally splits its update into a read stage, which registers the SRAM word
and the forward sources, and an arithmetic stage, because the count arithmetic
after a 240 ps read did not fit one cycle at SS. A bank result for the head of
a reorder buffer loads the response flop straight from the hop, which saves one
cycle on the chain response against the plan's reorder stage.

The ``latency`` run of the testbench measures both.

B0 margin
---------

B0 adds about two gate levels on spares to the bank's decrement arbiter and to
the tally's verdict compare. At SS two gates and 30 um of wire take about
185 ps, so both stages start from registers and keep at least 300 ps of setup
slack at A0. The placed-timing report prints both as figures
(``b0_arbiter_slack_ps``, ``b0_compare_slack_ps``).

The B0 patches in ``eco/`` use the arbiter's margin for one more gate level on
the grants, and the compare stage's for two more gate levels on the verdict.
The short-queue flag is a zero detect of the compared counts beside the
threshold compare. The stages are found by net: every grant of the bank's
arbiter, and the tally's verdict with the flops that take it.

Floorplan
---------

The block is a strip about 5:1, with the ingress buffer writer on the north
edge, the egress queue manager on the south edge and the management ring at the
west end. From west to east: the ring node region (20 um), ``u_bank0``,
``u_bank1``, ``u_tally``, ``u_bank2``, ``u_bank3``, with channels of 6 um
between partitions (the limit is 12 um). A north corridor of 18 um carries the
ingress buses, allocation and configuration, and a south corridor of 20 um
carries transmit events, responses and reclaims, with their repeaters and hop
flops. The egress steering and its reorder buffers sit in the south corridor
under the tally. The plan started from corridors of 12 and 14 um; global
routing of the first placed top overflowed there (34,673 on M2 to M6), and the
wider corridors brought that to 805 (run P2 in the run table).

The partitions own M1 to M6 and the top routes on M7 (vertical) above them, so
no top net crosses a partition from east to west; all east-west traffic uses
the corridors. Each partition takes its ingress-side pins on its north edge and
its egress-side pins on its south edge, near its middle.

Inside a partition four macros sit in the north band as R0 and MY pairs and
four in the south band as MX and R180 pairs, flush with the partition's edge to
within one M4 pitch: each band moves by up to 48 nm so that the macro pins lie
on M4 tracks, and each pair sits 28 nm past a multiple of the M5 pitch so that
no M5 track crosses a pin.
Every macro has its pins on its left edge, so each pair puts its read-data pins
next to the middle band, where the read-modify-write logic sits, and keeps a
column of about 10 um at each pin edge for pin escape and hold buffers. The
floorplan script finds the macros by name and computes their places from the
outline.

The outline of each partition comes from its netlist at 54% utilization,
counting standard cells, 2% spares, taps and macros, at a common height of
92.07 um (341 rows) so that the partitions stand in one row.

.. list-table::
   :header-rows: 1

   * - level
     - cells (um2, scan flops included)
     - macros (um2)
     - outline (um)
     - utilization
   * - bank
     - 7,896 (1,241)
     - 2,247
     - 83.484 x 92.070
     - 49.1%, set by the macros
   * - tally
     - 61,950 (8,594) after the rework; 72,305 (9,858) at freeze
     - 1,873
     - 224.100 x 92.070; 250.830 x 92.070 at freeze
     - 54.0% from the netlist
   * - top
     - 15,830 of its own
     - none
     - 608.040 x 130.140; 634.770 x 130.140 at freeze
     - 4.7:1; 4.9:1 at freeze

The bank's cells would fit in 76 um of width at 54%, but two back-to-back macro
pairs with their 10 um pin columns and the middle band need 83.4 um. The tally's
outline was derived again from its reworked netlist (Outline of the reworked
tally in the RTL freeze record), and the top's floorplan follows it by query:
608.040 um wide. At freeze the die was
20 + 4 x 83.484 + 250.830 + 5 x 6 = 634.8 um wide and 18 + 92.07 + 20 = 130.1 um
high (rounded up to whole rows), 4.9:1 and 82,609 um2. Each partition's origin
is rounded up to a multiple of 0.432 um in x and 0.048 um in y, so that its
pins lie on the top's tracks, which the channels absorb.

Clock tree
----------

``clk`` enters at the north edge centre and drives a trunk of BUFx12 cells in
the middle of the north corridor, a binary tree with every root five stages
below the pin. Its roots are the five partition clock pins, a tap buffer for
each group of the top's registers (60 um columns north and south of the die's
middle) and each of the top's clock gates. The tree builder builds a leaf tree
under each tap and gate, and the tree stage then pads every root with BUFx2
cells until its registers meet the latest root, so that the top's registers
and every partition's see the clock at one insertion delay. The top's clock is
routed on M4 to M7, where its M5 estimate holds.

Every partition's tree is built to one insertion-delay target, 300 ps at SS:
the tree stage adds BUFx2 cells ahead of a partition's root until its
registers' mean arrival is within 10 ps of the target. The tally's own tree
reaches about 265 ps, so the target costs every cross-boundary path about
35 ps of uncommon clock. Each macro's clock pins hang on a leaf buffer of
their own, fed from the net that feeds the nearest register leaf, so that the
macros stay on the register tree without loading its leaves. Clock gates (``pbm_icg``, test enable from
``scan_en``) gate only registers written by configuration.

Power grid and IR drop
----------------------

Partitions have M1 and M2 rails, M5 straps over the macros' M4 supply pins and
M6 straps as their supply pins. The top adds M7 straps across the die, joined
to the partitions' M6. The static IR-drop limit of 3% per rail is shared, 1.5%
to each partition and 1.5% to the top, since the two drops add along the path
from the top's straps to a cell. Each SRAM macro is counted at 2.5 mW.

The sign-off command judges static drop at the typical corner (0.70 V), because
the configurations name no power corner, so each level's share is 10.5 mV a
rail. It feeds the top over its M7 pins along their whole length. The top's
own drop is therefore what lies between an M7 strap and a partition's M6 pins:
the M6-M7 cuts, and each M6 pin strap between two cuts, which the partition's
own run takes as ideal.

The current to design for is the bank's, since it is the densest. Its power
check gives 74.0 mW (run B8), 105.7 mA at 0.70 V over 83.484 x 92.07 um, or
13.8 uA/um2 on average against the tally's 5.7 uA/um2 (92.6 mW, run T6). The
eight macros take 69.5 mW of it in the bank's power check of run G1 (8.7 mW
each: their Liberty power and the 2.5 mW), on 8 x 8.36 x 33.6 um of macro
area, so the design density under a macro is J = 44 uA/um2. The resistances are those that the command uses for
ASAP7, which are also the platform's parasitics: M6 0.38 ohm/sq, M7 0.401
ohm/sq and 8.2 ohm a V6 cut. A 0.288 um M6 pin strap is therefore 1.32 ohm/um,
and a 0.544 um M7 strap 0.737 ohm/um. With a VDD and a VSS M7 strap every p um
and the partition's M6 pins of one net every 5.4 um:

.. list-table::
   :header-rows: 1

   * - drop under a bank macro, each rail
     - expression
     - p = 10.8 um, 6 cuts
     - p = 5.4 um, 21 cuts
   * - M6 pin strap between two cuts
     - J x 5.4 x 1.32 x p\ :sup:`2` / 8
     - 4.6 mV
     - 1.1 mV
   * - cuts at one crossing of n cuts
     - J x 5.4 x p x 8.2 / n
     - 3.5 mV
     - 0.5 mV
   * - top, as the command measures it
     - sum
     - 8.1 mV (1.16%)
     - 1.7 mV (0.24%)

M7 takes the widest width that the kit's width table allows, 0.544 um, so that
the fewest straps, and the fewest spacings between them, carry the current. The
first grid (10.8 um) used three quarters of the top's share on its own side of
the pins, which would leave almost nothing for the chip's grid. At a pitch of
5.4 um the straps take a quarter of the M7 tracks, which the top can spare,
since its signals cross the partitions north to south only. The cuts fill each
crossing on a pitch of 80 nm (48 nm apart, against the deck's 45 nm), 21 under
a 0.544 x 0.288 um crossing.

In the chip, the M7 straps carry current along their length to the points where
the chip's grid lands on them. A strap over the macros draws J x p = 0.24 mA
per um of its length, so between feed points L apart it adds
0.24 x 0.737 x L\ :sup:`2` / 8 mV. The 8.8 mV that the top's share leaves then
allows L = 20 um, and :doc:`integration` asks the chip for feed points on every
M7 strap at most 20 um apart.

The command's ir check places each partition's whole current at one node at
the partition's centre, joined to each of its M6 pin straps at the one point
under that node. Its figure for the top therefore follows how far that column
lies from the nearest M7 strap of each net: 12.0 mV (1.71%) at ``u_bank1``,
whose column lay 2.3 um from a VDD strap, on the regular pattern alone. The
power-grid stage therefore adds an M7 strap of a net beside each partition's
centre column wherever the regular pattern leaves none within 0.6 um, as a pin
like the other straps and joined by a full crossing of cuts to every M6 strap of
its net that it crosses. A pair is centred on the column when both nets need
one, and moved aside until it keeps 0.192 um from its neighbours. The five
partitions need eight straps, and each column then lies within 0.61 um of a
strap of each net (0.13 to 0.61 um). The stage finds the partitions and the pattern's straps by query,
so the straps follow the floorplan.

Scan and spares
---------------

Scan chains stay within one clock domain and are balanced at about 800 flops,
so that the longest sets the shift time: two in each bank (1,634 flops), 12 in
the tally (8,516 flops), four in the top's ``clk`` logic and one in its
``mgmt_clk`` logic, 25 in all, each on its own ``scan_in`` and ``scan_out``
pin. Four chains in each partition gave the tally's chains 2,408 flops against
the banks' 419, three times the shift time needed. No chain ends on a
synchronizer's first stage. Spare cells (at least 2% of instances at each
level, a spare scan flop and one of each spare gate type in every 30 um square
of rows, inputs tied) are added after global placement, with a group within
10 um of each bank arbiter and of the tally compare. Signal routing starts at
M2, so that rewiring a spare touches V1 and above only.

Verification
------------

The testbench (``tb/pbm_tb.sv``) is self-checking and uses a transaction-level
reference model (``tb/pbm_model.sv``) written from :doc:`interface`. Every
verdict, chain response, allocation and management-ring packet is checked
against the model as it leaves the block, and each run ends by reading the
registers back. The bench also asserts the ordering rules for the queue
manager on its own stimulus: a transmit event, and every cell that a late
drop's walk will reach, must follow that cell's link by at least 8 cycles. On
the ring it requires exactly one whole response for every accepted command,
in order, with nothing interleaved.

You run the list in ``designs/pbm.json`` with ``make bench``. Each run takes a
few seconds, and a run passes when its last line is ``BENCH PASS``. A run that
fails stays in the list. :doc:`design_review` names the run that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - stimulus
     - figures and pass condition
   * - ``workload``
     - random packets with multicast, late drops, held-off outputs and ring
       traffic; gives the activity for power
     - ``enqueue_rate``, ``transmit_rate``
   * - ``spread``
     - full rate with transmit cells spread over the four banks
     - ``spread_enqueue_rate``, ``spread_transmit_rate``
   * - ``latency``
     - single requests and events with nothing else in flight
     - ``admission_latency``, ``chain_latency``
   * - ``multicast``
     - multicast packets, partial and short walks, walk counts near saturation
     - every ingress-port count back to 0
   * - ``threshold``
     - 10-cell requests to a queue one below its threshold, in pairs and
       triples on consecutive cycles, pairs 1 and 2 idle cycles apart, after
       64 more cells are held, and on a count with 3 transmit decrements still
       pending; a back-to-back pair one and three below the threshold in every
       tally macro; then shifts of 0, 7 and 15, the free count and the port
       limit at the threshold, a pair to one queue whose first request is
       dropped on the port limit, watermark and drop writes
     - every verdict exact, queue fields read back;
       ``admission_burst_misses`` must be 0
   * - ``config``
     - every register, every field of a queue in each tally macro written
       with all four read back after each write, bad commands, forwarding
       with ``mgmt_out`` held off
     - register values and statuses
   * - ``parity``
     - corrupted entries transmitted and walked, then every queue and cell
       swept
     - error counts, every cell allocated exactly once
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and mid-command, with an access in the
       first cycle after it; then seven resets, each landing after a command
       enters the crossing or after word 1, 2 or 3 of a response leaves on
       ``mgmt_out``, with ``mgmt_out_ready`` at 100% and 50%
     - the cycle counts of :doc:`interface`, Resets; no response lost, cut
       short or interleaved, status 1 for commands that a reset catches;
       ``core_reset_ring_lost`` must be 0
   * - ``ring_reset``
     - ``mgmt_rst_n`` alone in mid-command and mid-response, with an access in
       the first cycle after it
     - the cycle counts of :doc:`interface`, Resets
   * - ``backpressure``
     - every output held off and trickled, one queue flooded with transmits;
       then an incast: a one-cell request in every cycle to a queue over its
       threshold, while both ports send one event a cycle from cells in every
       bank, for that queue and three others of its tally macro
     - outstanding counts within the readiness rules;
       ``incast_transmit_rate`` must be 2.0 over 1,200 cycles, with
       ``incast_admission_rate`` at 1.0
   * - ``hazards``
     - decrements of one cell 0 to 3 cycles apart and links behind a busy
       macro; then macro 0 of bank 0 written back in every cycle, with 32 links
       to that macro queued behind it and each cell's transmit exactly 8 cycles
       after its link; then 20 packets of 1 to 8 cells dropped whole exactly 8
       cycles after their last link, in idle banks and into that busy macro
     - every response, entries, walk and queue counts, every cell allocated
       exactly once at the end; ``link_overtake_on_time`` must be 32 and
       ``drop_walk_late`` 0
   * - ``lanes``
     - in each tally macro in turn: an incast while every row takes four
       transmits, then one more transmit for every queue; a flood of both
       ports on four queues of a macro with a read of it waiting; an incast
       with a late drop of its macro and one of the next macro and a read,
       then a request to the next macro's queue, which stands four over its
       threshold until its drop; an incast with a drain of another queue
       waiting and a read that waits through it, then a flood of the macro's
       queues; an incast beside transmits of three other queues, alone, with
       a request to one of them every 8 cycles, and mixed with requests to
       them; last, in each macro, an incast beside
       transmits with a late drop of another queue of the macro, which stands
       two over its threshold, and requests to that queue 8 cycles before
       the drop and 36 cycles after it
     - ``PENDING`` of every queue 0 once quiet and every count exact at a
       threshold of 1; no transmit port held off during the incasts alone or
       beside the waiting read; each read answered while its flood lasts;
       every verdict and queue field exact, and ``late_drop_incast_misses``
       0

The phases added for review cases can also be run alone, with ``+test=incast``,
``admission_burst``, ``link_overtake``, ``drop_walk`` or ``core_reset_ring``.
``+test=drop_walk +drop_early`` drops each packet 8 cycles after its first link,
which breaks the ordering rule, and must fail on the bench's walk assertion. It
is kept out of the list. Run it by hand after you change that assertion.
