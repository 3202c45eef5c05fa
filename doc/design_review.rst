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
review and rows R10 to R14 from a second one. Rows R15 to R21 come from the
review of the changes made since: ten VCs on nine macros in three rows of
three, the per-VC model readiness, link initialisation with its hold-off and
continuation flag, cumulative FCTs, and the synchronized close of the model
ports. Each row gives the failing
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
   R15   serious   A model reset sets the drain discarding to the      Link initialisation clears the drain's discard and    bench reset_model: model reset
                   cut packet's end; a link initialisation then         open-packet records (specification section 2.2).      in mid-packet, then a link reset,
                   removes that end, and the next good packet is                                                              then a whole packet expected
                   discarded whole.
   R16   serious   In this revision a link initialisation that cuts    None in this revision: the requirements keep the      bench reset_link: merge accepted
                   a partly drained packet leaves it open at the        discard on link reset, and the ECO adds the EEP.      only after a link initialisation;
                   model, so the next packet merges with it.            The specification states the limit.                   ECO revision runs
   R17   serious   The synchronized close lets two or three model      The FIFO is the logic behind the port and stays out   bench reset_core: pulses at many
                   words transfer after core_rst_n falls, against       of reset until the port has closed; such words        phases with model_in_valid high
                   the rule that no port accepts a transfer while the   belong to the cut packet and are discarded with it
                   logic behind it is in reset.                         (specification section 2.2).
   R18   minor     The far end enters RUN and sends its first FCT      Neither end sends a frame or FCT in its first 16      bench reset_link: FCT right after
                   while this block still waits to send its last        cycles of RUN (specification section 5).              the far end's last acknowledge
                   acknowledge, so the FCT is dropped and the credit
                   waits 2,560 cycles for the refresh.
   R19   minor     The EEPs sent after a core reset ignore             The EEPs wait for the VC's readiness bit              bench reset_core: payload room at
                   model_out_ready, so a payload with exactly 16        (specification section 10.2).                         the bound when a bit falls
                   words of room can get one word too many.
   R20   minor     Side-array flops that no write can reach: half of   Each side array is sized to the VCs that its macro    trial synthesis at 9 and 10, side
                   TX2's at NUM_VC = 10, which also moves the size      holds, and the trial is repeated.                     flops a macro counted
                   comparison between 9 and 10 VCs.
   R21   serious   The drain's FIFO room, its round robin and          The room count is registered in the drain, one more   placed timing at ss on these paths
                   rx_slot_free form one path from the west strip to    in-flight word counted within the bound of section
                   the receive write logic beside RX2, about 2.3 mm,    10.2.
                   with 0.01 ns of slack at synthesis.
   ====  ========  ==================================================  ====================================================  ==================================

That review also recomputed the outline (3,075 x 2,198 um by the formula),
the street capacity (about 345 met3 tracks a street against under 100 nets
at the busiest cut), the passing-bus corridor (145 nets on about 470 tracks,
segments of about 733 um), the pin-access margins, the cycle-3 path from the
grant to the farthest transmit macro's address pins (about 6 ns of slack),
the capture registers (about 4.5 ns), the static drop with nine macros at
10 mW (about 0.7%), the west-edge pin count, both readiness bounds, the
cumulative FCT acceptance and the continuation flag, and found them sound.

2. State of the tests
=====================

The table below gives the result of each row's test or run at commit
5d26fec, from the sign-off bench run and the CI flow of that commit.

.. table:: Test results

   ====  ===========================================================================
   No.   Result
   ====  ===========================================================================
   R1    pass: 937 words a kcycle each way, no IDLE while a frame is eligible
   R2    pass
   R3    floorplan check passes with every side-face control pin listed; global-route
         overflow not yet measured
   R4    pass: every replayed word compared; the same-port read and write cannot occur
         by construction and is not asserted, since the bench does not reach inside
   R5    pass: short pulses at many phases
   R6    pass
   R7    base form passes (FCT counts equal free slots); ECO runs not yet written
   R8    pass: waits counted from the slot start, 6 to 8 cycles
   R9    pass: 45.7% at placement
   R10   pass in the bench; the Murphi link model passes with both fixes
   R11   pass in the bench; the Murphi retry model passes with FCT loss
   R12   pass
   R13   pass
   R14   pass
   R15   pass
   R16   stated limit of this revision; the bench expects the merge after a link
         initialisation and names it
   R17   pass
   R18   pass: first FCT 16 cycles after the last acknowledge
   R19   pass
   R20   side arrays sized; the repeated trial gives 35,148 cells at 9 VCs and 37,637
         at 10, so 9 is now the nearer; NUM_VC stays 10 (run record r01)
   R21   pass: the path is gone from the placed worst paths
   ====  ===========================================================================
