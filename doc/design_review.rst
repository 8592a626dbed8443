=======================
Tekoa-DCW design review
=======================

The table holds each fault that the reviews of the plan showed with a failing
case, its severity, the fix now in the specification and the test or run that
covers it. Rows R1 to R9 come from the review made before design work and rows
R10 to R13 from a second review of the plan. Both reviews worked cases by
reading, and none of the covering runs had been made when the table was
written.

+------+----------------------------------------+----------+------------------------------------+------------------------------+
| Row  | Failing case                           | Severity | Fix                                | Covered by                   |
+======+========================================+==========+====================================+==============================+
| R1   | The array is idle with every root gate | high     | Reset synchronizers, partition     | +test=core_reset (reset      |
|      | closed when rst_n is asserted. No edge |          | reset registers, wake logic and    | while idle, then a request   |
|      | reaches the synchronous resets, so     |          | register-port synchronizers run on | to a set bound before it).   |
|      | pointers, valid bits and credits       |          | the ungated clock, and each root   | The four-state reset         |
|      | survive and a later request hits a     |          | gate is held open during its       | simulation.                  |
|      | stale line.                            |          | synchronized reset.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R2   | With every root gate closed and        | high     | seq_req_valid from the port opens  | +test=idle_wake (first       |
|      | seq_req_ready at 1, an accepted        |          | the walker's gate. The top's gate  | request after a long idle,   |
|      | request never reaches the request      |          | stays open while an L2 request is  | fill after a long L2 delay). |
|      | register of the walker. A late fill or |          | outstanding, and the walker's      | +test=rebind (long MMU       |
|      | MMU response, which have no ready, is  |          | while a translation is.            | delay).                      |
|      | lost the same way.                     |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R3   | A bound set is rebound. If the pointer | high     | The old base, generation and state | +test=rebind (requests to    |
|      | is put in the translating state,       |          | stay in use until the translation  | the set in every cycle of an |
|      | requests during the MMU round trip     |          | returns, and base and generation   | MMU round trip of hundreds   |
|      | return errors instead of using the old |          | then change in one cycle. A        | of cycles).                  |
|      | binding. The acknowledge reaches       |          | request between the write and its  |                              |
|      | clk_reg 20 to 60 ns after the commit,  |          | acknowledge may use either         |                              |
|      | so requests before it already see the  |          | binding.                           |                              |
|      | new binding.                           |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R4   | Misses to one line of bank 0 merge     | high     | Each bank has an answer register.  | +test=workload (merged       |
|      | while every lane carries a hit in      |          | After every 16 cycles that an      | misses during sustained      |
|      | every cycle. The third answer waits in |          | answer waits, seq_req_ready is     | hits, every lookup answered  |
|      | the descriptor register that the next  |          | held at 0 for one cycle, which     | once). +test=fills. The bank |
|      | hit needs, so it is overwritten or the |          | frees a slot on every lane 11      | pipeline model.              |
|      | hit is late, without bound.            |          | cycles later.                      |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R5   | A lane that selected generation 15     | high     | The walker stops accepting and     | +test=wrap (sixteen rebinds  |
|      | reaches S8 after the clear of a wrap,  |          | clears only after every earlier    | with lookups and misses in   |
|      | then allocates and installs its line,  |          | lane has passed S8. Entries        | flight, the CTRL clear). The |
|      | which hits again fifteen rebinds       |          | outstanding at the clear answer    | bank pipeline model. The     |
|      | later. A CTRL clear has the same hole, |          | their lookups, take no new merge   | bank protocol model.         |
|      | and a later lookup can merge into an   |          | and install nothing.               |                              |
|      | entry from before the clear.           |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R6   | A fill that takes a single input       | medium   | A fill takes the lookup input for  | +test=fills (fills among     |
|      | cycle, m, for its tag finds the data   |          | two cycles, writes its tag in the  | back-to-back hits and merges |
|      | SRAMs free of lookups only in cycle m  |          | first and its halves in the two    | in one bank). The bank       |
|      | + 3. Its second half needs cycle m +   |          | free S9 cycles three cycles later, | pipeline model in both       |
|      | 4, when the lookup that entered S6 in  |          | and stays matchable until the      | revisions.                   |
|      | cycle m + 1 reads them.                |          | second write.                      |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R7   | A request with four lanes on bank 0    | medium   | The 12-cycle limit applies to hits | +test=workload (FIGURE       |
|      | delays the next request, whose hits in |          | whose request meets no stall. The  | hit_latency_cycles).         |
|      | banks 1 to 3 then take 14 cycles. A    |          | interface specification gives the  | +test=conflicts (the latency |
|      | fill delays hits by up to two cycles.  |          | cycles that each stall adds, and   | of each kind of stall).      |
|      | A figure taken over all hits fails     |          | hit_latency_cycles covers only     |                              |
|      | with one conflict or fill.             |          | hits that met none.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R8   | With the walker in the south-west      | medium   | The walker sits on the south edge  | Placed timing of S5 at SS in |
|      | corner, S5 to bank 3 is at least 471   |          | under bank 1, which brings S5 to   | the first placement of the   |
|      | um and needs about 440 ps, against the |          | about 390 um. The spare pipeline   | top, recorded in runs/.      |
|      | 435 ps left to the top after partition |          | cycle goes to S5 if placed timing  |                              |
|      | shares, OCV and uncertainty.           |          | needs it. Only the gaps between    |                              |
|      |                                        |          | banks are channels.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R9   | A clk_reg reset abandons a pointer     | medium   | The core side finishes an          | +test=reg_reset (clk_reg     |
|      | write that waits for the MMU. An       |          | abandoned access without an        | reset during a pointer       |
|      | access started right after the reset   |          | acknowledge, and the bus side      | write, then an access in the |
|      | takes the late acknowledge of the      |          | starts no access while its         | first clk_reg cycle after    |
|      | abandoned write as its own.            |          | synchronized acknowledge is 1.     | it).                         |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R10  | A lookup replayed for want of a        | high     | Lookups in S6 to S8 complete and   | +test=credits (a replayed    |
|      | fill-buffer entry hits and returns at  |          | only misses are replayed. A        | lookup against a hit of      |
|      | the fixed hit latency. It meets a hit  |          | replayed lookup returns through    | another bank on its lane).   |
|      | of another bank on the same return     |          | the answer register, which yields  | The bank pipeline model.     |
|      | lane, and one descriptor is lost.      |          | to hits and errors.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R11  | An L2 credit that returns after the    | high     | The top's gate stays open while    | +test=credits (credits       |
|      | last fill meets the closed root gate   |          | the credit count is below its      | returned after the array     |
|      | of the top and is lost. After eight    |          | start value.                       | went idle). +test=idle_wake. |
|      | such losses no miss is ever sent.      |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R12  | A request accepted before a pointer    | high     | The commit waits until those       | +test=rebind (a request      |
|      | write, but still ahead of pointer      |          | requests have selected their       | stalled ahead of pointer     |
|      | select at the commit, uses the new     |          | pointer. At a wrap, the drain and  | select across a rebind).     |
|      | binding. At a wrap it takes generation |          | the clear come before the commit.  | +test=wrap.                  |
|      | 0 while lines of the previous          |          |                                    |                              |
|      | generation 0 are still valid.          |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R13  | A set is rebound to another layout     | medium   | The write of half 1 stores the     | +test=rebind (layout change  |
|      | while in use. A request between the    |          | whole word in one SRAM cycle.      | of a quiesced set).          |
|      | layout and pointer writes mixes the    |          | Software quiesces the set until    | +test=regport (layout        |
|      | base of one binding with the offsets   |          | its layout and pointer writes are  | accesses against walker      |
|      | of the other, and a layout word        |          | acknowledged, as the interface     | reads).                      |
|      | written as two halves can be read half |          | specification states.              |                              |
|      | updated.                               |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
