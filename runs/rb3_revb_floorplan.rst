=====================================
RB2 and RB3: revision B's floorplan
=====================================

Run RB1 showed that revision B's band would stand at 80 to 95% on
revision A's floorplan. Revision B's floorplan (Beaune-SPMV
Specification, section 5.4) takes rows back from the halos and the
channel ends: rows to 1 um of every lane and bank in place of 2 um, the
last 24 um of each channel between lanes open to logic in place of 8 um,
and a placement target of 0.72 in place of 0.60. The lanes, the bank
column, the pins and the bumps stay where revision A has them.

Run RB2 was the first build of that plan (``make core-groute REVISION=b``,
8 threads). Its detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  u_broadcast/wire4454
    [INFO DPL-0035]  u_broadcast/wire4452

The 1 um halo had left a column of rows in the 2.592 um margin west of the
lanes. A west scan pin's input buffer stood there, and its net, which runs
to the band, took two long-wire buffers over lane 3, where no row lies
within the placer's reach. The floorplan now removes the rows in that
margin with their tap cells, so those buffers stand in the channels as in
revision A. Placed again, RB2 met timing at placement (+28 ps). A review of
the plan then found that its lane grid halo, 6.3 um to the north so that
it met the next lane's halo across each channel, had left 46 of the 79
channel rails with no via east of the west margin (design review, V1). A
static drop estimate with run R6's cell powers on RB2's placement, and on
the same placement with the grid that followed, read::

    RB2 grid          Worstcase IR drop: 9.34e-02 V   (13.3%, VDD)
    1 um lane halo    Worstcase IR drop: 4.42e-03 V   (0.63%, VDD)

RB2 was stopped at its clock tree. Run RB3 has the 1 um lane halo on
every side, so the core grid also covers the channels, and the row
removal takes only the tap cells of the removed rows (design review, V2).
Revision A's floorplan, grid and placement, rebuilt with these scripts,
gave DEFs identical to run R6's.

The table compares revision B's runs at global route with revision A's
run R6. Cell areas are after placement, tap cells included, and the band
density is the range over 3 x 12 um bins after repair at global route.

==============================  ==============  ==============  ==============
Figure                          R6 (A)          RB1             RB3
==============================  ==============  ==============  ==============
rows open to logic (um2)        8,575.8         6,394.6         7,540.6
placement minimum density       0.63            0.85            0.72
band cells (um2)                4,399           4,269           3,839
bank channel cells (um2)        387             497             794
channel end cells (um2)         32              37              152
band density, global route      45 to 77%       51 to 97%       46 to 81%
setup at placement (ns)         +0.042          +0.062          +0.047
setup at global route (ns)      +0.022          +0.014          +0.016
hold at global route, FF (ns)   +0.010          +0.004          +0.010
overflow                        0               0               0
==============================  ==============  ==============  ==============

RB3's band bins read mostly 60 to 75%, and the worst setup paths at global
route are inside the adder tree's and the chain adder's FP adders
(``u_adder_tree/u_add_high/y[21]``, +16 ps), as in revision A.

RB3 went on to detailed routing at 8 threads (``make core-final
REVISION=b``), which converged in 98 minutes to no violation, against
run R6's 97 minutes, through passes of 14,864, 2,202, 1,833 and fewer
violations. The routed ECO stage then repaired hold on extracted
parasitics, and its incremental route of 212 nets took another 53
minutes::

    5_2_route: setup 0.008 ns (TNS 0.000) slow, 0.310 ns fast; hold 0.020 ns slow, -0.003 ns (TNS -0.003) fast
    eco: start setup 0.008 ns slow, hold -0.003 ns fast, 1 slew, 0 capacitance
    6_final: setup 0.040 ns (TNS 0.000) slow, 0.311 ns fast; hold 0.019 ns slow, 0.005 ns (TNS 0.000) fast
    6_final: 37457 cells (4736 buffers), 5067.7 um2

The wire is 324,609 um, against run R6's 311,946 um. The core clock's port
registers stand within 37.5 ps of their mean at SS (R6 31.1 ps).

Sign-off ran on RB3's final database (``signoff run
signoff/spmv_core_revb.toml -j 14 --record``, 30 minutes) and failed one
check::

    FAIL  electrical   11 of 13 items passed, 217 s
            fail slew/func/SS: 7 pins over; worst u_vector_banks/u_bank_x/place2907/A 0.3669 ns (at most 0.32), u_vector_banks/u_bank_x/wire6256/Y 0.3565 ns (at most 0.32)
    PASS  frozen       2 of 2 items passed, 320 s
    PASS  drc          3 of 3 items passed, 1800 s
    SIGNOFF FAIL spmv_core_revb (not signed off): 30 passed; failed: electrical; not applicable: antenna, faults, record

The seven pins lie on three write-data nets of the vector banks, which
run 80 um north along the banks' east face to the x bank. The ECO stage
had buffered them with ``HB1xp67`` delay cells (``wire6256``, ``wire6260``
and ``wire6261``), because it freed the delay cells for its whole repair
round, and ``repair_design`` took them for long-wire buffers. The flow's
own estimate saw one slew miss before the round and none after it. The
ECO stage now frees the delay cells for hold repair alone, as the global
route stage does. Revision A's ECO stage ran no repair round in run R6, so
the change leaves it as it was. RB3's layout has not been rebuilt with
it.

The project's own checks on RB3's sign-off layout and parasitics gave the
figures below. Flat timing fails hold by 2.8 ps::

    mode   corner  setup ps    TNS ps   hold ps    TNS ps unannotated
    func   SS          13.3       0.0      -2.9     -11.1           0
    func   FF         320.2       0.0      -2.8     -11.0           0

The five failing endpoints are ``u_ingress/port_data[38]`` to ``[42]``,
launched from the ``elem_in_valid`` port. Their clock arrives 283.9 ps
into the tree at FF, 37 ps after the port registers' mean that sets the
input's budget. The top's own sign-off, with the lanes timed by their
views, passes hold on the same paths by 8.0 ps. The difference is in the
input's reference. The SDC takes it from the mean clock arrival at the
registers it finds, and with the lanes linked flat the lanes' registers
join the mean, which then falls 11.3 ps earlier at FF (246.8 ps into the
tree against 258.1 ps). Both misses stand in ``signoff/pending``, and run
R7 rebuilt revision B with the ECO stage's repair of both.

=================================  ==================  ==================
Figure                             R6 and R6b (A)      RB3 (B)
=================================  ==================  ==================
setup, top, SS (ns)                +0.041              +0.040
hold, top, FF (ns)                 +0.007              +0.005
port-register skew (ns)            0.038               0.044
static drop VDD / VSS              0.67% / 0.81%       0.63% / 0.85%
drop with the lane, VDD / VSS      1.22% / 1.35%       1.18% / 1.39%
DRC, LVS                           pass                pass
electrical                         pass                7 slew pins over
flat setup / hold (ps)             +13.3 / +5.2        +13.3 / -2.8
SLVT, top / all levels             22.93% / 25.43%     22.95% / 25.43%
scan chains shifted                21                  21
pin comparison                     n/a                 pass, 241 pins
wire (um)                          311,946             324,609
cells                              37,440              37,457
=================================  ==================  ==================

Idle power was 11.86% of the workload's standard-cell power (4.85 mW of
40.88 mW), against run R6's 11.90%, and the floorplan check passed 549
items (56.3% of the core less the lanes, against 50 to 60%).
