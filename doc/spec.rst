=============================
Beaune-SPMV Specification
=============================

Beaune-SPMV is the sparse matrix-vector and conjugate-gradient core of one
tile of a wafer-scale processor, in ASAP7 at 850 MHz. It holds a 1,024-row
by 256-column block of the matrix and the tile's 1,024 rows of the vectors
x, r and p. Elements arrive from the fabric router on the east edge. Each
x value of a column is broadcast to four lane partitions, and each lane
walks that column's nonzeros through one FP32 fused multiply-add a cycle,
so the peak is four nonzeros a cycle. Vector passes for the
conjugate-gradient steps run on the same multiply-adds. Dot products are
merged in an adder tree and leave over a reduction chain that enters on the
north edge and leaves on the south edge. Configuration arrives over an
8-bit register ring on its own clock.

The ports, element formats, commands, ordering and programming rules are
specified in Beaune-SPMV Interface. This document covers the structure,
timing, physical design and test of the block.

1 Levels and units
==================

The design has two levels, given below with their planned sizes and the
cell counts of the first synthesis (runs S1 and S2).

=====  =============  ======  ===================================  =============  ===================
Level  Module         Copies  Instances                            Planned cells  Synthesized cells
=====  =============  ======  ===================================  =============  ===================
top    ``spmv_core``  1       ``u_lane0`` to ``u_lane3``, banks    35,000 own     34,877 own (run S1)
lane   ``spmv_lane``  4       one hardened block, no parameters    20,000         20,045 (run S2)
=====  =============  ======  ===================================  =============  ===================

The top was first planned at 17,000 cells. Most of its cells are in the
chain adder (9,210 cells, of which 1,024 flops hold the 16 tag slots) and
the adder tree (7,083 cells, three FP32 adders), and its planned size was
corrected to 35,000 cells after run S1. The top's cell limit in the
sign-off configuration (34,000) still holds, because the size check allows
1.5 times the limit.

The package ``spmv_pkg`` holds the sizes, kind and opcode codes, and the FP
latencies. The lane staging queue depth ``LANE_QUEUE_DEPTH`` is 32. The
queue costs about 200 cells an entry (run S1), and 32 entries bring the
lane nearest its planned 20,000 cells (run S2).

1.1 Top units
-------------

The top's units are listed below.

================  ==========================================================================
Unit              Function
================  ==========================================================================
ingress           8-entry queue, credit return, kind decode, dispatch by the ordering rule,
                  closer slot and pass counts
broadcast         lane port registers, one credit counter per lane (an X goes out only
                  when all four lanes have room), ``wake`` and a busy record per lane
vector_banks      x, r and p banks, read register beside each bank, read-merge-write for
                  VWR because the macros have no write mask
sequencer         CLEAR, AXPY, SCALE, DOT, SEND, LOAD and VRD of q, as beats to the lanes
adder_tree        two levels of FP32 adders over the four lane totals
chain_adder       16 tag slots, adds the upstream partial to the local total and forwards it
egress            VRD result queue, owed FENCE replies, SEND elements, credit counter
ring_node         ring frames and registers in the ``ring_clk`` domain
config_sync       handshakes between the ring registers and the core's copies
================  ==========================================================================

1.2 Lane partition
------------------

Each lane holds every fourth tile row, which keeps banded and tridiagonal
matrices balanced (FPGA Multi-Processor for Sparse Matrix Applications,
section III.B). It stores its share of the block by column, so that an x
value that arrives by column index is used once for every nonzero of its
column (same document, sections II.A and II.B). The lane holds two
nonzero banks of 256 words, interleaved on bit 0 of the nonzero index, a
column table of 256 entries and a sum bank of 128 words with two lane rows
a word.

The lane ports are given below. Every port but ``clk``, ``wake``,
``rst_n`` and ``scan_*`` is registered next to its pin on the ungated
clock, and the top drives and captures each from its own register, so every
path across the lane edge runs from flop to flop. The budgets are derived in
section 10.3.

============  ===  =====  ===============  ===================================================
Port          Dir  Width  Budget (max)     Function
============  ===  =====  ===============  ===================================================
clk           in   1                       core clock, root gate just inside
rst_n         in   1      input 0.647 ns   synchronous reset from a top register, reaches
                                           the root gate without a register
wake          in   1      input 0.647 ns   opens the root gate, without a register
elem_valid    in   1      input 0.647 ns   X, NZ or COL for this lane
elem_data     in   48     input 0.647 ns   element as on the router port
elem_credit   out  1      output 0.647 ns  one pulse for each X leaving the staging queue
vec_valid     in   1      input 0.647 ns   one beat of a vector pass
vec_op        in   3      input 0.647 ns   0 CLEAR, 1 AXPY, 2 SCALE, 3 DOT, 4 READQ, 5 LOAD
vec_flags     in   3      input 0.647 ns   [0] a is q, [1] b is q, [2] clear q, set only
                                           with [0] or [1]
vec_last      in   1      input 0.647 ns   last beat of a DOT, merge and emit
vec_row       in   8      input 0.647 ns   lane row
vec_a         in   32     input 0.647 ns   operand a
vec_b         in   32     input 0.647 ns   operand b
vec_scalar    in   32     input 0.647 ns   s
res_valid     out  1      output 0.647 ns  AXPY, SCALE or READQ result
res_data      out  32     output 0.647 ns  result value
dot_valid     out  1      output 0.647 ns  lane DOT total
dot_data      out  32     output 0.647 ns  total value
busy          out  1      output 0.647 ns  lane has work in flight
scan_en       in   1      static           to every test enable without a register
scan_in       in   4      input 4.0 ns     chain inputs (budget in shift)
scan_out      out  4      output 4.0 ns    chain outputs (budget in shift), tied low in RTL
============  ===  =====  ===============  ===================================================

An X is pushed into the staging queue. The top keeps one credit counter
for each lane, which starts at ``LANE_QUEUE_DEPTH`` after reset, and sends
an X only when all four lanes hold a credit. An NZ or COL is written
straight into the nonzero banks or column table, and the top sends it only
to an idle lane. The top keeps a nonzero count for each lane and drops an
NZ for a full lane itself. The top sends at most one vector beat a cycle, rows in
order. AXPY, SCALE and READQ return one ``res_valid`` for each beat, in
order, after a fixed latency. CLEAR writes +0 to its row, LOAD resets the
load pointer, DOT accumulates, and ``vec_last`` starts the merge and one
``dot_valid`` pulse. ``busy`` rises no later than 2 cycles after a valid
element or beat is at the lane pin, and falls only when every effect is
written (sum writes done and results out). The top treats a lane as busy by
its own record for the cycles in between.

1.3 Sources
-----------

The repository is organised as below. The RTL is SystemVerilog with one
module per file, and every SRAM, clock gate and synchronizer sits behind a
wrapper in ``rtl/lib``.

================  ================================================================
Folder            Contents
================  ================================================================
``rtl/pkg``       package ``spmv_pkg``
``rtl/fp``        FP32 units
``rtl/lane``      ``spmv_lane`` and its units
``rtl/top``       ``spmv_core`` and its units
``rtl/lib``       wrappers of the SRAMs, the clock gate and the synchronizers
``macros``        behavioural models of the four SRAM macros, simulation only
``model``         Python reference model and the generator of the bench cases
``tests/cases``   generated bench inputs, one folder for each run
``tb``            testbench
``flow``          synthesis settings, SDC for each mode, Tcl stages
``signoff``       sign-off configurations and limits
``doc``           specification, interface and design review
``runs``          run table and run records
``scripts``       project checks
================  ================================================================

2 Lane pipeline
===============

2.1 Matrix-vector walk
----------------------

The lane walks one column for each X element, one nonzero a cycle. The
column lookup reads the column table ahead of the walk and keeps up to four
non-empty columns in a buffer, so the walk takes the next column in the
cycle in which it issues the last nonzero of the current one, and empty
columns never reach it. The stages of the first nonzero of a column are
given below. Cycle 0 is the cycle in which the X element is at the lane's
``elem_*`` pins, and the lane is otherwise idle.

=====  ==================  ==================================================================
Cycle  Stage               Work
=====  ==================  ==================================================================
0      port register       X element at the pins, captured at the end of the cycle
1      staging queue       kind decoded, X written into the queue
2      column lookup       column table read issued, queue entry freed (``elem_credit``
                           at the pin in cycle 3)
3      column lookup       start and length returned, an empty column dropped, others
                           written into the column buffer
4      walk                column taken by the walk
5      walk                nonzero n = start + k read from bank n[0] at address n[8:1]
6      nonzero read        value and lane row returned
7      hazard check        row compared with the rows in flight, sum word row div 2 read,
                           x and the value registered as a and b
8      FMA                 product started, sum half returned
9      FMA                 sum half enters as the addend (``FMA_C_DELAY`` = 1)
12     sum write           result (``FMA_LATENCY`` = 4), masked write of one half
=====  ==================  ==================================================================

A nonzero whose row is between its sum read and its sum write (cycles 8 to
12 of the earlier nonzero) stalls the walk until that write is done, at
most 5 cycles. No bypass is built, following the hazard stall of FPGA
Multi-Processor for Sparse Matrix Applications, section III.C. Two rows of
one sum word can be in flight together, because each write masks its own
half.

2.2 Accumulate loop
-------------------

The accumulate loop runs from the sum read of one nonzero to the first
sum read of the same row that returns the new sum. The macro returns the old
word when a read and a write of one address meet at one edge, so the loop
ends one cycle after the write is issued. The steps are given below.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
0      sum read issued
1      sum half returned, product started
2      sum half enters the multiply-add as the addend
5      result, masked sum write issued
6      a sum read issued now returns the new sum
=====  ==========================================================

The loop is 6 cycles against the limit of 7, and the loop run measures 6
(``accumulate_loop_cycles``). ``FMA_LATENCY`` less
``FMA_C_DELAY`` (addend to result) must stay at most 3, which holds the
loop and the DOT partials.

2.3 Vector passes
-----------------

A vector pass runs the four lanes in lock step over lane rows 0 to 255, one
vector word a beat. The banks are single-port, so a pass that reads and
writes one bank alternates read and write cycles and takes two cycles a
word, and any other pass takes one. In the lane, a beat reads its sum half
in the cycle after it reaches the pins, and clears it there when
``vec_flags[2]`` is set. The sequencer sets that flag only on the beats of
a command with the clear flag whose a or b is q. The beat enters the
multiply-add two cycles later, and returns ``res_valid`` at the pins 8
cycles after the beat was there. AXPY is fma(s, a, b), SCALE fma(s, a,
-0.0), READQ fma(1.0, q, -0.0) and a DOT beat fma(a, b, partial). A DOT
keeps four partial sums, one for each row class n mod 4, so that a
partial's addend is ready before its next row arrives (the latest result is
forwarded). After the last beat the lane merges the partials on its own
multiply-add as fma(1.0, p0, p1), fma(1.0, p2, p3) and then the total,
which gives exactly add(add(p0, p1), add(p2, p3)), and ``dot_valid`` is at
the pins 20 cycles after the last beat. The adder tree waits for all four
lane totals and adds them in two levels of ``fp32_add``
(``FP_ADD_LATENCY`` = 2), following the adder-tree merge of FPGA
Multi-Processor for Sparse Matrix Applications, section III.C.

2.4 Chain hop
-------------

The chain hop runs from ``chain_in_valid`` at its pin to ``chain_out_valid``
at its pin, for a slot whose local total is already present. The steps are
given below.

=====  ================================================================
Cycle  Step
=====  ================================================================
0      partial at the ``chain_in`` pins
1      port register, slot matched by tag, operands selected
2      operand registers, adder stage 1
3      adder stage 2
4      sum returned (``FP_ADD_LATENCY`` = 2)
5      ``chain_out`` port register drives the pins
=====  ================================================================

The hop is 5 cycles against the limit of 6, and the chain run measures 5
(``chain_hop_cycles``). An upstream partial that
completes a pair has priority over a local total that completes one in the
same cycle, and the local pair is added one cycle later.

2.5 FP units
------------

The FP32 units are datapath only, without valid or reset. ``fp32_fma``
takes a and b in cycle 0 and c in cycle ``FMA_C_DELAY``, and returns y in
cycle ``FMA_LATENCY``. ``fp32_add`` takes a and b in cycle 0 and returns y
in cycle ``FP_ADD_LATENCY``, which must be at most 3. Their arithmetic is
given in Beaune-SPMV Interface, section 11.

2.6 Port latencies
------------------

In an idle tile each element below, with any command named ahead of it,
reaches its first output after a fixed number of cycles. Cycle 0 is the
cycle in which the first element named in the row is at the ``elem_in``
pins (the FENCE in the last three rows), and the output is at its pins in
the cycle given. The lane's share follows sections 2.1 and 2.3.

==============================================  =============  ======  ======================================
Element                                         Output         Cycle   At the lane pins
==============================================  =============  ======  ======================================
FENCE whose counted X elements have finished    ``elem_out``   6
VRD of x, r or p                                ``elem_out``   9
VRD of q                                        ``elem_out``   20      READQ beat in cycle 8, ``res_valid``
                                                                       in 16
X, then a FENCE of count 1 in the next cycle    ``elem_out``   22 + n  n is the longest of the column's
                                                                       lengths in the four lanes (1 or more)
DOT of count 0 with its upstream partial held,  ``chain_out``  296     beats in cycles 9 to 264,
or in a chain head                                                     ``dot_valid`` in 284
FENCE of count 0 in the cycle after a CLEAR     ``elem_out``   270     beats in cycles 7 to 262
FENCE of count 0 in the cycle after a SCALE     ``elem_out``   276     beats in cycles 7 to 262,
into another bank                                                      last ``res_valid`` in 270
FENCE of count 0 in the cycle after an AXPY     ``elem_out``   531     beats in odd cycles 7 to 517,
into its own b                                                         last ``res_valid`` in 525
==============================================  =============  ======  ======================================

A FENCE starts only once the lanes are quiet, so its reply follows the
last beat of a CLEAR by 8 cycles and the last result of a pass by 6.

3 Memories
==========

The block holds 19 SRAM macros of the ASAP7 platform, each behind a
wrapper. They are listed below, with the power used for analysis.

=====================  ======================  =====  ==============  ========  ===========================
Memory                 Macro                   Count  Size (um)       Power     Wrapper, instances
=====================  ======================  =====  ==============  ========  ===========================
nonzero bank           ``fakeram_256x64``      8      16.72 x 42.0    2.5 mW    ``nz_bank_ram``,
                                                                                ``u_nz_bank0``, ``u_nz_bank1``
column table           ``fakeram7_256x32``     4      8.36 x 42.0     1.5 mW    ``col_table_ram``,
                                                                                ``u_col_table``
sum bank (two-port,    ``fakeregfile_128x64``  4      8.36 x 33.6     2.0 mW    ``sum_bank_ram``,
write mask)                                                                     ``u_sum_bank``
vector bank            ``fakeram_256x128``     3      16.72 x 84.0    4.0 mW    ``vector_bank_ram``,
                                                                                ``u_bank_x``, ``u_bank_r``,
                                                                                ``u_bank_p``
=====================  ======================  =====  ==============  ========  ===========================

The macro inside each wrapper is ``u_macro``. The macros have typical-only
abstract views without GDS, so every timing, power and IR figure that
depends on them is an estimate. Read data appears after the edge that
samples an enabled address and holds until the next enabled read. A write
replaces the word, and in the sum bank only the bits whose mask bit is 1.
A read and a write of one address at one edge return the old word. The word
formats are given below.

=============  ======================================================
Memory         Word
=============  ======================================================
nonzero bank   {23'b0, end of column, row[7:0], value[31:0]}
column table   {13'b0, length[9:0], start[8:0]}
sum bank       {row 2w+1 sum, row 2w sum}
vector bank    {lane 3, lane 2, lane 1, lane 0} values of one word
=============  ======================================================

The behavioural models of the four macros are for simulation only, with
module names equal to the macro names, ports equal to the LEF pins and no
system tasks. The wrappers are listed below.

=====================  ==========================  ========================================================
Wrapper                Wraps                       Ports
=====================  ==========================  ========================================================
``nz_bank_ram``        ``fakeram_256x64``          clk, enable, write, address[7:0], write_data[63:0],
                                                   read_data[63:0]
``col_table_ram``      ``fakeram7_256x32``         clk, enable, write, address[7:0], write_data[31:0],
                                                   read_data[31:0]
``sum_bank_ram``       ``fakeregfile_128x64``      clk (read and write clock), read_enable,
                                                   read_address[6:0], read_data[63:0], write_enable,
                                                   write_address[6:0], write_data[63:0], write_mask[63:0]
``vector_bank_ram``    ``fakeram_256x128``         clk, enable, write, address[7:0], write_data[127:0],
                                                   read_data[127:0]
``clock_gate``         ``ICGx1_ASAP7_75t_R``       clk, enable, test_enable, gated_clk
``bit_sync``           two flops, no reset         clk, d, q
``reset_sync``         two flops, no reset         clk, rst_n_in (the pin), rst_n_out (synchronous level)
=====================  ==========================  ========================================================

4 Clocks and resets
===================

4.1 Clocks and modes
--------------------

The block has two clocks and two modes, given below. The ring clock is
asynchronous to the core clock, with a period of at most 16 core clock
periods, so that after a reset CONTROL reaches the core before a chain
head's first DOT reaches its chain adder.

============  ==========  ==========  ==========  ====================
SDC clock     Port        func        shift       Uncertainty
============  ==========  ==========  ==========  ====================
``core_clk``  clk         1.176 ns    10 ns       setup 35 ps, hold 8 ps
``ring_clk``  ring_clk    5.0 ns      10 ns       setup 35 ps, hold 8 ps
============  ==========  ==========  ==========  ====================

Timing is closed at SS (0.63 V, 100 C) and FF with 5% OCV derates, and
10% on the SRAM macros, whose views are typical only.

Either clock can be stopped between edges and restarted, alone or with the
other, while nothing arrives at its domain's input ports, and its domain
goes on where it stopped. After a reset, both run until CONTROL has been
resent.

4.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low pins. ASAP7 scan
flops have no asynchronous reset, so each pin feeds the D input of a
two-flop synchronizer (``reset_sync``) on the domain's ungated clock, and
the synchronized level resets every flop of the domain synchronously. The
top registers the synchronized core reset once more for each lane, on the
ungated clock, and drives the lane's ``rst_n``. Every clock gate is open
while its domain is in reset, so the reset reaches idle logic. The minimum
pulse is 4 cycles of the domain's clock.

No port accepts a transfer while the logic behind it is in reset. During a
core reset no credit is returned, element and chain inputs are dropped and
the element and chain outputs are not valid. During a ring reset the ring
input is ignored and the ring output is not valid.

A reset of ``rst_n`` alone empties every queue and in-flight element,
clears the credit counts, chain slots, status bits and the core's copy of
CONTROL, and keeps the memory contents except for words being written at
the reset. The ring domain keeps running and forwards frames. A reset of
``ring_rst_n`` alone returns the ring registers to their reset values,
while the core keeps working on its traffic. The state-by-state list and
the ring frames that a ring reset loses are given in Beaune-SPMV Interface,
section 9.

4.3 Crossings
-------------

Every crossing between the domains goes through ``config_sync``. The
crossings are listed below.

======================  ============  ====================================================
Signal                  Direction     Method
======================  ============  ====================================================
register write          ring to core  four-phase request and acknowledge, data held
                                      stable while the request is high
STATUS_CLEAR            ring to core  same handshake, not sent again after a reset
STATUS[4:0]             core to ring  one ``bit_sync`` for each sticky bit
``core_resync``         core to ring  ``bit_sync``, acknowledged by the ring through
                                      ``bit_sync``
reset levels            both ways     ``bit_sync`` of each synchronized reset level
======================  ============  ====================================================

For a write, the ring side holds address and data while ``req`` is high.
The core applies the write on the synchronized rising ``req`` and raises
``ack``, and the ring side drops ``req`` after it sees ``ack``. A receiver
ignores the handshake while the sender is in reset.

A core reset sets the core flag ``core_resync``, which stays 1 after the
reset until the core sees the ring side's synchronized acknowledge. The ring
side sees the synchronized flag, marks a resend as needed, acknowledges,
and waits for the flag to fall, which shows that the core is out of reset.
A core reset of the minimum 4 core cycles (4.70 ns) can fall between two
ring edges (5.0 ns), and the held flag makes sure that such a reset is
still seen. The flag also opens the ring node's clock gate. After either
domain's reset, once both domains are out of reset, the ring node sends
every core-used register (CONTROL) again, so the core's copies equal the
ring registers.

5 Floorplan
===========

5.1 Outline
-----------

The four lanes are stacked north to south along the west edge, in index
order from ``u_lane0`` at the north, each with its east edge facing the
top-level region. The region holds the channels between the lanes, the
column of vector banks east of the lanes and the band logic east of the
banks, so every lane has the ingress, the vector banks and the adder
tree across one channel. The outline below is that of the RTL freeze
(section 12), with the sizes of runs R2 (lane) and R4 (top).

=============================  ======================  ===============================
Region                         Size                    Utilization (cells and macros)
=============================  ======================  ===============================
die                            206.928 x 264.6 um
lane (each)                    148.824 x 60.48 um      53.4% placed, 54.6% routed
channels between lanes         148.824 x 7.2 um (3)    part of the top region
channel from lanes to banks    6.48 um wide            part of the top region
top region (die less lanes)    18,749.6 um2            47.5%, about 54% in revision B
revision B strip               8.277 x 264.6 um        removed from the band
=============================  ======================  ===============================

The floorplan scripts derive these sizes from the synthesized netlists
after every flop has been replaced by its scan twin.

- Lane height. 220 cell rows of 0.27 um and two rows of margin at each
  edge give 60.48 um.
- Lane width. The lane's cells (2,701.6 um2 in run P3) and four macros
  (2,036.5 um2) at 54% over the 59.4 um core height need a core 147.744 um
  wide on a grid of 8 sites, so the lane is 148.824 um wide.
- Top area. The top's own cells (4,745.1 um2 in run R4) and the three
  vector banks (4,213.4 um2) at 48% need 18,663.5 um2 of region. With the
  four lanes (36,003.5 um2) the die needs 54,667.0 um2.
- Die height. A height of 1.28 times the width gives
  sqrt(1.28 x 54,667.0) = 264.5 um, which is 264.6 um once the core is
  rounded up to a pair of rows. This is more than the bank column needs
  (3 x 84 um and four gaps of 1.5 um, 258 um). The ratio is 1.28 rather
  than 1.3 because at 1.3 the band logic west of the revision B strip
  would narrow below the 20 um that the north and south pins need (19.96 um
  in run P4's trial of that ratio).
- Channels. The four lanes and three equal channels fill the core height
  of 263.52 um, so a channel is (263.52 - 4 x 60.48) / 3 = 7.2 um. With
  the lanes on the 0.048 um pitch of M4 the channels are 7.2, 7.2 and
  7.152 um from north to south, within the 10 um limit.
- Die width. 54,667.0 / 264.6 = 206.6 um, rounded up to 8 sites, gives
  206.928 um.
- Band logic. West to east the die holds a 2.592 um margin, the lane, the
  6.48 um channel and the 16.72 um bank column with its 2 um halo, which
  leaves 30.31 um of band logic. The revision B strip takes 8.277 um of
  it and leaves 22.03 um.

After placement in run R4 the top region holds 8,906 um2 of cells and
banks, which is 47.5% (48.2% with the tap cells). Revision B removes
2,190 um2 of the region (about an eighth) and raises this to about 53.8%.

The channels between the lanes carry the scan wires and hold no
logic. Each has a soft placement blockage from the core's west edge to
8 um short of the lanes' pins, because timing-driven placement otherwise
spreads band logic into them (run R3).

5.2 Macro placement
-------------------

Every macro stands upright (R0, R180, MX or MY). The FinFET kit allows no
90-degree rotation, so no macro is turned. The macro pins are on one
vertical edge on M4 (the west edge in R0), and every macro is placed with
its pins facing the logic that uses them, never the back of another macro.
The macros block M1 to M4 only, so signals cross them on M5 to M7. Every
macro and lane keeps a 2 um halo in which the rows are cut.

A 42 um macro leaves no room for a second row in a 60 um lane, so the four
lane macros stand in one row along the lane's north edge, with their tops
at the core's north edge. They are placed as below, west to east, with the
positions of run P3.

=================  ===========  ==========  =========================================
Instance           Orientation  x (um)      Pins face
=================  ===========  ==========  =========================================
``u_nz_bank0``     MY           0.54        east, the walk logic
``u_nz_bank1``     R0           31.266      west, the walk logic
``u_col_table``    MY           52.002      east, the lookup, hazard and FMA logic
``u_sum_bank``     R0           113.94      west, the lookup, hazard and FMA logic
=================  ===========  ==========  =========================================

The two nonzero banks face each other across a 14 um channel that holds
the walk, whose read mux picks bank n[0]. The column table stands 4 um
behind the second nonzero bank, and it faces the sum bank across the
column lookup, hazard check and FMA, which need at least 20 um (53.6 um
in run P3). The east 26 um of the lane hold the staging queue and the
port registers beside the lane pins.

At the top the lanes stand in R0, 2.592 um from the west edge, so no rows
are left west of them and that margin carries only the scan wires. Each
lane stands on the M4 pitch, so that its pins sit on the top's tracks. The
three vector banks stand in one column 6.48 um east of the lanes, x at the
north and r and p below it, spread over the core height. They are in MY,
so their pins face east to the band logic. Every bank word feeds all four
lanes, so no bank order is shorter than another. The channel between the
lanes and the banks leaves 2.5 um of rows for the registers and buffers
that meet the lane pins. The lane pins cross the bank column on M5 and
M6. In run P5 the placer put the ingress beside the element pins at the
middle of the east edge, the chain adder under the north pins, the egress
in the south-east of the band and the ring node near the middle of the
east edge.

5.3 Pins and revision B
-----------------------

The router ports are on the east edge, the clocks, resets, ``chain_in``
and ``ring_in`` on the north edge, ``chain_out`` and ``ring_out`` on the
south edge, and scan on the west edge. The lane ``scan_*`` pins stand on
the lane's west edge below ``u_nz_bank0``, facing the die's west pins, and
every other lane pin on its east edge facing the band, grouped by
interface from north to south with ``clk`` at mid-height. The top pins are
placed as below, with the positions of run P5.

=====  =====  ==================================================  ====================================
Edge   Layer  Pins, in order                                      Position
=====  =====  ==================================================  ====================================
north  M5     ``ring_in_valid``, ``ring_in_data``, ``ring_clk``,  50 slots of 0.384 um, west to east,
              ``ring_rst_n``, ``clk``, ``rst_n``,                 from x = 177.8 to 196.6 um
              ``chain_in_valid``, ``chain_in_tag``,
              ``chain_in_data``
south  M5     ``ring_out_valid``, ``ring_out_data``,              each in the slot of the input of
              ``chain_out_valid``, ``chain_out_tag``,             the same name (four slots stay
              ``chain_out_data``                                  empty)
east   M4     ``elem_in_valid``, ``elem_in_data``,                north to south, 0.576 um apart,
              ``elem_in_credit``, ``elem_out_credit``,            centred on mid-height
              ``elem_out_valid``, ``elem_out_data``               (y = 160.8 to 103.8 um)
west   M4     ``scan_in[15:0]``, ``scan_out[15:0]``               level with the lane scan pins of
                                                                  their chains
west   M4     ``scan_in[19:16]``, ``scan_out[19:16]``,            in the channels between lanes,
              ``scan_in[20]``, ``scan_out[20]``, ``scan_en``      0.384 um apart
=====  =====  ==================================================  ====================================

Each output on the south edge stands right under the input of the same
name on the north edge, so it meets the tile below (``chain_out_data[5]``
under ``chain_in_data[5]``). The input group of the east edge stands north
of mid-height and the output group south of it. The top's own chains reach
the band through the channels between lanes. Chains 19 and 18 use the
north channel, chain 20 and ``scan_en``, which feeds all four lanes, the
middle one, and chains 17 and 16 the south one, each beside its band of
flops (section 8). Chains 0 to 15 also reach the band through the channel
nearest their pins, and come back through it to their lane's west edge.

Revision B gives the router a strip of 4% of the width (8.277 um, from
x = 198.651 um) off the east edge, wholly inside the band logic. The
netlist and the lanes stay unchanged, and the top is placed and routed
again against the same targets. North and south pins therefore stand
between the bank column's halo and the strip, at least 1 um clear of
each, and west pins keep clear of it by construction. East pins keep their
order, and their offsets from the south edge depend on the die height
alone, so they move with the edge. A signal on M7 over a lane cannot turn
east, because M7 is vertical and M8 carries power only, so no north or
south pin stands over a lane, and the top's own scan nets reach the band
through the channels between lanes.

5.4 Revision B
--------------

Revision B is placed and routed from revision A's synthesized netlist on
an outline 0.96 times as wide and exactly as tall. The strip of 8.277 um
comes out of the band logic east of the bank column. The lanes, the bank
column and every north, south and west pin stand at revision A's
coordinates, and the east pins keep their order and their y, on the new
edge. The bumps are revision A's, since none of them lies over the strip.

The top region loses an eighth of its area, but the channels between the
lanes hold no logic and the halos hold no rows, so nearly all of the
top's cells stand in the band and the band's density rises from about 60%
to about 85%. Revision B therefore takes back rows from the halos and the
channels. The rows come to 1 um of every lane and bank in place of 2 um,
and the last 24 um of each channel before the lanes' pins are open to
logic in place of 8 um. The placement density target is 0.72 in place of
0.60, so that the placer spreads the band's logic over the bank channel
and the channel ends. The table gives the rows open to the top's cells.

==================================  ====================  ====================
Item                                Revision A            Revision B
==================================  ====================  ====================
die (um)                            206.928 x 264.6       198.651 x 264.6
die area (um2)                      54,753.1              52,563.1
top region, die less lanes (um2)    18,749.6              16,559.6
region utilization, synthesis       47.8%                 54.1%
row halo at lanes and banks (um)    2.0                   1.0
band rows east of the banks (um2)   7,845.5 (29.77 um)    5,927.9 (22.495 um)
bank channel rows (um2)             653.5 (2.48 um)       1,180.6 (4.48 um)
channel ends open (um2)             76.8 (8 um)           373.2 (24 um)
rows between the banks (um2)        none                  58.9 (0.88 um)
rows open to logic (um2)            8,575.8               7,540.6
==================================  ====================  ====================

The top's cells take about 5,200 um2 once routed, with the tap cells
(run R6), so they fill about 61% of the open rows in revision A and 69%
in revision B. With revision A's halos and channel ends, revision B
would have 6,394.6 um2 of rows, or 81%.

The paths across the channels keep revision A's budgets. Every lane port
has 0.647 ns outside the lane (section 10.3), and its top register stands
at most 47 um from the lane pin, at the band's east edge, against 55 um
in revision A. The element ports' registers stand 8.277 um nearer the
banks, and the north and south pins are unchanged, 2.0 um inside the new
edge at the nearest.

The grid is revision A's (section 6), cut at the new edge. The lane and
bank grids' halos follow the rows to 1 um on every side, so the core
grid also covers the channels between lanes, with M5 and M6 straps and
short M7 pieces up to the mesh. Each channel rail is then fed within
5.4 um of any point. Revision A's lane halo reaches across the channel,
and in revision B that left most channel rails fed from the west margin
alone (design review, V1). The mesh keeps its straps on the bump
columns, and the 32 bumps and their 480 feed points are revision A's.

The rows in the margin west of the lanes are removed, with their tap
cells, in both revisions. Revision A's 2 um halo leaves no rows there,
and revision B's 1 um halo would leave rows that take the west pins'
buffers, whose nets cannot cross a lane below M7 (run RB2).

The ring node and the configuration crossing tolerate distance, but they
stay in the band. Their 81 um2 is 1.6% of the top's cells, and the ring
node's port registers must stand beside the ring pins, whose skew the
sign-off clock check measures.

5.5 Layers
----------

Lanes route on M1 to M6 (signals M2 to M6, clocks M4 to M6) and the top
on M1 to M7 (signals M2 to M7, clocks M4 to M7). M8 and M9 carry power
only.

6 Power grid
============

6.1 Grid
--------

The lane grid has M1 and M2 rails on the cell rows and vertical M5 and
horizontal M6 straps on a 5.4 um pitch, and the M6 straps run to the
lane's edges as its supply pins. The top has the same rails and M5 and M6
straps in its region, vertical M7 straps, and a mesh of horizontal M8 and
vertical M9 straps. Each vector bank is connected through its M4 supply
rails to the M5 straps over it.

The straps of the top are listed below. M7 carries no top signal over a
lane and M8 and M9 carry none at all, so the grid takes most of those
layers there.

======  ==================  ============  ===============  ====================================
Layer   Where               Width (um)    Pitch (um)       Connects
======  ==================  ============  ===============  ====================================
M7      top region          0.544         10.8 a net       M6 straps below, M8 above
M7      over each lane      0.544         2.7 a net        the lane's M6 supply pins, M8 above
M8      whole die           1.7           5.556 a pair     M7 below, M9 above
M9      whole die           1.7           5.556 a pair     M8 below, the bumps above
======  ==================  ============  ===============  ====================================

Over a lane the M7 straps of each net stand 2.7 um apart, so a strap of
each net crosses a lane's M6 pins within 1.35 um of any point, and each M7
run to the next M8 strap of its net is at most 2.8 um. The mesh pairs are
4.5 to the bump pitch, so a strap of each net lies on the centre of every
bump of that net and three of them run under its pad. The 1.08 um gap
between the 1.7 um straps meets the wide-metal spacing of 1.0 um.

6.2 Bumps
---------

The lanes draw about 85% of the tile's current (4 x 29.15 mW of 137.8 mW
in run R5), so the bumps follow the lanes. They stand in one row on each
lane's centre line, and each row holds both nets, VDD and VSS alternating
at the bump pitch. A lane's centre lies midway between a VDD and a VSS
bump, so both nets have a bump 12.5 um from it. The columns repeat at the
pitch east and west of the lane centre as far as the outline that
revision B leaves, so the same bumps serve both revisions and none lies
over the strip.

The bump array is given below, in the positions of the floorplan of run
R5.

=============  ============================================================
Item           Value
=============  ============================================================
Pad            16 x 16 um on M9
Pitch          25 um along a row
Rows           y = 30.816, 98.448, 166.128 and 233.808 um (the lane centres)
VDD columns    x = 14.504, 64.504, 114.504 and 164.504 um
VSS columns    x = 39.504, 89.504, 139.504 and 189.504 um
Bumps          32, 16 for each net
East edge      197.504 um, clear of revision B's edge at 198.651 um
Feed points    5 points 3 um apart on each of the 3 straps under a pad,
               240 for each net
=============  ============================================================

The pitch is set by the drop budget. The top's share of 2.0% is divided
as 0.5% for the spread of a bump's current through the M8 and M9 mesh,
and the rest for the M7 straps, the vias down to the lanes' pins and the
top's own cells. A net's straps cover 1.7/5.556 of each mesh layer, which
gives a sheet resistance of 1.31 ohm a square for each net from sign-off's
0.401 ohm a square. The tile draws 197 mA a net at 0.7 V over 54,753 um2.
A bump that serves an area A at that density carries a current I, and the
drop from its pad (radius a = 8 um) to the edge of an equal circle
(radius b) is I R (ln(b/a) - 1/2) / 2 pi. The table gives this estimate
for three pitches, with rows on the lane centre lines 67.68 um apart.

=============  ===============  ============  ================
Pitch (um)     A a bump (um2)   I (mA)        Mesh drop
=============  ===============  ============  ================
50             6,768            24.4          0.91%
37.5           5,076            18.3          0.61%
25             3,384            12.2          0.33%
=============  ===============  ============  ================

Only the 25 um pitch stays within the mesh share, so it is used.

6.3 Drop
--------

The static IR drop limit is 3% a rail. The lane is analysed with ideal
supplies at its M6 pins and the top with the lanes as loads, and the two
drops add, so the limit is shared as 1.0% in the lane and 2.0% at the
top. The lane's share is the smaller because the top's M7 straps cross
its M6 pins along the whole lane, while the top carries the current of
all four lanes from the bumps.

The power that the drop analysis draws is sign-off's power of the
workload run. For each SRAM macro it counts the macro's own view at the
workload's activity (the clock pin's internal energy and the leakage of
the typical-only Liberty) and adds the specification's estimate for that
macro on top. The table gives the split in run R5.

===========================  ==========  ==========  ===========  ==========
Item                         Count       View (mW)   Estimate     Total (mW)
                                                     (mW)
===========================  ==========  ==========  ===========  ==========
Nonzero bank, 256x64         2 a lane    2.36        2.5          4.86
Column table, 256x32         1 a lane    2.35        1.5          3.85
Sum bank, 128x64 two-port    1 a lane    4.57        2.0          6.57
Lane standard cells          1 a lane                             9.01
Lane                         4                                    29.15
Vector bank, 256x128         3           1.19        4.0          5.19
Top standard cells                                                5.64
Tile                                                              137.8
===========================  ==========  ==========  ===========  ==========

The macros' estimates add to 46 mW (4 x 8.5 mW in the lanes and 12 mW at
the top) and their views to 50.1 mW, so the macros draw 96.1 mW of the
tile's 137.8 mW in the analysis, and every lane is drawn with the power
of the lane's own run. Both figures rest on typical-only views and are
estimates. The top's drop is 0.69% on VDD and 0.81% on VSS in run G1,
whose grid is this section's, and 0.67% and 0.81% in run R6, which
was built with it.

7 Clock gating
==============

Each lane has one clock gate at its root, just inside ``clk``. Its enable
is ``wake | busy | ~rst_n`` together with the captured valid bits of the
lane's ungated ``elem`` and ``vec`` port registers, and its test enable is
``scan_en``. The ``busy`` term is the lane's registered activity, so every
enable term comes from an ungated flop, at the cost of one extra open
cycle at the end of the work. The top raises ``wake`` with every element or beat that it
sends, so that ``wake`` and the valid reach the lane pins in the same
cycle. The captured valids keep the gate open when an element reaches
the lane just as it falls idle, because the top sees ``busy`` only two
registers late.

At the top, the units below have their own gates.

===============  ================================================================
Unit             Gate enable
===============  ================================================================
ingress          an entry in the queue, an occupied closer slot, credits owed or
                 still to be granted after reset, captured ``elem_in_valid``, a
                 chain drop or status clear pulse, reset
vector_banks     a pass, VWR, VRD or SEND in progress, reset
sequencer        a command in progress, reset
adder_tree       a lane total in flight, reset
chain_adder      captured ``chain_in_valid``, a local total arriving or
                 being stored, an addition in its pipeline, reset
egress           an owed reply or element, captured ``elem_out_credit``, reset
ring_node        a frame or handshake in progress, captured ``ring_in_valid``,
                 ``core_resync``, reset
===============  ================================================================

The ingress gate follows the lane's scheme. Its busy term is registered
from the queue, the closer slot and the credit return, and the captured
valid holds the gate open for the edge that takes an element in. The chain
drop pulse of the chain adder and the status clear from ``config_sync`` can
come while the ingress is idle, so they open the gate directly. A local
reuse pulse always comes while its DOT still holds the closer slot, because
the sequencer keeps a DOT busy for 3 cycles after its local total. The
ingress's router port registers and its issue valid
registers stay on the ungated clock, as does the broadcast, which holds the
lane port registers and the lane credit counters. Every port register, in
the lanes and at the top, is on an ungated clock beside its pin, so its
clock arrives near the mean at the ports. Valid and
credit pulses on outputs are cleared by their own ungated registers, so a
gate that closes can never hold a pulse at 1. Every gate is the wrapper
``clock_gate`` around ``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test
enable. The lane's root gate drives the whole gated tree, so repair sizes
it up to ``ICGx4_ASAP7_75t_R`` (run R2). With no elements arriving and the
ring quiet, standard-cell power must stay under 15% of the workload figure.

8 Design for test
=================

Scan is full, with mux-D scan flops, and each chain belongs to one clock
domain. The shift time is set by the longest chain, so the core chains are
balanced over the lanes and the top. The chains are listed below with
their lengths in runs P3 (lane) and R6 (top).

=========  ================================  ==========  =========================
Chains     Domain and flops                  Count       Length (flops)
=========  ================================  ==========  =========================
0 to 15    core, top flops and then the      4 a lane    830 each (127 or 130 at
           flops of lane K's chain j, for                the top, then 703 or 700
           chain 4K+j                                    in the lane)
16 to 19   core, top flops                   4           823 to 826
20         ring, top flops                   1           111
=========  ================================  ==========  =========================

The core domain holds 16,581 flops (4 x 2,809 in the lanes and 5,345 at the
top) on the 20 core chains that the 21 scan ports leave beside the ring
chain, so a balanced chain holds 830 flops and loads in 8.3 us at the 10 ns
shift clock. That figure is the longest chain allowed. The scan shift check holds
every chain to it, and the floorplan check, which sees the lanes as
blocks, holds the top's share of each chain to it. With the lane
chains wired straight to their pins, the top's 5,345 core flops would have
only four chains of 1,337 flops (13.4 us a load, run R5).

In the RTL the lane chains are wired straight to the top pins
(``u_laneK.scan_in = scan_in[4K+3:4K]`` and the same for ``scan_out``), and
the top's own ``scan_out[20:16]`` and the lanes' ``scan_out`` are tied low
until scan insertion. ``scan_en`` goes from its pin, buffered but never
registered, to every scan enable and to the test enable of every clock
gate, so an idle lane shifts.

The floorplan stage replaces every flop by the SDFH or SDFL of the same
drive and flavour, and the chains are stitched by location after global
placement. In the lane each chain takes a band of rows, counted from the
south, and runs east through the north half of its band and back west
through the south half, so it starts and ends near the west scan pins. At
the top the lane's chain lengths are traced in the lane's routed database,
and the core flops are cut into four bands of rows from the north, one
east of each lane. The westmost flops of a band go to that lane's four
chains, each taking as many as bring it to 830, and are stitched between
the chain's ``scan_in`` pin and the lane's ``scan_in``. A lane's
``scan_out`` leaves its west edge beside its pin, so the top flops come
ahead of the lane rather than behind it, where the return from the band
would miss the scan pins' port budget. The rest of each band forms one of
the top's own chains 19 to 16, in the order of their pins, and the ring
flops form chain 20. Each chain leaves its pins' channel along the west
half of its group and comes back along the east half, in strips of eight
rows. No chain ends on the first stage of a synchronizer, which the
stitching moves back from the end, so ``scan_out`` never shows a value
captured from an asynchronous input.

9 Throughput
============

A random 1,800-nonzero block gives 450 nonzeros a lane on average and
about 470 in the busiest lane. The planned cycles of one pass are given
below.

===============================================  ======
Item                                             Cycles
===============================================  ======
issue, busiest lane                              470
hazard stalls (2% of nonzeros, about 4 cycles)   30
column changes and empty columns                 0
coupling of the four staging queues              25
total                                            525
===============================================  ======

This gives 1,800 / 525 = 3.4 nonzeros a cycle against the limit of 3.2.
The workload run measures it over four back-to-back passes (section 12 of
Beaune-SPMV Interface gives the figures' definitions). It counts 7,200
nonzeros in 2,008 cycles, which is 3.59 nonzeros a cycle, or about 502
cycles a pass.

10 Budgets
==========

10.1 Top ports
--------------

The element, chain and ring port budgets are fixed by the requirements and
listed in Beaune-SPMV Interface, section 1. Each of them ends in a register
beside its pin, so the inside share (the period less the budget and the
35 ps uncertainty) is 611 ps for element inputs, 671 ps for element
outputs, 551 ps for the chain ports and 2.965 ns for the ring ports.

10.2 Reset and scan ports
-------------------------

The reset pins are asynchronous and feed only the first stage of their
synchronizer. Their path is bounded by a maximum delay of one period of the
domain's clock (1.176 ns for ``rst_n``, 5.0 ns for ``ring_rst_n``) without a
hold check, so the release is resolved at a known edge within one cycle.
The crossings between the two clocks are bounded in the same way by one
core period in each direction.

The scan pins get 40% of their chain's clock period outside. In the shift
mode that is 4.0 ns, which leaves about 6 ns for the route from the west
pins to the first flop of a chain and from its last flop back, across the
die. In the func mode it is 0.470 ns for the core chains and 2.0 ns for the
ring chain, which keeps every scan endpoint constrained although the pins
carry no data there. In the shift mode the functional ports reach only
port registers whose scan muxes select the scan input, so they take the
same 40%. ``scan_en`` is held by case analysis (0 in func, 1 in shift).

10.3 Lane ports
---------------

Every lane port but ``clk``, ``wake`` and ``rst_n`` runs between a top
register and a lane register across a channel of at most 10 um. Inside the
lane such a path is a clock-to-output or a short wire to a setup, well
under 200 ps. Outside it, the top needs its own register, a buffer or two
across the channel and the bank column, the fan-out of the broadcast, and
the skew between the two clock trees. The period is therefore split 45%
inside and 55% outside in both directions, which gives a budget of
0.55 x 1.176 = 0.647 ns. The same split leaves the unregistered ``wake``
and ``rst_n`` 0.529 ns inside the lane for the root gate's setup, the
insertion delay below the gate (the gate's clock arrives that much ahead
of the lane's registers) and the fan-out of ``rst_n`` to every lane flop.
In the shift mode the functional lane ports reach only port registers
whose scan muxes select the scan input, so they take 40% of the period
(4.0 ns), as the top's ports do. The lane scan pins take the same 4.0 ns in
shift. ``scan_out`` faces its die pin across a few microns, and
``scan_in`` is driven from the last top flop of its chain in the band.
In the func mode they carry no data and keep the functional split
(0.647 ns).

10.4 IR drop and bumps
----------------------

The IR split (1.0% lane, 2.0% top) is given in section 6.3 and the bump
array and its pitch in section 6.2.

11 Verification
===============

A self-checking testbench drives the top ports from case files written by
the reference model and compares every element, chain result and ring frame
bit for bit. Its runs and the data that each one checks are listed below.

===========  ====================================================================
Run          Covers
===========  ====================================================================
workload     1,800 random nonzeros, CLEAR, FENCE 0, four passes of 256 X
             elements and FENCE 1024 (spmv_nonzeros and spmv_cycles), then
             rounding sweeps and FP32 special values through AXPY, SCALE and
             DOT, VRD of q behind an X of its row, X elements behind a DOT,
             LOAD of a second block, a core reset in the middle of a DOT and
             513 nonzeros into each lane (overflow)
loop         accumulate loop figure from 64 X elements on one row against 64
             on distinct rows, hazard stalls 1 to 8 nonzeros apart, both rows
             of a sum word, empty columns, passes whose last column is empty
             in lane 2 and in lane 0
chain        chain hop figure with the local total present, partial before
             the total, partial into an idle tile, several slots held at
             once, local and upstream reuse, chain head and back
cg           VWR of x, r and p, SpMV with DOT p.q ahead of its last 16 X
             elements, AXPY x, AXPY r with clear, r.r, SCALE and AXPY p, the
             next SpMV, VRD of x, r, p and q, SEND p
limits       512 nonzeros in every lane and five over capacity, a 512-long
             column, LOAD and refill, FP32 special values, unused kinds,
             opcodes and field values, an element without a credit
order        the meeting cases of Beaune-SPMV Interface, section 5.2 (CLEAR
             then X at once, X behind AXPY and SCALE of q, VRD of q behind an
             X of its row, DOT and FENCE ahead of their last X elements, COL
             for a queued column, NZ behind a walk, back-to-back VWR, VRD
             after VWR and after a pass)
loopback     the tile's own SEND of p looped back through a 2-entry router
             buffer as 1,024 X elements, then FENCE 1024 and VRD of q
idle         X elements 60 cycles apart, 16 isolated VRDs, 14 VRDs while the
             router holds its credits, a partial into an idle tile, a ring
             read while idle, a FENCE right behind CLEAR, SCALE and AXPY,
             every latency of section 2.6
core_reset   reset while the router holds six elements, an X in the first
             cycle after reset, reset in mid-traffic, 4-cycle pulses with the
             router released a cycle early and late, a pulse between two ring
             edges with CONTROL resent
ring_reset   ring reset beside core traffic, frames right after the reset, a
             frame cut by the reset, resets that end after 1, 2 and 3 bytes
             of a frame, frames cut after 1, 2 and 3 bytes followed by whole
             frames, ring and core resets after odd and even numbers of
             CONTROL writes
ring         every register read and written, unmapped addresses, forwarding
             with hop decrement, response pass-through, broadcast, a frame
             with gaps between bytes dropped, status read and clear
clear        AXPY, SCALE and DOT with the clear flag and no q operand, which
             leave q unchanged, and passes that read q with and without the
             clear flag
===========  ====================================================================

In every run the testbench also checks the following at the ports.

- No output is valid and no ``elem_in_credit`` is returned while the core
  is in reset, and ``ring_out_valid`` stays low during a ring reset.
- After a core reset, ``elem_in_credit`` is low in cycles 0 to 3 and high
  in cycles 4 to 11.
- Once reset has acted, no control output is unknown, nor the data of a
  valid output.
- The router model never holds more than 8 ``elem_in`` credits, receives
  no element without a credit, and holds all 8 credits at the end of the
  run.
- A ring frame leaves as four consecutive bytes unless a ring reset cuts
  it.
- The figure limits of section 12 of Beaune-SPMV Interface hold in the
  workload, loop and chain runs.
- Where a MARK gives a latency, the first output after the next element
  comes exactly that many cycles after the element was at ``elem_in``.

Each wait times out after 100,000 cycles and a run after 1,000,000, and a
time-out fails the run. Each run replays the case folder of its name,
written by the model with its generator. ``stim.hex`` holds one 64-bit
word a line with the operation in bits [63:60]. ``out.hex``,
``chain.hex`` and ``ring.hex`` hold the expected element out words
(48 bits), chain results ({tag, data}, 36 bits) and ring frames (32 bits)
in order, and ``counts.hex`` holds their three counts (an empty file holds
one line ``0``). The operations are listed below.

==  ============  ===========================================================
Op  Name          Payload and action
==  ============  ===========================================================
0   END           end of the case
1   ELEM          [47:0] element, sent on element in when a credit is held
2   WAIT_OUT      [15:0] n, wait until n elements have left on element out
3   CHAIN         [35:32] tag, [31:0] data, ``chain_in`` for one cycle
4   RING          [31:0] frame bytes 0 to 3 in [7:0] to [31:24], [39:32]
                  idle ring cycles between bytes, [42:40] bytes sent
                  (0 means 4), [45:44] bytes that arrive while the ring
                  domain is still in reset
5   IDLE          [31:0] cycles
6   WAIT_CHAIN    [15:0] n chain results
7   WAIT_RING     [15:0] n ring frames
8   CORE_RESET    [15:0] core cycles low, [31:16] extra phase offset in ps,
                  [32] start after a ring edge, [39:36] router reset
                  release skew in cycles (signed)
9   RING_RESET    [15:0] ring cycles low, [31:16] offset in ps, [40] run
                  beside the following operations
10  CREDIT_MODE   [3:0] router buffer slots (default 8), [8] hold credits,
                  [9] release
11  LOOPBACK      [3:0] buffer entries (0 off), element out fed back to
                  element in as X elements of column index[7:0]
12  MARK          [15:0] id, prints the id and the cycle for a figure,
                  [31:16] X count for the accumulate loop figure, [47:32]
                  latency of the next element (0 for none)
13  CHECK_IDLE    no output valid for the next 50 cycles
14  ELEM_RAW      [47:0] element sent at once without a credit
15  CHAIN_TIMED   as CHAIN, and its hop gives the chain hop figure
==  ============  ===========================================================

Operations 8 to 15 act on the testbench alone. The runs together take
under 40 s in Verilator, and each is one entry of the testbench's plusargs
(``+test=NAME``). All 12 runs pass on the RTL with a queue depth of 32.
The lane partition is tested in place, as ``u_lane0`` of the top's
testbench, by the same 12 runs. The workload run comes first, because
power and the bench figures are taken from it.

Besides the testbench, a scan shift simulation runs through every chain and
a short four-state simulation checks that no control output is unknown
after reset.

No coherence, ordering or replay protocol is a main job of this block. The
links are in-order credit and valid-only interfaces, and the ordering rule
is a local in-order dispatch, so no protocol model is built.


12 RTL freeze
=============

The RTL is frozen at commit 208c07d, the last commit that changed
``rtl/``, with the die outline of section 5.1 (206.928 x 264.6 um, lanes
148.824 x 60.48 um). The lane's RTL has not changed since commit 07d5b70,
where it was first frozen, after the ingress was gated because the idle
power check read 16.09% against the limit of 15% (run I1). A later RTL
change needs a reason from a report, a review or a failing test, and is
listed below with it.

The changes after commit 07d5b70 are listed below. Both are in the top, so
the lane's layout is unchanged.

===========  ==============================================================
Commit       Change and reason
===========  ==============================================================
208c07d      The sequencer sets ``vec_flags[2]`` only on beats whose a or b
             is q, because AXPY, SCALE and DOT with the clear flag and no q
             operand cleared q (bench run clear). The ring node ends a frame
             at an idle cycle, because a ring reset inside a frame, or one
             that cut a forwarded frame, left that tile or the next one
             misframed (bench run ring_reset, unit bench ring_node_test).
===========  ==============================================================

Both revisions of the top were built again from this RTL, on the same
lane, and signed off at every level in run R10, ``make signoff`` from a
clean checkout of commit 061abf0: the top holds setup by +0.052 ns in
revision A and +0.028 ns in revision B at SS, and hold by +0.005 ns and
+0.004 ns at FF, and the lane by +0.013 ns and +0.005 ns.
