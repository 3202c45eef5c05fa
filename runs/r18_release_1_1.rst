..
   ==========================================================================
   r18_release_1_1.rst : gated SRAM port clocks, spare cells, the ECO rebuilt
   ==========================================================================

=========================================================================
r18: gated SRAM port clocks, spare cells and the ECO rebuilt, release 1.1
=========================================================================

1. Why
======

Sign-off's workload power of release 1.0 was 170.1 mW against the goal of
140 mW that the limits of both levels now hold (run record r17). Of it,
90 mW is the 10 mW taken for each of the nine SRAMs, and 41.6 mW of the
80.1 mW from Liberty is the SRAM clock pins, 4.6 mW a macro, since every
port was clocked on every edge of core_clk whether selected or not. The
base also held no spare cells, so a change after masks would have needed
every layer, and its two hard ECO rooms lay 150 to 450 um from the
registers that the ECO drives, which cost the ECO 1.39 ns of setup at ss.
Release 1.1 respins the base with a clock gate on each SRAM port
(specification, section 14.2) and 54 spare cell groups (section 13.6),
without the rooms, and rebuilds the ECO revision on it (section 15.4).

2. Review and changes
=====================

The specification took both changes first, and a fresh review of it
against the requirements found seven faults, R32 to R38 of the design
review, four of them serious: a port left selected after its last access
(fixed by a closing edge in the cycle after each access), an unclocked
spare flip-flop, spares shared by density alone leaving logic 753 um from
a spare NAND2, and a dont_touch that neither the floorplan check nor the
ECO held. Each is fixed in the plan, with the test or run that covers it
listed in the design review.

.. table:: Commits of release 1.1

   =========  ==================================================================
   Commit     Change
   =========  ==================================================================
   fccc020    the locked limits, with the bench as released and the power goal
   c1c8240    specification: port clock gates (14.2), spare cells (13.6)
   dee42fd    review rows R32 to R38, specification fixed
   887649b    RTL: rtl/sram_512x32.sv gates clk0 and clk1, rtl/vc_buffers.sv
              and rtl/retry_ctrl.sv pass reset and scan_en to it; RTL freeze
   661f56b    CI in three lanes
   66d65d3    layout: gates beside their macros as register-tree sinks, spare
              groups, their checks and bad inputs
   1c711be    ECO on the new base: no rooms, new cells beside their logic
   bc495c4    the ECO's bad equivalence input must be refuted
   d9279bf    layout: spares after the tree's repair, own spare leaves on
              clkbuf_16, routed repair at a 20% slew margin; base freeze
   =========  ==================================================================

3. Layouts on the way
=====================

A first layout of the gates, with no spares and the tree builder's own
handling of the gates, gave 131.1 mW of workload power and 0.42% of static
drop. Taking the gates off the tree and hanging each on the net that feeds
its nearest leaf buffer made the tree builder build a tree 15 to 20 levels
deep, 6.4 ns at ss, with four macro pins more than 0.2 ns from their
capture registers and overflow at two macro corners, so the gates stay
sinks of the register tree (specification, section 14).

The layouts of commit 66d65d3 and of its successor without the rooms
failed two of the project's checks and two of sign-off's:

- The spare groups, placed before the tree's timing repair, missed the 20
  repeaters that repair then put on the scan-in net along the south edge,
  up to 2.8 mm long: the routed floorplan check found two cells 508 um
  from a spare NAND2 and four 514 um from a spare flip-flop. The groups are
  now placed after that repair. Two repeaters at the north edge were then
  409 um from the nearest spare flip-flop, since the flip-flops of the
  groups there stood beside leaf buffers up to 100 um from their groups,
  so a group now keeps its flip-flop where that closes the reach (one
  group in this layout).
- A spare flip-flop with no leaf within 100 um got a copy of the nearest
  leaf buffer, a clkbuf_4, over 609 um of wire: 236 ps of clock slew at
  tt in sign-off's clocks check, against 150. Such leaves are now driven
  by a clkbuf_16.
- With a 10% slew margin in the routed repair, a buf_2 on a 390 um
  passing-bus net read 0.061 pF in the flow and 0.067 pF in sign-off's
  extraction, and sign-off's electrical check found 0.533 ns against
  0.5. The margin is now 20%.
- The clock report held both clock pins of each macro to 0.2 ns of its
  read-capture registers, and RX3's clk0 lagged them by 0.236 to 0.261 ns
  at ss in these layouts. Port 0 only writes: dout0 is unread, so clk0
  times no read and the half-cycle budget of section 14.2 does not apply
  to it. The report now holds clk1 to the limit and lists clk0's lag;
  clk0's inputs are timed against the gated edge by sign-off's setup and
  hold, which pass. The clk1 limit failed the report at 0.2 ns on no
  layout of this record; run with CLOCK_PORT_LIMIT=0.05 on the layout
  below it fails on six clk1 pins at ss or tt (worst TX0 clk1, +0.181 ns at
  ss) and on no clk0 pin.

4. The RTL's bad input
======================

With the closing register taken out of the write enable (wr_en alone
enabling u_wr_gate), three bench runs of sign-off's bench check failed on
the assertion wr_closes, as review row R32 asks. The RTL of commit
887649b passes all 14 bench runs of the locked bench with wr_closes and
rd_closes in each.

5. Runs
=======

Commit d9279bf, with an empty HOME and the flow at 8 threads (the ECO
stage at 4):

- ``make signoff RECORD=1`` on a clean clone: both levels from
  synthesis, in one run. Its ECO level's sign-off process was ended by the
  kernel within its first hour, for want of memory: a rebuild of release
  1.0 and the ECO's own checks of a second build shared the machine with
  the two sign-off runs. Every other step of the run went on.
- ``make eco-signoff-run RECORD=1`` in the same checkout and build folder,
  started at once: the ECO level's sign-off run again, alone of its kind.
- ``make eco-checks`` on a second build of the same commit, beside them.
- A clean clone of 419c4b7 (release 1.0), built again, with sign-off's
  power, ir, slack and clocks checks on both levels: every figure equals
  r17's (170.09 and 169.72 mW, +1.8106 and +0.42533 ns of setup at ss,
  +0.10296 ns of hold). These give the "before" columns below.

Two Magic processes of ended sign-off runs outlived them and were
stopped. The release runs of 1.1 were not made: each takes over two hours
with Magic's 120-minute wait, and two whole sign-off runs are what the
machine's memory holds at a time.

6. Results
==========

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 8506 s
           error run: magic had not finished after 120 minutes
   SIGNOFF OPEN carme_lsa (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The ECO level's sign-off run of ``make signoff`` ended at the kernel's
kill after every check but drc and lvs had passed; its run again by
``make eco-signoff-run RECORD=1`` took 141 minutes:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 8433 s
           error run: magic had not finished after 120 minutes
   SIGNOFF OPEN carme_lsa_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

In both runs the KLayout deck and its density rules, which the drc check
runs beside Magic, left no marker (main.lyrdb and density.lyrdb of each
level's drc folder, read here), and LVS passed its 10 items.

The base's own checks (7) and the ECO's (14), all from ``make signoff``,
passed:

.. code-block:: text

   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)   (base and ECO)
   scan_shift: PASS, 16 chains of 9416 flops, 3804 shift cycles, 5 patterns                    (base)
   scan_shift: PASS, 16 chains of 9345 flops, 3804 shift cycles, 5 patterns                    (ECO)
   four_state: PASS, 11524 checks of control outputs, all known                                (base and ECO)
   clock report: passed                                                                        (base and ECO)
   floorplan check: passed                                                                     (base and ECO)
   eco_frozen: 9 macros as in the base
   eco_frozen: 148751 supply shapes and vias as in the base

Sign-off's figures, before (release 1.0, r17, and its rebuild above) and
after (release 1.1):

.. table:: Sign-off figures, release 1.0 against 1.1

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Base 1.0    Base 1.1    ECO 1.0     ECO 1.1
   ===============================  ==========  ==========  ==========  ==========
   Setup, func, ss                  +1.811 ns   +1.694 ns   +0.425 ns   +1.693 ns
   Setup, func, tt                  +3.554 ns   +3.600 ns   +3.553 ns   +3.601 ns
   Setup, func, ff                  +4.067 ns   +4.116 ns   +4.066 ns   +4.116 ns
   Setup, shift, ss                 +5.054 ns   +3.997 ns   +5.054 ns   +3.997 ns
   Setup, shift, tt                 +8.506 ns   +7.961 ns   +8.506 ns   +7.961 ns
   Setup, shift, ff                 +9.867 ns   +9.699 ns   +9.867 ns   +9.699 ns
   Hold, both modes, ss             +0.445 ns   +0.355 ns   +0.445 ns   +0.358 ns
   Hold, both modes, tt             +0.209 ns   +0.188 ns   +0.209 ns   +0.187 ns
   Hold, both modes, ff             +0.103 ns   +0.100 ns   +0.103 ns   +0.100 ns
   Setup and hold TNS               0           0           0           0
   Power, workload                  170.1 mW    132.9 mW    169.7 mW    132.4 mW
   of it macros (9 x 10 mW          131.6 mW    92.5 mW     131.6 mW    92.4 mW
   and Liberty)
   of it clock network              13.5 mW     15.1 mW     13.5 mW     15.0 mW
   of it sequential                 17.4 mW     17.7 mW     17.2 mW     17.4 mW
   of it combinational              7.5 mW      7.6 mW      7.5 mW      7.5 mW
   Static IR drop, VDD              0.56%       0.42%       0.56%       0.42%
   Clock slew at tt, worst          125 ps      131 ps      128 ps      131 ps
   core_clk arrival at ss, mean     4.239 ns    4.870 ns    4.246 ns    4.870 ns
   Placed cells                     58,716      59,575      59,034      59,852
   ===============================  ==========  ==========  ==========  ==========

The Liberty part of the macros' power falls from 41.6 mW to 2.5 mW: each
port's clock pin is charged only in the cycles of an access and the cycle
after it. The clock network gains 1.6 mW, the 18 gates and the deeper tree
that balances them; the sequential group gains 0.3 mW, the 18 closing
registers and the 54 spare flip-flops. Setup at ss in shift mode falls by
1.06 ns. Its worst path in 1.1 is the bounded crossing from the
link-to-model FIFO's storage (core_clk) to its read pointer (model_clk),
timed by set_max_delay, with 4.0 ns to spare; the path of 1.0 was not
read again.

7. Clock trees
==============

From the project's clock report on the routed base, before (the rebuild of
419c4b7) and after (d9279bf). Registers count every register clock pin of
the clock, the 63 latches and 18 macro pins aside; 1.1 adds the 18 closing
registers and the 54 spare flip-flops.

.. table:: core_clk before and after

   ==============================  =====================  =====================
   Figure                          Base 1.0               Base 1.1
   ==============================  =====================  =====================
   Registers                       8,856                  8,928
   Clock buffers, core_clk         1,160                  1,003
   Tree wire                       284.1 mm               292.9 mm
   Mean insertion, ss / tt / ff    4.049 / 2.236 /        4.655 / 2.560 /
                                   1.486 ns               1.697 ns
   Skew, ss / tt / ff              0.332 / 0.170 /        0.465 / 0.257 /
                                   0.108 ns               0.171 ns
   Worst register clock slew,      0.244 / 0.144 /        0.228 / 0.141 /
   ss / tt / ff                    0.102 ns               0.106 ns
   Macro clock pins against the    -0.069 to +0.237 ns    -0.213 to +0.071 ns
   registers' mean, ss
   ==============================  =====================  =====================

The tree is 0.6 ns deeper at ss, since each gate's clock pin is a sink
that the tree builder balances with the registers and the gate's own delay
follows it. Each read clock pin lies within 0.2 ns of its capture
registers at every corner (worst TX0 clk1, +0.181 ns at ss); the write
clock pins lie from -0.180 (RX1) to +0.261 ns (RX3) at ss. model_clk has
39 buffers (33 in 1.0) and ring_clk 18 (9). Sign-off's clocks check passes
at tt on both levels, with a worst register clock slew of 130.9 ps on the
base against 125.5 ps in 1.0.

8. Spare cells
==============

54 groups of 11 cells, 594 cells and 5,202.5 um2, are 1.0% of the base's
59,575 placed cells and 0.88% of its cell area of 589,988 um2; 23 own
leaves of spare flip-flops add a clkbuf_16 each (575.6 um2). The placement
put one group in each of the 46 regions of the 8 x 6 grid that hold
logic and 8 by logic density, then moved 4 density groups and kept one
flip-flop in its group for reach. The routed floorplan check finds every
logic cell within 400 um of a spare NAND2 (worst 369 um) and of a spare
flip-flop (worst 371 um), all 594 spares dont_touch, tied low, outputs
open, flip-flops on core_clk leaves, and on no chain; its bad input fails
on each of its four faults. The routing stage counted 594 of 594 spares
dont_touch in the database, and the ECO stage kept all 594 as the base
left them. The scan check of the routed base traces 16 chains of 9,416
flops with the 54 spare flip-flops off them, and shifts them; its bad
inputs fail. Sign-off's structure check passes on both levels with the
spares in and no entry for them in either configuration, so none is
listed there.

9. ECO revision
===============

The ECO stage on the routed base of d9279bf, from ``make eco-report``:

.. code-block:: text

   Kind                       Added  Removed
   antenna diodes                 1        0
   buffers and inverters        312       97
   logic gates                  222      174
   registers                     11       82
   ties                          84        0
   total                        630      353

   cells of the base resized      0
   cells of the base replaced     0
   cells of the base moved        0 (limit 300)

   Nets: rerouted 542, new 629, removed 353

   Corner     Setup WS         Hold WS
                 base    ECO     base    ECO
   slow         1.541  1.451    0.394  0.397
   typical      3.363  3.364    0.187  0.187
   fast         3.952  3.996    0.097  0.097

That is the flow's timer on each corner's own extraction rules. Of the
spliced cells of rx_eep, 188 of 253 connect to the base, at a median of
29 um and at most 281 um from the mean of those cells, and the new cells
lie at a median of 9 um from the nearest base cell that they connect to.
Sign-off gives the ECO +1.693 ns of setup at ss in func against +1.694 ns
for the base, a cost of 0.001 ns, where release 1.0's ECO cost 1.386 ns
(+0.425 against +1.811 ns, r17); tt, ff and hold lie within 0.003 ns of
the base's. Sign-off's frozen check counts 629 cells added, 353 removed,
none resized or moved, and 1,520 nets rerouted (release 1.0: 675, 357, 0,
0 and 1,566); the report above counts one antenna diode more.

The equivalence job of ``make eco-equiv-bad``, on the ECO's netlist with
the NAND that sets wr_en[0] for an EEP commit made an AND, ended within
its 300 s budget with the verdict NOT-EQUIVALENT and a difference at
u_vc_buffers.g_rx[0].u_rx_ram.u_macro.csb0, and named the changed gate as
the suspect. The target now passes only on that verdict and a difference
at that macro; an undecided job, a time-out or a pass fails it.

10. Continuous integration
==========================

``.ci/run`` on a clean clone of d9279bf, with an empty HOME, took 680 s
(11 minutes 20 seconds), against the 20 minutes that the requirements aim
at, with 9 of 9 steps passed. The only other process on the machine was
the single Magic process of the ECO's sign-off run, waiting out its
time-out. The steps run in three lanes side by side:

.. code-block:: text

   lane 1  signoff-ci (lock, design, bench, coverage, mutants)   499 s
   lane 2  signoff-ci-eco                                         576 s
           early-eco                                              104 s
   lane 3  ci-flow (synthesis to placement)                       120 s
           stamp-check                                              1 s
           equiv                                                   33 s
           early                                                  377 s
           floorplan-check                                          9 s
           floorplan-check-bad                                      6 s

A second run, on a clean clone of ee8d1dc with nothing else on the
machine, took 645 s (10 minutes 45 seconds), 9 of 9 steps passed.

CI took 33 minutes in release 1.0 beside other runs, with its steps one
after another; its steps are the same as then.

11. Not done
============

- No level reaches SIGNOFF PASS, since Magic's whole-layout run cannot
  finish (signoff/pending, 'tool:'). It was tried again on both levels
  with sign-off 1.6d and again had not finished after 120 minutes.
- The release runs of 1.1 (``signoff run --release``) were not made.
- ``make signoff`` did not run both levels through in one go: its ECO
  level's sign-off run was ended by the kernel and ran again on its own in
  the same checkout.
- The write clock pins are listed by the clock report, not held to a
  limit; RX3's clk0 lags its macro's read-capture registers by 0.261 ns
  at ss.


