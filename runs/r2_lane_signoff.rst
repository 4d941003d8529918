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
which 20.1 mW is the SRAMs' stated power (an estimate), clock latency
256 ps at SS, coverage 99.7% of lines and 98.7% of branches, and mutants
27 of 30 and 18 of 20 killed. The deck ran on 36 of the lane's 105 windows,
as sign-off draws them, and the SRAMs are black boxes taken as their LEF
pins, so DRC and LVS inside the macros were not checked.

The port-register skew rises from 9 ps to 23 ps between global and
detailed routing, where the tree's leaf wires take their real layers. It
stays within sign-off's 30 ps.
