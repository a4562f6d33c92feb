# Edson-PBM

Edson-PBM is the packet-buffer accounting block of one shared-buffer slice in a
25.6 Tb/s data-center switch. It keeps a 32-bit entry for each of the slice's
8,192 cells in four bank partitions, hands free cells to the ingress buffer
writer, links each packet's cells, decrements a cell's copy count for every
transmitted copy and frees it at zero, and decides admission to 512 egress
queues by dynamic threshold in a tally partition. The top steers requests to
the banks, tallies occupancy, reclaims the rest of late-dropped packets and
decodes configuration from a management ring. It is built in ASAP7 at
1.125 GHz at the slow corner.

![Routed top level](runs/img/pbm_final.png)

## Status

Release 1.0 is being built from commit `f38d52c` (its flow, RTL and
testbench), from an empty build folder on a new machine (`runs/release.rst`).
In that build every level reaches its GDS, and:

- both partitions sign off again with every recorded figure equal to their
  runs of record B17 and T14 (runs B18 and T15), and so do their B0 runs
  (E13 and E14, 29 checks each, A0 and B0 base-layer XOR empty);
- the top (run P11, with the ECO stage's third round) meets setup at SS
  (+2.6 ps) and hold at FF (+5.1 ps) and the clock slew limit, so the
  sign-off command's first run failed only on the three pending rows that
  still listed those misses (commit `f889366` removes them);
- the top's static IR drop stays open on two 'tool:' rows: the command
  (version 1.6d) still feeds each partition's current at one column under
  its centre, where no grid would carry it, and reads 1.71% and 1.75% against
  1.5%. The project's own estimate with each partition's power spread over
  its M6 supply pins (`make check-ir-spread`) stands in.

On commit `f889366` the top's whole run ends in SIGNOFF OPEN, with only
the ir check open. The B0 top fails on its frozen check (its layout is A0's
own, and the command refuses to compare a layout with itself) and on ir,
which `signoff/pending` lists for `pbm` only. `signoff run --release` was not
run, so release 1.0 is not recorded. The picture above is the top of run
P11.

| level | stage reached | `signoff run` verdict | what fails |
|---|---|---|---|
| `pbm_bank` | GDS and views (B18, equal to B17) | SIGNOFF PASS, 28 checks | nothing |
| `pbm_bank_b0` | GDS and views on B18 (E13) | SIGNOFF PASS, 29 checks | nothing |
| `pbm_tally` | GDS and views (T15, equal to T14) | SIGNOFF PASS, 28 checks | nothing |
| `pbm_tally_b0` | GDS and views on T15 (E14) | SIGNOFF PASS, 29 checks; mutant 28 now caught | nothing |
| `pbm` | GDS and views on B18 and T15 (P11) | SIGNOFF OPEN, 28 passed, ir open (`f889366`) | IR drop 1.71% and 1.75% (limit 1.5%, 'tool:' rows) |
| `pbm_b0` | GDS and views on E13 and E14 | SIGNOFF FAIL, 28 passed; failed: frozen, ir | frozen refuses A0's own layout as the start; ir as A0's, not listed as pending for `pbm_b0`; B0 without the bank change fails the bench's reclaim check (`runs/release.rst`) |

The tally's RTL changed twice after freeze, each time with a sign-off or
testbench report as the reason: the area reduction (66,787 to 56,833 cells
without buffers and ties, against 60,000) and the DR-20 fix for late drops
during an incast (three flops and about 25 gates). Its outline is rederived
at 54% from the netlist: 224.100 x 92.070 um (20,633 um2, against 23,094 um2
at freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.125 GHz, both modes | met at sign-off | bank +18.7 ps; tally +5.3 ps; top +2.6 ps | B18, T15, P11 |
| hold at FF, both modes | met at sign-off | bank +1.6 ps; tally +2.4 ps; top +5.1 ps | B18, T15, P11 |
| flat timing across the hierarchy | met | P9 with B17 and T14: hold meets at FF in both modes; setup at SS -1.8 ps at the walker and -17.0 ps at `u_bank0`'s first scan flop from `scan_in[1]` in func mode | P9 |
| top clock at SS | the top's registers within 20 ps of each partition's | routed: top's registers 616.6 ps; partitions' registers 634.1 to 647.6 ps, three more than 20 ps after; the top's arrivals spread 81.0 ps against the bank's 65.6 ps | P9 |
| slack of the B0 stages at A0 | at least 300 ps | bank arbiter 331.1 ps, tally compare 319.8 ps, routed and extracted | B14, T10 |
| B0 base-layer XOR against A0 | empty | 0 polygons on M1 and below in both partitions | E9, E8 |
| enqueue and transmit rate, random traffic | 0.75 and 1.5 a cycle | 0.980 and 1.776 | sign-off bench, B15 |
| enqueue and transmit rate, spread over banks | 1.0 and 2.0 a cycle | 1.000 and 2.000 | bench `spread` |
| transmit rate during an incast to one queue | 2.0 a cycle | 2.000, admissions 1.000 | bench `backpressure` |
| late drops during an incast decided in time | every one | 8 of 8 macros (0 misses) | bench `lanes` |
| admission verdict and chain response latency | 7 and 9 cycles | 6 and 6 | bench `latency` |
| SLVT share | 35% of cells | bank 0.0%, tally 2.2% placed | B9, T7 |
| partition utilization, spares included | 54% at RTL freeze, placed under the floorplan check's 56% | bank 50.3%; tally 54.0% at the outline and 58.4% placed | B9, T7 |
| outline | about 5:1 | 607.284 x 130.140 um, 4.7:1 | P5 |
| static IR drop | 3% a rail (partitions and top 1.5%) | bank and tally pass the sign-off command's ir check (B17, T14); the top fails it at 1.71% (VDD, at `u_bank1`) and 1.75% (VSS, at `u_bank3`), where the command puts each partition's current into one column under its centre ('tool:' rows); the project's estimate with each partition's power spread over its M6 supply pins reads 0.40% and 0.41% (P9); top and worst partition added: 2.31% (VDD) and 2.40% (VSS) against 3% (`make check-ir-sum`, P9) | B17, T14, P9, P11 |
| spare cells | 2% of instances, each gate type and a spare flop in every 30 um square | bank 3.90%, every tiled square served; spare pins without a VIA12: bank 1, tally 35 | B9, B15, T11 |
| clock insertion, partitions | one target, 300 ps at SS | routed and extracted, after the ECO stage took off one root delay buffer in each: bank 293.1 ps (skew 65.6 ps), tally 293.1 ps (skew 53.8 ps) (T11 without it: 315.9 ps) | B17, T14 |
| scan chains | about 800 flops a chain | bank 2 (longest 837), tally 12 (longest 732), top 4 of 665 and 1 of 416 | B9, T7, D1 |
| four-state reset | no control output unknown | bank passes from X and from all ones | B9 |
| mutants caught | 85% of all, 70% in control logic | bank 28 of 30 and 17 of 20; tally 28 of 30 and 20 of 20 with the new `lanes` case; survivors answered in `runs/mutants.rst`; top 90% and 85% | M-T9, B14, T10, P4 |
| line and branch coverage | 90% | bank and tally pass the sign-off command's coverage check | B15, T11 |

## Open

- The top is not signed off. Its static IR drop reads 1.71% (VDD) and
  1.75% (VSS) against the top's 1.5% in the sign-off command's ir check,
  which puts each partition's whole current into one column of nodes under
  the partition's centre and feeds it to the M6 pin straps at that one
  point (`runs/top_clock.rst`, P10). The rows `pbm:ir:drop/VDD` and
  `pbm:ir:drop/VSS` in `signoff/pending` keep 'tool:' reasons. The check read
  the same figures again on the release build's top (P11). `scripts/ir_spread.py` (`make check-ir-spread`) stands in: it
  spreads each partition's power over its own M6 supply pins and reads
  0.40% and 0.41% on P9.
- The top's setup margin is thin (+2.6 ps at SS). The walker's reclaim
  credit counter `g_rcl_credit[3]` sits in the north corridor while the rest
  of the walker sits in the south, so its paths cross the partitions' row
  twice. The ECO stage's third round mends them with faster register
  flavours at both ends (An Efficient Timing Closure Methodology in ASIC ECO
  Step, section 3.2.2). Keeping the walker in one corridor at placement is
  the fix at the cause, not made.
- The top's clock match misses on P11 as on P9: the partitions' registers
  see `clk` at 637.2 to 650.5 ps at SS against the top's 616.6 ps, and the
  top's own arrivals spread 80.9 ps (`make clock-trees`, row
  `top_clock_match`). Flat timing, the IR sum and the IR spread have
  figures from P9 only (`runs/release.rst`).
- B0: both partitions' B0 sign off on the release build (E13, E14), and the
  B0 tally's mutants check now catches mutant 28 with the `lanes` run's new
  `COUNT` phase (`runs/mutants.rst`). The B0 top fails its frozen and ir checks,
  and B0 without the bank change fails the `backpressure` run's reclaim
  check, which tests the bank change (`runs/release.rst`). Release 1.0 is not recorded, and `signoff run --release` was not
  run on any level.
- The `lanes` run fails at `+seed=2` (1 of 120 seeds, A0 and B0 alike): the
  reference model clamps a decrement at an empty queue before it applies an
  admission accepted just ahead of it, where the block applies the admission
  first (`bench_seed_lanes` in `signoff/pending`). The default seed, which
  sign-off runs, passes.
- The ECO stage's swap analysis cannot trust the timer once it has swapped
  cells between queries (it read the tally at -1130.7 ps where a fresh session
  read +5.2 ps), so the swaps are checked in a session of their own; a slew
  pass in the timer crashed it (an assertion in its edge table), so the drivers
  of pins near the slew limit are changed in the database instead.
- The tally's routing needs about 25 GB at eight threads, and the final
  stage's router check needed 40 GB over the whole tally until it was split
  into strips.
- The tally's placed utilization (58.4%) is over the floorplan check's 56%,
  since placement repair adds 13.8% to the synthesized cells.
- Spare pins without a VIA12: the final stage takes off a spare output stub
  that meets a corner-spacing marker, 1 in the bank and 35 in the tally, and
  B0 cannot rewire those pins on V1 and above only (`signoff/pending`).
- The ECO stage's slew list (the check session's `report_check_types`)
  reads the tally macros' write-mask pins at up to 1.58 ns, where a path
  report on T10's final SPEF reads 101 ps at such a pin and sign-off about
  15 ps at macro 5's; the stage skips macro pins, whose views carry no slew
  limit, and the cause of the listing is not found.
- Admissions alternating between queues of one tally macro still stall the
  macro's other queues (DR-15, partition notes).

## Revision B0

B0 is the metal-only revision. In every bank a transmit decrement and a
late-drop reclaim that both wait take turns, and the tally admits to any queue
that holds fewer than 16 cells (`doc/interface.rst`, Revision B0). The RTL,
reference model and testbench are A0's with the patches in `eco/`, which make
applies to a copy in `build/b0/src`, so that A0's sources stay as they are.
`B0_BANK=a0` leaves out the bank change, for the A0 banks with the B0 tally in
`build/b0_bank_a0`.

| target | what it does |
|---|---|
| `make b0-src` | copies `rtl/` and `tb/` and applies the patches |
| `make b0-synth` | synthesizes each level of the copy with the project's script |
| `make b0-gates` | counts the cells that each change adds |
| `make b0-bench` | runs B0's twelve testbench runs |
| `make b0-directed` | runs `reclaim` and `small_queue` on A0, where they must fail, and on B0 |

The sign-off configurations are `signoff/pbm_bank_b0.toml`,
`signoff/pbm_tally_b0.toml` and `signoff/pbm_b0.toml`
(`-D revision=b0_bank_a0` for the A0 banks). Each starts from A0's final
database with placement, base layers, M1, pins and the clock tree frozen. In
run R1 the B0 testbench passes on B0, with `reclaim_share` 0.407 (0.000 on A0)
and 52 admissions below 16 cells, and the sign-off command passes design and
bench for both revisions. `make b0-layout` lays B0 out on A0's final
partitions (`runs/b0_layout.rst`): it rewires the spares with no cell added,
moved or resized, routes the changed nets in a scratch session that holds
every other net, and lands each pin on its A0 VIA12, or wholly inside the pin
where it had none, so that M1 and the layers under it stay as they were. On
the A0 bank of run B14 and tally of run T10, B0 (runs E6 and E5) has an empty
base-layer XOR on both (`make xor-check`), and the sign-off command's design,
equiv, rtl, frozen, timing, routing, lvs and drc checks pass on both but for
the tally's slack, where B0 keeps A0's misses (-2.4 ps of setup at SS, -0.6
ps of hold at FF). On the bank of run B15, B0 (run E7) has an empty
base-layer XOR again and passes the sign-off command's whole run
(`SIGNOFF PASS pbm_bank_b0`, 29 checks: setup +19.9 ps, hold +0.4 ps,
`reclaim_share` 0.407, 52 admissions below 16 cells). On the bank of run B16, B0 (run E9) again has an
empty base-layer XOR and passes the whole run (`SIGNOFF PASS pbm_bank_b0`,
29 checks: setup +18.5 ps, hold +1.4 ps). On the tally of run T11, B0 (run
E8) has an empty base-layer XOR too, with no sign-off run. On the partitions
of record, B17 and T14, B0 (runs E12 and E11) has an empty base-layer XOR on
both; the bank's whole run passes (`SIGNOFF PASS pbm_bank_b0`, 29 checks:
setup +18.6 ps, hold +1.5 ps) and the tally's fails only its mutants check
(22 of 30 caught), since the B0 design files' bench lists had
`+test=reclaim` where A0's lists have `+test=lanes`. The limits allow twelve runs, so
B0's bench now keeps A0's twelve, with the reclaim phase at the end of the
`backpressure` run too (`reclaim` still runs alone for `make b0-directed`);
`make b0-bench` passes all twelve on B0 (`reclaim_share` 0.407). Both
partitions' sign-off runs on them pass (29 checks each); the tally's mutants
check leaves mutant 28 of its draw (bit 2 of a pending count in macro 7's
lane) with no answer yet. `make signoff` runs the three B0
levels after their A0 levels, and B0 without the bank change at the top
(function, equiv, frozen and timing). The B0 top is A0's top
with the B0 partitions' views and streams (`make build/b0/pbm/final.gds`),
its base-layer XOR against A0 treats each partition as a block of its own
(`runs/checks.rst`), and `make handoff` gathers both revisions. On the
release build both B0 partitions sign off again (E13, E14); the B0 top's
run is in `runs/release.rst`, and release 1.0 is not recorded.

## Using the repository

You need the machine's EDA tools on `PATH` (`yosys` with `read_slang`,
`openroad`, `sta`, `verilator`, `iverilog` and `klayout`), the Python of
`$PYTHON_EXE` with KLayout's module for the layout pictures and the stream-out,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default
`/opt/orfs/flow`), and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/pbm.toml --only lock,design,bench,mutants,coverage`, the bank through placement, `signoff run --early` on every level, the floorplan and scan check, then `make unit` |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make unit` | the bank, tally and ring-node unit testbenches and the top's link visibility check |
| `make synth`, `make trial` | synthesis of the three levels, and at `BANK_CELLS` of 1,536 and 2,560 too |
| `make place` | the partitions through detailed placement |
| `make build/LEVEL/final.gds` | one level through every stage to GDS |
| `make signoff` | every level to GDS, `signoff run --record` on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF (SS, TT, FF), netlist and SDC of both modes for every level, and the ECO scripts, in `build/handoff/a0` and `build/handoff/b0` with a manifest (Integration notes, Hand-off views) |
| `make checks`, `make check-cases` | scan shift, four-state reset, spare and outline checks, the IR drop of top and partition added on each rail, the top's IR drop with each partition's current on its pins, and each of them on its bad input |
| `make flat-timing`, `make clock-trees`, `make corridors` | flat timing in `sta`, clock insertion and skew of each level, the top's corridor density |
| `make floorplan-check` | the utilization, Vt, floorplan and scan checks of the placed partitions |

The sign-off command's ir check at the top puts each partition's whole
current into one column of nodes under the partition's centre, which no grid
would carry, so the top's IR rows stay open with 'tool:' reasons.
`scripts/ir_spread.py` (`make check-ir-spread`) stands in as the project's
own estimate of the top's drop. It spreads each partition's power from its
own run evenly over its M6 supply pins, sets the top's cells at their power
from the top's run, solves the grid that OpenROAD exports in ngspice at the
typical corner (0.70 V) and holds each rail to the top's 1.5%.

Everything is built under `build/`. A stage is redone when the content of its
scripts or inputs changes. `make signoff` takes hours and runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `pbm_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | unit testbenches, the clock-gate model for simulation, and the checks' bad inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys synthesis and the OpenROAD stages, one script a stage |
| `eco/` | the nets that the ECO stage routes again, by level, and B0's patches and make rules |
| `scripts/` | the project's own checks, cell counts and content stamps |
| `designs/`, `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the specification, plan, constraints, integration notes and design review |
| `runs/` | the run table and the records of the runs that decided something |
