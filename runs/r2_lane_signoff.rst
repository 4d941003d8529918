============================
R2: lane to GDS and sign-off
============================

The lane was rebuilt from synthesis with ``make
lane-final lane-views`` (8 threads) and judged with ``signoff run
signoff/spmv_lane.toml -j 4 --record``. Since run R1, every stage from the
clock tree on reads the SDC after the wire estimate or the extracted
parasitics, because the SDC picks its port reference register by the
arrivals it sees, as sign-off does. Slew is repaired to 80% of the Liberty
limit.

The ECO stage (``flow/pnr/lane_eco.tcl``) read the routing stage's own
extraction and found six hold endpoints at FF and a setup miss at SS::

    6_eco_start: setup -10.2 ps (SS) 256.2 ps (FF), hold -0.5 ps (SS) -9.6 ps (FF), 6 hold endpoints, port skew 22.7 / 18.6 ps
    [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.
    lane_eco: 59 nets rerouted
    6_eco: setup 13.3 ps (SS) 251.5 ps (FF), hold 23.3 ps (SS) 5.2 ps (FF), 0 hold endpoints, port skew 22.5 / 18.6 ps

The 59 rerouted nets routed clean in four passes of the detailed router.
Fill, GDS and the three timing views followed, each view in an OpenROAD
session of its own. The FF view's clock-to-output of ``dot_valid`` is
220 ps against 385 ps in the SS view, so the fast view carries fast delays.
Sign-off then passed every check::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS spmv_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures by stage are given below (setup at SS, hold at FF, both from
the flow's extraction until the last column).

=================  ==========  ==========  ==========  ==========  ==========
Figure             Clock tree  Global      Detailed    ECO         Sign-off
                               route       route
=================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ns)     +0.029      -0.031      -0.010      +0.013      +0.013
Hold WNS (ns)      +0.003      +0.000      -0.010      +0.005      +0.005
Port skew (ps)     9.3         8.6         22.7        22.5        22.5
Router violations  n/a         n/a         0           0           0
Cells              19,813      19,813      19,836      19,842      19,842
=================  ==========  ==========  ==========  ==========  ==========

Sign-off's other figures for the lane: utilization 54.6%, IR drop 0.55%
against the lane's 1.0% share, power 29.2 mW over the workload window of
which 20.1 mW is the SRAMs' (an estimate: the views' own 11.6 mW at the
workload's activity plus the specification's 8.5 mW, Beaune-SPMV
Specification, section 6.3), clock latency
256 ps at SS, coverage 99.7% of lines and 98.7% of branches, and mutants
27 of 30 and 18 of 20 killed. The deck ran on 36 of the lane's 105 windows,
as sign-off draws them, and the SRAMs are black boxes taken as their LEF
pins, so DRC and LVS inside the macros were not checked.

The port-register skew rises from 9 ps to 23 ps between global and
detailed routing, where the tree's leaf wires take their real layers. It
stays within sign-off's 30 ps.

Worst paths
-----------

The excerpts are from sign-off's timing reports of run R5, which
reproduced this run figure for figure. The worst setup path is at SS in
the functional mode::

    Startpoint: u_accumulate/u_fma/align_product_sign$_DFF_P_
    Endpoint: u_accumulate/u_fma/sum_shift[2]$_DFF_P_
                        0.0191    0.0009    0.2759 ^ u_accumulate/u_fma/align_product_sign$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        42   35.5145    0.0463    0.0458    0.4415 v u_accumulate/u_fma/place1042/Y (BUFx10_ASAP7_75t_L)
        47   41.3729    0.0495    0.0345    0.9573 v u_accumulate/u_fma/place825/Y (BUFx10_ASAP7_75t_L)
         1    0.5973    0.0164    0.0785    1.0358 v u_accumulate/u_fma/_7691_/Y (AND2x2_ASAP7_75t_SL)
                                            1.3565   data arrival time
                        0.0171    0.0008    1.4045 ^ u_accumulate/u_fma/sum_shift[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.3695   clock uncertainty
                                  0.0196    1.3890   clock reconvergence pessimism
                                            1.3699   data required time
                                            0.0133   slack (MET)

The path is the second stage of the FMA in ``u_accumulate/u_fma``. The
product sign sets the subtract select, which a BUFx10 (``place1042``,
fanout 42) spreads over the 77-bit forward difference. The carry out of
that difference gives the sign of the sum, and a second BUFx10
(``place825``, fanout 47) spreads it over the magnitude select ahead of
the leading-zero count, which takes the last 238 ps. From the launching
clock pin the data needs 1.08 ns through the flop and 26 cells, and the
gates just behind the two buffers are the slowest on the path (63 and
79 ps).

Both flops are clocked through the root clock gate, but the launching flop
hangs on the heavier branch (``clkbuf_4_15_0_gated_clk``, fanout 17) and
is clocked 47 ps after the capturing flop. Of that, 19.6 ps is the gap
between the late and the early view of the tree the two share down to
``clkbuf_0_gated_clk`` and comes back as reconvergence pessimism. About
28 ps of skew and the 35 ps setup uncertainty therefore stand against the
path.

The worst hold path is at FF in the functional mode::

    Startpoint: u_stage_queue/value_store[19][12]$_DFFE_PP_
    Endpoint: u_stage_queue/value_store[0][12]$_DFFE_PP_
        16   24.9479    0.0195    0.0221    0.1112 ^ clkbuf_4_2_0_gated_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0100    0.0002    0.1307 ^ u_stage_queue/value_store[19][12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8311    0.0172    0.0304    0.1611 v u_stage_queue/value_store[19][12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0172    0.0002    0.1613 v u_stage_queue/value_store[0][12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        16   30.8783    0.0232    0.0260    0.1280 ^ clkbuf_4_3_0_gated_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0114    0.0013    0.1558 ^ u_stage_queue/value_store[0][12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1638   clock uncertainty
                                 -0.0128    0.1510   clock reconvergence pessimism
                                  0.0050    0.1560   library hold time
                                            0.0052   slack (MET)

The path is a scan link inside the staging queue, from QN of one flop
straight into SI of the next with no cell between them. The two flops hang
on different leaves under different branch buffers, and the capturing flop
is clocked 25 ps after the launching one, of which 12.8 ps comes back as
reconvergence pessimism. The 30 ps clock-to-output covers the rest of the
skew, the 8 ps hold uncertainty and the 5 ps hold time with 5.2 ps left.
That is above the ECO stage's 5 ps hold margin, so the link carries no
hold buffer.

In the shift mode the worst hold path is the same link at the same slack,
and setup is not binding (5.56 ns at the 10 ns shift period, from
``rst_n``).
