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

Nothing is signed off yet. Every level has been taken through placement, spare
cells, the clock tree, global and detailed routing, an ECO stage, fill and GDS,
and the sign-off command has run whole on each partition. What failed is listed
in `signoff/pending` with its figure; the main misses are below. The figures
come from the flow and RTL of commit `67a5cb1`, in the runs that the tables
name (`runs/runs.rst`).

| level | routed | GDS | `signoff run` verdict | failed items |
|---|---|---|---|---|
| `pbm_bank` | yes, 0 router violations after the ECO stage | yes | SIGNOFF FAIL, 26 of 28 checks pass (B8) | routing and drc: 2 M1 minimum-area markers |
| `pbm_tally` | yes, 0 router violations after the ECO stage | yes | SIGNOFF FAIL, 21 checks pass (T6) | size (66,787 cells, limit 60,000), setup at SS (-26.7 ps), input port buffers, mutants (76.7% and 60%, all caught since in `runs/mutants.rst`), routing and drc (M1 minimum area), and the structure item now allowed |
| `pbm` | yes, 0 router violations after the ECO stage | yes | SIGNOFF FAIL, 21 checks pass (P4) | crossings (listed since), setup (-659.7 ps), hold (-288.9 ps), output hold on scan_out, port-register skew (212 ps) and clock slew, signal slew and capacitance, IR drop (3.6% and 3.7%), routing and drc (M1 minimum area), levels |

The RTL is frozen (`runs/rtl_freeze.rst`): 7,896 cells in a bank, 72,305 in
the tally and 15,830 of the top's own, with an outline of 634.770 x 130.140 um
(82,609 um2) at 54% partition utilization, which now bounds each level's die
area as a goal of its sign-off configuration.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.125 GHz, both modes | met at sign-off | bank +5.8 ps, tally -26.7 ps (43 endpoints), top see flat timing | B8, T6, P4 |
| hold at FF, both modes | met at sign-off | bank +5.9 ps, tally +2.7 ps, top see flat timing | B8, T6, P4 |
| flat timing across the hierarchy | met | func mode misses setup at SS on 1,021 endpoints (worst -685.6 ps) and hold at FF on 977 (worst -286.7 ps), all between the top's registers and the partitions; shift mode meets setup; inside the partitions hold is +6.1 and +2.7 ps | P4 |
| slack of the B0 stages at A0 | at least 300 ps | bank arbiter 351 ps, tally compare 328 ps at placement; not yet read on the routed databases | B4, T5 |
| enqueue and transmit rate, random traffic | 0.75 and 1.5 a cycle | 0.98 and 1.776 | bench `workload` |
| enqueue and transmit rate, spread over banks | 1.0 and 2.0 a cycle | 1.000 and 2.000 | bench `spread` |
| transmit rate during an incast to one queue | 2.0 a cycle | 2.000 | bench `backpressure` |
| admission verdict and chain response latency | 7 and 9 cycles | 6 and 6 | bench `latency` |
| SLVT share | 35% of cells | none in the synthesized netlists; repair may add some | `make synth` |
| partition utilization, spares included | 54% at RTL freeze | bank 49.1% at the outline (set by the macros) and 50.5% routed; tally 54.0% at the outline and 58.1% placed | B8, T6 |
| outline | about 5:1 | 634.770 x 130.140 um, 4.9:1 | P4 |
| channels between partitions | 12 um | 6.0 to 6.4 um | P4, `make checks` |
| routing layers, no signal on M1 | partitions M1 to M6, top M1 to M7 | signals on M2 to M6 and M2 to M7; sign-off's M1 wire length 0 in the bank | B8 |
| static IR drop | 3% a rail (partitions and top 1.5%) | bank 0.59%, tally 0.62%; top 0.22% (VDD) and 0.18% (VSS) on the early top with the partitions' current on their pins, without the top's cells (estimate) | B8, T6, G2 |
| spare cells | 2% of instances, each gate type and a spare flop in every 30 um square | bank 3.8%, tally 3.0%, every tiled square served | `make checks` |
| clock insertion, partitions | one target, 300 ps at SS | bank 310.6 ps, tally 301.7 ps (mean at the registers); skew 62 and 45 ps | `make clock-trees` |
| scan chains | every chain shifts | bank 4 chains (longest 419), tally 4 (longest 2,408) | `make checks` |
| four-state reset | no control output unknown | bank and tally pass, from X and from all ones | `make checks` |
| mutants caught | 85% of all, 70% in control logic | bank 28 of 30 and 18 of 20; tally 30 of 30 and 20 of 20 with the `lanes` run (23 and 12 at T6); top 90% and 85% | B8, `runs/mutants.rst`, P4 |
| line and branch coverage | 90% | bank 100% and 100%, tally 99.2% and 98.3% | B8, T6 |

## Open

- The top's clock: its registers see the clock about 210 ps after the
  partitions' registers at SS, so flat timing fails between them. The top is
  routed as its tree stage left it (no repair on global-route parasitics) and
  was placed on the tally's views from its globally routed database.
- The tally misses its size limit by 6,787 cells at freeze. A reduction to
  56,833 cells that keeps every test passing is committed after the freeze,
  with that sign-off report as its reason, and is not yet laid out; its
  unplaced timing shows a new -71 ps path on the drain candidate.
- The tally's setup miss of 26.7 ps at SS, its nine unbuffered input ports, and
  the M1 minimum-area markers of both partitions (a VIA12 off the pins).
- The plan's designed clock trunk in the north corridor is not built; the
  top's tree is the tree builder's, with the partitions as macro sinks.
- The top is placed on the tally's views from its globally routed database
  (same LEF); its tree and later stages read the final views.
- Admissions alternating between queues of one tally macro still stall the
  macro's other queues (DR-15, partition notes). A late drop that waits three
  cycles for its macro closes admissions until a lane takes it (DR-20).
- The ECO stage is the project's own repair on the routed database; the scan
  stage itself still joins each scan_out straight to the last flop.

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
bench for both revisions. B0 has no layout yet.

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
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of every level in `build/handoff/` |
| `make checks`, `make check-cases` | scan shift, four-state reset, spare and outline checks, the IR drop of top and partition added on each rail, the top's IR drop with each partition's current on its pins, and each of them on its bad input |
| `make flat-timing`, `make clock-trees`, `make corridors` | flat timing in `sta`, clock insertion and skew of each level, the top's corridor density |
| `make floorplan-check` | the utilization, Vt, floorplan and scan checks of the placed partitions |

The sign-off command's ir check at the top puts each partition's whole current
into one node, so `scripts/ir_spread.py` (`make check-ir-spread`) stands in for
the top's drop. It spreads each partition's power from its own run evenly over
its M6 supply pins, sets the top's cells at their power from the top's run,
solves the grid that OpenROAD exports in ngspice at the typical corner
(0.70 V) and holds each rail to the top's 1.5%.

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
