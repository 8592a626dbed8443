=================================
Tekoa-DCW interface specification
=================================

Tekoa-DCW takes descriptor requests from the shader sequencer and returns one
256-bit descriptor for every used lane. It translates set bases through the
GPU MMU, fetches missing lines from L2 and is configured through a register
port on its own clock. All ports except the register port and scan chain 12
are synchronous to clk.

1 Ports
=======

The ports of dcw_top are listed in the following table. Budgets are port
delays counted from the mean clock arrival at the port registers, in func
mode. An input budget is the time used outside the block before the pin, and
an output budget the time needed outside after the pin. Inputs are driven by
BUFx2_ASAP7_75t_R and outputs drive 5 fF. In shift mode every port has 45% of
the 10 ns period.

=============== === ===== ======= ====== ===============================================
Port            Dir Width Clock   Budget Contents
=============== === ===== ======= ====== ===============================================
clk             in  1                    core clock, 1.0 GHz
rst_n           in  1     async          core reset, active low, asserted asynchronously
seq_req_valid   in  1     clk     400 ps request valid
seq_req_ready   out 1     clk     450 ps request can be accepted, from a flop
seq_req_id      in  6     clk     400 ps request id, returned with each descriptor
seq_req_bind    in  1     clk     400 ps bind point
seq_req_set     in  3     clk     400 ps set
seq_req_binding in  4     clk     400 ps binding
seq_req_mask    in  4     clk     400 ps bit l marks lane l as used
seq_req_index   in  64    clk     400 ps array index of lane l in bits 16l+15:16l
desc_ret_valid  out 4     clk     450 ps bit l marks a descriptor on lane l
desc_ret_id     out 24    clk     450 ps request id of lane l in bits 6l+5:6l
desc_ret_status out 8     clk     450 ps status of lane l in bits 2l+1:2l
desc_ret_data   out 1024  clk     450 ps descriptor of lane l in bits 256l+255:256l
mmu_req_valid   out 1     clk     500 ps translation request valid
mmu_req_ready   in  1     clk     500 ps MMU takes the request
mmu_req_id      out 4     clk     500 ps pointer index p = {bind, set}
mmu_req_vaddr   out 44    clk     500 ps virtual base, address bits 48:5
mmu_rsp_valid   in  1     clk     500 ps translation response valid
mmu_rsp_ready   out 1     clk     500 ps 1 except in reset
mmu_rsp_id      in  4     clk     500 ps pointer index of the request
mmu_rsp_paddr   in  46    clk     500 ps physical base, address bits 50:5
mmu_rsp_fault   in  1     clk     500 ps translation failed
l2_req_valid    out 1     clk     500 ps one-cycle pulse per line request
l2_req_id       out 4     clk     500 ps {bank, fill-buffer entry}
l2_req_addr     out 45    clk     500 ps line address, bits 50:6
l2_req_credit   in  1     clk     550 ps one-cycle pulse, returns one credit
l2_fill_valid   in  1     clk     550 ps one-cycle pulse per line
l2_fill_id      in  4     clk     550 ps l2_req_id of the request being filled
l2_fill_data    in  512   clk     550 ps the line, byte k in bits 8k+7:8k
clk_reg         in  1                    register clock, 50 MHz
rst_reg_n       in  1     async          register-side reset, active low
reg_req         in  1     clk_reg 9 ns   access request
reg_ack         out 1     clk_reg 9 ns   access acknowledge
reg_we          in  1     clk_reg 9 ns   1 for a write
reg_addr        in  12    clk_reg 9 ns   word address
reg_wdata       in  32    clk_reg 9 ns   write data
reg_rdata       out 32    clk_reg 9 ns   read data
scan_en         in  1     both    45%    0 in func mode, 1 in shift mode
scan_in         in  13    both    45%    chain i on bit i
scan_out        out 13    both    45%    chain i on bit i
=============== === ===== ======= ====== ===============================================

The register port budgets are 45% of its 20 ns period. The scan ports keep 45%
of the period in both modes. Chain 12 is clocked by clk_reg and the other
chains by clk. The allocation of chains to levels and the pin edges are given
in the specification, sections 8 and 6.5.

2 Sequencer request and descriptor return
=========================================

2.1 Requests
------------

A request is accepted at a rising edge of clk at which seq_req_valid and
seq_req_ready are both 1. seq_req_ready comes from a flop and does not depend
on seq_req_valid in the same cycle. The sequencer need not hold a request that
has not been accepted. Every accepted request is carried through to its
returns, unless a core reset intervenes.

Lane l is used when seq_req_mask[l] is 1 and then takes its index from
seq_req_index[16l+15:16l]. All lanes of a request use the same bind point, set
and binding. A request with mask 0 is accepted and returns nothing. It leaves
the pipeline after S4 and never holds the lane register.

An accepted request goes into S1 when S1 is empty or moves on in that cycle,
and into the request skid register otherwise. S1 holds in a stall and in a
cycle that a register access takes from the layout SRAM (specification,
section 3.2).

seq_req_ready is 0 in the following cases:

* in every cycle in which the walker is in reset (section 7.1),
* while the request skid register holds a request,
* from the cycle after the start of a drain for a generation wrap or a CTRL
  clear until the cycle after its flush_req (specification, section 4.6),
* for one cycle after each ans_late pulse (section 6.12).

2.2 Status and address
----------------------

Each used lane returns one of the status codes given in the following table.

==== ======= ================================================= ==============
Code Name    Meaning                                           Data
==== ======= ================================================= ==============
0    OK      descriptor from the cache or from L2              the descriptor
1    range   index at or beyond count                          0
2    unbound binding type is 0                                 0
3    no set  pointer empty, translating from empty, or faulted 0
==== ======= ================================================= ==============

The checks are made in the order 3, 2, 1, and the first that fails sets the
status. A lane with a status other than 0 makes no cache access. The address
of a lane with status 0 and the fields that select its bank are given in the
specification, sections 2.1 and 2.4. The descriptor of half h of a line is
bits 256h+255:256h of its l2_fill_data.

2.3 Returns
-----------

Every used lane returns one descriptor on the return lane of the same index,
with desc_ret_valid[l] at 1 for one cycle and id, status and data in their
fields of that lane. desc_ret has no ready, and the sequencer takes every
return. Descriptors of one request can come back in different cycles.

On each return lane, hits and errors come back in request order. Misses,
merged lookups and replayed lookups come back later through the answer path
and can be passed by later hits on the same lane. The block does not interpret
ids. A sequencer that needs to tell returns apart must not reuse an id while a
descriptor of it is outstanding.

2.4 Latency
-----------

A request accepted at the edge that ends cycle a has the descriptors of its
hits and errors valid at the ports in cycle a + 11 when it meets no stall. The
limit for such hits is 12 cycles. Misses have no fixed latency.

A hit or error on lane l returns in cycle g + 6, where g is the cycle in which
the request crossbar grants the lane (S5). The request enters the lane
register in cycle E, which is a + 5 when nothing stalls it, and the grants
follow from E by these rules:

* an error lane is granted in cycle E,
* a lane with status 0 whose bank is named by n lower used lanes of the same
  request with status 0 is granted in the (n + 1)-th cycle, counted from E,
  in which the lookup input of that bank is free,
* the request leaves the lane register in the cycle of its last grant.

These rules are exact. The lookup input of a bank is held while a fill holds
it (specification, section 4.2) and while its replay queue holds a lookup.
The request reaches the lane register by the pipeline rules of the
specification, section 3.2. The latest E is the first cycle that meets both
of the following conditions:

* it follows the last grant of the request ahead,
* E - a - 5 is at least the number of cycles from a to E - 1 in which the lane
  register holds an earlier request for the second or a later cycle, plus the
  cycles in that range in which a register access took the layout SRAM.

The design can return a stalled request earlier than this latest cycle,
because a cycle in which the lane register holds a request delays the
requests behind it only while a request waits in the lane skid register. The
reference model (specification, section 11.1) gives the exact cycle. The
latency is exact in the cases given in the following table.

========================================== ========================================
Case                                       Latency of the hits and errors
========================================== ========================================
no stall                                   11 cycles
n used lanes of one request on one bank,   11, 12, ... 10 + n cycles in lane order
no other stall
a lane whose bank input is held for k      11 + k cycles
cycles from cycle a + 5, no other stall
a request accepted in the cycle after one  10 + m cycles
that stays m cycles in the lane register,
no other stall
========================================== ========================================

Lanes on other banks are not delayed by a conflict among the lanes of one
bank, but the whole request stays in the lane register until its last lane is
granted. For example, a request with all four lanes on bank 0 returns them in
cycles 11, 12, 13 and 14, and a request accepted one cycle later that meets no
other stall returns its hits in cycle 15, with a latency of 14.

In the base revision a fill holds the lookup input of its bank for two
consecutive cycles. For a fill on l2_fill in cycle f these are cycles f + 3
and f + 4, or the next two cycles after an earlier fill to the same bank has
held its own. A lane that is first offered in the first of them waits two
cycles, and one offered in the second waits one.

In the ECO and metal ECO revisions a fill holds the two cycles after it wins
the port, by the rule of the specification, section 12.1. A fill with a free
entry lets lookups pass for four cycles in the ECO revision and for eight in
the metal ECO revision, and a fill queued behind another counts them from the
end of the slots of the fill ahead. A waiting fill wins at once, as in the
base revision, in a cycle after which no fill-buffer entry will be free, as
the specification, section 12.1, defines it. An entry whose last answer moves
into an empty answer register in a cycle counts as free after that cycle, so
a fill that the arbiter first sees in that cycle, with every other entry in
use, waits its four or eight cycles.

The held cycles of the three revisions are given in the following table for
fills to one bank on l2_fill from cycle f. Each fill finds a free entry,
except in the last row, where no entry will be free after cycle f + 2, in
which the arbiter first sees the fill.

========================== ============= =============== ===============
Fills on l2_fill           Base          ECO             Metal ECO
========================== ============= =============== ===============
one in cycle f             f + 3, f + 4  f + 7, f + 8    f + 11, f + 12
two in cycles f and f + 1  f + 3, f + 4, f + 7, f + 8,   f + 11, f + 12,
                           f + 5, f + 6  f + 13, f + 14  f + 21, f + 22
three in cycles f to f + 2 f + 3, f + 4, f + 7, f + 8,   f + 11, f + 12,
                           f + 5, f + 6, f + 13, f + 14, f + 21, f + 22,
                           f + 7, f + 8  f + 19, f + 20  f + 31, f + 32
one in cycle f, none free  f + 3, f + 4  f + 3, f + 4    f + 3, f + 4
========================== ============= =============== ===============

With every lane of every request on its own bank and every lookup a hit, the
block accepts one request per cycle and returns four descriptors per cycle.

ans_late bubbles, drains and the reset do not add to the latency of accepted
requests, because they act only through seq_req_ready.

3 MMU port
==========

A write to PTR_HI of pointer p sends one translation request with mmu_req_id =
p and mmu_req_vaddr = the new virtual base. mmu_req_valid stays at 1, with the
fields stable, until mmu_req_ready is 1 at a clock edge. The register port
runs one access at a time, so at most one translation is outstanding.
mmu_rsp_ready is 0 in every cycle in which the walker is in reset and 1
otherwise.

A response is taken at an edge at which mmu_rsp_valid and mmu_rsp_ready are
both 1. Its id must be that of the outstanding translation. With mmu_rsp_fault
at 1 the pointer becomes faulted and keeps its pbase and gen. Otherwise
mmu_rsp_paddr becomes the new pbase at the commit. Only a response with the
id of the outstanding translation is used. Any other response is taken, since
mmu_rsp_ready is 1, and dropped. The MMU may take any number of cycles, and
requests to the set use the old binding meanwhile.

4 L2 port
=========

4.1 Line requests and credits
-----------------------------

l2_req_valid is a one-cycle pulse, at most one per cycle, with l2_req_id =
{bank, entry} and l2_req_addr = {tag, set, bank}, the line address. The block
sends a request only while it holds a credit. It has L2_CREDITS = 8 credits
after a core reset, spends one per request and regains one per l2_req_credit
pulse. A request and a credit in the same cycle leave the count unchanged.
The requests of one bank are at least two cycles apart. A credit returned in
cycle c can be spent from cycle c + 1, so a request that waited for it leaves
on l2_req in cycle c + 3 at the earliest.

L2 must return one credit and one fill for every request, in either order and
after any delay. A credit can come before or after the fill of its request,
even after the block has gone idle. At most 8 requests are outstanding,
because of the credits. The entry field of the id is below FB_ENTRIES, and an
id is used again only after its fill has arrived.

4.2 Fills
---------

A fill is one cycle with l2_fill_valid at 1, the id of an outstanding request
and the whole 64-byte line. The block takes every fill. Fills may come back to
back and in any order, to the same bank or to different banks. A fill whose id
names no outstanding request is a protocol error. During a core reset, fills
and credits are ignored, and L2 resets with the block and drops the requests
given in section 7.1.

A fill on l2_fill in cycle f holds the lookup input of its bank as given in
section 2.4. The first lookup that waits for it can return at desc_ret in
cycle f + 10 at the earliest, f + 14 in the ECO revision and f + 18 in the
metal ECO revision.

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on clk_reg.

1. The master drives reg_we, reg_addr and reg_wdata and raises reg_req. It
   holds all four until reg_ack is 1.
2. The block performs the access and raises reg_ack. For a read, reg_rdata is
   valid while reg_ack is 1.
3. The master drops reg_req.
4. The block drops reg_ack one clk_reg cycle after reg_req falls. The master
   raises reg_req again only after it has seen reg_ack at 0.

An access has no fixed latency. Request and acknowledge each pass two
synchronizer stages, a pointer write waits for the MMU, a write of half 1 of a
layout word waits for older requests to read it, and a CTRL clear or a wrap
waits for the drain. reg_rdata keeps its value until the next access is
acknowledged, and it is 0 after a write.

5.2 Register map
----------------

The registers are given in the following table, with word addresses on
reg_addr. Pointer index p is 8 x bind + set.

============== ========= =========== ========= ===============================================================
Address        Name      Access      Reset     Function
============== ========= =========== ========= ===============================================================
0x000          CTRL      write                 bit 0 at 1 starts a flash clear, bit 0 at 0 does nothing. Reads
                                               return 0
0x010 + 2p     PTR_LO[p] read, write 0         low part of the virtual base of pointer p
0x011 + 2p     PTR_HI[p] read, write 0         high part of the virtual base, gen and state of pointer p. A
                                               write starts a rebind
0x400 to 0x5FF LAYOUT    read, write undefined one half of a binding-layout word
other                                          writes are acknowledged and ignored, reads return 0
============== ========= =========== ========= ===============================================================

5.3 Set pointer registers
-------------------------

The fields of the pointer registers are given in the following table.

========= ===== ======================================================== =========================
Register  Bits  Write                                                    Read
========= ===== ======================================================== =========================
PTR_LO[p] 31:5  stored in the pointer staging register                   vbase[31:5] of pointer p
PTR_LO[p] 4:0   ignored                                                  0
PTR_HI[p] 31:30 ignored                                                  state
PTR_HI[p] 29:28 ignored                                                  0
PTR_HI[p] 27:24 ignored                                                  gen
PTR_HI[p] 23:17 ignored                                                  0
PTR_HI[p] 16:0  vbase[48:32], with vbase[31:5] from the staging register vbase[48:32] of pointer p
========= ===== ======================================================== =========================

One staging register serves all 16 pointers, so a pointer is written low half
first and high half second, with no other PTR_LO write between them. A PTR_HI
write is acknowledged after the commit, or after the fault response, and both
wait until every request accepted before the write reached the walker has
passed pointer select (specification, section 2.2). The
acknowledge does not tell the two apart, so software reads PTR_HI to see
whether the pointer is bound or faulted.

5.4 Layout registers
--------------------

The layout word of binding b in set s of bind point i is reached at

   0x400 + 256 i + 32 s + 2 b + h

where h = 0 selects bits 31:0 (offset) and h = 1 bits 63:32 ({type, count,
stride}). A write of half 0 goes into a layout staging register shared by all
words. A write of half 1 stores the whole 64-bit word, half 1 from the write
and half 0 from the staging register, in one SRAM cycle. A read returns the
selected half of the word in the SRAM, never the staging register. Both
staging registers are cleared by a core reset.

5.5 Flash clear
---------------

A write of 1 to bit 0 of CTRL drains the block, clears every valid bit of
every bank and is acknowledged once the clear has been sent to the banks. The
outcome for lanes in flight is given in section 6.7.

5.6 Binding changes
-------------------

The binding that a request uses depends on when it was accepted relative to
the PTR_HI write, as given in the following table. The same holds for a layout
word and the write of its half 1.

============================================= ======================================
Request accepted                              Binding used
============================================= ======================================
before reg_req of the write rises             the old one
after reg_ack of the write has been seen at 1 the new one, or status 3 after a fault
in between                                    either
============================================= ======================================

All lanes of one request use one binding, because pbase, gen and state change
in one cycle and a layout word is stored whole. A pointer write and a layout
write are separate accesses, however, so a request between them can combine
the base of one binding with the layout of the other. When a set is rebound to
a different layout, software must therefore let every request to that set
finish and must issue no request to it until all of its layout and pointer
writes have been acknowledged. A change of the pointer alone or of one layout
word alone needs no such pause.

The cache does not watch memory. After software rewrites descriptors in
memory, it rebinds the set, which starts a new generation, or writes CTRL to
clear the cache, before requests that must see the new descriptors.

6 Requests that meet
====================

This section gives the outcome wherever two requests can meet on one address
or one resource. Where it says that the order is free, the testbench accepts
either order.

6.1 Two lanes of one request on one bank
----------------------------------------

The lower lane is granted first and the higher one a cycle later, each
returning at its own latency (section 2.4). Lanes of the request on other
banks are granted in their first cycle.

6.2 Back-to-back lookups to one line
------------------------------------

Two lookups to one line, owner and gen that reach S8 one cycle apart, or two
lanes of one request on the same line, cause at most one L2 request. If the
first misses, it allocates an entry and the second merges into it. The entry
answers both after the fill, in the order in which they joined. Entries of one
bank that answer at the same time go lowest-numbered first. An entry takes
four lookups, the first included, and a fifth is replayed (section 6.11). Two
lanes with the same address each return the same descriptor on their own lane.

6.3 A lookup and a fill on one set
----------------------------------

A fill writes its tag in the first of the two S6 cycles that it frees, which
is cycle f + 4 for a fill on l2_fill in cycle f that finds the port free in
the base revision (specification, section 4.2). A lookup granted before cycle
f + 3 sees the set as it was. It hits the lines that were valid, including
the victim, whose data it reads before the overwrite, and a lookup to the
line being filled merges into the entry. A lookup granted from cycle f + 5 on
sees the new line and no longer the victim. No lookup ever sees a
half-written line.

In the ECO and metal ECO revisions a fill with a free entry and no fill ahead
of it wins later, in the cycles given in the following table. A lookup
granted in the cycle of the win or earlier sees the set as it was. It hits
the victim, whose data it reads before the overwrite, and a lookup to the
line being filled merges into the entry and is answered after the lookup
that allocated it. No lookup of the bank is granted in the two held cycles,
and a lookup granted after them sees the new line.

======================================= ============== ==============
Step                                    ECO            Metal ECO
======================================= ============== ==============
fill wins the port                      f + 6          f + 10
lookups held                            f + 7, f + 8   f + 11, f + 12
tag written                             f + 8          f + 12
victim data read by                     f + 9          f + 13
halves written                          f + 10, f + 11 f + 14, f + 15
first grant that sees the new line      f + 9          f + 13
first answer of the entry, earliest     f + 14         f + 18
======================================= ============== ==============

A fill that wins in another cycle w takes each step at the same distance
from w, so it writes its tag in w + 2.

Two fills to one set install in the order of their tag writes, and each takes
its own way, because the first sets its valid bit and updates the pseudo-LRU
bits before the second chooses. The victim is the lowest-numbered invalid way,
or the way that the pseudo-LRU bits name (specification, section 2.5).

6.4 A rebind against lookups and fills in flight
------------------------------------------------

Each lane carries the gen that its request selected. A lane accepted before
the commit therefore still hits the lines of the old binding after the commit,
and a lane with the new gen never hits them. A miss under the old gen that is
waiting for its fill is answered with the line that it requested, and that
line is installed with the old gen, where no later lookup will match it. A
miss to the same line under the new gen does not merge with it and causes a
second L2 request. The binding that each request uses is given in section 5.6.

6.5 Two sets on one line
------------------------

Lookups from two pointers to one physical line do not share a line or an
entry, because the owner is part of the match. Each pointer fetches and keeps
its own copy.

6.6 A generation wrap against lanes in flight
---------------------------------------------

Once the MMU has answered a rebind that takes gen from 15 to 0 and no marked
request is left, the drain starts, and seq_req_ready is 0 from the next cycle
until the commit, which comes in the cycle of the clear after the drain. Every
lane accepted before this returns its descriptor under the old binding. The
clear comes after the last of those lanes has passed S8, so no line that they
install survives it. Entries still waiting for L2 at the clear answer their
lookups and install nothing. After the commit, no lookup hits a line from
before the clear.

The banks clear their valid bits in cycle c, the last cycle in which
seq_req_ready is 0. A fill can have reached the port arbiter of its bank at
the clear, two cycles after it was on l2_fill, without having won the port.
In the ECO revision this is the case for a fill on l2_fill in cycle f, with
a free entry and no fill ahead of it, when the clear comes in one of cycles
f + 2 to f + 5, and in the metal ECO revision in one of cycles f + 2 to
f + 9. Such a fill takes no input slots and installs nothing. Its
entry answers its lookups from the line that it holds, the first on desc_ret
in cycle c + 3 when its return lane is free, and a later lookup to the line
fetches it again.

6.7 A register-requested clear against lanes in flight
------------------------------------------------------

A CTRL clear behaves as the wrap above without the commit, a fill that waits
for the port at the clear included. The acknowledge follows the clear, and
every request accepted after seq_req_ready rises again misses on every line
that was valid before. A lookup to the line of a marked entry allocates a new
entry, so L2 can see two requests for one line.

6.8 A register access to a layout SRAM against walker reads
-----------------------------------------------------------

A register read or write of a layout word takes one SRAM cycle in which no
request reads the SRAM. A request that reads the same word sees either the
whole old word or the whole new one, and may be delayed by that cycle. A
write of half 1 takes its cycle only after every request accepted before the
write reached the walker has read the word, so those requests see the old
word (section 5.6). It waits while such a request is held ahead of pointer
select, so a stall can delay it. A
register read returns the word as last stored.

6.9 L2 credits exhausted
------------------------

With no credit, the banks hold their miss requests and no l2_req is sent. Hits
go on. Further misses to a pending line merge, and misses to other lines
allocate the remaining entries. When a bank has no free entry, its next such
miss is replayed as in section 6.11. Each returned credit releases one
request. The banks are served round robin and a bank is never served in two
cycles in a row, so the order of L2 requests among banks is free.

6.10 Answers among banks
------------------------

Answers of different banks for one lane are granted round robin, with a
separate order for each lane, and an answer can be passed by later hits and
errors on its lane, so the order of answers against hits and among banks is
free. Every lookup is answered once.

6.11 Fill buffer full
---------------------

A miss that finds no free entry and no match, or whose entry already holds
four lookups, enters the replay queue, and the lookup_ready of the bank falls.
Hits behind it in S6 to S8 complete at their fixed latency. A queued lookup
runs again after an entry is freed, an entry finishes its second data write
or a flash clear (specification, section 4.4). Replays go one at a time, in
queue order, and a replay that misses again goes to the back of the queue.
Replayed lookups are answered through the answer path, hits included. While
the queue is not empty, the request whose lane waits for this bank stays in
the lane register, so every later request waits as well.

6.12 An answer waiting for a return lane
----------------------------------------

An answer on lane l is granted only in a cycle in which no lane-l lookup or
error was granted five cycles earlier, so it never competes with a hit or error
of its lane, and a lane whose lookup missed is left free in that cycle as well.
An answer that is still waiting 17 cycles after it was loaded, and again after
every further 16 cycles, makes the walker hold seq_req_ready at 0 for one
cycle. For an answer that entered the answer register in cycle X, that cycle is
X + 19, and each further one is 16 cycles later. That leaves a free slot on
every lane 11 cycles later, or later if the pipeline is stalled. An answer
therefore never waits without bound.

7 Resets
========

7.1 Core reset
--------------

rst_n is shared with the sequencer, the MMU and L2, and it must stay low for
at least two clk cycles. It reaches the logic of the top two clk edges after
it is first sampled low and the partitions one edge later. While it is in
effect the outputs have the values given in the following table.

=========================================== ======================================================
Port                                        Value
=========================================== ======================================================
seq_req_ready                               0
desc_ret_valid                              0
desc_ret_id, desc_ret_status, desc_ret_data not reset, meaningful only with desc_ret_valid
mmu_req_valid                               0
mmu_rsp_ready                               0
l2_req_valid                                0
reg_ack                                     held at 1 once risen. Otherwise it can rise only in the
                                            first three clk_reg cycles, for an access that the core
                                            side finished just before the reset
reg_rdata                                   unchanged
=========================================== ======================================================

In a core reset in mid-traffic, descriptors that have not reached the ports
when the reset takes effect are never returned. Translations and L2 requests
in flight are dropped, and the credit count returns to 8. All pointers become
empty, every valid bit is cleared, and the layout SRAMs keep their contents. A
core reset alone leaves the clk_reg side as it is.

The top can still show a request on l2_req at the edge at which rst_n is first
sampled low and at the two edges after it, and the walker on mmu_req up to the
third edge after it, also where rst_n is sampled high again at one of them.
The block drops these requests, so L2 and the MMU must drop them too.

seq_req_ready and mmu_rsp_ready are 0 in every cycle in which the walker is
in reset and 1 from the first cycle after it, which is the cycle after the
third rising edge of clk at which rst_n is 1. A request presented in that
cycle is accepted as usual. Because every pointer is empty, all its used
lanes return status 3 in cycle 11, or one cycle later when a register access
that waited across the reset takes the layout SRAM from it.

Both ends of the register handshake are reset by rst_reg_n alone. The core
side finishes an access when the walker acknowledges it, and a core reset
does not clear that state. A core reset performs again exactly the following
accesses, each once, after it ends:

* an access that starts or waits while the core is in reset,
* the access that the core side had not finished when the reset reached the
  top's logic.

An access that the core side had finished by then is not performed again. Its
acknowledge is held back while the core is in reset, unless it had already
left for the bus side, and reg_ack then rises after the reset ends, with the
read data of a read. reg_ack that has risen stays 1 until reg_req falls, as
in section 5.1.

At the ports, an access is not performed again if reg_ack rose before rst_n
was first sampled low. For the two accesses in the following table, when they
meet no wait, the outcome is given exactly by the rising edge of clk at which
rst_n is first sampled low. Meeting no wait means no marked request at the
write's decode or at the MMU answer, S2 not stalled, and no drain. Cycle a is
the cycle at whose end the MMU answer of a PTR_HI write is accepted
(mmu_rsp_valid and mmu_rsp_ready at 1). Cycle r is the first clk cycle that
begins after the clk_reg edge at which the block takes the request. That is
the first edge that samples reg_req at 1, counting from the earliest edge
that can take it. Counted from the edge that sampled reg_req at 0 at the end
of the previous access, the earliest is the third clk_reg edge when the
clk_reg period is at least five clk periods, the fourth when it is three clk
periods, and the third or the fourth, depending on the phase of the two
clocks, in between. For every other access, and for these when they wait,
either outcome is allowed until reg_ack rises.

================================ ================== ============== ==============
Access                           Performed again if Either outcome Not performed
                                 sampled low at the                again
                                 end of
================================ ================== ============== ==============
PTR_HI write                     cycle a or earlier                cycle a + 1 or
                                                                   later
write of half 1 of a layout word cycle r + 2 or     cycle r + 3    cycle r + 4 or
                                 earlier                           later
================================ ================== ============== ==============

A repeated write of a high half stores a low half of 0, because a core reset
clears the staging registers. Software therefore writes both halves of every
pointer and layout word again after a core reset.

7.2 Register-side reset
-----------------------

rst_reg_n must stay low for at least two clk_reg cycles. While it is low,
reg_ack is 0 and reg_req is ignored. Bindings, the cache and all clk traffic
are unaffected. An access in progress is abandoned at the port. The core side
still finishes it without an acknowledge, so an abandoned write takes effect,
and a pointer write still commits when the MMU answers.

rst_reg_n also clears reg_rdata to 0. The master can raise reg_req in the
first clk_reg cycle after the reset ends. The access starts once the
acknowledge of any abandoned access has fallen and the core side has finished
it. It receives its own acknowledge and never that of the abandoned access.
This needs a clk_reg period of at least three clk periods (specification,
section 5.3).

7.3 Both resets
---------------

At power-up both resets are asserted, and rst_n must stay low until rst_reg_n
has been low for three clk_reg cycles, so that the core side of the register
handshake is reset before the core leaves reset. The outcome is that of each
reset above, and the layout SRAMs hold undefined data until software writes
them.

When rst_reg_n abandons an access that a core reset also cuts short, in either
order, the access is performed or dropped, depending on whether its request
still stands at the core side when the core reset ends. Software writes such an
access again.

8 Internal interfaces
=====================

The partitions are connected by the interfaces given in the following table.
Their port budgets are given in the specification, section 9.2.

+--------------+------------+------------+------------------------------+--------------------------------+
| Interface    | From       | To         | Signals                      | Protocol                       |
+==============+============+============+==============================+================================+
| ``lane_``    | walker     | request    | valid (4), addr (4 x 46),    | lanes held until granted, a    |
|              |            | crossbar   | status (4 x 2), id, owner,   | grant takes the lane at the    |
|              |            |            | gen, grant (4) back          | end of its cycle, lane_grant   |
|              |            |            |                              | reaches only the lane register |
+--------------+------------+------------+------------------------------+--------------------------------+
| ``cfg_``     | register   | walker     | req, we, addr (12), wdata    | req and ack are one-cycle      |
|              | block      |            | (32), ack and rdata (32)     | pulses, one access at a time,  |
|              |            |            | back                         | rdata held until the next req  |
|              |            |            |                              | and 0 after a write            |
+--------------+------------+------------+------------------------------+--------------------------------+
| ``lookup_``  | request    | bank       | valid, addr (44), lane (2),  | valid only in a cycle with     |
|              | crossbar   |            | id, owner, gen, ready and    | ready at 1, ready and busy     |
|              |            |            | busy back                    | from flops                     |
+--------------+------------+------------+------------------------------+--------------------------------+
| ``ret_``     | bank       | return     | valid, answer, lane (2), id, | a hit is shown for one cycle   |
|              |            | crossbar   | data (256), grant back, late | and always taken, an answer is |
|              |            |            |                              | held until granted, late       |
|              |            |            |                              | pulses 17 cycles after an      |
|              |            |            |                              | answer is loaded and every 16  |
|              |            |            |                              | cycles after that              |
+--------------+------------+------------+------------------------------+--------------------------------+
| ``fill_``    | fill       | bank       | valid, entry (2), data (512) | one cycle per line, no ready,  |
|              | register   |            |                              | data shared by all banks,      |
|              |            |            |                              | valid and entry registered in  |
|              |            |            |                              | the bank before its port       |
|              |            |            |                              | arbiter                        |
+--------------+------------+------------+------------------------------+--------------------------------+
| ``miss_``    | bank       | L2 arbiter | valid, addr (43), entry (2), | held until granted, one per    |
|              |            |            | grant back                   | entry in allocation order, at  |
|              |            |            |                              | least two cycles apart         |
+--------------+------------+------------+------------------------------+--------------------------------+
| flush        | walker     | banks      | flush_req, flush             | one-cycle pulse, registered    |
|              |            |            |                              | once in the top                |
+--------------+------------+------------+------------------------------+--------------------------------+
| bank_busy,   | top        | walker     | bank_busy, ans_late          | OR of lookup_busy and of       |
| ans_late     |            |            |                              | ret_late, registered once      |
+--------------+------------+------------+------------------------------+--------------------------------+
| wake         | top        | walker,    | wake                         | one cycle ahead of a lookup,   |
|              |            | banks      |                              | fill or register access, and   |
|              |            |            |                              | with flush for the banks,      |
|              |            |            |                              | registered first in the walker |
+--------------+------------+------------+------------------------------+--------------------------------+

The walker keeps the sequencer and MMU port names of the top, which pass
through to it without logic. Each partition also has clk, rst_n, scan_en and
two scan inputs and outputs.
