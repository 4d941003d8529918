# Beaune-SPMV

Beaune-SPMV is the sparse matrix-vector and conjugate-gradient core of one tile of a wafer-scale
processor, in ASAP7 at 850 MHz. It holds a 1,024-row by 256-column block of the matrix in four
hardened lane partitions (`spmv_lane`), each walking the columns of its rows through one FP32
fused multiply-add a cycle, and the tile's x, r and p vectors in three SRAM banks at the top
(`spmv_core`). Elements arrive from the fabric router on the east edge, dot products leave over
a reduction chain from north to south, and configuration arrives over an 8-bit register ring on
its own clock.

![Routed top level of run R6, cells coloured by unit](runs/routed_core.png)

The picture shows the routed top level of run R6 with each standard cell coloured by its unit
(`make core-picture`). The lane partition's picture is `runs/routed_lane.png` (`make
lane-picture`).

## Status

The RTL is frozen at commit 07d5b70 (`doc/spec.rst`, section 12). Both levels are built from it
to GDS on a die of 206.928 x 264.6 um, and `make signoff` rebuilds and judges them from a clean
checkout. In run R6 the lane passed sign-off (`SIGNOFF PASS spmv_lane`). The top failed only the
equivalence of the lanes' scan inputs, which the balanced scan chains rewire. With those inputs
held in the top's sign-off configuration, its sign-off run again on the same layout passed
(`SIGNOFF PASS spmv_core`, run R6b). The top's grid and bumps are designed from the lanes' load
(`doc/spec.rst`, section 6), and its static drop is 0.67% on VDD and 0.81% on VSS. `signoff/pending`
is empty.

## Targets and results

The table gives each target of the specification with the measured figure and the run that
gave it. Sign-off figures come from `signoff run` on each level (runs R2, R6 and R6b, recorded
in `runs/signoff.csv`), and the project's own checks ran on the sign-off layouts and parasitics.
Run R6 rebuilt both levels from a clean checkout of commit 83c234e, and the lane's figures equal
those of runs R2 and R5.
Figures that rest on the typical-only SRAM views, power and IR drop among them, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained SpMV throughput | at least 3.2 nonzeros a cycle | 3.59 (7,200 in 2,008 cycles) | sign-off bench, R2 and R4 |
| Accumulate loop | at most 7 cycles | 6 | sign-off bench, R4 |
| Chain hop | at most 6 cycles | 5 | sign-off bench, R4 |
| Core clock at SS 0.63 V 100 C, setup | 1.176 ns, 35 ps uncertainty | lane +0.013 ns, top +0.041 ns, flat +0.013 ns | R6, R6b, flat timing |
| Hold at SS and FF | 8 ps uncertainty | lane +0.005 ns, top +0.007 ns, flat +0.005 ns (FF) | R6, R6b, flat timing |
| Port-register skew | sign-off clocks check | passed at both levels (top 37.7 ps at SS, core clock) | R6, R6b |
| SLVT share | at most 35% of cells | lane 26.6%, top 22.9%, all levels 25.4% | `make check-slvt`, R6 |
| Lane utilization | 54% | 53.4% placed, 54.6% routed | R2 |
| Top-level region utilization | 48% | 47.5% placed (48.2% with taps) | R6 |
| Channels between partitions | at most 10 um | 7.2 um between lanes, 6.5 um to the banks | R4 |
| Outline | about 1.3 times as tall as wide | 206.928 x 264.6 um, 1.28 | R4 |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | lane 0.55%; top 0.67% VDD and 0.81% VSS (2.27% and 2.11% before run G1); sum 1.22% VDD and 1.35% VSS | R6, R6b, `make check-ir-sum` |
| Idle power | at most 15% of the workload's | 11.90% (4.87 mW idle, 40.97 mW workload, routed) | `make check-idle-power`, R6 |
| Scan | 21 chains, at most 830 flops (`doc/spec.rst`, section 8) | 21 chains shift through; lane chains 830 flops (127 or 130 of them at the top), top core chains 823 to 826, ring chain 111 | `make check-scan-core`, R6 |
| Lane cells | about 20,000 | 20,045 at queue depth 32 | S2 |
| Top cells | 17,000 planned, corrected to 35,000 | 35,430 after synthesis, 37,440 routed | R6 |

## Checks beside sign-off

The project's own scripts cover what `signoff` does not measure: a four-state simulation of the
RTL in Icarus, scan shift through every chain, the SLVT share, idle power against the workload,
the sum of both levels' IR drops and flat timing across the hierarchy (`make checks-all`). On the
sign-off layouts and parasitics of run R6 every one of them passed. The scan check holds every chain to the
specification's 830 flops, which the chains balanced over the lanes and the top meet
(`doc/spec.rst`, section 8).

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

Run R6 is `make signoff` in one piece from a clean checkout of commit 83c234e, with an empty
`build/`. Its layout took 3 h 22 min at 8 threads, and the sign-off runs 13 min (lane) and 54 min
(top). Every stage uses 8 threads, since the results repeat exactly only at a fixed thread
count. `make core-grid-trial` lays the grid of the checkout on the built top's routed database,
for sign-off's `ir` check alone (run G1). `FLOW_HOME` and `PDK_ROOT` default to the installed flow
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
