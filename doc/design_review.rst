..
   ==========================================================================
   design_review.rst : findings of the plan reviews and what covers them
   ==========================================================================

=======================
carme-lsa design review
=======================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it: budgets at the floorplan and across corners, the clock and power
plans, and the protocol's own hazards. Rows R1 to R9 come from the first
review and rows R10 to R14 from a second one. Each row gives the failing
case, its severity, the fix now in the design or the reason for none, and
the test or run that covers it. The bench runs are named as in the bench's
plusargs, and their state is given in section 2.

.. table:: Review findings

   ====  ========  ==================================================  ====================================================  ==================================
   No.   Severity  Failing case                                        Fix or reason                                         Test or run
   ====  ========  ==================================================  ====================================================  ==================================
   R1    serious   With traffic both ways, ACKs and FCTs take about    The throughput figures count every word that is not   bench workload: FIGURE
                   18 lane slots a kcycle, so 937 frame words a         IDLE, over a 1024-cycle burst from full transmit      tx_lane_words_per_kcycle,
                   kcycle is out of reach; a sustained run cannot       slots and full initial credits. The bench asserts     rx_lane_words_per_kcycle, with
                   keep every VC full from a model that refills at      that lane_out is never IDLE while a frame is          frame and token counts
                   0.24 words a cycle.                                  eligible.
   R2    serious   A single model_in ready: VC 5 without credit         model_in_ready is a registered vector, one bit a VC,  bench qos: VC 5's credit
                   stalls the FIFO head and VC 0 sends nothing; a       high only while the VC has transmit space reserved.   withheld while VC 0 keeps its
                   ready that depends on model_in_vc cannot meet the                                                          rate
                   two 25 ns budgets in one 50 ns period.
   R3    serious   The macros' met3 control pins on the side faces      Orientations chosen so that control faces point at    floorplan check (macro faces and
                   opened into the passing-bus corridor, and 145 bus    their drivers, a 30 um pin-access margin at every     orientations), global-route
                   pins had 0.76 um each.                               side face, a 150 um corridor with pins alternating    overflow at corridor and margins
                                                                        on met2 and met4.
   R4    serious   With the replay buffer on one port, a replay that    Writes on port 0, replay reads on port 1.             bench retry: NACK timed so the
                   follows a first-transmission EOF back to back                                                              replay follows an EOF back to
                   needs a read in the cycle of the last write.                                                               back, every word compared
   R5    serious   A one-way synchronized reset flag misses a 5 ns      Peer-in-reset flags in both halves of every           bench reset_core, reset_model:
                   core reset 42% of the time; pointers then            crossing, set by the other domain's raw reset and     short pulses at many phases, no
                   disagree and words are read twice.                   released by the own synchronizer; pointers held       transfer in reset, no repeated
                                                                        until both halves are out of reset.                   word
   R6    serious   A model reset in mid-packet lets the next packet     A packet cut by a reset of one domain ends with an    bench reset runs: packet
                   merge with the cut one at the far end.               EEP where its consumer sees it.                       boundaries and end markers
                                                                                                                              scored
   R7    serious   The ECO's EEP on link reset can take a slot that     Credits restart on both ends after a link reset; an   base: bench reset_link checks
                   the far end holds credit for, or find no slot;       FCT goes only for a free slot; a slot holding an      that FCT counts equal free
                   soft blockages kept for the ECO get filled.          EEP is not free; the ECO space is a hard blockage.    slots; ECO revision runs later
   R8    minor     A frame that waits for its schedule slot misses      The 8-cycle bound applies when the token is the last  bench qos: restrictive schedule,
                   the 8-cycle bound through no fault of the loop.      condition; a wait for a slot counts from its start.   tokens at slot edges
   R9    minor     The outline from macros and cells at 45% leaves      Outline = (macros + 1.1 x cells + taps) / 0.45.       floorplan check: utilization at
                   out taps and growth from scan, tree and repair.                                                            placement
   R10   serious   A link reset or core reset that the far end never    INIT request and acknowledge handshake (specification bench reset_link and reset_core:
                   sees leaves it with stale credits and sequence       section 5); both ends clear credits, sequence         far end restarts, credits equal
                   numbers, so frames overrun or replay forever.        numbers and replay state before RUN.                  free slots, no endless replay;
                                                                                                                              Murphi link_init
   R11   serious   A corrupted FCT is never sent again, so each lost    FCTs carry a cumulative count and every VC gets a     bench retry: corrupted FCTs of
                   FCT costs a credit for good and four of them hang    refresh FCT in turn every 256 cycles (specification   one VC, VC keeps moving; Murphi
                   a VC.                                                section 7).                                           retry_credit with FCT loss
   R12   serious   After a reset cuts a packet, its remainder can be    The side still receiving discards that VC's words     bench reset_model and reset_core:
                   delivered as a complete good packet.                 up to and including the original packet end           no headless packet delivered
                                                                        (specification section 2.2).
   R13   serious   A reset of one domain changes the other domain's     The peer flag closes the port only through its        bench reset runs: model port
                   port signals between its clock edges.                synchronized copy, on the running domain's edge; the  signals change only after
                                                                        resetting half clears pointers after that.            model_clk edges
   R14   serious   One stalled VC at model_out blocks all received      model_out_ready is a vector, one bit a VC, meaning    bench qos: one VC's ready held
                   traffic and can deadlock the payload.                room for 16 words; the drain sends a VC's words       low while the others keep moving
                                                                        only while its bit is high.
   ====  ========  ==================================================  ====================================================  ==================================
