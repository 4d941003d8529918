=============================
Beaune-SPMV Design Review
=============================

The plan was given, with the requirements alone, to reviewers who had no
part in it. They worked concrete cases through it (area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock
and power plans, and the design's own hazards) and reported only faults
that they could show. Findings R1 to R12 come from the review of the first
plan, and S1 to S6 from the review of the plan as changed by those fixes.
Every finding was accepted and fixed. The runs named below are those of
Beaune-SPMV Specification, section 11.

The findings are listed below.

+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| Item | Failing case                                 | Severity | Fix                                  | Covered by                 |
+======+==============================================+==========+======================================+============================+
| R1   | A CLEAR followed at once by X elements       | high     | One ordering rule by resource. An X  | workload (CLEAR then X),   |
|      | zeroes a sum word after an X has already     |          | waits for an earlier CLEAR or vector | cg, order (X during a      |
|      | added its product. A vector pass and the     |          | pass, and a lane command waits for   | vector pass, VRD of q      |
|      | next pass's X elements need the lane FMA in  |          | every earlier X.                     | behind an X of its row)    |
|      | one cycle, and a VRD of q races an X on the  |          |                                      |                            |
|      | sum read port.                               |          |                                      |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R2   | The X elements of one pass come from several | medium   | DOT and FENCE carry the X count of   | order (DOT before its last |
|      | tiles. A late X arrives after the DOT, so    |          | their pass, leave the queue at once  | X)                         |
|      | the DOT misses its term and the next q       |          | and start when that many X elements  |                            |
|      | carries a stale one.                         |          | have finished.                       |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R3   | Two tiles each queue a SEND and then a       | medium   | An X never waits for the egress,     | loopback                   |
|      | FENCE. Each FENCE waits for its SEND, each   |          | because a FENCE hands its reply over |                            |
|      | SEND waits for credits, and the other tile's |          | at once. A programming rule limits   |                            |
|      | X elements wait behind the FENCE.            |          | what may follow a SEND.              |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R4   | Gated units miss inputs from outside. An     | high     | Port registers on ungated clocks,    | idle, chain (partial while |
|      | upstream partial at an idle chain adder is   |          | captured valids and credits open     | idle), loop (last column   |
|      | lost, credits returned after the egress goes |          | their unit's gate, and output pulses | empty in one lane), idle   |
|      | idle are lost, and a credit pulse register   |          | are cleared by ungated registers.    | power                      |
|      | can freeze at 1 when its gate closes.        |          |                                      |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R5   | A lane idle at reset has its gate closed     | high     | Reset synchronizers on ungated       | core_reset, ring_reset     |
|      | with its reset register behind it, so it     |          | clocks, every gate open during       | (access in the first cycle |
|      | never resets. A quiet ring node misses its   |          | reset, and lane rst_n, wake and      | after each), scan shift    |
|      | reset, and a registered scan_en never        |          | scan_en straight to the root gate.   | simulation with idle       |
|      | reaches the test enables of an idle lane.    |          |                                      | lanes, four-state          |
|      |                                              |          |                                      | simulation                 |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R6   | The router holds 6 tile elements when the    | high     | Both credit counts restart at zero   | core_reset (router holding |
|      | core resets alone, and the tile's count      |          | with the core reset, and the router  | elements)                  |
|      | restarts at 8. After the router returns 6    |          | returns one credit for each free     |                            |
|      | credits the tile holds 14 credits for 8      |          | slot after the reset.                |                            |
|      | slots and elements are lost.                 |          |                                      |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R7   | A ring reset alone zeroes the toggle and the | medium   | Four-phase request and acknowledge,  | core_reset, ring_reset     |
|      | held data in one edge, so the core applies a |          | a receiver ignores a sender in       | (after odd and even        |
|      | write of zero. A core reset alone replays or |          | reset, registers are sent again      | numbers of writes), clock- |
|      | drops the last write by the parity of        |          | after a reset, and each status bit   | domain crossing check      |
|      | earlier writes, and two status updates       |          | has its own synchronizer.            |                            |
|      | within one ring cycle can be torn.           |          |                                      |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R8   | The tile and the router synchronize one      | low      | A minimum pulse of 4 cycles, credits | core_reset (minimum pulse, |
|      | reset a cycle apart, so the first credit can |          | returned from cycle 4 after the      | router released early and  |
|      | be dropped, and a pulse seen by one side     |          | release, and the router out of reset | late)                      |
|      | only leaves the counts apart.                |          | by then.                             |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R9   | A 132 x 56 um lane has 56 um of west edge    | high     | Die height set by one column of      | floorplan check, first     |
|      | for macros that need 75.6 um stacked, and    |          | vector banks (258 um), lanes about   | placement, global-route    |
|      | side by side each pin edge faces a macro's   |          | 149 x 60 um with upright macros in   | overflow report            |
|      | back. Three 84 um vector banks in one column |          | columns facing the logic (see S4),   |                            |
|      | do not fit a 242 um die.                     |          | banks facing east.                   |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R10  | About 4,000 scan flops a lane at 0.36 um2    | high     | 0.14 um2 a cell, die about 192 x 258 | first synthesis area,      |
|      | leave 0.046 um2 for every other cell at the  |          | um, outline set again from the first | floorplan check            |
|      | planned 0.11 um2 a cell, and the planned     |          | synthesis and placement.             | (utilization), first       |
|      | sizes gave 57% and 39% against 54% and 48%.  |          |                                      | placement, global-route    |
|      |                                              |          |                                      | overflow report            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R11  | The ingress port registers stayed on the     | medium   | Every port register on an ungated    | floorplan check, first     |
|      | trunk while the egress and chain-out         |          | leaf beside its pin.                 | placement, global-route    |
|      | registers sat behind gates that add 41 to 95 |          |                                      | overflow report, port-     |
|      | ps at SS, against a 30 ps port-register skew |          |                                      | register skew after clock  |
|      | limit.                                       |          |                                      | tree synthesis             |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| R12  | M7 is vertical and M8 carries power only, so | medium   | Lane scan pins on the lane's west    | floorplan check (pin       |
|      | top nets over the lanes cannot run from the  |          | edge, the top's own scan nets        | sides), first placement,   |
|      | west scan pins to the east band.             |          | through the channels between lanes.  | global-route overflow      |
|      |                                              |          |                                      | report                     |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| S1   | The shortest legal core reset (4 x 1.176 =   | high     | A core flag core_resync, held until  | core_reset (4-cycle reset  |
|      | 4.70 ns) can fall between two ring clock     |          | the ring acknowledges it, which also | between two ring edges)    |
|      | edges (5.0 ns), so the ring side never sees  |          | opens the ring node's gate.          |                            |
|      | it and the configuration is not sent again.  |          |                                      |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| S2   | A send of q holds the lanes while it waits   | high     | The direct send of q is removed. q   | loopback                   |
|      | for fabric credits, so two tiles sending to  |          | is copied into a bank by SCALE and   |                            |
|      | each other deadlock.                         |          | the bank is sent, so the lanes are   |                            |
|      |                                              |          | never held by credits.               |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| S3   | A lane's gate can close on an X sent just as | high     | The captured valids of the ungated   | idle                       |
|      | the lane becomes idle, because the top sees  |          | elem and vec port registers also     |                            |
|      | busy two registers late, and the element is  |          | open the lane gate.                  |                            |
|      | lost.                                        |          |                                      |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| S4   | The plan turned the lane SRAMs by 90         | high     | Lane macros upright only, in columns | floorplan check            |
|      | degrees, which the FinFET kit forbids.       |          | facing the logic. The floorplan      | (orientation), first       |
|      |                                              |          | check allows only R0, R180, MX and   | placement, global-route    |
|      |                                              |          | MY.                                  | overflow report            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| S5   | The router cannot tell when the tile leaves  | medium   | The router returns its first         | core_reset                 |
|      | reset, so its first element-out credits can  |          | element-out credit only after the    |                            |
|      | be dropped.                                  |          | first element-in credit that follows |                            |
|      |                                              |          | the reset.                           |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+
| S6   | A reset of the ring domain alone left the    | medium   | After either domain's reset, once    | ring_reset                 |
|      | core with the old configuration.             |          | both are out of reset, the ring node |                            |
|      |                                              |          | sends every core-used register       |                            |
|      |                                              |          | again.                               |                            |
+------+----------------------------------------------+----------+--------------------------------------+----------------------------+

The reviewers also recomputed the throughput with cycle-level models and
found 3.3 to 3.6 nonzeros a cycle on random 1,800-nonzero blocks for queue
depths of 8 to 32, against the planned 3.4. They found the accumulate loop
(6 cycles), the chain hop (5 cycles), the port budgets, the scan chain
length, the IR split and the idle-power estimate consistent.
