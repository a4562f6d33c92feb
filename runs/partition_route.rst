Partition layout to GDS
=======================

The partitions go from placement through spares, the clock tree, global and
detailed routing, fill and the stream-out as scripted stages of their own
(run table rows B5 to B8 and T6). Timing in these rows is the repair's own view
at each stage; the sign-off figures are in the sign-off record.

B5: no path to the pins of two macros
-------------------------------------

The first detailed route of the bank stopped in its first pass, with one
error in every routing worker along x = 24 to 28 um:

::

   [ERROR DRT-0255] Maze Route cannot find path of net g_macro\[1\].write_row\[6\]
     in worker of routeBox ( 23940 79800 ) ( 27930 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_5
     in worker of routeBox ( 23940 0 ) ( 27930 3990 ).

Those workers hold the pin edge of macros 1 and 5, the east-facing macros of
the west pair, at x = 26.72 um. The pins are 24 nm squares on M4 at the
macro's edge. Of the eight pin edges, only this one had an M5 track (pitch
48 nm, offset 12 nm) running through its pins. Routing again with a fresh
global route, or with via-in-pin access barred above M1, stopped the same way,
and moving an M5 supply strap that stood 1.6 um beyond the halo changed
nothing. Moving the two macros 12 nm east on the routed database, which takes
the track off the pins, let the router run.

The floorplan now places each macro pair 28 nm past a multiple of the M5
pitch, so that no M5 track crosses a pin at either end of the pair.

B6: pins off the M4 tracks
--------------------------

With the pins off the M5 tracks, the first pass left 7,689 violations, most of
them on M4 and M5 next to the macros:

::

   Viol/Layer          M1     M2     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      2      0    211      0     51      0
   Metal Spacing        2      0      0    397      0    129      0      0
   Rect Only            0      0      0    474      0      0      0      0
   eolKeepOut           0      6      0    404      0   1613      0     15

The router was down to 3,562 after seven passes. With the macros flush with
the partition edges, no pin centre lay on an M4 track (pitch 48 nm, offset
12 nm): the north macros were 6 nm off and the south ones, mirrored, 24 nm
off, so every pin access needed a jog. Moving the north band 6 nm down and the
south band 24 nm up on the same database left 528 violations after the first
pass. The floorplan now snaps each band onto the tracks, and the floorplan
check takes a band as flush within one M4 pitch.

B7: fill and stream-out
-----------------------

The bank then routed clean in 14 passes (0 violations). The fill stage stopped
on ``DPL-0050: No fillers found for LVTN``: the filler placer matches each
gap's implant, so the fill list now holds the fillers of all three flavors.
The stream-out needed def2stream run as a script and an output name ending in
``.gds``.

The structure check of the sign-off command then found two faults in the
bank's netlist. The first was ``cfg_addr[11]`` to ``cfg_addr[14]`` unread:
the configuration decode took an entry offset with any of those bits set as
an entry, so offset 0x0800 aliased entry 0, where the specification says such
an offset names no entry. The decode now compares all 15 bits. The second was
a second driver on each ``scan_out``: synthesis drove the tied-low port
through a buffer from a tie cell, and once the scan stage moved the port to
its chain, the buffer still drove a net of the port's name. The final stage
now removes tie cells and buffers that drive nothing.

Clock insertion
---------------

The tally's tree reached its registers at a mean of about 300 ps at SS, the
bank's at 216 ps. The tree stage now adds BUFx2 cells ahead of a partition's
root until the mean is within 10 ps of 300 ps: five for the bank (298 ps at the
tree stage; 314 ps with BUFx4, whose step was too coarse) and one for the
tally (305 ps).
