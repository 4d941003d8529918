======================================
R5: make signoff from a clean checkout
======================================

``make signoff THREADS=8`` was run once, in one piece, on a fresh clone of
commit 1d71685 with an empty ``build/`` and an empty environment apart
from the tool paths. It synthesized, placed, routed and finished the lane,
wrote its views at SS, TT and FF, built the top on them to GDS, ran
``signoff run --record`` (version 1.6d) on both levels and then ``make -k
checks-all``. The layout took 2 h 23 min and the two sign-off runs 11 and
35 min, and the whole target ended after 3 h 51 min.

Every stage reproduced runs R2 and R4 figure for figure, and ``--record``
left ``runs/signoff.csv`` unchanged. The report lines by stage::

    lane 6_eco:   setup 13.3 ps (SS) 251.5 ps (FF), hold 23.3 ps (SS) 5.2 ps (FF), port skew 22.5 / 18.6 ps, 19842 cells
    5_2_route:    setup 0.056 ns (TNS 0.000) slow, 0.309 ns fast; hold 0.018 ns slow, 0.005 ns (TNS 0.000) fast
    eco:          end setup 0.056 ns slow, hold 0.005 ns fast
    6_final:      37271 cells (4545 buffers), 5042.9 um2
    SIGNOFF PASS spmv_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN spmv_core (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The following table compares the sign-off figures with the earlier runs.

=====================  =========  =========  =========  =========
Figure                 R2 lane    R5 lane    R4 top     R5 top
=====================  =========  =========  =========  =========
Setup slack (ns)       +0.0133    +0.0133    +0.0558    +0.0558
Hold slack (ns)        +0.0052    +0.0052    +0.0052    +0.0052
Power (mW, estimate)   29.15      29.15      137.82     137.82
Wire length (um)       101,909    101,909    304,659    304,659
IR drop VDD (%)        0.547      0.547      2.272      2.272
Verdict                PASS       PASS       FAIL       OPEN
=====================  =========  =========  =========  =========

The top's verdict is OPEN because its IR row now stands in
``signoff/pending``. Version 1.6d still draws each lane's 41.6 mA at one
node at the lane's centre::

    OPEN  ir           0 of 2 items passed, 668 s
            fail drop/VDD: 2.2719 % (at most 2), 15.9 mV at u_lane3 (77.004, 29.013)
            fail drop/VSS: 2.1089 % (at most 2), 14.8 mV at u_lane2 (77.004, 96.261)

A whole run of the top made on the layout of run R4 while the lane's own
sign-off run was rewriting its report read 0.80% and 0.89%, with the note
that the lanes' power was only what their Liberty states. The figure came
from a top without its lanes' current, and ``--only levels,power,ir``
with the lane's report in place read 2.27% again. The two levels' runs
must therefore never overlap.

The project's own checks then passed on the new layouts with the same
figures as before: no unknown control output after reset, scan shift
through all 21 chains with 0 errors, SLVT at 23.06% (top), 26.61% (lane)
and 25.47% over all levels, idle power at 11.84% of the workload's
standard-cell power, the IR sum at 2.819% (VDD) and 2.650% (VSS), and
flat timing at +13.3 ps setup (SS) and +5.0 ps hold (FF) in the
functional mode.

Not run: the DRC deck judged 114 of the die's 567 windows, as sign-off
draws them, and the SRAMs are black boxes to DRC and LVS.

Worst paths
-----------

Sign-off's timing reports of this run give the same worst paths as runs
R2 and R4, slack for slack. The worst path of each check in the
functional mode is given in the following table, and the report excerpts
and what limits each path are under Worst paths in runs R2 and R4.

=========  =====  ======  ==========  ========================================  ====================================
Level      Check  Corner  Slack (ps)  Startpoint                                Endpoint
=========  =====  ======  ==========  ========================================  ====================================
spmv_lane  Setup  SS      +13.3       u_accumulate/u_fma/align_product_sign     u_accumulate/u_fma/sum_shift[2]
spmv_lane  Hold   FF      +5.2        u_stage_queue/value_store[19][12]         u_stage_queue/value_store[0][12]
spmv_core  Setup  SS      +55.8       u_chain_adder/u_add/sum_negative          u_chain_adder/u_add/y[15]
spmv_core  Hold   FF      +5.2        u_sequencer/skid_data[86]                 u_chain_adder/stage_tag[0][2]
=========  =====  ======  ==========  ========================================  ====================================

The lane's setup path runs through the FMA's subtract select, carry and
leading-zero count, and the top's through the chain adder's leading-zero
count and normalization shift. Both hold paths are scan links into an SI
pin, clocked from different branches of the tree, and both end 0.2 ps
above the ECO stage's 5 ps hold margin. The shift mode has the same hold
paths at the same slack, and its worst setup slack is 5.56 ns in the lane
and 792 ps in the top.
