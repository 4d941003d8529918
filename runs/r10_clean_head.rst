========================================
R10: make signoff of the head, clean run
========================================

``make signoff THREADS=8`` was run once, in one piece, on a fresh clone of
commit 061abf0 (the RTL of 208c07d) with an empty ``build/``, an empty
home folder and an environment holding only the tool paths. The locked
limits stood beside the clone, so sign-off's ``lock`` check ran at every
level. Commit 061abf0 seeds the routed ECO stage with the five pins on
which its router stopped in runs R8 and R9 (``flow/eco/``), and changes
nothing before that stage. The run started at 18:30 and ended at
00:05 the next day, 5 h 35 min in all, and every step exited with 0::

    signoff: a_checks exit 0
    signoff: a_layout exit 0
    signoff: a_signoff exit 0
    signoff: b_checks exit 0
    signoff: b_layout exit 0
    signoff: b_signoff exit 0
    signoff: lane_checks exit 0
    signoff: lane_signoff exit 0
    signoff: pins exit 0

==================================  ========  ========
Step                                Start     End
==================================  ========  ========
lane to views, top synthesis        18:30     19:20
lane sign-off and checks            19:20     19:40
revision A, floorplan to route      19:20     21:02
revision A, ECO, one attempt        21:02     22:33
revision A, final and views         22:33     22:40
revision A, sign-off and checks     22:40     23:53
revision B, floorplan to route      19:20     21:29
revision B, ECO, one attempt        21:29     22:39
revision B, final and views         22:39     22:47
revision B, sign-off and checks     22:47     00:05
pin comparison                      00:05     00:05
==================================  ========  ========

Lane
----

The lane reproduced runs R8 and R9 figure for figure, and its own checks
passed::

    SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fourstate_sim: PASS: no control output of spmv_core is unknown after reset in 2 runs
    scan_chains: PASS: 4 chains of spmv_lane shift through

Revision A
----------

Revision A repeated runs R8 and R9 up to the ECO stage, with the same
eight detailed routing passes (12,851, 1,703, 1,308, 79, 8, 5, 5 and 0
violations). With the pin of runs R8 and R9 seeded, the ECO stage cleared
the nets that run R8's second attempt cleared and routed in one attempt,
in 46 passes, and gave run R8's final database::

    eco: start setup 0.052 ns slow, hold -0.002 ns fast, 36 slew, 0 capacitance
    eco: 97 nets routed again
    eco: 427 nets of 260 cells beside the changes routed again
    eco: end setup 0.052 ns slow, hold 0.005 ns fast
    6_final: setup 0.052 ns (TNS 0.000) slow, 0.303 ns fast; hold 0.016 ns slow, 0.005 ns (TNS 0.000) fast
    6_final: 37236 cells (4453 buffers), 5034.3 um2

Sign-off passed every check::

    SIGNOFF PASS spmv_core: 30 passed; not applicable: frozen, antenna, faults, record

Revision B
----------

Revision B repeated runs R8 and R9 up to the ECO stage, with the same 45
detailed routing passes (14,891, 2,169, 1,701, 115, 15 and 4 violations,
then 2 in 37 passes, 1 and 0). With the four pins of runs R8 and R9 seeded,
the ECO stage cleared the nets of run R8's fourth attempt and routed in
one attempt, in five passes (5,964, 607, 446, 25 and 0 violations), and gave run R8's
final database::

    eco: start setup 0.029 ns slow, hold 0.001 ns fast, 36 slew, 0 capacitance
    eco: 236 nets routed again
    eco: 1022 nets of 637 cells beside the changes routed again
    eco: end setup 0.028 ns slow, hold 0.004 ns fast
    6_final: setup 0.028 ns (TNS 0.000) slow, 0.283 ns fast; hold 0.023 ns slow, 0.004 ns (TNS 0.000) fast
    6_final: 37817 cells (5003 buffers), 5085.7 um2

Sign-off passed every check, the rtl check with the ``[[retimed]]`` entry
that run R8 needed::

    SIGNOFF PASS spmv_core_revb: 31 passed; not applicable: antenna, faults, record

``signoff run --record`` wrote the same figures as run R8 at all three
levels, so ``signoff.csv`` is unchanged.

Own checks and pins
-------------------

The table gives the project's own checks on each revision's sign-off
layout and parasitics (``make -k checks-top``, with the lane's four-state
simulation and scan check once). All of them passed, with run R8's
figures.

=========================  ====================  ====================
Check                      Revision A            Revision B
=========================  ====================  ====================
floorplan                  688 passed            549 passed
scan shift                 21 chains, 0 errors   21 chains, 0 errors
SLVT, top / all levels     24.44% / 25.92%       24.16% / 25.81%
idle power                 11.87%                11.95%
IR sum, VDD / VSS          1.187% / 1.352%       1.236% / 1.450%
flat setup SS / hold FF    +13.3 / +5.2 ps       +13.3 / +4.3 ps
=========================  ====================  ====================

The lane's four-state simulation and its four scan chains passed. The pin
comparison passed with 241 pins, 241 in A's DEF and 241 in B's, and 0
differences, with the east edge moved by 8.277 um::

    die      A 206.928 x 264.600 um, B 198.651 x 264.600 um, strip 8.277 um  PASS
    north      50 pins  PASS
    south      46 pins  PASS
    east      100 pins  PASS
    west       43 pins  PASS

Not run
-------

Sign-off ran without ``--release``. The DRC deck judged 114 of revision
A's 567 windows, 108 of revision B's 540 and 36 of the lane's 105, as
sign-off draws them, and the SRAMs are black boxes to DRC and LVS. The
rtl check's comparison rests on 20,000 random cycles for 29 of revision
A's 18,050 compare points and 9 of revision B's 17,923. Power, IR drop and
the timing through the SRAM macros rest on the typical-only SRAM views and
are estimates. The ECO stage's seed holds the pins of runs R8 and R9 at 8
threads; it was not tried at another thread count or on another layout.
The layout pictures were not drawn again, since the final databases
repeat run R8's.
