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

Each test of the four defects fails on the RTL of release 1.1 and passes
on the mended RTL, on both revisions. The bench keeps its nine runs (twelve in the ECO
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
Sign-off's function checks of the final bench then caught 29 of 30 and 18
of 20 (section 6); the three survivors left are described in section 16
of the specification.

At NUM_VC 6 and 7 the workload run's turnaround case with a full replay
window fails with "no frame released": it sends one frame a VC to fill the
window of 8, which fewer than 8 VCs cannot do. The bench runs at NUM_VC
10 only, since a sign-off bench overrides no parameter, so this is a limit
of that case, found in a trial copy and not mended.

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

5. Runs
=======

Commit 90c43e6, with an empty HOME and the flow at 8 threads (the ECO
stage at 4), on a clean clone: ``make signoff RECORD=1``, both levels from
synthesis in one run. CI and the bench jobs of the mutant tests shared
the machine in its first hour, and no process of it was ended. Its RTL, layout
scripts and constraints are those of fd2c372; the three bench cases of
the mutant tests came after it. Sign-off's function checks (lock, design,
bench, coverage, mutants and gatesim) then ran on both levels of the
final bench, on copies of that run's synthesized and routed netlists.

6. Results
==========

The run ended both levels' sign-off as the two before it, on Magic's wait
alone:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 7959 s
           error run: magic had not finished after 120 minutes
   SIGNOFF OPEN carme_lsa (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  drc          2 of 3 items passed, 7907 s
           error run: magic had not finished after 120 minutes
   SIGNOFF OPEN carme_lsa_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

In both runs the KLayout deck and its density rules left no marker
(main.lyrdb and density.lyrdb of each level's drc folder, read here), and
LVS passed its 10 items. The whole
``make signoff`` took 162 minutes and ended with "signoff: 29 passed, 0
failed", its steps being the views, each level's sign-off run and the
base's 9 and the ECO's 14 own checks, all passed:

.. code-block:: text

   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)   (base and ECO)
   scan_shift: PASS, 16 chains of 9437 flops, 3816 shift cycles, 5 patterns                    (base)
   scan_shift: PASS, 16 chains of 9366 flops, 3828 shift cycles, 5 patterns                    (ECO)
   four_state: PASS, 11524 checks of control outputs, all known                                (base and ECO)
   crossing: PASS, 82 trials without a stale word                                              (base)
   clock report: passed                                                                        (base and ECO)
   floorplan check: passed                                                                     (base and ECO)
   eco_frozen: 9 macros as in the base
   eco_frozen: 148751 supply shapes and vias as in the base

runs/signoff.csv holds the figures that this run recorded. Its mutant
check, on the bench of 90c43e6, caught 26 of 30 and 18 of 20 on both
levels, with coverage at 100% of lines and branches.

Sign-off's function checks of the final bench, on copies of this run's
netlists:

.. code-block:: text

   carme_lsa      bench 14 of 14, coverage 1374 of 1374 lines and 540 of 540
                  branches, mutants 29 of 30 and 18 of 20, gatesim 18 of 18
   carme_lsa_eco  bench 17 of 17, coverage 1397 of 1397 lines and 544 of 544
                  branches, mutants 29 of 30 and 18 of 20, gatesim 24 of 24

The table below compares sign-off's figures of release 1.1 (r18) and of
this run.

.. table:: Sign-off figures, release 1.1 against 1.2

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Base 1.1    Base 1.2    ECO 1.1     ECO 1.2
   ===============================  ==========  ==========  ==========  ==========
   Setup, func, ss                  +1.694 ns   +1.731 ns   +1.693 ns   +1.731 ns
   Setup, func, tt                  +3.600 ns   +3.615 ns   +3.601 ns   +3.615 ns
   Setup, func, ff                  +4.116 ns   +4.129 ns   +4.116 ns   +4.129 ns
   Setup, shift, ss                 +3.997 ns   +5.364 ns   +3.997 ns   +5.364 ns
   Hold, both modes, ss             +0.355 ns   +0.427 ns   +0.358 ns   +0.427 ns
   Hold, both modes, tt             +0.188 ns   +0.166 ns   +0.187 ns   +0.166 ns
   Hold, both modes, ff             +0.100 ns   +0.083 ns   +0.100 ns   +0.083 ns
   Setup and hold TNS               0           0           0           0
   Power, workload                  132.9 mW    133.3 mW    132.4 mW    132.8 mW
   of it macros                     92.5 mW     92.5 mW     92.4 mW     92.4 mW
   of it clock network              15.1 mW     15.6 mW     15.0 mW     15.5 mW
   of it sequential                 17.7 mW     17.8 mW     17.4 mW     17.5 mW
   of it combinational              7.6 mW      7.4 mW      7.5 mW      7.4 mW
   Static IR drop, VDD              0.42%       0.42%       0.42%       0.42%
   Clock slew at tt, worst          131 ps      130 ps      131 ps      130 ps
   core_clk arrival at ss, mean     4.870 ns    4.702 ns    4.870 ns    4.704 ns
   Synthesized cells                38,698      38,857      38,130      38,344
   Placed cells                     59,575      59,313      59,852      59,590
   Utilization, routed              47.7%       47.7%       47.7%       47.7%
   ===============================  ==========  ==========  ==========  ==========

The clock network gains 0.5 mW for the tree's new repeaters on wires over
800 um and the eleven feeds made clkbuf_16. Hold at ff falls by 0.017 ns
and stays above zero with the 0.05 ns uncertainty inside it.

7. Clock trees
==============

From the project's clock report on the routed base, before (release 1.1,
r18) and after (this run). Registers count every register clock pin of
the clock, the 63 latches and 18 macro pins aside.

.. table:: core_clk before and after

   ==============================  =====================  =====================
   Figure                          Base 1.1               Base 1.2
   ==============================  =====================  =====================
   Registers                       8,928                  8,949
   Clock buffers, core_clk         1,003                  1,012
   Tree wire                       292.9 mm               291.9 mm
   Mean insertion, ss / tt / ff    4.655 / 2.560 /        4.569 / 2.518 /
                                   1.697 ns               1.676 ns
   Skew, ss / tt / ff              0.465 / 0.257 /        0.336 / 0.198 /
                                   0.171 ns               0.140 ns
   Worst register clock slew,      0.228 / 0.141 /        0.227 / 0.140 /
   ss / tt / ff                    0.106 ns               0.102 ns
   Macro clock pins against the    -0.213 to +0.071 ns    -0.087 to +0.136 ns
   registers' mean, ss
   ==============================  =====================  =====================

Each read clock pin lies within 0.2 ns of its capture registers at every
corner (worst RX0 clk1, +0.104 ns at ss), and the write clock pins lie
from -0.100 (TX1) to +0.083 ns (RX1) at ss. model_clk has 32 buffers and
ring_clk 11. The bound on tree wires added buffers on the trunk and took
the skew at ss from 0.465 to 0.336 ns.

8. ECO revision
===============

The ECO stage on the routed base of this run, from ``make eco-report``:

.. code-block:: text

   Kind                       Added  Removed
   buffers and inverters        307       98
   logic gates                  223      166
   registers                     11       82
   ties                          82        0
   total                        623      346

   cells of the base resized      0
   cells of the base replaced     0
   cells of the base moved        0 (limit 300)

Sign-off's frozen check counts 623 cells added, 346 removed, none resized
or moved, and 1,488 nets rerouted (release 1.1: 629, 353, 0, 0 and
1,520). The ECO's setup and hold at every corner and mode equal the
base's to the picosecond, since no worst path passes through the edit.

9. Continuous integration
=========================

``.ci/run`` on a clean clone of b4b6f0b, with an empty HOME and nothing
else running, took 534 s (8 minutes 54 seconds), 11 of 11 steps passed.
On 85437c0, with the two sign-off runs of this record waiting on Magic
beside it, it took 513 s, 11 of 11 passed. The steps are those of release
1.1 with crossing-check and crossing-check-bad added to the ECO's lane. A
first run on a clean clone of 90c43e6, beside the flow of this record and
three bench jobs, took 20 minutes, 11 of 11 passed.

10. Not done
============

- No level reaches SIGNOFF PASS, since Magic's whole-layout run cannot
  finish (signoff/pending, 'tool:'). It was tried again on both levels
  with sign-off 1.6d and again had not finished after 120 minutes.
- The release runs of 1.2 (``signoff run --release``) were not made.
- The bench's three mutant cases came after the commit of ``make
  signoff``; on them sign-off's function checks ran again on both levels,
  not the layout checks, which they do not touch.
- The bench runs at NUM_VC 10 alone. In a trial copy at NUM_VC 6 (two of
  the qos run's order checks, written for ten VCs, taken out), the
  workload run gave 937 lane words a kcycle each way on the mended RTL,
  and failed its full-window turnaround case, which needs 8 VCs.
- The two ring core end survivors and the transmit head survivor were
  traced with their mutants on the RTL of release 1.1 only.
