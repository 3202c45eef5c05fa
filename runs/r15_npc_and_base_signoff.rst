..
   ==========================================================================
   r15_npc_and_base_signoff.rst : npc fill fix, base sign-off and release run
   ==========================================================================

====================================================
r15: npc fill fix, base sign-off and its release run
====================================================

1. Cause
========

Run record r13 found four npc.2 markers in the KLayout deck, each where an
and2_0 cell's left edge abutted a decap cell. The kit's layout of and2_0
has a notch in its npc at that edge, 0.16 um wide where the decap cell's
npc ends, and the deck asks for 0.27 um unless the shapes are merged.

2. Fix
======

``flow/npc_pairs.py`` places each decap cell of the flow beside every cell
of the kit's layouts, both sides and both flips, and lists the abutments
whose merged npc breaks the deck's spacing where neither cell alone does.
It finds 12, all with and2_0. After filler placement, and again after the
repair on routed wires, ``flow/npc_fill.tcl`` turns each decap cell in
such an abutment into fill cells of the same width, which have no npc. The
ECO stage does the same after each of its filler placements (commit
de954af). Synthesis, placement, the clock tree and the global route are
those of r11 byte for byte (placed, clock-tree and global-route DEFs
compared).

.. code-block:: text

   npc_pairs: 12 bad abutments of 5 decap cells with 426 cells, in ['sky130_fd_sc_hd__and2_0']
   npc_fill: 3 decap cells turned to fill
   npc_fill: 0 decap cells turned to fill
   route: 0 router markers, 0 antenna violations, 0 wiring faults

Three decap cells were turned to fill ahead of detailed routing, so the
detailed routing and the repair on routed wires that follows it differ
from r11. After that repair the routed DEF has the same cells of the same
masters as r11's, and 4,718 of them stand elsewhere (median 3.2 um, at
most 96.5 um), since the repair legalizes again. The base is therefore
frozen again at de954af, with run record r13's DRC report as the reason
(specification, section 12.5).

A KLayout script of the deck's npc.2 rule alone, run by hand before the
sign-off run, found 0 markers on the new GDS and the 4 of r13 on r13's
checked layout.

3. Runs
=======

Two runs were made from clean clones of commit de954af in the project's
working place, so that the lock check ran, each with an empty HOME and the
flow at 8 threads:

- ``make signoff ECO_SIGNOFF_STEPS= RECORD=1``, the base's steps of
  ``make signoff`` alone: synthesis to GDS, the hand-off views, the whole
  sign-off run, then the own checks on the routed design. It took 222
  minutes, three of them Magic's wait, and wrote runs/signoff.csv.
- ``make gds views``, then ``signoff run signoff/carme_lsa.toml
  --release``, in 203 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 271 s
   PASS  clocks       22 of 22 items passed, 572 s
   PASS  lvs          10 of 10 items passed, 2290 s
   OPEN  drc          2 of 3 items passed, 11695 s
           error run: magic had not finished after 180 minutes (patience = 3 triples every time-out)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN carme_lsa (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)
   scan_shift: PASS, 16 chains of 9398 flops, 3798 shift cycles, 5 patterns
   four_state: PASS, 11524 checks of control outputs, all known
   clock report: passed
   floorplan check: passed
   signoff: 8 passed, 0 failed

The KLayout deck, density rules included, found no marker, so npc.2 is
mended. The drc check stays open on Magic's whole-layout run alone, which
had read 1.25 of the 1.65 GB of its flattened layout when the time-out of
180 minutes ended it, as in r13. The release run gives the same checks
the same results, with the record check passing on the 23 figures of
runs/signoff.csv, and, since a release accepts no open item, ends with
SIGNOFF FAIL on drc:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11850 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL carme_lsa (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

4. Figures
==========

The worst slacks of sign-off are given below against r11 (ns). TNS is 0
at every corner of both modes.

.. table:: Worst slack by mode and corner, sign-off

   =====  ======  ===================  ===================  ===================
   Mode   Check   ss r11 / r15         tt r11 / r15         ff r11 / r15
   =====  ======  ===================  ===================  ===================
   func   setup   +1.811 / +1.811      +3.563 / +3.554      +4.073 / +4.067
   func   hold    +0.445 / +0.445      +0.209 / +0.209      +0.103 / +0.103
   shift  setup   +5.007 / +5.054      +8.490 / +8.506      +9.858 / +9.867
   =====  ======  ===================  ===================  ===================

Power is 170.1 mW (SRAMs 131.6 mW, clock 13.5 mW), the static drop 0.56%
of VDD, the worst clock slew 125 ps at tt, and 58,716 cells are placed at
47.5% utilization. The clock report gives core_clk a mean insertion delay
of 4.049 ns and a skew of 0.332 ns at ss.

The fast-corner Liberty view written by ``make views`` gives the lane
outputs a clock-to-output of 1.77 ns against 4.96 ns in the slow view, so
each timing view carries its own corner's delays.

5. Not checked
==============

Magic's full rules on the whole layout did not finish, and the tiled run
stands in for them. The release of this level was not made, since its
drc check cannot pass while that run does not finish.
