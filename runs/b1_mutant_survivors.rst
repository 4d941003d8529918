======================================
B1: testbench against mutant survivors
======================================

Sign-off's mutant check left five survivors in the lane (27 of 30 and 18
of 20 caught, run R2) and two in the top (29 of 30 and 19 of 20, run R4).
The lane was tested in place by the workload run alone, so its mutants
never met the other ten runs. Each survivor was traced to the ports. Two
change only the cycle in which an output appears, and the runs had no
check of exact latency::

    survivor 15 (all):      rtl/lib/clock_gate.sv:13: u_root_gate.clk inverted at pin CLK of u_root_gate.u_cell
    survivor 105 (control): rtl/lane/lane_dot.sv:99: u_dot.merge_start stuck at 0 in 'merge_start || merge_second'

With the root gate on the inverted clock, the lane's gated registers take
their data half a cycle early, and every lane output comes one cycle
sooner (``res_valid`` 7 cycles after the beat, not 8). With the second
mutant the lane's ``busy`` falls for one cycle in the DOT merge, the root
gate drops one edge and the DOT total comes one cycle late.

A MARK operation now carries a latency in bits [47:32], and the testbench
checks that the first output after the next element comes exactly that
many cycles after the element was at ``elem_in``. The idle run times a
FENCE, twelve VRDs of q, four VRDs of x, a DOT that completes a waiting
partial and three X elements each with a FENCE behind it, against the
latencies of the specification, section 2.6. The lane's bench now runs all
11 runs, with the workload first, so its power and bench figures are
unchanged (2,008 cycles for 7,200 nonzeros). The check was seen to fail
with each mutant applied by hand to a copy of the RTL::

    MARK 11: expected 20, seen after 19      (root gate on the inverted clock)
    MARK 27: expected 296, seen after 297    (busy drops in the DOT merge)

The design, bench, gatesim, coverage and mutants checks were run on both
levels at 4 and 3 threads with ``--only`` (the lane's gatesim on the
netlist of run R2 with all 11 runs).

The following table gives the caught mutants before and after.

=========  ===========  ===========  ===============  ===============
Level      All, before  All, after   Control, before  Control, after
=========  ===========  ===========  ===============  ===============
spmv_lane  27 of 30     28 of 30     18 of 20         19 of 20
spmv_core  29 of 30     29 of 30     19 of 20         19 of 20
=========  ===========  ===========  ===============  ===============

Coverage is unchanged: 99.7% of lines and 98.7% of branches in the lane,
99.6% and 99.0% in the top.

Five survivors remain. For each, a copy of the RTL with the mutant in all
four lanes gave port traces equal to those of the real RTL, cycle by
cycle, in all 11 runs. This is a probe on these runs and not a proof.

============================================  ==============================================
Survivor                                      Reason no port shows it
============================================  ==============================================
lane_vector.sv:65, ``a_is_sum || b_is_sum``   an AXPY or DOT beat without q reads the sum
stuck at 1 (lane and top)                     bank once more, and the data is never used,
                                              since a beat never overlaps a walk
fp32_lzc.sv:36, ``padded[53]`` stuck at 1     it acts only on an FMA magnitude of 2 or 3,
                                              and the magnitude is a multiple of 8 or at
                                              least 2^49 - 2^26
lane_accumulate.sv:149, ``walk_go`` stuck     the operands reload in cycles with an empty
at 1                                          tag, whose FMA result is never used
lane_accumulate.sv:195, ``stage_last``        the stale ones travel with empty tags, and
reset to 1 (top)                              ``result_last`` is read only with ``result_dot``
============================================  ==============================================

Not done: the clock gate's phase was not asserted from inside the design,
because sign-off's bench check refuses references into it. The top's
mutants did not change.
