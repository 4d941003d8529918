=============================
Beaune-SPMV Integration
=============================

Beaune-SPMV (``spmv_core``) is the sparse matrix-vector and
conjugate-gradient core of one tile of a wafer-scale processor, in ASAP7 at
850 MHz. In the tile it stands beside the fabric router, which meets it on
its east edge, and between the tiles north and south of it, which meet it
on the reduction chain and the register ring. Four hardened lane partitions
(``spmv_lane``) stand along its west edge, with the three SRAM vector banks
and the band logic east of them. The block is delivered in two revisions
of one synthesized netlist. Revision A is the outline as built, and
revision B is the same design on an outline 0.96 times as wide, which
leaves a strip of the east edge to the router. The ports and their
protocols are specified in Beaune-SPMV Interface, and the structure,
timing and physical design in Beaune-SPMV Specification.

1 Revisions
===========

The two revisions are compared below, with design values from the
specification, section 5, die areas from sign-off, and the sign-off status of
each revision (section 10).

================  ===========================  ================================
Item              Revision A                   Revision B
================  ===========================  ================================
die (um)          206.928 x 264.6              198.651 x 264.6
die area (um2)    54,753.1                     52,563.1
lanes             4 of 148.824 x 60.48 um      the same, at the same places
netlist           RTL of commit 208c07d        the same synthesized netlist
bumps             32, 16 a net                 the same 32
hand-off folder   ``build/handoff/spmv_core``  ``build/handoff/spmv_core_revb``
sign-off          SIGNOFF PASS in run R10,     SIGNOFF PASS in run R10,
                  ``make signoff`` from a      ``make signoff`` from a
                  clean checkout               clean checkout
================  ===========================  ================================

Revision B takes a strip of 8.277 um, 0.04 of revision A's width, off the
east edge. The strip comes out of the band logic east of the vector banks,
so the lanes, the bank column, the bumps and every north, south and west
pin stand where revision A has them. The function, the ports and the port
budgets are the same in both revisions, and the rows that revision B gives
its cells are described in the specification, section 5.4.

2 Placement in the tile
=======================

The block stands as drawn, with the router to its east. In revision B the
router also holds the strip, so its west edge is at x = 198.651 um, and
revision B and the strip together fill revision A's outline.

Tiles stack north to south. The reduction chain and the register ring
enter on the north edge and leave on the south edge. Each south output
stands under the north input of the same name (``chain_out_data[5]`` under
``chain_in_data[5]``), so with their west edges aligned the south pins of a
tile meet the north pins of the tile below it. The north and south pins
have the same coordinates in both revisions, so tiles of either revision
stack on each other.

Inside the block the lanes route on M1 to M6 and the top on M1 to M7, and
M8 and M9 carry the power grid only (specification, section 5.5). The
abstract LEF of run R6 obstructs M1 to M9 over the whole outline, so no
chip route crosses the block. The clocks and resets enter on the north edge
too, but their slots on the south edge are empty, so each tile's clocks
and resets come from the chip's own distribution and not through the tile
above it.

3 Pins
======

The signal pins are grouped by edge as below. Positions are the extents of
the pin shapes in the DEF of run R6. Every signal pin is a rectangle at
the edge, 0.024 um wide along it and 0.192 um deep into the die.

=====  =====  ===================================  ======================  =================
Edge   Layer  Pins                                 Revision A              Revision B
=====  =====  ===================================  ======================  =================
north  M5     50: ``ring_in_*``, ``ring_clk``,     x = 177.792 to          as revision A
              ``ring_rst_n``, ``clk``, ``rst_n``,  196.632 um in 0.384 um
              ``chain_in_*``                       slots, y = 264.6 um
south  M5     46: ``ring_out_*``, ``chain_out_*``  under the north pin of  as revision A
                                                   the same name, y = 0
east   M4     100: ``elem_in_*``, ``elem_out_*``   y = 103.776 to          same order and y,
                                                   160.824 um at 0.576 um  x = 198.651 um
                                                   pitch, x = 206.928 um
west   M4     43: ``scan_in[20:0]``,               y = 2.400 to            as revision A
              ``scan_out[20:0]``, ``scan_en``      216.984 um, x = 0
=====  =====  ===================================  ======================  =================

The order of the pins on each edge is given in the specification, section
5.3, and the direction, clock and budget of every port in Beaune-SPMV
Interface, section 1. The ``elem_in`` group stands north of mid-height and
the ``elem_out`` group south of it. In revision B every north, south and
west pin keeps revision A's layer, shape and coordinates, and every east
pin its layer, shape, order and y, with x smaller by 8.277 um. ``make
check-pins`` compares both revisions' DEF and abstract LEF against this
rule. On the layouts of runs RB3, R7 and R8 it passed with 241 pins and no
difference.

The west pins stand in seven groups, level with the lane scan pins or in
the channels between the lanes. They are listed below from north to south.

==============  ==================  ===================================================
Beside          y (um)              Pins, north to south
==============  ==================  ===================================================
lane 0          205.392 to 216.984  ``scan_in[3:0]``, ``scan_out[3:0]``
north channel   199.392 to 200.568  ``scan_in[19]``, ``scan_out[19]``, ``scan_in[18]``,
                                    ``scan_out[18]``
lane 1          137.712 to 149.304  ``scan_in[7:4]``, ``scan_out[7:4]``
middle channel  131.904 to 132.696  ``scan_in[20]``, ``scan_en``, ``scan_out[20]``
lane 2          70.032 to 81.624    ``scan_in[11:8]``, ``scan_out[11:8]``
south channel   64.032 to 65.208    ``scan_in[17]``, ``scan_out[17]``, ``scan_in[16]``,
                                    ``scan_out[16]``
lane 3          2.400 to 13.992     ``scan_in[15:12]``, ``scan_out[15:12]``
==============  ==================  ===================================================

In the abstract of run R6 the supplies VDD and VSS are pins on the M9
straps of the mesh, which run over the whole height, and on the ends of the
M8 straps at the east and west edges. Revision B has revision A's grid, cut
at its own east edge (specification, section 5.4).

4 Clocks and resets
===================

The block has two clocks, asynchronous to each other, and two modes. They
are given below (specification, section 4.1). The ring clock is
asynchronous to the core clock, with a period of at most 16 core clock
periods, so that after a reset CONTROL reaches the core before a chain
head's first DOT reaches its chain adder.

============  ============  ========  =====  ==============================================
Clock         Pin           func      shift  Domain
============  ============  ========  =====  ==============================================
``core_clk``  ``clk``       1.176 ns  10 ns  lanes, element and chain ports, chains 0 to 19
``ring_clk``  ``ring_clk``  5.0 ns    10 ns  register ring, chain 20
============  ============  ========  =====  ==============================================

Both resets are asynchronous and active low. Each pin feeds only the first
stage of a two-flop synchronizer on its domain's ungated clock, and its
path is bounded by one period of that clock without a hold check
(specification, section 10.2). A domain enters and leaves reset two or
three of its clock edges after its pin changes, and the minimum pulse is 4
cycles of its clock. Every flop is reset synchronously, so each clock must
run while its reset is low.

The two resets need no order between them. After either one, once both
domains are out of reset, the ring node sends CONTROL to the core again
(Beaune-SPMV Interface, section 9). A sequence that meets every rule is
given below.

1. Start ``clk`` and ``ring_clk`` with ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 4 core cycles and ``ring_rst_n`` for at
   least 4 ring cycles.
3. Release both in either order, and release the router so that it is out
   of reset by cycle 4 of the tile (section 5).
4. Write CONTROL over the ring where it differs from its reset value 0x00,
   which is ``chain_head`` = 1 in the head tile of each chain, and send the
   head's first DOT only once the write has reached the core (Beaune-SPMV
   Interface, section 8.2).
5. Load the matrix and vectors as Beaune-SPMV Interface, section 10,
   requires. The memories are not cleared by a reset.

Either clock can be stopped between edges and restarted, alone or with the
other, while nothing arrives at its domain's input ports, and its domain
goes on where it stopped. After a reset, both run
until CONTROL has been resent. ``scan_en`` changes only while the clocks
are stopped. The effect of each reset alone, with the ring frames that a
ring reset loses, is listed in Beaune-SPMV Interface, section 9.

5 Router credits
================

Both element ports use credits. The rules after a reset are binding on the
router and are given in Beaune-SPMV Interface, section 6. They are
summarized below for each reset.

==============  ========================================  ==============================================
Reset           Element in (credits to the router)        Element out (credits to the tile)
==============  ========================================  ==============================================
``rst_n``       Count restarts at 0. No credit during     Count restarts at 0, and credits are ignored
                the reset. The tile returns 8 credits,    during the reset. The router returns its first
                one a cycle, in cycles 4 to 11.           credit only after the first ``elem_in_credit``
                                                          that follows the reset, then one for each free
                                                          buffer slot, then one for each element taken.
``ring_rst_n``  Kept, traffic continues.                  Kept, traffic continues.
==============  ========================================  ==============================================

Cycle 0 is the first cycle out of reset. It starts at the second core edge
after ``rst_n`` rises at its pin, or at the third when the rise is close to
an edge, and the router must be out of reset by cycle 4. The tile counts
at most 15 element-out credits, so the router buffer holds at most 15
elements for the tile. An element that arrives without a credit is dropped
and sets STATUS.no_credit.

The credit rules start both counts from the tile's core reset, so they
assume that the router is reset with the tile's ``rst_n``. A reset of the
router alone is not covered by Beaune-SPMV Interface.

6 Register ring and reduction chain
===================================

The register ring is an 8-bit daisy chain on ``ring_clk``, from
``ring_in`` on the north edge to ``ring_out`` on the south edge. A frame
is four bytes in consecutive ring cycles marked by ``ring_in_valid``, and an
idle cycle ends a frame, so the bytes of a cut frame are dropped. A
forwarded frame starts at ``ring_out`` two ring cycles after its last byte
was at ``ring_in``, and its four bytes leave in consecutive cycles. The ring
has no back-pressure, so frames must enter at least 5 ring cycles apart,
which leaves at least one idle cycle between them. The frames and registers are given in Beaune-SPMV Interface,
section 8.

The reduction chain carries a valid, a 4-bit tag and a 32-bit partial from
``chain_out`` of a tile to ``chain_in`` of the tile south of it, without
back-pressure. A tile adds its local DOT total to the upstream partial of
the same tag and forwards the sum, at most one result a cycle. The hop is 5
cycles against a limit of 6, as the bench's chain run measured it in run R4
(specification, section 2.4).

The first tile of a chain has CONTROL.chain_head = 1 and forwards its local
total alone. A partial that reaches a chain head is dropped and sets
STATUS.chain_drop, so the head's ``chain_in_valid`` should be held low.
``chain_head`` changes, by a write or by a ring reset, only while the chain
is quiet. The outcomes of colliding chain traffic are in Beaune-SPMV
Interface, section 5.2, and the rules on reusing a tag in section 10.

7 Scan and the shift mode
=========================

Scan is full, with mux-D scan flops, and each chain belongs to one clock
domain. The 21 chains are listed below with their lengths in run R6
(specification, section 8).

=========  ======  ============  ===============================================
Chains     Domain  Shift clock   Flops
=========  ======  ============  ===============================================
0 to 15    core    ``clk``       830 each, 127 or 130 top flops and then 703 or
                                 700 in lane K, for chains 4K to 4K+3
16 to 19   core    ``clk``       823 to 826 top flops
20         ring    ``ring_clk``  111 top flops
=========  ======  ============  ===============================================

``scan_en`` is static, 0 in the func mode and 1 in the shift mode. It goes
without a register to every scan enable and to the test enable of every
clock gate, so an idle lane shifts. In the shift mode both clocks run at
10 ns, and the scan pins and the functional ports have 40% of the period
outside the block (4.0 ns). A load of the longest chain of 830 flops takes
8.3 us. In the func mode the scan pins carry no data and keep 0.470 ns
(chains 0 to 19) and 2.0 ns (chain 20) outside.

No chain ends on the first stage of a synchronizer, so ``scan_out`` never
shows a value captured from an asynchronous input. The chains exist only in
the routed netlist, since the RTL wires the lane chains straight to the
pins and ties the top's own ``scan_out`` pins low. Two modes are
constrained, func and shift, and no separate capture mode is. In run R6
``make check-scan-core`` shifted through all 21 chains of the sign-off
netlists with no errors.

8 Bumps and power
=================

The bumps stand in one row on the centre line of each lane, with VDD and
VSS alternating at the bump pitch, and are the same in both revisions. They
are given below as pad centres, from the specification, section 6.2, and
the bump list of run R6.

=============  ==================================================================
Item           Value
=============  ==================================================================
pads           32, 16 a net, 16 x 16 um on M9
pitch          25 um along a row, 50 um between bumps of one net
rows           y = 30.816, 98.448, 166.128 and 233.808 um (lanes 3, 2, 1 and 0)
VDD columns    x = 14.504, 64.504, 114.504 and 164.504 um
VSS columns    x = 39.504, 89.504, 139.504 and 189.504 um
east pad edge  x = 197.504 um, west of revision B's edge at 198.651 um
feed points    5 on each of the 3 mesh straps under a pad, 240 a net
=============  ==================================================================

The static IR drop limit is 3% a rail, shared as 1.0% in the lane and 2.0%
at the top (specification, section 6.3). The lane is analysed with ideal
supplies at its M6 pins and the top with the lanes as loads, and the two
drops add. The top's drop is taken with ideal supplies at the 240 feed
points of each net (run G1), so any drop ahead of the bumps is outside
these figures. The drops of both revisions, all of them estimates, are
given below.

=====  =====  =============  =============  ========================================
Level  Share  A: VDD, VSS    B: VDD, VSS    Runs
=====  =====  =============  =============  ========================================
lane   1.0%   0.55%, 0.54%   the same lane  R7, R8
top    2.0%   0.64%, 0.81%   0.69%, 0.91%   R8
sum    3%     1.19%, 1.35%   1.24%, 1.45%   R8, ``make check-ir-sum``
=====  =====  =============  =============  ========================================

The power figures of revision A are given below, over the workload run of
the testbench (specification, section 11).

========================  ======================  ===============================
Figure                    Value                   Run
========================  ======================  ===============================
tile power, estimate      137.80 mW               R8, sign-off
lane power, estimate      29.15 mW each           R8, equal to R2
SRAM macros, estimate     96.1 of 137.8 mW        R5, specification, section 6.3
supply, estimate          197 mA a net at 0.7 V   specification, section 6.2
idle standard-cell power  4.85 mW, 11.87% of the  R8, ``make check-idle-power``
                          workload's 40.91 mW
                          (limit 15%)
========================  ======================  ===============================

The SRAM macros have typical-only views and no layout. The power analysis
counts each macro's own view at the workload's activity and adds the
specification's stated power for that macro (specification, sections 3
and 6.3). Every power and IR figure therefore rests on the typical-only
views and the stated powers, and is an estimate. Revision B draws
137.82 mW in sign-off's analysis (run R8), and its idle power is 11.95%
of the workload's standard-cell power (4.89 mW of 40.92 mW, run R8,
``make check-idle-power REVISION=b``).

9 Timing views
==============

9.1 Hand-off
------------

``make handoff REVISION=a`` or ``REVISION=b`` gathers the views of one
revision and the lane's in ``build/handoff/spmv_core`` or
``build/handoff/spmv_core_revb``, with a ``SHA256SUMS`` list. The top's
files are in ``spmv_core/`` and the lane's in ``spmv_lane/``, as listed
below.

================================  ==================================================
File                              Content
================================  ==================================================
``spmv_core.gds``                 layout with the lanes, SRAM macros as empty
                                  outlines
``spmv_core.lef``                 abstract, pins and obstructions on M1 to M9
``spmv_core_SS.lib``, TT, FF      interface timing model, one corner each
``spmv_core.v``                   routed netlist with the scan chains, the lanes as
                                  ``spmv_lane`` instances
``spmv_core.spef``                parasitics of the routed top
``spmv_core.func.sdc``, shift     constraints of each mode, budgets resolved for
                                  this layout
``spmv_lane.gds``, ``.lef``       the lane's layout and abstract
``spmv_lane_SS.lib``, TT, FF      the lane's timing models
``spmv_lane.v``                   the lane's routed netlist
``spmv_lane_SS.spef``, TT, FF     the lane's parasitics
================================  ==================================================

The lane's files are the same for both revisions. The kit's extraction
rules have one RC corner, so the top's single SPEF serves SS, TT and FF.
The SRAM macros' views are the ASAP7 platform's own, typical only, and are
not part of the hand-off.

9.2 Liberty models
------------------

Each model is written by ``write_timing_model`` from the routed top, its
parasitics and one corner's cell views, in a session of its own, under the
functional SDC. The SDC's driving cell is left out, because the tool would
fold the driver's delay into every arc, and so are the clock uncertainty
and the derates, which the chip applies itself. The block was closed at SS
(0.63 V, 100 C) and FF with 35 ps setup and 8 ps hold uncertainty, 5% OCV
derates and 10% on the SRAM views (specification, section 4.1), and the
chip keeps these margins by applying the same. The TT model was not a
closure corner. The models describe the ports in the func mode, and the
shift mode is timed only from the netlist, the SPEF and
``spmv_core.shift.sdc``.

9.3 Constraints
---------------

Both SDC files are written by ``write_sdc`` from the routed layout of the
revision. The project's SDC sets each port budget from the mean clock
arrival at the top's own registers, and the written copy holds it as a
value.
In the written copy each budget is an input or output delay with
``-reference_pin`` on the clock pin of a port register, so the chip reads
it as the time outside the block from that register's clock. The minimum
delays are zero. The budgets are 530 ps for the element inputs, 470 ps for
the element outputs, 590 ps for the chain ports and 2.0 ns for the ring
ports (Beaune-SPMV Interface, section 1), and their inside shares are
derived in the specification, section 10.1.

The lanes' registers are not part of that mean, since the top sees each
lane as a macro. Timed flat, with the lanes as netlists, they join it,
and the inputs' reference came about 11 ps earlier at FF in revision B
(246.8 ps into the tree against 258.1 ps, run RB3). An input's hold is
that much shorter there. The routed ECO stage therefore
repairs the top's core clock inputs for hold as if they could change 9 ps
before the minimum delay, so that at the top alone they hold by 14 ps or
more.

9.4 Lane boundary
-----------------

The lane's Liberty models are written in the same way from the routed lane
and the lane's functional SDC. A chip that times the top's routed netlist
links ``spmv_lane`` with them, so every path into and out of a lane is
timed against the lane's abstract. Flat timing, with the netlists and
parasitics of both levels linked, is run only by the project (``make
check-flat-timing``).

The lane's SDC gives every lane port but ``clk`` and ``scan_en`` 55% of the
period outside the lane in the func mode, 0.55 x 1.176 = 0.647 ns of
maximum input or output delay with a minimum of 0 (specification, section
10.3). The scan pins take the same 0.647 ns in the func mode, where they
carry no data, and ``scan_en`` is held at 0 by case analysis. In the shift
mode every port, ``scan_en`` included, has 40% of the 10 ns period. The
table gives each port with these budgets and the worst flat slack through
it over the four lanes, setup at SS and hold at FF in the func mode.
Both revisions' slacks are from ``make check-flat-timing`` on the
layouts of run R8 (``REVISION=b`` for revision B).

===============  ===  =====  ======  =====  =======  =======  =======  =======
Port             Dir  Width  Func    Shift  A setup  A hold   B setup  B hold
                             max     max    SS       FF       SS       FF
                             (ns)    (ns)   (ns)     (ns)     (ns)     (ns)
===============  ===  =====  ======  =====  =======  =======  =======  =======
``clk``          in   1      clock   clock  n/a      n/a      n/a      n/a
``rst_n``        in   1      0.647   4.0    +0.467   +0.071   +0.377   +0.082
``wake``         in   1      0.647   4.0    +0.639   +0.149   +0.656   +0.135
``elem_valid``   in   1      0.647   4.0    +0.607   +0.050   +0.574   +0.036
``elem_data``    in   48     0.647   4.0    +0.679   +0.036   +0.665   +0.020
``elem_credit``  out  1      0.647   4.0    +0.725   +0.039   +0.765   +0.057
``vec_valid``    in   1      0.647   4.0    +0.594   +0.065   +0.589   +0.050
``vec_op``       in   3      0.647   4.0    +0.594   +0.075   +0.640   +0.059
``vec_flags``    in   3      0.647   4.0    +0.624   +0.075   +0.613   +0.061
``vec_last``     in   1      0.647   4.0    +0.629   +0.078   +0.675   +0.063
``vec_row``      in   8      0.647   4.0    +0.643   +0.078   +0.611   +0.060
``vec_a``        in   32     0.647   4.0    +0.658   +0.047   +0.685   +0.018
``vec_b``        in   32     0.647   4.0    +0.648   +0.044   +0.721   +0.027
``vec_scalar``   in   32     0.647   4.0    +0.659   +0.039   +0.663   +0.015
``res_valid``    out  1      0.647   4.0    +0.624   +0.041   +0.606   +0.029
``res_data``     out  32     0.647   4.0    +0.856   +0.021   +0.830   +0.023
``dot_valid``    out  1      0.647   4.0    +0.283   +0.054   +0.359   +0.057
``dot_data``     out  32     0.647   4.0    +0.868   +0.020   +0.857   +0.022
``busy``         out  1      0.647   4.0    +0.754   +0.046   +0.774   +0.046
``scan_en``      in   1      case 0  4.0    n/a      n/a      n/a      n/a
``scan_in``      in   4      0.647   4.0    +0.582   +0.127   +0.543   +0.082
``scan_out``     out  4      0.647   4.0    +0.344   +0.053   +0.375   +0.051
===============  ===  =====  ======  =====  =======  =======  =======  =======

A slack is that of the whole path with both levels linked, from the top's
register to the lane's or back. ``rst_n`` and ``wake`` have no register in
the lane, and their worst paths end at the enable of the lane's root clock
gate. The worst path through ``dot_valid`` ends at the enable of the adder
tree's clock gate, and the worst through ``scan_out`` at the top's
``scan_out[15]`` pin against that pin's 40% budget. ``clk`` and
``scan_en`` are not timed as boundary groups. Every boundary slack is
positive in both revisions. The smallest are the hold of ``dot_data``
(+0.020 ns) in revision A and of ``vec_scalar`` (+0.015 ns) in revision
B. Over the whole flat netlist in the func mode revision A holds by 5.2 ps
and revision B by 4.3 ps at FF, and both meet setup by 13.3 ps at SS (run
R8).

10 What is not signed off
=========================

The RTL of commit 208c07d is signed off. Run R10, ``make signoff`` from a
clean checkout of commit 061abf0, gave the status below in one piece,
with setup at SS of +0.052 ns in revision A, +0.028 ns in revision B and
+0.013 ns in the lane, and hold at FF of +0.005 ns, +0.004 ns and
+0.005 ns.
Release 1.0 is commit 2dce302, signed off in run R7 on the RTL before.

========  =====  ==================================================  ====
Revision  Level  Status                                              Run
========  =====  ==================================================  ====
A and B   lane   SIGNOFF PASS, one lane for both revisions           R10
A         top    SIGNOFF PASS, own checks passed                     R10
B         top    SIGNOFF PASS, own checks and pins passed            R10
========  =====  ==================================================  ====

The items below are outside what sign-off and the project's checks
cover, or rest on estimates.

- Power and IR figures rest on the typical-only SRAM views and the
  specification's stated SRAM powers, and are estimates (section 8).
- The SRAM views are typical only, so timing through the macros at SS and
  FF uses the typical view with a 10% derate (specification, section 4.1).
- The SRAM macros have no layout. The GDS holds them as empty outlines, so
  DRC and LVS do not cover their inside.
- The DRC deck judged 114 of revision A's 567 windows, 108 of revision B's
  540 and 36 of the lane's 105, as sign-off draws them (run R10). Sign-off's
  antenna check is not applicable at either level, since the kit has no
  antenna rules.
- The top's equivalence was compared with ``scan_en`` and
  ``u_lane*/scan_in*`` held at 0. Its comparison with the RTL is not a full
  proof, since 29 of 18,050 compare points in revision A and 9 of 17,923
  in revision B rest on 20,000 random cycles (run R10).
  Shift through every chain is checked separately by ``make
  check-scan-core`` (run R10).
- The lane's views are abstracts, and flat timing across the lane
  boundary is run only by the project (section 9.4).
- Sign-off ran without its ``--release`` bars, since the configurations
  declare no fault or extra bench for them.
- The worst VDD point of the top is a filler row in a channel between
  lanes, fed along the M1 and M2 rails from the band (run G1). It is
  within the top's share and was left as it is.
