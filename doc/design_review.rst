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
