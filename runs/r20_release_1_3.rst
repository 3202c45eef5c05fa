..
   ==========================================================================
   r20_release_1_3.rst : frame tracker idle until RUN, release 1.3
   ==========================================================================

==============================================================
r20: frame tracker idle until RUN, base and ECO laid out again
==============================================================

1. Why
======

The mend of release 1.2 for the first run of words outside a frame after
link initialisation left one case of the same cause, at the ports of both
revisions. When the far end started a frame before the block's INIT
request reached it and cut that frame on leaving RUN, its SOF reached
lane_in while the block was in REQUEST. A link restart set rx_framer's
frame tracker idle, but a SOF in any later cycle set it open again, since
the decoder does not gate SOF by link_run. The link then entered RUN with
the tracker open. The first run of words outside a frame was taken as
frame data, and its EOF ended a frame that rx_accept did not hold live
(its SOF came before RUN), so BAD_FRAMES did not count the run and no NACK
was sent. The far end then waits for its replay timer. The same holds
after a core reset, since the far end goes on sending in RUN until the
block's first INIT request reaches it.

2. Change
=========

The frame tracker stays idle while link_run is low (commit 5526d17,
specification section 4.2), so its state on entering RUN depends on
nothing received before RUN. No other unit changed, and the ECO patches
apply as before; eco/bench.patch was regenerated for the new line numbers
of the bench, with the same lines.

3. Tests
========

reset_link gained five cases: a cut frame (SOF and 3 to 39 data words)
reaches lane_in while the block is not in RUN after a LINK_CTRL write, a
far-end restart or a core reset, and in RUN the far end then sends data
words, an EOF alone, or data words and their EOF. Every case of words
outside a frame after a restart, the six of release 1.2 included, now also
checks that NACK(255) reaches lane_out 7 or 8 cycles after the run's first
word. The bench's watchdog went from 2 to 3 ms of simulated time, since
reset_link now ends at 1.96 ms.

On the RTL of release 1.2 the five new cases fail on both revisions, two
lines each:

.. code-block:: text

   LINK_CTRL write, 4 words before RUN, 2 after it: no NACK at lane_out
     within 60 cycles of the first word outside a frame
   LINK_CTRL write, 4 words before RUN, 2 after it: the first run outside a
     frame in RUN gave BAD_FRAMES 0 and NACKS_TX 0; a framing error counts
     once and is answered with a NACK

With the mend every case prints "NACK(255) 7 cycles after the first word
outside a frame" and reset_link passes on both revisions. Sign-off's bench
(lock, design and bench checks alone, on the working tree of 5526d17)
passed 14 of 14 on the base and 17 of 17 on the ECO revision, with 937
lane words a kcycle each way and a turnaround of 7 cycles.

4. Transmit window trials
=========================

Section 16 of the specification states the transmit workload and the
cycles that buffered frames cover at each NUM_VC. The figures there were
checked in trial copies of the bench at NUM_VC 6 to 10 (bench and block
parameter from a define, two of the qos run's order checks written for ten
VCs left out, an IDLE monitor added on lane_out), on the ECO revision of
release 1.2, and at NUM_VC 6 again on that of 1.3, with the same results.
Each cell gives tx_lane_words_per_kcycle and the first cycle after the
first SOF with IDLE on lane_out ("none": no IDLE up to cycle 1,190).

.. table:: Transmit trials

   ==========================================  ==========  =========  ==========  ==========  ==========
   Workload                                    NUM_VC 6    7          8           9           10
   ==========================================  ==========  =========  ==========  ==========  ==========
   the bench's workload                        937, 1035   937, none  937, none   937, none   937, none
   the bench's slots, no model words after     699, 758    812, 884   925, 1011   937, 1139   937, none
   second slot without a packet end, the VCs   792, 718    921, 936   937, 1078   937, none   937, none
   served in turn
   second slot without a packet end, one VC    665, 574    728, 646   792, 790    856, 861    918, 935
   at a time
   ==========================================  ==========  =========  ==========  ==========  ==========

In the last two rows each VC's first slot holds a 64-word frame and its
second slot the data words of a 300-word packet up to the fall of its
readiness (49 words), and the model side then sends the rest of those
packets. The receive figure was 937 in every trial. At NUM_VC 6 and 7 the
whole workload run still fails its full-window turnaround case, which
needs 8 VCs (run record r19).

5. Runs
=======

Commit fd57b10, with an empty HOME and the flow at 8 threads (the ECO
stage at 4), on a clean clone: ``make signoff RECORD=1``, both levels from
synthesis in one run. Its RTL, layout scripts and constraints are those of
5526d17; fd57b10 adds the documents and the crossing list of section 6.
A first run on 5b02c3f stopped at sign-off's crossings check, and its
end was not read.

6. Results
==========

The first ``make signoff``, on 5b02c3f, failed sign-off's crossings check
on both levels with 12 of 13 items: the down FIFO's storage now also
reaches the ECO's pending-EEP flag of the model FIFOs, through a path that
the qualified crossing of that storage did not list. The flag takes a
word's packet end only when the word is popped, as the open-packet flag
does, so fd57b10 adds it to that crossing's list with the reason on both
levels, and the crossings check alone then passed 13 of 13 on both. A
second run, on fd57b10, recorded the base's figures in runs/signoff.csv,
equal to those below, and its end was not read.

The run on fd57b10 ended both levels' sign-off as in releases 1.1 and
1.2, on Magic's wait alone:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 8122 s
   SIGNOFF OPEN carme_lsa (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  drc          2 of 3 items passed, 8118 s
   SIGNOFF OPEN carme_lsa_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Magic's item reads "magic had not finished after 120 minutes" on both.
The KLayout deck and its density rules left no marker on either level
(main.lyrdb and density.lyrdb of each level's drc folder, read here), and
LVS passed its 10 items on both. The whole ``make signoff`` took 174
minutes and ended with "signoff: 29 passed, 0 failed", its steps being
the views, each level's sign-off run, and the base's 9 and the ECO's 14
own checks, all passed:

.. code-block:: text

   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)   (base and ECO)
   scan_shift: PASS, 16 chains of 9437 flops, 3816 shift cycles, 5 patterns                    (base)
   scan_shift: PASS, 16 chains of 9366 flops, 3822 shift cycles, 5 patterns                    (ECO)
   four_state: PASS, 11524 checks of control outputs, all known                                (base and ECO)
   crossing: PASS, 82 trials without a stale word                                              (base)
   clock report: passed                                                                        (base and ECO)
   floorplan check: passed                                                                     (base and ECO)
   eco_frozen: 9 macros as in the base
   eco_frozen: 148751 supply shapes and vias as in the base

runs/signoff.csv holds the figures that this run recorded. Bench,
coverage and mutants ran on the bench of fd57b10:

.. code-block:: text

   carme_lsa      bench 14 of 14, coverage 1374 of 1374 lines and 540 of 540
                  branches, mutants 28 of 30 and 18 of 20, gatesim 18 of 18
   carme_lsa_eco  bench 17 of 17, coverage 1397 of 1397 lines and 544 of 544
                  branches, mutants 29 of 30 and 18 of 20, gatesim 24 of 24

The mutants are drawn again for each RTL, and this draw holds one change
that release 1.2's did not: ``slot_len == 16'd0`` stuck at 0 in
rtl/reg_file.sv, which lets a SLOT_LEN of 0 reach the arbiter. The
arbiter, the only reader of cfg_slot_len, takes 0 as 1 itself (the
exclusion of its coverage), so the mutant changes no port. Sign-off's
mutant check proved it equivalent on the ECO level and left it undecided
as a survivor on the base. The other survivors are those of release 1.2
(specification, section 16).

The table below compares sign-off's figures of release 1.2 (r19) and of
this run.

.. table:: Sign-off figures, release 1.2 against 1.3

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Base 1.2    Base 1.3    ECO 1.2     ECO 1.3
   ===============================  ==========  ==========  ==========  ==========
   Setup, func, ss                  +1.731 ns   +1.592 ns   +1.731 ns   +1.592 ns
   Setup, func, tt                  +3.615 ns   +3.310 ns   +3.615 ns   +3.311 ns
   Setup, func, ff                  +4.129 ns   +3.920 ns   +4.129 ns   +3.921 ns
   Setup, shift, ss                 +5.364 ns   +5.031 ns   +5.364 ns   +5.031 ns
   Hold, both modes, ss             +0.427 ns   +0.421 ns   +0.427 ns   +0.421 ns
   Hold, both modes, tt             +0.166 ns   +0.183 ns   +0.166 ns   +0.183 ns
   Hold, both modes, ff             +0.083 ns   +0.091 ns   +0.083 ns   +0.091 ns
   Setup and hold TNS               0           0           0           0
   Power, workload                  133.3 mW    133.5 mW    132.8 mW    133.0 mW
   of it macros                     92.5 mW     92.5 mW     92.4 mW     92.4 mW
   of it clock network              15.6 mW     15.3 mW     15.5 mW     15.3 mW
   of it sequential                 17.8 mW     17.8 mW     17.5 mW     17.5 mW
   of it combinational              7.4 mW      7.9 mW      7.4 mW      7.8 mW
   Static IR drop, VDD              0.42%       0.42%       0.42%       0.42%
   Clock slew at tt, worst          130 ps      124 ps      130 ps      124 ps
   core_clk arrival at ss, mean     4.702 ns    4.782 ns    4.704 ns    4.780 ns
   Synthesized cells                38,857      38,960      38,344      39,253
   Placed cells                     59,313      60,145      59,590      60,420
   Utilization, routed              47.7%       47.8%       47.7%       47.8%
   ===============================  ==========  ==========  ==========  ==========

Synthesis gives 103 cells more than for release 1.2 for the change of one
condition, so placement, clock tree and routing differ throughout. The
ECO revision's synthesized cells are those of a whole synthesis of its
patched RTL, which sign-off's gate-level checks read, and its layout is the
splice of section 8. The worst
setup path at ss has 0.139 ns less slack and still 1.59 ns to spare, and
hold at ff rises by 0.008 ns.

7. Clock trees
==============

From the project's clock report on the routed base, before (release 1.2,
r19) and after (this run). Registers count every register clock pin of
the clock, the 63 latches and 18 macro pins aside.

.. table:: core_clk before and after

   ==============================  =====================  =====================
   Figure                          Base 1.2               Base 1.3
   ==============================  =====================  =====================
   Registers                       8,949                  8,949
   Clock buffers, core_clk         1,012                  1,134
   Tree wire                       291.9 mm               294.2 mm
   Mean insertion, ss / tt / ff    4.569 / 2.518 /        4.619 / 2.543 /
                                   1.676 ns               1.691 ns
   Skew, ss / tt / ff              0.336 / 0.198 /        0.401 / 0.226 /
                                   0.140 ns               0.150 ns
   Worst register clock slew,      0.227 / 0.140 /        0.212 / 0.132 /
   ss / tt / ff                    0.102 ns               0.097 ns
   Macro clock pins against the    -0.087 to +0.136 ns    -0.167 to +0.110 ns
   registers' mean, ss
   ==============================  =====================  =====================

Each read clock pin lies within 0.2 ns of its capture registers at every
corner (worst RX4 clk1, +0.116 ns at ss), and the write clock pins lie
from -0.062 (RX2) to +0.219 ns (RX0) at ss. model_clk has 48 buffers and
ring_clk 8. Skew at ss rose by 0.065 ns with the new placement; sign-off's
clocks check passes on both levels.

8. ECO revision
===============

The ECO stage on the routed base of this run, from ``make eco-report``
on a build of the same commit at the same thread counts:

.. code-block:: text

   Kind                       Added  Removed
   buffers and inverters        329      104
   logic gates                  221      184
   registers                     11       82
   ties                          84        0
   total                        645      370

   cells of the base resized      0
   cells of the base replaced     0
   cells of the base moved        0 (limit 300)

Sign-off's frozen check counts 645 cells added, 370 removed, none resized
or moved, and 1,583 nets rerouted (release 1.2: 623, 346, 0, 0 and
1,488). The ECO's setup at ss and hold at every corner equal the base's
to the picosecond, and its setup at tt and ff is about 0.001 ns higher.

9. Continuous integration
=========================

``.ci/run`` on a clean clone of 89dadb5, with an empty HOME and nothing
else running, took 720 s (12 minutes), 11 of 11 steps passed. A run on a
clean clone of f88ba16, beside the sign-off run on 5b02c3f, took 13
minutes 27 seconds, 11 of 11 passed.

10. Not done
============

- No level reaches SIGNOFF PASS, since Magic's whole-layout run cannot
  finish (signoff/pending, 'tool:'). It was tried again on both levels
  with sign-off 1.6d and again had not finished after 120 minutes.
- The release runs of 1.3 (``signoff run --release``) were not made.
- The bench runs at NUM_VC 10 alone; the transmit trials of section 4
  ran in trial copies, which are not part of the project.
- The mutant of rtl/reg_file.sv above survives on the base, undecided by
  sign-off's prover there. It gets no test, since it changes no port.
  The two ring core end survivors and the transmit head survivor were
  traced with their mutants on the RTL of release 1.1 only.
- In the bench, each cut frame's SOF reaches lane_in while the block is
  in REQUEST, in the far end's hold-off, and not at a fixed 0 to 5 cycles
  after the LINK_CTRL write.
