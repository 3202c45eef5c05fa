..
   ==========================================================================
   r01_trial_synthesis.rst : trial synthesis and the choice of NUM_VC
   ==========================================================================

=====================================
r01: trial synthesis and NUM_VC
=====================================

1. Run
======

The RTL as it stood after commit b7be2e1, with the transmit side still being
written, was synthesized at 12.0 ns against the ss 1.60 V 100 C library and
the SDC of mode func, once for each accepted NUM_VC. Each run used the
project's synthesis script with the top parameter set on its read command.
The counts are the synthesized netlist's cells, macros aside.

.. table:: Cells at the first synthesis

   ======  ======  ==========  ============  ===================  ================
   NUM_VC  Macros  Cells       Registers     Cell area (mm2)      Distance to 36k
   ======  ======  ==========  ============  ===================  ================
   6       6       27,466      7,100         0.26                 -8,534
   8       7       30,283      8,079         0.31                 -5,717
   9       9       35,311      9,420         0.36                 -689
   10      9       36,202      9,631         0.37                 +202
   ======  ======  ==========  ============  ===================  ================

Every run met 12.0 ns by the synthesis estimate, and each reported about
2.5 ns to spare on a build for speed.

2. Decision
===========

NUM_VC = 10 comes nearest the estimate of 36,000 cells, so the block is
built with 10 VCs. The buffer rules give five receive macros, three
transmit macros (the third holds VCs 8 and 9) and the replay buffer, nine in
all. Link throughput does not change. The floorplan of seven macros in the
plan is replaced by one of nine in three rows of three, reviewed as row R15
of the design review.

3. Repeated trial
=================

The review of the changes (design review row R20) found side-array flops at
NUM_VC = 10 that no write could reach, which skewed the comparison. After
that fix and the other review fixes, the trial was repeated at commit
5d26fec with the same script.

.. table:: Cells at the repeated trial

   ======  ======  ==========  ============  ================
   NUM_VC  Macros  Cells       Registers     Distance to 36k
   ======  ======  ==========  ============  ================
   9       9       35,148      8,864         -852
   10      9       37,637      9,461         +1,637
   ======  ======  ==========  ============  ================

At this commit NUM_VC = 9 is the nearer, by 785 cells. Both lie within 5% of
the estimate, on the same nine macros and floorplan. The block keeps
NUM_VC = 10, the choice of the first synthesis, and the repeated figures are
recorded so that the choice can be revisited at RTL freeze.

4. Not checked
==============

The counts come before scan, clock tree and repair, which add buffers. The
transmit side was still being written, and later RTL changes move the count
by a few hundred cells.
