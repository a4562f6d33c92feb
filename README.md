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

![Placed top level](runs/img/pbm_place.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Using the repository

You need the machine's EDA tools on `PATH` (`yosys` with `read_slang`,
`openroad`, `verilator`, `iverilog`, `klayout`), OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME` (default `/opt/orfs/flow`), and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` signs a
level off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/pbm.toml --only lock,design,bench,mutants`, the bank partition through placement, `signoff run --early` on every level, and the floorplan and scan check |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make synth` | synthesizes the three levels |
| `make trial` | synthesizes every level at `BANK_CELLS` of 1,536, 2,048 and 2,560 |
| `make place` | takes the partitions and the top through detailed placement |
| `make floorplan-check` | the utilization, Vt, floorplan and scan checks of the placed partitions |

Everything is built under `build/`. A stage is redone when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `pbm_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | unit benches of the partitions and the clock-gate model for simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys synthesis and the OpenROAD stages |
| `scripts/` | the project's own checks and helpers |
| `designs/`, `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | the specification, plan, constraints, integration notes and design review |
| `runs/` | the run table and the records of the runs that decided something |
