..
   ==========================================================================
   interface.rst : carme-lsa ports, registers and collision rules
   ==========================================================================

=========================
carme-lsa interface
=========================

1. Ports
========

Every port is listed below with its clock. Budgets are counted from the mean
clock arrival at the port registers and apply in mode ``func``. NUM_VC is 10.

1.1 Lane
--------

The lane ports face the adjacent PHY's lane layer on the east edge. The lane
protocol is given in the specification, section 4.

.. table:: Lane ports (core_clk, 4.8 ns in and out)

   ==================  ===  =====  =================================================
   Port                Dir  Width  Function
   ==================  ===  =====  =================================================
   lane_in_data        in   32     received word, byte 0 in [7:0] and first in time
   lane_in_k           in   4      K flag for each byte
   lane_in_valid       in   1      a word is present; at most 15 cycles in 16
   lane_out_data       out  32     transmitted word
   lane_out_k          out  4      K flag for each byte
   lane_out_valid      out  1      low in one cycle in 16, high in the others
   ==================  ===  =====  =================================================

The lane layer has no ready signal. The block takes every valid word on
lane_in, and the lane layer takes every valid word on lane_out.

1.2 Model
---------

The model ports face the payload model on the west edge.

.. table:: Model ports (model_clk, 25 ns in and out)

   ==================  ===  ======  ===============================================
   Port                Dir  Width   Function
   ==================  ===  ======  ===============================================
   model_in_data       in   36      four N-chars, N-char i in [9i+8:9i]
   model_in_vc         in   4       VC of the word
   model_in_valid      in   1       a word is offered
   model_in_ready      out  NUM_VC  bit v: a word on VC v is taken
   model_out_data      out  36      four N-chars
   model_out_vc        out  4       VC of the word
   model_out_valid     out  1       a word is delivered in this cycle
   model_out_ready     in   NUM_VC  bit v: the payload can take 16 more words on VC v
   ==================  ===  ======  ===============================================

A word on model_in transfers in a cycle in which model_in_valid is high and
bit model_in_vc of model_in_ready is high. model_in_ready is registered and
never depends on model_in_vc. A word with model_in_vc at or above NUM_VC is
never taken.

A word on model_out transfers in every cycle in which model_out_valid is
high. The payload holds bit v of model_out_ready high only while it can take
at least 16 more words on VC v, and the block sends no word on VC v while the
bit is low and the words already on their way have been delivered (at most
15 follow a falling bit).

A control N-char has bit 9i+8 set, with value 00 for EOP, 01 for EEP and 02
for FILL. A packet ends with the word that holds its EOP or EEP. The N-chars
after the end in that word are FILL.

1.3 Control ring
----------------

.. table:: Ring ports (ring_clk, 45 ns in and out)

   ==================  ===  =====  ================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ================================================
   ring_in_data        in   8      frame byte from the previous node
   ring_in_frame       in   1      high for the 8 bytes of a frame
   ring_out_data       out  8      frame byte to the next node
   ring_out_frame      out  1      high for the 8 bytes of a frame
   ==================  ===  =====  ================================================

The ring frame is given in the specification, section 11. Between frames
ring_out_data is zero.

1.4 Passing bus
---------------

The passing bus goes from the trace-capture block, south of the block, to the
DRAM controller north of it, through two core_clk register stages. Its data
and byte enables have no reset; its valid is cleared by core_rst_n.

.. table:: Passing-bus ports (core_clk, 6.6 ns in and out)

   ==================  ===  =====  ======================================
   Port                Dir  Width  Function
   ==================  ===  =====  ======================================
   pass_in_data        in   128    write data, south edge
   pass_in_be          in   16     byte enables
   pass_in_valid       in   1      write request
   pass_out_data       out  128    write data, north edge, two cycles later
   pass_out_be         out  16     byte enables
   pass_out_valid      out  1      write request
   ==================  ===  =====  ======================================

1.5 Clocks, resets and test
---------------------------

.. table:: Clock, reset and test ports

   ==================  ===  =====  =========================================================
   Port                Dir  Width  Function
   ==================  ===  =====  =========================================================
   core_clk            in   1      83.3 MHz, east edge
   core_rst_n          in   1      asynchronous, active low, east edge
   model_clk           in   1      20 MHz, west edge
   model_rst_n         in   1      asynchronous, active low
   ring_clk            in   1      10 MHz, west edge
   ring_rst_n          in   1      asynchronous, active low
   scan_en             in   1      shift enable
   scan_mode           in   1      1 in every test mode; bypasses the reset synchronizers
   scan_in             in   16     chain inputs
   scan_out            out  16     chain outputs, low until the chains are stitched
   ==================  ===  =====  =========================================================

2. Registers
============

Registers are 32 bits wide at 16-bit word addresses, reached over the control
ring. Bits not listed read as zero and ignore writes. A write to a read-only
register is ignored without the error flag. A read or write of an address
that is not listed returns the error flag, and a read returns zero.

.. table:: Register map

   ================  ==========  ======  ====================================================
   Address           Name        Access  Content
   ================  ==========  ======  ====================================================
   0000              ID          R       [31:16] 4C53, [15:8] revision 01, [7:0] NUM_VC
   0001              LINK_CTRL   W       [0] 1 restarts link initialisation; reads as zero
   0002              LINK_STAT   R       [1:0] state (0 REQUEST, 1 ACKNOWLEDGE, 2 RUN),
                                         [4] replay running, [11:8] frames in flight,
                                         [21:16] schedule slot
   0003              SLOT_LEN    RW      [15:0] schedule slot length in cycles, reset 1024;
                                         0 is taken as 1
   0010 + v          VC_CFG      RW      [2:0] priority, 0 highest, reset 0;
                                         [15:8] bandwidth reservation R, reset 0
   0020 + v          VC_STAT     R       [2:0] credits, [6:4] free receive slots,
                                         [9:8] transmit slots in use, [23:16] count F
   0040 + s          SCHED       RW      [NUM_VC-1:0] VCs allowed in slot s (0 to 63),
                                         reset all ones
   0080              FRAMES_TX   RC      first transmissions
   0081              FRAMES_RX   RC      frames accepted
   0082              REPLAYED    RC      frames sent again
   0083              BAD_FRAMES  RC      frames discarded for CRC, length, VC or framing;
                                         a run of words outside a frame counts once
   0084              SEQ_ERRORS  RC      good frames with a sequence gap
   0085              DUPLICATES  RC      good frames already accepted
   0086              NACKS_TX    RC      NACKs sent
   0087              NACKS_RX    RC      NACKs accepted
   0088              TIMEOUTS    RC      replays started by the timer
   0089              TOKEN_ERR   RC      ordered sets dropped for their check byte or code
   008A              CREDIT_ERR  RC      good frames on a VC without a free slot
   008B              LINK_INITS  RC      link-reset writes and INIT requests received in RUN
   ================  ==========  ======  ====================================================

Counters (RC) are 16 bits, stop at FFFF, and are cleared by any write.
LINK_INITS does not count the entry into REQUEST at core reset, nor the
return to REQUEST after 4096 cycles in ACKNOWLEDGE.

FRAMES_TX counts a frame at its grant, and REPLAYED counts a frame when the
transmitter starts to read it for a replay. A frame cut by a link reset is
therefore counted even if its SOF was never sent, and a first transmission
sent again after the link reset is counted again.

A run of words outside a frame is a sequence of data words received in RUN
outside any frame, together with the EOF that ends it. An EOF or a SOF ends a run,
while IDLE, tokens and cycles with lane_in_valid low do not. A link reset
also ends a run. An EOF outside
a frame with no data word before it is a run of its own.

3. Where requests meet
======================

The outcome of each case where two requests meet on one address or resource
is given below.

.. table:: Collision outcomes

   ==========================================  ===============================================================
   Case                                        Outcome
   ==========================================  ===============================================================
   Two VCs on one receive macro                Only one frame arrives at a time, so port 0 writes one VC. The
                                               drain reads committed slots on port 1. A slot is never written
                                               and read in one cycle, so the order is free.
   A drain and a write in one slot             Cannot happen: a slot is written only while free and drained
                                               only once committed.
   A model word and a frame read on one        The word is written to the open slot on port 0 and the frame
   transmit macro                              is read from a closed slot on port 1; the order is free.
   A replay read and a first-transmission      Port 1 reads slot A+1 and port 0 writes slot N-1. They differ
   write on the replay buffer                  unless only one frame is in flight; then the replay waits until
                                               the last write of that frame has been issued.
   A ring write and a counter event on one     The write clears the counter first and the event then counts,
   counter in one cycle                        so the counter reads 1.
   A ring write to VC_CFG, SCHED or SLOT_LEN   Arbitrations up to the second cycle after the write use the
   and an arbitration                          old value, and from the third cycle on the new value.
   A token and a frame word in one lane slot   The token is sent and the frame word waits for the next slot.
   Several tokens in one lane slot             INIT, then NACK, then ACK, then FCT; only the latest ACK of a
                                               run of pending ACKs is sent, since ACKs are cumulative.
   A NACK or the replay timer and a new        The new frame is sent first, and the replay follows it and
   frame's grant in one cycle                  sends it again.
   The replay timer's expiry and an ACK of     Nothing is sent again, and TIMEOUTS counts 1.
   every frame in flight in one cycle
   A link reset and a frame being received     The frame is discarded and not acknowledged. Counted back from
                                               an INIT request at lane_in, a frame whose EOF arrives one cycle
                                               before it is also discarded and not counted, one whose EOF
                                               arrives two cycles before it is counted in FRAMES_RX but
                                               neither committed nor acknowledged, and one whose EOF arrives
                                               three or more cycles before it is committed. A committed frame
                                               is acknowledged if its EOF arrives five or more cycles before
                                               the request, or four when lane_out_valid is high three cycles
                                               after the request.
   A link reset and a frame being sent         The frame stops without EOF. A first transmission is sent again
                                               whole from its transmit slot once the link runs; frames in the
                                               replay buffer are dropped.
   A link reset and a partial packet in a      The buffered words of the open packet are discarded; words
   receive buffer                              already delivered to the model are not recalled. The ECO
                                               revision keeps the words and ends the packet with an EEP
                                               (section 4).
   A model word whose VC readiness falls in    The word transfers: readiness is registered, and a fall takes
   the same cycle                              effect in the next cycle.
   A ring frame while the core is in reset     The frame returns with done and error set and is not executed.
   ==========================================  ===============================================================

4. ECO revision
===============

The ECO revision ends the open packet of each receive VC with an EEP when
the link is reset, where the base revision discards the packet's buffered
words. The ports, the registers and every other rule in this description
are the same in both revisions. A link reset here means every entry into
link initialisation: a write of LINK_CTRL, an INIT request received in RUN
(which includes the far end's core reset), and the return to REQUEST after
4096 cycles in ACKNOWLEDGE. The protocol and the implementation are given in
the specification, section 15.

4.1 Model port
--------------

A VC has an open packet at a link reset when a frame that the block
accepted before the link reset holds a word of the packet, and no accepted
frame holds its end. In this section a frame is accepted when the block
commits it to its receive buffer, whether or not its ACK is sent before the
link stops. A frame whose EOF arrives just before a link reset can be
counted in FRAMES_RX without being committed (section 3), so FRAMES_RX can
count one frame more than were accepted at each link reset. For each VC
with an open packet, model_out delivers one EEP word that ends the packet.
N-char 0 of that word is EEP (01 with bit 8 set), and N-chars 1 to 3 are
FILL (02 with bit 8 set).

The payload receives every word of the cut packet from frames that the
block accepted before the link reset, then the EEP word, and then the first
word of the next packet on the VC. No later word of the cut packet is
delivered. Words of other VCs may be delivered between them, as for any
packet. The EEP word obeys
model_out_ready like any other word and is one of the at most 15 words that
can follow a falling bit. A VC without an open packet at the link reset
receives no EEP word.

4.2 Lane side
-------------

After a link reset the block clears its FCT counts and, on entering RUN,
sends for each VC an FCT whose count is the VC's number of free receive
slots (specification, section 7). A slot that holds an EEP, or is held for
one, is not free. The far end's credit for each VC after the restart is
therefore 4 minus the slots that hold a committed frame or an EEP, or are
held for an EEP. Each later FCT raises the count by one for each slot that
the block frees, except the first slot freed on a VC whose four slots were
all committed at the link reset, which takes the EEP. Once the payload has
taken every word of a VC, the far end holds four credits for it.

Frames, ACKs, NACKs and tokens on the lane are otherwise the same as in the
base revision. A frame on a VC is never refused for want of a slot while
the far end holds credit for that VC.

4.3 Cases
---------

The outcome of each case in which a link reset meets other activity is
given below, as seen at the ports.

.. table:: Link reset outcomes, ECO revision

   ==========================================  ===============================================================
   Case                                        Outcome
   ==========================================  ===============================================================
   Open packet on a VC with a free slot        One EEP word ends the packet at model_out. The VC's first FCT
   (normal case)                               after the restart counts the free slots without the EEP's.
   No open packet on the VC                    No EEP word on that VC. The first FCT counts the free slots.
   All four slots of the VC committed          The EEP word follows the words of the four slots. The first
                                               slot freed raises no count, so the first FCT after the restart
                                               counts only the slots freed after it, 0 if none was freed
                                               before RUN.
   A frame of the VC being received at the     The frame is discarded and not acknowledged. The EEP word
   link reset                                  follows the last word of the frames accepted before it, if
                                               they left a packet open.
   Words of the open packet still on their     They are delivered, followed by the EEP word.
   way to model_out at the link reset
   Two link resets in a row                    Each cut packet gets one EEP word. A packet that begins after
                                               the first link reset and is cut by the second gets its own.
   A link reset and a core reset               A core reset ends each packet open at model_out with the EEP
                                               word of the specification, section 10.3. The link restart at
                                               the end of the core reset sends no further EEP word, so each cut
                                               packet ends with one.
   A link reset and a model reset              Words of a packet that the model reset cut are discarded up to
                                               and including its end, which may be the EEP word, so the
                                               payload receives neither part of the cut packet after its
                                               reset nor an EEP word outside a packet.
   ==========================================  ===============================================================

4.4 Registers
-------------

VC_STAT[6:4] counts the free receive slots as defined in section 4.2. For
at most 2 x NUM_VC core cycles after a link reset, it still counts the slot
that a VC's EEP is about to take. This lies well inside link
initialisation, before the block forms the counts that it sends on
entering RUN.
