===================================
I1: idle power and the ingress gate
===================================

The idle power check (``make check-idle-power CHECK_STAGE=place``) was run
on the placed lane of run R2 and the placed top, both from the RTL of run
P5. Activity comes from Verilator runs of the flat netlists (the four-state
bench for idle, the workload run for the sustained figure), and power from
OpenSTA at TT with the placer's wire estimate and an ideal clock of 60 ps
slew, so the figures are estimates::

    run         total mW   macro mW   cells mW   clock mW leakage mW annotated
    idle          5.9939     2.4491     3.5448     0.0029     0.4991     96.9%
    workload     26.9660     4.9350    22.0311     0.1612     0.3694     96.9%
    idle standard-cell power is 16.09% of the workload's (at most 15%)

With the clock ideal, idle standard-cell power is mostly the clock pins of
flops that stay clocked. Counted by unit in the synthesized top, the
ungated flops were the ingress (762, every one of them), the broadcast
(829, nearly all of them lane port registers), the port registers of the
egress and chain adder (124) and the synchronizers, besides the lanes' own
port registers (about 220 a lane). Only the ingress held state beyond its
port registers on the ungated clock: its queue, closer slot, credit
counters and issue data.

The ingress now has a clock gate of its own, opened by a registered busy
term (queue or closer slot occupied, credits owed or still to be granted
after reset), the captured ``elem_in_valid``, the chain drop and status
clear pulses, and reset. Its router port registers and issue valids stay
on the ungated clock. After the change 708 of its 763 flops are gated.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Idle cells (mW)            3.545       2.745
Workload cells (mW)        22.031      21.363
Idle share                 16.09%      12.85%
Top placement WNS (ns)     +0.017      +0.026
=========================  ==========  ==========

Every bench run, the unit tests and the four-state simulation pass on the
new RTL, with 99.56% of lines and 98.99% of branches covered and mutants
unchanged at 29 of 30 and 19 of 20. Each enable term was taken out by hand
once, and each removal but one failed a bench run. The exception was a
local reuse pulse from the chain adder, which always arrives while its DOT
holds the closer slot, so that term was dropped. The routed figure comes
from the sign-off layouts of both levels (run R4).
