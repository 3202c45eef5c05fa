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
