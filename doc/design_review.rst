=======================
Tekoa-DCW design review
=======================

The table holds each fault that the reviews showed with a failing case, its
severity, the fix now in the specification or the interface specification
and what covers it. Rows R1 to R9 come from the review made before design
work and rows R10 to R13 from a second review of the plan. Rows R14 to R20
come from a review of the ECO revision's port arbitration, which worked from
the requirements, the specification and the interface specification. Row R21
comes from a reading of the ECO revision's sign-off configurations. Rows R22
to R36 come from a review of the plan for spare cells and the metal ECO
revision, held before its layout work, which worked from the requirements,
the changed sections of the specification and the interface specification.
All four reviews worked cases by reading. The last column names the testbench
runs (+test=name), the Murphi models of the fill protocol, the four-state
reset simulation (make xcheck) or the layout run that exercises each case. It
records coverage and gives a result only for R8, R23 and R32, and R36 stays
open with no run that covers it.

The review of the ECO revision found no fault where S8 takes the last free
entry in the cycle in which a fill would win, for a core or register-side
reset while a fill waits, in hit latency, or in deadlock, fairness between
banks and throughput. The questions that it left open are answered in the
specification: the reset of the age flops (section 5.3), the depth of the
fill order (section 4.2), and the stalls that the hit latency limit excludes,
the term added to the S8 loop, the answer register in the free-entry term and
the runs and model of the ECO revision (sections 11 and 12).

The review of the spare cells and the metal ECO revision found no fault in
the width and wrap of the four-bit age, the hit latency of the three
revisions, the root gate staying open while a fill waits, the clocks of the
spare flops against the chains, idle power with the spares in, or the cell
count of the ECO. It did not check the kit's cells and drives, the ECO's
synthesized netlist or what the sign-off command can express. The netlist
was read later by the metal ECO stage (R27), and the command's structure
check refused the [[allow]] entries that the plan gave the spares' constant
outputs, because it reports no such output, so the configurations hold none.

Rows G1 to G13 come from a review of the 1.1 GHz speed grade plan by one
reviewer, who read only the requirements and the changed plan (section 13 of
the specification with its locked limits and constraints) and worked cases by
reading. It was held after the grade's partitions had first been routed and
while the grade's top was being closed, not before the layout work. The fix
column of the G rows gives the plan as it was then built, and their last
column the sign-off or project check and the run record that give each
result.

Rows P1 to P8 come from a review of the change to the register port (layout
stores that wait for older requests, and a register handshake that only
rst_reg_n resets), by one reviewer who read only the requirements and the
changed sections of the specification and the interface specification and
worked cases by reading. It was held after the change's first RTL had passed
the testbench and before any layout of it was signed off. The fix column
gives the design as committed.

+------+----------------------------------------+----------+------------------------------------+------------------------------+
| Row  | Failing case                           | Severity | Fix                                | Covered by                   |
+======+========================================+==========+====================================+==============================+
| R1   | The array is idle with every root gate | high     | Reset synchronizers, partition     | +test=core_reset (reset      |
|      | closed when rst_n is asserted. No edge |          | reset registers, wake logic and    | after a long idle, then a    |
|      | reaches the synchronous resets, so     |          | register-port synchronizers run on | request, and a rebind of a   |
|      | pointers, valid bits and credits       |          | the ungated clock, and each root   | set bound before it whose    |
|      | survive and a later request hits a     |          | gate is held open during its       | lines must be fetched        |
|      | stale line.                            |          | synchronized reset.                | again). make xcheck.         |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R2   | With every root gate closed and        | high     | seq_req_valid from the port opens  | +test=idle_wake (first       |
|      | seq_req_ready at 1, an accepted        |          | the walker's gate. The top's gate  | request after idle gaps of   |
|      | request never reaches the request      |          | stays open while an L2 request is  | up to 1,500 cycles at the    |
|      | register of the walker. A late fill or |          | outstanding, and the walker's      | exact hit latency, a fill    |
|      | MMU response, which have no ready, is  |          | while a translation is.            | and a translation after      |
|      | lost the same way.                     |          |                                    | 1,500-cycle delays with no   |
|      |                                        |          |                                    | other traffic).              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R3   | A bound set is rebound. If the pointer | high     | The old base, generation and state | +test=rebind (requests to    |
|      | is put in the translating state,       |          | stay in use until the translation  | the set in every cycle of a  |
|      | requests during the MMU round trip     |          | returns, and base and generation   | 400-cycle MMU round trip,    |
|      | return errors instead of using the old |          | then change in one cycle. A        | then the same with a fault). |
|      | binding. The acknowledge reaches       |          | request between the write and its  |                              |
|      | clk_reg 20 to 60 ns after the commit,  |          | acknowledge may use either         |                              |
|      | so requests before it already see the  |          | binding.                           |                              |
|      | new binding.                           |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R4   | Misses to one line of bank 0 merge     | high     | Each bank has an answer register.  | +test=workload (three merged |
|      | while every lane carries a hit in      |          | An answer still waiting 17 cycles  | misses to one line of bank 0 |
|      | every cycle. The third answer waits in |          | after it was loaded, and every 16  | among hits on every lane,    |
|      | the descriptor register that the next  |          | cycles after that, holds           | every lookup answered once). |
|      | hit needs, so it is overwritten or the |          | seq_req_ready at 0 for one cycle,  | +test=fills. The bank        |
|      | hit is late, without bound.            |          | which frees a slot on every lane   | pipeline model.              |
|      |                                        |          | 11 cycles later.                   |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R5   | A lane that selected generation 15     | high     | The walker stops accepting and     | +test=wrap (sixteen rebinds  |
|      | reaches S8 after the clear of a wrap,  |          | clears only after every earlier    | with lookups and misses in   |
|      | then allocates and installs its line,  |          | lane has passed S8. Entries        | flight, then the old lines   |
|      | which hits again fifteen rebinds       |          | outstanding at the clear answer    | fetched again, and CTRL      |
|      | later. A CTRL clear has the same hole, |          | their lookups, take no new merge   | clears with misses           |
|      | and a later lookup can merge into an   |          | and install nothing.               | outstanding). The bank       |
|      | entry from before the clear.           |          |                                    | pipeline and protocol        |
|      |                                        |          |                                    | models.                      |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R6   | A fill that takes a single input       | medium   | A fill takes the lookup input for  | +test=fills (fills among     |
|      | cycle, m, for its tag finds the data   |          | two cycles. It writes its tag in   | back-to-back hits and merges |
|      | SRAMs free of lookups only in cycle m  |          | the first S6 cycle that they free  | in one bank, one fetch per   |
|      | + 3. Its second half needs cycle m +   |          | and its halves in the two data     | line). +test=conflicts (a    |
|      | 4, when the lookup that entered S6 in  |          | SRAM cycles that those S6 cycles   | fill delays the hits of its  |
|      | cycle m + 1 reads them.                |          | free two cycles later, and it      | bank by two cycles at most). |
|      |                                        |          | stays matchable until the second   | The bank pipeline model in   |
|      |                                        |          | write.                             | both revisions.              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R7   | A request with four lanes on bank 0    | medium   | The 12-cycle limit applies to hits | +test=workload (FIGURE       |
|      | delays the next request, whose hits in |          | whose request meets no stall. The  | hit_latency_cycles).         |
|      | banks 1 to 3 then take 14 cycles. A    |          | interface specification gives the  | +test=conflicts (every hit   |
|      | fill delays hits by up to two cycles.  |          | grant rules and the latest cycle   | and error no later than the  |
|      | A figure taken over all hits fails     |          | that the stalls allow, and         | stated latest cycle).        |
|      | with one conflict or fill.             |          | hit_latency_cycles covers only     |                              |
|      |                                        |          | hits that met none.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R8   | With the walker in the south-west      | medium   | The walker sits on the south edge  | Timing of S5 at SS in the    |
|      | corner, S5 to bank 3 is at least 471   |          | under bank 1, which brings S5 to   | first placement of the top   |
|      | um and needs about 440 ps, against the |          | about 390 um. The spare pipeline   | (commit ee8f33c): +124 ps,   |
|      | 435 ps left to the top after partition |          | cycle goes to S5 if placed timing  | and on the routed top (make  |
|      | shares, OCV and uncertainty.           |          | needs it. Only the gaps between    | gds-dcw_top at 5342952):     |
|      |                                        |          | banks are channels.                | +89.3 ps, so the spare cycle |
|      |                                        |          |                                    | is not needed there.         |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R9   | A clk_reg reset abandons a pointer     | medium   | The core side finishes an          | +test=reg_reset (clk_reg     |
|      | write that waits for the MMU. An       |          | abandoned access without an        | reset during a pointer write |
|      | access started right after the reset   |          | acknowledge, and the bus side      | that waits 300 cycles for    |
|      | takes the late acknowledge of the      |          | starts no access while its         | the MMU, then an access in   |
|      | abandoned write as its own.            |          | synchronized acknowledge is 1.     | the first clk_reg cycle      |
|      |                                        |          | Right after the reset the reset    | after it, and resets at      |
|      |                                        |          | itself keeps that gap, which needs | twelve phases of an          |
|      |                                        |          | a clk_reg period of at least three | acknowledged read).          |
|      |                                        |          | clk periods.                       |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R10  | A lookup replayed for want of a fill-  | high     | Lookups in S6 to S8 complete and   | +test=credits (replayed      |
|      | buffer entry hits and returns at the   |          | only misses are replayed. A        | lookups of bank 1 against    |
|      | fixed hit latency. It meets a hit of   |          | replayed lookup returns through    | hits of bank 2, both on lane |
|      | another bank on the same return lane,  |          | the answer register, which yields  | 2). The bank pipeline model. |
|      | and one descriptor is lost.            |          | to hits and errors.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R11  | An L2 credit that returns after the    | high     | The top's gate stays open while    | +test=credits (credits       |
|      | last fill meets the closed root gate   |          | the credit count is below its      | returned after the array     |
|      | of the top and is lost. After eight    |          | start value.                       | went idle). +test=idle_wake  |
|      | such losses no miss is ever sent.      |          |                                    | (eight misses after every    |
|      |                                        |          |                                    | credit came back in idle).   |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R12  | A request accepted before a pointer    | high     | Requests ahead of pointer select   | +test=rebind (requests held  |
|      | write, but still ahead of pointer      |          | when the write is decoded are      | in S1 to S4 and the skid     |
|      | select at the commit, uses the new     |          | marked, and the commit or fault    | registers behind a stopped   |
|      | binding. At a wrap it takes generation |          | waits until no mark is left. At a  | lane register while their    |
|      | 0 while lines of the previous          |          | wrap, the drain and the clear come | pointer is rewritten).       |
|      | generation 0 are still valid.          |          | before the commit.                 | +test=wrap.                  |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R13  | A set is rebound to another layout     | medium   | The write of half 1 stores the     | +test=rebind (layout and     |
|      | while in use. A request between the    |          | whole word in one SRAM cycle.      | pointer of a quiesced set    |
|      | layout and pointer writes mixes the    |          | Software quiesces the set until    | rewritten while another set  |
|      | base of one binding with the offsets   |          | its layout and pointer writes are  | of the bind point reads its  |
|      | of the other, and a layout word        |          | acknowledged, as the interface     | layout). +test=regport       |
|      | written as two halves can be read half |          | specification states.              | (layout accesses against     |
|      | updated.                               |          |                                    | walker reads).               |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R14  | Three fills to one bank are on l2_fill | medium   | The counter stays as the           | +test=eco_arb (two and three |
|      | in cycles f, f + 1 and f + 2 behind a  |          | requirements size it. The          | fills back to back behind a  |
|      | hit in every cycle, with one entry     |          | specification states the rule      | hit in every cycle, each     |
|      | free. The single age counter of the    |          | win(n) = max(r(n) + 4,             | held cycle checked).         |
|      | bank starts for the second and third   |          | win(n - 1) + 6) for the fill at    |                              |
|      | fills only after the slots of the fill |          | the head of the fill order, and    |                              |
|      | ahead, so they win in f + 12 and       |          | the interface gives the held       |                              |
|      | f + 18. The third waits 14 cycles at   |          | cycles of a lone fill and of fills |                              |
|      | the arbiter, 12 more than in the base  |          | queued back to back.               |                              |
|      | revision, and the interface's bound of |          |                                    |                              |
|      | four cycles after arrival is false.    |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R15  | A lone fill is on l2_fill in cycle f.  | medium   | The specification defines the age  | +test=eco_arb (a fill in     |
|      | The specification's age since arrival  |          | and its first cycle once, with the | each bank behind a hit in    |
|      | at the bank gives a win in f + 5, its  |          | win in f + 6. The interface gives  | every cycle, with the held   |
|      | counter rule f + 6 and the interface's |          | the held cycles f + 7 and f + 8    | cycles and the latency of    |
|      | four cycles after arrival f + 4, so a  |          | and the first answer in f + 14.    | the hits accepted in f + 1   |
|      | lane of the bank accepted in f + 1     |          |                                    | and f + 2, and a lone fill   |
|      | returns after 13, 11 or 12 cycles,     |          |                                    | with no other traffic).      |
|      | depending on the sentence read.        |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R16  | Every entry is in use, and the last    | low      | The free-entry term stays as the   | +test=eco_arb (every entry   |
|      | answer of one moves into the empty     |          | ECO computes it. The interface now | in use, the first fill wins  |
|      | answer register in the cycle in which  |          | says that a fill wins at once in a | at once and frees its entry  |
|      | the arbiter first sees a fill. The     |          | cycle after which no entry will be | in the cycle in which a      |
|      | specification counts that entry as     |          | free, and refers to the            | second fill, six cycles      |
|      | free after the cycle and lets the fill |          | specification's definition.        | behind it, reaches the       |
|      | wait until f + 6, while the            |          |                                    | arbiter).                    |
|      | interface's rule of no free entry lets |          |                                    |                              |
|      | it win in f + 2.                       |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R17  | A CTRL clear or a wrap comes while a   | low      | Interface sections 6.6 and 6.7     | +test=eco_arb (CTRL clears 0 |
|      | fill has reached the port arbiter but  |          | state that such a fill takes no    | to 3 cycles after the fill   |
|      | not won it, a window that the ECO      |          | slots and installs nothing, and    | reached the arbiter, each    |
|      | widens by four cycles. The interface   |          | that its entry answers from the    | answered from the line       |
|      | gives the outcome only for entries     |          | line flops, the first answer three | flops, with the line fetched |
|      | still waiting for L2.                  |          | cycles after the clear.            | again).                      |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R18  | A lookup to the line being filled is   | medium   | Interface section 6.3 gives the    | +test=eco_arb (lookups of    |
|      | granted in f + 5. The interface says   |          | ECO's cycles. The tag is written   | the filled line granted in   |
|      | that it sees the new line, but in the  |          | two cycles after the win, lookups  | f + 5 and f + 6 merge and    |
|      | ECO the tag is written in f + 8, so    |          | granted up to the win see the set  | those granted in f + 9 and   |
|      | the lookup merges and is answered      |          | as it was, and lookups from three  | f + 10 hit, each at its      |
|      | later through the answer path instead  |          | cycles after the win see the new   | exact return cycle).         |
|      | of hitting at its fixed latency.       |          | line.                              |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R19  | The age flops join a leaf behind a     | medium   | The specification requires the     | +test=fills +eco_arb on the  |
|      | clock gate that synthesis inserted,    |          | three age flops on a leaf whose    | ECO netlist (a lone fill in  |
|      | whose enable is 0 while a fill waits   |          | only gate is the root gate of the  | each bank after 1,500 idle   |
|      | (the fill-buffer write enable, for     |          | bank, which is open while a fill   | cycles). The RTL run cannot  |
|      | example). After an idle period the age |          | waits.                             | show this fault.             |
|      | of a lone fill stays at 0, the fill    |          |                                    |                              |
|      | never wins, its lookup never returns,  |          |                                    |                              |
|      | and the root gate of the bank stays    |          |                                    |                              |
|      | open.                                  |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R20  | A clear comes in the cycle in which    | low      | The specification states that a    | +test=eco_arb (a clear in    |
|      | the arbiter first sees a fill. If the  |          | fill waiting at a clear leaves the | the cycle in which the fill  |
|      | marked fill stayed in the arbitration, |          | arbitration at the end of the      | reaches the arbiter,         |
|      | it would win four cycles later and     |          | clear cycle, and that a fill whose | answered three cycles after  |
|      | hold the first two S5 cycles of the    |          | entry was marked before it reached | the clear).                  |
|      | requests accepted after the drain, so  |          | the arbiter never requests the     |                              |
|      | their first lane would take 13 cycles. |          | port.                              |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R21  | The ECO top's [frozen] table compared  | low      | The ECO changes the bank alone and | make check-eco-top-frozen;   |
|      | its final DEF with the base top's,     |          | is frozen in the ECO bank's        | the ECO top's sign-off       |
|      | which make copies byte for byte. The   |          | configuration. The ECO top's has   | (frozen not applicable).     |
|      | comparison could find nothing whatever |          | no [frozen] table, and its DEF and |                              |
|      | the ECO did, and the sign-off command  |          | bank LEF are held equal to the     |                              |
|      | refused it.                            |          | base's.                            |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R22  | A lone fill seen at f + 2 with three   | high     | The age has four bits with         | +test=eco_arb on the metal   |
|      | entries free should win at f + 10 with |          | unchanged rules. The fourth bit is | ECO RTL and its netlists     |
|      | age 8. A 3-bit age reads 7 at f + 9    |          | the spare flop of the ECO's own    | (lone fill, back to back at  |
|      | and wraps to 0, so the fill then wins  |          | group, on the age flops' leaf and  | eight cycles); make          |
|      | only when no entry is free, and a      |          | chain, and the win gate reads it.  | meco-bench-eco-check.        |
|      | limit of 8 in a 3-bit compare          |          |                                    |                              |
|      | truncates to 0, so every fill wins at  |          |                                    |                              |
|      | once.                                  |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R23  | The new bit loads fill_wins, the ECO   | high     | The ECO places an SLVT spare group | Record dcw_bank_meco-meco-1  |
|      | revision's worst path, driven by a     |          | on its own sites beside the age    | (fill_wins and S8 loop +9.7  |
|      | cell with no larger size. A metal      |          | logic. The change takes the age's  | to +11.4 ps at SS); sign-off |
|      | change can neither resize nor move a   |          | clear net, not fill_wins, and was  | of both metal ECO levels.    |
|      | cell, and spares of the grid stand 10  |          | tried on the ECO database before   |                              |
|      | to 15 um away.                         |          | the group was kept.                |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R24  | A lone fill and a CTRL clear at f + 7. | medium   | The interface gives the held       | +test=eco_arb on the metal   |
|      | The fill still waits in the metal ECO  |          | cycles, first answers, fill steps  | ECO revision; make model     |
|      | revision, but the interface gave the   |          | and clear window of all three      | (limit 8 run).               |
|      | clear window as f + 2 to f + 5,        |          | revisions (sections 2.4, 4.2, 6.3, |                              |
|      | eco_arb tested clears 0 to 3 cycles    |          | 6.6). eco_arb tests clears 0 to 7  |                              |
|      | after arrival, and the pipeline model  |          | cycles after arrival, and make     |                              |
|      | fixed the limit at 4.                  |          | model runs the pipeline model at   |                              |
|      |                                        |          | limit 8.                           |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R25  | A later fix on the register port's bus | medium   | Each level's spare flops hang      | Placement log of each level  |
|      | side needs a flop on clk_reg, and a    |          | behind the root gate, the three    | (flops per clock); crossings |
|      | fix to a wake or root-gate enable      |          | groups nearest each root gate hold | and scan shift checks with   |
|      | needs one on the ungated clk. A spare  |          | a second flop on the ungated clk,  | the spares in.               |
|      | behind the root gate stops while the   |          | and at the top the three nearest   |                              |
|      | gate is closed and could never reopen  |          | the register port take clk_reg.    |                              |
|      | it.                                    |          | Each joins a chain of its own      |                              |
|      |                                        |          | clock.                             |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R26  | Three fills on l2_fill in f, f + 1 and | high     | Section 12.1 gives win(n) =        | +test=eco_arb, two and three |
|      | f + 2. A queued fill starts at age 0   |          | max(r(n) + 8, win(n - 1) + 10),    | fills back to back (holds f  |
|      | two cycles after the win ahead, so it  |          | and the third fill wins 26 cycles  | + 11/12, f + 21/22, f +      |
|      | wins ten cycles later, but the plan    |          | after the arbiter first sees it.   | 31/32).                      |
|      | kept the four-cycle formula's + 6,     |          |                                    |                              |
|      | giving wins at f + 10, f + 16, f + 22  |          |                                    |                              |
|      | instead of f + 10, f + 20, f + 30.     |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R27  | The metal change assumes the shape of  | medium   | The stage finds the third bit's    | The metal ECO stage's        |
|      | the ECO's synthesized age logic. If    |          | AOI21, its carry and clear nets    | checks; equivalence of the   |
|      | synthesis had folded age[2] into the   |          | and the win gate by shape, and     | metal ECO netlist with its   |
|      | first two bits, the rewired age would  |          | stops unless the third bit's QN    | RTL at sign-off.             |
|      | stick at 4 and a lone fill would never |          | has only that AOI21 and the win    |                              |
|      | win.                                   |          | gate as loads.                     |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R28  | The netlist's fourth bit is a spare    | medium   | The RTL wins on age >= 8, and the  | Sign-off equiv and rtl of    |
|      | flop with no name in the RTL, the      |          | change rebuilds the third bit's    | dcw_bank_meco.               |
|      | third bit's next state differs from    |          | next state as a counter (XNOR2 and |                              |
|      | the RTL's where the ECO folded the win |          | NOR2), so each age bit equals the  |                              |
|      | into it, and unused spare flops have   |          | RTL's in every state that clear    |                              |
|      | no RTL counterpart.                    |          | does not cover.                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R29  | Tying every input of a group low would | medium   | Only logic inputs and the flops' D | Scan shift through every     |
|      | tie a spare flop's SI and SE, so in    |          | inputs are tied. SE is scan_en,    | chain of every level with    |
|      | shift it loads 0 every cycle and every |          | and SI and QN are links of the     | the spares in.               |
|      | bit ahead of it on the chain is lost.  |          | flop's chain.                      |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R30  | The metal change adds loads to the     | medium   | The ECO revision keeps its         | Record dcw_bank_meco-meco-1  |
|      | clear net after fill_wins. With the    |          | sign-off margins with the group in | (slack before and after);    |
|      | ECO revision closing at a few ps, the  |          | place, and the group's buffer can  | sign-off slack of            |
|      | change could miss timing with no means |          | split the clear net's loads. The   | dcw_bank_meco.               |
|      | left but the group's buffer.           |          | change leaves fill_wins with one   |                              |
|      |                                        |          | load less.                         |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R31  | The metal ECO's frozen items do not    | medium   | The bank freezes base layers       | Sign-off frozen of           |
|      | name the cell list with fill, the      |          | (every cell, fill included, in     | dcw_bank_meco; make          |
|      | clock routing or the top, and a router |          | place), ports, pins, pin order,    | meco-count; make             |
|      | that inserts antenna diodes would add  |          | outline and clock tree against the | check-meco-top-frozen. The   |
|      | cells.                                 |          | ECO bank. The stage checks after   | power grid's wires are       |
|      |                                        |          | routing that no cell was added,    | judged by the grid check     |
|      |                                        |          | and the top's DEF and bank LEF are | only.                        |
|      |                                        |          | held equal to the base's.          |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R32  | A 30 um grid point at the top falls in | medium   | A grid point takes a group only    | A reading of the routed      |
|      | the channel between u_bank2 and        |          | where rows lie under it and no     | top's DEF: none of 989       |
|      | u_bank3, which is kept for repeaters,  |          | macro, halo or placement blockage  | spares in a channel, a       |
|      | and a bank grid point can fall on the  |          | covers it. The channels and the    | partition or the strip. ECO  |
|      | free sites kept for the ECO.           |          | strip under the bank row are       | stage: no base cell moved.   |
|      |                                        |          | blockages, and the port arbiter's  |                              |
|      |                                        |          | padding keeps its sites free.      |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R33  | The reach figures are optimistic: 20   | medium   | Section 12.5 gives the routed      | Clock port check and         |
|      | um of Manhattan routing covers about   |          | reach and the delay, and says that | sign-off clocks of every     |
|      | two groups, and an RVT gate of size 1  |          | a change with less margin needs    | level with the spares in.    |
|      | driving 4 fF takes 20 to 40 ps at SS.  |          | spares placed for it. Every clock  |                              |
|      | The root gate's check of section 9.4   |          | and timing check runs with the     |                              |
|      | was measured without spares.           |          | spares in.                         |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R34  | One tie cell drives 33 inputs of its   | low      | The kit's Liberty gives the tie    | Sign-off electrical of every |
|      | group, which a fanout limit below 33   |          | output no fanout or capacitance    | level.                       |
|      | would fail.                            |          | limit, so one tie serves a group.  |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R35  | Ungated spare flops stand in chains    | low      | The flow leaves scan_en free, so   | Sign-off slack in shift      |
|      | beside flops behind the root gate, so  |          | hold repair sees every shift link, | mode; scan shift checks.     |
|      | a shift link from an ungated to a      |          | and sign-off times the shift mode  |                              |
|      | gated flop has some 100 ps of skew     |          | at FF and SS.                      |                              |
|      | against hold.                          |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| R36  | A clear in the win cycle itself (4     | low      | Not changed. The clear range of    | Open: no run covers a clear  |
|      | cycles after arrival in the ECO        |          | eco_arb stops one cycle before the | in the win cycle.            |
|      | revision, 8 in the metal ECO revision) |          | win, as the checks of the ECO      |                              |
|      | is not tested.                         |          | revision do.                       |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G1   | Interface delays taken as shares of    | low      | None needed for the delays, which  | Sign-off port budgets of     |
|      | the 909 ps cycle would give the        |          | stay in ps in the top's limits and | dcw_walker_f1100 (PASS) and  |
|      | sequencer request 364 ps instead of    |          | constraints. Section 13.3 keeps    | dcw_top_f1100 (run record    |
|      | 400, the MMU 455 instead of 500, the   |          | the walker's pass-through budgets  | dcw_top_f1100-grt-1).        |
|      | L2 fill 500 instead of 550 and the L2  |          | at 450, 500 and 600 ps and moves   |                              |
|      | request 455 instead of 500, 36 to 50   |          | no time between the walker and the |                              |
|      | ps kinder than the requirements. The   |          | top (G5).                          |                              |
|      | plan keeps the ps in the top's limits  |          |                                    |                              |
|      | and constraints and in the walker's    |          |                                    |                              |
|      | pass-through budgets of 450, 500 and   |          |                                    |                              |
|      | 600 ps. Only scan and the register     |          |                                    |                              |
|      | port take 45% of their periods.        |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G2   | At the grade's power the released bank | medium   | Not as proposed. The grade's bank  | ir check of the              |
|      | drops 1.55% on VDD, over the 1.5% per  |          | was built at a 4.32 um M5 and M6   | dcw_bank_f1100 sign-off run  |
|      | level, and 1.496% on VSS, only 0.03 mV |          | strap pitch without centred tag    | on the layout of commit      |
|      | under it. The plan handles this with   |          | SRAM straps, and its first         | bad716b: 1.27% VDD, 1.30%    |
|      | an M5 strap of each rail centred on    |          | sign-off read 0.95% on VDD and     | VSS (run record              |
|      | every tag SRAM. Its 6.5 mV for a       |          | 1.30% on VSS against 1.5%. At that | dcw_bank_f1100-drc-1). The   |
|      | centred strap is a VSS figure, and the |          | pitch strap 13 stood inside the    | top's drc passed on the 245  |
|      | nearest VDD strap (0.31 um) gave 7.76  |          | pin edge of tag ways 2 and 3, and  | windows that it drew, and    |
|      | mV, 1.22% at grade power. The plan     |          | the top's drc found 22 M4.S.2      | the drop sums are 2.32% and  |
|      | also moves the core pitch to 4.32 um,  |          | markers at its grid vias. The      | 2.46% (run record            |
|      | which adds a quarter more M5 straps on |          | bank's final stage takes those 24  | signoff-clean-8).            |
|      | a bank with its S8 loop at -41.5 ps,   |          | vias out. Section 13.5 gives the   |                              |
|      | while the logic drops only 2.3 mV      |          | derivation as an estimate and says |                              |
|      | (0.33%) at 5.4 um. The sum needs no    |          | that the per-level limit bounds    |                              |
|      | check of its own, because 1.5% per     |          | each sum to 3%.                    |                              |
|      | level bounds a top and a partition to  |          |                                    |                              |
|      | 3%.                                    |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G3   | Section 9.4 keeps 30 ps on the S8 loop | medium   | Section 13.7 reads the S8 loop     | Run record                   |
|      | for the ECO's term. Section 13.2 aims  |          | from the bank's final report,      | dcw_bank_f1100-final-1 (S8   |
|      | the 30 ps only at the path from the    |          | +86.0 ps at SS. No script of the   | line of the final report,    |
|      | tag read registers (+25.7 ps) and      |          | project holds it to 30 ps. The ECO | ECO trial).                  |
|      | gives the two paths from the lookup    |          | trial ran with the grade's bank    |                              |
|      | word (-41.5 and -34.2 ps) no target,   |          | constraints and gave 38 cells      |                              |
|      | so a bank that closes them at +5 ps    |          | added (4 flops), 2 removed, +6.5   |                              |
|      | passes sign-off and leaves the ECO 25  |          | ps at SS after the ECO repair and  |                              |
|      | ps short. Section 13.7 records the     |          | +73.6 ps on the S8 loop, flow      |                              |
|      | slacks but names no constraints, pass  |          | figures that are not signed off. A |                              |
|      | figure or record for the trial. Its    |          | failed trial stands as a miss      |                              |
|      | fallback, a rebuild with the ECO's     |          | instead of a rebuild.              |                              |
|      | RTL, is not an ECO as the requirements |          |                                    |                              |
|      | define one (one script on the routed   |          |                                    |                              |
|      | database, frozen tree and grid, at     |          |                                    |                              |
|      | most 200 cells).                       |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G4   | At 0.909 ns the S10 grant has -24.8    | high     | The spare cycle is not taken in    | Sign-off of dcw_top_f1100 on |
|      | ps, the S10 data -0.5 ps and S5 -0.0   |          | release 1.3. A class short after   | the layouts of bad716b:      |
|      | ps, and the locked testbench rules out |          | three attempts stands pending with | SIGNOFF PASS, setup +13.5 ps |
|      | the spare cycle. Section 13 says so,   |          | its best figure, and the spare     | (run record                  |
|      | but section 13.8 makes the spare cycle |          | cycle is the step after this       | signoff-clean-8). Flat       |
|      | the next step after three attempts,    |          | release, as a change of the        | timing of the grade: +12.0   |
|      | and a cycle-exact patch on a crossing  |          | interface (section 13.10). The     | ps.                          |
|      | would move logic across pins that the  |          | return crossbar stands beside the  |                              |
|      | grade keeps. The figures run end to    |          | walker, as section 6.3 places it.  |                              |
|      | end through the 1.0 GHz views and      |          | The top closed in the flow on its  |                              |
|      | borrow the partitions' margins         |          | sixth attempt, +19.3 ps at SS      |                              |
|      | (ret_lane +31.4, ret_grant -3.9, lane  |          | routed (section 13.9).             |                              |
|      | outputs +39.5, lookup inputs -6.4 ps). |          |                                    |                              |
|      | The top's own part of the S10 grant is |          |                                    |                              |
|      | then 52.3 ps over its share, and that  |          |                                    |                              |
|      | of S5 33.1 ps. Section 13.2 puts the   |          |                                    |                              |
|      | return crossbar registers between the  |          |                                    |                              |
|      | banks and section 13.6 puts the        |          |                                    |                              |
|      | crossbar beside the walker.            |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G5   | Section 13.3 says that the top used 77 | high     | The walker gets no extra time and  | Sign-off port budgets and    |
|      | of its 100 ps on the MMU input and     |          | keeps 450, 500 and 600 ps. The     | skew at port registers of    |
|      | 22.5 of its 50 ps on the sequencer     |          | arrival difference is not measured | dcw_top_f1100, PASS with     |
|      | input, so the walker could take 20 and |          | apart. The top's clock tree is     | 40.5 ps of 45.5 on 7b6c85d   |
|      | 25 ps more. The end-to-end figures of  |          | built of SLVT buffers (section     | (run record                  |
|      | section 13.2 disagree. The MMU input   |          | 13.9), the walker passed sign-off  | signoff-clean-10). Flat      |
|      | is -78.6 ps at the top against -64.3   |          | at its budgets and the routed top  | timing of the grade: +12.0   |
|      | ps in the walker, and the sequencer    |          | has +19.3 ps at SS in the flow.    | ps.                          |
|      | input -8.8 ps against -0.1 ps, so the  |          |                                    |                              |
|      | top's part runs 14.3 and 8.7 ps over   |          |                                    |                              |
|      | its share instead of 23 and 27.5 ps    |          |                                    |                              |
|      | under. The gap of about 37 ps on both  |          |                                    |                              |
|      | points to the walker's registers       |          |                                    |                              |
|      | seeing the clock earlier than the      |          |                                    |                              |
|      | top's mean arrival, which neither      |          |                                    |                              |
|      | level's budget counts. A walker closed |          |                                    |                              |
|      | at its 600 ps budget then fails at the |          |                                    |                              |
|      | top by about 14 ps, and by about 34 ps |          |                                    |                              |
|      | with 20 ps more.                       |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G6   | Several closures of section 13.2 rest  | high     | The closures are sized from their  | Sign-off setup of            |
|      | on placement, but the wire column      |          | cells and win the S8, address and  | dcw_walker_f1100 (+13.7 ps)  |
|      | bounds what placement can give. The    |          | MMU paths in their logic.          | and dcw_bank_f1100 (+9.7 ps) |
|      | walker MMU input (-64.3 ps) has 9.8 ps |          | lookup_busy gets no placement of   | in run record                |
|      | of wire, the walker address path       |          | its own and the lane registers     | signoff-clean-8, and of      |
|      | (-71.6 ps) 2.5 ps and the S8 path from |          | stay where the lane outputs need   | dcw_top_f1100 (S5, PASS).    |
|      | the lookup word (-41.5 ps) 8.8 ps.     |          | them (section 13.8). The walker    |                              |
|      | Their cells must then give 21% of      |          | routed at +9.4 ps and the bank at  |                              |
|      | 255.5 ps, 8.4% of 823.0 ps and 4.1% of |          | +10.4 ps in the flow, and both     |                              |
|      | 791.0 ps (7.9% for the 30 ps of G3).   |          | passed sign-off.                   |                              |
|      | The plan also places lookup_busy both  |          |                                    |                              |
|      | at the compare and at the south edge,  |          |                                    |                              |
|      | and moves the lane registers to the    |          |                                    |                              |
|      | adder outputs, which takes from the    |          |                                    |                              |
|      | +39.5 ps of the lane outputs that      |          |                                    |                              |
|      | holds S5 at 0.0 ps.                    |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G7   | The top's L2 fill in has -63.5 ps with | high     | The fill clock gates are SLVT and  | Sign-off setup, gating and   |
|      | 61.2 ps of wire, and moving the fill   |          | take the clock edge through one or | port skew checks of          |
|      | register only trades slack with the    |          | two delay buffers, so that it      | dcw_top_f1100: PASS on       |
|      | fill distribution, ending near -43 ps  |          | arrives closer to that of their    | 7b6c85d, port skew 40.5 ps   |
|      | (section 13.2). Gates at the L2 pins   |          | registers: a gate keeps two only   | (run record                  |
|      | and l2_fill_valid on M7 remove at most |          | while its latest register lies     | signoff-clean-10). Clock     |
|      | the wire and leave -2.3 ps. From its   |          | within 36 ps of the port           | port check of dcw_top_f1100. |
|      | launch of 949.2 ps and slack of -63.5  |          | registers' mean at SS, since       |                              |
|      | ps the gate's clock, less its setup,   |          | sign-off's port skew limit is 45.5 |                              |
|      | lies about 177 ps before the mean      |          | ps and three buffers on every gate |                              |
|      | register arrival, and no step of the   |          | put the fill register 54.7 ps      |                              |
|      | plan moves it.                         |          | after the mean, two 48.8 ps on the |                              |
|      |                                        |          | register port change. The L2 nets  |                              |
|      |                                        |          | are planned straight over the bank |                              |
|      |                                        |          | row, and the enable tree of        |                              |
|      |                                        |          | l2_fill_valid as one drop buffer   |                              |
|      |                                        |          | and a branch buffer for each run   |                              |
|      |                                        |          | of at most 20 loads. The first run |                              |
|      |                                        |          | gave -103.4 ps and the routed top  |                              |
|      |                                        |          | of the seventh attempt +19.6 ps at |                              |
|      |                                        |          | SS (section 13.9).                 |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G8   | The walker MMU input replaces its hold | medium   | The hold buffer stays and the      | Sign-off hold at FF and skew |
|      | buffer by skew on the paddr leaf. The  |          | paddr leaf stays balanced (section | at port registers of         |
|      | paddr registers capture mmu_rsp_paddr, |          | 13.2). The class closed in its     | dcw_walker_f1100 (PASS).     |
|      | whose minimum input delay is 0 ps in   |          | logic, and the grade's walker      |                              |
|      | the grade's walker constraints. A      |          | passed sign-off with +11.1 ps of   |                              |
|      | later paddr clock gains setup but      |          | hold.                              |                              |
|      | loses the same hold at FF with the     |          |                                    |                              |
|      | buffer gone, and an earlier one costs  |          |                                    |                              |
|      | setup on the -64.3 ps class. The skew  |          |                                    |                              |
|      | also falls on port registers, whose    |          |                                    |                              |
|      | skew sign-off checks, and on every     |          |                                    |                              |
|      | path that paddr launches.              |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G9   | Section 13.4 keeps 100 ps of insertion | medium   | Not changed. The insertion budget  | Sign-off clock gating check  |
|      | in the walker's root-gate budget and   |          | stays 100 ps at SS, and section    | of dcw_walker_f1100 (PASS).  |
|      | says that a tree past 100 ps takes the |          | 13.4 counts the margin from it,    | Clock port check of          |
|      | difference off the +15.0 ps. That      |          | +4.4 ps (estimate), with the       | dcw_walker_f1100 on the      |
|      | +15.0 ps was measured with 89.4 ps     |          | gate's setup and derate at about   | layouts of commit 7b6c85d:   |
|      | below the gate, so every ps above 89.4 |          | 97 ps. The grade's walker passed   | 87.2 ps at SS, 61.2 ps at FF |
|      | comes off it. A tree at the 100 ps     |          | sign-off's gating check. Its first | (pass; run record            |
|      | budget leaves +4.4 ps, and the         |          | tree read 122.3 ps in the clock    | signoff-clean-10).           |
|      | four-buffer tree of section 9.4 (129   |          | port check; with its root level    |                              |
|      | ps) gives -24.6 ps. With 89.4 ps of    |          | collapsed to two buffers (run      |                              |
|      | insertion the gate's setup and derate  |          | record dcw_walker_f1100-root-1) it |                              |
|      | take about 97 ps, not the 50 ps        |          | reads 86.6 ps.                     |                              |
|      | allowed.                               |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G10  | Section 9.4 gives the bank's gating    | low      | Section 13.4 names the layout and  | Sign-off clock gating check  |
|      | check +35.0 ps at SS on the routed     |          | run behind each figure (+35.0 ps   | of dcw_bank_f1100 (run       |
|      | bank, and section 13.2 gives +22.7 ps  |          | before release 1.1, +22.7 and -9.2 | record                       |
|      | for the same class from wake at 1.0    |          | ps on the release 1.2 sign-off     | dcw_bank_f1100-final-1).     |
|      | GHz. At +35.0 ps the grade passes with |          | database). The wake budget stays   | Sign-off setup of            |
|      | +3.2 ps unchanged, and at +22.7 ps it  |          | 0.65 of the period (591 ps), so no | dcw_top_f1100 (wake).        |
|      | misses by 9.2 ps. Section 13.4 leaves  |          | budget moves, and the grade's bank |                              |
|      | open whether the insertion below the   |          | passed sign-off with it.           |                              |
|      | gate shrinks or 10 ps of the wake      |          |                                    |                              |
|      | budget moves, and a budget of 581 ps   |          |                                    |                              |
|      | no longer follows from the period as   |          |                                    |                              |
|      | the bank's constraints state.          |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G11  | The grade's bank and walker limits     | medium   | The sign-off configurations of     | Sign-off setup and hold in   |
|      | time a shift mode at 10 ns, but the    |          | dcw_bank_f1100 and                 | shift mode of                |
|      | grade has shift constraints only for   |          | dcw_walker_f1100 use the shift     | dcw_walker_f1100 (PASS) and  |
|      | the top, and section 13 names none for |          | constraints of the 1.0 GHz         | dcw_bank_f1100.              |
|      | the partitions. Their shift timing     |          | partitions, since shift runs at 10 |                              |
|      | then runs on constraints that the plan |          | ns in both grades (section 13.3).  |                              |
|      | does not name, or not at all, and a    |          |                                    |                              |
|      | check that cannot run fails.           |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G12  | The closures put BUFx8 SLVT repeaters  | medium   | Not changed. Section 13.6 holds    | SLVT share and idle power    |
|      | on the long buses (515 fill bits, 4 x  |          | every grade level to the 35% SLVT  | checks of each grade level.  |
|      | 268 return bits and the lane buses),   |          | share and the idle power limit by  | ir check of dcw_top_f1100    |
|      | at least one a bit or some 1,600       |          | the project's checks, and the      | (run record                  |
|      | cells, 8% of the top's 20,834, and     |          | top's IR figure comes from its     | dcw_top_f1100-grt-1).        |
|      | SLVT on many cones. Section 13 gives   |          | sign-off with the grade's cells    |                              |
|      | no SLVT count against the 35% limit    |          | (section 13.5).                    |                              |
|      | and no idle figure at 0.909 ns. The    |          |                                    |                              |
|      | added leakage raises the idle share,   |          |                                    |                              |
|      | because it is the same in the busy and |          |                                    |                              |
|      | idle windows. The top's IR terms (1.13 |          |                                    |                              |
|      | and 1.26%) scale only with the clock   |          |                                    |                              |
|      | and leave 0.24 points to the 1.5% per  |          |                                    |                              |
|      | level.                                 |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| G13  | The S5 budget of section 13.3 keeps 35 | low      | Section 13.3 takes 53 ps, 5% of    | Sign-off setup of            |
|      | ps of OCV for about 700 ps of clock    |          | the released S5's 1,068 ps of      | dcw_top_f1100 (S5), PASS in  |
|      | and data. The released S5 at the grade |          | launch clock and data with no      | run record signoff-clean-8.  |
|      | has 549.3 ps of launch latency and     |          | credit for the common clock, as an | Routed top +19.3 ps at SS in |
|      | 518.2 ps of cells and wire. Unless     |          | estimate, which leaves 224 ps for  | the flow.                    |
|      | most of that latency is common with    |          | logic.                             |                              |
|      | the capture clock, 5% of the launch    |          |                                    |                              |
|      | side is 53 ps, and the 242 ps left for |          |                                    |                              |
|      | logic is at least 18 ps too high.      |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P1   | A core reset while a write of half 1   | high     | Interface 7.1 gives exact bounds   | +test=reset_regport sweeps   |
|      | of a layout word waits for marked      |          | only for an access that meets no   | both writes with no wait,    |
|      | requests, or while a PTR_HI write that |          | wait. Otherwise either outcome is  | each raised with idle        |
|      | wraps the generation drains. Bounds    |          | allowed until reg_ack rises, and   | clk_reg cycles before it, so |
|      | counted from the write's request or    |          | none after it. Cycle r counts from | that the first edge that     |
|      | the MMU answer said that the access    |          | the clk_reg edge at which the      | samples reg_req takes it. A  |
|      | was not performed again, and the list  |          | block takes the request.           | write that waits, and a      |
|      | above them said it was.                |          |                                    | layout write raised right    |
|      |                                        |          |                                    | after the previous access,   |
|      |                                        |          |                                    | are not swept.               |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P2   | rst_reg_n and rst_n overlap, in either | medium   | Interface 7.3 states that such an  | Not covered: no run overlaps |
|      | order, during an access that the core  |          | access is performed or dropped,    | the two resets during an     |
|      | side has not finished. The text said   |          | and that software writes it again. | access.                      |
|      | that the write takes effect, but       |          |                                    |                              |
|      | nothing is left to perform it.         |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P3   | PTR_LO writes, writes of half 0 and    | medium   | Interface 7.1 allows either        | +test=reset_regport (a       |
|      | reads had no bound, though a repeat    |          | outcome for them until reg_ack     | PTR_LO write acknowledged    |
|      | shows at the ports (the next rebind's  |          | rises, and none after it.          | before a reset, then PTR_HI  |
|      | low address bits, a read value).       |          |                                    | alone). A reset inside a     |
|      |                                        |          |                                    | low-half write is not swept. |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P4   | A read that the core side has finished | medium   | The core side holds its            | Not covered: the scoreboard  |
|      | is acknowledged inside the core reset, |          | acknowledge back while the core is | does not judge a read that a |
|      | while the reset table gave reg_rdata   |          | in reset, and rst_n does not clear | core reset cuts.             |
|      | as unchanged.                          |          | its read data, so reg_ack rises    |                              |
|      |                                        |          | after the reset with the data.     |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P5   | A write that the core side has         | medium   | The acknowledge to clk_reg comes   | +test=reset_regport, and the |
|      | finished completes its handshake while |          | from a flop that is 0 while the    | reg_ack protocol check in    |
|      | the core is in reset, so the port      |          | core is in reset, and reg_ack,     | every run.                   |
|      | completes a transfer while the logic   |          | once raised, stays 1 until reg_req |                              |
|      | behind it is in reset.                 |          | falls. An acknowledge that has     |                              |
|      |                                        |          | left before the reset still        |                              |
|      |                                        |          | arrives in its first three clk_reg |                              |
|      |                                        |          | cycles (interface 7.1).            |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P6   | rst_reg_n falls just after the bus     | low      | The clk-side reset is the bus      | +test=reg_reset runs the     |
|      | side takes a request. A clk-side reset |          | side's synchronized reset passed   | register reset. The          |
|      | taken from rst_reg_n itself clears the |          | to clk, so the bus side's request  | two-cycle window itself is   |
|      | request synchronizer before the core   |          | is always cleared first.           | not reached.                 |
|      | side sees the request, so the          |          |                                    |                              |
|      | abandoned write is lost.               |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P7   | With the pipeline stalled and S2       | low      | Interface 6.8 says that the write  | +test=layout_order.          |
|      | empty, specification 3.2 let a write   |          | waits while a request that it      |                              |
|      | of half 1 go at once, while interface  |          | marked is held ahead of pointer    |                              |
|      | 6.8 said that it waits for the stall.  |          | select.                            |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
| P8   | An access held over a core reset       | low      | Interface 7.1 allows the one       | +test=reset_regport          |
|      | reaches the walker in its first cycles |          | cycle. cfg_req comes from a flop,  | (accesses that start in the  |
|      | out of reset. A layout read then takes |          | so it reaches the walker one edge  | reset, each performed once). |
|      | the SRAM from the first request, which |          | after the walker leaves reset.     | The cycle-12 case is not     |
|      | returns status 3 in cycle 12 instead   |          |                                    | run.                         |
|      | of 11.                                 |          |                                    |                              |
+------+----------------------------------------+----------+------------------------------------+------------------------------+
