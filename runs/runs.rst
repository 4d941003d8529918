==========
Run record
==========

Every run that decided something is listed below, failed ones too. Slacks
are at SS (0.63 V, 100 C) with the functional SDC, 5% derates, 10% on the
typical-only SRAM views and 35 ps setup uncertainty. Placed runs use an
ideal clock, and every figure that rests on the SRAM views is an estimate.
Hold, overflow and DRC are not measured before the clock tree and routing;
run R1 gives hold at FF and the router's own violation count.

=====  ===========  ================  ===========  ========  ======  ========  ===  ======  ===================
Run    Level        Stage reached     WNS (ns)     TNS (ns)  Hold    Overflow  DRC  Cells   Area (um2)
=====  ===========  ================  ===========  ========  ======  ========  ===  ======  ===================
S1     spmv_lane    synthesis         n/a          n/a       n/a     n/a       n/a  16,845  n/a
S1     spmv_core    synthesis         n/a          n/a       n/a     n/a       n/a  34,877  n/a
S2     spmv_lane    synthesis, depth  n/a          n/a       n/a     n/a       n/a  20,045  n/a
                    32
P1     spmv_lane    placement         +0.024       0         n/a     n/a       n/a  16,130  core 134.6 x 60.5
P2     spmv_core    placement         +0.017       0         n/a     n/a       n/a  33,919  die 197.0 x 259.2
P3     spmv_lane    placement         +0.037       0         n/a     n/a       n/a  19,104  core 148.8 x 60.5
P4     spmv_core    placement         -0.071       -0.338    n/a     n/a       n/a  34,959  die 206.5 x 264.1
P5     spmv_core    placement         +0.017       0         n/a     n/a       n/a  34,549  die 206.5 x 264.6
R1     spmv_lane    detailed route    -0.011       -0.035    -0.007  0         0    19,826  core 148.8 x 60.5
=====  ===========  ================  ===========  ========  ======  ========  ===  ======  ===================

The records are in this folder: s1_first_synthesis.rst (S1 and S2),
p1_lane_placement.rst, p2_core_placement.rst, p3_lane_depth.rst,
p4_core_outline.rst, p5_tree_adders.rst and r1_lane_route.rst.
