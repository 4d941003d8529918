=============================
P2: first top placement
=============================

The top was floorplanned with the lanes of P1 (depth 16), the three vector
banks in one column facing east, pins by side with the revision B strip
kept clear, an M7 to M9 power grid fed at a 4 x 5 bump array, and placed
with scan flops in.

The lane views written from the placed lane carried the unbuffered root
gate net as a clock path of 6,516 ps, so every lane output showed about
7 ns of false slack at the top. The top is timed against a budget model of
the lane's ports (``core_lane_model.tcl``) until the lane views come from a
database with its clock tree. As in P1, ``scan_en`` reached repair as one
constant net (108 ns slew) until the script left it free.

The report lines of the run::

    placed: WNS 0.017 ns, TNS 0.000 ns, 33919 cells, region utilization 47.4% (48.1% with taps)
    placed: lane channels 5.376 5.376 5.376 um, lane to bank channel 6.480 um, SLVT 27.0%
    u_adder_tree/u_add_high/y[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1112.39 1095.49   16.91 (MET)

The twenty worst paths all end in the adder tree's FP32 adders (30 logic
levels in ``fp32_add``), which leaves little margin for the clock tree.
Lane inputs met their budget with at least +472 ps and lane outputs with
+518 ps on the budget model. ``check_setup`` lists the D pins of the two
reset synchronizers' first stages, which only the set_max_delay from the
reset pins reaches. The top's own scan chains were not stitched, so the
floorplan check's chain trace stops at chain 16.
