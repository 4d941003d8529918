=============================
P3: lane at queue depth 32
=============================

With ``LANE_QUEUE_DEPTH`` at 32 (run S2), the lane outline derived at 54%
utilization came out at 148.8 x 60.5 um, close to the plan's 149 x 60 um.

=====================  ===================  ===================
Figure                 P1 (depth 16)        P3 (depth 32)
=====================  ===================  ===================
Core outline (um)      134.6 x 60.5         148.8 x 60.5
Placed cells           16,130               19,104
WNS (ns)               +0.024               +0.037
TNS (ns)               0                    0
Utilization            53.5%                53.4%
SLVT share             26.8%                27.2%
=====================  ===================  ===================

The report line::

    placed: WNS 0.037 ns, TNS 0.000 ns, 19104 cells, utilization 53.4%, SLVT 27.2%, 0 slew and 0 capacitance violations

The worst path is again inside the FMA, ``align_addend_sign`` to
``sum_shift[0]`` with +37.5 ps. No clock tree, hold repair or routing was
run.
