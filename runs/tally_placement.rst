Tally partition placement
=========================

Runs of ``pbm_tally`` from synthesis to detailed placement, judged like the
bank's (run table rows T1 to T5). The tally's update lanes carried the known
long paths of the design, and most of the work went into them.

T1: the verdict in front of the arithmetic
------------------------------------------

The first placed netlist missed by 283 ps with 1,789 failing endpoints. Every
worst path started at the verdict flop, which fanned out to about 1,000 loads
through a buffer tree into the forward select of the next update, ahead of
the count arithmetic:

::

   Startpoint: verdict_admit$_SDFF_PN0_
   Endpoint: g_macro[4].u_lane.c_minus[6]$_SDFF_PP0_
     58.37  201.87 ^ place29311/Y (BUFx10_ASAP7_75t_L)      fanout 47
     94.01  560.06 ^ _77204_/Y (OA222x2_ASAP7_75t_R)
     73.32  767.00 v _77487_/Y (XNOR2x2_ASAP7_75t_R)
     38.73 1115.70 ^ _77535_/Y (AND3x1_ASAP7_75t_R)
   -282.76   slack (VIOLATED)

The lanes were restructured (commit ``4fbce06``): a read stage registers the
SRAM word and the forward sources, the arithmetic works on both outcomes of
the admission ahead, and a per-lane copy of the verdict selects one mux before
the flop. ``pending_full`` comes from registered counts. Admission latency grew
from 5 to 6 cycles, within the limit of 7.

T2 and T3: adders mapped as ripple chains
-----------------------------------------

The restructured lanes still missed by 159 ps (T2) and 210 ps (T3, with the
port-count update rewritten; that file was put back afterwards). The worst
paths were the 32-bit saturating drops increment and the lane arithmetic, which
ABC had mapped as ripple chains, since against the full period and without
wires they fit.

T4: setup repair at placement
-----------------------------

The placement stage gained ``repair_timing -setup``. Its first attempt spent
itself on the scan-enable pins, because the stage frees ``scan_en`` so that
``repair_design`` buffers its tree:

::

   Iter | ... |    WNS    | ... | Viol Endpts | Worst
     0* | ... | -1860.591 | ... |   8521      | g_macro\[1\].u_lane.r_row\[0\]$_SDFF_PN0_/SE

The stage now holds ``scan_en`` at 0 again before setup repair. With that, the
same netlist went from -225 ps to +0.17 ps at the placement estimate and to
-9 ps after legalization. A copy synthesized with ABC's target at 600 ps
instead of 888.8 ps gave the same cell count and -4 ps, so synthesis keeps the
core period as its target.

The compare stage still had only 34 ps, against the 300 ps that the B0 change
needs. Its 14-bit threshold compare was also a ripple chain of 14 gates:

::

   Startpoint: threshold[0]$_SDFF_PN0_
   Endpoint: u_compare.verdict_admit$_SDFF_PN0_
     70.11  190.42 ^ _063971_/Y (AND5x1_ASAP7_75t_R)
     51.78  383.17 v _063974_/Y (MAJx2_ASAP7_75t_R)
     50.06  620.88 v _063986_/Y (OA222x2_ASAP7_75t_R)
     13.33  798.95 ^ _064124_/Y (INVx1_ASAP7_75t_R)
     34.48   slack (MET)

T5: the B0 stage mapped for speed
---------------------------------

Synthesis now maps the two B0 modules (``pbm_bank_arbiter`` and
``pbm_tally_compare``) for speed at a 250 ps target before flattening. On the
unplaced netlist the compare path fell from 606 ps to 396 ps. Placement also
repairs both B0 stages against a bound 300 ps short of the period; the bound
serves repair alone, and the report reads the SDC without it. In T5 the paths
into the verdict flops keep 328 ps:

::

   Startpoint: g_macro[4].u_lane.compare_alt_base[10]$_SDFF_PN0_
   Endpoint: u_compare.verdict_admit$_SDFF_PN0_
     70.03  253.29 ^ _119875_/Y (OR4x1_ASAP7_75t_L)
     45.18  378.31 v _119884_/Y (MAJx2_ASAP7_75t_R)
     33.53  511.34 v _064305_/Y (AND2x2_ASAP7_75t_R)
    327.66   slack (MET)

The B0 figure now counts only the paths into the compare's verdict flops,
where the change will sit; the verdict flop's own path to the output pin keeps
170 ps and is not touched by B0. Setup ends at -17 ps (TNS -0.24 ns) on the
port-count updates, within the 44 ps allowed at placement, and the placed
utilization is 56.0%, at the floorplan check's ceiling, which is listed as a
miss in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - ``b0_compare_slack_ps``
     - cells
   * - T1
     - -283 ps
     - -220.5 ns
     - -8 ps
     - -257
     - 50,842
   * - T2
     - -159 ps
     - -69.2 ns
     - -10 ps
     - 47 (lane registers included)
     - 59,829
   * - T3
     - -210 ps
     - -146.5 ns
     - -1 ps
     - -77 (lane registers included)
     - 65,440
   * - T4
     - -9 ps
     - -0.24 ns
     - +1 ps
     - 34
     - 64,473
   * - T5
     - -17 ps
     - -0.24 ns
     - -3 ps
     - 328 (paths into the verdict flops)
     - 64,839
