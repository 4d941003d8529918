=============================
P4: top outline at 1.28
=============================

With ``LANE_QUEUE_DEPTH`` at 32 the lane grew from 134.568 to 148.824 um
wide (run P3). The outline rule of run P2 fixed the die height at the bank
column (259.2 um) and took the width from the area at 48% region
utilization, so the wider lanes only widened the die. A trial of that rule
with the depth-32 lanes gave a die of 210.384 x 259.2 um, 1.23 times as
tall as wide against the required ratio of about 1.3.

``core_floorplan.tcl`` now derives the height from the area. The top's
cells and the three vector banks at 48%, plus the four lanes, give the die
area, and the height is the square root of the ratio times that area,
rounded up to a pair of rows and at least the bank column. The width
follows from the area on a grid of 8 sites, and the lanes and three equal
channels fill the core height. The ratio is 1.28 rather than 1.3. At 1.3
the rule gives 204.768 x 266.22 um, which leaves 19.96 um of band logic
west of the revision B strip, and the script stops below the 20 um that
the 50 north and south pin slots need.

The report lines of the run::

    floorplan: die 206.496 x 264.060 um (height/width 1.28), lanes 148.824 x 60.480 um, channel 7.02 um
    floorplan: cells 4628.0 um2, banks 4213.4 um2, region 18523.8 um2, strip from x = 198.24 um
    pdn: 4 x 5 bumps from (24.12, 32.03) um, 60 VDD and 60 VSS feed points
    core_scan_stitch: chain 19 holds 1284 flops, last u_chain_adder/local_data\[13\]$_DFFE_PP_
    placed: WNS -0.071 ns, TNS -0.338 ns, 34959 cells, region utilization 47.9% (48.6% with taps)
    placed: lane channels 7.008 7.056 6.960 um, lane to bank channel 6.480 um, SLVT 25.1%
    u_adder_tree/u_add_low/sum_reverse[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1088.74 1159.43  -70.69 (VIOLATED)

The figures before and after the change are given below.

==========================  ================  ==================  ===================
Figure                      P2 (depth 16)     Old rule, depth 32  P4 (depth 32)
==========================  ================  ==================  ===================
Lane (um)                   134.568 x 60.48   148.824 x 60.48     148.824 x 60.48
Die (um)                    196.992 x 259.2   210.384 x 259.2     206.496 x 264.06
Height / width              1.32              1.23                1.28
Lane channels (um)          5.376             5.376               7.008, 7.056, 6.96
Revision B strip from (um)  x = 189.11        x = 201.97          x = 198.24
First bump (um)             (19.56, 29.60)    (25.98, 29.60)      (24.12, 32.03)
Placed cells                33,919            34,022              34,959
Region utilization          47.4%             47.4%               47.9%
WNS (ns)                    +0.017            +0.012              -0.071
TNS (ns)                    0                 0                   -0.338
SLVT share                  27.0%             25.4%               25.1%
==========================  ================  ==================  ===================

Setup fails after placement by 71 ps at 9 endpoints, all in the adder
tree's first adder (``u_adder_tree/u_add_low``). The placer put 2,177 of
its 2,867 cells in the channels between the lanes, west of the lanes' east
edges, where the depth-32 trial of the old rule placed none of them. No
fix has been made yet.

The floorplan check on the placed top passes 684 items and fails 4.
Chains 16 to 19 hold 1,284 flops each against its limit of 1,000, because
the top has 5,247 flops. ``check_setup`` again lists the first stages of
the two reset synchronizers as unconstrained endpoints. The lanes were
timed against the budget model of their ports, and the timing figures
rest on the typical-only SRAM views, so they are estimates. No clock tree,
hold repair, routing or IR-drop analysis was run on this outline.
