# Beaune-SPMV

Beaune-SPMV is the sparse matrix-vector and conjugate-gradient core of one tile of a wafer-scale
processor, in ASAP7 at 850 MHz. It holds a 1,024-row by 256-column block of the matrix in four
hardened lane partitions (`spmv_lane`), each walking the columns of its rows through one FP32
fused multiply-add a cycle, and the tile's x, r and p vectors in three SRAM banks at the top
(`spmv_core`). Elements arrive from the fabric router on the east edge, dot products leave over
a reduction chain from north to south, and configuration arrives over an 8-bit register ring on
its own clock. The block is delivered in two revisions of one netlist: revision A as built, and
revision B, whose outline leaves a strip of 4% of the width on the east edge to a wider router.

![Routed top level of run R8, cells coloured by unit](runs/routed_core.png)

The picture shows the routed top level of revision A with each standard cell coloured by its unit
(`make core-picture`, run R8). Revision B's is
`runs/routed_core_revb.png` (run R8, `make core-picture REVISION=b`) and the lane partition's
`runs/routed_lane.png` (`make lane-picture`).

## Status

**The RTL of commit 208c07d is signed off at both levels in both revisions.** Run R10, `make
signoff` from a clean checkout of commit 061abf0 with an empty build folder and home folder, gave
SIGNOFF PASS on the lane and on both revisions of the top in one piece of 5 h 35 min. Every own check
passed, and the pin comparison shows only the east edge moved, by exactly the strip's width of
8.277 um (`runs/r10_clean_head.rst`). The routed ECO stage clears from its first attempt the nets
of the cells whose pins stopped its router (DRT-1231) in earlier runs at 8 threads
(`flow/eco/`), and both revisions routed their ECO in one attempt. After a change before that
stage, or at another thread count, the router can stop on other pins, and each further attempt
takes about an hour. Release 1.0 (commit 2dce302, run R7) is the RTL before this change.

Since release 1.0 the top's RTL has changed at commit 208c07d (`doc/spec.rst`, section 12). A
command with the clear flag and no q operand no longer clears q, and an idle ring cycle ends a
ring frame, so that a ring reset of one tile loses only the frames in progress there. The lane is
unchanged. Revision B keeps revision A's lanes, bank column, bumps and every north, south and
west pin, and has a floorplan of its own for the narrower band (`doc/spec.rst`, section 5.4).
`signoff/pending` holds no open item.

## Targets and results

The table gives each target of the specification with the measured figure of each revision. All
figures are from run R10, on the RTL of commit 208c07d: sign-off figures from `signoff run
--record` on each level (`runs/signoff.csv`), and the project's own checks on the sign-off
layouts and parasitics. The lane is the same in both revisions. Figures that rest
on the typical-only SRAM views, power and IR drop among them, are estimates.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Sustained SpMV throughput | at least 3.2 nonzeros a cycle | 3.59 (7,200 in 2,008 cycles) | the same netlist |
| Accumulate loop | at most 7 cycles | 6 | 6 |
| Chain hop | at most 6 cycles | 5 | 5 |
| Core clock at SS 0.63 V 100 C, setup | 1.176 ns, 35 ps uncertainty | lane +0.013 ns, top +0.052 ns, flat +0.013 ns | top +0.028 ns, flat +0.013 ns |
| Hold at SS and FF | 8 ps uncertainty | lane +0.005 ns, top +0.005 ns, flat +0.005 ns (FF) | top +0.004 ns, flat +0.004 ns (FF) |
| Slew, capacitance, fanout | sign-off electrical check | passed | passed |
| Port-register skew | sign-off clocks check | passed (core clock 24.1 ps, ring clock 3.2 ps at SS) | passed (core clock 53.2 ps, ring clock 7.0 ps at SS) |
| SLVT share | at most 35% of cells | lane 26.6%, top 24.4%, all levels 25.9% | top 24.2%, all levels 25.8% |
| Lane utilization | 54% | 53.4% placed, 54.6% routed | the same lane |
| Top-level region utilization | 48% (A), about 55% (B) | 47.5% placed (48.2% with taps) | 53.8% placed (54.5% with taps) |
| Channels between partitions | at most 10 um | 7.2 um between lanes, 6.5 um to the banks | the same |
| Outline | about 1.3 times as tall as wide, B 0.96 of A's width | 206.928 x 264.6 um, 1.28 | 198.651 x 264.6 um, 1.33 (52,563.1 um2, goal 52,678) |
| Pins | B: only the east edge moves | 241 pins | north, south and west unchanged, east moved 8.277 um |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | lane 0.55%, top 0.64% VDD and 0.81% VSS, sum 1.19% and 1.35% | top 0.69% VDD and 0.91% VSS, sum 1.24% and 1.45% |
| Idle power | at most 15% of the workload's | 11.87% (4.85 mW idle, 40.91 mW workload) | 11.95% (4.89 mW idle, 40.92 mW workload) |
| Scan | 21 chains, at most 830 flops (`doc/spec.rst`, section 8) | 21 chains shift through, lane chains 830 flops, top core chains 823 to 826, ring chain 111 | 21 chains shift through, the same lengths |
| DRC and LVS | no error beyond a stock block's | passed | passed |
| Lane cells | about 20,000 | 20,045 at queue depth 32 (run S2) | the same lane |
| Top cells | 17,000 planned, corrected to 35,000 | 35,500 after synthesis, 37,236 routed | the same netlist, 37,817 routed |

The utilization and channel figures are from each revision's placement report in run R10, and the
lane's are from its placement and final reports in the same run.

## Checks beside sign-off

The project's own scripts cover what `signoff` does not measure: a four-state simulation of the
RTL in Icarus, scan shift through every chain, the SLVT share, idle power against the workload,
the sum of both levels' IR drops, flat timing across the hierarchy with the slack through each
lane port, the floorplan check, and the comparison of revision B's pins with revision A's (`make
checks-all`, `make checks-top REVISION=b`, `make check-pins`). In run R10 every one of them passed
on both revisions. The pin comparison passed with 241 pins: every north, south and west pin has
revision A's layer, shape and coordinates, and every east pin keeps its layer, shape, order and y
with x moved by 8.277 um. The flat check also gives the slack through each lane port in both
revisions (`doc/integration.rst`, section 9.4).

## Release 1.0

Release 1.0 is commit 2dce302. Its `make signoff` (run R7, `runs/r7_release.rst`) ran in one
piece on a clean checkout with an empty home folder and took 5 h 39 min. It gave SIGNOFF PASS on the
lane and on both revisions of the top, and every own check and the pin comparison passed. Both
revisions' hand-off views were built in the same run (`make handoff REVISION=a` and `b`, in
`build/handoff/`), and `doc/integration.rst` describes them.

What the release does not sign off is listed in `doc/integration.rst`, section 10. In short:

- The SRAM macros are typical-only abstracts without layout, so timing through them, power and IR
  drop are estimates, and DRC and LVS do not see inside them.
- The DRC deck judged a subset of each level's windows, as sign-off draws them.
- Sign-off ran without its `--release` bars, which these configurations do not use.

## Use

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3. The project's
sign-off is the installed `signoff` command, which the project needs and does not contain.

| Command | Result |
|---|---|
| `make ci` | the test command: model, case and unit tests, `signoff` lock, design, bench, coverage and mutants on both levels, the four-state simulation, the lane through global placement with the floorplan check, and `signoff --early` on the lane and on both revisions of the top |
| `make layout` | the lane and both revisions of the top from synthesis to the hand-off views, a database after each stage |
| `make signoff` | the layout, then `signoff run --record` on the lane and both revisions, the own checks of each and the pin comparison, with each step's exit status listed at the end |
| `make handoff REVISION=a` or `b` | the revision's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and the lane's, in `build/handoff/` (`doc/integration.rst`, section 9) |
| `make lane-final lane-views`, `make core-final core-views REVISION=a` or `b` | one level's layout and views |
| `make core-check REVISION=a` or `b` | the floorplan check on the placed top |
| `make checks-all`, `make checks-top REVISION=b`, `make check-pins` | the project's own checks beside sign-off (`CHECK_STAGE=place` for the placed design) |
| `make core-picture`, `make lane-picture` | the layout pictures, from each level's final database |

`REVISION` defaults to `a`. Revision B reads revision A's synthesized netlist and the same lane,
and builds in `build/flow/spmv_core_revb_pnr`. Every stage uses 8 threads, since the results
repeat exactly only at a fixed thread count. `FLOW_HOME` and `PDK_ROOT` default to the installed
flow and kit.

`make core-grid-trial` lays the grid of the checkout on the built top's routed database, for
sign-off's `ir` check alone. It ran at commit c796699 on run R5's routed top (run G1). Every layout
since then is built with that grid, so neither `make signoff` nor CI runs the trial.

`make core-eco-probe` runs the routed ECO stage's repair on the built top's routed database and
then the router's pin access in place of the route, and counts the signal pins without an access
point. It ran at commit 1177da2 on run R9's routed tops (run P9). Neither `make signoff` nor CI
runs it.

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
| `flow/` | constraints by mode, synthesis settings, the Tcl stages from floorplan on, the hand-off target |
| `signoff/` | sign-off configurations of the lane and both revisions, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout pictures |
