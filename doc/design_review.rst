=============================
Beaune-SPMV Design Review
=============================

The plan was given, with the requirements alone, to reviewers who had no
part in it. They worked concrete cases through it (area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock
and power plans, and the design's own hazards) and reported only faults
that they could show. Findings R1 to R12 come from the review of the first
plan, S1 to S6 from the review of the plan as changed by those fixes, T1 to
T5 from the review of the balanced scan chains of Beaune-SPMV
Specification, section 8, in which the lane chains run through top flops,
V1 and V2 from the review of revision B's floorplan, section 5.4, and W1
to W9 from the review of the ring frame rule and the clear flag of
Beaune-SPMV Interface, sections 3 and 8 to 10. Every finding was accepted
and fixed except W7, whose reason is given. The bench runs named below are those
of Beaune-SPMV Specification, section 11, and runs S1 and P1 to P5 are
those of the run record.

The findings are listed below, each with the run or check that covers it.

+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| Item | Failing case                               | Severity | Fix                                | Covered by                     |
+======+============================================+==========+====================================+================================+
| R1   | A CLEAR followed at once by X elements     | high     | One ordering rule by resource. An  | order (CLEAR then X at once, X |
|      | zeroes a sum word after an X has already   |          | X waits for an earlier CLEAR or    | behind AXPY and SCALE of q,    |
|      | added its product. A vector pass and the   |          | vector pass, and a lane command    | VRD of q behind an X of its    |
|      | next pass's X elements need the lane FMA   |          | waits for every earlier X.         | row), workload (X behind a     |
|      | in one cycle, and a VRD of q races an X on |          |                                    | DOT), cg                       |
|      | the sum read port.                         |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R2   | The X elements of one pass come from       | medium   | DOT and FENCE carry the X count of | order (DOT and FENCE ahead of  |
|      | several tiles. A late X arrives after the  |          | their pass, leave the queue at     | their last X elements), cg     |
|      | DOT, so the DOT misses its term and the    |          | once and start when those X and    | (DOT p.q ahead of its last 16  |
|      | next q carries a stale one.                |          | all earlier lane work have ended.  | X elements)                    |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R3   | Two tiles each queue a SEND and then a     | medium   | An X never waits for the egress,   | loopback (own SEND looped back |
|      | FENCE. Each FENCE waits for its SEND, each |          | because a FENCE hands its reply    | through a 2-entry buffer, then |
|      | SEND waits for credits, and the other      |          | over at once. A programming rule   | FENCE)                         |
|      | tile's X elements wait behind the FENCE.   |          | limits what may follow a SEND.     |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R4   | Gated units miss inputs from outside. An   | high     | Port registers on ungated clocks,  | idle (isolated VRDs, VRDs      |
|      | upstream partial at an idle chain adder is |          | captured valids and credits open   | while the router holds         |
|      | lost, credits returned after the egress    |          | their unit's gate, and output      | credits, partial into an idle  |
|      | goes idle are lost, and a credit pulse     |          | pulses are cleared by ungated      | tile), chain (partial into an  |
|      | register can freeze at 1 when its gate     |          | registers.                         | idle tile), loop (last column  |
|      | closes.                                    |          |                                    | empty in one lane), idle power |
|      |                                            |          |                                    | check on the routed levels     |
|      |                                            |          |                                    | (runs I1 and R4)               |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R5   | A lane idle at reset has its gate closed   | high     | Reset synchronizers on ungated     | core_reset (X in the first     |
|      | with its reset register behind it, so it   |          | clocks, every gate open during     | cycle after reset), ring_reset |
|      | never resets. A quiet ring node misses its |          | reset, and lane rst_n, wake and    | (frames right after the        |
|      | reset, and a registered scan_en never      |          | scan_en straight to the root gate. | reset), scan shift simulation  |
|      | reaches the test enables of an idle lane.  |          |                                    | of the routed netlists with    |
|      |                                            |          |                                    | idle lanes (runs R2 and R4),   |
|      |                                            |          |                                    | four-state simulation (CI)     |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R6   | The router holds 6 tile elements when the  | high     | Both credit counts restart at zero | core_reset (reset while the    |
|      | core resets alone, and the tile's count    |          | with the core reset, and the       | router holds six elements)     |
|      | restarts at 8. After the router returns 6  |          | router returns one credit for each |                                |
|      | credits the tile holds 14 credits for 8    |          | free slot after the reset.         |                                |
|      | slots and elements are lost.               |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R7   | A ring reset alone zeroes the toggle and   | medium   | Four-phase request and             | core_reset, ring_reset (resets |
|      | the held data in one edge, so the core     |          | acknowledge, a receiver ignores a  | after odd and even numbers of  |
|      | applies a write of zero. A core reset      |          | sender in reset, registers are     | CONTROL writes), sign-off      |
|      | alone replays or drops the last write by   |          | sent again after a reset, and each | crossings check of the top     |
|      | the parity of earlier writes, and two      |          | status bit has its own             | (run R4)                       |
|      | status updates within one ring cycle can   |          | synchronizer.                      |                                |
|      | be torn.                                   |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R8   | The tile and the router synchronize one    | low      | A minimum pulse of 4 cycles,       | core_reset (4-cycle pulses,    |
|      | reset a cycle apart, so the first credit   |          | credits returned from cycle 4      | router released a cycle early  |
|      | can be dropped, and a pulse seen by one    |          | after the release, and the router  | and late)                      |
|      | side only leaves the counts apart.         |          | out of reset by then.              |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R9   | A 132 x 56 um lane has 56 um of west edge  | high     | Die height at least one column of  | floorplan check                |
|      | for macros that need 75.6 um stacked, and  |          | vector banks (258 um). Lanes of    | (scripts/check_floorplan.py),  |
|      | side by side each pin edge faces a macro's |          | 148.824 x 60.48 um (run P3) with   | runs P1 to P5, global routes   |
|      | back. Three 84 um vector banks in one      |          | upright macros in one row along    | with no overflow (runs R2 and  |
|      | column do not fit a 242 um die.            |          | the north edge, facing the logic   | R4)                            |
|      |                                            |          | (see S4), banks facing east.       |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R10  | About 4,000 scan flops a lane at 0.36 um2  | high     | Outline set again from the first   | run S1 (area), floorplan check |
|      | leave 0.046 um2 for every other cell at    |          | synthesis and placement. The lane  | (utilization), runs P1 to P5,  |
|      | the planned 0.11 um2 a cell, and the       |          | is sized from its cell area at     | R2 and R4                      |
|      | planned sizes gave 57% and 39% against 54% |          | 54%, and the top at 48% and 1.28   |                                |
|      | and 48%.                                   |          | times as tall as wide, about the   |                                |
|      |                                            |          | required 1.3 (die 206.496 x 264.6  |                                |
|      |                                            |          | um, run P5).                       |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R11  | The ingress port registers stayed on the   | medium   | Every port register on an ungated  | port-register skew after the   |
|      | trunk while the egress and chain-out       |          | leaf beside its pin.               | tree and after routing, 22.5   |
|      | registers sat behind gates that add 41 to  |          |                                    | ps in the lane and 27.4 ps at  |
|      | 95 ps at SS, against a 30 ps port-register |          |                                    | the top, and the sign-off      |
|      | skew limit.                                |          |                                    | clocks check (runs R2 and R4)  |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| R12  | M7 is vertical and M8 carries power only,  | medium   | Lane scan pins on the lane's west  | floorplan check (pin sides),   |
|      | so top nets over the lanes cannot run from |          | edge, the top's own scan nets      | runs P1 to P5, the top's       |
|      | the west scan pins to the east band.       |          | through the channels between       | routes with no overflow or     |
|      |                                            |          | lanes.                             | router violation (run R4)      |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| S1   | The shortest legal core reset (4 x 1.176 = | high     | A core flag core_resync, held      | core_reset (4-cycle pulse      |
|      | 4.70 ns) can fall between two ring clock   |          | until the ring acknowledges it,    | between two ring edges,        |
|      | edges (5.0 ns), so the ring side never     |          | which also opens the ring node's   | CONTROL resent)                |
|      | sees it and the configuration is not sent  |          | gate.                              |                                |
|      | again.                                     |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| S2   | A send of q holds the lanes while it waits | high     | The direct send of q is removed. q | loopback                       |
|      | for fabric credits, so two tiles sending   |          | is copied into a bank by SCALE and |                                |
|      | to each other deadlock.                    |          | the bank is sent, so the lanes are |                                |
|      |                                            |          | never held by credits.             |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| S3   | A lane's gate can close on an X sent just  | high     | The captured valids of the ungated | idle (X elements 60 cycles     |
|      | as the lane becomes idle, because the top  |          | elem and vec port registers also   | apart)                         |
|      | sees busy two registers late, and the      |          | open the lane gate.                |                                |
|      | element is lost.                           |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| S4   | The plan turned the lane SRAMs by 90       | high     | Lane macros upright only, in one   | floorplan check (orientation), |
|      | degrees, which the FinFET kit forbids.     |          | row along the north edge, pins     | runs P1 to P5                  |
|      |                                            |          | facing the logic. The floorplan    |                                |
|      |                                            |          | check allows only R0, R180, MX and |                                |
|      |                                            |          | MY.                                |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| S5   | The router cannot tell when the tile       | medium   | The router returns its first       | core_reset                     |
|      | leaves reset, so its first element-out     |          | element-out credit only after the  |                                |
|      | credits can be dropped.                    |          | first element-in credit that       |                                |
|      |                                            |          | follows the reset.                 |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| S6   | A reset of the ring domain alone left the  | medium   | After either domain's reset, once  | ring_reset (ring reset beside  |
|      | core with the old configuration.           |          | both are out of reset, the ring    | core traffic)                  |
|      |                                            |          | node sends every core-used         |                                |
|      |                                            |          | register again.                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| T1   | A balanced lane chain took its first flop  | medium   | The first flop of every core chain | clocks check (port-register    |
|      | from the adder tree, behind its clock      |          | is an ungated flop.                | skew) and ``make               |
|      | gate. Its clock arrives 27 to 50 ps after  |          |                                    | check-scan-core``, run R6      |
|      | the tree's mean (519 to 542 ps against     |          |                                    |                                |
|      | 492 ps at SS), past the 30 ps allowed at a |          |                                    |                                |
|      | port register.                             |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| T2   | The top flops ahead of a lane could end on | low      | Each group of top flops ahead of a | crossings check, run R6        |
|      | a synchronizer's first stage, which then   |          | lane is kept from ending on a      |                                |
|      | drives the lane's scan_in.                 |          | first stage, as chain ends are.    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| T3   | The floorplan check sees a lane as a block | low      | The scan shift check holds whole   | ``make check-scan-core``       |
|      | and counts only the top's 127 or 130 flops |          | chains to 830 flops, and the       |                                |
|      | of a lane chain against 830.               |          | specification says which check     |                                |
|      |                                            |          | holds what.                        |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| T4   | With the lane's budget views the top's     | low      | The lane's placement key joins the | stage keys                     |
|      | placement key missed the lane's placement, |          | top's placement key in that mode.  |                                |
|      | so new lane chain lengths left the top's   |          |                                    |                                |
|      | balance stale.                             |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| T5   | A lane chain's top flops were ordered from | low      | The order starts at the channel    | placement log, run R6          |
|      | its pin's height, but its wire enters the  |          | between lanes nearest the pins.    |                                |
|      | band through a channel, and chain 12 ran   |          |                                    |                                |
|      | about 120 um further.                      |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| V1   | In revision B the lane grid's halo reached | high     | Revision B's lane grid has a 1 um  | grid of run RB3: every channel |
|      | across each channel between lanes, and the |          | halo on every side, so the core    | rail has an M5 via; drop       |
|      | core grid's M5 piece in the bank channel   |          | grid covers the channels, with     | estimate on RB2's placement    |
|      | was dropped there. 46 of 79 channel rails  |          | short M7 pieces there.             | 0.63% (VDD, from 13.3%);       |
|      | were fed only from the west margin, 156 um |          |                                    | sign-off ir of run RB3, 0.63%  |
|      | away. With run R6's cell powers on run     |          |                                    | and 0.85%                      |
|      | RB2's placement the drop read 13.3% on VDD |          |                                    |                                |
|      | and 13.7% on VSS, all of it in the         |          |                                    |                                |
|      | channels.                                  |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| V2   | The rows cut away west of the lanes took   | medium   | Only tap cells inside a removed    | revision A's floorplan and     |
|      | every tap cell west of x = 2.592 um with   |          | row are removed.                   | grid rebuilt with the change   |
|      | them, which also removed the west end caps |          |                                    | equal run R6's (4,501 tap      |
|      | of the 32 channel rows of revision A, so   |          |                                    | cells)                         |
|      | revision A would no longer build as signed |          |                                    |                                |
|      | off.                                       |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W1   | Register writes to one tile 5 ring cycles  | high     | Writes in flight are merged into   | ring_reset run (CONTROL writes |
|      | apart meet in the crossing handshake,      |          | the next transfer, with the latest | back to back, the last value   |
|      | which takes longer than 5 ring cycles a    |          | CONTROL and the OR of the          | checked at the chain)          |
|      | transfer, and no outcome was given.        |          | STATUS_CLEAR bits. The write       |                                |
|      |                                            |          | latency is given as 9 ring and 14  |                                |
|      |                                            |          | core cycles.                       |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W2   | A ring reset can cut the frame being       | medium   | The loss is given as the frames    | ring_node_test (reset while    |
|      | forwarded and the next frame being         |          | being received, held or forwarded, | forwarding, one frame)         |
|      | received, so two frames are lost, not one. |          | up to two.                         |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W3   | After power-on the head's CONTROL write    | medium   | The bring-up sequence sends a      | no run (bring-up sequence)     |
|      | can reach the core after its first DOT's   |          | head's first DOT only once the     |                                |
|      | local total, which then waits for a        |          | write has reached the core.        |                                |
|      | partial that never comes.                  |          |                                    |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W4   | Cycle 0 of the port latency table could be | medium   | Cycle 0 is the first element named | idle run (every latency of     |
|      | read as the first element in time or in    |          | in the row, the FENCE in the last  | section 2.6)                   |
|      | the row's text.                            |          | three rows.                        |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W5   | A clock stopped inside a ring frame, with  | low      | A clock is stopped only while      | no run                         |
|      | its neighbour running, joins the frame's   |          | nothing arrives at its domain's    |                                |
|      | head to the next frame.                    |          | inputs.                            |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W6   | A STATUS_CLEAR in flight at a core reset   | low      | It is never applied after a core   | no run                         |
|      | could be read as applied after the reset.  |          | reset.                             |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W7   | The ring cycle in which a ring reset       | low      | None. The pin is asynchronous, so  | ring_reset run (bytes placed   |
|      | starts and ends is given only as two or    |          | the count depends on its phase, as | against the release)           |
|      | three edges after the pin.                 |          | for the core reset.                |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W8   | A frame with a gap is not always dropped   | low      | The programming rule's failure     | no run (the ring run follows   |
|      | whole, since its bytes after the gap can   |          | text says so.                      | its gap frame with an idle     |
|      | join the next frame.                       |          |                                    | cycle)                         |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+
| W9   | STATUS bits 7:5 and how long a STATUS read | low      | Both are in the register table and | no run                         |
|      | shows cleared bits were not given.         |          | its text.                          |                                |
+------+--------------------------------------------+----------+------------------------------------+--------------------------------+

All 12 bench runs pass on the frozen RTL of commit 208c07d with the lane
queue depth of 32, and sign-off's bench passes at both levels on RTL and on
the routed netlists (run R10). Runs S1, P1 to P5, I1 and R1 to R4 are
recorded. The floorplan check runs on the lane after global placement in
CI and on the placed top with ``make core-check``, where it passed all 688
items once the chains were balanced.

The reviewers also recomputed the throughput with cycle-level models and
found 3.3 to 3.6 nonzeros a cycle on random 1,800-nonzero blocks for queue
depths of 8 to 32, against the planned 3.4. They found the accumulate loop
(6 cycles), the chain hop (5 cycles), the port budgets, the scan chain
length, the IR split and the idle-power estimate consistent. The workload,
loop and chain runs now measure 3.59 nonzeros a cycle (7,200 nonzeros in
2,008 cycles), an accumulate loop of 6 cycles and a chain hop of 5 cycles.
