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
R2     spmv_lane    sign-off          +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
R3     spmv_core    global route      -0.492       -14.575   -0.036  0         n/a  37,273  die 206.9 x 264.6
R4     spmv_core    sign-off          +0.056       0         +0.005  0         0    37,271  die 206.9 x 264.6
R5     spmv_lane    sign-off, clean   +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
                    checkout
R5     spmv_core    sign-off, clean   +0.056       0         +0.005  0         0    37,271  die 206.9 x 264.6
                    checkout
R6     spmv_lane    sign-off, clean   +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
                    checkout
R6     spmv_core    sign-off, clean   +0.041       0         +0.007  0         0    37,440  die 206.9 x 264.6
                    checkout
RB1    spmv_core B  global route      +0.014       0         +0.004  0         n/a  37,653  die 198.7 x 264.6
RB2    spmv_core B  placement         +0.028       0         n/a     n/a       n/a  34,633  die 198.7 x 264.6
RB3    spmv_core B  sign-off          +0.040       0         +0.005  0         0    37,457  die 198.7 x 264.6
R7     spmv_lane    release, clean    +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
                    checkout
R7     spmv_core    release, clean    +0.041       0         +0.007  0         0    37,440  die 206.9 x 264.6
                    checkout
R7     spmv_core B  release, clean    +0.037       0         +0.005  0         0    37,459  die 198.7 x 264.6
                    checkout
R8     spmv_lane    sign-off, RTL     +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
                    208c07d
R8     spmv_core    sign-off, RTL     +0.052       0         +0.005  0         0    37,236  die 206.9 x 264.6
                    208c07d
R8     spmv_core B  sign-off, RTL     +0.028       0         +0.004  0         0    37,817  die 198.7 x 264.6
                    208c07d
R9     spmv_lane    sign-off, clean   +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
                    checkout
R9     spmv_core    final, sign-off   +0.052       0         +0.005  0         0    37,236  die 206.9 x 264.6
                    stopped
R9     spmv_core B  detailed route,   +0.029       0         +0.001  0         0    37,777  die 198.7 x 264.6
                    ECO stopped
R10    spmv_lane    sign-off, clean   +0.013       0         +0.005  0         0    19,842  core 148.8 x 60.5
                    checkout
R10    spmv_core    sign-off, clean   +0.052       0         +0.005  0         0    37,236  die 206.9 x 264.6
                    checkout
R10    spmv_core B  sign-off, clean   +0.028       0         +0.004  0         0    37,817  die 198.7 x 264.6
                    checkout
=====  ===========  ================  ===========  ========  ======  ========  ===  ======  ===================

Run R7 is release 1.0, ``make signoff`` from a clean checkout of commit
2dce302, which built the lane and both revisions and gave SIGNOFF PASS at
every level, with every own check and the pin comparison passing. Run R8
built both revisions of the top again from the RTL of commit 208c07d,
whose clear flag and ring framing changed, in the working checkout, and
gave SIGNOFF PASS at every level after three starts and a sign-off
configuration entry for a register that synthesis merges. Run R9, ``make
signoff`` from a clean checkout of commit 5b214a3, gave SIGNOFF PASS on the
lane and repeated run R8's top layouts. It was stopped in revision A's
sign-off and in revision B's third ECO attempt, since each attempt that
stops on DRT-1231 takes about an hour.
Run P9 ran the ECO stage's repair on run R9's routed tops and found every
pin with an access point before the route.
Run R10, ``make signoff`` from a clean checkout of commit 061abf0, whose
ECO stage clears from its first attempt the nets of the pins that stopped
runs R8 and R9, routed each revision's ECO in one attempt, repeated run
R8's layouts and figures, and gave SIGNOFF PASS at every level with every
own check and the pin comparison passing. It signs off the RTL of commit
208c07d.
Runs RB1 to RB3 build revision B of the top (``spmv_core B``) from
revision A's synthesized netlist on the outline that the router's strip
leaves. Run RB1 kept revision A's floorplan and its detailed route was
stopped in its second iteration, to give run RB3 the cores. Run RB3 was
routed and signed off, and failed only sign-off's electrical check (7 pins
over the slew limit), with flat hold 2.8 ps short. Run G1 judged a new top grid and bump plan on the routed top of run R5
(static drop 0.69% on VDD and 0.81% on VSS, from 2.27% and 2.11%). Run I1 measured idle power on the placed netlists and decided the
ingress's clock gate (16.09% of the workload's standard-cell power before,
12.85% after, estimates). Run B1 gave the testbench exact port latencies
and the lane's bench all 11 runs, against mutants that survived runs R2
and R4 (lane 28 of 30 and 19 of 20 caught, from 27 and 18). Run R3 was stopped at global route, and its
figures are those before repair.

The records are in this folder: s1_first_synthesis.rst (S1 and S2),
p1_lane_placement.rst, p2_core_placement.rst, p3_lane_depth.rst,
p4_core_outline.rst, p5_tree_adders.rst, r1_lane_route.rst,
r2_lane_signoff.rst, i1_idle_power.rst, r3_core_channels.rst,
r4_core_signoff.rst, b1_mutant_survivors.rst, r5_clean_signoff.rst,
g1_top_grid.rst, r6_clean_signoff.rst (R6 and the top's sign-off run
again, R6b), rb1_revb_trial.rst, rb3_revb_floorplan.rst (RB2 and
RB3), r7_release.rst, r8_new_rtl.rst, r9_clean_head.rst, p9_eco_access_probe.rst and
r10_clean_head.rst.
The README's picture ``routed_core.png`` and the lane's
``routed_lane.png`` are drawn from the final databases of runs R8 and R6 by
``make core-picture`` and ``make lane-picture``, and revision B's
``routed_core_revb.png`` from run R8's. Runs R5, R6, R7 and R10 are ``make
signoff`` from a clean checkout. Run R5 reproduced runs R2 and R4, and run
R6 built the top with the grid of run G1 and the balanced scan chains. Sign-off
figures of each recorded run are appended to signoff.csv by ``signoff run
--record``.
