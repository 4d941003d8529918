# Beaune-SPMV

Beaune-SPMV is the sparse matrix-vector and conjugate-gradient core of one tile of a wafer-scale
processor, in ASAP7 at 850 MHz. It holds a 1,024-row by 256-column block of the matrix in four
hardened lane partitions (`spmv_lane`), each walking the columns of its rows through one FP32
fused multiply-add a cycle, and the tile's x, r and p vectors in three SRAM banks at the top
(`spmv_core`). Elements arrive from the fabric router on the east edge, dot products leave over
a reduction chain from north to south, and configuration arrives over an 8-bit register ring on
its own clock.

![Routed top level of run R5, cells coloured by unit](runs/routed_core.png)

The picture shows the routed top level of run R5 with each standard cell coloured by its unit
(`make core-picture`). The lane partition's picture is `runs/routed_lane.png` (`make
lane-picture`).

## Status

The RTL is frozen at commit 07d5b70 (`doc/spec.rst`, section 12). Both levels are built from it
to GDS on a die of 206.928 x 264.6 um, and `make signoff` rebuilds and judges them from a clean
checkout (run R5). The lane passes sign-off (`SIGNOFF PASS spmv_lane`). In run R5 the top passed
every sign-off check but the static IR drop (2.27% of VDD against the top's share of 2%). The
top's grid and bumps have since been designed from the lanes' load (`doc/spec.rst`, section 6),
and sign-off reads 0.69% on VDD and 0.81% on VSS with that grid on the routed top of run R5 (run
G1). A full rebuild with the new grid has not been judged yet, so the design is not signed off.
Open items are listed in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the measured figure and the run that
gave it. Sign-off figures come from `signoff run` on each level (runs R2 and R4, recorded in
`runs/signoff.csv`), and the project's own checks ran on the sign-off layouts and parasitics.
Run R5 rebuilt both levels from a clean checkout and gave the same figures.
Figures that rest on the typical-only SRAM views, power and IR drop among them, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained SpMV throughput | at least 3.2 nonzeros a cycle | 3.59 (7,200 in 2,008 cycles) | sign-off bench, R2 and R4 |
| Accumulate loop | at most 7 cycles | 6 | sign-off bench, R4 |
| Chain hop | at most 6 cycles | 5 | sign-off bench, R4 |
| Core clock at SS 0.63 V 100 C, setup | 1.176 ns, 35 ps uncertainty | lane +0.013 ns, top +0.056 ns, flat +0.013 ns | R2, R4, flat timing |
| Hold at SS and FF | 8 ps uncertainty | lane +0.005 ns, top +0.005 ns, flat +0.005 ns (FF) | R2, R4, flat timing |
| Port-register skew | sign-off clocks check | lane 22.5 ps, top 27.4 ps (core clock, SS) | R2, R4 |
| SLVT share | at most 35% of cells | lane 26.6%, top 23.1%, all levels 25.5% | `make check-slvt`, R4 |
| Lane utilization | 54% | 53.4% placed, 54.6% routed | R2 |
| Top-level region utilization | 48% | 47.5% placed (48.2% with taps) | R4 |
| Channels between partitions | at most 10 um | 7.2 um between lanes, 6.5 um to the banks | R4 |
| Outline | about 1.3 times as tall as wide | 206.928 x 264.6 um, 1.28 | R4 |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | lane 0.55%; top 0.69% VDD and 0.81% VSS with the new grid on the routed top of R5 (2.27% and 2.11% with the old) | R2, G1 (R5) |
| Idle power | at most 15% of the workload's | 11.84% (4.85 mW idle, 40.94 mW workload, routed) | `make check-idle-power`, R4 |
| Scan | 21 chains, at most 830 flops (`doc/spec.rst`, section 8) | 21 chains shift through; lane chains 830 flops (127 or 130 of them at the top), top core chains 823 to 826, ring chain 111 (placed top) | `make check-scan-core CHECK_STAGE=place` |
| Lane cells | about 20,000 | 20,045 at queue depth 32 | S2 |
| Top cells | 17,000 planned, corrected to 35,000 | 35,430 | R4 |

## Checks beside sign-off

The project's own scripts cover what `signoff` does not measure: a four-state simulation of the
RTL in Icarus, scan shift through every chain, the SLVT share, idle power against the workload,
the sum of both levels' IR drops and flat timing across the hierarchy (`make checks-all`). On the
sign-off layouts and parasitics of runs R2, R4 and R5 every one of them passed. The scan check
now also holds every chain to the specification's 830 flops. The top's four core chains held
1,334 to 1,337 flops in run R5, and the chains have since been balanced over the lanes and the
top (`doc/spec.rst`, section 8).

## Use

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3. The project's
sign-off is the installed `signoff` command, which the project needs and does not contain.

| Command | Result |
|---|---|
| `make ci` | the test command: model, case and unit tests, `signoff` lock, design, bench, coverage and mutants on both levels, the four-state simulation, the lane through global placement with the floorplan check, and `signoff --early` on both levels |
| `make layout` | both levels from synthesis to the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the top's SDC, a database after each stage |
| `make signoff` | `make layout`, then `signoff run --record` on the lane and the top and `make checks-all` |
| `make lane-final lane-views`, `make core-final core-views` | one level's layout and views |
| `make core-check` | the floorplan check on the placed top |
| `make checks-all` | the project's own checks beside sign-off (`CHECK_STAGE=place` for the placed design) |
| `make core-picture`, `make lane-picture` | the layout pictures above, from each level's final database |

Run R5 is `make signoff` in one piece from a clean checkout of commit 1d71685, with an empty
`build/`. It took 3 h 51 min at 8 threads, 2 h 23 min of it in layout. Every stage uses 8 threads, since the results repeat
exactly only at a fixed thread count. `FLOW_HOME` and `PDK_ROOT` default to the installed flow
and kit.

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
