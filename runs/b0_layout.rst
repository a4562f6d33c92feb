B0 layout of the bank
=====================

B0 is made on A0's routed bank, not rebuilt: ``make b0-layout`` runs
``flow/openroad/b0_eco.tcl`` on ``build/pbm_bank/final.odb`` with the change
list ``eco/b0_pbm_bank.tcl`` and writes the database, netlist, DEF, SPEF and
GDS into ``build/b0/pbm_bank``. The A0 database of run E1 is the bank built by
the flow of commit ``054b6f9`` (0 router violations, routing check clean).

Change list
-----------

The change list follows ``eco/b0_bank_arbiter.patch`` gate by gate. The stage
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
``b0_transmit_first``. Group 38 is the group placed beside the arbiter; every
spare lies within 4.9 um of the cells on its nets. The stage routes the 15
touched nets (8 new, 7 that gain or lose a pin) again, incrementally in the
global router and then in the detailed router, on M2 to M6.

Results
-------

The sign-off command ran its ``routing``, ``frozen``, ``rtl`` and ``slack``
checks on B0 with ``signoff/pbm_bank_b0.toml``, after ``make b0-src``, and its
``slack`` check on A0 with ``signoff/pbm_bank.toml`` (functional mode below):

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup at SS (ps)
     - +9.2
     - +9.3
   * - hold at SS (ps)
     - +11.5
     - +11.6
   * - setup at FF (ps)
     - +255.7
     - +255.7
   * - hold at FF (ps)
     - -1.5
     - -1.4
   * - changed paths, setup at SS (ps)
     - +161.8
     - +95.8
   * - changed paths, hold at FF (ps)
     - +59.0
     - +40.7
   * - router violations
     - 0
     - 0
   * - instances added, removed, resized, moved
     - none
     - 0, 0, 0, 0

The changed paths are those through the four moved pins and, in B0, through
every new net, measured by the stage with extracted parasitics. The worst is
``u_tx1.arrived`` to ``issue_index[3]`` through ``b0_transmit_slot``. The
hold miss at FF is A0's own, on the input ``tx1_tag[0]``, and B0 leaves it as
it was. The ``rtl`` check proved B0's netlist equal to the patched RTL: 86 of
86 outputs and 1,681 of 1,681 registers' next states, with the spare flop
matched to ``reclaim_turn``. The ``frozen`` check found no change of ports,
placement, cells, pins, pin order, outline or clock tree, and 25 nets
rerouted; its hold on M1 failed, as below.

What failed
-----------

The base-layer XOR (``make xor-check-pbm_bank``) fails on M1:

::

   M1/drawing  19/0  A0 76891 shapes 0 texts, B0 76891 shapes 0 texts, XOR 55 polygons 0.0107 um2 0 texts
   FIGURE xor_base_differences 55
   FAIL: M1/drawing 19/0 differs: 55 XOR polygons, 0 texts, first at (37.692, 35.991) um

Every other base layer is equal. Each difference is 18 nm wide and 11 nm tall,
the half of a VIA12's M1 enclosure (18 by 22 nm) that stands past the end of
an M1 pin. Such vias are in A0 too; the difference comes from the vias that
moved. The detailed router picks the access point of every pin again on each
net that it routes, so the vias of the 15 changed nets move, among them the
20 of ``net1828``, the reset buffer that feeds the new NOR2. It also rerouted
10 more nets to clear the 35 violations of its first pass, among them
``clknet_0_clk``, ``clk_regs`` and ``delaynet_0_clk``. The B0 configuration's
frozen table, which holds M1's wires and vias, names the same moves: 24 nets
with a VIA12 new or gone.

Two more runs of the stage on the same A0 database tried to hold the router
to the changed nets and the A0 vias:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - every other routed net marked ``FIXED``, and the nets that only gain a
       pin keeping their wires
     - 11 neighbours rerouted, and ``net1828`` rerouted whole with its
       vias moved as before
   * - the same, with via in pin on M1 (``-via_in_pin_bottom_layer M1``)
     - stopped on pins outside the change, ``[ERROR DRT-1231] Pin _12160_/Y
       does not have access point``

A third run, with ``FIXED`` alone, was cut short after routing and wrote no
database. The stage is left without these measures.

The bank's B0 therefore misses the XOR criterion, and the miss is open. A clean M1 needs every V1 enclosure of the
changed nets inside its M1 pin, in A0 as well as in B0, since removing an A0
via that stood past a pin also changes M1. A spare's output pin has no via in
A0, so even a router that kept every A0 via adds one there, and the frozen
table's hold on M1's vias cannot pass for any rewiring of spares; only M1's
shapes, which the XOR compares, can stay equal.

What was not run
----------------

The tally's B0 was not laid out, since A0's final tally database was not
built when this ran. Its change list, ``eco/b0_pbm_tally.tcl`` (12 spares in
groups 153, 154, 155 and 178, four load pins moved), was mapped on the tally's
globally routed database (``5_grt.odb``) only, with no routing or timing. The
sign-off checks other than the four above were not run on B0.
