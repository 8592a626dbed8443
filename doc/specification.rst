=======================
Tekoa-DCW specification
=======================

Tekoa-DCW is the descriptor-set walker and descriptor cache of one shader
array. The GPU carries 48 copies. In every cycle the shader sequencer can hand
over one request that names a bind point, a set, a binding and up to four
array indices. The walker turns each used index into the physical address of a
32-byte descriptor, the top steers every address to the bank that owns it, and
the bank returns the 256-bit descriptor on a hit or fetches its 64-byte line
from L2 on a miss. Hits to four distinct banks return four descriptors per
cycle. The block is built in ASAP7 for a 1.0 GHz core clock.

1 Design
========

1.1 Levels
----------

The block is built as three levels, listed in the following table. The name of
a level is also its module name and the name of its sign-off configuration.
The own cells of each level are given as estimated by the plan, as
synthesized, as routed in the make signoff of release 1.2 from a clean
checkout (run record signoff clean-7), and as planned, which is the routed
count of release 1.1 rounded to hundreds. Routed counts include buffers and
clock cells and leave out taps, decaps, fill and spare cells.

========== ================== ======== =========== ====== ======= ====== =====================================
Level      Instances          Estimate Synthesized Routed Planned Spares SRAMs per instance
========== ================== ======== =========== ====== ======= ====== =====================================
dcw_top    1                  12,000   7,161       20,834 20,700  989    none
dcw_walker u_walker           19,000   8,875       10,852 11,100  122    2 x fakeram7_128x64 (binding layout,
                                                                         one per bind point)
dcw_bank   u_bank0 to u_bank3 20,000   11,082      16,262 16,400  275    4 x fakeram_32x46 (tags, one per way)
                                                                         and 2 x fakeram_256x128 (data)
========== ================== ======== =========== ====== ======= ====== =====================================

The planned size of the block is about 48,200 unique cells and about 97,400
placed cells with four banks and 26 SRAMs, against the plan's estimates of
51,000 and 111,000. Routed and planned counts leave the spare cells of
section 12.5 out, and the spares column gives them apart. The routed block
has 47,948 unique and 96,734 placed cells of its function, and 1,386 unique
and 2,211 placed spare cells, and synthesis gives 27,118 and 60,364. The
ECO revision adds 27 cells and 11 spares to each bank, and the metal ECO
revision uses six of those spares.

The only sizing parameter is FB_ENTRIES of dcw_bank, the number of fill-buffer
entries per bank, which may be 2 to 4. It sets the number of misses that a
bank can have outstanding and leaves hit throughput unchanged. It was planned
at 3, but the first synthesis of the bank at 3 gave 9,366 cells against the
estimate of 20,000, so FB_ENTRIES is 4, the largest value allowed. Each entry
adds about 1,700 cells after synthesis, so no allowed value brings the bank to
its estimate.

The estimates assume an average cell of 0.125 um² with a flop in about one
cell of six (section 6), but about a third of the synthesized cells of the
bank and the walker are flops (3,946 of 11,082 and 2,915 of 8,875), so the
routed bank of commit 0870ee7 had 2,757.7 um² of cells, about 10% above the
planned 2,500 um², in 16,363 cells rather than 20,000. The own cells of the top pass the
estimate only in layout, where 13,518 of the 20,678 of commit 0870ee7 are
buffers.

1.2 Targets
-----------

The targets of the block are listed in the following table. Port budgets are
given with the ports in the interface specification, section 1.

======================== ===============================================================
Target                   Value
======================== ===============================================================
Core clock               1.0 GHz
Hit throughput           4 descriptors per cycle on hits to distinct banks
Hit latency              at most 12 cycles for a hit whose request meets no stall (11 as
                         designed)
Setup                    SS, 0.63 V, 100 C, with 5% OCV
Hold                     SS and FF
Clock uncertainty        30 ps setup, 8 ps hold
SLVT cells               at most 35% of cells, LVT unrestricted
Starting utilization     bank 52%, walker 54%
Top channels             at most 12 um wide
Standard-cell idle power at most 15% of that of the sustained workload
Static IR drop           at most 3% per rail, shared out as in section 7
======================== ===============================================================

2 Addresses and storage
=======================

Physical addresses have 51 bits and virtual addresses 49. Descriptors are 32
bytes long and 32-byte aligned, so set bases, binding offsets and strides are
multiples of 32 bytes, and the walker computes only bits 50:5 of an address.
This 46-bit quantity is called daddr below. A line is 64 bytes and holds two
descriptors.

2.1 Address fields
------------------

The fields of a physical descriptor address are given in the following table.

============ ===== =================================
Byte address daddr Field
============ ===== =================================
50:13        45:8  tag (38 bits)
12:8         7:3   set within the bank (32 sets)
7:6          2:1   bank
5            0     half (descriptor within the line)
============ ===== =================================

A bank receives {tag, set, half} (44 bits) on its lookup port and sends the
line address {tag, set} (43 bits) with a miss. The top puts the bank bits
back, so l2_req_addr carries bits 50:6 as {tag, set, bank}.

2.2 Set pointers
----------------

The walker keeps 16 set pointers in flops, eight for each bind point. A
pointer is indexed by p = {bind, set}, which is also the owner field of the
lines that it fetches. Its fields are given in the following table.

===== ==== ===== ====================================================
Field Bits Reset Contents
===== ==== ===== ====================================================
vbase 44   0     virtual base, address bits 48:5
pbase 46   0     physical base, address bits 50:5
gen   4    0     generation, incremented by every commit
state 2    empty empty (0), translating (1), bound (2) or faulted (3)
===== ==== ===== ====================================================

Writing the high half of a pointer register starts a rebind. The walker stores
the new virtual base and sends it to the MMU. An empty pointer moves to
translating. A bound or faulted pointer keeps its old pbase, gen and state in
use during the translation, so requests to the set see the old binding until
the response. A good response commits the rebind. In that one cycle pbase
takes the returned address, gen is incremented and the state becomes bound. A
fault sets the state to faulted and leaves pbase and gen as they were. Only a
core reset returns a pointer to empty.

The state changes are listed in the following table.

================ =============== =================================
State            Event           Next state
================ =============== =================================
empty            high-half write translating
translating      good response   bound, with new pbase and gen + 1
translating      fault           faulted
bound or faulted high-half write unchanged until the response
bound or faulted good response   bound, with new pbase and gen + 1
bound or faulted fault           faulted, pbase and gen unchanged
================ =============== =================================

A request that sits in the request register or the request skid register when
the walker decodes the pointer write, one cycle after cfg_req, is marked. The
mark moves with the request and is dropped when the request passes pointer
select. The commit and a fault both wait until no marked request is left, so
every request accepted before the write reached the walker sees the old
binding. A commit that takes gen from 15 to 0 first drains the block and
clears the cache (section 4.6). A write of half 1 of a layout word marks the
requests in the same way, and its SRAM write waits until no marked request is
left (section 3.2).

2.3 Binding-layout words
------------------------

Each bind point has a 128x64 layout SRAM addressed by {set, binding}. Its
64-bit word has the fields given in the following table.

===== ====== =============================================
Bits  Field  Unit
===== ====== =============================================
31:0  offset bytes from the set base, bits 4:0 ignored
47:32 stride bytes between array entries, bits 4:0 ignored
59:48 count  array entries
63:60 type   0 marks an unbound binding
===== ====== =============================================

The layout SRAMs are not initialized. Their contents are undefined after
power-up and survive both resets, so software writes every layout word that a
bound set can reach.

2.4 Descriptor address and status
---------------------------------

The address of array index i is

   daddr = pbase + offset[31:5] + i x stride[15:5], modulo 2\ :sup:`46`.

The index has 16 bits, the stride term 11 bits and the offset term 27 bits.
Before any address is used the walker checks, in this order, that the pointer
is bound, that the type is not 0 and that the index is below count. The first
check that fails sets the lane's status. An error lane returns data 0 and
makes no cache access. The status codes are listed in the interface
specification, section 2.2.

2.5 Cache arrays
----------------

A bank holds 8 KB as 32 sets of four ways of 64-byte lines. Each way has its
own 32x46 tag SRAM. A tag word has the fields given in the following table.

==== ===== ===================================================
Bits Field Contents
==== ===== ===================================================
45:8 tag   address bits 50:13
7:4  owner p of the pointer whose request fetched the line
3:0  gen   generation of that pointer at the time of the fetch
==== ===== ===================================================

A lookup hits when the way is valid and tag, owner and gen all match. Two sets
that point at the same memory therefore keep separate copies of a line, and a
line fetched under an old binding never hits after a rebind.

The 128 valid bits (32 sets by 4 ways) are flops, cleared by a core reset and
by a flash clear, so the tag SRAMs need no initialization. They are read in
S6 together with the tags. The two data SRAMs are addressed by {set, way,
half}. SRAM 0 holds bits 127:0 of a descriptor and SRAM 1 bits 255:128, so one
read delivers one descriptor and a line is written in two cycles, one per
half. The data SRAMs are read only for a hit.

Replacement uses a tree pseudo-LRU of three flops per set, with the encoding
given in the following table. A fill takes the lowest-numbered invalid way of
its set, and the way that the bits point to when all four are valid. The way
is chosen in the cycle of the tag write. Every hit in S8 and every tag write
of a fill makes the bits point away from the way used. When both fall on one
set in the same cycle, the hit is applied first and the fill second. The fill
chooses its way from the bits as they stand at the start of the cycle. The
bits reset to 0, and a flash clear leaves them as they are.

=== ========================= =========================
Bit Value 0                   Value 1
=== ========================= =========================
b0  victim in ways 0 and 1    victim in ways 2 and 3
b1  way 0 within ways 0 and 1 way 1 within ways 0 and 1
b2  way 2 within ways 2 and 3 way 3 within ways 2 and 3
=== ========================= =========================

On a use of way w, b0 is set to point at the other pair, and the bit of the
pair that contains w is set to point at the other way of that pair.

2.6 Fill buffer
---------------

Each bank has FB_ENTRIES (4) fill-buffer entries. An entry holds the line
address {tag, set}, the owner and gen of the miss that allocated it, its state,
a marked flag (section 4.6), the 512-bit line in flops and a list of up to four
waiting lookups, the allocating lookup included. A waiting lookup keeps its
lane, id and half.

3 Pipeline
==========

3.1 Stages
----------

Cycles are counted from the acceptance of a request. A request is accepted at
the rising edge that ends cycle 0, when seq_req_valid and seq_req_ready are
both 1 at that edge. Stage Sn is the work done in cycle n. The stages of a hit
are given in the following table.

===== ====== ==================== ================================================================
Cycle Level  Loaded at the end    Work
===== ====== ==================== ================================================================
1     walker layout SRAM address  request register holds the request, pointer select, layout SRAM
                                  address
2     walker layout word register layout SRAM read
3     walker check register       state, type and bounds checks, index x stride partial products,
                                  pbase + offset
4     walker lane register        sum of the partial products and pbase + offset, bank select
5     top    lookup register      request crossbar, bank-conflict arbitration, lane_grant
6     bank   tag SRAM address     tag SRAM read of four ways, valid flops read
7     bank   tag read register    tag SRAM outputs registered
8     bank   data SRAM address    tag, owner and gen compare, fill-buffer match, allocate or merge
                                  into the fill-buffer flops, pseudo-LRU update and data SRAM
                                  address on a hit
9     bank   descriptor register  data SRAM read of both halves
10    top    desc_ret registers   return crossbar
11    ports                       desc_ret valid, sampled by the sequencer at the end of the cycle
===== ====== ==================== ================================================================

A hit therefore has a latency of 11 cycles against a limit of 12. The spare
cycle is kept for physical design and goes to the request crossbar (cycle 5)
or the return crossbar (cycle 10), whichever placed timing of the top shows
short. Taking it makes the hit latency 12 cycles, and both this specification
and the interface specification change with it. The first placement of the
top left S5 with positive slack (section 9.3), so the cycle has not been
taken.

3.2 Lane issue
--------------

The walker keeps a request in its lane register until every used lane has been
granted. The request crossbar grants, for each bank, the lowest lane that
names it, so lanes of one request on one bank go out one per cycle in lane
order. Lanes of later requests can never pass those of an earlier one, and
each return lane therefore carries hits and errors in request order.

A request that leaves S4 while the lane register still holds lanes waits in a
one-entry lane skid register, and S1 to S4 stall together from the next cycle
until the lane register is released. Empty stages stall as well, so a gap
between two requests does not absorb the stall. The stall is taken from the
skid flag, a flop, so lane_grant reaches only the lane register. An accepted
request goes into S1 when S1 is empty or moves on in that cycle, and into the
request skid register otherwise. seq_req_ready is 0 while that register is
full. A stalled S2 reads its layout word again in every cycle.

A register access takes the layout SRAM for one cycle in which S2 needs no
read, which is a cycle in which S1 to S4 move or S2 is empty. In the first
case the request in S1 stays there one cycle longer. A write of half 1 asks
for that cycle only once no marked request is left (section 2.2). Every
request that was ahead of pointer select when the write reached the walker
has then read the old word, and the request that the write holds in S1 was
accepted after it.

Lanes with an error status need no bank. They are granted in their first cycle
and pass a five-stage error pipe in the top, which brings them to desc_ret in
cycle 11 like a hit.

No combinational path crosses a partition boundary. Every partition output
comes from a flop, and every input reaches a flop through a few gates, at
most three in the bank.

3.3 Stalls
----------

The 12-cycle limit applies to every hit whose request meets no stall. A stall
is any of the following:

* a bank conflict among the lanes of the request itself,
* an earlier request that is still held in the lane register,
* a fill or replay that holds the lookup input of a bank that the request
  uses,
* a register access that takes the layout SRAM from the request.

The interface specification, section 2.4, gives the rules for the grant
cycle of each lane and the latest cycle that the stalls allow. The workload
figure hit_latency_cycles is the largest latency of the hits that met none of
them.

4 Fill protocol
===============

4.1 Allocation and merge
------------------------

In S8 a lookup that misses in the tags is compared with every fill-buffer
entry that is matchable and not marked. A match needs the same line address,
owner and gen. On a match the lookup joins the waiting list of the entry (a
merge). Otherwise the lowest-numbered free entry is allocated, and it raises
one miss request.
The compare and the allocation finish within S8, from the registered tag reads
to the fill-buffer flops, because the next lookup to the same line can be one
cycle behind and must already see the entry. This loop is the critical path of
the bank and must not gain a stage.

A miss under another owner or gen matches no entry and allocates its own, so
one line can be requested from L2 twice.

4.2 Fill schedule
-----------------

The L2 fill has no ready. The top registers each fill once and passes it to
the bank named by its id, so a fill on l2_fill in cycle f reaches the bank
pins in cycle a = f + 1. The bank writes the line into the data flops of the
entry in cycle a and registers fill_valid and fill_entry before its port
arbiter, because they arrive too late to pass through it. Lookups in S6 to S9
cannot be stopped, so the fill then takes the lookup input of the bank for
two cycles with lookup_ready at 0, which leaves S6 free in the two cycles
after. In the base revision a fill wins the port in the cycle after it
reaches the bank. Fills win in arrival order and at most every other cycle,
so fills that reach one bank back to back hold its input for four cycles in a
row. The arrival order is kept in the fill order, a queue of fill-buffer entry
numbers FB_ENTRIES deep, so the fills of all four entries can wait in it. A
fill that wins in the first cycle in which the arbiter sees it, with no fill
ahead of it, does not enter the queue. The steps of a fill that wins in cycle a + 1
are given in the following table.

===== ======================= ==============================================
Cycle Lookup input            Fill
===== ======================= ==============================================
a     lookups granted         line written into the data flops of the entry
a + 1 lookups granted         fill wins the port
a + 2 held, lookup_ready at 0
a + 3 held, lookup_ready at 0 tag word written in the free S6 cycle, valid
                              bit set, pseudo-LRU updated
a + 4 lookups granted         S6 free, no write
a + 5                         half 0 written in the free data SRAM cycle
a + 6                         half 1 written, entry no longer matchable
a + 8                         first answer on ``ret_``, at the earliest
===== ======================= ==============================================

The entry stays matchable until its second data write. A lookup that read the
tags before the tag write, in S6 in cycle a + 2 or earlier, merges into the
entry instead of fetching the line into a second way. A lookup that reads the
tags from cycle a + 5 on hits and reads the data SRAMs in cycle a + 7 or
later. A lookup that hit the old line of the victim way read its data by
cycle a + 4, before the overwrite.

4.3 Answers
-----------

Waiting lookups are answered through an answer register in each bank, beside
the descriptor register. After its second data write an entry answers its
waiting lookups one per cycle, in the order in which they joined, and is free
once the last is taken. When several entries are answering, the
lowest-numbered one goes first. An answer is shown on ``ret_`` from the cycle
after it enters the answer register, so at most one answer leaves a bank per
cycle. The single return output of the bank shows the descriptor register
whenever it holds a hit and the answer register otherwise. A hit is never
held back. An answer stays until the top grants it.

The return crossbar serves each lane from, in order, the bank that shows a hit
for it (at most one can), the error pipe, and one answer for that lane.
Answers for one lane are chosen round robin among the banks, with a separate
order for each lane. The crossbar knows which lanes hits and errors will use
from its own grants five cycles earlier, and an answer may use lane l only if
no lane-l grant was made five cycles before. A lane whose lookup missed is
therefore not given to an answer in that cycle either. If an answer has not
been granted 17 cycles after it was loaded, its bank pulses ret_late, and
again every 16 cycles while it waits. The top ORs and registers these pulses
into ans_late, and the walker holds seq_req_ready at 0 for one cycle per
pulse. That leaves one free slot on every lane 11 cycles later and delays no
accepted request.

4.4 Replay
----------

A miss that finds neither a matching entry nor a free one, or whose matching
entry already has four waiting lookups, enters the replay queue of the bank.
The queue is four deep. While it holds a lookup, lookup_ready is 0. Lookups
already in S6 to S8 go on. Hits among them complete at their fixed latency,
and misses that cannot be placed join the queue. Four places cover the worst
case, which is the lookup in S8, the two behind it and one loaded in the last
cycle before lookup_ready fell.

A queued lookup is issued again only after one of the following events has
happened since it failed, an event in the cycle of the failure included:

* an entry is freed, when its last answer is taken,
* an entry finishes its second data write,
* a flash clear.

The lookup at the head of the queue is issued in the first cycle in which it
may run again, the answer register is empty at the start of the cycle, no entry
is answering, and S6 is not one of the two cycles that a fill frees for itself.
The next one is issued only after the last has left S8, or S9 if it hit, and
lookup_ready is 1 again from the cycle after the last queued lookup is issued.
No answer is loaded while a replayed lookup passes S6 to S9. A replayed lookup
that misses again goes to the back of the queue. One that hits returns through
the answer register, so it never meets a fixed-latency hit of another bank on
its return lane.

4.5 L2 requests and credits
---------------------------

Each bank presents its miss requests to the L2 arbiter of the top in
allocation order and holds each until it is granted. A request appears on
``miss_`` two cycles after its allocation in S8. The bank reloads its miss
register only when it is empty, so the requests of one bank are at least two
cycles apart. The arbiter keeps a credit count that starts at L2_CREDITS = 8.
It chooses the bank to grant one cycle ahead, round robin among the banks
with a request, leaving out the bank that it grants in the current cycle, and
holds the choice in a flop (miss_grant). Round robin here means the first such
bank after the bank granted last, in the order 0, 1, 2, 3, 0; after reset,
bank 0 comes first. A credit is spent in the cycle of the grant, and l2_req is
sent from a flop in the next cycle with l2_req_id = {bank, entry}. A credit
can come back after the fill of its request.

4.6 Generations and flash clears
--------------------------------

A generation wraps on the sixteenth commit of a pointer, from 15 to 0. A line
fetched sixteen rebinds earlier would then match again, so every valid bit of
every bank is cleared before such a commit. Lanes already in flight carry the
old generation and could allocate and install a line after the clear, so the
block drains first. The sequence is as follows.

1. The walker stops accepting requests, and seq_req_ready is 0 from the
   next cycle.
2. It waits for three cycles in a row in which S1 to S4, both skid registers
   and the lane register are empty, seq_req_ready is 0 and bank_busy is 0.
   bank_busy is the OR of the lookup_busy outputs of the banks, registered
   once in the top. A bank's lookup_busy is 1 while its lookup register, S6
   to S8 or its replay queue holds a lookup. The three cycles cover the busy
   flop of the bank and the register of the top behind it, so every lane
   granted before the drain has passed S8.
3. It pulses flush_req for one cycle. The top registers it once and drives
   flush to all four banks. flush opens their root gates, and the banks clear
   every valid bit in that cycle.
4. For a wrap, the pointer commits in the cycle of flush_req.
5. The register access is acknowledged, and requests are accepted again.

A write of 1 to bit 0 of CTRL runs the same sequence without step 4.

An entry that is outstanding at a clear is marked. It answers its waiting
lookups from the fill data when the fill arrives, takes no further merge and
writes neither tag nor data. Its fill takes no slots if it arrives after the
clear or is still waiting for the port. A flash clear wins over a tag write in
the same cycle, and a fill that wins the port in the cycle of the clear still
holds its two input slots but writes neither tag nor data. A later miss to
the same line allocates a new entry.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are given in the following table. They are asynchronous to each
other.

======= =============== ============ =============================================================
Clock   Function period Shift period Logic
======= =============== ============ =============================================================
clk     1.0 ns          10 ns        walker, banks, crossbars, L2 arbiter, fill distribution, core
                                     side of the register port
clk_reg 20 ns           10 ns        bus side of the register port
======= =============== ============ =============================================================

Only the register port crosses between them. Its request and acknowledge pass
two-stage synchronizers and follow a four-phase handshake, and address, data
and read data are held stable while they cross.

5.2 Modes
---------

The modes are func, with scan_en at 0, and shift, with scan_en at 1 and both
clocks at 100 MHz. Every flop is a scan flop except the two-stage and reset
synchronizers, which stay inside their wrappers, and the reset register of
each partition. Functional resets are synchronous, because the kit has no scan
flop with an asynchronous reset.

5.3 Resets
----------

The two resets are given in the following table.

========= ======= =============================================================
Reset     Domain  Clears
========= ======= =============================================================
rst_n     clk     set pointers, valid bits, fill buffers, replay queues, answer
                  registers, pipeline valids, staging registers, L2 credits (to
                  8), outstanding MMU and L2 transactions, the access in
                  progress on the core side of the register port, fill ages of
                  the ECO revision (section 12)
rst_reg_n clk_reg bus side of the register port, reg_ack, reg_rdata (to 0), the
                  synchronizer of the core acknowledge, and on clk the
                  synchronizer of the bus request and the core acknowledge
========= ======= =============================================================

rst_n is the core reset of the shader array and is shared by the sequencer,
the MMU and L2. It is asserted asynchronously, passes a two-stage synchronizer
in the top and is registered once more in each partition, so the rst_n port of
a partition is synchronous. rst_reg_n passes a two-stage synchronizer on
clk_reg, and its output passes a second one on clk, which resets the handshake
flops of the core side once the bus side's request has been cleared. A core
reset alone drops every request and transaction in flight and every binding.
It leaves the layout SRAMs and both ends of the register handshake as they
are. An access that the core side has finished is therefore acknowledged once,
after the reset, and one that the reset cut short is started again (interface
specification, section 7.1).

rst_reg_n can be asserted alone. It drops reg_ack and abandons the handshake
in progress, while bindings and cache contents stay. The core side finishes an
access abandoned this way without acknowledging it, and the bus side starts no
new access while its synchronized acknowledge is still 1, so a new access can
never take the acknowledge of the old one.

The synchronizer of the acknowledge on the bus side is itself cleared by
rst_reg_n, so that guard sees 0 in the first clk_reg cycles after the reset.
The reset covers this window. After its synchronizer it lasts at least two
clk_reg cycles (40 ns), and the core side drops its acknowledge about 3 ns
after the request of the bus side falls. This holds while the clk_reg period
is at least three clk periods, which the 20 ns period meets by a wide margin.

No port accepts a transfer while the logic behind it is in reset. The outcome
of each reset at the ports is given in the interface specification, section 7.

5.4 Clock gating and wakes
--------------------------

Synthesis gates register groups by their enables. In addition, each partition
and the core logic of the top have one root gate placed right after the clock
entry, which closes when the level has nothing to do. The enables of the root
gates are given in the following table.

============== ===============================================================
Root gate      Open while
============== ===============================================================
walker         own work pending (pipeline, drain, translation outstanding),
               wake, seq_req_valid at the port, synchronized reset
each bank      own work pending (lookups, fills, misses, answers, replays),
               wake, flush, synchronized reset
top core logic own work pending (lanes, error pipe, returns, fill register,
               register access), L2 request outstanding, credit count below 8,
               synchronized reset
============== ===============================================================

The walker's enable takes seq_req_valid straight from the port, because the
request register must clock in the cycle after a handshake that found every
gate closed. The top keeps its gate open while the credit count is below 8,
because credits can return after the last fill. The clk_reg logic is small and
has no root gate.

The top raises the wake of bank b in the cycle before the bank must load a
flop, when the lane register holds a valid lane with status 0 for bank b or the
fill register of the top holds a fill for it, and with every flush, because a
flash clear can reach a bank whose gate has closed after the drain. The wake of
the walker is raised in the cycle before each cfg_req and with each ans_late
pulse. The walker registers it before its root-gate enable, which is why it
comes one cycle ahead. The reset synchronizers, the reset register of each
partition, the wake logic and the register-port synchronizers run on the
ungated clock, so a reset never waits for a gate. The test enable of every gate
is scan_en. An idle array keeps every root gate closed while clk runs at the
port.

6 Floorplan
===========

The sizes below are derived from the macro outlines of the kit and from cell
estimates. For the cells an average area of about 0.125 um² is assumed, which
is a mix of flops (0.29 um²) at about one in six cells and gates of 0.04 to
0.15 um². Utilization counts cells and macros together against the core area.
The first synthesis replaces the estimate.

6.1 Bank partition
------------------

The area of a bank is derived in the following table.

============== ========== =========================================
Item           Area (um²) Derivation
============== ========== =========================================
Data SRAMs     2,809      2 x fakeram_256x128, 16.72 x 84.0 um each
Tag SRAMs      272        4 x fakeram_32x46, 6.08 x 11.2 um each
Standard cells 2,500      20,000 cells at 0.125 um² (estimate)
Instances      5,581      sum
Core at 52%    10,730     5,581 / 0.52
Outline        11,400     120 x 95 um
============== ========== =========================================

The height of 95 um is the 84 um of a data SRAM plus about 5.5 um of rows and
halo at each end. The width of 120 um then gives about 6% above the estimate,
which covers scan, the clock tree and the free sites kept for the ECO.

The data SRAMs stand at the west edge, mirrored, and at the east edge, with
their pins facing the middle column. The tag SRAMs sit in the middle column
near the south edge, beside the lookup register, and the fill buffer, compare
logic and port arbitration lie between them. Free sites are kept around the
port arbiter for the ECO. All 902 signal pins are on the south edge on M5,
with the clock pin at its middle. At every second M5 track (96 nm) they take
87 um of the 120 um edge. The SRAMs block M1 to M4 only, so M5 and M6 pass
over them.

6.2 Walker partition
--------------------

The area of the walker is derived in the following table.

============== ========== =========================================
Item           Area (um²) Derivation
============== ========== =========================================
Layout SRAMs   722        2 x fakeram7_128x64, 16.72 x 21.6 um each
Standard cells 2,375      19,000 cells at 0.125 um² (estimate)
Instances      3,097      sum
Core at 54%    5,735      3,097 / 0.54, a square of 75.7 um
Outline        5,776      76 x 76 um
============== ========== =========================================

The outline was fixed at RTL freeze at 67.005 um square, with the core 1.08
um inside it, from the synthesized netlist. The core's north edge is now at
64.53 um, five rows lower, so that the netlist of the current RTL starts at
54% (2,221 of 4,112 um² with the SRAMs).

The layout SRAMs sit beside the request register with their pins facing the
address datapath. The walker has 491 signal pins. The sequencer request enters
on its south edge, the MMU port leaves on its west edge, and the lanes, grants
and register interface face the crossbars and the register block.

6.3 Top outline
---------------

The four banks stand in a row along the north edge, u_bank0 at the west and
u_bank3 at the east. The sizes of the top are derived in the following table.

====================== ================================= ===========================================
Item                   Size                              Derivation
====================== ================================= ===========================================
Bank row               516 um                            4 x 120 um of banks and 3 channels of 12 um
Width                  520 um                            bank row and 2 um at each end
Height                 260 um                            half the width, for the 2:1 outline
Bank row, y            165 to 260 um                     banks of 95 um against the north edge
Bank x positions       2, 134, 266, 398 um               west edges of u_bank0 to u_bank3
Walker                 x = 142 to 218 um, y = 0 to 76 um on the south edge under u_bank1
Space above the walker 89 um                             165 um less 76 um
====================== ================================= ===========================================

The gaps between neighbouring banks are the only channels. They are 12 um wide
and hold repeaters and the M7 power drops and nothing else. The region between
the bank row and the south edge is the logic region of the top. It holds the
fill distribution and the L2 arbiter under the bank row, the request and
return crossbars beside the walker, the desc_ret registers along the south
edge and the register block, its synchronizers and the scan ports at the east.
The top places no cell over a partition. Each level holds groups of spare
cells on a regular grid over its logic region (section 12.5).

The MMU pins on the west edge reach the walker over about 150 um of top
wiring. The L2 pins lie on the north edge above the two middle banks, and the
fill and L2 request buses cross the banks on M7 down to the logic region.

6.4 Wiring band
---------------

The buses that run east and west through the logic region are counted in the
following table.

=========== ===== =====================================
Bus         Wires Derivation
=========== ===== =====================================
``lookup_`` 252   63 per bank, ready and busy included
``ret_``    1,072 268 per bank, grant and late included
``fill_``   515   one bus along all four banks
``miss_``   188   47 per bank, grant included
Total       2,027
=========== ===== =====================================

M2, M4 and M6 run east and west at pitches of 36, 48 and 64 nm, which is 64
tracks per um together. With half of them left for the logic of the region,
2,027 wires need a band of about 63 um, planned as 60 um. The band lies in the
89 um between the walker and the bank row, and the remaining 29 um take the
fill register and the L2 arbiter under the banks.

6.5 Pins
--------

The signal pins of the top are counted by edge in the following table.

===== ===================================================== =====
Edge  Interfaces                                            Pins
===== ===================================================== =====
south ``seq_req_``, ``desc_ret_``, clk, rst_n               1,146
north ``l2_req_``, ``l2_fill_`` (above u_bank1 and u_bank2) 568
west  ``mmu_req_``, ``mmu_rsp_``                            103
east  ``reg_``, clk_reg, rst_reg_n, ``scan_``               108
all                                                         1,925
===== ===================================================== =====

At every second M5 track the south pins take 110 um of the 520 um edge and the
north pins 55 um of the 252 um above the middle banks.

6.6 S5 wire length
------------------

S5 runs from the lane registers of the walker to the lookup register of the
farthest bank, which is u_bank3. The middle of the walker's north edge is at
about x = 180 um, y = 76 um, and the middle of u_bank3's south edge at about x
= 458 um, y = 165 um. That is 278 um east and 89 um north, 367 um in all, and
the way through the request crossbar beside the walker brings it to about 390
um.

6.7 Layers
----------

Partitions route on M1 to M6. The top routes signals on M2 to M7. M8 and M9
carry power only.

7 Power grid
============

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top has an M8 and M9 mesh, fed from bump sites at a 40 um pitch for
each rail on M9, which are the power sources at sign-off. Over the 520 x 260
um outline this gives 13 by 6 sites, 78 per rail. The mesh drops through M7
onto the M6 pins of the partitions at least every 10 um, so that no partition
strap is fed from its ends only.

The static drop of 3% per rail is shared out as 1.5% for the top and 1.5% for
each partition, because the drop inside a partition adds to the drop of the
top at its pins. At the nominal 0.7 V, 1.5% is 10.5 mV. The SRAMs enter the
analysis with the powers given in the following table.

=============== ===== ==== ======
Macro           Count Each Total
=============== ===== ==== ======
fakeram_256x128 8     8 mW 64 mW
fakeram_32x46   16    2 mW 32 mW
fakeram7_128x64 2     3 mW 6 mW
all             26         102 mW
=============== ===== ==== ======

A bank carries 24 mW of SRAM power and the walker 6 mW.

8 Scan
======

There are 13 scan chains, allocated as in the following table. No chain mixes
the two clocks, so none needs a lockup latch.

========= ================= =======
Chains    Level             Clock
========= ================= =======
0 and 1   u_bank0           clk
2 and 3   u_bank1           clk
4 and 5   u_bank2           clk
6 and 7   u_bank3           clk
8 and 9   u_walker          clk
10 and 11 top core logic    clk
12        top clk_reg logic clk_reg
========= ================= =======

Chain i runs from scan_in[i] to scan_out[i]. The chains are stitched by
location after the first global placement of each level, and their order is
written out with each layout. The spare flops of section 12.5 join the chains
of their own clock, those on clk_reg the top's chain 12. The RTL ties the scan outputs low and uses
scan_en only as the test enable of the clock gates.

9 Timing
========

9.1 Corners and derates
-----------------------

Timing is checked at the corners given in the following table, in both modes
and with extracted parasitics at sign-off.

===== ====== =============
Check Corner Conditions
===== ====== =============
setup SS     0.63 V, 100 C
hold  SS     0.63 V, 100 C
hold  FF     0.77 V, 0 C
===== ====== =============

Cells and nets carry a 5% OCV derate, early and late. The SRAMs have a typical
view only, so their arcs carry a 10% derate. Clock uncertainty is 30 ps for
setup and 8 ps for hold in every mode. At most 35% of the cells are SLVT. The
paths between clk and clk_reg are bounded by a 1.0 ns maximum delay without
clock latency and have no hold check, because they end in synchronizers whose
data is held stable for the whole handshake.

9.2 Partition port budgets
--------------------------

Port budgets are delays counted from the mean clock arrival at the port
registers. An input delay is the time used outside a partition before its pin,
and an output delay the time needed outside after its pin. Each partition
keeps at least 25% of the period (250 ps) inside for every registered input
and output. The top budgets are those of the interface specification, section
1, and the top's wires and crossbar logic come out of the top's share. The
budgets in func mode are given in the following table, where the inside column
is the time left to the partition before uncertainty.

+-----------+------------------------+---------+----------+-------------+--------------------------------+
| Partition | Ports                  | In (ps) | Out (ps) | Inside (ps) | Derivation                     |
+===========+========================+=========+==========+=============+================================+
| walker    | ``seq_req_`` inputs    | 450     |          | 550         | top budget of 400 ps and about |
|           |                        |         |          |             | 50 ps of top wire to the       |
|           |                        |         |          |             | walker above the pins          |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | seq_req_ready          |         | 500      | 500         | top budget of 450 ps and 50 ps |
|           |                        |         |          |             | of top wire                    |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | ``mmu_`` inputs        | 600     |          | 400         | top budget of 500 ps and about |
|           |                        |         |          |             | 100 ps for 150 um of top wire  |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | ``mmu_`` outputs       |         | 600      | 400         | the same wire towards the west |
|           |                        |         |          |             | edge                           |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | ``lane_`` outputs      |         | 750      | 250         | S5, the walker keeps 250 ps    |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | lane_grant             | 550     |          | 450         | round trip through the         |
|           |                        |         |          |             | arbitration of the top         |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | ``cfg_`` inputs, wake  | 650     |          | 350         | top flops and logic across the |
|           |                        |         |          |             | band                           |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | cfg_ack, cfg_rdata,    |         | 750      | 250         | into top flops                 |
|           | flush_req              |         |          |             |                                |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| walker    | bank_busy, ans_late    | 600     |          | 400         | from top flops                 |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| bank      | ``lookup_`` inputs     | 750     |          | 250         | S5, the bank keeps 250 ps to   |
|           |                        |         |          |             | its lookup register            |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| bank      | lookup_ready,          |         | 750      | 250         | the bank keeps 250 ps from     |
|           | lookup_busy, ``ret_``, |         |          |             | clock to pin                   |
|           | ``miss_``, ret_late    |         |          |             |                                |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| bank      | ret_grant, miss_grant  | 650     |          | 350         | round trip through the return  |
|           |                        |         |          |             | crossbar or the L2 arbiter     |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| bank      | ``fill_``              | 650     |          | 350         | fill register of the top and a |
|           |                        |         |          |             | 512-bit bus along the bank row |
|           |                        |         |          |             | on M7                          |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| bank      | flush                  | 600     |          | 400         | from a top flop                |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| bank      | wake                   | 650     |          | 350         | top logic from the lane flops  |
|           |                        |         |          |             | of the walker, into the        |
|           |                        |         |          |             | root-gate enable               |
+-----------+------------------------+---------+----------+-------------+--------------------------------+
| both      | rst_n                  | 600     |          | 400         | from the reset synchronizer of |
|           |                        |         |          |             | the top                        |
+-----------+------------------------+---------+----------+-------------+--------------------------------+

The 100 ps for 150 um of the MMU rows is a rate of about 0.65 ps per um of
buffered top wire, an estimate that the first placed timing replaces. In shift
mode every port of a partition has 45% of the 10 ns period, as at the top.

9.3 S5 budget
-------------

S5 is the longest path of the top. Its budget is derived in the following
table.

============== ==== ==========================================
Item           ps   Derivation
============== ==== ==========================================
Period         1000
Walker share   -250 clock to ``lane_`` pins
Bank share     -250 ``lookup_`` pins to the lookup register
Uncertainty    -30  setup
OCV            -35  5% of about 700 ps of clock and data delay
Top share      435
Wire           -255 390 um at 0.65 ps per um (estimate)
Left for logic 180  arbitration and the 4:1 lane multiplexer
============== ==== ==========================================

The arbitration also needs lookup_ready of every bank in the same cycle.
lookup_ready is a bank flop, but from u_bank3 it crosses the same 390 um back
to the crossbar, so that path and the lane_grant budget are checked in the
first placed timing of the top together with the lane data. In the 1.0 GHz
plan, if S5 comes out short, the spare pipeline cycle of section 3.1 goes
there. The speed grade does not take it (section 13). The first
placement of the top left S5 with a setup slack of +124 ps at SS.

9.4 Bank loop and root-gate enables
-----------------------------------

The S8 loop of the bank (section 4.1) keeps at least 30 ps of setup slack at
SS in the base layout, which the ECO's arbitration needs.

A root gate at the clock entry samples its enable one clock-tree insertion
delay before the port registers see the edge. The walker's enable from
seq_req_valid is the tightest case. Of the 1000 ps period, the top budget of
400 ps, 50 ps of top wire, 30 ps of uncertainty, about 100 ps of insertion
delay and about 50 ps of gate setup leave about 370 ps for the enable logic in
the walker.

The bank's root gate has no insertion budget of its own. Its enable is the
bank's own pending state, from registers behind the gate, with wake and
flush from the top, whose input delays of 650 and 600 ps (section 9.2) count
from the mean clock arrival of the bank's registers, as every port budget
does. The clock gating check at the root gate therefore times the whole
insertion delay below the gate. On a routed bank that preceded release 1.1
it passed with +35.0 ps at SS, a layout that no run record keeps, on the
path from wake through one OR3 (the gate takes 150.4 ps at SS
to its slowest port register). The release 1.2 sign-off database gives +22.7 ps
on the same check (section 13.4). The walker's enable takes seq_req_valid,
which has the earliest input delay of any enable, and so it alone needs the
budget above.

The tree builder's first levels below the walker's root gate vary with the
walker's placement, and with the spare cells in, its tree put the port
registers four buffers below the gate, 129 ps at SS. The layout flow
therefore replaces the buffers behind the gate with four, one for each
quarter round it, and moves every buffer below the second level up to the
first level's nets (CTS_ROOT_BRANCHES = collapse), so that the port
registers sit three buffers below the gate whatever the builder chooses
there.

10 Idle power
=============

Shader arrays sit idle between draws with the clock running. With nothing
pending, every root gate is closed, so only the clock up to the root gates and
the ungated synchronizers, reset registers and wake logic toggle.
Standard-cell power in that state must be at most 15% of that of the sustained
workload. The workload run of the testbench marks a busy window and an idle
window of at least 2,000 cycles (2 us at 1.0 GHz) for the power analysis.

11 Verification
===============

11.1 Reference model
--------------------

A Python reference model (model/dcw_model.py) is written from this
specification. It covers the set pointers with rebind, commit, fault and
wrap, the layout words and register map, the status and address of each lane,
bank selection, and the cache state of each bank with its pseudo-LRU, fill
buffer and replay queue. For a given sequence of accepted requests, bank
input stalls and register accesses it gives the exact grant and return cycle
of every lane by the rules of section 3.2, and the latest cycle that the
interface specification, section 2.4, states. Its fill holds are those of
the base revision, and it does not predict the grant cycles of the ECO
revision (section 12.4). Its self-check runs with make refmodel. It generates
the walk vectors (tests/cases/walk_vectors.hex) that one testbench run drives
through the ports, and make vectors checks that they are unchanged.

11.2 Model checking
-------------------

The fill protocol is model-checked in Murphi before the bank RTL is finished,
at the smallest size at which requests collide. Both models run in both
revisions of the port arbitration, and ``make model`` runs them outside CI.
The models are listed in the following table.

======================= ================================================================
Model                   Contents
======================= ================================================================
the bank protocol model the messages between lookups, misses, L2 requests with credits,
                        fills, answers, flash clears and rebinds, where a message that a
                        state does not expect is an error
the bank pipeline model the bank cycle by cycle from the lookup register to S10, with
                        tags, valid bits, fill buffer, the two-slot fill schedule, merge
                        in S8, the replay queue, the answer register against hits of
                        other banks on its return lane, and flash clears
======================= ================================================================

They check that a line has one entry per owner and generation, that no lookup
hits a line fetched under another generation or before a clear, that every
lookup is answered once, that the hits of one lane stay in order, and that no
state deadlocks. A model that runs past five minutes is cut down, and its file
says what it leaves out.

11.3 Testbench
--------------

The top-level testbench is self-checking and is written from this
specification and the interface specification by an author other than the
RTL's. It keeps its own copy of pointers and layout words and checks id, lane,
status and data of every return, that every used lane returns once, and the
hit order of each lane. Its runs are given in the following table.

================ ================================================================
Run              Contents
================ ================================================================
+test=workload   hits to four distinct banks over a steady window, printing
                 FIGURE hit_descriptors_per_cycle and FIGURE hit_latency_cycles,
                 then misses and merges, then idle and busy windows for power
+test=conflicts  bank conflicts and the cycles that each kind of stall adds
+test=fills      fills against back-to-back hits and merges in one bank
+test=rebind     rebinds with requests to the set every cycle through a long MMU
                 round trip, a request stalled ahead of pointer select, and a
                 layout change of a quiesced set
+test=wrap       sixteen rebinds with lookups and misses in flight, then lookups
                 to the same lines, and the clear through CTRL
+test=errors     unbound binding, index out of range, pointer not bound, MMU
                 fault, the walk vectors
+test=credits    credits exhausted, fill buffer full with replay, a replayed
                 lookup against another bank's hit on its lane, credits returned
                 after the array went idle, the miss order of each bank, and
                 the order of banks granted as credits return one at a time
+test=regport    every register, and layout accesses against walker reads
+test=core_reset core reset alone and in mid-traffic, a request and a register
                 access in the first cycle after it, a reset while idle followed
                 by a request to a set bound before it
+test=reg_reset  clk_reg reset in the middle of a pointer write, then an access
                 in the first clk_reg cycle after it
+test=idle_wake  a request in the first cycle after a long idle, and a fill and a
                 translation after a long delay with no other traffic
+test=random     a seeded random mix
================ ================================================================

The two figures of the workload run are held against the targets of section
1.2. On the ECO revision every run of the table is made, together with
+test=eco_arb, which the ECO's testbench patch adds (section 12.4).

11.4 Further checks
-------------------

Besides the sign-off command, the project runs a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy, and a check of each target that
the sign-off command does not measure.

This specification does not record their results.

11.5 RTL freeze
---------------

The RTL is frozen as it stands at commit 35b1d55, the last change to rtl/,
and the freeze was declared once every level had routed and the bench's
line and branch coverage had been measured at each. The measured coverage is
given in the following table.

=========== ========== ==========
Level       Lines      Branches
=========== ========== ==========
dcw_bank    98.9%      98.9%
dcw_walker  100%       100%
dcw_top     99.5%      99.5%
=========== ========== ==========

No line or branch is excluded. From the freeze on, coverage runs with every
landing, and a change to rtl/ needs a reason from a sign-off report, a review
row or a failing test, which its commit message gives. The ECO revision is
not an RTL change of the base design. It stands as a patch applied to a copy
(section 12).

The walker's and the top's RTL changed once after the freeze, for the wait of
a layout store (section 2.2) and the reset of the register handshake (section
5.3). The reason is the runs layout_order and reset_regport, which fail on
the RTL of the freeze. The coverage in the table above was measured at the
freeze.

12 ECO
======

The block ships in three revisions that differ only in which side wins the
lookup input of a bank when a fill is waiting. The ECO revision takes the L2
owner's first approval, a four-cycle hold on fills, as a cell-adding ECO on
the routed bank. The metal ECO revision takes the later approval of an
eight-cycle hold as a metal-only change of the ECO revision, made from spare
cells that the layout already holds. The three revisions are compared in the
following table.

=========== ======================= ============================ ============================
Item        Base                    ECO                          Metal ECO
=========== ======================= ============================ ============================
Port winner a waiting fill takes    a lookup wins unless the     as the ECO revision, with a
            the next two slots      fill at the head of the fill hold of eight cycles
                                    order has waited four cycles
                                    or no fill-buffer entry will
                                    be free after the cycle
Added logic none                    3-bit age counter per bank,  fourth age bit from a spare
                                    about 40 gates and 3 flops   flop, a few spare gates
Layout      placed and routed       new cells on the routed bank new wires and vias only
Hit latency 11 cycles               11 cycles                    11 cycles
=========== ======================= ============================ ============================

12.1 Port winner
----------------

Only the fill at the head of the fill order of a bank (section 4.2) requests
the port. The age counts the cycles that this fill has waited. It is 0 in the
first cycle in which the fill is at the head and requests the port, which is
the first cycle in which the arbiter sees it (two cycles after it is on
l2_fill) or, for a fill queued behind another, the cycle after the busy cycle
that follows the win of the fill ahead. The age is cleared when a fill wins
and in every cycle in which no fill requests the port, holds in the busy
cycle, and otherwise counts up. The head fill wins in the first cycle, other
than a busy cycle, in which its age is 4 or no fill-buffer entry will be free
after the cycle. Otherwise the port is left to lookups, whether or not a
lookup arrives. While the fill waits its entry stays matchable, so lookups to
its line merge, and the slot schedule of section 4.2 is unchanged once the
fill wins.

With an entry free, fill n of a bank therefore wins in cycle

    win(n) = max(r(n) + 4, win(n - 1) + 6)

where r(n) is the first cycle in which the arbiter sees fill n and win(n - 1)
is the win of the fill ahead of it, or r(n) + 4 for a fill with none ahead. A
fill queued behind another counts its four cycles only from the end of the
slots of the fill ahead, so it can wait far longer than four cycles at the
arbiter. Of three fills on l2_fill in consecutive cycles with the fourth entry
free, the third wins 14 cycles after the arbiter first sees it, 12 cycles
later than in the base revision. The interface specification, section 2.4,
gives the held cycles.

In the metal ECO revision the age has four bits and the head fill wins in
the first cycle, other than a busy cycle, in which its age is 8 or no
fill-buffer entry will be free after the cycle. The age rules are unchanged.
A fill queued behind another starts at age 0 two cycles after the win of the
fill ahead, so with an entry free fill n then wins in cycle

    win(n) = max(r(n) + 8, win(n - 1) + 10)

Of three fills on l2_fill in consecutive cycles with the fourth entry free,
the third wins 26 cycles after the arbiter first sees it. The interface
specification, section 2.4, gives the held cycles of all three revisions.

An entry will be free after the cycle when it is free now and S8 does not
allocate it, or when its last answer moves into an answer register that was
empty at the start of the cycle. An answer can also enter the answer register
in the cycle in which the answer ahead of it is granted. The free-entry term
leaves ret_grant out, because the grant arrives late, so it does not count an
entry freed that way, and in that cycle a fill can win although an entry
becomes free. This costs performance only.

12.2 Flash clears
-----------------

A fill whose entry was marked by a clear before the fill reached the arbiter
never requests the port. A fill that waits at a clear, in the fill order or
reaching the arbiter in the clear cycle, leaves the arbitration at the end of
that cycle, because the clear empties the fill order and its entry starts to
answer from the line flops. It requests the port only in the clear cycle
itself. If it wins there, it holds the next two input slots and writes
nothing (section 4.6). No fill then requests the port, so the age is cleared
in the cycle after the clear. A marked entry counts as in use for the
free-entry term until its last answer is taken.

12.3 Implementation
-------------------

The base bank computes the port winner as one select in one small module
(dcw_bank_port_arb), so the ECO replaces a single cone. The ECO adds the age
register with its compare and the free-entry term, which the fill buffer forms
from the S8 allocation, the entry states and the answer taken into the answer
register. The term drives fill_wins, which loads lookup_ready, the age, the
fill order, the entry states and the first write-step register, so the S8
loop of section 4.1 gains a reduction over the four entries and the win
select. The timing of that path is judged in the sign-off of the ECO layout.
The stalls that the hit latency limit excludes are those of section 3.3 in
all three revisions, a fill hold among them.

The ECO is one script that runs on the routed bank database. Any RTL or
testbench change goes into eco/ as a patch, which make applies to a copy, so
the base revision still builds as it is. Outline, pins, macros, clock tree
and grid are frozen, and at most 200 cells are added or moved. The three age
flops join the nearest scan chain and use the free sites kept around the port
arbiter. They must hang on a leaf of the bank clock whose only gate is the
bank's root gate, never on a leaf behind a clock gate that synthesis
inserted. The enable of such a gate can be 0 while a fill waits, and a lone
fill would then never win. The root gate stays open while a fill waits
(section 5.4). The ECO has its own sign-off configuration at the bank and at
the top, with the same limits and a table of what is frozen.

12.4 Verification
-----------------

The ECO's testbench patch adds the run +test=eco_arb. ``make eco-bench``
runs every run of section 11.3 and +test=eco_arb on the ECO revision, and
``make eco-bench-base-check`` requires eco_arb to fail on the base RTL. The
sign-off command takes at most twelve runs, so the ECO's sign-off
configuration adds the checks of eco_arb to the end of the fills run
(+test=fills +eco_arb) and runs them on the RTL and on the ECO netlists of
the bank. The reference model gives the fill holds of
the base revision only, and the scoreboard predicts fill holds in no
revision. The exact cycles of the ECO revision are held by the checks of
eco_arb, which are listed in the following table. The metal ECO revision's
eco_arb makes the same checks with the eight-cycle cycles of the interface
specification and CTRL clears 0 to 7 cycles after a fill reached the
arbiter.

========================================================== ==============================
Check                                                      Cycles from
========================================================== ==============================
one fill per bank behind a hit in every cycle              interface, sections 2.4, 4.2
lone fill with no other traffic                            interface, section 4.2
lookups to the line merging while its fill waits           interface, section 6.2
fill when S8 allocates the last free entry                 section 12.1
fill with every entry in use                               interface, section 2.4
two and three fills back to back with an entry free        interface, section 2.4
entry freed in the cycle in which a fill reaches the port  section 12.1
lookups of the filled line granted around its win          interface, section 6.3
lone fill in each bank after 1,500 idle cycles             interface, section 4.2
CTRL clear 0 to 3 cycles after a fill reached the arbiter  interface, section 6.6
========================================================== ==============================

12.5 Spare cells
----------------

Every level holds spare cells, so that a later change can be made in metal
alone. A change of about the first ECO's size (about 40 gates and 3 flops)
must find its cells within reach of the logic that it changes, which is 20
um in a partition and 30 um at the top, where the wires between the logic
groups are longer. At 20 um an M2 to M4 wire adds about 4 fF, which costs an
RVT gate of size 1 some 20 to 40 ps at SS, so a change on a path with less
margin than that needs spares placed for it (section 12.6). The spares stand
in groups on a square grid over each level's logic region, at a pitch of 20
um in the partitions and 30 um at the top. A disc of the reach holds about
three groups, and about two within the same routed length, so a group needs
about 15 gates and one flop. A grid point that falls on a keep-out moves by up
to a quarter of the pitch, so that narrow logic between macros keeps its
groups. The cells
of a group are listed in the following table.

=============== ================================= ===== ================================
Cell            Kind                              Count Use
=============== ================================= ===== ================================
INVx2           inverter                          2     polarity, select of a multiplexer
BUFx2           buffer                            2     load isolation, delay
NAND2x1         two-input NAND                    2     AND terms
NOR2x1          two-input NOR                     2     OR terms, clears
AOI21x1         AND-OR-invert                     2     set and clear terms
OAI21x1         OR-AND-invert                     2     enables
XOR2x1          exclusive OR                      1     counters, compares
XNOR2x1         exclusive NOR                     1     counters, compares
AO22x1          AND-OR                            1     two-input multiplexer
SDFHx1          scan flop                         1     state
TIELOx1         tie-low cell                      1     ties every input of the group
=============== ================================= ===== ================================

All cells of the grid groups are RVT, to keep their leakage out of the idle
power. The library has no two-input multiplexer, so an AO22 with one of the
group's inverters on the select stands in. Each logic input of a group and
each flop's D input is tied low by the group's tie cell. A spare flop's SE is
scan_en and its SI and QN are links of its scan chain. Every other output is
unloaded. The groups are placed by a query over the
core: a grid point takes a group only if a standard-cell row lies under it and
no placement blockage, macro or macro halo covers it, so no group stands in
the channels between the banks, which are kept for repeaters, in the strip
under the bank row, or in the keep-out around an SRAM or a partition. The
cells are placed after the first global placement, before the scan chains
are stitched, and legalized with the rest. Every spare is marked dont-touch,
so no repair resizes, moves or removes it.

A spare flop must be able to serve every clock that a later change may need.
A group's flop hangs on the clock behind the level's root gate (section 5.4)
and on no gate that synthesis inserted, because such a gate can be closed
while the new logic must count (section 12.3). The three groups nearest each
root gate hold a second flop on the ungated clock, for a change to the wake
or the root-gate enables, since a flop behind the gate stops while the gate
is closed and could never reopen it. At the top, the three groups nearest the
register port's flops hold their flop on clk_reg instead, for a change on the
bus side. Each spare flop is scan-stitched with the flops of its own clock
(section 8), so no chain mixes clocks.

Spare cells are named spare_C_R_KIND (column, row and kind, such as
spare_03_02_nand1), so that a query for spare_* finds them. Their constant
outputs are listed in each level's sign-off configuration. The size tables
count them apart from the function, and every check of a level runs with them
in, the idle power, the scan shift and the equivalence checks among them.

12.6 Metal ECO revision
-----------------------

The metal ECO revision changes the ECO revision's routed bank with new wires
and vias only. Every cell keeps its master and place, fill included. The RTL
and testbench changes are patches that make applies to a copy of the ECO
revision. The age gains a fourth bit, and the counter's third bit must now
wrap, because the ECO revision's synthesis folded the win at age 4 into its
next state. The change is listed in the following table, for the bank's port
arbiter with the age flops' outputs as QN.

=================== ==============================================================
Change              Logic
=================== ==============================================================
fourth age bit      a spare flop on the age flops' leaf, D = NOT clear AND (age[3]
                    OR (NOT busy AND age[2:0] = 7)), from an AOI21, a NOR2 and an
                    inverter
third age bit       D = NOT clear AND (age[2] XOR (NOT busy AND age[1:0] = 3)),
                    from an XNOR2 and a NOR2, in place of the ECO's AOI21
win term            the win gate's age input moves from age[2] to age[3]
=================== ==============================================================

Clear is the ECO logic's own net (reset, no fill requesting, or a win), so
the change adds two loads to that net and none to fill_wins. The stage finds
the nets by the ECO netlist's shape and stops unless it is as follows: the
third bit's next state is an AOI21 of its QN, the carry into it and clear,
and that QN has only that gate and the win gate as loads, so the first two
bits never read the third. fill_wins is the
ECO revision's worst path, is driven by a cell with no larger size, and a
metal change can neither resize nor move a cell. The first ECO stage
therefore places a small spare group of its own on free sites beside the age
logic: an SDFHx1 on the age flops' leaf and chain, a BUFx2, an INVx1, two
NAND2x1, two NOR2x1, two AOI21x1 and an XNOR2x1, all SLVT, and a tie cell.
They count in the ECO's 200 cells, and the metal change takes its cells from
this group. The ECO revision must keep its sign-off margins with this group
in place. If the change then costs more than the clear net's slack, the
group's buffer splits the clear net's loads, since timing that the change
costs is recovered only with spares and wires.

The metal ECO is one scripted stage on the ECO revision's routed bank. It
adds, removes, resizes and moves no cell, which it checks after routing as
well, so no antenna diode is inserted. Its record names each spare used and
each net rerouted, with slack before and after. Its sign-off
configurations at the bank and the top (dcw_bank_meco and dcw_top_meco, the
top built as the ECO top is) include the same limits. The bank's freezes the
base layers, ports, pins, pin order, outline and clock tree against the ECO
revision's routed bank.

The metal ECO's testbench patch makes eco_arb check the eight-cycle holds of
the interface specification, with CTRL clears 0 to 7 cycles after a fill
reached the arbiter. It runs on the metal ECO RTL and its netlists, and
``make meco-bench-eco-check`` requires it to fail on the four-cycle ECO RTL.

13 Speed grade
==============

The speed grade is the base revision closed at 1.1 GHz, a period of 0.909
ns. It is built as three levels of its own (dcw_bank_f1100, dcw_walker_f1100
and dcw_top_f1100) from the frozen RTL of the base revision, on the outlines,
pins, macro places and routing layers of the 1.0 GHz levels. It is cycle-exact
with the base revision, and the hit latency stays 11 cycles. The spare
pipeline cycle of section 3.1 is not taken in release 1.3, because it
changes what the sequencer sees and the locked testbench checks the base
cycles (section 13.10). The ECO revisions are not built at 1.1 GHz in this
release.

Unless stated otherwise, the figures at 0.909 ns in this section come from a
static timing analysis at SS of the release 1.2 sign-off databases and their
sign-off extraction (run record signoff clean-7) with the grade's
constraints, with no change to any layout. The top is timed there with the
1.0 GHz views of its partitions. Figures marked as estimates are derived by
hand. Sections 13.7 to 13.9 give the results of the grade's own layouts.

13.1 Targets
------------

The targets of the grade are given in the following table. Every target of
section 1.2 that the table does not name is unchanged.

======================== ===============================================================
Target                   Value
======================== ===============================================================
clk                      0.909 ns in func mode, 10 ns in shift mode
clk_reg                  20 ns
Interface delays         in ps as in the interface specification, section 1 (sequencer
                         request in 400, descriptor return and seq_req_ready out 450,
                         MMU in and out 500, L2 fill in 550, L2 request out 500)
Register port and scan   45% of the period of their clock
Maximum delays           at most one period (0.909 ns) for every crossing and reset
SRAM power for IR        fakeram_256x128 8.8 mW, fakeram7_128x64 3.3 mW, fakeram_32x46
                         2.2 mW
Static IR drop           at most 1.5% per level and at most 3% per rail for the sum of
                         the top and a partition
Outlines                 those of the 1.0 GHz levels
Hit latency              11 cycles, as the base revision
======================== ===============================================================

The interface delays stay in ps because the wires and logic outside the block
do not become faster with its clock. The SRAM powers are those of section 7
scaled with the clock.

13.2 Path classes
-----------------

Every class of path was taken from the worst path that the class has in the
release 1.2 databases. The tables give its slack at 1.0 GHz with the 1.0 GHz
constraints (column 1.0) and at 0.909 ns with the grade's constraints
(column 0.909), in ps at SS. Cells
include every repeater and, at the top, the clock-to-output and setup arcs of
the partition views. Wire is the interconnect alone. Launch is the arrival at
the startpoint, which is the clock latency for a register and the input delay
above the mean clock arrival for a port.

The classes of the partitions are listed in the following table.

============================== ====== ===== ==== ====== ====== ==========================================
Class                          1.0    Cells Wire Launch 0.909  Closure
============================== ====== ===== ==== ====== ====== ==========================================
bank S8 loop from the tag      +116.7 679.7 9.9  309.2  +25.7  SLVT and sizing on the tag and gen
read registers (s8_tag_word                                    compare, since section 9.4 asks for
to the miss order)                                             30 ps
bank S8 loop from the lookup   +49.5  791.0 8.8  283.8  -41.5  SLVT and sizing on the fill-buffer
word (s8_word to lookup_busy)                                  match and allocation (section 13.8)
bank S8 word to fill-buffer    +56.8  741.8 14.2 295.2  -34.2  as the row above
flops
bank port arbiter              +165.4 617.1 19.6 320.3  +74.4  none needed
(arrival_entry to entry_state)
bank fill steps to tag SRAM    +60.0  715.9 22.3 300.6  -31.0  SLVT and sizing on the tag_set select,
(tag_set to ce_in)                                             registers placed at the SRAM pins
bank data read (data SRAM to   +575.9 64.0  1.3  465.7  +484.9 none needed
ret_data)
bank return out (ret_lane)     +54.1  69.6  0.3  285.2  +31.4  none needed
bank lookup input              +16.4  156.1 6.4  939.1  -6.4   sizing behind the pins (section 13.8)
(lookup_valid to lookup_busy)
bank fill input (fill_data to  +17.9  171.9 15.4 839.1  -14.0  buffer tree of fill_valid and the
entry_data)                                                    entry enables sized up
bank grant input (ret_grant    +28.0  221.9 20.6 839.1  -3.9   SLVT on the grant cone
to entry_state)
bank root gate (wake to ENA)   +22.7  81.3  2.4  839.1  -9.2   wake budget kept (section 13.4)
bank scan out                  +328.4 69.5  1.5  309.7  +278.4 none needed
walker address path (sum_base  +19.4  823.0 2.5  261.4  -71.6  SLVT and sizing on the pbase + offset
to lane_addr)                                                  adder
walker MMU input (mmu_rsp_id   +26.7  255.5 9.8  777.0  -64.3  the id compare and the paddr enables in
to paddr)                                                      SLVT, the hold buffer kept and the
                                                               paddr leaf balanced
walker MMU output              +164.4 121.3 0.8  260.5  +73.4  none needed
walker sequencer input         +90.9  351.2 13.5 627.0  -0.1   sizing on the skid enables
(seq_req_valid to skid_index)
walker lane_grant input        +69.8  261.5 7.6  726.9  +28.8  none needed
walker register input (cfg_req +16.0  237.5 5.2  827.0  -15.8  sizing on the command register enables
to command_data)
walker root gate               +106.0 220.6 7.5  627.0  +15.0  section 13.4
(seq_req_valid to ENA)
walker scan out                +360.9 54.3  0.2  281.6  +310.9 none needed
============================== ====== ===== ==== ====== ====== ==========================================

The classes of the top are listed in the following table.

============================== ====== ===== ==== ====== ====== ==========================================
Class                          1.0    Cells Wire Launch 0.909  Closure
============================== ====== ===== ==== ====== ====== ==========================================
MMU input to the walker        +12.4  46.0  30.9 899.2  -78.6  walker closed at its 600 ps budget,
(mmu_rsp_id[3])                                                top clock tree of SLVT buffers
                                                               (section 13.9)
L2 fill in (l2_fill_valid to   +27.5  154.3 61.2 949.2  -63.5  L2 nets planned over the bank row, fill
the fill clock gate)                                           clock gates in SLVT behind delay
                                                               buffers (section 13.9)
S10 grant (u_bank3 ret_lane to +66.2  403.4 44.0 555.2  -24.8  return crossbar beside the walker
u_bank0 ret_grant)                                             (section 6.3), grant logic in SLVT
S10 data (u_bank0 ret_answer   +90.5  595.1 43.0 565.6  -0.5   return buses on M6 and M7 with
to desc_ret_data)                                              repeaters at the spacing of section 13.6
fill distribution (u_fill to   +68.6  508.6 36.9 500.3  -22.4  fill bus on M7 with SLVT repeaters at
u_bank0 fill_data)                                             the spacing of section 13.6
bank-to-walker handshake       +82.8  305.2 43.8 569.5  -8.2   lookup_ready of u_bank3 on M7, the
(u_bank3 lookup_ready to                                       arbitration in SLVT beside the walker
lane_grant[1])
S5 (u_walker lane_valid to     +91.0  487.2 31.0 549.3  -0.0   lane buses on M7 (section 13.3)
u_bank2 lookup_addr)
sequencer input to the walker  +82.2  18.8  3.7  799.2  -8.8   walker closed at its 450 ps budget
scan input to the partitions   +25.5  219.1 40.1 849.2  -24.5  scan_in repeaters on M7 from the east
(scan_in[0] to u_bank0)                                        pins at the spacing of section 13.6
partition scan out (u_bank0    +131.2 136.3 55.1 596.6  +81.2  none needed
to scan_out[0])
L2 request out                 +96.9  245.7 11.1 515.4  +5.9   none needed, watched
descriptor return out          +105.8 311.3 18.3 483.9  +14.8  none needed, watched
wake to the banks              +119.0 398.8 42.0 496.8  +28.0  none needed
core root gate                 +194.4 328.9 6.8  484.3  +103.4 none needed
crossings clk_reg to clk       +755.7 86.8  2.5  400.1  +664.7 none needed
============================== ====== ===== ==== ====== ====== ==========================================

The run record dcw_top final-8, made on an earlier layout of release 1.1,
gave +27.2 ps for the L2 fill in, +25.7 ps for the return crossbar and +51.0
ps for S5, which are -63.7, -65.2 and -39.9 ps at 0.909 ns. The release 1.2
layout keeps the L2 figure and has more slack on the other two. The final
timing report of the release 1.2 bank gives the S8 loop from the tag read
registers as +99.7 ps with the layout's own extraction, which is +8.8 ps at
0.909 ns. That figure does not include the S8 paths from the lookup word,
which are the bank's worst at the grade.

The L2 fill in and the fill distribution are two cycles of one route from
the L2 pins to the banks, with -63.5 and -22.4 ps at 0.909 ns. Moving the
fill register towards the L2 pins only trades slack between them, so the
worst of the two ends near -43 ps unless the fill gate enables and the
wires become faster as well. The grade's top makes both faster (section
13.9).

The main work of the grade is therefore the walker's address path and MMU
input, the bank's S8 loop from the lookup word, and the top's L2 fill in.
The reg-to-reg classes lose the whole 90.9 ps. A partition port class loses
only the change of its inside share, such as 22.7 ps for a budget of 0.75
of the period.

13.3 Partition port budgets
---------------------------

The budgets of section 9.2 are derived again for 909 ps. A budget between a
partition and the top's own logic and wires keeps its 1.0 GHz fraction of
the period (0.75, 0.65, 0.60 or 0.55), so the partition and the top lose time
in proportion. The walker's ports that the top passes through from the
sequencer and the MMU keep 450, 500 and 600 ps, because they hold the
interface delays of section 13.1 and the top's wire, neither of which
shrinks. Scan has 45% of the period. The budgets in func mode are given in
the following table, where the last column is the slack of the released
partition at the budget.

========= ============================= ======= ======== =========== =================== ========
Partition Ports                         In (ps) Out (ps) Inside (ps) Derivation          Released
========= ============================= ======= ======== =========== =================== ========
walker    ``seq_req_`` inputs           450              459         400 + 50 of top     -0.1
                                                                     wire, kept
walker    seq_req_ready                         500      409         450 + 50, kept      +173.0
walker    ``mmu_`` inputs               600              309         500 + 100, kept     -64.3
walker    ``mmu_`` outputs                      600      309         500 + 100, kept     +73.4
walker    ``lane_`` outputs                     682      227         0.75 x 909          +39.5
walker    lane_grant                    500              409         0.55 x 909          +28.8
walker    ``cfg_`` inputs, wake         591              318         0.65 x 909          -15.8
walker    cfg_ack, cfg_rdata, flush_req         682      227         0.75 x 909          +38.0
walker    bank_busy, ans_late           545              364         0.60 x 909          +9.9
bank      ``lookup_`` inputs            682              227         0.75 x 909          -6.4
bank      lookup_ready, lookup_busy,            682      227         0.75 x 909          +29.3
          ``ret_``, ``miss_``, ret_late
bank      ret_grant, miss_grant         591              318         0.65 x 909          -3.9
bank      ``fill_``                     591              318         0.65 x 909          -14.0
bank      flush                         545              364         0.60 x 909          +20.3
bank      wake                          591              318         0.65 x 909          -9.2
both      rst_n                         545              364         0.60 x 909
both      scan_in, scan_en, scan_out    409      409     500         0.45 x 909          +275.1
========= ============================= ======= ======== =========== =================== ========

The pass-through ports take their whole loss of 91 ps inside the walker,
which leaves the walker's MMU input 309 ps. The walker keeps 450, 500 and
600 ps as the grade's constraints have them, and no time moves between the
walker and the top. The figures of section 13.2 put the top's part of the
MMU input 14.3 ps over its 100 ps and that of the sequencer input 8.7 ps
over its 50 ps, because the walker's registers see the clock earlier than
the top's mean arrival, which neither level's budget counts. The grade
moves no budget for it. Its top builds the clock tree of SLVT buffers, which
shortens the tree and with it the derated difference between arrivals
(section 13.9), and sign-off checks the skew at the port registers. The grade's
walker closed at these budgets and passed sign-off, and the routed top meets
both paths in the flow report (sections 13.8 and 13.9).

In shift mode every port of a partition has 45% of the 10 ns period, as at
1.0 GHz. Shift runs at 10 ns in both grades, so the sign-off configurations
of the grade's partitions use the shift constraints of the 1.0 GHz
partitions.

The S5 budget of section 9.3 becomes that of the following table.

============== ==== ===============================================
Item           ps   Derivation
============== ==== ===============================================
Period         909
Walker share   -227 clock to ``lane_`` pins, 0.25 x 909
Bank share     -227 ``lookup_`` pins to the lookup register
Uncertainty    -30  setup
OCV            -53  5% of 1,068 ps of launch clock and data (estimate)
Top share      372
Wire           -148 390 um at 0.38 ps per um on M7 (estimate, 13.6)
Left for logic 224  arbitration and the 4:1 lane multiplexer
============== ==== ===============================================

The OCV term is taken from the released S5 at the grade, which has 549.3 ps
of launch latency and 518.2 ps of cells and wire. It credits none of the
launch clock as common with the capture clock, so the sign-off analysis,
which removes the common part, can only give more. The released S5 has 0.0
ps at 0.909 ns, because the partitions use less than their shares. The
walker's lane outputs keep +39.5 ps and the bank's lookup inputs miss by 6.4
ps at their budgets.

13.4 Root-gate enables
----------------------

The walker's enable from seq_req_valid keeps its 450 ps input delay in ps,
so the whole loss of 91 ps comes out of the room for the enable logic. The
insertion budget below the walker's root gate stays 100 ps at SS. Of the 909
ps period, 450 ps of input delay, 30 ps of uncertainty, the 100 ps of
insertion and about 50 ps of gate setup leave about 279 ps for the enable
logic, against 370 ps at 1.0 GHz.

The released walker uses 228 ps from the port to the gate's enable (220.6 ps
of cells and 7.5 ps of wire) and has +15.0 ps at 0.909 ns. Its tree has three
buffers below the gate, 89.4 ps at SS. With that insertion the gate's setup
and derate take about 97 ps, not the 50 ps allowed. Counted from the budget,
the margin is +4.4 ps (estimate), because a tree at the full 100 ps takes
10.6 ps more than the released one. Every ps of insertion above 100 ps comes
off that margin as well. The grade's walker passed sign-off, its clock gating
check included. On its first layout the project's clock port check read
122.3 ps at SS from the grade walker's root gate to its port registers,
because the tree builder had put a branch level and leaves behind leaves
under its root buffer. The root level script of section 9.4 now takes a
setting (CTS_ROOT_BRANCHES = collapse, now in both walkers' configurations)
that moves every buffer below the second level up to the first level's
nets, and the check reads 86.6 ps at SS and 60.3 ps at FF (run record
dcw_walker_f1100 root-1).

The bank's gating check times the whole insertion below its gate against the
wake budget. Its figures at SS are given in the following table with the
layout and the run that each comes from.

=============================== ======== ====== ===================================================
Layout                          Period   Slack  Run
=============================== ======== ====== ===================================================
routed bank before release 1.1  1.0 ns   +35.0  section 9.4, a layout that no run record keeps
release 1.2 sign-off database   1.0 ns   +22.7  static analysis of section 13, signoff clean-7
release 1.2 sign-off database   0.909 ns -9.2   the same analysis with the grade's constraints
dcw_bank_f1100                  0.909 ns pass   sign-off, run record dcw_bank_f1100-final-1
=============================== ======== ====== ===================================================

The grade keeps the wake budget at 0.65 of the period (591 ps) in the bank's
constraints, so no budget moves between the bank and the top, and the tree
below the gate is built as in the 1.0 GHz bank. The grade's bank was closed
with that budget and passed sign-off. The top's wake path keeps +28.0 ps at
0.909 ns in the analysis of section 13.2.

13.5 Power grid
---------------

The released bank drops 1.411% on VDD and 1.360% on VSS in the release 1.2
sign-off, at the 5.4 um strap pitch. The voltage maps of that analysis place
the worst nodes at the tag SRAMs, and the worst standard cell drops only 2.1
mV (0.30%). The drops at the tag SRAMs are listed in the following table.

============ ============== =========== ========== ==========
Tag SRAM     Middle x (um)  Rail        Strap x    Drop (mV)
============ ============== =========== ========== ==========
ways 0 and 1 40.57          VDD         39.37      9.87, 9.71
ways 0 and 1 40.57          VSS         39.18      9.52, 9.43
ways 2 and 3 60.66          VDD         60.97      7.76, 7.62
ways 2 and 3 60.66          VSS         60.78      6.48, 6.32
============ ============== =========== ========== ==========

A tag SRAM is 6.08 um wide, so at 5.4 um exactly one M5 strap of each rail
crosses it and picks up all of its M4 supply pins. About 2 mV of the drop
lies in the straps, rails and vias that also feed the logic, and the rest,
some 6 to 8 mV, lies in the M4 pins of the tag SRAM and the one strap above
it. The drop grows with the strap's distance from the SRAM's middle, from
6.5 mV at 0.12 um to 9.9 mV at 1.2 um. At the grade's power every drop
rises by 10%, so the 5.4 um pitch would give about 1.55% on VDD (estimate).

The grade's bank therefore moves its M5 and M6 straps to a pitch of 4.32 um.
From the pitch and offset the straps over the tag SRAMs were estimated to
give 1.1 to 1.4% on VDD and 1.50 to 1.55% on VSS at grade power, because the
one VSS strap of ways 2 and 3 lands 1.20 um from the middle. On that
estimate the plan proposed an M5 strap of each rail centred on every tag
SRAM. The grade's bank was built at the 4.32 um pitch (the PDN_STRAP_PITCH
setting of its layout) without those straps. Its sign-off read 0.95% on VDD
and 1.30% on VSS (static drop, the sign-off ir check in the dcw_bank_f1100
sign-off run of 2026-12-24), against 1.5%, so the centred straps were not
needed.

At the 4.32 um pitch with the 1.0 GHz offset, the VDD strap 13 stands just
inside the pin edge of tag ways 2 and 3, and its grid vias to the SRAMs' M4
rails stood 38 nm from the signal pins on the same rows, against the deck's
40 nm end-to-end spacing (22 markers in the top's sign-off). The bank's
final stage takes out each grid via within 48 nm of an SRAM signal pin, 24
vias, and each rail keeps the via of strap 14 (run record dcw_bank_f1100
drc-1). The bank's sign-off then read 1.27% on VDD and 1.30% on VSS, the
worst VDD node now between the pin edge and strap 14 of way 3.

The released walker drops 0.52% on VDD and 0.55% on VSS. At the grade's
power that is about 0.61% (estimate), so its 5.4 um pitch stays. The
released top drops 1.02% and 1.15%, about 1.13% and 1.26% at grade power
(estimate) before the leakage of the grade's SLVT cells. The top's own
figures come from the grade top's sign-off and are recorded in the run
record dcw_top_f1100-grt-1 and the README. With the estimate for the top,
the sums per rail of the top and the bank are about 2.1% on VDD and 2.6% on
VSS, within 3%. Each level is held to 1.5%, which bounds every sum to 3%,
and the project's drop-sum check adds the measured figures.

13.6 Top long buses
-------------------

The long buses of the top are the 512-bit fill distribution, the four 256-bit
returns, the bank-to-walker handshake and the scan outputs. The layer data of
the top and the SS Liberty give the wire delay per length in the following
table, for a repeater at the spacing that gives the least delay.

===== =========== ============ ========== ========== =================
Layer R (ohm/um)  C (fF/um)    Repeater   Spacing    Delay (ps per um)
===== =========== ============ ========== ========== =================
M4    20.3        0.189        BUFx4 SLVT 125 um     0.58
M6    11.9        0.176        BUFx8 SLVT 170 um     0.37
M7    12.5        0.147        BUFx4 RVT  225 um     0.56
M7    12.5        0.147        BUFx8 SLVT 180 um     0.34
===== =========== ============ ========== ========== =================

These rates are estimates from a lumped model of the buffer (BUFx8 SLVT with
about 22 ps intrinsic delay and 0.56 kohm of drive at SS, BUFx4 RVT with 34
ps and 1.6 kohm). Below about 100 um the wire adds less than 10 ps on any
layer, so slew and not delay sets the spacing there. The plan for the buses
is given in the following table.

=================== ======= =========================================================
Bus                 Layers  Registers and repeaters
=================== ======= =========================================================
``fill_`` (515)     M7, M6  u_fill under the L2 pins above u_bank1 and u_bank2, BUFx8
                            SLVT repeaters every 120 to 180 um along the bank row
``ret_`` (4 x 268)  M6, M7  return crossbar beside the walker, desc_ret registers along
                            the south edge, one repeater row at the middle of the band
lookup_ready, busy  M7      from u_bank3 to the arbitration beside the walker, one BUFx8
and lane_grant              SLVT at about 180 um
``lane_`` to banks  M7      repeaters every 180 um, so two on the 390 um of S5
scan outputs        M6      repeaters every 170 um from the bank pins to the east edge
=================== ======= =========================================================

The repeaters stand in the channels between the banks and in the band of
section 6.4. Of this plan, the grade's layout scripts place the 568 L2 nets
(a port buffer under each pin in the north strip, a drop buffer under it at
the top of the band, and the M7 wire over the bank between them kept from
repair) and the enable tree of l2_fill_valid (section 13.9). The other buses
closed with the repair's repeaters and are not planned by script in release
1.3. In release 1.2 the top's repair placed 13,665 buffers among the
20,834 own cells (13,518 of 20,664 in release 1.1): 5,381 rebuffers, 5,362
slew buffers, 1,211 hold buffers, 467 length buffers, 953 port buffers and
286 clock buffers. The release 1.2 sign-off gives the top's own cells 8.46 mW
at TT in the workload (5.80 mW combinational, 1.49 mW sequential and 1.17 mW
of clock) and a routed wire length of 831,132 um, of which 81,310 um are on
M7. The grade's figures are recorded in the run record dcw_top_f1100-grt-1.

The SLVT repeaters and cones of the grade count against the 35% share of
section 1.2, which the project's SLVT share check measures on every grade
level. Their leakage is the same in the busy and the idle windows, so the
idle power check runs on every grade level with the grade's own cells.

13.7 ECO readiness
------------------

Section 9.4 keeps 30 ps of setup slack on the S8 loop for the ECO's term.
The final report of the bank's layout flow gives the S8 loop slack, and the
grade's routed bank has +86.0 ps at SS there.

The ECO stage of section 12.3 was run as a trial on the grade's routed bank,
with the grade's bank constraints. The trial is not a sign-off level. Its
figures are given in the following table, from the layout flow's reports at
SS (run record dcw_bank_f1100-final-1).

=========================== ===================
Item                        Trial
=========================== ===================
cells added                 38, 4 of them flops
cells removed               2
setup after routing         -92.6 ps
setup after the ECO repair  +6.5 ps
S8 loop after the ECO       +73.6 ps
=========================== ===================

The grade's bank can therefore take the ECO in place by the ECO stage, as far
as the flow's figures show. The trial is not signed off. A trial that fails
stands as a miss with its figure, and a rebuild with the ECO's RTL does not
take its place.

13.8 Partition results
----------------------

The results of the grade's partitions are given in the following table.
Flow figures come from the layout flow's own reports at SS, and sign-off
figures from the sign-off command with its own extraction.

========================== ======== ========== ========= ========================================
Level and step             Source   Setup (ps) Hold (ps) Note
========================== ======== ========== ========= ========================================
dcw_walker_f1100, routed   flow     +7.5
dcw_walker_f1100           sign-off +10.5      +11.1     PASS at every check
dcw_bank_f1100, first      flow     +2.1
dcw_bank_f1100, first      sign-off -0.55                lookup_valid to lookup_busy
dcw_bank_f1100, margin     flow     +10.4                S8 loop +86.0 ps
dcw_bank_f1100, margin     sign-off pass                 run record dcw_bank_f1100-final-1
dcw_walker_f1100, root     flow     +9.4       +12.1     run record dcw_walker_f1100-root-1
dcw_walker_f1100, root     sign-off +13.7      +10.9     PASS, root gate to port registers 86.6 ps
dcw_bank_f1100, vias       sign-off +9.7       +10.0     PASS, run record dcw_bank_f1100-drc-1
========================== ======== ========== ========= ========================================

Sign-off's extraction read the first routed bank 2.6 ps worse than the
flow's, which left its lookup input from lookup_valid to lookup_busy 0.55 ps
short. The route repair of the grade's bank now keeps 10 ps of setup in hand
(ROUTE_SETUP_MARGIN 10), and the bank built with it passed sign-off.

lookup_busy ends both the lookup input and the S8 path from the lookup word,
so the plan gives it no placement of its own, and both classes close in
their logic. The walker's lane registers stay where the lane outputs need
them, and the address path closes in the adder.

13.9 Top closure
----------------

The top's closure attempts are given in the following table, with the worst
setup slack at SS from the layout flow at global route unless stated
(run record dcw_top_f1100-grt-1).

======= ================================================================ ==========================
Attempt Change                                                           Setup (ps)
======= ================================================================ ==========================
none    no plan of the L2 nets                                           -103.4
1       L2 nets planned straight over the bank row, fill clock gates on  -78.5
        SLVT
2       top clock tree of SLVT buffers                                   -56.9
3       fill clock gates take the edge through two delay buffers, late   -21.4
        partition clock pins moved up the tree
3       as above with three delay buffers                                -8.7, routed +3.5
3       the same settings on the bank built with its margin              -39.1, stopped at the
                                                                         route gate
4       l2_fill_valid's enable tree planned, with three delay buffers    -9.5, routed +10.8
5       as 4 with two delay buffers, for the port registers' skew        -15.6, routed +12.5
6       as 5 on the walker with its collapsed root level and the bank    +2.6, routed +19.3
        with its grid vias cleared; cells other than repeaters moved
        out of the channels before detailed placement
7       as 6 after the register port change, each fill clock gate with   -9.7, routed +19.6
        two delay buffers less those that put its latest register more
        than 36 ps after the port registers' mean
======= ================================================================ ==========================

The first run failed from l2_fill_valid to the enables of the 86 fill clock
gates. The L2 fill bits ran down the channels beside u_bank1 and u_bank2
through up to ten repair buffers. Attempt 1 plans each L2 net straight over
the bank row, with a port buffer in the north strip and a drop buffer at
the top of the band, and keeps the wire between them from the repair.
Attempt 2 builds the top's tree of SLVT buffers, since every port budget
counts from one register's late arrival against another's early one. Attempt
3 brings the fill clock gates' clock later, closer to that of their
registers. On the bank built with its 10 ps margin, its settings stopped at
the route gate with the MMU outputs behind hold buffers.

Attempt 4 plans the enable tree of l2_fill_valid as one drop buffer and a
branch buffer for each run of at most 20 loads, with the three delay
buffers. The routed top had +10.8 ps of setup at SS and +16.2 ps of hold at
FF in the flow report, but sign-off's port skew check failed on it. The
fill register's flops are port registers, which must take the edge within
5% of the period (45.5 ps) of the mean arrival, and the three buffers put
them 54.7 ps after it. Attempt 5 keeps two delay buffers. Its routed top has
+12.5 ps of setup at SS and +16.7 ps of hold at FF, and the port registers
spread 32.8 ps at SS. Its sign-off failed drc on the bank's grid vias
(section 13.5).

Attempt 6 takes the new walker and bank. Its first layout put three fill
data registers into the channel between banks 2 and 3: global placement
had left them overlapping bank 2, and legalisation moved them to the
nearest free sites. The grade's top now moves each cell other than a
repeater out of the channels before detailed placement. Its routed top has
+19.3 ps of setup at SS and +16.9 ps of hold at FF in the flow, and flat
timing reads +12.0 ps of setup at SS and +12.2 ps of hold at FF. The
sign-off result is in the run record dcw_top_f1100-grt-1.

Attempt 7 follows the register port change (sections 2.2 and 5.3). With
attempt 6's settings, sign-off's port skew check read the registers of one
fill clock gate 48.8 ps after the port registers' mean arrival at SS, over
its 45.5 ps (run record regport-1). The tree reaches the 86 fill clock gates up
to 18 ps apart, so two buffers on every gate put the registers of the
latest gates over the limit. Each gate now takes two buffers and gives up
the one next to it, round by round, while its latest register lies more
than 36 ps after the mean by the placement estimate: 17 gates keep one
buffer and 69 keep two. The routed top has +19.6 ps of setup at SS and
+15.7 ps of hold at FF in the flow's report, and the project's clock port
check reads its port registers 35.9 ps after the mean at most at SS (run
record dcw_top_f1100-skew-1). The clean make signoff of 7b6c85d gave the
grade top SIGNOFF PASS with a port skew of 40.5 ps at SS (run record
signoff-clean-10).

13.10 Classes that do not close
-------------------------------

A class inside a partition that implementation cannot close can get a
cycle-exact RTL patch, which make applies to a copy of the base RTL and
which moves no logic across the pins that the grade keeps. The S8 loop stays
in one cycle, and the locked testbench passes unchanged on the patched RTL
and its netlists. A class that misses after three well-founded attempts
stands pending with its best figure and cause, and the release goes on from
the best routed database.

The spare pipeline cycle of section 3.1 is not taken in release 1.3, for
any class. It changes what the sequencer sees, and the locked testbench
checks the base cycles. Taking it is a change of the interface, not an
implementation fix, and it is the step after this release for a class that
stays short.
