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
ports. Rows R22 and R23 come from a reading of the signed-off layout's
reports, rows R25 to R31 from the review of the ECO plan
(specification, section 15), rows R32 to R38 from the review of the
port clock gates and spare cells of release 1.1 (specification, sections
13.6 and 14.2), and rows R39 to R44 from the review of the four mends of
release 1.2: the FIFO halves' two-bit port state, words outside a frame
counted only in RUN, transmit slots freed after the EOF, and a bad frame's
slot free for the next SOF (specification, sections 2, 4.2, 5.1, 9.2 and
9.3). Each row gives the failing
case, its severity, the fix now in the design or the reason for none, and
the test or run that covers it. The bench runs are named as in the bench's
plusargs, and their state is given in section 2.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix or reason
     - Test or run
   * - R1
     - serious
     - With traffic both ways, ACKs and FCTs take about 18 lane slots a kcycle, so 937 frame words a kcycle is out of reach; a sustained run cannot keep every VC full from a model that refills at 0.24 words a cycle.
     - The throughput figures count every word that is not IDLE, over a 1024-cycle burst from full transmit slots and full initial credits. The bench asserts that lane_out is never IDLE while a frame is eligible.
     - bench workload: FIGURE tx_lane_words_per_kcycle, rx_lane_words_per_kcycle, with frame and token counts
   * - R2
     - serious
     - A single model_in ready: VC 5 without credit stalls the FIFO head and VC 0 sends nothing; a ready that depends on model_in_vc cannot meet the two 25 ns budgets in one 50 ns period.
     - model_in_ready is a registered vector, one bit a VC, high only while the VC has transmit space reserved.
     - bench qos: VC 5's credit withheld while VC 0 keeps its rate
   * - R3
     - serious
     - The macros' met3 control pins on the side faces opened into the passing-bus corridor, and 145 bus pins had 0.76 um each.
     - Orientations chosen so that control faces point at their drivers, a 30 um pin-access margin at every side face, a 150 um corridor with pins alternating on met2 and met4.
     - floorplan check (macro faces and orientations), global-route overflow at corridor and margins
   * - R4
     - serious
     - With the replay buffer on one port, a replay that follows a first-transmission EOF back to back needs a read in the cycle of the last write.
     - Writes on port 0, replay reads on port 1.
     - bench retry: NACK timed so the replay follows an EOF back to back, every word compared
   * - R5
     - serious
     - A one-way synchronized reset flag misses a 5 ns core reset 42% of the time; pointers then disagree and words are read twice.
     - Peer-in-reset flags in both halves of every crossing, set by the other domain's raw reset and released by the own synchronizer; pointers held until both halves are out of reset.
     - bench reset_core, reset_model: short pulses at many phases, no transfer in reset, no repeated word
   * - R6
     - serious
     - A model reset in mid-packet lets the next packet merge with the cut one at the far end.
     - A packet cut by a reset of one domain ends with an EEP where its consumer sees it.
     - bench reset runs: packet boundaries and end markers scored
   * - R7
     - serious
     - The ECO's EEP on link reset can take a slot that the far end holds credit for, or find no slot; soft blockages kept for the ECO get filled.
     - Credits restart on both ends after a link reset; an FCT goes only for a free slot; a slot holding an EEP is not free; the ECO space is a hard blockage.
     - base: bench reset_link checks that FCT counts equal free slots; ECO level: bench runs eco_eep, eco_cut and eco_resets
   * - R8
     - minor
     - A frame that waits for its schedule slot misses the 8-cycle bound through no fault of the loop.
     - The 8-cycle bound applies when the token is the last condition; a wait for a slot counts from its start.
     - bench qos: restrictive schedule, tokens at slot edges
   * - R9
     - minor
     - The outline from macros and cells at 45% leaves out taps and growth from scan, tree and repair.
     - Outline = (macros + 1.1 x cells + taps) / 0.45.
     - floorplan check: utilization at placement
   * - R10
     - serious
     - A link reset or core reset that the far end never sees leaves it with stale credits and sequence numbers, so frames overrun or replay forever.
     - INIT request and acknowledge handshake (specification section 5); both ends clear credits, sequence numbers and replay state before RUN.
     - bench reset_link and reset_core: far end restarts, credits equal free slots, no endless replay; Murphi link_init
   * - R11
     - serious
     - A corrupted FCT is never sent again, so each lost FCT costs a credit for good and four of them hang a VC.
     - FCTs carry a cumulative count and every VC gets a refresh FCT in turn every 256 cycles (specification section 7).
     - bench retry: corrupted FCTs of one VC, VC keeps moving; Murphi retry_credit with FCT loss
   * - R12
     - serious
     - After a reset cuts a packet, its remainder can be delivered as a complete good packet.
     - The side still receiving discards that VC's words up to and including the original packet end (specification section 2.2).
     - bench reset_model and reset_core: no headless packet delivered
   * - R13
     - serious
     - A reset of one domain changes the other domain's port signals between its clock edges.
     - The peer flag closes the port only through its synchronized copy, on the running domain's edge; the resetting half clears pointers after that.
     - bench reset runs: model port signals change only after model_clk edges
   * - R14
     - serious
     - One stalled VC at model_out blocks all received traffic and can deadlock the payload.
     - model_out_ready is a vector, one bit a VC, meaning room for 16 words; the drain sends a VC's words only while its bit is high.
     - bench qos: one VC's ready held low while the others keep moving
   * - R15
     - serious
     - A model reset sets the drain discarding to the cut packet's end; a link initialisation then removes that end, and the next good packet is discarded whole.
     - Link initialisation clears the drain's discard and open-packet records (specification section 2.2).
     - bench reset_model: model reset in mid-packet, then a link reset, then a whole packet expected
   * - R16
     - serious
     - In this revision a link initialisation that cuts a partly drained packet leaves it open at the model, so the next packet merges with it.
     - None in this revision: the requirements keep the discard on link reset, and the ECO adds the EEP. The specification states the limit.
     - bench reset_link: merge accepted only after a link initialisation; ECO level: a merge fails in every run, and eco_eep, eco_cut and eco_resets check the EEP
   * - R17
     - serious
     - The synchronized close lets two or three model words transfer after core_rst_n falls, against the rule that no port accepts a transfer while the logic behind it is in reset.
     - The FIFO is the logic behind the port and stays out of reset until the port has closed; such words belong to the cut packet and are discarded with it (specification section 2.2).
     - bench reset_core: pulses at many phases with model_in_valid high
   * - R18
     - minor
     - The far end enters RUN and sends its first FCT while this block still waits to send its last acknowledge, so the FCT is dropped and the credit waits 2,560 cycles for the refresh.
     - Neither end sends a frame or FCT in its first 16 cycles of RUN (specification section 5).
     - bench reset_link: FCT right after the far end's last acknowledge
   * - R19
     - minor
     - The EEPs sent after a core reset ignore model_out_ready, so a payload with exactly 16 words of room can get one word too many.
     - The EEPs wait for the VC's readiness bit (specification section 10.2).
     - bench reset_core: payload room at the bound when a bit falls
   * - R20
     - minor
     - Side-array flops that no write can reach: half of TX2's at NUM_VC = 10, which also moves the size comparison between 9 and 10 VCs.
     - Each side array is sized to the VCs that its macro holds, and the trial is repeated.
     - trial synthesis at 9 and 10, side flops a macro counted
   * - R21
     - serious
     - The drain's FIFO room, its round robin and rx_slot_free form one path from the west strip to the receive write logic beside RX2, about 2.3 mm, with 0.01 ns of slack at synthesis.
     - The room count is registered in the drain, one more in-flight word counted within the bound of section 10.2.
     - placed timing at ss on these paths
   * - R22
     - minor
     - The clock tree was built for one leaf's fault: every leaf bounded to 60 um and an aim of 150 ps at ss against a limit of 150 ps at tt gave 3,697 buffers for 8,919 sinks, 313 mm of clock wire, 3.6 mW more clock power and 0.40 ns less setup at ss than r08.
     - Only leaves over read-capture rows are cut, at 100 um; other leaves take up to 32 registers and follow them; the aim of 0.22 ns at ss is derived from the typical-corner limit with 15 ps in reserve (specification section 14).
     - run record r10: clock report and sign-off clocks check
   * - R23
     - serious
     - The SRAM address and mask pins were held to the design-wide 1.5 ns, three times the 0.5 ns that the macro's Liberty gives its other inputs, and far past its tables (0.04 ns).
     - Both SDCs hold every net to 0.5 ns; the constant nets of scan_en and scan_mode are repaired with their case lifted, and tied pins get tie cells of their own (specification section 14.1).
     - run record r10: sign-off electrical check at every corner, SRAM input table of the clock report
   * - R24
     - minor
     - DRC ran the kit's KLayout deck alone: the kit's density rules and Magic's full rules were never run on the filled block.
     - Both are on in the sign-off configuration, and the GDS streams the kit's own cell layouts, since the flow's copy of some cells breaks Magic's licon rules. The kit's and2_0 then broke npc.2 beside decap cells, which now become fill there. Magic's full rules cannot finish on the flat layout that the sign-off command gives them, since Magic's read time grows with the square of the pin shapes, 2.12 million here (signoff/pending, 'tool:'); the same rules run in 100 um tiles as the project's own check.
     - run records r13, r15 and r17: sign-off's drc with density and lvs, Magic's read time on flat crops, make magic-drc and its bad input, make eco-magic-drc

   * - R25
     - serious
     - The physical ECO copied the fan-in cones of the changed registers by register name. Only register names survive synthesis, so each cone runs back to registers, and in a trial of rx_buffers and rx_drain the copy takes about 2,500 of their 3,008 gates, against 300 movable cells and 3,200 um2 of blockage.
     - The new logic is one module, rx_eep, whose inputs are register outputs and whose outputs drive the D pins of named registers, with their old next state passed through. The EEP is committed through the frame registers as a frame of one word. The layout edit splices the unit synthesis of rx_eep into the base at the cut points, removals and masks of eco/points.tcl, and the cone search of the whole patched synthesis stands as a cross-check of the edit against that plan (specification section 15.4.5).
     - synthesis of rx_eep alone (make eco-unit-synth); make eco with cells added, removed and moved; make eco-splice-bad and eco-plan-bad
   * - R26
     - serious
     - With no discard on link reset, start_slot and start_index (80 flops) feed only their own next state and the discard, so synthesis drops them and 82 flops go, not 2. The plan kept them in its register list and counted 2 clock sinks and scan links.
     - The patch deletes the start records and the discard and keeps start_at_write. The removed and added registers come from a synthesis of the patched RTL, and the clock tree and scan chains lose 82 flops and gain 11 (specification section 15.4.4). The layout edit removes the 82 flops and every cell that only they read, and closes their chains behind them (section 15.4.6).
     - make eco-synth, registers compared with the base netlist; after the ECO, the [frozen] clock tree and netlist items and the scan-shift check
   * - R27
     - minor
     - A one-word head frame of a full VC: the EEP written into its held slot reached the side array on the edge on which the drain's read of that same bit samples it, which zero-delay gate simulation gets wrong.
     - The EEP is committed and loaded into the port-0 registers in the cycle after its frame starts, so it reaches the side array one edge after the sample at the earliest (specification section 15.4.1).
     - bench eco_eep, a full VC with a head slot of one word, on the RTL and on the netlist
   * - R28
     - minor
     - The timing basis came from the trial layout r04, not from the frozen layout of r09, and the plan counted one added gate on a path that gained two, and placed both in a blockage away from the drain's selection.
     - Slacks at ss of every endpoint group that the ECO changes, before and after the ECO, from the frozen layout and the ECO layout (specification section 15.4.6).
     - signoff run --only slack on the ECO database, with these endpoints in its run record
   * - R29
     - minor
     - A frame that starts a packet is cut by a link reset after its first transmission ended: the far end has dropped it from its replay buffer and discards the rest of the packet, so the packet is not sent again whole, as the plan said.
     - Both outcomes stated (specification section 15.3).
     - bench eco_cut, the first frame of a packet refused before a far end restart that follows its EOF
   * - R30
     - minor
     - An EOF accepted in the cycle before a link reset takes effect is counted in FRAMES_RX but neither committed nor acknowledged, so "accepted" in interface section 4.1 could be read either way.
     - Interface section 4.1 defines an accepted frame as committed and acknowledged, and notes that FRAMES_RX can count one frame more at a link reset.
     - bench eco_cut, far end restarts 1 to 4 lane slots after an EOF, which must leave the frame out at least once and take it at least once
   * - R31
     - minor
     - The floorplan takes the taps out from under the two hard blockages, and the plan removed the blockages with no taps put back, which leaves cells about 20 um from a tap.
     - The ECO script puts the taps back on the pitch of the taps beside them, 76 in all, before it places any new cell, and counts them among the added cells (specification section 15.4.6).
     - sign-off placement check and the floorplan check on the ECO layout
   * - R32
     - serious
     - With each port's clock stopped after an access, the macro keeps the chip select that it registered on the last edge and drives that row's wordline while the clock is low. A replay read of row R leaves R selected on port 1; the retry controller's writes then reach row R on port 0 against port-1 bitlines that the read pulled low. In a circuit simulation of the kit's bit cell with the wordline on, the written value was lost at 60 fF of bitline load at ss.
     - Each gate also opens in the cycle after an access (enable wr_en or wr_en_q, rd_en or rd_en_q), so the macro sees a deselecting edge as with the free-running clock. wr_en_q and rd_en_q are set by reset, which keeps the gates open in reset.
     - assertions wr_closes and rd_closes in sram_512x32 in every bench run; with the closing register taken out of the write enable, three bench runs fail on wr_closes (run record r18)
   * - R33
     - serious
     - A spare flip-flop with its clock tied low is an unclocked register. The clock-tree stage's log check stops on "unclocked register", so every build would stop there.
     - The spare flip-flop's clock is on the nearest core_clk leaf, so it is an ordinary clocked register that holds 0 in reset.
     - make cts and the routing stages with the spares in; sign-off's clocks and constrained checks
   * - R34
     - serious
     - Groups shared out by logic density alone left 35 tiles with logic but no group, and 491 logic cells more than 400 um from a spare NAND2 (worst 753 um, an inverter at the south edge), on the layout of release 1.0.
     - Spread first: one group in every region of an 8 x 6 grid that holds logic, the rest by density.
     - floorplan check of the routed design (every logic cell within 400 um of a spare NAND2 and flip-flop), with a bad input that lacks one group
   * - R35
     - serious
     - The floorplan check reads the DEF, which carries no dont_touch, so it cannot hold that property. The ECO script clears dont_touch on every base cell after its edit, spares included, so the delivered ECO revision's spares would be free for repair to take.
     - The routing stage counts the spares that have dont_touch in the database. The ECO script keeps each cell's own flag.
     - the routing stages of the base and the ECO revision, which stop unless all 594 spares have the flag
   * - R36
     - minor
     - A spare plain flip-flop taken into use after masks could not join a chain.
     - The spare register is a scan flip-flop (sdfrtp_2) with scan data and enable tied low; the chain tracer leaves the spares out by name.
     - make scan-check-routed on the routed netlist with the spares
   * - R37
     - minor
     - The continuous-integration steps are not independent: five need the placed database of the flow step, and both ECO steps rewrite the patched copy.
     - CI runs three lanes side by side, the dependent steps in order within one lane and both ECO steps in one lane.
     - .ci/run on a clean checkout, timed alone (run record r18)
   * - R38
     - minor
     - A gate's clock pin hung on the net above a leaf adds the wire to the gate, up to about 230 um, to a net that feeds several leaf buffers.
     - The tree builder takes each gate's clock pin as a sink of the register tree, as its own leaves, and the clock report measures each macro pin against the registers' mean.
     - make clock-report (macro lead within 0.2 ns at ss, tt and ff) and sign-off's clocks check at tt
   * - R39
     - serious
     - A frame cut by a link reset is sent again "with the continuation flag of the last frame whose EOF was sent". Read literally, the frame that ends packet P after a frame that carried flag 0 is sent again with flag 0, and the far end delivers P's tail as a packet of its own; a frame that starts packet R after a frame that carried flag 1 is sent again with flag 1, and the far end discards R.
     - The resent frame carries the flag that section 5.1 gives it, from whether the last frame whose EOF was sent ended inside a packet (specification section 9.3).
     - bench reset_link: link resets in the last words of 64-word and 8-word first transmissions, checking the resent frame's flag and every packet at the far end
   * - R40
     - serious
     - The text freed a slot again only after a bad frame. A duplicate or a frame out of sequence written into the last free slot would keep it, and the next good frame, for which the far end holds credit, would be refused.
     - Only a frame whose SOF carries number E and finds a free slot is written; duplicates and frames out of sequence take no slot, and the slot test is made at the SOF (specification sections 6.1 and 9.2).
     - bench retry, whose duplicates are acknowledged with CREDIT_ERR 0; bench retry: a good frame right behind a bad one on a VC with one free slot
   * - R41
     - minor
     - A reset of a FIFO half takes its port state from OPEN (01) to CLOSED (10) at once, so a sample taken then can read 00 or 11, against the rule of one bit a step.
     - Stated as the one exception: 00 or 10 is true, and 11 can open the other half only until the peer-in-reset flag of the same reset closes it (specification section 2.1).
     - make crossing-check, resets of 5 to 300 ns at three phases in both domains
   * - R42
     - minor
     - A run of words outside a frame in RUN, a link reset, and another word outside a frame before any SOF: interface section 2 made it one run, section 4.2 a new one, and section 5 did not say that the NACK-sent flag is cleared.
     - Entering REQUEST ends the run and clears the NACK-sent flag (specification section 5). The frame tracker stays idle until RUN, so a SOF received before RUN opens no frame (specification section 4.2).
     - bench reset_link: the first run of words outside a frame after each kind of link restart, also after a cut frame's SOF received before RUN, is counted once and answered with NACK(255) 7 or 8 cycles after its first word
   * - R43
     - minor
     - The text gave model_in_ready six model cycles after a model reset's release, while the verification section said that no reopening time is specified.
     - The two-bit port state keeps the time: model_in_ready rises on the eighth model_clk edge after the reset pin rises, in the released and the mended RTL at every phase tried. The verification section no longer says otherwise.
     - bench reset_model, an access in the first cycle after the reset; the crossing unit testbench at 5 to 300 ns
   * - R44
     - minor
     - The text left open whether an EOF loaded in the last cycle of RUN frees its slot, and what VC_STAT[9:8] counts while a slot is being sent.
     - The EOF frees its slot in the next cycle whatever the link does, and VC_STAT[9:8] counts every slot that is not free (specification section 9.3, interface section 2).
     - none at that exact cycle; bench reset_link cuts the last five to eight words

That review also recomputed the outline (3,075 x 2,198 um by the formula),
the street capacity (about 345 met3 tracks a street against under 100 nets
at the busiest cut), the passing-bus corridor (145 nets on about 470 tracks,
segments of about 733 um), the pin-access margins, the cycle-3 path from the
grant to the farthest transmit macro's address pins (about 6 ns of slack),
the capture registers (about 4.5 ns), the static drop with nine macros at
10 mW (about 0.7%), the west-edge pin count, both readiness bounds, the
cumulative FCT acceptance and the continuation flag, and found them sound.

The review of release 1.1 worked through the enables after each reset and
the first access after it, back-to-back accesses on one port and the
replay buffer's write and read in one cycle, scan shift and capture with
the gates in, the half-cycle read at ss (about 4.4 ns of slack with the
gate's 0.41 ns and a lag of up to 0.2 ns) and ff, the enable's setup at the
gate (about 0.7 ns less slack than the chip select's, against a worst path
of 1.5 ns), the power (about 134.5 mW) and IR drop, the ECO's sweep, which
never reaches the spares, and the tie cells' loads, and found them sound.

The review of release 1.2 worked short and long resets of the core and
model domains in every order and phase, two resets close together and a
second reset in each state of a reopening, with the FIFO pointers and their
synchronizers, and link resets at the grant, the SOF, each data word, the
last read, the EOF and one to four cycles after it, with NACKs and ACKs
across the reset, one-word frames and both slots of a VC in use. It found
no half left open or waiting, no pointer cleared before the other port had
closed, no frame both committed at the far end and sent again, and the
16-word readiness margin and the 8-cycle turnaround unchanged.

2. State of the tests
=====================

The table below gives the result of each row's test or run, from the
sign-off run of ``make signoff`` on commit aadd147 (run record r09) unless
the row says otherwise.

.. table:: Test results

   ====  ===========================================================================
   No.   Result
   ====  ===========================================================================
   R1    pass: 937 words a kcycle each way, no IDLE while a frame is eligible
   R2    pass
   R3    floorplan check passes on the placed and routed design with every
         side-face control pin listed; global route ends with no overflow (r07)
   R4    pass: every replayed word compared; the same-port read and write cannot occur
         by construction and is not asserted, since the bench does not reach inside
   R5    pass: short pulses at many phases
   R6    pass
   R7    base form passes (FCT counts equal free slots); at the ECO level eco_eep,
         eco_cut and eco_resets pass on the patched RTL, first FCTs equal the free
         slots in every state (specification, section 15.5)
   R8    pass: waits counted from the slot start, 6 to 8 cycles
   R9    pass: 45.0% by the formula for the frozen netlist, 46.5% routed
   R10   pass in the bench; the Murphi link model passes with both fixes
   R11   pass in the bench; the Murphi retry model passes with FCT loss
   R12   pass
   R13   pass
   R14   pass
   R15   pass
   R16   stated limit of this revision; the bench expects the merge after a link
         initialisation and names it; at the ECO level a merge fails and every VC's
         cut packet ends with its EEP after its accepted words (specification,
         section 15.5)
   R17   pass
   R18   pass: first FCT 16 cycles after the last acknowledge
   R19   pass
   R20   side arrays sized; the repeated trial gives 35,148 cells at 9 VCs and 37,637
         at 10, so 9 is now the nearer; NUM_VC stays 10, frozen with the RTL
         (specification, section 12.4)
   R21   pass: the path is gone from the placed worst paths
   R22   pass (r10): 1,139 core_clk buffers, 284 mm of wire, 13.5 mW of clock power,
         +1.811 ns setup at ss, clock slew 125 ps at tt
   R23   pass (r10): electrical check clean at ss, tt and ff; worst SRAM input
         0.427 ns at ss
   R24   open in part (r15, r17): the KLayout deck with density and LVS clean on
         both levels once decap cells beside and2_0's npc notch became fill;
         Magic's rules clean in 713 tiles on both; Magic's whole-layout run
         cannot finish, its read alone taking over a day (pending, tool)
   R25   pass (r14, fifth layout): the splice adds rx_eep's 231 gates and 11 flops,
         10 masks, 4 inverters and 86 ties; sign-off counts 661 cells added, 357
         removed, none moved or resized; 245 of the 256 spliced cells lie in the
         freed areas and the 11 flops beside their leaf buffers; make eco-splice-bad
         and eco-plan-bad fail as they must
   R26   pass (r12): 82 flops removed and 11 added in the layout, every chain closed,
         scan shift through 16 chains of 9,327 flops; sign-off frozen check passes with
         93 clock-tree changes excepted
   R27   pass (r16): bench case eco_eep (full VC with a head slot of one word)
         passes on the RTL, on the patched synthesis and on the routed ECO netlist
         in sign-off's bench and gatesim checks of the ECO level
   R28   release 1.0 (r14, fifth layout): sign-off setup at ss +0.425 ns, against
         +1.811 ns for the base, the splice's paths going to the freed areas and
         back; release 1.1 (r18): no rooms, new cells beside their logic (median
         9 um), sign-off setup at ss +1.693 ns against +1.694 ns
         for the base
   R29   specification corrected; bench case eco_cut (first frame refused before a
         restart) passes on commit 75fc83a, the packet lost whole
   R30   interface corrected; bench case eco_cut (restarts 1 to 4 lane slots after
         an EOF) passes on commit 75fc83a, with the frame left out at 1 and 2
         slots and taken at 3 and 4
   R31   pass (r12): 76 taps put back; sign-off placement check and the floorplan check
         pass on the ECO layout; release 1.1 has no hard blockages and removes no
         taps, and the floorplan check counts 0 hard blockages on both layouts (r18)
   R32   pass (r18): wr_closes and rd_closes hold in every bench run of sign-off's
         bench check on both levels; with the closing register taken out of the
         write enable, three bench runs fail on wr_closes
   R33   pass (r18): the clock-tree and routing stages run with the 54 spare
         flip-flops on core_clk leaves; sign-off's clocks and constrained checks
         pass on both levels
   R34   pass (r18): every logic cell within 400 um of a spare NAND2 (worst 369 um)
         and of a spare flip-flop (worst 371 um) on the routed base; the bad input
         without group 9's flip-flop fails
   R35   pass (r18): the base's routing stage counts 594 of 594 spares dont_touch,
         and the ECO stage keeps all 594 held cells as the base left them
   R36   pass (r18): the scan check of the routed netlist traces 16 chains and
         finds the 54 spare flip-flops on none; the bad inputs fail
   R37   pass (r18): .ci/run on a clean clone of d9279bf took 680 s in three
         lanes, 9 of 9 steps passed
   R38   pass (r18): each macro's read clock pin within 0.2 ns of its capture
         registers at ss, tt and ff (worst TX0 clk1, +0.181 ns at ss); the write
         port's clk0 is listed, up to +0.261 ns (RX3, ss), since it times no read;
         sign-off's clocks check passes at tt on both levels
   R39   pass (r19): reset_link's cuts after words 56 to 61 of 64-word frames and 1 to
         5 of 8-word frames pass on both levels, the resent frame whole with its
         flag; on the RTL of release 1.1 the VC's next frame went out instead
   R40   pass (r19): retry's frames behind a bad frame or a frame cut before its EOF
         pass with CREDIT_ERR 0 on both levels; on the RTL of release 1.1 the frame
         was refused with CREDIT_ERR 1; retry's duplicates are acknowledged
   R41   pass (r19): make crossing-check passes its 82 trials; its two bad inputs
         fail, on 16 stale words and on a crossing that stays shut
   R42   pass (r20): reset_link counts the first run outside a frame once and
         answers it with NACK(255) 7 or 8 cycles after its first word, after a
         far-end restart, a LINK_CTRL write and a core reset, with and without a
         cut frame's SOF before RUN; on the RTL of release 1.2 the five cases with
         that SOF fail on both levels
   R43   pass (r19): reset_model sees model_in_ready first high on the eighth
         model_clk edge at five phases and two widths; the synchronizer mutant
         fails it
   R44   not tested at that cycle (r19): reset_link's cuts of the last words pass
   ====  ===========================================================================
