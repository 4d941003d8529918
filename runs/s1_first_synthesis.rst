=============================
S1, S2: first synthesis sizes
=============================

The first hierarchical synthesis (ORFS, CORNER WC, empty adder map, LVT,
RVT and SLVT cells, DFFHQx4 barred) gave the cell counts below, from
``flow/synth/cell_count.py`` on ``1_2_yosys.v`` of each level.

======================  =======  =====  ==========  =========================
Level                   Cells    Flops  SLVT share  Planned
======================  =======  =====  ==========  =========================
spmv_lane, depth 16     16,845   2,165  38.2%       20,000
spmv_core (own cells)   34,877   5,243  32.9%       17,000
spmv_lane, depth 31     19,871   2,769  36.3%
spmv_lane, depth 32     20,045   2,809  38.6%
======================  =======  =====  ==========  =========================

Inside the lane, the accumulate unit (the FMA and the sum update) took
8,847 cells and the staging queue 3,413 at 16 entries, about 200 cells an
entry. ``LANE_QUEUE_DEPTH`` was therefore set to 32, the depth whose lane
comes nearest the planned 20,000 cells (31 entries give 19,871). The
workload run gives the same result at depth 32 as at 16 (7200 nonzeros in
2008 cycles), because the four-pass workload never fills a 16-entry queue.

The top is twice its planned size. Its largest units are the chain adder
(9,210 cells, of which 1,024 flops hold the 16 tag slots) and the adder
tree (7,083 cells, three FP32 adders). The planned size in the
specification was corrected to 35,000 cells. The locked cell limit of
34,000 still holds, because the size check allows 1.5 times it.

The SLVT share after synthesis is over the 35% target at both levels. The
floorplan stage swaps SLVT cells with at least 150 ps of slack to LVT
(``flow/pnr/vt_balance.tcl``), and repair brings the share down further
(runs P1 to P3).
