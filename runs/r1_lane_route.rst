=============================
R1: first lane route
=============================

The lane of run P3 was taken through its clock tree (port registers on the
ungated branch beside their pins, the gated logic on its own tree, repair
at SS and FF), global routing and detailed routing with the stages in
``flow/pnr/lane_cts.tcl`` and ``lane_route.tcl``. The report lines::

    6_route: setup -11.1 ps (SS) 252.3 ps (FF), hold 6.2 ps (SS) -7.2 ps (FF), 5 hold endpoints, port skew 22.5 / 18.6 ps, 19826 cells, utilization 54.6%, SLVT 26.6%
    Total           941516        171083           18.17%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The figures after each stage are given below (SS setup, FF hold).

=================  ==========  ==========  ==========
Figure             Clock tree  Global      Detailed
                               route       route
=================  ==========  ==========  ==========
Setup WNS (ns)     +0.029      -0.031      -0.011
Setup TNS (ns)     0           -0.105      -0.035
Hold WNS (ns)      +0.003      +0.000      -0.007
Port skew (ps)     9.3         n/a         22.5
Overflow           n/a         0           n/a
Router violations  n/a         n/a         0
=================  ==========  ==========  ==========

Routing took back about 40 ps of setup against the tree's estimate, which
the FMA's normalization path (run P3's worst) cannot spare, and five hold
endpoints miss by up to 7 ps at FF. The ECO stage (``lane_eco.tcl``) that
repairs both on extracted parasitics was written but had not finished, so
fill, GDS, the lane's final views and a whole sign-off run of the lane are
still open. The port-register skew of 22.5 ps is within the 30 ps that
sign-off allows on ASAP7.
