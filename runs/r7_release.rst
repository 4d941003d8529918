=================================
R7: release 1.0, make signoff
=================================

``make signoff THREADS=8`` was run once, in one piece, on a fresh clone of
commit 2dce302 with an empty ``build/``, an empty home folder and an
environment holding only the tool paths. The locked limits stood beside
the clone, so sign-off's ``lock`` check ran at every level. The target
built the lane, synthesized the top once, placed and routed revision A and
revision B from that one netlist side by side, and ran sign-off with
``--record`` on the lane and both revisions, the project's own checks of
each level and the pin comparison. It started at 11:48 and ended at
17:27, 5 h 39 min in all, and every step exited with 0::

    signoff: a_checks exit 0
    signoff: a_layout exit 0
    signoff: a_signoff exit 0
    signoff: b_checks exit 0
    signoff: b_layout exit 0
    signoff: b_signoff exit 0
    signoff: lane_checks exit 0
    signoff: lane_signoff exit 0
    signoff: pins exit 0

Revision B was built here for the first time with the corrected routed ECO
stage, which uses the delay cells for hold repair alone and repairs the
top's core clock inputs for hold 9 ps ahead of their minimum delay (run
RB3, and Beaune-SPMV Integration, section 9.3). The timeline is given
below.

==================================  ========  ========
Step                                Start     End
==================================  ========  ========
lane to views, top synthesis        11:48     12:46
lane sign-off and checks            12:46     13:09
revision A to views and hand-off    12:46     15:05
revision B to views and hand-off    12:46     16:11
revision A sign-off and checks      15:05     16:26
revision B sign-off and checks      16:11     17:27
pin comparison                      17:27     17:27
==================================  ========  ========

Lane and revision A
-------------------

The lane reproduced runs R2, R5 and R6 figure for figure, and revision A
reproduced run R6 at every stage, with the same seven detailed routing
passes (12,860, 1,895, 1,351, 72, 8, 8 and 0 violations), no ECO round and
the same final database of 37,440 cells. Revision A's configuration has
held the lanes' scan inputs in the equivalence check since run R6b, so its
sign-off passed in the same run that built it::

    SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spmv_core: 30 passed; not applicable: frozen, antenna, faults, record

Revision B
----------

Revision B followed run RB3 through detailed routing, with the same
passes (14,864, 2,202, 1,833, 105, 6, 1, 1 and 0 violations). The ECO
stage then repaired one slew miss and 3 ps of hold on the extracted
parasitics::

    5_2_route: setup 0.008 ns (TNS 0.000) slow, 0.310 ns fast; hold 0.020 ns slow, -0.003 ns (TNS -0.003) fast
    eco: inputs timed 9.0 ps early against u_broadcast/lane_vec_a[59]$_SDFFCE_PN0P_/CLK
    eco: start setup 0.008 ns slow, hold -0.003 ns fast, 1 slew, 0 capacitance
    [INFO RSZ-0034] Found 26 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 23 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 266 nets routed again
    eco: end setup 0.037 ns slow, hold 0.005 ns fast
    6_final: setup 0.037 ns (TNS 0.000) slow, 0.310 ns fast; hold 0.022 ns slow, 0.005 ns (TNS 0.000) fast
    6_final: 37459 cells (4738 buffers), 5068.6 um2

The ECO stage's detailed route took
72 minutes in five passes (2,243, 233, 177, 12 and 0 violations), each
pass over the whole die for the 266 nets. Sign-off then passed every
check, the electrical check among them, on which run RB3 had failed::

    PASS  electrical   13 of 13 items passed, 190 s
    PASS  frozen       2 of 2 items passed, 252 s
            ...
    SIGNOFF PASS spmv_core_revb: 31 passed; not applicable: antenna, faults, record

Flat timing of revision B, which missed hold by 2.8 ps in run RB3, now
passes::

    mode   corner  setup ps    TNS ps   hold ps    TNS ps unannotated
    func   SS          13.3       0.0       9.9       0.0           0
    func   FF         320.3       0.0       5.0       0.0           0
    shift  SS         758.5       0.0      23.0       0.0           0
    shift  FF         946.3       0.0       9.3       0.0           0

Own checks and pins
-------------------

The table gives the project's own checks on each revision's sign-off
layout and parasitics (``make -k checks-top``, with the lane's four-state
simulation and scan check once).

=========================  ====================  ====================
Check                      Revision A            Revision B
=========================  ====================  ====================
floorplan                  688 passed            549 passed
scan shift                 21 chains, 0 errors   21 chains, 0 errors
SLVT, top / all levels     22.93% / 25.43%       22.97% / 25.44%
idle power                 11.90%                11.86%
IR sum, VDD / VSS          1.221% / 1.352%       1.180% / 1.393%
flat setup SS / hold FF    +13.3 / +5.2 ps       +13.3 / +5.0 ps
=========================  ====================  ====================

The lane's four-state simulation and its four scan chains passed. The pin
comparison read both revisions' DEF and abstract LEF::

    die      A 206.928 x 264.600 um, B 198.651 x 264.600 um, strip 8.277 um  PASS
    north      50 pins  PASS
    south      46 pins  PASS
    east      100 pins  PASS
    west       43 pins  PASS
    supply      2 pins  PASS (name, direction, use and place; the M9 mesh follows the outline)
    241 pins, 241 in A's DEF and 241 in B's, 0 differences

Comparison
----------

The table gives revision B's sign-off figures in runs RB3 and R7 beside
revision A's in run R7, which equal run R6's.

=================================  ==============  ==============  ==============
Figure                             R7 (A)          RB3 (B)         R7 (B)
=================================  ==============  ==============  ==============
setup, top, SS (ns)                +0.0407         +0.0399         +0.0372
hold, top, FF (ns)                 +0.0071         +0.0051         +0.0054
core clock port skew, SS (ps)      31.1            37.5            37.5
ring clock port skew, SS (ps)      37.7            43.9            43.9
slew pins over the limit           0               7               0
static drop VDD / VSS              0.67% / 0.81%   0.63% / 0.85%   0.63% / 0.85%
power, estimate (mW)               137.85          137.82          137.82
flat hold, FF (ps)                 +5.2            -2.8            +5.0
wire (um)                          311,946         324,610         324,694
cells                              37,440          37,457          37,459
verdict                            PASS            FAIL            PASS
=================================  ==============  ==============  ==============

Revision B's setup margin is 3 ps smaller than in run RB3, and its wire
is 4% longer than revision A's.

Not run
-------

Sign-off ran without ``--release``, whose bars these configurations do
not use, since they declare no fault and no extra bench. The DRC deck
judged 36 of the lane's 105 windows, 114 of revision A's 567 and 108 of
revision B's 540, as sign-off draws them, and the SRAMs are black boxes to
DRC and LVS. Sign-off's antenna check was not applicable, since the kit
has no antenna rules. Power, IR drop and the timing through the SRAM
macros rest on the typical-only SRAM views and are estimates.
