=============================================
R6: make signoff with the new grid and chains
=============================================

``make signoff THREADS=8`` was run once, in one piece, on a fresh clone of
commit 83c234e with an empty ``build/`` and an empty environment apart
from the tool paths. That commit holds the grid and bumps of run G1 and
the scan chains balanced over the lanes and the top (Beaune-SPMV
Specification, sections 6 and 8). The layout took 3 h 22 min, the lane's
sign-off 13 min and the top's 54 min, and ``make -k checks-all`` followed.
The clone had no copy of the locked limits beside it, so sign-off's
``lock`` check was not applicable there. ``signoff run ... --only
lock,placement,goals`` passed on both levels in the working tree, with
the die area goals at 9,000.9 um2 (lane, at most 9,030) and 54,753.1 um2
(top, at most 54,870).

The lane reproduced runs R2 and R5 figure for figure. The top's report
lines by stage::

    placed:     WNS 0.042 ns, TNS 0.000 ns, 34526 cells, region utilization 47.5% (48.2% with taps)
    4_cts:      setup 0.066 ns (TNS 0.000) slow, 0.322 ns fast; hold 0.023 ns slow, 0.006 ns (TNS 0.000) fast
    5_1_grt:    setup 0.022 ns (TNS 0.000) slow, 0.302 ns fast; hold 0.027 ns slow, 0.010 ns (TNS 0.000) fast
    5_2_route:  setup 0.041 ns (TNS 0.000) slow, 0.309 ns fast; hold 0.019 ns slow, 0.007 ns (TNS 0.000) fast
    eco:        end setup 0.041 ns slow, hold 0.007 ns fast
    6_final:    37440 cells (4732 buffers), 5070.7 um2
    SIGNOFF PASS spmv_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL spmv_core (not signed off): 27 passed; failed: equiv, rtl; not applicable: lock, frozen, antenna, faults, record

Global routing had no overflow. The detailed router needed seven passes
(12,860, 1,895, 1,351, 72, 8, 8 and 0 violations) and about 97 minutes,
against 70 in run R5, while other runs shared the machine.

The top failed on the equivalence of the lanes' scan inputs::

    FAIL  equiv        5 of 6 items passed, 400 s
            fail macros: 16 of 1101 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], u_lane3/scan_in[1], u_lane3/scan_in[2], u_lane3/scan_in[3], u_lane2/scan_in[0] and 11 more
    FAIL  rtl          4 of 6 items passed, 1050 s
            error registers: 25 of 5735 registers' next states are undecided, with differences elsewhere: u_adder_tree.u_add_high.add_aligned[0], ...
            fail macros: 16 of 1101 macro inputs differ from the RTL: u_lane3/scan_in[0], ...

The balanced chains drive each lane's ``scan_in`` from the last top flop
of its chain, where the RTL wires it to a top pin. Sign-off's
``[[inserted]]`` ports name only the top's own ports, so the rewired
macro inputs were compared, and the lanes' outputs, which the adder
tree's registers read, were then free to differ too. With ``scan_en`` at
0 a lane's ``scan_in`` reaches only the scan muxes inside it, as the
lane's own equivalence shows, so the top's ``[[inserted]]`` now holds
``u_lane*/scan_in*`` at 0 as well (commit 97d5e70). An ``--only equiv``
run on R6's layout then passed 6 of 6 items, and the top's whole sign-off
was run again on the same layout with that configuration (run R6b)::

    PASS  equiv        6 of 6 items passed, 168 s
            note: compared only with scan_en = 0, u_lane*/scan_in* = 0
    PASS  rtl          7 of 7 items passed, 1299 s
            note: not a full proof: 9 of 18056 compare points rest on 20000 random cycles (u_egress.elem_out_data[46], u_egress.read_entry[0][46], u_egress.read_entry[1][46] and 6 more)
    SIGNOFF PASS spmv_core: 29 passed; not applicable: lock, frozen, antenna, faults, record

Every figure of run R6b equals run R6's, since the layout is the same.

The table compares the sign-off figures with run R5.

=====================  =========  =========  =========  =========
Figure                 R5 lane    R6 lane    R5 top     R6 top
=====================  =========  =========  =========  =========
Setup slack (ns)       +0.0133    +0.0133    +0.0558    +0.0407
Hold slack (ns)        +0.0052    +0.0052    +0.0052    +0.0071
Port skew (ps)         n/a        n/a        32.8       37.7
Power (mW, estimate)   29.15      29.15      137.82     137.85
Wire length (um)       101,909    101,909    304,659    311,946
IR drop VDD (%)        0.547      0.547      2.272      0.673
IR drop VSS (%)        n/a        n/a        2.109      0.811
Longest scan chain     703        703        1,337      830
Verdict                PASS       PASS       OPEN       FAIL (R6),
                                                        PASS (R6b)
=====================  =========  =========  =========  =========

The top lost 15 ps of setup margin. Its worst path is again in the chain
adder's normalization, and the 7,287 um of extra wire are the balanced
chains' runs through the channels. The drop matches run G1's estimate on
R5's cells (0.69% and 0.81%).

Worst paths
-----------

The lane's worst paths are those of run R2, figure for figure. The top's
worst setup path at SS in the functional mode is again the chain adder's
normalization, as in run R4::

    Startpoint: u_chain_adder/u_add/sum_negative$_DFF_P_
    Endpoint: u_chain_adder/u_add/y[20]$_SDFF_PP0_
         1    1.4798    0.0266    0.0315    0.3026 ^ u_chain_adder/u_clock_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
        20   19.3599    0.0390    0.0364    0.5698 v u_chain_adder/u_add/place4254/Y (BUFx6f_ASAP7_75t_L)
        33   23.0644    0.1493    0.0805    0.8707 ^ u_chain_adder/u_add/place2919/Y (BUFx2_ASAP7_75t_L)
         3    2.5430    0.0329    0.0858    0.9565 ^ u_chain_adder/u_add/_4265_/Y (OA211x2_ASAP7_75t_R)
                                 -0.0350    1.5856   clock uncertainty
                                  0.0537    1.6393   clock reconvergence pessimism
                                           -1.5551   data arrival time
                                            0.0407   slack (MET)

The leading-zero count drives 33 loads through a BUFx2 with a 149 ps
slew, and the shift and round logic after it takes the rest. Both flops
hang below the chain adder's clock gate, so 54 ps of the clock comes back
as reconvergence pessimism. The worst hold path at FF is a scan link in
the functional mode, from a flop of the adder tree to the scan input of a
sequencer flop, held at the ECO stage's 5 ps margin::

    Startpoint: u_adder_tree/u_add_total/add_large[17]$_DFF_P_
    Endpoint: u_sequencer/send_requested[7]$_SDFFE_PP0P_
                        0.0108    0.0006    0.2454 ^ u_adder_tree/u_add_total/add_large[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        12    8.3931    0.0477    0.0465    0.2919 v u_adder_tree/u_add_total/add_large[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2997   clock uncertainty
                                 -0.0179    0.2817   clock reconvergence pessimism
                                            0.2856   data required time
                                           -0.2927   data arrival time
                                            0.0071   slack (MET)

The link has no cell between the flops, and the capture clock arrives
about 46 ps after the launch, most of it the sequencer's longer branch.

The project's own checks (``make -k checks-all``) then passed on R6's
layouts: no unknown control output after reset, scan shift through all 21
chains with 0 errors (lane chains 830 flops, top chains 823 to 826, ring
chain 111), SLVT at 22.93% (top), 26.61% (lane) and 25.43% over all
levels, idle power at 11.90% of the workload's standard-cell power, the IR
sum at 1.221% (VDD) and 1.352% (VSS), and flat timing at +13.3 ps setup
(SS) and +5.2 ps hold (FF) in the functional mode. The whole target took
5 h 19 min and exited with the top's failed sign-off of run R6.

Not run: the DRC deck judged 114 of the die's 567 windows, as sign-off
draws them, and the SRAMs are black boxes to DRC and LVS. Power and drop
rest on the typical-only SRAM views and are estimates.
