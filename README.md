# Beaune-SPMV

Beaune-SPMV is the sparse matrix-vector and conjugate-gradient core of one tile of a wafer-scale
processor, in ASAP7 at 850 MHz. It holds a 1,024-row by 256-column block of the matrix in four
hardened lane partitions (`spmv_lane`), each walking the columns of its rows through one FP32
fused multiply-add a cycle, and the tile's x, r and p vectors in three SRAM banks at the top
(`spmv_core`). Elements arrive from the fabric router on the east edge, dot products leave over
a reduction chain from north to south, and configuration arrives over an 8-bit register ring on
its own clock.

![Placed top level](runs/placed_core.png)

## Status

The design is not signed off. Both levels are placed at full size at 850 MHz on the designed
floorplan, with scan flops and clock gates in, and meet setup at SS with an ideal clock. The lane
has a clock tree and a detailed route with no router violation (run R1), 11 ps short of setup at
SS and 7 ps short of hold at FF before its ECO stage. The top's clock tree and routing, GDS and
a whole `signoff` run of each level are not complete, so the layout, timing, power and deck
checks have not passed. Open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the figure measured so far and the run
that gave it. Bench figures come from `signoff run --only bench` on the RTL of commit 027dd48;
placement runs are recorded in `runs/runs.rst`. Placed figures use an ideal clock and rest on the
typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained SpMV throughput | at least 3.2 nonzeros a cycle | 3.59 (7200 in 2008 cycles) | bench, workload |
| Accumulate loop | at most 7 cycles | 6 | bench, loop |
| Chain hop | at most 6 cycles | 5 | bench, chain |
| Core clock at SS 0.63 V 100 C, setup | 1.176 ns, 35 ps uncertainty | lane WNS +0.037 ns, top WNS +0.017 ns (placed) | P3, P5 |
| Hold at SS and FF | 8 ps uncertainty | lane -0.007 ns at FF, 5 endpoints, after detailed routing; top not routed | R1 |
| SLVT share | at most 35% of cells | lane 27.2%, top 23.7% (placed) | P3, P5 |
| Lane utilization | 54% | 53.4% | P3 |
| Top-level region utilization | 48% | 47.7% | P5 |
| Channels between partitions | at most 10 um | 7.2 um between lanes, 6.5 um to the banks | P5 |
| Outline | about 1.3 times as tall as wide | 206.5 x 264.6 um, 1.28 | P5 |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | not measured | |
| Idle power | at most 15% of the workload's | 16.2%, an estimate on the placed netlists | `make check-idle-power CHECK_STAGE=place` |
| Lane cells | about 20,000 | 20,045 at queue depth 32 | S2 |
| Top cells | 17,000 planned, corrected to 35,000 | 34,877 | S1 |

## Checks beside sign-off

The project's own scripts cover what `signoff` does not measure: a four-state simulation of the
RTL in Icarus, scan shift through every chain, the SLVT share, idle power against the workload,
the sum of both levels' IR drops and flat timing across the hierarchy (`make checks-all`). On the
placed design the four-state, scan and SLVT checks pass, idle power is over its limit, and the IR
sum and flat timing cannot run before the levels are routed. These misses stand in
`signoff/pending` under keys without a colon.

## Use

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3. The project's
sign-off is the installed `signoff` command, which the project needs and does not contain.

| Command | Result |
|---|---|
| `make ci` | the test command: model, case and unit tests, `signoff` lock, design, bench, coverage and mutants on both levels, the lane through global placement with the floorplan check, and `signoff --early` on both levels |
| `make lane-place core-place` | both levels through placement, a database after each stage |
| `make core-check` | the floorplan check on the placed top |
| `make checks-all` | the project's own checks beside sign-off (`CHECK_STAGE=place` for the placed design) |
| `make lane-views` | the lane's LEF and Liberty views at SS, TT and FF |

`build/` holds every result and can be a link to a cache folder. Stages rebuild when the content
of their inputs changes.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: package, FP32 units, lane, top units, wrappers |
| `macros/` | behavioural models of the four SRAM macros |
| `model/` | bit-exact Python reference model and the bench case generator |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `tests/` | unit tests of the FP units, the lane and the top units |
| `flow/` | constraints by mode, synthesis settings and the Tcl stages from floorplan on |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and the layout picture |
