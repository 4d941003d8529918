=============================
Beaune-SPMV Interface
=============================

The Beaune-SPMV core (``spmv_core``) talks to the fabric router over two
48-bit element ports with valid and credit, to its neighbours over a 32-bit
reduction chain, and to the configuration network over an 8-bit register
ring on its own clock. This document gives everything that is visible at
those ports and in the ring registers. It is the reference for the
testbench and the reference model.

1 Ports
=======

Every input but the clocks and ``scan_en`` is captured in a register
beside its pin (the resets in their synchronizers), and every output but
``scan_out`` is driven by a register beside its pin, all on ungated
clocks. A budget is the delay outside the block, counted from the
mean clock arrival at the port registers. Minimum delays are zero. The top
ports are listed below.

=================  ===  =====  ========  =====  =========================
Port               Dir  Width  Clock     Edge   Budget (max)
=================  ===  =====  ========  =====  =========================
clk                in   1      core_clk  north  1.176 ns func, 10 ns shift
rst_n              in   1      async     north  1.176 ns to first stage
ring_clk           in   1      ring_clk  north  5.0 ns func, 10 ns shift
ring_rst_n         in   1      async     north  5.0 ns to first stage
elem_in_valid      in   1      core      east   input 530 ps
elem_in_data       in   48     core      east   input 530 ps
elem_in_credit     out  1      core      east   output 470 ps
elem_out_valid     out  1      core      east   output 470 ps
elem_out_data      out  48     core      east   output 470 ps
elem_out_credit    in   1      core      east   input 530 ps
chain_in_valid     in   1      core      north  input 590 ps
chain_in_data      in   32     core      north  input 590 ps
chain_in_tag       in   4      core      north  input 590 ps
chain_out_valid    out  1      core      south  output 590 ps
chain_out_data     out  32     core      south  output 590 ps
chain_out_tag      out  4      core      south  output 590 ps
ring_in_valid      in   1      ring      north  input 2.0 ns
ring_in_data       in   8      ring      north  input 2.0 ns
ring_out_valid     out  1      ring      south  output 2.0 ns
ring_out_data      out  8      ring      south  output 2.0 ns
scan_en            in   1      static    west   0 in func, 1 in shift
scan_in            in   21     chain     west   input 4.0 ns in shift
scan_out           out  21     chain     west   output 4.0 ns in shift
=================  ===  =====  ========  =====  =========================

The reset budgets are maximum delays from the pin to the first stage of its
synchronizer, one period of the domain's clock, without a hold check.
``scan_en`` is held at 0 in the func mode and at 1 in the shift mode, and
it changes only while the clocks are stopped. Scan chains 0 to 15 run
through top flops into the lanes (chains 4K to 4K+3 into lane K), chains 16
to 19 hold top flops of the core domain, and chain 20 holds the ring domain,
which shifts on ``ring_clk``. Every core chain holds 830 flops at most. The
scan pins get 40% of their chain's clock period outside, which is 4.0 ns in
the shift mode, and 0.470 ns (core chains) or 2.0 ns (chain 20) in the func
mode, where they carry no data. In the shift mode the functional ports also
get 40% of the period (4.0 ns). The derivation of every budget is in
Beaune-SPMV Specification, section 10.

2 Elements
==========

2.1 Format
----------

Bits [31:0] of an element hold an FP32 value or a field word, and bits
[47:32] hold a 16-bit tag whose top three bits (tag[15:13]) give the kind.
Unused tag bits and unused data bits are ignored. The kinds and their
fields are given below.

=====  ====  ============================================  ====================================
Kind   Code  Tag fields                                    Data
=====  ====  ============================================  ====================================
X      0     [7:0] column, [12:8] ignored                  x value
NZ     1     [10] end of column, [9:8] lane,               nonzero value
             [7:0] lane row
COL    2     [9:8] lane, [7:0] column                      [18:9] length (0 to 512),
                                                           [8:0] start
VWR    3     [11:10] bank (0 x, 1 r, 2 p), [9:0] index     value
VRD    4     [11:10] bank (0 x, 1 r, 2 p, 3 q),            ignored
             [9:0] index
CMD    5     [11:8] opcode, [7:0] operands                 scalar or X count
other  6, 7                                                dropped, STATUS.unsupported set
=====  ====  ============================================  ====================================

An element with an invalid field value (VWR bank 3, AXPY or SCALE
destination 3, SEND bank 3, or an unknown opcode) is dropped and sets
STATUS.unsupported.

2.2 Rows and vector words
-------------------------

Tile row R (0 to 1023) belongs to lane R mod 4 as lane row R div 4, which
interleaves the rows over the lanes as in FPGA Multi-Processor for Sparse
Matrix Applications, section III.B. The index of a VWR or VRD is the tile
row. The vectors x, r and p are held in three banks of 256 words of 128
bits. Word w holds tile rows 4w to 4w+3, and bits [32k+31:32k] hold lane
k's row w. The result q of a matrix-vector product is held in the lanes' sum
banks, where lane row n is in word n div 2, bits [31:0] for even n and
[63:32] for odd n.

2.3 Loading the matrix
----------------------

The block is stored by column in each lane, following the column-major
storage of FPGA Multi-Processor for Sparse Matrix Applications, sections
II.A and II.B. An NZ element is appended at its lane's load pointer (0 to
511), and the pointer then advances by one. An NZ that arrives while its
lane's pointer is at 512 is dropped and sets STATUS.overflow. The end of
column flag is stored with the nonzero but the walk does not use it,
because it follows the column's length. A COL element writes the start and
length of one column into its lane's column table. A column of length 0 is
empty. An entry whose start plus length exceeds 512 wraps modulo 512.
The LOAD command returns every load pointer to 0.

3 Commands
==========

A CMD element carries its opcode in tag[11:8] and its operands in tag[7:0].
The commands are listed below.

======  =====  ===================================  =====================  ==========================================
Opcode  Name   tag[7:0]                             Data                   Action
======  =====  ===================================  =====================  ==========================================
1       CLEAR  unused                               unused                 q = +0 in every lane row
2       AXPY   [7:6] a, [5:4] b, [3:2] dst,         s (FP32)               dst[R] = fma(s, a[R], b[R])
               [0] clear
3       SCALE  [7:6] a, [3:2] dst, [0] clear        s (FP32)               dst[R] = fma(s, a[R], -0.0)
4       DOT    [7:4] chain tag, [3:2] a, [1:0] b    [16] clear,            local total of a.b to the chain adder
                                                    [15:0] X count
5       FENCE  unused                               [15:0] X count         one reply on element out    
6       SEND   [3:2] bank                           unused                 1024 elements of the bank on element out
7       LOAD   unused                               unused                 every load pointer to 0
======  =====  ===================================  =====================  ==========================================

Opcodes 0 and 8 to 15 are unsupported. The operand codes a and b are 0 for
x, 1 for r, 2 for p and 3 for q. The destination and SEND bank codes are 0
for x, 1 for r and 2 for p, and code 3 is invalid. The vector commands run
over every tile row R from 0 to 1023.

When the clear flag is set, every read of q[R] by the command writes
q[R] = +0 after it, so the last pass that reads q leaves it clear for the
next product. A command whose a and b are not q leaves q unchanged,
whatever its clear flag. CLEAR is needed where no earlier pass has cleared q, as
before the first product after a reset.
There is no direct send of q. To send q, copy it into a bank with SCALE
(s = 1.0) and send that bank, so the lanes are never held by fabric credits.

A DOT forms one partial sum per lane for each row class n mod 4, starting
from +0, with partial[n mod 4] = fma(a[n], b[n], partial[n mod 4]) for lane
rows n = 0 to 255 in increasing order. The lane total is
add(add(p0, p1), add(p2, p3)), and the local total of the tile is
add(add(L0, L1), add(L2, L3)) over the lane totals L0 to L3. This adder-tree
merge follows FPGA Multi-Processor for Sparse Matrix Applications, section
III.C.

The tile sends three kinds of element on element out. They are given
below.

============  =================================  ===================================
Element       Tag                                Data
============  =================================  ===================================
FENCE reply   the FENCE's own tag (kind CMD)     {27'b0, STATUS[4:0]}
VRD reply     the VRD's own tag                  the addressed value
SEND element  {3'd0, 3'b000, i[9:0]} (kind X)    bank[i], for i = 0 to 1023 in order
============  =================================  ===================================

A receiving tile reads a SEND element as an X for column i[7:0]. The router
may rewrite tags on the way. The STATUS in a FENCE reply is read when the
FENCE hands its reply to the egress.

4 Status
========

The status bits are sticky and belong to the core domain. They are cleared
by a core reset and by a write of 1 to the bit in the ring register
STATUS_CLEAR. They are listed below.

===  ============  ===================================================================
Bit  Name          Set when
===  ============  ===================================================================
0    unsupported   an element of an unused kind, opcode or field value was dropped
1    overflow      an NZ arrived for a lane whose load pointer was at 512
2    local_reuse   a DOT's local total met an unforwarded local total of its chain tag
3    chain_drop    an upstream partial met an unforwarded partial of its tag,
                   or arrived at a chain head
4    no_credit     an element arrived on element in with no credit outstanding
===  ============  ===================================================================

A bit that is set and cleared in the same cycle stays set, so no event is
lost.

5 Ordering
==========

5.1 Rule
--------

Elements leave the 8-entry ingress queue in order. The resources are the
lanes, the vector banks and the egress, and each element uses the resources
given below.

==============================  ============================
Element                         Resources
==============================  ============================
X, NZ, COL, CLEAR, LOAD         lanes
VWR, VRD of x, r or p           banks (VRD also the egress)
VRD of q                        lanes, egress
AXPY, SCALE, DOT                lanes, banks
FENCE                           lanes (its reply the egress)
SEND                            banks, egress
==============================  ============================

An element starts when every earlier element that uses one of its
resources has finished, with two exceptions:

1. An X element streams behind earlier X elements without waiting for them
   to finish.
2. A pass-closing command (DOT or FENCE) leaves the queue at once into a
   single closer slot. While it waits there, later X elements flow past it
   until ``count`` X elements have left the queue for the lanes, counted
   since the previous closer took its count (X elements that left before the
   closer arrived count too). When more X elements than ``count`` have
   already left, the closer takes only its count, and the rest count for
   the next closer. Later X elements then wait. The closer starts once its
   count has been met and every earlier element that uses the lanes has
   finished, which includes X elements that it did not count. A DOT also
   waits for the banks, then runs on the lanes and banks, and X elements
   wait until it finishes. A FENCE hands its reply to the egress when it
   starts (a 4-bit count of owed replies) and leaves the slot, so X
   elements never wait for the egress.

Non-X elements behind an occupied closer slot wait until the slot is empty,
and a second closer waits in the queue until then. As a consequence of the
rule, an X waits behind an earlier CLEAR, vector pass, LOAD, NZ, COL or VRD
of q until it has finished, and a lane command waits until every earlier X
has finished. The egress sends in start order. A FENCE reply goes out after
every VRD reply and SEND element that started before the FENCE's hand-off,
and no VRD or SEND starts while a FENCE reply is owed. VRD replies wait in a
4-entry result queue, and a VRD does not start while that queue is full.

A FENCE reply therefore leaves only after every earlier X, NZ, COL, CLEAR,
LOAD, vector pass and VRD of q has finished, and after the output of every
earlier VRD and SEND. An AXPY or SCALE has finished when its last result
has been taken for its bank write, and a DOT when its local total has
reached the chain adder (its chain result can leave later). A FENCE does
not wait for a VWR, but every later element that reads the banks does. The
STATUS in the reply holds every status event of the elements that finished
before it. The latencies of a FENCE right behind a CLEAR or a vector pass
are given in Beaune-SPMV Specification, section 2.6.

5.2 Requests that meet
----------------------

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, the table says so.

=====================================  ========================================================
Case                                   Outcome
=====================================  ========================================================
two rows of one sum word in flight     both are updated (each write masks one half)
one lane row in flight twice           the walk stalls the later nonzero until the earlier
                                       sum is written
X right behind CLEAR                   the X waits until the CLEAR has finished
X arriving during a vector pass        the X waits until the pass has finished
FENCE right behind CLEAR, LOAD or a    the reply waits until the command has finished
vector pass
FENCE behind X elements that it does   the reply waits until those X elements have finished
not count                              in every lane
VRD of q right behind an X of its row  the reply includes that X's product
NZ while a column is being walked      the NZ waits until the lanes are idle
COL for a column with X queued         the COL waits for every earlier X, so queued X elements
                                       use the old entry and later ones the new entry
back-to-back VWR to one word           both are written (the second merge reads the first's
                                       write)
vector word written while it is read   cannot occur. A VRD after a VWR returns the new value,
                                       a VWR after a VRD leaves the VRD its old value, and a
                                       VRD behind a vector pass returns the pass's result
pass whose dst is also a or b          reads and writes alternate, so every row reads its old
                                       value
closer arriving while the slot is      the second closer waits in the queue
occupied
VRD and SEND against a FENCE reply     replies leave in start order
second local total for a chain slot    it replaces the first and sets STATUS.local_reuse
second upstream partial for a slot     it replaces the first and sets STATUS.chain_drop
upstream partial before local total    the partial waits in its slot
upstream partial at a chain head       dropped, STATUS.chain_drop set
upstream and local completing pairs    the upstream pair is added first and the local pair one
in one cycle                           cycle later
element with no credit outstanding     dropped, STATUS.no_credit set
X elements from several sources        the order is free (the sums are in arrival order)
=====================================  ========================================================

Note that the products of one lane row are added in the order in which the
X elements are accepted, so the rounding of q depends on that order. The
reference model follows the accepted order.

6 Credits
=========

Both element ports use credits. Credits after a reset follow the rules
below. They are binding on the router.

**Element in.** The tile returns one ``elem_in_credit`` pulse for each
ingress queue entry that it frees. Both counts restart at zero with the
core reset. Four cycles after the tile's synchronized core reset is
released, the tile returns 8 credits, one a cycle (cycles 4 to 11, counting
the first cycle out of reset as cycle 0). Cycle 0 starts at the second core
edge after ``rst_n`` rises at its pin, or at the third when the rise is
close to an edge. The router must be out of reset by cycle 4. An element that arrives without a credit is dropped and sets
STATUS.no_credit. An element that arrives while the core is in reset is
dropped without a status.

**Element out.** The tile's credit count is zero after a core reset, and
it ignores ``elem_out_credit`` while its core is in reset. The router
returns its first ``elem_out_credit`` only after it has received the first
``elem_in_credit`` that follows the reset, because that pulse shows that the
tile is out of reset. It then returns one credit for each free slot of its
buffer, and then one for each element that it takes. The tile counts at most
15 credits, so the router buffer holds at most 15 elements for the tile.

7 Reduction chain
=================

Tiles form chains through ``chain_in`` (north) and ``chain_out`` (south),
without back-pressure. The chain adder has 16 slots, one for each chain
tag, and each slot holds a local total and an upstream partial, each with a
valid bit. In a tile that is not a chain head, a slot forwards
add(local, upstream) with its tag once both are present, and then clears
both. A chain head (ring CONTROL.chain_head = 1) forwards add(local, -0.0)
as soon as the local total arrives. One result a cycle leaves on
``chain_out``. The outcomes of colliding chain traffic are in section 5.2.
A ``chain_in`` beat that arrives while the core is in reset is dropped, and
``chain_out_valid`` is low during a core reset.

8 Register ring
===============

8.1 Frames
----------

The ring is an 8-bit daisy chain in the ``ring_clk`` domain. A frame is four
bytes in four consecutive ring cycles, each marked by ``ring_in_valid``, and
at least one idle cycle (``ring_in_valid`` low) separates two frames. An
idle cycle ends a frame in progress, so the bytes of a cut frame are
dropped and the next valid byte starts a new frame. The ring reset also
clears the byte count. The frame bytes are given below.

====  ====================================
Byte  Contents
====  ====================================
0     hop[7:0]
1     {op[1:0], hop[13:8]}
2     register address
3     data
====  ====================================

A tile acts on a frame when its last byte arrives. The frame operations are
given below.

==  ===============  ===============================================================
op  Name             Action
==  ===============  ===============================================================
0   write            hop = 0: applied, returned as a response.
                     Otherwise forwarded with hop - 1
1   read             hop = 0: returned as a response. Otherwise forwarded with hop - 1
2   response         forwarded unchanged
3   broadcast write  applied and forwarded unchanged
==  ===============  ===============================================================

A response carries hop 0, op 2, the address, and the register's value after
the access. Forwarded frames leave on ``ring_out`` as four consecutive valid
bytes, starting a fixed number of ring cycles after the last byte entered
(section 8.3), so a tile's output keeps the frame rule of its input. The
ring has no back-pressure, so frames must enter at least 5 ring cycles
apart.

8.2 Registers
-------------

The ring registers are listed below. Other addresses read 0 and ignore
writes.

=======  ============  ======  =====  ===========================================
Address  Name          Access  Reset  Meaning
=======  ============  ======  =====  ===========================================
0x00     ID            ro      0x51   identification
0x01     CONTROL       rw      0x00   bit 0 chain_head (used by the core),
                                      bits 7:1 read 0
0x02     STATUS        ro      0x00   core STATUS[4:0], synchronized bit by bit,
                                      bits 7:5 read 0
0x03     STATUS_CLEAR  wo      0x00   a 1 clears that STATUS bit in the core,
                                      reads return 0
=======  ============  ======  =====  ===========================================

A write to CONTROL reaches the core's copy through a request and
acknowledge handshake, one transfer at a time. Writes that arrive while a
transfer is in flight are merged into the next one, which carries the
latest CONTROL value and the OR of the STATUS_CLEAR bits. A write to
CONTROL or STATUS_CLEAR reaches the core within 9 ring cycles and 14 core
cycles of its last byte at ``ring_in``, counting the synchronizer stages
and one core cycle on each crossing wire. STATUS is seen through a two-flop
synchronizer for each bit, so it lags the core by up to three ring cycles,
and a read after a STATUS_CLEAR write can show the old bits until the
clear has reached the core and three ring cycles more.

8.3 Ring latency
----------------

The first byte of a forwarded frame or response is at ``ring_out`` two
ring cycles after the cycle in which the frame's last byte was at
``ring_in``, and the other three bytes follow in the next three cycles.

9 Resets
========

Each domain has its own asynchronous, active-low reset pin, passed through
a two-flop synchronizer. The domain enters and leaves reset two or three of
its clock edges after the pin changes. The minimum pulse is 4 core cycles
for ``rst_n`` and 4 ring cycles for ``ring_rst_n``. No port accepts a
transfer while the logic behind it is in reset. The effect of each reset
alone is given below.

===========================================  =======================================  ===================================
State                                        ``rst_n`` alone                          ``ring_rst_n`` alone
===========================================  =======================================  ===================================
ingress queue, closer slot, staging queues,  lost                                     kept, traffic continues
elements in flight
load pointers                                0                                        kept
credit counts (both ports)                   0, restarted as in section 6             kept
chain slots                                  lost                                     kept
STATUS in the core                           0                                        kept
core copy of CONTROL                         0, then the ring's value once resent     kept, then 0 once resent
nonzero banks, column tables, sum and        kept, but a word being written at the    kept
vector banks                                 reset is undefined
ring registers                               kept                                     reset values
ring frames                                  forwarded as usual                       frames being received, held
                                                                                         or forwarded are lost
element and chain ports                      inputs dropped, outputs not valid        unaffected
ring ports                                   unaffected                               inputs ignored, output not valid
===========================================  =======================================  ===================================

After either domain's reset, once both domains are out of reset, the ring
node sends CONTROL to the core again, within 8 ring cycles and 6 core
cycles, so the core's copy equals the ring register. A ring reset alone in a chain head makes it an ordinary tile once
CONTROL is resent, so a local total that arrives after that waits for an
upstream partial. A core reset shorter than one ring cycle is not missed, because a
core flag set by the reset stays set until the ring side has acknowledged
it. A STATUS_CLEAR write that is in flight at either reset is applied once
or not at all, and it is not sent again. It is never applied after a core
reset.

A ring reset of one tile loses the frames that the tile is receiving,
holding or forwarding when its domain enters reset (up to two at the
minimum spacing), and every frame that arrives while the domain is in
reset. A frame cut on ``ring_out`` is followed by
idle cycles, so the next tile drops its bytes, and a tile whose reset ends
inside a frame drops that frame's tail. Every later frame is taken whole by
every tile.

10 Programming rules
====================

Software and the router must follow the rules below. Each is given with the
failure that it avoids.

==================================================  ===================================================
Rule                                                Failure avoided
==================================================  ===================================================
Every DOT and FENCE carries the exact number of     A count too high leaves the closer waiting for X
X elements of its pass (counted since the           elements that never come, and every later non-X
previous closer took its count).                    element waits behind it (deadlock). A count too low
                                                    starts the closer before its pass has ended.
While a DOT or FENCE waits for the X elements of    A non-X element at the queue head waits for the
its pass, software sends the tile nothing but       closer, and the X elements that the closer waits
those X elements, so it waits for the closer's      for are queued behind it (deadlock).
result (the chain result or the FENCE reply)
before the next command.
No X element of a pass reaches the tile before      X elements of two passes are counted together and
every X element of the previous pass has reached    both results are wrong.
it.
After a SEND, only X elements and one FENCE may be  A later element waits at the queue head for the
sent to the tile until that FENCE's reply has       SEND, which waits for fabric credits, and the X
returned.                                           elements behind it are the ones another tile's SEND
                                                    needs (two tiles sending to each other deadlock).
While the router may withhold element-out credits,  A fifth VRD waits at the queue head, or a sixteenth
at most 4 VRD replies and at most 15 FENCE replies  FENCE waits in the closer slot, and the X elements
are outstanding.                                    behind them cannot move (deadlock).
A chain tag is not used again by a DOT before the   The first local total is replaced (local_reuse) and
tile has forwarded that tag's earlier partial, and  the end of the chain waits for a result that never
an upstream tile does not send a tag again before   comes (deadlock).
this tile has forwarded it.
The router is out of reset within 4 cycles after    The first credits are lost, and the two credit
the tile, holds at most 15 tile elements, and       counts stay apart for good.
returns its first element-out credit only after
the tile's first element-in credit after a reset.
CONTROL.chain_head changes, by a write or by a      A partial in flight is handled under either
ring reset, only while the chain is quiet.          setting, and a head's local total can wait for
                                                    an upstream partial that never comes.
Each lane holds at most 512 nonzeros, and every     Nonzeros are dropped (overflow) or a column wraps
column's start plus length stays within 512.        into another column's nonzeros.
Before a block is loaded, LOAD is sent, and every   The table and banks keep their contents over a
column of the block gets a COL entry (length 0      reset, so a stale entry walks stale nonzeros.
for an empty column).
The first product after a reset is preceded by      The sum banks are not reset, so q starts from
CLEAR, and x, r and p are written before use.       stale values.
After a core reset in mid-traffic, every memory     A word being written at the reset is undefined.
word in use is written again.
Ring frames enter as four bytes in consecutive      A frame with a gap between its bytes is lost,
ring cycles, at least 5 ring cycles apart (start    and the bytes after the gap can join the next
to start).                                          frame. Without an idle cycle between frames, a
                                                    tile whose ring reset ended inside a frame
                                                    takes later frames from the wrong byte.
==================================================  ===================================================

11 FP32 arithmetic
==================

The lanes, the adder tree and the chain adder compute as below, and the
reference model is bit exact with them.

- fma(a, b, c) is a*b + c with one rounding, and add(a, b) is a + b
  rounded. Rounding is to nearest, ties to even.
- A subnormal input is read as zero of the same sign. Any NaN input gives
  the quiet NaN 0x7FC00000.
- inf * 0 and inf - inf, including a product of inf added to the opposite
  inf, give 0x7FC00000. Otherwise infinities follow IEEE 754.
- The exact value is rounded to a 24-bit significand with an unbounded
  exponent range. A rounded magnitude below 2^-126 gives zero with the
  rounded value's sign, and a rounded magnitude of 2^128 or more gives
  infinity of that sign.
- An exact zero result is +0 unless both addends (the product and c, or a
  and b) are -0. The product's sign is sign(a) xor sign(b), also when the
  product is zero.
- Every NaN result is 0x7FC00000.

12 Measured figures
===================

The testbench prints the figures below, measured at the ports.

==========================  ======================================================================
Figure                      Definition
==========================  ======================================================================
spmv_nonzeros               4 x 1800, the nonzeros multiplied in the workload run (four passes
                            over one random 1,800-nonzero block, at most 512 in a lane)
spmv_cycles                 core cycles from the first accepted X element of the four passes to
                            the FENCE reply (count 1024) at ``elem_out``. The X elements arrive at
                            the router's full rate after CLEAR and a FENCE of count 0, whose reply
                            shows that the CLEAR has finished
accumulate_loop_cycles      cycles from a sum read to the first cycle in which a read of the same
                            lane row returns the new sum, which is the spacing between two
                            nonzeros of one lane row that follow each other in the walk. The loop
                            run finds it as 1 plus the extra cycles a nonzero takes when a stream
                            of X elements hits one lane row, against a stream that hits distinct
                            rows
chain_hop_cycles            cycles from ``chain_in_valid`` at its pin to ``chain_out_valid`` at
                            its pin, in a tile whose local total of that tag is already present
==========================  ======================================================================

The limits are spmv_nonzeros / spmv_cycles of at least 3.2, an accumulate
loop of at most 7 cycles and a chain hop of at most 6 cycles.
