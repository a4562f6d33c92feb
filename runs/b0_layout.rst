B0 layout of the partitions
===========================

B0 is made on A0's routed partitions, not rebuilt: ``make b0-layout`` runs
``flow/openroad/b0_eco.tcl`` on ``build/LEVEL/final.odb`` with the change list
``eco/b0_LEVEL.tcl`` and writes the database, netlist, DEF, SPEF and GDS into
``build/b0/LEVEL``. ``make xor-check`` then compares the A0 and B0 streams on
M1 and every layer under it, which must be equal.

Change lists
------------

The bank's list follows ``eco/b0_bank_arbiter.patch`` gate by gate. The stage
takes, for each gate, the free spare of that kind nearest the cells on its
nets, lifts its inputs off the group's tie net and wires them, then moves four
load pins of the A0 arbiter onto the new nets. The spare flop has only a QN
output, so it holds ``reclaim_turn`` and the logic takes the inverse, as in
the re-mapping with a QN output of "An Efficient Timing Closure Methodology in
ASIC ECO Step", section III 3.3.2 2) (Fig. 7), which also asks for a formal
check after such a change.

.. list-table::
   :header-rows: 1

   * - spare
     - drives
     - function
   * - ``spare_38_flop``
     - ``b0_reclaim_turn_n`` (QN, on its chain)
     - ``reclaim_turn``
   * - ``spare_38_OAI21x1``, ``spare_38_INVx2``
     - ``b0_transmit_slot``
     - traffic slot, taken from both transmit ports while reclaim has the turn and waits
   * - ``spare_38_NAND2x1``, ``spare_38_AOI22x1``
     - ``b0_transmit_first``
     - a transmit waits and reclaim lacks the turn
   * - ``spare_15_INVx2``, ``spare_38_AOI21x1``
     - ``b0_contest``
     - transmit and reclaim both wait in the slot
   * - ``spare_38_XOR2x1``, ``spare_38_NOR2x1``
     - ``b0_reclaim_turn_next``
     - the turn inverted at each contest, cleared in reset

``_13679_/C``, ``_13686_/B`` and ``_13690_/A`` (the grants of both transmit
ports and the transmit grant that steps ``tx1_turn``) move to
``b0_transmit_slot``, and ``_13689_/A`` (the reclaim grant) to
``b0_transmit_first``. Group 38 is the group placed beside the arbiter.

The tally's list (``eco/b0_pbm_tally.tcl``) takes 12 spares and moves five
load pins: bits 3 to 0 of the threshold register's reset NOR2s to
``b0_floor_clear``, and bit 4 to ``b0_floor_bit_4_n``. It finds each NOR2
from the flop that it feeds. On the A0 tally of run E5 these are
``_112448_`` (bit 4) to ``_112452_`` (bit 0), and the spares are in groups
174, 175, 176 and 196, each within 8.6 um of the cells on its nets.

Only a spare gate whose output kept the stub that A0's ECO stage drew is
taken, since a new VIA12 on a bare output would change M1's vias. The final
stage took 39 stubs off the tally (:doc:`m1_min_area`), and without this rule
the stage took one of those spares, ``spare_197_NAND2x1``, on the tally of
run T10.

Run E1 and its miss
-------------------

Run E1 laid out the bank on the A0 bank of the flow of commit ``054b6f9``. The
stage routed the 15 touched nets (8 new, 7 that gain or lose a pin) in the
ECO session itself, incrementally in the global router and then in the
detailed router. The ``rtl`` check proved the netlist equal to the patched
RTL, but the base-layer XOR failed on M1:

::

   M1/drawing  19/0  A0 76891 shapes 0 texts, B0 76891 shapes 0 texts, XOR 55 polygons 0.0107 um2 0 texts
   FIGURE xor_base_differences 55

Each difference was 18 nm wide and 11 nm tall, the half of a VIA12's M1
enclosure (18 by 22 nm) that stands past the end of an M1 pin. Such vias are
in A0 too, on about a fifth of the spare pins (:doc:`m1_min_area`). The
detailed router picks the access point of every pin again on each net that it
routes, so the vias of the changed nets moved, and it rerouted 10 neighbours
(among them ``clknet_0_clk``) to clear the violations of its first pass. The
``frozen`` check named the same moves, 24 nets with a VIA12 new or gone.
Marking the other nets ``FIXED`` left 11 neighbours rerouted, and via in pin on
M1 stopped the router on pins outside the change (``[ERROR DRT-1231] Pin
_12160_/Y does not have access point``).

Fix
---

A VIA12 that moves, appears or goes changes M1 wherever its enclosure stands
past the pin. B0 therefore keeps every A0 VIA12 of the touched nets where it
was and lands each pin's connection on it, or wholly inside the pin where the
pin had none. The stage now works in three sessions:

1. The ECO session applies the change list and, for every pin of a touched
   net, finds the VIA12s that stood on the pin's M1 in A0, whichever net they
   belonged to (a moved load keeps the via of its old net, and a spare output
   the via of the stub that the A0 ECO stage drew). A pin that draws its own
   V1 and had no VIA12 is reached on its own M2 only, and any other pin
   without one at the points where a VIA12 lies wholly inside its M1. It
   writes the patched database and these points.
2. ``flow/openroad/b0_access.py`` gives each instance with such a pin a pin
   access index of its own and makes that pin's access points exactly the
   listed points, or the M3 tracks across its own M2. The router shares
   access points among all instances that it counts as one, so without an
   index of its own a pin could take another instance's point (see the
   attempts below). It runs in Python, since the Tcl binding cannot make an
   access point.
3. ``flow/openroad/b0_route.tcl``, a scratch session, turns every other net
   near the change into special wiring with its exact shapes, which the
   router routes around and never moves, routes the touched nets globally and
   in detail with ``-no_pin_access``, and writes their wires as a list of
   steps. The ECO session draws them on its own database with
   ``flow/openroad/wire_procs.tcl``, so that every other net keeps its A0
   wire exactly. Recording and drawing again every net of the bank this way
   gave a DEF equal to A0's.

This is the manual ECO route of the reference document, in which the route
of the nets to be fixed is deleted and routed again while the rest of the
design keeps its wiring ("An Efficient Timing Closure Methodology in ASIC ECO
Step", section III 3.3.2 1) 4), Fig. 6).

The router keeps no corner spacing to special wiring, and it also counts some
end-of-line markers against the held wiring's separate boxes that the written
layout does not have. Its own count is therefore no verdict. After each route
the ECO session runs the router's checker (``flow/openroad/b0_check.tcl``) on
the box around the touched nets, 3 um past their cells, and compares it with
the same box of A0. Each marker that A0 lacks and that a touched net has
against a held net becomes a block 20 nm past the marker for the next route,
for up to four rounds. Where a held net that has a block already meets a
touched net again, in the same round or a later one, a block cannot help,
since it may cover the touched net's own A0 VIA12: the held net then loses
its blocks and is routed again with the touched nets, its own pins pinned to
their A0 VIA12s in the same way, and the checked box grows to take in its
cells. Clock nets are only blocked. A route that leaves the checked box stops
the stage.

Attempts
--------

Two development runs, with uncommitted scripts on a copy of the bank of run
B9's route through the new ECO and final stages of :doc:`m1_min_area`, found
the first pieces above. The runs with a commit then laid out the A0
partitions of the main build:

.. list-table::
   :header-rows: 1

   * - run
     - M1 XOR polygons
     - what remained
   * - E1, bank, route in the ECO session, flow ``054b6f9``
     - 55
     - vias of the changed nets and of 10 neighbours moved
   * - bank, other nets held as special wiring, access points shared among
       the instances of one kind
     - 27
     - 14 A0 vias gone and 13 new ones past a pin, on pins whose access list
       held the points of other instances, such as the reset pins of
       ``net1828``
   * - bank, each pinned instance with an access index of its own
     - not streamed
     - 104 of the 105 VIA12s on their A0 places; the checker found 3 corner
       spacing markers against held nets in the written database
   * - E2, bank B13, the same with check rounds, flow ``30d9ff9``
     - 0
     - ``frozen`` failed on M1: the VIA12 of ``spare_38_XOR2x1/A`` moved
       along its pin, since the stage left a pin that draws its own V1 to the
       router's access points
   * - E3, bank B13, such a pin pinned too where A0 had a VIA12, flow
       ``893e045``
     - 0
     - none; the sign-off subset passed
   * - E4, tally T10, flow ``1a445f5``
     - 0
     - ``equiv`` failed on ``threshold[0]``, ``[1]``, ``[4]`` and ``[6]``:
       the change list named the gates of an older netlist, two bits off;
       ``frozen`` failed on a new VIA12 on ``spare_174_XOR2x1/B``, a pin
       with its own V1 that A0 reached on M2
   * - E5, tally T10, gates found from their flops and such a pin reached on
       M2, flow ``70481d5``
     - 0
     - the slack misses of A0 (below)
   * - E6, bank B14, flow ``70481d5``
     - 0
     - none

Holding a net as special wiring without its shapes lost its wires: the router
drops the ordinary wires of a special net. The first full route with
``global_route -start_incremental`` in the scratch session routed only the
nets that kept their old guides and left the 8 new nets without a route,
with no message, so the scratch session routes globally from scratch, where
every held net is special and only the touched nets are routed. Without
``pin_access`` on the patched database the router had no access points for
the spare outputs, which only their stubs reached in A0, and stopped
(``Guide is not connected to design``, then an assertion in ``coverPins``).
In the first tally run with blocks (flow ``8285d33``, stopped in its third
round), a block over the marker between ``_000146_`` and ``compare_base[20]``
moved nothing: the A0 wire of
``_000146_`` left its VIA12 along M2 past the corner of ``compare_base[20]``'s
VIA23, the new route leaves it upwards and ends its M2 3 nm from that corner,
and the block covers the VIA12 that the route must use. Routing
``compare_base[20]`` again with its own VIA12s pinned cleared it, which is
where the held-neighbour step comes from.

Results
-------

Runs E5 and E6 laid out the current A0 partitions of the main build, the
bank of run B14 and the tally of run T10, both of the flow of commit
``3975f3a`` with the ECO stage's hold buffers, at four threads. The stage's
log of the tally (25 minutes):

::

   FIGURE b0_nets_rerouted 27
   FIGURE b0_pins_pinned 129
   FIGURE b0_pins_on_m2 18
   FIGURE b0_pins_without_a0_via 0
   FIGURE a0_zone_markers 37
   round 1: 2 new markers
     Corner Spacing on M3 at 61.4340 79.8170 61.4520 79.8190: _000149_ _051831_
     Corner Spacing on M2 at 65.4350 66.3480 65.4380 66.3660: _000146_ {compare_base\[20\]}
   round 2: 1 new markers
     Corner Spacing on M2 at 65.4350 66.3480 65.4380 66.3660: _000146_ {compare_base\[20\]}
     routing compare_base\[20\] again
   checking 56.8 x 33.8 um around the touched nets
   round 3: 0 new markers
   FIGURE b0_neighbours_rerouted 1
   FIGURE b0_via12_moved 0
   FIGURE b0_instances_changed 0

The bank (9 minutes) took 15 nets, 105 pinned pins and 6 on M2, with 4
markers in round 1 and none in round 2. The XOR of both:

::

   M1/drawing        19/0   A0   518292 shapes     0 texts, B0   518292 shapes     0 texts, XOR 0 polygons 0.0000 um2 0 texts
   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_tally/final.gds matches build/pbm_tally/final.gds on M1 and every layer under it

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_bank/final.gds matches build/pbm_bank/final.gds on M1 and every layer under it

.. list-table:: Base-layer XOR of A0 and B0, M1 polygons
   :header-rows: 1

   * - level
     - before
     - after
   * - ``pbm_bank``
     - 55 (E1)
     - 0 (E6)
   * - ``pbm_tally``
     - not laid out
     - 0 (E5)

The sign-off command ran ``--only design,equiv,rtl,frozen,timing,routing,lvs,drc``
on both with ``signoff/pbm_bank_b0.toml`` and ``signoff/pbm_tally_b0.toml``.
On the bank every check passed (``SIGNOFF PARTIAL``, 15 passed). On the tally
every check passed but ``slack``, which fails on A0's own misses
(``SIGNOFF FAIL``, 14 passed):

::

   fail setup/func/SS: -0.002371 ns (at least 0), adm_queue[2] to adm_repeat_q[1]$_SDFF_PN0_/D; 1 of 18314 endpoints miss, by 0.002371 ns in all
   fail hold/func/FF: -0.000633 ns (at least 0), g_macro[5].u_lane.whole_write$_SDFF_PN1_/QN to g_macro[5].u_sram.u_macro/wmask_in[23]; 7 of 18314 endpoints miss, by 0.003002 ns in all

The ``frozen`` check found no change of ports, placement, base layers, pins,
pin order, outline, clock tree or M1 on either, no cell added, removed,
resized or moved, and 23 nets rerouted in the bank and 40 in the tally. The
``rtl`` and ``equiv`` checks proved both netlists equal to the patched RTL and
to its synthesized netlist. The deck ran on 36 of the bank's 90 windows and
46 of the tally's 230. The A0 figures are the command's runs B14 and T10 on
the same databases; the changed paths and the B0 stage slack are the stage's
and ``scripts/b0_slack.tcl``'s own:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - bank A0 (B14)
     - bank B0 (E6)
     - tally A0 (T10)
     - tally B0 (E5)
   * - setup at SS
     - +8.9
     - +8.8
     - -2.1
     - -2.4
   * - hold at SS
     - +22.7
     - +23.1
     - +24.4
     - +24.4
   * - setup at FF
     - +247.0
     - +247.0
     - +162.4
     - +162.4
   * - hold at FF
     - +0.5
     - +0.5
     - -0.6
     - -0.6
   * - changed paths, setup at SS
     - +160.5
     - +93.4
     - +411.2
     - +367.2
   * - changed paths, hold at FF
     - +59.1
     - +40.6
     - +20.8
     - +41.5
   * - B0 stage, ``scripts/b0_slack.tcl``
     - +331.1
     - +331.5
     - +319.8
     - +319.9

The tally's setup miss is A0's, on an input path that no touched net joins,
and 0.2 ps worse in B0; its hold miss is A0's, unchanged.

E7: the bank's B0 on A0 run B15, whole sign-off
------------------------------------------------

Run E7 lays B0 out on the bank of run B15 (the ECO stage of commit
``a5e3897``, signed off whole) with the stage as in E6, at four threads in
about nine minutes: 9 spares used, 15 nets routed again, 105 pins pinned to
their A0 VIA12s and 6 on M2, 4 new markers in the first round and none in
the second, no instance changed. The base-layer XOR (``make xor-check``):

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_bank/final.gds matches build/pbm_bank/final.gds on M1 and every layer under it

The sign-off command's whole run on ``signoff/pbm_bank_b0.toml`` (76 minutes
at three cores, with ``--record``):

::

   SIGNOFF PASS pbm_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +19.9 ps and hold at FF +0.4 ps (A0, B15: +20.0 and +0.4
ps); the bench's B0 goals read ``reclaim_share`` 0.407 and 52 admissions
below 16 cells with no miss, and the mutants, gate-level simulation and drc
(36 of 90 windows) pass. This is the first whole sign-off run of a B0 level.

E8: the tally's B0 on A0 run T11
--------------------------------

Run E8 lays B0 out on the tally of run T11 with the same stage, at four
threads in about 30 minutes: 12 spares used, 27 nets routed again, 129 pins
pinned to their A0 VIA12s and 18 on M2, markers 2, 1 and 0 in three rounds
(one held neighbour routed again), no instance changed. The base-layer XOR
(``make xor-check``):

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_tally/final.gds matches build/pbm_tally/final.gds on M1 and every layer under it

The stage's own timing on the new nets' parasitics reads setup +7.1 ps at SS
and hold -1.2 ps at FF, the same figures that it reads on A0, where
sign-off's one miss is T11's input path (the path itself was not read in the
stage's log); the changed paths keep +367.3 ps of setup at SS and +41.5 ps of hold
at FF. No sign-off run of E8 was made.

E9: the bank's B0 on A0 run B16
-------------------------------

Run E9 lays B0 out on the bank of run B16 with the same stage
(``make build/b0/pbm_bank/final.gds``, four threads, about 10 minutes): 9
spares used, 15 nets routed again, 105 pins pinned to their A0 VIA12s and 6
on M2, two route rounds with no new marker, no instance changed. The
stage's own timing on the new nets' parasitics reads setup +18.5 ps at SS
and hold +1.6 ps at FF (A0: +18.6 and +1.7 ps), and the changed paths keep
+95.1 ps of setup at SS and +41.3 ps of hold at FF. The base-layer XOR
(``make xor-check-pbm_bank``):

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_bank/final.gds matches build/pbm_bank/final.gds on M1 and every layer under it

The sign-off command's whole run (``make build/signoff/pbm_bank_b0.done``,
four cores, ``--record``):

::

   SIGNOFF PASS pbm_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS  +18.5 ps  g_macro[7].u_sram.u_macro/rdata_out[11] to writeback_parity
   hold/func/FF    +1.4 ps  tx1_tag[0] to u_tx1.arrival[0] (input port, budget 0 ps)

with frozen (8 of 8), equiv and rtl against the B0 RTL's synthesis, and
B0's goals: ``bench_reclaim_share`` 0.407 and 52 admissions below 16 cells
with no miss.

E11: the tally's B0 on A0 run T14
---------------------------------

A run on the tally of run T12 (E10) read the stage's own timing at A0's
figures and was not signed off, since T12 was not the tally of record. Run
E11 lays B0 out on the tally of run T14 with the same stage (``make
build/b0/pbm_tally/final.gds``, four threads, about 40 minutes): 12 spares
used, 27 nets routed again, 129 pins pinned to their A0 VIA12s and 18 on M2,
three route rounds with no new marker (one held neighbour routed again), no
instance changed. The stage's own timing on the new nets' parasitics reads
setup +5.3 ps at SS and hold +2.7 ps at FF, as on A0, and the changed paths
keep +367.1 ps of setup at SS and +41.5 ps of hold at FF. The base-layer XOR
(``make xor-check-pbm_tally``):

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_tally/final.gds matches build/pbm_tally/final.gds on M1 and every layer under it

The sign-off command's whole run (``signoff run signoff/pbm_tally_b0.toml
--record -j 4``, the command of ``make build/signoff/pbm_tally_b0.done``, run
by hand beside the top's stages; a first run was stopped once its slack check
had failed only on E5's pending rows, which nothing failed under, and the
rows were taken out):

::

   SIGNOFF FAIL pbm_tally_b0 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

   setup/func/SS  +5.1 ps  adm_queue[0] to adm_macro_q[3] (input port)
   hold/func/FF   +2.4 ps  g_macro[6].u_lane.h_word[3] to g_macro[7].u_lane.h_word[39]

Frozen (8 of 8), equiv, rtl, bench and B0's goals (52 admissions below 16
cells, no miss; ``reclaim_share`` 0.407) pass. Ten of the twelve survivors
lie in the tally's lanes (``pbm_tally_lane.sv``), among them mutant 111,
which A0's ``lanes`` run catches (:doc:`mutants`). The cause is the B0
design files: their bench lists were written before A0's ``lanes`` run was
added, and ``+test=reclaim`` took its place, so B0's bench, mutants and
coverage ran eleven of A0's twelve runs. With ``lanes`` added, the design check
failed on 13 runs (the limits allow twelve), so B0's bench keeps A0's twelve
runs and the ``backpressure`` run ends with the reclaim phase (commit
``5e97475``; ``reclaim`` still runs alone for ``make b0-directed``). ``make
b0-bench`` passes all twelve on B0, ``backpressure`` printing
``reclaim_share`` 0.407. E12's bank run above was also made without
``lanes``. Both sign-off runs were started again on ``5e97475``. The bank's
(``signoff run signoff/pbm_bank_b0.toml --record -j 4``) passes with A0's
twelve runs:

::

   SIGNOFF PASS pbm_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +18.6 ps and hold +1.5 ps as before, the bench (15 of 15 items)
and mutants passing, ``reclaim_share`` 0.407 from ``backpressure`` and 52
admissions below 16 cells with no miss. The tally's run (``signoff run
signoff/pbm_tally_b0.toml --record -j 4``, about 85 minutes) passes too:

::

   SIGNOFF PASS pbm_tally_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS  +5.1 ps;  hold/func/FF  +2.4 ps

with frozen, equiv and rtl against the B0 RTL's synthesis, 52 admissions
below 16 cells with no miss and ``reclaim_share`` 0.407. Its mutants check
passes with three survivors: 24 and 31, as in A0's draw and answered in
:doc:`mutants`, and 28 (``g_macro[7].u_lane.pending[317]`` stuck at 0 in
``drained_hot[r] ? 5'd0 : pending[r]``, bit 2 of a pending count in macro 7's
lane), which no record answers yet and which needs a better test.

E12: the bank's B0 on A0 run B17
--------------------------------

Run E12 lays B0 out on the bank of run B17 with the same stage (``make
build/b0/pbm_bank/final.gds``, four threads): 9 spares used, 15 nets routed
again, 105 pins pinned to their A0 VIA12s and 6 on M2, two route rounds with
no new marker, no instance changed. The stage's own timing on the new nets'
parasitics reads setup +18.6 ps at SS and hold +1.8 ps at FF (A0: +18.7 and
+1.8 ps), and the changed paths keep +95.2 ps of setup at SS and +41.5 ps of
hold at FF. The base-layer XOR (``make xor-check-pbm_bank``):

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_bank/final.gds matches build/pbm_bank/final.gds on M1 and every layer under it

The sign-off command's whole run (``signoff run signoff/pbm_bank_b0.toml
--record -j 4``, the command of ``make build/signoff/pbm_bank_b0.done``, run by
hand beside the top's stages):

::

   SIGNOFF PASS pbm_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS  +18.6 ps  g_macro[7].u_sram.u_macro to writeback_parity
   hold/func/FF    +1.5 ps  tx1_tag[0] to u_tx1.arrival[0] (input port, budget 0 ps)

with frozen (8 of 8), equiv and rtl against the B0 RTL's synthesis, and
B0's goals: ``bench_reclaim_share`` 0.407 and 52 admissions below 16 cells
with no miss. E12 is the bank's B0 of record.

What failed or was not checked
------------------------------

The router's own count ends at a few markers in every round (on the bank
``Lef58EolKeepOut`` of ``net1828`` against the held ``_00156_``), which the
checker on the written database does not find, since there both wires are
ordinary and their geometry is A0's. Nothing yet proves that four rounds
always suffice; the tally needed three.

The checker's box covers the touched nets' cells and 3 um around; the
sign-off command's ``routing`` check covers the whole partition. The sign-off
checks other than those above (bench, gate-level simulation, mutants,
structure, crossings, placement, power, IR drop and the rest) were not run on
B0, and the deck ran on a sample of windows. Held nets keep only the LEF's
spacing to new wires, not a non-default rule's, as the ``routing`` check's
note says of every net.
