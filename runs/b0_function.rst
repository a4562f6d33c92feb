B0 function (run R1)
====================

Run R1 built the B0 sources, synthesized them, ran the B0 testbench on B0 and
on A0, and ran the sign-off command's lock, design and bench checks on the B0
top. Both changes of requirement 8 are in the RTL and the testbench. No B0
database exists yet, so nothing after synthesis was run.

Sources
-------

``make b0-src`` copies ``rtl/`` and ``tb/`` to ``build/b0/src`` and applies the
four patches of ``eco/`` without fuzz. ``make B0_BANK=a0 b0-src`` leaves out
the bank patch and writes ``build/b0_bank_a0/src``, the A0 banks with the B0
tally.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``b0_bank_arbiter.patch``
     - one turn flop in ``pbm_bank_arbiter``; a transmit and a reclaim that
       wait in the same slot are granted in turn
   * - ``b0_tally_compare.patch``
     - the threshold is floored at 16 cells on its way into the compare
       stage's register
   * - ``b0_model.patch``
     - the reference model's admission rule with the same floor
   * - ``b0_bench.patch``
     - the ``small_queue`` phase of the ``threshold`` run, and the run alone
   * - ``b0_bench_reclaim.patch``
     - the ``reclaim`` run and the same phase at the end of ``backpressure``,
       left out of B0 without the bank change, whose A0 banks fail it (the
       two were one patch until the release build's first sign-off of B0
       without the bank change failed ``backpressure`` on it)

The tally's floor was first written on the count side of the compare, as
``count < threshold or count < 16`` for both versions of the count. Mapped
alone with the flow's settings for that module, the compare came out 8 cells
smaller than A0's, since ABC restructured the whole module, which tells
nothing of the change's size. A hand patch would also need the merged count,
which exists in the netlist only inside the comparators. On the threshold
register's input the change reads and drives flops alone, so it stays small
and can be found in the netlist.

Size
----

``make b0-gates`` counts each change in the flow's own synthesis. The flow maps
``pbm_bank_arbiter`` as a module of its own, so that module is synthesized
alone for A0 and B0. The floor is mapped with the rest of the tally, so the
count is the logic that only the ``threshold`` register reads.

::

   gates: bank_arbiter: A0 21 cells, B0 30 cells, 9 added (1 flops, 8 gates)
   gates: build/pbm_tally/synth.v: 21 cells in the cone, 7 of them also feed other logic
   gates: build/b0/pbm_tally/synth.v: 35 cells in the cone, 15 of them also feed other logic
   gates: tally_threshold: A0 14 cells, B0 20 cells, 6 added (0 flops, 6 gates)

Counted by hand on the spare types, the arbiter change takes about 15 gates and
the spare flop, and the floor about 12 gates. Whole levels differ more,
because ABC maps each level's logic afresh:

.. list-table::
   :header-rows: 1

   * - level
     - A0 cells
     - B0 cells
     - A0 area (um2)
     - B0 area (um2)
   * - ``pbm_bank``
     - 7,894
     - 7,931
     - 1,121.3
     - 1,124.6
   * - ``pbm_tally``
     - 61,943
     - 62,282
     - 7,934.3
     - 7,955.1
   * - ``pbm``, its own
     - 15,830
     - 15,830
     - 2,190.9
     - 2,190.9

The ECO therefore takes the change from the patch, not from the B0 netlist of
the level.

Testbench
---------

``make b0-bench`` runs the twelve runs of ``designs/pbm_b0.json``: A0's eleven,
with the B0 model, and ``reclaim``. All pass. ``make b0-directed`` builds the
same testbench around A0's ``rtl/`` and runs both directed runs on each:

::

   directed: reclaim on a0: BENCH FAIL 1 errors in reclaim
   directed:   FIGURE reclaim_share 0.000
   directed: reclaim on b0: BENCH PASS
   directed:   FIGURE reclaim_share 0.407
   directed: small_queue on a0: BENCH FAIL 10 errors in small_queue
   directed: small_queue on b0: BENCH PASS
   directed:   FIGURE small_queue_admits 52
   directed:   FIGURE small_queue_misses 0

On A0 the walks make no progress while the transmit events last, and the
``small_queue`` run stops at its tenth wrong verdict, before it prints its
figures:

::

   [reclaim cycle 1173] over 746 cycles: 745 transmit events and 0 walks of 4 cells ended, so 0 reclaims
   BENCH FAIL [cycle 338, 299.97 ns] verdict 0 for queue 244 port 5 cells 1 accepted at 331, expected 1 (count 0..0, free 8144, shift 15, port count 0, limit 16383)

On B0:

::

   [reclaim cycle 1689] over 1262 cycles: 745 transmit events and 128 walks of 4 cells ended, so 512 reclaims
   [small_queue cycle 354] queue 244 against a threshold of 0: verdicts 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 0, expected 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 0; count 17
   [small_queue cycle 1010] queue 268 at 18 cells less 3 pending, threshold 0: verdicts 1 0, expected 1 0

The bank took 512 reclaims and 745 transmits in 1,262 cycles, so it was busy in
all but 5. The share stays below one half because each of the four walks has
one reclaim in flight at a time. The last line shows the rule reading the count
less the pending decrements: the count alone (18) would have been refused.

The B0 testbench passes with ``B0_BANK=a0`` as well, without the ``reclaim``
run, and ``small_queue`` fails on A0 and passes there.

Sign-off
--------

::

   $ make b0-src
   $ signoff run signoff/pbm_b0.toml --only lock,design,bench -j 2 --out build/so_b0
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 298 s
   $ signoff run signoff/pbm_b0.toml -D revision=b0_bank_a0 --only lock,design,bench -j 2 --out build/so_b0_bank_a0
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 279 s

The partition configurations passed the same checks, their testbench being
the top's around each copy of the partition:

::

   $ signoff run signoff/pbm_bank_b0.toml --only lock,design,bench -j 2 --out build/so_pbm_bank_b0
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 277 s
   $ signoff run signoff/pbm_tally_b0.toml --only lock,design,bench -j 2 --out build/so_pbm_tally_b0
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 301 s

The lock check had no locked files beside the working copy it ran in and
called itself not applicable. Run from a copy placed beside the locked files,
it passed for ``pbm_b0`` in both revisions, ``pbm_bank_b0`` and
``pbm_tally_b0``.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - A0 (``make bench``)
     - B0
     - B0, A0 banks
   * - ``bench_enqueue_rate``
     - at least 0.75
     - 0.983
     - 0.975
     - 0.981
   * - ``bench_transmit_rate``
     - at least 1.5
     - 1.783
     - 1.905
     - 1.898
   * - ``bench_spread_enqueue_rate``
     - at least 1.0
     - 1.000
     - 1.000
     - 1.000
   * - ``bench_spread_transmit_rate``
     - at least 2.0
     - 2.000
     - 2.000
     - 2.000
   * - ``bench_admission_latency``
     - at most 7
     - 6
     - 6
     - 6
   * - ``bench_chain_latency``
     - at most 9
     - 6
     - 6
     - 6
   * - ``bench_reclaim_share``
     - at least 0.38 (B0)
     - 0.000 (B0 testbench)
     - 0.407
     - not run
   * - ``bench_small_queue_admits``
     - at least 52 (B0)
     - no figure, run failed
     - 52
     - 52
   * - ``bench_small_queue_misses``
     - at most 0 (B0)
     - no figure, run failed
     - 0
     - 0

The transmit rate of the workload rises on B0 because that run sets the shift
of class 7 to 15, which drops every request of the class on A0 and admits its
queues up to 16 cells on B0. The ``goals`` check was not run, since the
locked die-area goal needs a layout; the table holds the figures against them.

Not run
-------

Coverage, mutants, gate simulation and everything after synthesis were not run
on B0. The unit testbenches of the bank and the tally in ``tests/unit`` keep
A0's rules and have no B0 target. Built by hand with Verilator on the files of
``build/b0/src/rtl``, both pass, so none of the tally unit's requests meets a
queue below 16 cells with a lower threshold.
