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

The design has two levels, given below.

=====  =============  ======  ===================================  =============
Level  Module         Copies  Instances                            Planned cells
=====  =============  ======  ===================================  =============
top    ``spmv_core``  1       ``u_lane0`` to ``u_lane3``, banks    17,000 own
lane   ``spmv_lane``  4       one hardened block, no parameters    20,000
=====  =============  ======  ===================================  =============

The package ``spmv_pkg`` holds the sizes, kind and opcode codes, and the FP
latencies. The lane staging queue depth ``LANE_QUEUE_DEPTH`` is 16 and may
be set from 8 to 32 after the first synthesis.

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
vec_flags     in   3      input 0.647 ns   [0] a is q, [1] b is q, [2] clear q after read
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

The loop is 6 cycles against the limit of 7. ``FMA_LATENCY`` less
``FMA_C_DELAY`` (addend to result) must stay at most 3, which holds the
loop and the DOT partials.

2.3 Vector passes
-----------------

A vector pass runs the four lanes in lock step over lane rows 0 to 255, one
vector word a beat. The banks are single-port, so a pass that reads and
writes one bank alternates read and write cycles and takes two cycles a
word, and any other pass takes one. In the lane, a beat reads and clears
its sum half in the cycle after it reaches the pins, enters the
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

The hop is 5 cycles against the limit of 6. An upstream partial that
completes a pair has priority over a local total that completes one in the
same cycle, and the local pair is added one cycle later.

2.5 FP units
------------

The FP32 units are datapath only, without valid or reset. ``fp32_fma``
takes a and b in cycle 0 and c in cycle ``FMA_C_DELAY``, and returns y in
cycle ``FMA_LATENCY``. ``fp32_add`` takes a and b in cycle 0 and returns y
in cycle ``FP_ADD_LATENCY``, which must be at most 3. Their arithmetic is
given in Beaune-SPMV Interface, section 11.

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
asynchronous to the core clock.

============  ==========  ==========  ==========  ====================
SDC clock     Port        func        shift       Uncertainty
============  ==========  ==========  ==========  ====================
``core_clk``  clk         1.176 ns    10 ns       setup 35 ps, hold 8 ps
``ring_clk``  ring_clk    5.0 ns      10 ns       setup 35 ps, hold 8 ps
============  ==========  ==========  ==========  ====================

Timing is closed at SS (0.63 V, 100 C) and FF with 5% OCV derates.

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
``ring_rst_n`` alone returns the ring registers to their reset values and
drops a frame in progress, while the core keeps working on its traffic. The
state-by-state list is in Beaune-SPMV Interface, section 9.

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

The top-level region is a full-height band along the east edge, and the
four lanes are stacked north to south west of it, each with its east edge
facing the band. Each lane thus has the ingress, the vector banks and the
adder tree across one short distance. The sizes are given below.

=============================  ==================  =====================================
Region                         Size                Utilization (cells and macros)
=============================  ==================  =====================================
die                            192 x 258 um        
lane (each)                    149 x 60 um         54%
channels between lanes         149 x 6 um (3)      part of the top region
top region (die less lanes)    13,776 um2          48%, 56% in revision B
revision B strip               7.68 x 258 um       removed from the band
=============================  ==================  =====================================

The sizes are derived as follows, with 0.14 um2 a cell, which allows for
scan flops (SDFHx1 is 0.36 um2) and for growth from placement to routing.

- Die height. The three vector banks stand in one column, 3 x 84 = 252 um,
  with 1.5 um at the north and south edges and between the banks, which
  gives 258 um.
- Lane height. Four lanes and three channels of 6 um fill the height, so a
  lane is (258 - 18) / 4 = 60 um tall, and its channel stays under the
  10 um limit.
- Lane width. A lane holds 20,000 x 0.14 = 2,800 um2 of cells and
  2,036 um2 of macros. At 54% it needs 8,957 um2, which is 149 um at 60 um
  tall.
- Die width. A 2 um west margin for the scan pins, the 149 um lane, the bank
  column with 2 um halos (20.7 um), 12.6 um of top logic and the 7.68 um
  strip give 192 um.
- Top utilization. The top holds 17,000 x 0.14 = 2,380 um2 of cells and
  4,213 um2 of vector banks in 49,536 - 4 x 8,940 = 13,776 um2, which is
  48%. The revision B strip removes 1,981 um2 (an eighth of the region) and
  raises it to 56%.

These sizes are set again from the first synthesis and placement.

5.2 Macro placement
-------------------

Every macro stands upright (R0, R180, MX or MY). The FinFET kit allows no
90-degree rotation, so no macro is turned. The macro pins are on one
vertical edge on M4 (the west edge in R0), and every macro is placed with
its pins facing the logic that uses them, never the back of another macro.
The macros block M1 to M4 only, so signals cross them on M5 to M7.

In each lane the four macros stand in columns, centred in the 60 um height
(9 um above and below the 42 um macros). The lane macros are placed as
below, west to east.

=================  ===========  =========================================
Instance           Orientation  Pins face
=================  ===========  =========================================
``u_nz_bank0``     MY           east, the walk logic
``u_nz_bank1``     R0           west, the walk logic
``u_sum_bank``     MY           east, the hazard, FMA and sum write logic
``u_col_table``    MY           east, the staging queue and column lookup
=================  ===========  =========================================

The two nonzero banks face each other across the walk, whose read mux
picks bank n[0]. ``u_nz_bank0`` stands 5 um from the lane's west edge, so
the scan pins reach the cells around it. The staging queue and the port
registers sit at the east edge by the lane pins.

The three vector banks stand in one column at the west side of the band,
in MY, with their pins facing east to the band's logic. The lane pins
cross the bank column on M5 and M6. The ingress and egress sit at the
middle of the east edge, and the chain adder and ring node under the north
pins.

5.3 Pins and revision B
-----------------------

The router ports are on the east edge, the clocks, resets, ``chain_in``
and ``ring_in`` on the north edge, ``chain_out`` and ``ring_out`` on the
south edge, and scan on the west edge. The lane ``scan_*`` pins stand on
the lane's west edge facing the die's west pins, and every other lane pin
on its east edge facing the band.

Revision B gives the router a strip of 4% of the width (7.68 um) off the
east edge, wholly inside the band. The netlist and the lanes stay
unchanged, and the top is placed and routed again against the same
targets. North and south pins therefore stand between x = 151 um (the
lanes' east edges) and x = 184.3 um (the strip), and west pins keep clear of
it by construction. East pins keep their order and their offsets along the
moved edge. A signal on M7 over a lane cannot turn east, because M7 is
vertical and M8 carries power only, so no north or south pin stands over a
lane, and the top's own scan nets reach the band through the channels
between lanes.

5.4 Layers
----------

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

6 Power grid
============

The lane grid has M1 and M2 rails on the cell rows, vertical M5 stripes and
horizontal M6 straps, and the M6 straps are the lane's supply pins. The top
has the same rails and stripes in the band and the channels, vertical M7
stripes over the whole die that land on the lanes' M6 straps, and a mesh of
horizontal M8 and vertical M9 stripes. Each macro is connected through its
M4 supply pins to the M5 stripes over it.

The mesh is fed from a bump array on M9, with VDD and VSS bumps alternating
on a 50 um square pitch. Centred on the die, the array has 4 columns
(x = 21, 71, 121 and 171 um) and 5 rows (y = 29, 79, 129, 179 and
229 um), which is 20 bumps, 10 for each net. Every point of the die is
within 77 um of a bump of each net, and every bump stays clear of the
revision B strip. The macros alone draw 46 mW (4 x 8.5 mW in the lanes and
12 mW at the top), which is 66 mA at 0.7 V or 6.6 mA a VDD bump, and the
standard-cell power of the workload run adds to it.

The static IR drop limit is 3% a rail. The lane is analysed with ideal
supplies at its M6 pins and the top with the lanes' pins as loads, and the
two drops add, so the limit is shared as 1.0% in the lane and 2.0% at the
top. The lane's share is the smaller because the top's M7 stripes cross
its M6 straps along the whole lane, so a lane current has a short path to
the top grid, while the top carries the current of all four lanes from the
bumps.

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
vector_banks     a pass, VWR, VRD or SEND in progress, reset
sequencer        a command in progress, reset
adder_tree       a lane total in flight, reset
chain_adder      an occupied slot, a local total arriving, captured
                 ``chain_in_valid``, reset
egress           an owed reply or element, captured ``elem_out_credit``, reset
ring_node        a frame or handshake in progress, captured ``ring_in_valid``,
                 ``core_resync``, reset
===============  ================================================================

The ingress and the broadcast, which hold the router and lane port
registers and the credit counters, stay on the ungated clock. Every port
register, in the lanes and at the top, is on an ungated clock beside its
pin, so its clock arrives near the mean at the ports. Valid and
credit pulses on outputs are cleared by their own ungated registers, so a
gate that closes can never hold a pulse at 1. Every gate is the wrapper
``clock_gate`` around ``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test
enable. With no elements arriving and the ring quiet, standard-cell power
must stay under 15% of the workload figure.

8 Design for test
=================

Scan is full, with mux-D scan flops, and each chain belongs to one clock
domain. The chains are listed below.

=========  ==========================  ==========  =========================
Chains     Domain                      Count       Length
=========  ==========================  ==========  =========================
0 to 15    lane K holds chains 4K to   4 a lane    about 1,000 at most
           4K+3, core
16 to 19   top, core                   4           about 1,000 at most
20         top, ring                   1           ring node flops
=========  ==========================  ==========  =========================

The lane chains are wired straight to the top pins
(``u_laneK.scan_in = scan_in[4K+3:4K]`` and the same for ``scan_out``). In
the RTL the top's own ``scan_out[20:16]`` and the lanes' ``scan_out`` are
tied low until scan insertion. ``scan_en`` goes from its pin, buffered but
never registered, to every scan enable and to the test enable of every
clock gate, so an idle lane shifts. No chain ends on the first stage of a
synchronizer, so ``scan_out`` never shows a value captured from an
asynchronous input. At the 10 ns shift clock a chain of 1,000 flops loads in
10 us.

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
Beaune-SPMV Interface gives the figures' definitions).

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
In the shift mode the functional lane ports keep the split (5.5 ns
outside). The lane scan pins face the die's west pins across a few
microns, and they take the same 40% as the top's scan pins (4.0 ns in
shift, 0.470 ns in func).

10.4 IR drop and bumps
----------------------

The IR split (1.0% lane, 2.0% top) and the bump array are derived in
section 6.

11 Verification
===============

A self-checking testbench drives the top ports from case files written by
the reference model and compares every element, chain result and ring frame
bit for bit. Its runs are listed below.

===========  ====================================================================
Run          Covers
===========  ====================================================================
workload     sustained workload, spmv_nonzeros and spmv_cycles
loop         accumulate loop figure, hazard stalls, two rows of one sum word,
             empty columns, a pass whose last column is empty in one lane
chain        chain hop figure, chain head, partial before local total, tag
             reuse, partial arriving while the tile is idle
cg           one conjugate-gradient iteration with every pass, SEND and VRD
limits       loads at and over capacity, unused kinds, opcodes and fields,
             FP32 special values
order        the meeting cases of Beaune-SPMV Interface, section 5.2
loopback     the tile's own SEND looped back as X elements through a 2-entry
             buffer, then FENCE
idle         more isolated VRDs than router slots, X elements with gaps,
             a chain partial after idle
core_reset   core reset alone in mid-traffic and at minimum width, credits
             after the reset, a reset between two ring edges
ring_reset   ring reset alone in mid-traffic, after odd and even numbers of
             ring writes
ring         ring frames of every kind, status read and clear
===========  ====================================================================

Each run replays the case folder of its name, written by the model with
its generator. ``stim.hex`` holds one 64-bit word a line with the operation
in bits [63:60]. ``out.hex``, ``chain.hex`` and ``ring.hex`` hold the
expected element out words (48 bits), chain results ({tag, data}, 36 bits)
and ring frames (32 bits) in order, and ``counts.hex`` holds their three
counts (an empty file holds one line ``0``). The operations are listed
below.

==  ============  ===========================================================
Op  Name          Payload and action
==  ============  ===========================================================
0   END           end of the case
1   ELEM          [47:0] element, sent on element in when a credit is held
2   WAIT_OUT      [15:0] n, wait until n elements have left on element out
3   CHAIN         [35:32] tag, [31:0] data, ``chain_in`` for one cycle
4   RING          [31:0] frame bytes 0 to 3 in [7:0] to [31:24]
5   IDLE          [31:0] cycles
6   WAIT_CHAIN    [15:0] n chain results
7   WAIT_RING     [15:0] n ring frames
8   CORE_RESET    [15:0] core cycles low, [31:16] extra phase offset in ps
9   RING_RESET    [15:0] ring cycles low
10  CREDIT_MODE   [3:0] router buffer slots (default 8), [8] hold credits,
                  [9] release
11  LOOPBACK      [3:0] buffer entries (0 off), element out fed back to
                  element in as X elements of column index[7:0]
12  MARK          [15:0] id, prints the id and the cycle for a figure
13  CHECK_IDLE    no output valid for the next 50 cycles
==  ============  ===========================================================

Operations 8 to 13 act on the testbench alone, and it may add its own from
14 on. The runs together take under 40 s in Verilator, and each is one
entry of the testbench's plusargs (``+test=NAME``).

Besides the testbench, a scan shift simulation runs through every chain and
a short four-state simulation checks that no control output is unknown
after reset.

No coherence, ordering or replay protocol is a main job of this block. The
links are in-order credit and valid-only interfaces, and the ordering rule
is a local in-order dispatch, so no protocol model is built.
