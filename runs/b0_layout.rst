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
``b0_floor_clear``, and bit 4 to ``b0_floor_bit_4_n``.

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
pin had none. The stage now works in
three sessions:

1. The ECO session applies the change list and, for every pin of a touched
   net, finds the VIA12s that stood on the pin's M1 in A0, whichever net they
   belonged to (a moved load keeps the via of its old net, and a spare output
   the via of the stub that the A0 ECO stage drew). A pin without one gets
   the points where a VIA12 lies wholly inside its M1. It writes the patched
   database and these points.
2. ``flow/openroad/b0_access.py`` gives each instance with such a pin a pin
   access index of its own and makes that pin's access points exactly the
   listed points. The router shares access points among all instances that it
   counts as one, so without an index of its own a pin could take another
   instance's point (see the attempts below). It runs in Python, since the
   Tcl binding cannot make an access point.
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
for up to four rounds. Where the same held net meets a touched net again, a
block cannot help, since it may cover the touched net's own A0 VIA12: the
held net then loses its blocks and is routed again with the touched nets, its
own pins pinned to their A0 VIA12s in the same way. Clock nets are only
blocked. A route that leaves the checked box stops the stage.

Attempts
--------

Two development runs, with uncommitted scripts on a copy of the bank of run
B9's route through the new ECO and final stages of :doc:`m1_min_area`, found
the pieces above. Runs E2 and E3 then ran the committed stage on the A0 bank:

.. list-table::
   :header-rows: 1

   * - attempt
     - M1 XOR polygons
     - what remained
   * - E1, route in the ECO session, flow ``054b6f9``
     - 55
     - vias of the changed nets and of 10 neighbours moved
   * - other nets held as special wiring, access points shared among the
       instances of one kind
     - 27
     - 14 A0 vias gone and 13 new ones past a pin, on pins whose access list
       held the points of other instances, such as the reset pins of
       ``net1828``
   * - each pinned instance with an access index of its own
     - not streamed
     - 104 of the 105 VIA12s on their A0 places; the checker found 3 corner
       spacing markers against held nets in the written database
   * - E2, the same with check rounds, flow ``30d9ff9``
     - 0
     - ``frozen`` failed on M1: the VIA12 of ``spare_38_XOR2x1/A`` moved
       along its pin, since the stage left a pin that draws its own V1 to the
       router's access points
   * - E3, such a pin pinned too where A0 had a VIA12, flow ``893e045``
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

Results
-------

Run E3 laid out the bank with the flow of commit ``893e045`` on the A0 bank
built by the flow of commit ``26881df`` (0 router violations, signed off by
the command). The stage log, at four threads:

::

   FIGURE b0_nets_rerouted 15
   FIGURE b0_pins_pinned 105
   FIGURE b0_pins_without_a0_via 0
   FIGURE a0_zone_markers 7
   round 1: 3 new markers
     Corner Spacing on M3 at 34.3980 42.4180 34.4160 42.4210: net1458 spare_38_low
     Corner Spacing on M3 at 36.1980 41.9810 36.2160 41.9840: _07374_ b0_reclaim_turn_next_n
     Corner Spacing on M2 at 42.6520 41.4360 42.6550 41.4540: _06978_ net1828
   round 2: 0 new markers
   FIGURE b0_neighbours_rerouted 0
   FIGURE b0_via12_moved 0
   FIGURE b0_instances_changed 0

and the XOR:

::

   FIGURE xor_base_differences 0
   PASS: build/b0/pbm_bank/final.gds matches build/pbm_bank/final.gds on M1 and every layer under it

.. list-table:: Base-layer XOR of A0 and B0, M1 polygons
   :header-rows: 1

   * - level
     - before (E1)
     - after
   * - ``pbm_bank``
     - 55
     - 0 (E3)

The sign-off command ran ``--only design,equiv,rtl,frozen,timing,routing,lvs,drc``
on the bank's B0 with ``signoff/pbm_bank_b0.toml``: every check passed
(``SIGNOFF PARTIAL``, 15 passed). The ``frozen`` check found no change of
ports, placement, base layers, pins, pin order, outline, clock tree or M1, 0
cells added, removed, resized or moved, and 23 nets rerouted. The deck ran on
36 of the bank's 90 windows. The A0 figures are the command's run on the
same A0 bank, and the changed paths are the stage's own, through the moved
pins and the new nets' drivers:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0 (E3)
   * - setup at SS (ps)
     - +9.0
     - +8.9
   * - hold at SS (ps)
     - +22.6
     - +22.7
   * - setup at FF (ps)
     - +246.9
     - +246.9
   * - hold at FF (ps)
     - +0.4
     - +0.4
   * - changed paths, setup at SS (ps)
     - +162.3
     - +95.2
   * - changed paths, hold at FF (ps)
     - +59.1
     - +40.6
   * - arbiter stage, ``scripts/b0_slack.tcl`` (ps)
     - +331.0
     - +331.4

What failed or was not checked
------------------------------

The router's own count ends at 3 markers on the bank (``Lef58EolKeepOut`` of
``net1828`` against the held ``_00156_``), which the checker on the written
database does not find, since there both wires are ordinary and their
geometry is A0's. The blocks keep a route off the place where a marker was,
and nothing yet proves that four rounds always suffice.

The checker's box covers the touched nets' cells and 3 um around; the
sign-off command's ``routing`` check covers the whole bank. The sign-off
checks other than those above were not run on B0, and the deck ran on a
sample of windows.

The tally's B0 is laid out in a run of its own, recorded below when it ends.
