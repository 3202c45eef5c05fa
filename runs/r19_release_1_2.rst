..
   ==========================================================================
   r19_release_1_2.rst : four defects mended, base and ECO laid out again
   ==========================================================================

=================================================================
r19: four defects mended, base and ECO laid out again, release 1.2
=================================================================

1. Why
======

Tests at the ports of both revisions, at NUM_VC 10 and 6, showed four
defects of the RTL of release 1.1, each against a rule of the interface
description or the specification:

- A frame right behind a bad frame on the same VC was refused as a credit
  error, with neither ACK nor NACK, although the far end held credit for
  it. The bad frame's abort reached the receive manager one cycle after its
  EOF and its free count one cycle later, while rx_accept decided the new
  frame's slot at its SOF from that count. The same held for the SOF that
  cuts a frame whose EOF was lost.
- A link reset while lane_out carried the last five to eight words of a
  first transmission lost the frame. tx_framer released the slot when the
  last word was read from the transmit macro, while the word still waited
  in the word queue for its EOF, and the reset cleared the queue. The
  continuation record also counted the frame as completed, so the VC's
  next packet went out flagged as a continuation and was discarded too.
- The first run of words outside a frame after link initialisation was not
  counted in BAD_FRAMES nor answered. A link restart put rx_framer's frame
  tracker into its discard state, which took the run for the tail of a
  discarded frame.
- A short core reset could reopen a FIFO half before the other half had
  cleared its pointers. The open-to-closed step of the model half changed
  its two crossing bits, closed and ready, on one edge, and a core sample
  that took closed new and ready old let the core half open while the model
  half was still closed. The core side then read 16 words that the payload
  had not sent after the reset.

2. Changes
==========

Each defect is mended at its cause (specification, sections 2.2, 4.2, 5.1,
9.2 and 9.3). The slot of a frame aborted in the current cycle counts as
free at the SOF. A first transmission frees its slot in the cycle after
its EOF is loaded for lane_out, its VC, slot and packet-end state carried
through the word queue, and a cut frame stays taken, so the link reset's
cancel returns it to closed with the VC's head on it. The frame tracker goes
idle at a link restart and takes words outside a frame only while the link
runs. Each FIFO half steps through four port states, OPEN, CLOSING, CLOSED
and ZEROED (01, 00, 10, 11), one bit a step.

The crossing's unit testbench then found a fault that the released RTL has
as well: a model reset and a core reset 180 to 188 ns later (180 to 226 ns
with the first form of the mend) let the model half open on a sample from
before the core reset, be cut by the peer-in-reset flag, and wait in CLOSED
for a core half that had reopened and stayed open. No word crossed again.
An open half now also closes when it sees the other half CLOSING or
CLOSED.

A review of the changed sections against the requirements found two
serious and four minor faults in the text, rows R39 to R44 of the design
review, all closed in the specification.

.. table:: Commits of release 1.2

   =========  ==================================================================
   Commit     Change
   =========  ==================================================================
   88847ae    rx_accept: the aborted frame's slot is free for the next SOF
   140a273    rx_framer: the first run outside a frame after RUN is counted
   b7c1a06    tx_framer: the slot is freed after the EOF of its first
              transmission
   33557c7    model_fifo_half: two-bit port state, one bit a step
   9572c33    model_fifo_half: an open half follows its peer's close;
              RTL freeze
   cebfe5e,   the crossing's unit testbench, its bad inputs, crossing-check
   b9f7218    in CI and in make signoff
   88bccc1    bench: the three receive and transmit defects
   654b8be,   bench: three tests for mutants that survived the new RTL
   1f23b98,
   c63a45e
   279ca0e    layout: tree wires of at most 800 um, copied leaves' feeds
              sized, routed repair's extra rounds, met2 adjustment 0.22
   fd2c372    base freeze
   =========  ==================================================================

3. Tests
========

Each new test fails on the RTL of release 1.1 and passes on the mended
RTL, on both revisions. The bench keeps its nine runs (twelve in the ECO
revision), and the new cases run at the end of retry, reset_link and
reset_model. Lines that they print on the RTL of release 1.1:

.. code-block:: text

   frame on VC 0 behind a frame without data, 0 IDLE between: refused for
     want of a slot while the far end held credit for the VC, CREDIT_ERR 1
   restart after word 59 of frame 0 of a 64-word packet on VC 9: the first
     frame of the VC after it has 5 words and flag 0; a first transmission
     cut by a link reset is sent again whole, here 64 words with flag 0
   LINK_CTRL write, 2 words before RUN, 2 after it: the first run outside a
     frame in RUN gave BAD_FRAMES 0 and NACKS_TX 0; a framing error counts
     once and is answered with a NACK
   crossing: FAIL, 3 of 82 trials, first core reset 20 ns at 1 ns, split
     sample high bit new at change 1: 16 stale words popped at the core side

The defect-1 case covers a frame without data and a bad CRC at 0 to 2
IDLE words, and the lost-EOF form at 0 to 11; the defect-2 case cuts 64-word
frames after words 56 to 61 in three packet layouts and 8-word frames after
words 1 to 5, and checks the resent frame's length and flag and every
packet at the far end's model side; the defect-3 case restarts the link
from the far end, by a LINK_CTRL write and by a core reset. The crossing's
unit testbench (``make crossing-check``) forces one split sample of the
other half's port state in each bit order after 20 ns core and model
resets, runs resets of 5 to 300 ns at three phases, and a second reset
100 to 300 ns after a first in both orders: 82 trials. Its bad inputs, a
half that closes in one two-bit step and an open half that follows only
the peer-in-reset flag, fail.

The workload figures stay at 937 lane words a kcycle each way. The worst
turnaround is now 7 cycles, in the case of an ACK with a full replay
window: the later slot release moves the model side's refills, and with
them the phase of the pacing gap, which now falls in the cycle before the
SOF (specification, section 4.3); the bound is 8.

Sign-off's mutant check on the mended RTL first caught 26 of 30 mutants
over all modules and 18 of 20 in control logic, and three of its survivors
got tests. tx_framer's eof_first_q stuck at 1 frees slot 0 of a VC at a
replay's EOF: a retry case now replays a frame while the next frame of its
VC waits in slot 0 without credit. The model half's status synchronizer
without reset, a survivor since release 1.0, raises model_in_ready on the
seventh model_clk edge after the reset pin rises instead of the eighth that
section 2.2 gives: reset_model now checks that edge at five phases and two
pulse widths. A constant bit inverted in one word's compare of the replay
buffer's side array gives a replayed word of slot 0 the side bit of the
word four places away: a retry case now replays frames with sequence
numbers 0 mod 8 whose side bits change every four words, and compares
each replayed word with its first transmission; the earlier runs caught
that mutant at 4 of the 64 word positions, the new case at all 64. Each
case fails with its mutant applied in a scratch copy and passes without.
The check then caught 29 of 30 and 18 of 20 (``make signoff-ci`` on the
merged bench); the three survivors left are described in section 16 of
the specification.

At NUM_VC 6 and 7 the workload run's turnaround case with a full replay
window fails with "no frame released": it sends one frame a VC to fill the
window of 8, which fewer than 8 VCs cannot do. The bench runs at NUM_VC
10 only, as sign-off requires, so this is a limit of that case, found in a
trial copy and not mended.

4. Layouts on the way
=====================

The mended RTL laid out with the scripts of release 1.1 passed sign-off's
slack, clocks, power, ir, equiv, rtl, structure and crossings checks, and
failed its electrical check on 21 pins over the 0.5 ns slew limit at ss:

.. code-block:: text

   clkbuf_spare_16/A                       0.500000    0.551565   -0.051565 (VIOLATED)
   clkbuf_read_7/A                         0.500000    0.551560   -0.051560 (VIOLATED)
   clkbuf_9_13__f_core_clk/X               0.500000    0.551391   -0.051391 (VIOLATED)
   ANTENNA_60/DIODE                        0.500000    0.536932   -0.036932 (VIOLATED)
   u_pass_bus_pipe.stage1_data[62]$_DFF_P_/D    0.500000    0.536798   -0.036798 (VIOLATED)
   clkbuf_4_4_0_core_clk/A                 0.500000    0.529111   -0.029111 (VIOLATED)
   clkbuf_3_2_0_core_clk/X                 0.500000    0.504482   -0.004482 (VIOLATED)

A clkbuf_4 of the tree fed a leaf buffer, three read-leaf copies and two
spare-leaf copies, all clkbuf_16, which were hung on its net after the tree
had sized it. A clkbuf_16 drove two level-4 buffers 1.7 mm away. A
passing-bus clkbuf_4 stood behind ten diodes that the router's antenna cure
had added, and the routed repair had stopped after a first pass that made
more nets miss than it mended. The tree builder now keeps its wires to
800 um, the driver of every net that feeds a copied leaf becomes a
clkbuf_16 once the spares are placed (25 nets, 11 drivers), and the routed
repair takes its extra rounds. The new tree then left one vertical met2
edge in a logic cluster at (842, 1960) um one track over the global
router's adjusted capacity, with free tracks under it, which stops the
flow; met2 now holds back 22% of its tracks instead of 25%. On that layout
sign-off's electrical, slack and clocks checks passed: setup +1.731 ns,
hold +0.083 ns.

@@RESULTS@@
