==========================================
R9: make signoff of the head, not finished
==========================================

``make signoff THREADS=8`` was started once on a fresh clone of commit
5b214a3 (the RTL of 208c07d), with an empty ``build/``, an empty home
folder, an environment holding only the tool paths and the locked limits
beside the clone. It started at 05:58 and was stopped at 11:57 with the
working session. Revision A had reached its hand-off views and was in
sign-off, and revision B was in the third attempt of its routed ECO stage,
so the run signs off nothing at the top.

==================================  ========  ========================
Step                                Start     End
==================================  ========  ========================
lane to views, top synthesis        05:58     06:47
lane sign-off and checks            06:47     07:15
revision A, floorplan to route      06:49     08:56
revision A, ECO attempt 1           08:56     09:55, DRT-1231
revision A, ECO attempt 2           09:55     11:38, routed
revision A, final and views         11:38     11:43
revision A, sign-off                11:43     stopped at 11:57
revision B, floorplan to route      06:50     09:22
revision B, ECO attempt 1           09:22     10:27, DRT-1231
revision B, ECO attempt 2           10:27     11:36, DRT-1231
revision B, ECO attempt 3           11:36     stopped at 11:57
==================================  ========  ========================

Lane
----

The lane reproduced run R8 figure for figure, and ``signoff run --record``
wrote the same figures to signoff.csv. Its own checks passed::

    SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fourstate_sim: PASS: no control output of spmv_core is unknown after reset in 2 runs
    scan_chains: PASS: 4 chains of spmv_lane shift through

Top
---

Both revisions repeated run R8 at every stage up to the ECO. The table
gives the figures that were compared.

===================================  ==============  ==============
Figure                               A, R8 and R9    B, R8 and R9
===================================  ==============  ==============
region utilization, placed           47.5%           53.8%
setup, placed (ns)                   +0.043          +0.031
first detailed route, violations     12,851          14,891
detailed route passes                8               45
setup after route, SS (ns)           +0.052          +0.029
===================================  ==============  ==============

The ECO attempts stopped on the pins that stopped them in run R8, and
each later attempt ran with the named cells' nets cleared as well::

    A 1  [ERROR DRT-1231] Pin u_egress/fence_entry\[6\]\[2\]$_DFFE_PP_/SI does not have access point
    B 1  [ERROR DRT-1231] Pin u_broadcast/lane_elem_data\[51\]$_DFFE_PP_/D does not have access point
    B 1  [ERROR DRT-1231] Pin u_adder_tree/capture_tag\[1\]$_DFFE_PP_/SI does not have access point
    B 2  [ERROR DRT-1231] Pin u_chain_adder/slot_local_data\[9\]\[9\]$_DFFE_PP_/SI does not have access point

Revision A's second attempt routed, and its final database repeated run
R8's::

    eco: end setup 0.052 ns slow, hold 0.005 ns fast
    6_final: setup 0.052 ns (TNS 0.000) slow, 0.303 ns fast; hold 0.016 ns slow, 0.005 ns (TNS 0.000) fast
    6_final: 37236 cells (4453 buffers), 5034.3 um2

A stopped attempt took about an hour and not the few minutes that commit
5b214a3 assumed. The repair and the nets' clearing take about 4 minutes,
but the router meets the pin without access point only after its first
two passes (3,161 and 299 violations in revision A, 5,914 and 599 in
revision B). Revision B needs four attempts, as in run R8, so its ECO
alone takes about four hours, and the run as built cannot end within one
working session.

Cause and next step
-------------------

Run P9 found that every pin, the stopping ones among them, has an access
point after the repair and before the route, so neither a pin check
before the route nor a wider clearing reaches the cause: the router stops
when none of a pin's access points lies inside the routing window that
sets up its net. The stage needs another way to route the repair's nets
in one attempt, or a repair that leaves the routed top without misses,
before the release run is started again from a clean checkout.

Not run
-------

Revision A's sign-off was stopped before its verdict. Revision B's final
database and views, both revisions' own checks and the pin comparison
were not reached.
