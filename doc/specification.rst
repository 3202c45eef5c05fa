..
   ==========================================================================
   specification.rst : carme-lsa design specification
   ==========================================================================

==============================
carme-lsa design specification
==============================

1. The design
=============

carme-lsa is the link speed adapter between one SpaceFibre lane and a
payload model that runs on an FPGA at a quarter of the link's word rate. It
is one flat hard block in sky130hd with nine 512x32 dual-port SRAMs, signed
off as level ``carme_lsa``. The bridge chip carries two instances (nominal
and redundant).

The block moves one 32-bit word per core cycle in each direction. The lane
side carries frames, flow-control tokens and acknowledgments as defined in
section 4. The model side carries packets of 9-bit N-chars, four to a word,
on ten virtual channels (VCs). Every port, register and collision rule that
verification needs is given in the interface description; this document
gives the protocol and the architecture.

The sizing parameter is ``NUM_VC``, set to 10 by the trial synthesis
(accepted range 6 to 10). The buffer rules fix the macro count at
ceil(NUM_VC/2) receive buffers, ceil(NUM_VC/4) transmit buffers and one
replay buffer, nine macros in all.

.. table:: Main parameters

   ====================  =========  ==========================================
   Parameter             Value      Derivation
   ====================  =========  ==========================================
   NUM_VC                10         trial synthesis, section 12.3
   Frame length          1 to 64    256 N-chars, four to a word
   Receive slots a VC    4          one credit a frame, four credits a VC
   Transmit slots a VC   2          two frames queued a VC
   Replay window         8 frames   acknowledgment round trip on 100 m
   Sequence number       8 bits     window of 8 within a modulus of 256
   FCT count             8 bits     cumulative, modulo 256
   Model FIFO depth      8 words    two-flop Gray pointers, section 10
   Replay timeout        1024       core cycles without acknowledgment progress
   FCT refresh interval  256        core cycles, one VC in turn
   ====================  =========  ==========================================

The replay window follows from the round trip. 100 m of fibre delays a word
by about 500 ns each way, or 42 core cycles. A 64-word frame takes 66 lane
words, or 70 cycles at 15 of 16. With about 20 cycles of pipeline at both
ends, the acknowledgment of a frame returns about 174 cycles after its SOF,
while 8 frames in flight cover 560 cycles.

2. Clocks, resets and modes
===========================

Three clocks enter the block, each with its own active-low reset. Each reset
is asserted asynchronously and released through a two-stage synchronizer in
its own domain (``reset_sync``). ``scan_mode`` bypasses the synchronizers so
that the raw reset pins control every register in test.

.. table:: Clocks

   ===========  ============================  ===========  =====================================
   Clock        Period                        Reset        Domain contents
   ===========  ============================  ===========  =====================================
   core_clk     12.0 ns                       core_rst_n   framers, retry, arbiter, buffers,
                                                           SRAMs, register file, passing bus
   model_clk    50 ns, asynchronous           model_rst_n  model side of both FIFOs
   ring_clk     100 ns, asynchronous          ring_rst_n   control ring node
   ===========  ============================  ===========  =====================================

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns in every mode. In
mode ``shift`` all three clocks run at 40 ns (25 MHz) with ``scan_en`` at 1.
Each scan chain stays inside one clock domain, so no lockup latch is needed.
Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the ``clock_gate``
wrapper, with SCE driven by ``scan_en``.

2.1 Crossings
-------------

Crossings are of two kinds only. Data between core_clk and model_clk passes
through the two asynchronous FIFOs of section 10. Register accesses between
ring_clk and core_clk use a four-phase request and acknowledge handshake,
with address, data and command held stable while the request is high.
The port state of each FIFO half crosses through ``sync_2ff`` as a two-bit
code that changes one bit a step (section 2.2), so every sample of it is the
old or the new state. The exception is a reset of the half, which takes it
to CLOSED from any state at once. A sample of that step that reads as
CLOSING or CLOSED is true, and one that reads as ZEROED can open the other
half only until the peer-in-reset flag, which the same reset sets, closes
it again within three cycles (section 2.2). Every other signal that crosses is a static level taken
through ``sync_2ff``: the peer-in-reset flags and the per-VC readiness levels
of section 10.

2.2 Reset of one domain alone
-----------------------------

A reset of one domain must not leave a crossing half open. Each FIFO half and
each handshake end holds a peer-in-reset flag. The other domain's raw reset
sets it asynchronously, and it is released through this domain's own
synchronizer. The flag is not used directly. It is synchronized into the
running domain, and only the synchronized copy closes the port, on an edge of
the running domain's clock, so that a port signal never changes between two
of its own clock edges. Each half reopens only when both halves are out of
reset and the other half's pointers are known to be zero.

Each FIFO half steps through four port states, which the table below gives
with their codes. Each step changes one bit, and the other half sees the
state through ``sync_2ff`` and, before opening, one more register. A half
resets to CLOSED, and its copy of the other half's state resets to OPEN, so
that no value from before the reset moves it on.

.. table:: Port states of a FIFO half

   ========  ====  ===========================================================
   State     Code  Left when
   ========  ====  ===========================================================
   OPEN      01    the peer-in-reset flag is set, or the other half is seen
                   CLOSING or CLOSED; the open packets are cut (section 10.3)
   CLOSING   00    on the next edge
   CLOSED    10    the other half is seen in any state but OPEN; the half
                   clears its pointers on this step
   ZEROED    11    the flag is clear and the other half is seen ZEROED or OPEN
   ========  ====  ===========================================================

An open half follows the other half when that half closes for any reason,
so both pass through CLOSED and ZEROED again. A second reset that falls in
a reopening therefore cannot leave one half open and the other waiting.

The half that is reset clears its pointers only after the running half has
closed its port. Until then the FIFO storage and the running half keep
their state. A word that the model transfers in the two or three model
cycles between the core's reset and the port's closing belongs to the packet
that the reset cuts, and is discarded with it.

.. table:: What a reset of one domain alone does

   ============  ===================================================  =================================================
   Reset         Inside the domain                                    Seen by the other domains
   ============  ===================================================  =================================================
   core_rst_n    clears buffers, credits, sequence numbers, replay    model_in_ready falls and model_out_valid stops
                 state, schedule position and registers; the link     within three model cycles, apart from the EEPs
                 then starts again with initialisation (section 5)    that end each link-to-model packet open at
                                                                      model_out;
                                                                      the rest of each model-to-link packet that the
                                                                      payload was sending is discarded; ring accesses
                                                                      return with the error flag set
   model_rst_n   clears the model side of both FIFOs and its packet   the core ends each model-to-link packet that was
                 records                                              open with an EEP in the transmit buffer; the
                                                                      rest of each link-to-model packet open at
                                                                      model_out is discarded by the drain; the lane
                                                                      and the ring go on
   ring_rst_n    clears the ring node and its frame buffer            an access in progress is dropped; the core's
                                                                      registers keep their values
   link reset    (register bit, section 5) restarts link              the partial packet of each receive VC that is
                 initialisation, clears sequence numbers, credits     still in the buffer is discarded (in the ECO
                 and replay state                                     revision it is ended with an EEP, section 15);
                                                                      frames in the replay buffer are dropped; the
                                                                      transmit buffers keep their frames
   ============  ===================================================  =================================================

A domain's reset ends when its synchronizer releases, on the second rising
edge of its clock after the reset pin rises. An access in the first cycle
after that completes normally: a ring access is answered, and a model word
offered then is held by the payload until its bit of model_in_ready rises,
which after a model reset takes six more model cycles (the status
synchronizer and the pointer clear), and is then taken.

No port accepts a transfer while the logic behind it is in reset. For the
model ports, that logic is the FIFO: its storage and both pointer halves
stay out of reset until the port has closed, which takes up to three model
cycles after the core's reset falls. A word taken in that window belongs to
the packet that the reset cuts and is discarded with it. A packet cut by a reset of one domain is ended with
an EEP where its consumer sees it, so that it never merges with the next
packet on its VC. A model-to-link packet cut by a core reset is ended at the
far end, whose link initialisation treats the partial packet as its own link
reset does. After such a cut, the rest of the packet is discarded where it
comes from, at a point that is sure to see its end: the model side discards
the payload's words after a core reset, the drain discards the buffered
words after a model reset, and the far end's transmitter marks its
continuation after a link initialisation (section 5.1). No side waits for
the end of a packet whose end may have been lost with a reset, and link
initialisation clears the drain's discard and open-packet records. In the
ECO revision link initialisation keeps these records, because every cut
packet then has an end in the buffer (section 15.4.3).

In this revision a link initialisation ends no packet with an EEP: the
receiver discards the buffered words of each open packet, and the words
already passed to the model stay open, so that the next packet on the VC
merges with them. This happens after a link reset, and after a far end's
core reset, which reaches this block as link initialisation. In the ECO
revision such a packet is ended with an EEP in the receive buffer instead,
so the merge does not occur (section 15).

3. Units
========

.. table:: Units

   ==============  ==============================================================
   Unit            Content
   ==============  ==============================================================
   rx_framer       lane input register, ordered-set decode, descrambler, CRC-16
                   and sequence check, receive write stream
   tx_framer       token and frame multiplexing, scrambler, CRC-16, 15-of-16
                   pacing, lane output register
   retry_ctrl      link initialisation, replay buffer (one macro), go-back-N
                   retransmission, frame descriptors, ACK and NACK generation,
                   replay timer
   qos_arbiter     far-end credit counters, priority, bandwidth reservation,
                   64-slot schedule, round robin, one-cycle grant
   vc_buffers      five receive macros (two VCs each, four slots a VC), three
                   transmit macros (four VCs each, two slots a VC), side-bit
                   arrays, receive drain, FCT counts
   model_fifos     the two asynchronous FIFOs, peer-in-reset flags, model-side
                   packet records, N-char word conversion
   ring_node       ring frame buffer, request and acknowledge handshake
   reg_file        configuration, schedule table and status counters
   pass_bus_pipe   two core_clk stages of the 145-bit passing bus
   ==============  ==============================================================

The wrappers ``sram_512x32``, ``clock_gate``, ``sync_2ff`` and
``reset_sync`` hold every kit cell that the RTL instantiates.

4. Lane protocol
================

4.1 Words
---------

A lane word is 32 data bits and four K flags, byte i being
lane_*_data[8i+7:8i] with flag lane_*_k[i]. Byte 0 is sent first. The lane
layer below the block holds the 8b/10b coding, so a byte with its K flag set
is a K character.

An ordered set has K flags 0001 and one of the K characters below in byte 0.
Bytes 1 and 2 carry its fields, and byte 3 is a check byte, the CRC-8 (x^8 +
x^2 + x + 1, initial value 0, no reflection) of byte 1 followed by byte 2. An
ordered set with a wrong check byte, or with K flags 0001 and an unknown
K character that is not an N-char code below, is dropped and counted as a
token error. IDLE and EOF carry no check.

.. table:: Ordered sets

   ======  ============  =============================  ===============  =====
   Name    Byte 0        Byte 1                         Byte 2           Byte 3
   ======  ============  =============================  ===============  =====
   IDLE    BC (K28.5)    00                             00               00
   SOF     FB (K27.7)    VC, continuation               sequence number  check
   EOF     FD (K29.7)    CRC[7:0]                       CRC[15:8]        00
   FCT     F7 (K23.7)    VC number                      count            check
   ACK     7C (K28.3)    sequence number                00               check
   NACK    9C (K28.4)    sequence number                00               check
   INIT    3C (K28.1)    01 request, 02 acknowledge     00               check
   ======  ============  =============================  ===============  =====

SOF byte 1 holds the VC number in bits [3:0] and the continuation flag of
section 5.1 in bit 7. Inside a frame, a data word may hold control N-chars as K characters in any
byte: 5C (K28.2) is EOP, DC (K28.6) is EEP and 1C (K28.0) is FILL. Bytes
with a clear K flag are data N-chars. A word whose K flags are 0001 is an
ordered set only if byte 0 is one of the ordered-set characters.

4.2 Frames
----------

A frame is SOF, 1 to 64 data words, and EOF. Tokens (FCT, ACK, NACK, INIT)
and IDLE may stand between any two words of a frame and are not part of it,
and lane_in_valid may be low in any cycle. A data word outside a frame, an
EOF outside a frame, a frame of more than 64 data words, and a SOF inside a
frame are framing errors: the open frame is discarded as if its CRC had
failed, and a SOF starts a new frame. Words outside a frame are framing
errors only while the link runs. The receiver takes every word before RUN
as outside any frame and ignores it, a SOF included, so the first run of
words outside a frame in RUN is counted and answered like every later one.

Data bytes are scrambled and K characters are not. The scrambler is a 16-bit
Fibonacci shift register s[15:0], set to FFFF by each SOF. One step outputs
s[15] and shifts in s[15] ^ s[4] ^ s[3] ^ s[2] at s[0]. Each data word of
the frame takes 32 steps, and data bit j (j = 0 first) is XORed with the
output of step j. Bits under a set K flag still consume their steps but are
sent unscrambled.

The CRC is CRC-16 with polynomial 1021 (hexadecimal), initial value FFFF, no
reflection and no final inversion. It covers the SOF's byte 1 and byte 2 (16
bits, byte 1 first, most significant bit first), then each unscrambled data
word as the 36-bit N-char word {k[3], data[31:24], k[2], data[23:16], k[1],
data[15:8], k[0], data[7:0]}, most significant bit first. EOF carries the
result.

4.3 Pacing
----------

The transmitter holds lane_out_valid low in one cycle of every 16, counted
by a free-running counter from reset, and high in the other 15. It is low
while the core is in reset and in the first cycle out of reset, and every
16th cycle after that is low again. A valid cycle with nothing to send
carries IDLE. The receiver accepts a word in every cycle in which
lane_in_valid is high and never stalls the lane.

The transmitter sends, in falling precedence: INIT while the link is not
running, NACK, ACK, FCT, then the words of the current frame. A token may
stand between two words of a frame. Within a frame the data words follow
the SOF without gaps other than tokens and the pacing cycle.

The ACK or NACK that a frame calls for reaches lane_out 7 cycles after the
frame's EOF reaches lane_in, or 8 when the seventh is the pacing cycle. A
NACK for a framing error (section 4.2) follows the word that makes the
error in the same time.

5. Link initialisation
======================

The link has three states: REQUEST, ACKNOWLEDGE and RUN. It enters REQUEST
when the core leaves reset, when the link-reset register bit is written, and
when an INIT request arrives in RUN. Entering REQUEST clears sequence
numbers, credits, FCT counts, replay state, the NACK-sent flag and the
receive VCs' partial packets, and ends a run of words outside a frame. In the ECO revision it ends each receive VC's open packet with an
EEP instead of clearing it (section 15.1).

.. table:: Link states

   ============  ==============================  ==============================================
   State         Sends on every free lane slot   Leaves
   ============  ==============================  ==============================================
   REQUEST       INIT request                    to ACKNOWLEDGE on any INIT received once the
                                                 hold-off of 512 cycles has passed; INITs in
                                                 the hold-off are ignored
   ACKNOWLEDGE   INIT acknowledge                to RUN on an INIT acknowledge received, once
                                                 one more acknowledge has been sent;
                                                 to REQUEST after 4096 cycles
   RUN           frames and tokens               to REQUEST on an INIT request received
   ============  ==============================  ==============================================

In ACKNOWLEDGE an INIT request is ignored, and in RUN an INIT acknowledge is
ignored. Frames, FCTs, ACKs and NACKs that arrive outside RUN are ignored.
Because the lane keeps order, the far end sends no INIT request after its
first acknowledge, so a node in RUN sees only stale acknowledges. The far
end's acknowledges continue for a whole round trip after it reaches
ACKNOWLEDGE, so a node that reaches ACKNOWLEDGE on the first of them still
receives a second one. On entering RUN, every receive VC has an FCT pending,
whose count is its number of free slots. A node sends no frame and no FCT
in its first 16 cycles of RUN, so that the far end, which may still be
sending its last acknowledge, is in RUN when they arrive.

The hold-off and the last acknowledge close two holes that the model check
of the protocol found on a lane that loses nothing. Without the hold-off, a
node that restarts while the far end is still sending the acknowledges of
the previous initialisation takes them as new ones and reaches RUN alone,
and its first frame with sequence number 0 is then acknowledged as a
duplicate and lost. The hold-off is longer than a lane round trip (about 174
cycles), so those acknowledges have passed when it ends. Without the last
acknowledge, a node that receives the far end's request and acknowledge in
two successive words, with the pacing cycle between, reaches RUN without
having sent an acknowledge, and the far end waits for the 4096-cycle timer.

5.1 Packets across link initialisation
--------------------------------------

Link initialisation drops the frames in flight, so a packet whose first
words went out before it can lose its middle, and its end may never reach
the receiver. The transmitter therefore records for each VC whether the last
frame that it completed for the first time ended inside a packet, that is,
whether that frame's last word holds no packet end. After link
initialisation, each such VC's frames carry the continuation flag until a
frame that holds a packet end has been sent. A first transmission counts as
completed once its EOF has been sent, so a frame cut by the initialisation
does not, even when all its words had been read.

The receiver discards the words of a frame with the continuation flag up to
and including its first word that holds a packet end, or all of them if
there is none. The frame is otherwise handled as any other: it is
acknowledged, it uses a credit and a slot, and a slot left with no word is
freed as soon as it is committed.

In the ECO revision the receiver has already ended the cut packet with an
EEP when the flagged frames arrive, so the words that the flag discards are
the rest of a packet that the model has seen ended (section 15.1).

6. Retry
========

Frames are numbered from 0 after link initialisation, modulo 256, in the
order of their first transmission.

6.1 Receiver
------------

The receiver holds E, the next sequence number that it expects. A frame is
good if its CRC matches, it has 1 to 64 data words and its VC is below
NUM_VC. A good frame with sequence number E is accepted only if its VC had a
free receive slot at its SOF (section 9.2); a duplicate is acknowledged
whether or not a slot is free. The receiver's action on each frame, and on each run of words outside
a frame (interface description, section 2), is given below.

.. table:: Receiver actions

   ================================================  ===============================================
   Frame                                             Action
   ================================================  ===============================================
   good, sequence number E, free slot                commit the slot, E becomes E+1, send an ACK
                                                     carrying the frame's sequence number, clear
                                                     the NACK-sent flag
   good, (E - sequence number) mod 256 in 1 to 128   duplicate: discard, send ACK(E-1)
   any other (bad CRC, length, VC, gap, or number    discard; send NACK(E-1) unless the NACK-sent
   E without a free slot)                            flag is set, then set it
   run of words outside a frame                      as for a bad frame, send NACK(E-1) unless the
                                                     NACK-sent flag is set, then set it
   ================================================  ===============================================

6.2 Transmitter
---------------

The transmitter holds N, the next new sequence number, and A, the last one
acknowledged (A starts at 255). The frames in flight are A+1 to N-1, at most
eight. A new frame may start only while fewer than eight are in flight.

An ACK(s) with (s - A) mod 256 from 1 to the number in flight sets A to s.
Any other ACK is stale and ignored. A NACK(s) acknowledges in the same way
and then starts a replay from A+1. A NACK with s outside A to N-1 is ignored.
The replay timer restarts at each acknowledgment progress and at each
replay start; after 1024 cycles with frames in flight it starts a replay.

An ACK or NACK takes effect two cycles after it reaches lane_in, in cycle 2
of the turnaround pipeline (section 12.1). The transmitter reads frames up
to four words ahead of lane_out, and the frames that it has read by then
still go out. When the frames are of one word, up to five of them can
start at lane_out after the ACK or NACK reaches lane_in, the first with its
SOF already on its way. A NACK's replay follows them, and a replay that is
running is restarted by a new NACK once the frame being read has been read
to its end. In the same way, frames that an ACK acknowledges during a
replay still go out if they were read before it took effect.

During a replay, frames A+1 to N-1 are sent again in order, each with its
own VC and sequence number, unchanged data and a freshly computed CRC.
New frames wait until the replay has caught up with N. A replayed frame uses
no credit.

The replay buffer holds frame s in slot s mod 8 (64 words a slot), written
on port 0 while the frame is first sent, and read on port 1 during a replay.
A replay's first read may fall in the same cycle as the last write of the
frame before it, which is why the two ports are used apart.

7. Flow control
===============

One credit allows one frame of up to 64 words. Each receive VC owns four
slots of 64 words, so the far end holds at most four credits a VC.

The receiver keeps for each VC an 8-bit count F. When the link enters RUN,
F is the number of the VC's free slots (4 with an empty buffer), and it then
rises by one for each slot that the drain frees, modulo 256. When F
changes, an FCT carrying the VC and F is pending. Independently, every 256
cycles the next VC in turn gets a refresh FCT with its current F. Because the
count is cumulative, a lost or corrupted FCT is made good by the next one
for its VC, and a repeated one changes nothing. The refresh bounds the time
for which a lost credit stays lost to 2,560 cycles at NUM_VC = 10.

The transmitter keeps for each VC the credit limit L and the count of first
transmissions S, both 8 bits and cleared at link initialisation. An FCT(v,
c) sets L to c when (c - L) mod 256 is 1 to 4 and (c - S) mod 256 is at most 4;
any other FCT is stale and ignored. VC v may start a new frame while L - S
(mod 256) is above zero.

8. Quality of service
=====================

A VC is eligible when its transmit buffer has a closed frame, it has credit,
the replay window has room, no replay is running, and the schedule allows it
in the current slot.

The schedule has 64 slots, each SLOT_LEN core cycles long, and a table that
gives for each slot the set of VCs that may send in it. The slot counter
starts at 0 when the link enters RUN and advances every SLOT_LEN cycles,
wrapping after 63.

Each VC has a 3-bit priority (0 highest) and an 8-bit bandwidth reservation
R. A reservation counter B for each VC (10 bits, saturating at 1023) gains R
every 256 cycles and loses the length of each frame that the VC starts
(stopping at 0). A VC with B above zero is under its reservation.

The grant goes, in this order, to the eligible VCs under their reservation,
then to all eligible VCs. Within the chosen group the highest priority wins,
and among equal priorities a round robin that starts after the last VC
granted. The grant is decided in one cycle.

9. Buffers
==========

9.1 Buffer word
---------------

Every buffer word is 33 bits: a side bit beside the macro and 32 bits in the
macro. With the side bit at 0, the 32 bits are four data N-chars, N-char i in
bits [8i+7:8i]. With the side bit at 1, the word holds at least one control
N-char: bits [7:0] hold a 2-bit type for each N-char (N-char i in [2i+1:2i];
0 data, 1 EOP, 2 EEP, 3 FILL) and bits [31:8] hold the data N-chars in order,
the first in [15:8], unused bytes zero. A word holds a packet end if any of
its types is EOP or EEP.

The side bits of each macro stand in a flip-flop array beside it, sized to
the slots of the VCs that the macro holds and clock-gated a frame slot at a
time. The gated flip-flops take their word index and bit from two latches
that close on the rising edge, as the clock gate holds its enable, so that
data launched by the same edge cannot reach them in zero-delay simulation.

On the model side, a word is four N-chars of 9 bits, N-char i in bits
[9i+8:9i] with bit 9i+8 set for a control N-char. Control N-char values are
00 EOP, 01 EEP and 02 FILL; any other value is taken as EEP.

9.2 Receive buffers
-------------------

Receive macro m holds VCs 2m and 2m+1. Each VC owns four slots of 64 words
(VC 2m+j, slot k at addresses 256j + 64k to 256j + 64k + 63). Only a frame
whose SOF carries sequence number E and finds a free slot on its VC is
written, so duplicates and frames out of sequence take no slot. The slot
is taken at the SOF and filled as the words arrive. It is committed at a
good EOF, or freed again at a bad one or at the SOF that cuts the frame,
and a SOF in the next lane word finds it free.
Committed slots are
drained in order. The drain takes a VC's words only while that VC's
model_out_ready level is high (section 10), one word a cycle at most over
all VCs, by round robin between VCs at frame boundaries. If a VC's level
falls in mid-frame, the drain goes on with the other VCs and finishes that
frame later, so that a VC without room does not block the others. A slot
becomes free when its last word has been read, which raises F for its VC.

The receive manager records for each VC where its open packet starts (the
first word after the last packet end committed). A link reset discards the
words of each VC's open packet that are still in the buffer. Words of that
packet that the drain has already passed to the model are not recalled. In
the ECO revision the words stay in the buffer and an EEP is written behind
them (section 15.1).

9.3 Transmit buffers
--------------------

Transmit macro m holds VCs 4m to 4m+3. Each VC owns two slots of 64 words
(VC 4m+j, slot k at addresses 128j + 64k to 128j + 64k + 63). Words from the
model are written into the VC's open slot. A slot closes, and its frame
becomes ready, when it holds 64 words, or when it holds a packet end and the
VC's other slot is empty. So a frame carries one or more packets, or part of
one, and short packets share frames while the VC's other slot waits. A
closed slot is freed in the cycle after the EOF of its frame's first
transmission is loaded for lane_out, since the replay buffer then holds a
whole copy. An EOF loaded in the last cycle of RUN still frees its slot. A
link reset before the EOF is loaded returns the slot to closed, and the
frame is sent again whole as a first transmission once the link runs,
before any later frame of its VC, with the continuation flag that section
5.1 gives it. VC_STAT[9:8] counts every slot that is not free, the one
being sent included.

A VC's readiness for model words (section 10) is high while its other slot is
empty, or while its open slot has at least 16 free words. Section 10 bounds
the words that can arrive after the readiness falls to 15, so no word ever
finds its VC without space.

10. Model interface and clock crossings
=======================================

10.1 Model to link
------------------

model_in_ready has one registered bit a VC. A word on VC v transfers when
model_in_valid is high, model_in_vc is v and bit v is high. Bit v is the
transmit manager's readiness for VC v, taken through ``sync_2ff`` and a
register. A VC without space therefore never blocks another VC, and no ready
depends on model_in_vc within a cycle.

The words cross in a FIFO of 8 entries of 37 bits (buffer word and VC), with
Gray pointers through two-flop synchronizers. The core side moves the head
word into the transmit buffer in every cycle in which the FIFO is not empty.
Words that can arrive after the core lowers a VC's readiness are at most the
FIFO's 8, 3 that the model transfers before it sees the change, and 2 in the
core pipeline, or 13, which is under the 16 words that readiness keeps.

10.2 Link to model
------------------

model_out_ready is a vector with one bit a VC. The payload holds bit v high
only while it can take at least 16 more words on VC v. A word transfers in
every model cycle in which model_out_valid is high; the payload must take
it. The drain sends a VC's words into the FIFO only while the synchronized
bit is high. Words that can follow the payload's lowering of bit v are at
most the FIFO's 8, the model-side output register's 1, 3 from the core
pipeline and 3 that the drain sends before it sees the change, or 15. The
EEPs that the model side sends after a core reset (section 10.3) wait for
the VC's bit like any word.

10.3 Packet records
-------------------

The model side records for each VC whether a packet is open in each
direction, and keeps these records through a core reset. After a core reset,
it sends an EEP on each VC whose link-to-model packet was open. It also
discards the model's words on each VC whose model-to-link packet was open,
up to and including that packet's end. The rest of a link-to-model packet
cut by a core reset is discarded at the far end's transmitter, by the
continuation flag of section 5.1.

The core side records for each VC whether a model-to-link packet is open in
the transmit buffer. After a model reset, it writes an EEP word (an EEP
followed by three FILLs) into each such VC's open slot, waiting for a free
word where the slot is full, and it discards the link-to-model words of each
VC whose packet was open at the model side, up to and including that
packet's end. In the ECO revision the drain keeps this discard through link
initialisation, and the EEP that a link reset writes can be the end that it
waits for (section 15.3).

11. Control ring
================

The ring carries frames of 8 bytes on ring_*_data, with ring_*_frame high
for all 8 consecutive ring_clk cycles. Only one frame is on the ring at a
time; the ring master sends the next frame after the last one has come back.

.. table:: Ring frame

   =====  ============================================================
   Byte   Content
   =====  ============================================================
   0      hop count
   1      command: bit 0 read, bit 1 write, bit 6 error, bit 7 done
   2      register address [15:8]
   3      register address [7:0]
   4-7    data [31:24], [23:16], [15:8], [7:0]
   =====  ============================================================

A node stores the whole frame. A frame with bit 7 of byte 1 set passes
unchanged. Otherwise a frame with a hop count of zero is executed here: a
write stores the data, a read replaces the data with the register's value,
and bit 7 is set, with bit 6 also set for an unknown address or while the
core is in reset. Such a frame whose command has neither or both of bits 0
and 1 set is not executed, and returns with bits 7 and 6 set. A frame with a
non-zero hop count passes with the count lowered by one. The node sends the
frame on within 24 ring cycles of its last byte. The register file and its
map are in the interface description.

12. Timing and size
===================

12.1 Turnaround
---------------

An FCT, ACK or NACK at lane_in must start the frame that it releases at
lane_out within 8 cycles. The bound holds when the transmitter is otherwise
idle and the token is the last condition that the frame waits for. A frame
that waits for a schedule slot is counted from the slot start.

.. table:: Turnaround pipeline

   =====  ===============================================================
   Cycle  Stage
   =====  ===============================================================
   0      token word at lane_in, captured by the lane input register
   1      ordered-set decode (type, VC, sequence number), registered
   2      credit counter or replay window update, registered
   3      arbitration, grant registered, first read address registered
   4      macro read, data after the falling edge, captured at the macro
   5      transport to the transmit framer, SOF formed
   6      SOF in the lane output register, visible at lane_out
   7      first data word at lane_out, unless the pacing cycle falls here
   =====  ===============================================================

12.2 Memory read path
---------------------

The macro captures address and write data on the rising edge and drives read
data after the falling edge. Every read port is captured by a register
inside ``sram_512x32``, placed within 50 um of the dout pins, with no logic
in front of it. Multiplexing and transport happen in the following cycles.

12.3 Size
---------

The first synthesis set NUM_VC. The estimate is 36,000 cells, and at 12.0 ns
the trial synthesis gave 27,466 cells at NUM_VC = 6, 30,283 at 8, 35,311 at
9 and 36,202 at 10, macros aside. NUM_VC = 10 comes nearest, so the block has
ten VCs and nine macros. The counts are recorded with the trial synthesis in
the run records.

A synthesis repeated after the review fixes gave 35,148 cells at NUM_VC = 9
and 37,637 at 10, so that 9 would now come nearer the estimate. The block
keeps the ten VCs that the first synthesis set: both counts are estimates
well inside the cell bound, and the macro count, floorplan and lane rate
are the same for both.

12.4 RTL freeze
---------------

The RTL is frozen at commit 8359e56, the last change to rtl/. A later change
needs a reason from a report, a review or a failing test. The frozen RTL
synthesizes at 12.0 ns to 37,729 cells, 9,461 of them registers, with
0.369 mm2 of cell area. The outline that the formula of section 13.1 gives
for this netlist is the one built, and is held since as the goal on die
area in the sign-off limits. The flow's settings carry the frozen core size
instead of recomputing it.

The design-wide transition limit of 0.5 ns (section 14.1) that came later
makes synthesis buffer more: the same RTL then gives 38,808 cells and
0.379 mm2, 45.2% by the formula inside the frozen outline.

For release 1.1 the freeze moved to commit 887649b. Sign-off's power
report of release 1.0 (run record r17) gave 170.1 mW on the workload
against the goal of 140 mW, 41.6 mW of it in the SRAM clock pins, which are
clocked in every cycle. The port clock gates of section 14.2 changed
rtl/sram_512x32.sv, and rtl/vc_buffers.sv and rtl/retry_ctrl.sv, which
pass reset and scan_en to it. The RTL then synthesizes to 38,707 cells,
9,479 of them registers (18 more, the gates' closing registers), inside
the same outline.

For release 1.2 the freeze moved to commit 9572c33, for four defects that
tests at the ports showed in both revisions: a frame right behind a bad
frame on the same VC refused although the far end held credit
(rtl/rx_accept.sv), a first transmission lost when a link reset cut its
last words (rtl/tx_framer.sv), the first run of words outside a frame after
link initialisation not counted (rtl/rx_framer.sv), and a FIFO half that a
short reset could reopen before the other half had cleared its pointers
(rtl/model_fifo_half.sv and rtl/model_fifos.sv, section 2.2). The RTL
then synthesizes to 38,857 cells inside the same outline.

For release 1.3 the freeze moved to commit 5526d17, for the frame tracker
of section 4.2, which now stays idle until RUN (rtl/rx_framer.sv). The RTL
then synthesizes to 38,969 cells, 9,500 of them registers, inside the same
outline.

12.5 Base freeze
----------------

The base revision, its RTL, constraints and layout scripts, is frozen at
commit de954af. It was first frozen at d854f5a, after the closure of run
records r10 and r11, and moved once, when the DRC report of run record
r13 showed decap cells narrowing and2_0's npc below its spacing; decap
cells there now become fill (run record r15). The ECO revision is built on
the routed database that make rebuilds from that commit, so a later change
to the base needs a reason from a report, a review or a failing test, and
a new build of the ECO.

For release 1.1 the base freeze moved to commit d9279bf, for the port
clock gates of section 14.2, which the power report of run record r17
called for, for the spare cells of section 13.6, and for the ECO's cells,
which now take free sites beside the logic that they connect to, so that
the base keeps no reserved room (section 15.4.6). The ECO revision is
built again on the routed database of that commit (run record r18).

For release 1.2 the base freeze moved to commit fd2c372, for the mended
RTL of section 12.4 and for four changes to the layout scripts that its
first layout called for: tree wires of at most 800 um, the driver of each
net that feeds a copied leaf sized to clkbuf_16, the routed repair's extra
rounds, and 22% of met2's tracks held back from the global router instead
of 25% (run record r19). The ECO revision is built again on the
routed database of that commit.

For release 1.3 the base freeze moved to commit 5526d17, for the mended
RTL of section 12.4, with the layout scripts of release 1.2. The base is
laid out again from synthesis, and the ECO revision is built again on its
routed database (run record r20).

.. table:: Outline of the frozen netlist

   ===========================  =====================  ============================================
   Item                         Value                  Derivation
   ===========================  =====================  ============================================
   Die                          3,093.04 x 2,216.80    core and about 10 um on each side
                                um, 6,856,651 um2
   Core                         3,072.80 x 2,195.04    (2.561 + 1.1 x 0.369 + 0.069) mm2 / 0.45,
                                um, 6.745 mm2          on the site and row grid
   Utilization with taps        45.0%                  macros, 1.1 x cells and taps over the core
   Aspect                       1.40                   core width over height, east-west long
   ===========================  =====================  ============================================

13. Floorplan
=============

13.1 Outline
------------

The core is sized at 45% utilization (cells, taps and macros over the core
area) with an aspect of about 1.4:1, east-west long. The cell area in that
sum is the routed one, so the outline is set from the first synthesis as
(macros + 1.1 x synthesized cells + taps) / 0.45. Taps take 1.6% of every
row that is not covered by a macro (one 0.46 um tap every 28 um), so their
area is solved together with the core.

.. table:: Outline at NUM_VC = 10, first synthesis and frozen netlist

   =============================  ===============  ===============  ====================================
   Item                           First synthesis  Frozen netlist   Derivation
   =============================  ===============  ===============  ====================================
   Macros                         2.561 mm2        2.561 mm2        9 x 683.1 x 416.54 um
   Synthesized cells              0.372 mm2        0.369 mm2        macros aside
   Cells with growth              0.409 mm2        0.405 mm2        1.1 x synthesized cells
   Taps                           0.069 mm2        0.069 mm2        1.6% of the core outside the macros
   Core                           6.757 mm2        6.745 mm2        sum over 0.45
   Core width                     3,074.6 um       3,072.8 um       aspect 1.40, on the site and row
                                                                    grid
   Core height                    2,197.8 um       2,195.0 um
   Die                            3,094.9 x        3,093.0 x        about 10 um margin on each side
                                  2,219.5 um       2,216.8 um
   =============================  ===============  ===============  ====================================

The floorplan script still works out the formula for the netlist it reads
and prints it, but builds the frozen outline of section 12.4.

13.2 Macro slots
----------------

The nine macros stand in three rows of three, unrotated or mirrored only
(N, FN, S or FS), so that their met4 data pins stay on the horizontal faces
and are reached vertically. The rows follow the data flow. Row A holds the
receive buffers of VCs 0 to 5 with the receive framer east of them, row B
the receive buffers of VCs 6 to 9 and the replay buffer with the arbiter
and retry controller east of them, and row C the transmit buffers with the
transmit framer east of them.

Each macro has its port-0 controls (clk0, csb0, web0, addr0[8:2]) on one
side face and its port-1 controls (csb1, addr1[6:2]) on the other. Every
control face points at the logic that drives it. Receive macros face port 0
east to the receive framer, their writer, and port 1 west to the drain
towards the model FIFOs. Transmit macros face port 0 west to the model
FIFOs and port 1 east to the transmit framer. The replay buffer faces its
write port east to the retry controller.

The slots are given in the table below. Positions are the lower-left
corners of the macros in the die, in um.

.. table:: Macro slots

   ======  ==================  ============  =========  ========  =======  ==========================
   Slot    Buffer              Column        Row        x         y        Orientation
   ======  ==================  ============  =========  ========  =======  ==========================
   RX0     VCs 0 and 1         west          A (north)  160.08    1557.66  FN, port 0 east
   RX1     VCs 2 and 3         middle        A          1053.40   1557.66  FN, port 0 east
   RX2     VCs 4 and 5         east          A          1796.30   1557.66  FN, port 0 east
   RX3     VCs 6 and 7         west          B          160.08    902.16   S, port 0 east
   RX4     VCs 8 and 9         middle        B          1053.40   902.16   S, port 0 east
   REPLAY  replay buffer       east          B          1796.30   902.16   S, port 0 east
   TX0     VCs 0 to 3          west          C (south)  160.08    246.66   N, port 0 west
   TX1     VCs 4 to 7          middle        C          1053.40   246.66   N, port 0 west
   TX2     VCs 8 and 9         east          C          1796.30   246.66   N, port 0 west
   ======  ==================  ============  =========  ========  =======  ==========================

Row B is turned (S) where row A is mirrored (FN), so that the write data
pins (din0) of RX3, RX4 and REPLAY face street A/B, as those of row A do.
The top edge of every macro lies 0.8 um above a multiple of 6.9 um (663.2,
1,318.7 and 1,974.2 um), where SRAM columns on sky130hd routed. No macro
touches the core edge, and every macro stands at least 150 um from it, so
the rows around the macros keep their taps.

13.3 Columns and streets
------------------------

The columns are set from the west core edge as listed below.

.. table:: Columns from west to east

   =========================  ========  ==================================================
   Region                     Width     Content
   =========================  ========  ==================================================
   West strip                 150 um    model FIFOs and ring node, beside the model and
                                        ring pins
   West column                683.1 um  RX0, RX3, TX0
   Passing-bus corridor       210.2 um  150 um corridor between two 30 um pin-access
                                        margins
   Middle column              683.1 um  RX1, RX4, TX1
   Channel                    59.8 um   about 60 um between neighbouring macros
   East column                683.1 um  RX2, REPLAY, TX2
   East region                605.6 um  receive framer (north), arbiter and retry
                                        controller (middle), transmit framer (south)
   =========================  ========  ==================================================

The three rows of 416.54 um leave four horizontal streets of about 237 um:
along the north edge, between rows A and B, between rows B and C, and along
the south edge. Street A/B carries the broadcast receive write bus from the
receive framer to port 0 of all five receive macros and the replay write
port. The north street and street B/C carry the receive drain westward to
the model FIFOs. Street B/C also carries the transmit read ports eastward
to the transmit framer. The south street carries the transmit write ports
from the model FIFOs. The lane logic sits in the east region beside the
lane pins, lane_in in the north half of the east edge and lane_out in the
south half.

13.4 Passing bus and blockages
------------------------------

The passing bus has its own vertical corridor between the west and middle
columns. Its 145 pins at each end alternate between met2 and met4 across the
corridor, 1 um apart, inputs on the south edge and outputs on the north
edge. Its two stages are fenced into bands of 60 um at about one third and
two thirds of the height, so that each of its three segments is about
730 um. Only the bus's own registers and repeaters are placed in the
corridor. The control pins on the faces beside the corridor are reached
through the pin-access margins, and no control net may have its nearest
logic inside the corridor.

Soft placement blockages cover the corridor outside the two stage bands and
the 60 um channels between the middle and east columns. Legalization and
repair still leave some cells of other nets in the corridor, so after
placement, after the clock tree's repair and after the repair on global
routes the flow moves each of them past the nearer corridor edge. Cells at
the edges can be set back up to 5 um into the corridor when the margin
beside it is full. No placement area is reserved for the ECO revision,
whose cells take free sites beside the logic that they connect to
(section 15.4.6).

13.5 Placement
--------------

The read-capture registers (32 a macro, on dout1) are set beside their pins,
just outside the face strips, before global placement, and the placer
arranges the rest of the logic around them. After legalization each stands
within 13 um of its pin, inside the 50 um of section 12.2. A soft
strip of 7 um along the north and south face of every macro keeps cells off
the faces, where the met4 pins leave the macros and turn into the streets.

The synthesized cells take about 11.5% of the core outside the macros.
Global placement aims at a density of 0.35, and every cell keeps one free
site on its right up to the repair on global routes, so that the logic of
the inner streets spreads into the north and south streets and the east
region. Packed at 0.55, street B/C overflowed the global router by single
tracks beside the read ports and at the macro corners (run records r04 and
r07). Every port except the clocks meets one buffer beside its pin, and
scan_en a buffer tree.

13.6 Spare cells
----------------

The base holds groups of spare cells for a change after masks in metal and
via layers alone. A group holds the functions that small fixes need, listed
below. Every input is tied low by the group's tie cell and every output is
unconnected, except the flip-flop's clock, which is on the nearest leaf of
core_clk's tree. The flip-flop is a scan flip-flop held in reset by its
tied RESET_B, so its Q is 0 from power-up, and a change that uses it can
put it on a chain by rewiring scan data alone.

.. table:: Cells of a spare group

   ==========================  =====  =========================================
   Cell                        Count  Use
   ==========================  =====  =========================================
   sky130_fd_sc_hd__inv_2      2      inversion, polarity of a fix
   sky130_fd_sc_hd__nand2_2    2      gating, decoding
   sky130_fd_sc_hd__nor2_2     2      gating, decoding
   sky130_fd_sc_hd__a21o_2     1      AND-OR, a term added to an enable
   sky130_fd_sc_hd__mux2_2     1      select, a bypass
   sky130_fd_sc_hd__sdfrtp_2   1      a register with reset, scan-ready
   sky130_fd_sc_hd__buf_4      1      a repeater for a longer new net
   sky130_fd_sc_hd__conb_1     1      ties of the group's inputs
   ==========================  =====  =========================================

The set is about 1% of the placed cells. Release 1.0 placed 58,716 cells,
so 54 groups of 11 cells (594) are placed. Spread comes first. The core is
cut into 8 x 6 regions of about 384 x 366 um, and every region that holds
logic gets one group at the logic cell nearest its centre. The groups left
over are shared out among 12 x 8 tiles in proportion to the logic cells
placed in each, by largest remainder, so that the receive and transmit
managers, the arbiter and the framers get the most, each at the centre of
its tile's logic cells. The corners of a region lie about 375 um from its
centre, and a group may stand off the centre where the logic does, so a
last step moves a density group, never a region's, to the centre of the
cells still out of reach wherever that brings more cells within 400 um. A
group's flip-flop stands beside the clock leaf buffer nearest to the group
and is clocked from it, if one lies within 100 um. Otherwise it stays with
its group on a leaf of its own, driven by a clkbuf_16 placed beside the
nearest leaf buffer and fed from that buffer's input net, since a wire of
400 um on a leaf took its registers' clock slew to 256 ps at tt, and a
copy of a clkbuf_4 leaf buffer took its own flop to 236 ps over 609 um
(run record r18). Where a flip-flop moved to its leaf buffer would leave
logic out of reach of every spare flip-flop, its group keeps it on such a
leaf of its own instead.

The groups are placed at the clock-tree stage, after the tree's timing
repair, on the logic as that repair leaves it. Placed before it, they
missed the repeaters that repair put on the scan-in net along the south
edge, 508 um from the nearest group (run record r18). They are marked
dont_touch and legalized with the rest, so that the routing stage's
repair, antenna repair and fill keep them. They are on no scan chain and
drive nothing, so the function and the scan chains are as without them.

The floorplan check of the routed design holds the set by name: 54 groups
of 11 cells, every input on a tie cell's output, every output unconnected
but the flip-flop's clock on a core_clk leaf, no spare flip-flop on a scan
chain, and every standard cell of the logic within 400 um of a spare NAND2
and a spare flip-flop (Manhattan distance). The DEF carries no dont_touch,
so the routing stage counts the spare cells that have it in the database
and stops unless all 594 do. The cell estimate of section 12.3 leaves the
spares out, and the placed counts give them apart.

14. Power and clock distribution
================================

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
Met5 carries power only, and no signal or clock net goes above met4. Met5
straps cross the macros and reach the macro rings on met4. The straps are
1.6 um wide, in VDD and VSS pairs every 27.2 um on met5 and every 54.28 um
on met4. The met4 pairs stood every 27.14 um at first, with a static drop
of 0.54%, but their via stacks took the vertical tracks that the global
route lacked at the macro corners (run record r07). The chip's met5
straps enter the block on its east and west edges, and those points are the
sources for the IR-drop analysis. Every SRAM is counted as 10 mW, and the
static drop limit is 2% of each rail.

Each clock gets a balanced tree. Every SRAM port is clocked through a clock
gate of its own (section 14.2), which stands beside the macro's clock pin.
The tree builder takes each gate's clock pin as a sink of the register
tree and balances it with the registers, and the gate then drives its
macro pin alone. The macro pin sees the registers' insertion delay plus
the gate's, with each read clock pin allowed to lead or lag its capture
registers by up to 0.2 ns. Gates taken off the tree and hung on the net that feeds
the nearest leaf buffer came out as close at first, but with the closing
registers of section 14.2 in the netlist the tree builder then made a tree
15 to 20 levels deep, 6.4 ns at ss, with four macro pins beyond the limit
and overflow at two macro corners (run record r18). The project's own
scripts measure skew and insertion delay at every corner, and each macro's
read clock pin (clk1) against its own capture registers. Port 0 only
writes, so its clock pin times no read; its lag behind the capture
registers is listed beside clk1's, and its inputs are timed against the
gated edge by sign-off's setup and hold.

Sign-off limits the slew at register clock pins to 150 ps at the typical
corner. The tree is built at the slow corner, where the routed pins' edges
come out 1.63 times as slow as at the typical one, so it aims at 0.22 ns at
ss, about 135 ps at tt. The 15 ps left to the limit is the reserve for
routing and for the ECO's flops. Leaves take at most 32 registers and
follow their registers, with no bound on their span, except where a leaf
holds read-capture registers. The 32 read registers of a port stand in a
row of about 400 um along the macro face, and a leaf over such a row is
cut into pieces of at most 100 um, each driven by a copy of the leaf
buffer fed from the same net, so that every piece keeps the leaf's depth.
A bound of 60 um on every leaf served the same purpose at four times the
buffers and 3.6 mW more clock power (run records r09 and r10). The
driver of each net that feeds such a copy, or a spare flip-flop's leaf of
section 13.6, is made a clkbuf_16 once the spares are placed, since the
tree sized it for its own loads alone, and the tree keeps its wires to
800 um between two of its cells. Without both, sign-off found 0.55 ns at
a clkbuf_4 that fed six clkbuf_16 inputs and 0.53 ns at the end of a
1.7 mm trunk wire, against the limit of 0.5 ns (run record r19).

14.1 Transition limits
----------------------

Both modes limit every transition to 0.5 ns, the default of the SRAM's own
Liberty for its inputs. The SRAM's address and mask pins carry 0.04 ns in
that Liberty, which no cell meets, so the design limit holds there. The
timer takes a transition limit on the design, not on pins, so the SRAM's
0.5 ns applies to every net. scan_en and scan_mode are constant in both
modes and the timer gives their nets no edges, so the flow lifts their
case while it repairs limits.

14.2 SRAM port clocks
---------------------

Each of the 18 macro ports has its own clock, core_clk through a
``clock_gate`` inside ``sram_512x32``. The gate of port 0 is enabled in the
cycle of a write (wr_en) and in the cycle after it, that of port 1 in the
cycle of a read (rd_en) and in the cycle after it. The chip selects stay
the inverses of wr_en and rd_en. The gate's latch is open while core_clk is
low and holds the enable through the high phase. In the cycle of an access
the macro samples address, data and chip select on the rising edge and
reads or writes after the falling edge, as with a free-running clock. The
edge in the cycle after an access samples the chip select high, which
deselects the port. The macro registers its chip select on each edge and
drives the selected row's wordline from it while the clock is low, so
without that edge the last row accessed would stay selected for as long
as the clock stands, and a write through the other port into that row
would meet bitlines that the last read had pulled low. With the closing
edge, each port sees an edge in every cycle in which it saw a selected
edge or the first deselected edge after it in release 1.0, and no edge in
the idle cycles after that, in which the deselected edges did nothing.
Read data holds between reads in both cases, so the capture register,
which loads on every edge of core_clk, and the ports behave cycle for
cycle as in release 1.0.

The registers that give the cycle after an access (wr_en_q and rd_en_q) are
set by reset, so both gates stay open while core_clk's domain is in reset
and each macro sees deselected edges from power-up. An assertion in
``sram_512x32`` holds that a port accessed in one cycle has its gate open
in the next.

The macro's Liberty charges a clock pin the same energy whether its port is
selected or not. In the workload the replay buffer is written in about 12%
of the cycles and read almost never, the receive buffers are written at the
lane rate and drained at the model's, and the transmit buffers are written
at the model's rate and read at the lane rate, spread over several macros
each. The 41.6 mW that the 18 clock pins took in release 1.0 (4.6 mW a
macro) therefore falls to the share of cycles in which each port is
selected, about 6 mW in all, and the workload power from 170.1 mW to
about 135 mW against the goal of 140 mW. A first layout of the change
gave 131.1 mW (run record r18).

.. table:: Port clock gates

   ======  ============  ===================  ===============================
   Port    Gate          Enable               Pin of the macro
   ======  ============  ===================  ===============================
   0 (rw)  u_wr_gate     wr_en or wr_en_q     clk0
   1 (r)   u_rd_gate     rd_en or rd_en_q     clk1
   ======  ============  ===================  ===============================

Every register behind wr_en and rd_en is reset, so both are low while
core_clk's domain is in reset. An access in the first cycle after reset
finds its gate open, from wr_en or rd_en and from the registers that reset
set. In mode ``shift`` SCE is high through ``scan_en`` and
every macro port is clocked on every edge, as in release 1.0. The macros
are not on a chain. In a capture cycle ``scan_en`` is 0 and the gates follow
their enables as in function.

The read-capture registers stay on the ungated clock. They load dout1 in
every cycle, which equals loading it only in the cycle after a read, since
dout1 holds between reads. Gating them would need a second enable register
a macro and a second gate at the far face, for the clock power of 288
flip-flops and their leaf buffers, about 1 mW.

The timing that the gates add or change is listed below.

.. table:: Paths of the port clocks

   ======================  ====================================================
   Path                    Budget
   ======================  ====================================================
   Enable to gate          wr_en and rd_en reach the gate before the rising
                           edge, less the gate's setup, as the chip selects
                           reach the macro. The gates stand beside their
                           macros' clock pins, so each enable travels as far
                           as its chip select.
   Gate to macro pin       the gate drives its macro pin alone over at most
                           about 50 um of wire.
   Half-cycle read         the macro's read clock pin (clk1) to dout1 after
                           the falling edge, to the capture register at the
                           next rising edge. clk1 may lag or lead its capture
                           registers by at most 0.2 ns at ss, tt and ff.
   Hold at the macro       address, data and chip select against the gated
                           edge, repaired like any register input.
   ======================  ====================================================

15. ECO revision
================

The ECO revision changes one function of the block. A link reset ends the
open packet of each receive VC with an EEP, which is written into the VC's
receive buffer behind the packet's committed words, where the base
revision discards those words (sections 2.2 and 9.2). The EEP reaches the
model as the end of the cut packet, so the next packet on the VC no longer
merges with it. The revision is a functional ECO on the frozen layout of
the base revision and is signed off as level ``carme_lsa_eco``. Every
other rule of this specification holds for both revisions.

15.1 Packet end on link reset
-----------------------------

A receive VC has an open packet when at least one word has been committed
to its buffer since its last committed packet end, as the start record of
section 9.2 shows. Words of that packet that the drain has already passed
to the model count, so an open packet can lie wholly at the model.

In the cycle of a link reset, which is every entry into REQUEST (section
5), the receive manager keeps the committed words of every VC and frees the
slot of the frame being written. It marks each VC that has an open packet
as owing an EEP. The EEP is a buffer word of its own, written at word 0 of
the VC's next slot, and that slot is committed as a frame of one word. Its
side bit is 1, and bits [7:0] hold the types EEP, FILL, FILL and FILL (FE
hexadecimal, section 9.1). No N-char of the word is data, so bits [31:8]
are not written and keep the value of the last word written on the port.
The drain and the model side never use them.

The drain takes the EEP's slot like any committed slot. It delivers the EEP
in the VC's word order, after every word of the cut packet that was
committed before the link reset and before the words of any later frame,
and only while the VC's bit of model_out_ready is high. The model side
turns it into a model word whose N-char 0 is EEP (01 with bit 8 set) and
whose N-chars 1 to 3 are FILL. The payload therefore receives the cut
packet as the words committed before the link reset, ended by that word.
The words of the frame cut by the reset, and the rest of the packet that
the far end marks with the continuation flag (section 5.1), are never
delivered.

No frame word is written outside RUN, so the EEPs of all VCs are written in
the cycles right after the link reset, one VC every second cycle in VC
order, while the link is still in REQUEST. The cycles are given below for a
link reset in cycle t.

.. table:: EEPs after a link reset in cycle t

   ===========  =============================================================
   Cycle        Event
   ===========  =============================================================
   t            frame being written freed, open packets marked, FCT counts
                cleared
   t+1          lowest marked VC selected, frame registers loaded with its
                EEP frame of one word
   t+2          EEP slot committed with its last index at 0, port-0
                registers loaded with the EEP word and its address
   t+3          EEP written into the macro and the side array, next marked
                VC selected, first read of the EEP possible
   t+2k         EEP of the k-th marked VC committed, k at most NUM_VC
   t+512 on     RUN entered at the earliest (hold-off, section 5), F of each
                VC loaded with its free slots
   ===========  =============================================================

15.2 Credits after the restart
------------------------------

A slot that holds an EEP is not free, and neither is a slot that the drain
has freed for a waiting EEP. When the link enters RUN, F of each VC is its
number of free slots (section 7), so the credits that the far end holds
after the restart equal the free slots and never cover an EEP. From then
on, each slot that the drain frees raises F by one, the EEP's own slot
included, except the slot that a waiting EEP takes (section 15.3). Once the
payload has taken every word, each VC is back at four free slots and the
far end at four credits.

The table below gives the count F of one VC at RUN for typical states at
the link reset, when the drain frees no slot of the VC before RUN.

.. table:: Credits of one VC after a link reset

   ================================  ===========  ========  ===============================
   State at the link reset           Committed    F at RUN  F as the drain frees slots
                                     with EEP
   ================================  ===========  ========  ===============================
   no open packet, 2 slots           2            2         3, 4
   committed
   open packet wholly at the model,  1            3         4 once the EEP is drained
   buffer empty
   open packet in 2 committed slots  3            1         2, 3, 4
   open packet, 4 slots committed    4, EEP       0         0 at the first freed slot,
                                     waiting                which the EEP takes, then
                                                            1, 2, 3, 4
   ================================  ===========  ========  ===============================

15.3 Special cases
------------------

The outcome of each case in which a link reset meets other activity on a
receive VC is given below. A far end's core reset reaches the block as link
initialisation and has the same outcomes. So does the return to REQUEST
after 4096 cycles in ACKNOWLEDGE, which counts as a second link reset.

.. table:: Link reset cases, ECO revision

   ===============================  ==========================================================
   Case                             Outcome
   ===============================  ==========================================================
   Open packet and a free slot      The EEP is written within 2 x NUM_VC + 1 cycles of the
   (normal case)                    link reset (section 15.1). F at RUN leaves out its slot.
   No open packet on the VC         No EEP is written, and the buffer and its counts are as in
                                    the base revision. A frame cut by the reset that began a
                                    packet is discarded. The far end sends it again whole if
                                    it had not finished sending it when it entered link
                                    initialisation. Otherwise the frame has left its replay
                                    buffer, the far end marks its next frame on the VC with
                                    the continuation flag, and no word of the packet is
                                    delivered (section 5.1).
   Every slot of the VC committed   The EEP waits for a slot. The next slot that the drain
                                    frees goes to the EEP, so the free count and F stay as
                                    they are and no FCT count is sent for it. From the next
                                    cycle the drain holds the VC until the EEP is committed,
                                    which in RUN waits at most for the commit or abort of the
                                    frame being received (section 15.4.1). While the payload
                                    takes no word of the VC, the EEP keeps waiting and the far
                                    end holds no credit for the VC.
   Link reset while a word of the   The word in the link-reset cycle is not written, and the
   VC is being written              frame is discarded and its slot freed, as in the base
                                    revision. If the frame continued an open packet, the EEP
                                    is written at word 0 of that same slot, three clock edges
                                    after the frame's last write at the earliest. The slot's
                                    last index becomes 0, so the older words in it are never
                                    read. If the frame began a packet, no EEP is written.
   Link reset while the drain       The drain goes on and discards nothing. It holds the VC
   reads the VC's open packet       from the cycle after the reset until the VC's EEP is
                                    committed, at most 2 x NUM_VC cycles, and then delivers
                                    the rest of the packet and the EEP.
   Two link resets in a row         A cut packet gets exactly one EEP. The first link reset
                                    marks the VC and clears its open-packet record, so the
                                    second finds no open packet. A mark that is still
                                    waiting is kept and its EEP written once. An EEP whose
                                    commit falls in a link-reset cycle is committed again.
   Link reset and core reset        A core reset clears the marks with the rest of the
                                    buffer state, and the link restart at its end finds no
                                    open packet. The EEPs that the model side sends after a
                                    core reset end the packets open at model_out (section
                                    10.3), so the payload receives one EEP for each cut
                                    packet. A link-reset write is refused while the core is
                                    in reset (section 11).
   Link reset and model reset       The EEP is written whatever the state of the model side.
                                    A model reset before or after the link reset sets the
                                    drain discarding each packet that was open at the model
                                    up to its end, which may now be the EEP. The payload
                                    then receives no word of the cut packet after its reset,
                                    and no EEP without an open packet. The drain's discard
                                    and open-packet records are kept through link
                                    initialisation for this reason (section 10.3).
   ===============================  ==========================================================

15.4 Implementation
-------------------

The change lies in the receive manager (``rx_buffers``) and in the drain
(``rx_drain``). Its new logic is one module, ``rx_eep``, instantiated in
the receive manager as u_vc_buffers.u_rx_buffers.u_eep. The module is
built for a netlist edit of the frozen layout. Its inputs are the outputs
of named registers and the next-state values of the registers that it
loads, and its outputs are those registers' inputs. Where a register's
next state must still pass through, as for a frame word, the module takes
it and returns it through a multiplexer. The EEP is committed through the
manager's own commit logic, as a frame of one word, so the slot counts,
the last index and the open-packet record need no logic of their own. The
ports of ``vc_buffers`` and of the block stay as they are.

The registers and signals that change are listed below, with
u_vc_buffers.u_rx_buffers and u_vc_buffers.u_rx_drain as the instance
paths.

.. table:: Registers and signals of the ECO revision

   ==========  ============================  ===================================================
   Module      Register or signal            Change
   ==========  ============================  ===================================================
   rx_eep      eep_pending[v], new           one flop a VC, reset to 0 by the core reset, set in
                                             a link-reset cycle when start_at_write[v] is 0,
                                             cleared when the VC's EEP is committed
   rx_eep      eep_commit, new               one flop, set in the cycle after an EEP frame is
                                             started, which is the cycle of its commit
   rx_buffers  frame_open, frame_vc,         loaded with a frame of one word with its end at
               frame_slot, frame_count,      word 0 when an EEP frame is started
               frame_end, frame_end_index
   rx_buffers  commit_event                  also raised by eep_commit
   rx_buffers  wr_en, wr_addr, wr_data[32],  load the EEP word and its address at eep_commit,
               wr_data[7:0]                  while wr_data[31:8] still load on frame words only
   rx_buffers  free_count                    set to 3 minus committed at the EEP's commit, and
                                             held at 0 while the VC's EEP waits
   rx_buffers  fct bit 0 of each VC          held at 0 while the VC owes its EEP
   rx_buffers  start_slot, start_index       removed with the link-reset discard
   rx_buffers  drain_drop, drain_index       removed (ports of rx_buffers and rx_drain)
   rx_drain    out_ready                     low while the VC's EEP is ready (drain hold)
   rx_drain    discard, packet_open          no longer cleared at link initialisation
   rx_drain    restart_q, restart_qq         removed
   rx_drain    index                         loses the drop term
   ==========  ============================  ===================================================

The EEP logic uses the signals below, all of them within ``rx_eep``.
frame_open_next is the manager's next state of frame_open, which is 0 when
no received frame will be open in the next cycle.

.. table:: Signals of the EEP logic

   ==================  =================================================================
   Signal              Definition
   ==================  =================================================================
   eep_waiting[v]      eep_pending[v] and committed[v] = 4 (committed[v][2])
   eep_ready[v]        eep_pending[v] and committed[v] below 4
   eep_first           the lowest VC with eep_ready, one-hot
   eep_start           eep_ready for some VC, frame_open_next at 0 and eep_commit at 0
   eep_vc, eep_slot    the VC of eep_first, and its head_slot + committed[1:0]
   eep_done[v]         eep_commit, frame_vc = v and no link_restart
   ==================  =================================================================

15.4.1 EEP frame
~~~~~~~~~~~~~~~~

In the cycle of eep_start the frame registers take the values below in
place of their next state, and eep_commit is set. In the next cycle
eep_commit raises the manager's commit, which finds a frame of one word
with its end at word 0. It adds the slot to committed, sets the slot's last
index to 0 and sets start_at_write, so the packet is closed. In the same
cycle eep_commit loads the port-0 registers with the EEP word, and
eep_done clears the VC's mark.

.. table:: Frame registers at eep_start

   ================  ==================
   Register          Value
   ================  ==================
   frame_open        1
   frame_vc          eep_vc
   frame_slot        eep_slot
   frame_count       1
   frame_end         1
   frame_end_index   0
   ================  ==================

The frame registers are free for the EEP when no received frame will be
open in the next cycle. A frame may open in that cycle, because an open
loads the frame registers at its end while the commit reads them. Outside
RUN every cycle after a link reset qualifies. In RUN an EEP frame can start
at the latest in the cycle that commits or aborts the frame being
received. No frame of a VC that owes its EEP is accepted, so the frame
that opens beside an EEP commit is always of another VC. A link reset in
the cycle of the commit discards the EEP frame as it discards any frame,
and since eep_done is then 0 the mark stays and the EEP is committed
again. One EEP frame is started every second cycle at most.

The port-0 registers take the values below at eep_commit. No frame word
is written in that cycle, because no received frame is open in it.

.. table:: Port-0 registers at eep_commit

   ==============  =====================================================
   Register        Value
   ==============  =====================================================
   wr_en[m]        1 for m = frame_vc[3:1], 0 for the other macros
   wr_addr         frame_vc[0], frame_slot, word 0
   wr_data[32]     1
   wr_data[7:0]    FE (EEP, FILL, FILL, FILL)
   wr_data[31:8]   unchanged
   ==============  =====================================================

The EEP reaches the macro and the side array at the end of the cycle after
eep_commit. For a held slot this is at least one clock edge after the
drain's last read of it, side bit included. The drain issues that read in
the cycle of its last drain_done of the slot. The side array samples the
bit at the end of the second cycle after the issue. The EEP can be started
at the earliest in the cycle after that drain_done, and it then reaches
the side array one edge after the sample. A slot is therefore never
written and read on the same edge, in the macro or in the side array.

15.4.2 Counts
~~~~~~~~~~~~~

Each VC's counts change as given below. Events on different VCs in one
cycle add up as in the base revision. An EEP commit never meets a drain of
its own VC, which the hold keeps off, nor a frame of its own VC.

.. table:: Count updates of VC v

   =============================  =========  ==============  ==========  ==============================
   Event                          committed  free_count      F           Other
   =============================  =========  ==============  ==========  ==============================
   drain_done, not waiting        -1         +1              +1          head_slot +1, as before
   drain_done, waiting            -1         unchanged (0)   unchanged   head_slot +1, freed slot held
                                                             (0)         for the EEP
   EEP commit                     +1         3 minus         unchanged   last_index of slot eep_slot
                                             committed                   set to 0, eep_pending cleared
   link_restart                   unchanged  4 minus         0           start_at_write set,
                                             committed                   eep_pending set as above
   link_run_start                 unchanged  unchanged       free_count  as before
   =============================  =========  ==============  ==========  ==============================

At an EEP commit the VC holds exactly the slots counted by committed and
by free_count, apart from a slot held for a waiting EEP, so 3 minus
committed leaves out the EEP's own slot in both cases. From the link reset
to the EEP's commit F is 0, and free_count of a waiting VC is 0 as well.
The drain can therefore raise only bit 0 of each, and ``rx_eep`` masks
that bit while the EEP is owed (F) or waiting (free_count). The free count
still counts the slot that a marked EEP is about to take, for at most
2 x NUM_VC cycles after the link reset, which is long before RUN loads F.
The EEP's commit falls in RUN only for a waiting EEP, whose slot the free
count never counted.

15.4.3 Drain
~~~~~~~~~~~~

The drain holds a VC while its EEP is ready: ``rx_eep`` clears the VC's
bit of out_ready as the drain sees it. A held slot sits at head_slot +
committed, where the next frame would also open, and a drained slot of the
same VC would raise F and let the far end send that frame before the EEP
is written. The hold ends with the EEP's commit, at most 2 x NUM_VC cycles
after a link reset, and in RUN with the first free cycle of the frame
registers (section 15.4.1).

In the base revision the drain clears its discard and open-packet records
two cycles after link initialisation, because the discard on link reset
can remove the end that a record waits for. In the ECO revision every word
committed after a packet end is followed by an end in the buffer, the
original one or the EEP, so the records are kept. restart_q and restart_qq
then drive nothing and are removed. drain_drop is always 0, so the drop
term of the drain's read indices goes too.

15.4.4 Size
~~~~~~~~~~~

Synthesis of ``rx_eep`` alone (``make eco-unit-synth``, 12 ns, the
project's register policy, and the block's driving cell, output load,
transition limit and derates) gives 242 cells and 1,652 um2, of which 11
are flops. The cells are listed below by the outputs that they feed,
counted from the unit's first netlist of 240 cells and 1,618 um2, which was
synthesized without the block's drivers, loads and derates. Cells that
feed several groups are counted apart.

.. table:: Cells of rx_eep by function

   ====================================================  =====
   Function                                              Cells
   ====================================================  =====
   eep_pending and eep_commit flops                      11
   marks: next state, frame_vc decode, eep_done          39
   free_count at the commit and the waiting mask         59
   selection: eep_first, eep_vc, eep_slot and their      50
   frame register inputs
   frame_count, frame_end, frame_end_index, frame_open   15
   port-0 registers                                      23
   FCT bit 0 mask and drain hold                         20
   commit_seen                                           1
   shared by several groups (eep_ready, eep_start)       22
   Total                                                 240
   ====================================================  =====

The requirements give about 100 gates and 8 flops for 8 VCs. At 10 VCs the
flops are one a VC and one more, and the gates are 231, more than twice
that figure. The free count and the selection make up half of them. The
waiting EEP of a full VC costs the free-count mask, the FCT mask, the drain
hold and the commit in RUN through the frame registers.

Synthesis of the whole patched copy (``make eco-synth``) gives 38,240 cells
and 9,390 registers, against 38,808 and 9,461 from ``make synth`` of the
frozen RTL (run record r12). The registers removed and added are listed
below.

.. table:: Registers removed and added by the ECO

   ==============================================  ======  ===============================
   Register                                        Flops   Reason
   ==============================================  ======  ===============================
   u_vc_buffers.u_rx_buffers.start_slot[0:19]      -20     start record, read only by the
                                                           link-reset discard
   u_vc_buffers.u_rx_buffers.start_index[0:59]     -60     as start_slot
   u_vc_buffers.u_rx_drain.restart_q               -1      drain record clear
   u_vc_buffers.u_rx_drain.restart_qq              -1      drain record clear
   u_vc_buffers.u_rx_buffers.u_eep.eep_pending     +10     marks
   [0:9]
   u_vc_buffers.u_rx_buffers.u_eep.eep_commit      +1      EEP commit
   ==============================================  ======  ===============================

The clock tree of core_clk therefore loses 82 sinks and gains 11, and the
scan chains lose 82 flops and gain 11 (section 15.4.6).

15.4.5 Netlist edit
~~~~~~~~~~~~~~~~~~~

The ECO splices the synthesized ``rx_eep`` into the routed base netlist
at the cut points of eco/points.tcl (``flow/eco_splice.py``). The unit's
gates and flops are added as they are, and the base is rewired as below.
Registers are found by name, which synthesis keeps.

.. table:: Connections of the spliced rx_eep

   ================================  =============================================================
   Port of rx_eep                    Net of the base
   ================================  =============================================================
   start_at_write, committed,        Q of the receive manager's register of that name
   head_slot, frame_vc, frame_slot
   rxw_commit, out_ready             Q of u_rx_framer.u_accept.rxw_commit and of
                                     u_vc_buffers.u_model_fifos.u_out_ready_sync.q[v]
   link_restart                      Q of u_link_tx.u_retry_ctrl.restart_q
   rst_n                             RESET_B net of the manager's frame_open, whose reset tree
                                     every asynchronous register of the manager shares
   clk                               the nearest core_clk leaf with room (section 15.4.6)
   frame_open_next to fct_low_next   present D net of the matching register of eco_d_cuts, in the
                                     order of the plan and of the ports
   frame_open_d to fct_low_d         D pin of that register
   commit_seen, drain_ready          every load of rxw_commit and of out_ready_sync.q[v], the
                                     scan-data pins aside
   ================================  =============================================================

Every register of eco_d_cuts is a plain scan flop clocked from the
core_clk port without a clock gate, so its D pin is its whole next state.
The splice checks this for each one, and it fails on a missing name, a
width that differs between the plan and the unit, a cell outside the
library and an input that the unit leaves unread. The unit's flops must
be plain flops with asynchronous reset, as the manager's are.

Three further edits make the base's next-state logic that of the patched
RTL. Each load of start_at_write[v] moves to a new OR of start_at_write[v]
and link_restart, which holds the link-reset discard off. The remaining
loads of the 82 removed flops are tied to 0, through one tie cell for each
removed flop. The loads of a masked or removed register move as whole
repeater trees, but a repeater that leads to a scan-data pin is followed,
and a load behind an inverter of that path reads the new signal through a
new inverter. The loads that rx_eep takes over from rxw_commit and the
out_ready synchronizer are the logic pins behind every repeater of the
register, and the sweep removes the repeaters. Their trees were built from
the register's place, and the out_ready synchronizer can stand several
hundred um from the drain logic that it feeds, so the drain hold would
otherwise drive a tree that runs back past it. The discard's logic then stays in the
base with constant inputs, and what only the removed flops read is swept.

The cone search of the earlier edit compares the synthesis of the whole
patched copy with the base by random simulation (section 15.4.7). The
changed register inputs that it finds are listed below by group (run
record r12). The removal of the link-reset discard changes the next state
of last_index, committed, free_count and the drain's index, the EEP commit
changes the commit logic, and the drain hold reaches every drain register
that reads out_ready and, through the freed slots, the FCT counts and
head_slot.

.. table:: Register inputs changed by the ECO

   ====================================================================  ======
   Registers                                                             Inputs
   ====================================================================  ======
   rx_buffers last_index                                                 240
   rx_buffers committed, free_count, fct, fct_bump, head_slot,           180
   start_at_write
   rx_buffers frame_open, frame_vc, frame_slot, frame_count, frame_end,  21
   frame_end_index
   rx_buffers wr_en, wr_addr, wr_data                                    23
   rx_drain index, rd_addr, rd_en, issue_q, issue_vc_q, current, room    84
   rx_drain discard, packet_open                                         20
   Total                                                                 568
   ====================================================================  ======

A copy of those cones took 1,969 gates in r12, because two runs of
synthesis build the same function from different gates. The splice adds
231 gates and 11 flops of ``rx_eep``, 10 ORs, 4 inverters and 86 ties
(run record r14).

eco/points.tcl holds the plan of section 15.4 at register level: the
registers whose D pin ``rx_eep`` drives, the registers whose loads it takes
over (rxw_commit and the out_ready synchronizer), the restart register
behind link_restart, the flops removed and added, and the start_at_write
registers whose loads the plan masks. The cone search checks the plan
against the whole patched synthesis. It must find exactly the planned new
and removed flops, a changed D pin at every register that ``rx_eep``
drives, and no changed register input that the taken-over Q nets, the
removed flops and the masked registers cannot reach through logic of the
base. In r14 the plan matches.

15.4.6 Layout
~~~~~~~~~~~~~

The ECO runs on the frozen base database (``make eco``). Macro placement,
pins, the power grid and the clock tree's buffers stay as they are. Every
cell of the base is locked through the edit, so no cell of the base moves
and repair may size and buffer only the new cells and the nets whose pins
changed. The limit of 300 moved cells is checked after each round of
repair. The cells that the base marks dont_touch, the spare cells of
section 13.6 among them, are neither used nor swept, and the stage fails
unless each keeps its master, place, connections and mark.

No room is reserved for the new cells. The registers that ``rx_eep`` reads
and drives spread over about 1,000 um of street A/B, from the out_ready
synchronizer to the write data registers, and their places change with
every build of the base, so any one room leaves some of the cut points far
off. The two rooms of release 1.0 lay 150 to 450 um from the registers that
``rx_eep`` drives, and each cut point crossed that distance twice, which
cost 1.39 ns of setup at ss (run record r14). The base uses about 47.5% of
the core's sites, so free sites lie beside nearly every register, and the
new cells take those.

Each new cell starts at the mean of its nets, each net taken at the mean
place of the other cells and ports on it, with new cells at their last
estimate, over 30 rounds. Nets of more than 16 pins do not count, since
reset and scan enable would pull every cell to their middle. A new gate
that drives the D pin of a base register starts beside that register
instead, because its input from the base is the register's own next state,
which arrives late, while its inputs from rx_eep start at rx_eep's flops.
Legalization then moves each new cell to the nearest free site, while the
cells of the base stay locked. Ties are placed beside their loads. A base
net that new logic reads through more than four pins, from more than 150 um
away or as a net of more than 16 pins is read through a branch buffer
beside its driver, so that the base net gains a single load.

Repair then keeps margins of 20% on slew and load and aims at the base's
own worst setup slack at ss, taken on wires extracted with the kit's slow
rules before the edit, so that new cells are sized and buffered until they
no longer set the block's worst path. The first round runs on placement
estimates and aims 0.15 ns higher. Further rounds on extracted wires follow
while setup falls short of the target by more than 0.1 ns, hold misses, or
slew and load miss in more places than in the base, up to three rounds in
all. Repair may restructure the spliced gates, so some of them carry
repair's names in the routed netlist.

The new cells are listed below by their distance from the nearest cell of
the base that they connect to, new buffers and inverters looked through
(``make eco-report`` on the base of release 1.3, run record r20). The
cells of ``rx_eep`` are those that repair left under their spliced names.
The median distance is 10.1 um for those and 11.4 um for the others.

.. table:: New cells against the cells of the base that they connect to, taps and ties aside

   ================================  =======  =====
   Distance                          rx_eep   Other
   ================================  =======  =====
   up to 10 um                       96       123
   10 to 25 um                       30       62
   25 to 50 um                       29       16
   50 to 100 um                      19       18
   100 to 200 um                     13       21
   further                           6        20
   connected to new cells only       38       70
   Total                             231      330
   ================================  =======  =====

Each new flop is a scan flop with asynchronous reset from the core reset.
It joins the nearest core_clk leaf that has fewer registers than the
largest leaf of the base, and enters the scan chain just ahead of the
nearest scan flop of core_clk that is on a chain, so never ahead of a spare
flop. Each removed flop leaves its leaf, and its chain is closed behind it.
A leaf that the removals leave with no register would drop out of the
frozen clock tree, so it takes the nearest new flop within 400 um first. A
leaf takes at most two new flops, and each new flop is moved to the buffer
of its leaf and legalized there, since 79 um of leaf wire to a flop took
the clock slew at tt over 150 ps (run record r14). The next flop's
scan-data pin can sit behind repeaters on the removed flop's Q net, and it
is then moved as well. A new buffer drives each closed link, because the
base cell that drove the removed flop's scan input is held and cannot be
sized for the longer wire. The ECO's [frozen] table lists the 82 removed
flops and the 11 new ones as expected changes of the clock tree.

Sign-off gives a worst setup slack at ss of +1.592 ns for both the base of
release 1.3 and the ECO, the same hold at every corner and mode, and setup
within 0.002 ns at tt and ff (run record r20). The flow's timer, with the
kit's slow extraction rules, gives +1.227 ns for both. In release 1.0 the
ECO took sign-off's figure from +1.811 to +0.425 ns.

15.4.7 Checks of the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patches of eco/ are applied by ``make eco-src``, in name order, to a
copy of rtl/, tb/, model/ and design.json in build/eco/src, made again
from scratch each time. A patch that does not apply stops the target. The
patched RTL synthesizes (section 15.4.4), and its four-state check passes
(``make eco-four-state``). The base bench, run on it in the simulator
before the bench patch existed, passed eight of its nine runs. reset_link
failed in one case only, R16, which expects the next packet to merge with
one cut at the payload by a link reset, as in the base revision. The ECO
revision ends that packet with an EEP, so the merge does not occur. Every
other check of reset_link passed, the credit check R7 included. The ECO
bench is given in section 15.5.

The checks of the ECO layout (``make eco-checks``) are listed below. Each
check that the project writes is also run on a bad input, which it must
fail.

.. table:: Checks of the ECO layout

   ====================  ===========================================================
   Target                Check
   ====================  ===========================================================
   eco-splice-bad        the splice on a copy of eco/points.tcl with two D-pin groups
                         swapped, and on a unit netlist with one input unread, which
                         must fail on each
   eco-plan,             the cone search of the whole patched synthesis against the
   eco-plan-bad          plan, which must pass, and against a copy of the plan with
                         one new flop renamed and one removal left out, which must
                         fail
   eco-match,            the routed ECO netlist against the patched synthesis by the
   eco-match-bad         cone search's simulation on random values of its own, spare
                         cells left out, which must find nothing to change, and the
                         base's netlist, which must not pass
   eco-equiv,            the routed ECO netlist against the patched RTL, scan_en at
   eco-equiv-bad         0, and a copy in which the spliced NAND that sets wr_en[0]
                         for an EEP commit is an AND, which must be refuted with a
                         difference at a pin of the first receive macro
   eco-scan-check        every chain traced and shifted
   eco-four-state        the patched RTL from reset, no control output unknown
   eco-clock-report      skew, insertion delay and the clock check at ss, tt and ff
   eco-floorplan-check   the floorplan check of the base on the ECO layout
   eco-frozen-check,     macros and every supply shape and via as in the base, and a
   eco-frozen-check-bad  copy with one macro moved and one strap gone, which must fail
   eco-magic-drc         Magic's full rules on the ECO's GDS in flat 100 um tiles,
                         by the script whose bad input make magic-drc-bad runs
   ====================  ===========================================================

15.5 Bench
----------

The ECO level runs the base bench with eco/bench.patch applied to the
same copy, so ``make eco-bench ECO_TEST=name`` runs the patched bench.
The patch changes the reference model, keeps every base run and adds
three, twelve runs in all. ``make eco-design`` writes the copy's design
description with its paths from the project's root, which the level's
sign-off configuration reads.

In the reference model a link reset ends the open packet of each VC with
an EEP from the receive buffer, and a header inside an open packet at the
payload fails as a merge. The far end works out which words of each open
packet the block can have accepted. The block takes the frames in flight
in order, so each number of the completed frames in flight that it can
have taken gives one word count, from the acknowledged words up
(interface, section 4.1). A packet ended by the EEP must stop after one of
these counts, a packet arrives whole only where a frame in flight holds
its end, and a packet with acknowledged words open at the link reset must
not be lost. A core reset clears these expectations, since its model side
ends the packets open at the payload instead. After a model reset a VC's
expectation holds no acknowledged words until a new packet starts at the
payload, because the drain may be discarding the open one.

The runs added for the ECO revision and their cases are listed below.
reset_link keeps its cases and expects one EEP where it expected the
merge. The model port check takes the EEPs that model_out delivers during
a core reset as allowed (section 2.2), and the workload run fills both
transmit slots of every VC with data words after its figures are taken.

.. table:: Bench runs of the ECO revision

   ==========  ===================================  ==============================================
   Run         Case                                 Checks
   ==========  ===================================  ==============================================
   eco_eep     five rounds, every VC in one state   VC_STAT free slots before the reset; the first
               of section 15.2 each round: empty,   FCT, the far end's credit, and VC_STAT free
               two closed packets, an open packet   slots and F after RUN; no EEP and, for a full
               wholly at the payload, in two        VC, no credit while the payload stalls; one
               slots, and in four slots with a      EEP for each open packet and none otherwise,
               head slot of one word (R27)          with full frames of other VCs on the lane;
                                                    four credits at the end
   eco_eep     a full VC's waiting EEP in RUN,      the first FCT at 0; after the drain frees the
               behind frames of two stalled VCs,    head slot, no further slot freed before the
               every VC in turn, its second slot    EEP's commit, so one EEP and four credits at
               of two words                         the end
   eco_eep     a frame without credit on a full     the frame refused, CREDIT_ERR 1, then one EEP
               VC while the drain holds its head    and four credits
               slot for the EEP, VCs 0, 3, 6, 9
   eco_eep     the drain delivering the open        one EEP, and the next packet whole
               packet of one VC, every VC in turn
   eco_cut     far end restart inside a frame of    one EEP after the first frame's 64 words, or
               each VC, continuing a packet or      none, with the cut packet sent again whole
               beginning one
   eco_cut     far end restart 1 to 4 lane slots    the accepted word counts, with both outcomes
               after an EOF (R30)                   seen: slots 1 and 2 leave the frame out,
                                                    slots 3 and 4 in
   eco_cut     first frame of a packet refused      the packet lost whole, no EEP (R29)
               before a restart after its EOF
   eco_cut     LINK_CTRL write among four           one EEP or none, as for a restart, and a frame
               back-to-back frames of each VC       of the VC seen cut at the far end
   eco_resets  two LINK_CTRL writes in a row, VCs   LINK_INITS 2, F at RUN as for one reset, one
               0 to 4 full and 5 to 9 open at the   EEP each
               payload
   eco_resets  a packet begun after one link reset  two EEPs on every VC
               and cut by the next
   eco_resets  return to REQUEST after 4096 cycles  one EEP on every VC
               in ACKNOWLEDGE after a link reset
   eco_resets  far end restart while the EEPs of    one EEP on every VC, four credits at the end
               full VCs are committed one every
               second cycle, at offsets that meet
               a commit in its own cycle
   eco_resets  core reset 0 to 12 cycles after a    one EEP on every VC, from the buffer or the
               link reset, once with stalled VCs    model side
   eco_resets  LINK_CTRL write in a core reset and  the first refused with the error flag,
               right after it                       LINK_INITS 1, one EEP on every VC from the
                                                    model side
   eco_resets  model reset before a link reset,     no EEP and no word of the cut packets, the
               and after one with stalled VCs       next packets whole
   ==========  ===================================  ==============================================

All twelve runs pass on the patched RTL, and in sign-off's gate-level
check on the patched synthesis and on the routed ECO netlist. Coverage
reaches every line and branch with the five exclusions of the base. The
mutant check draws the base's mutants from the patched RTL and leaves the
base's survivors (section 16), and the workload figures are the base's.
eco_eep fails on the base RTL (``make eco-bench-bad``), on merged packets,
lost acknowledged words and first FCTs that count the EEP's slot.

16. Verification
================

The reference model and this specification come before the RTL. The
self-checking testbench is written from this specification, and its
workload run prints the figures below, which the sign-off limits bound.

.. table:: Workload figures

   ===============================  ==============================================================  =========
   Figure                           Meaning                                                         Bound
   ===============================  ==============================================================  =========
   tx_lane_words_per_kcycle         words on lane_out that are not IDLE per 1000 core cycles, over  937 min
                                    1024 cycles from the first SOF of the transmit workload below,
                                    with receive traffic running
   rx_lane_words_per_kcycle         accepted words on lane_in that are not IDLE per 1000 core       937 min
                                    cycles, over 1024 cycles of back-to-back 64-word frames
                                    against full initial credits
   turnaround_cycles                largest count of cycles from an FCT, ACK or NACK at lane_in to  8 max
                                    the SOF of the frame it releases at lane_out (section 12.1)
   ===============================  ==============================================================  =========

Both windows are 1024 cycles at every NUM_VC of the accepted range. The
receive window holds because the far end's initial credits cover 4 x NUM_VC
frames of 66 lane words, 1,584 words at NUM_VC = 6 against the 960 that
1024 cycles carry. The transmit window holds for this workload: before the
credits are granted, each VC's first slot holds a closed 64-word frame and
its second slot a 48-word packet, and the model side then offers twelve
6-word packets on every VC, one word a model cycle, to the VCs with
readiness high in turn. The first of these words takes the second slot to
49 words and lowers the VC's readiness (section 9.3). That slot holds a
packet end, so it closes when the first slot is freed, and each VC buffers
117 lane words. The table below gives the cycles that these frames cover at
15 words in 16. Below NUM_VC = 9 the frames that the model side's words
fill carry the rest of the window, and at NUM_VC = 6, the tightest case,
lane_out stays busy for 1,035 cycles from the first SOF (run record r20).

.. table:: Transmit cycles covered by buffered frames

   ======  ==========  ======  ===================
   NUM_VC  Lane words  Cycles  First slots alone
   ======  ==========  ======  ===================
   6       702         749     396 words, 422
   7       819         874     462 words, 493
   8       936         998     528 words, 563
   9       1,053       1,123   594 words, 634
   10      1,170       1,248   660 words, 704
   ======  ==========  ======  ===================

A second slot that holds no packet end closes only at its 64th word, which
the model side can bring no sooner than 15 model cycles after the first
slot is freed, since its readiness fell at 49 words. With such slots only
the first slots are buffered (last column), and the figure depends on the
order in which the model side serves the VCs. In trials at NUM_VC = 6 it
was 792 with the VCs served in turn and 665 with one VC at a time (run
record r20).

The bench also asserts that lane_out is never IDLE while a frame is
eligible, and prints the frame-word and token counts beside the figures.

17. Protocol model check
========================

The retry, credit and link-initialisation rules of sections 5 to 7 are
model-checked in Murphi (``make model``, outside CI). The retry and credit
model holds one transmitter and one receiver with lanes that lose or corrupt
words, at 1 VC, 2 receive slots, a window of 2 and sequence numbers modulo 4.
It checks credit ownership, data and order of committed frames, and that
every VC can still deliver from every reachable state, with FCT loss and the
refresh. The link model holds two nodes with link resets on either end at
any time. Two VCs and the cycle timing (turnaround, pacing, replay-buffer
ports) are left out; the first went past 100 million states.

The retry and credit rules showed no fault at these sizes. The link model
found the two faults of the first state machine that section 5 now closes
with the hold-off and the last acknowledge. Each counterexample is a
directed test of the bench's reset_link run. The model fixed these points,
which this specification now states: an INIT request in ACKNOWLEDGE is
ignored; pending ACKs coalesce and an FCT's count is read when it is sent;
and a duplicate is acknowledged even on a full VC.

The bench has nine runs: workload, retry, qos, schedule, ring and each reset
alone (core, model, ring, link). On the RTL of release 1.3 the sign-off
mutant check catches 28 of the 30 mutants drawn over all modules and 18 of
the 20 drawn in control logic on the base, and 29 of 30 and 18 of 20 on the
ECO revision. Four survivors are left on the base and three on the ECO
revision, and none changes an output that the specification constrains.
The core end's address capture reads an address that the ring end holds
stable for the whole request. A core end acknowledge without reset only
delays the first access after a core reset, which the collision table
allows. The inverted release condition of a transmit head pointer moves
the head only while a VC has at most one closed slot, where either head
value selects the same slot: both slots of a VC are never closed at once,
because a VC's transmit readiness falls while its open slot has fewer than
16 words left and the other slot is in use (section 10.1). The register
file's check of SLOT_LEN for 0, stuck at 0, passes a length of 0 to the
arbiter, which takes 0 as 1 itself, and the ECO level's check proves it
equivalent. The core end acknowledge and the transmit head mutants were
traced through all nine runs with the mutant applied on the RTL of release 1.1,
which passed unchanged, and have not been traced again since.
