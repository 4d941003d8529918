==================================
P5: alignment register in the tree
==================================

Run P4 failed setup by 71 ps after placement, at 9 endpoints in the adder
tree's first FP32 adder. The failing paths run from the lane totals'
capture registers through the adder's alignment and the 28-bit add in one
stage, about 30 logic levels, and the placer spread the adder's cells into
the channels between the lanes, which added wire to an already full stage.
The same stage had only +17 ps in run P2. The cause is the depth of the
stage, so the fix is in the RTL rather than in placement settings.

``fp32_add`` now takes a ``LATENCY`` parameter of 2 or 3. At 3 a register
separates the alignment from the add. The adder tree uses 3
(``TREE_ADD_LATENCY``), which moves its total from 5 to 7 cycles after the
last lane total. The chain adder keeps 2, so the chain hop stays at 5
cycles. The FP bench checks both forms on the same 100,000 vectors with no
mismatch, and every bench run passes with unchanged figures (7200
nonzeros in 2008 cycles, loop 6, hop 5).

The report lines of the run::

    floorplan: die 206.496 x 264.600 um (height/width 1.28), lanes 148.824 x 60.480 um, channel 7.20 um
    floorplan: cells 4714.6 um2, banks 4213.4 um2, region 18635.3 um2, strip from x = 198.24 um
    placed: WNS 0.017 ns, TNS 0.000 ns, 34549 cells, region utilization 47.7% (48.4% with taps)
    placed: lane channels 7.200 7.200 7.152 um, lane to bank channel 6.480 um, SLVT 23.7%
    u_chain_adder/u_add/y[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1098.22 1081.20   17.02 (MET)

The figures before and after the change are given below.

=====================  ==================  ==================
Figure                 P4                  P5
=====================  ==================  ==================
Die (um)               206.496 x 264.06    206.496 x 264.6
Placed cells           34,959              34,549
WNS (ns)               -0.071              +0.017
TNS (ns)               -0.338              0
Region utilization     47.9%               47.7%
SLVT share             25.1%               23.7%
=====================  ==================  ==================

The worst path is now in the chain adder's second adder stage
(normalization and rounding), with +17 ps before the clock tree. The
floorplan check (``make core-check``) passes 684 items and fails 4: the
top's core chains hold 1,336 flops each against the plan's 1,000, because
the top holds twice its planned flops and the scan ports fix four core
chains. The lanes were timed against the budget model of their ports. No
clock tree, hold repair or routing was run in this run.
