..
   ==========================================================================
   r13_density_and_magic.rst : density, Magic and LVS on the frozen layout
   ==========================================================================

=========================================================
r13: density, Magic's rules and LVS on the frozen layout
=========================================================

1. Runs
=======

The frozen layout of commit d854f5a (its routed DEF is that of r11, the
same file byte for byte) was streamed to GDS with the kit's own cell
layouts, which Magic's rules need, and checked in three runs:

- sign-off's drc and lvs alone (``signoff run ... --only drc,lvs``), with
  the kit's density rules on and Magic's rules left out, since these do not
  finish on this block (section 3);
- ``make magic-drc``, the project's own run of Magic's full rules in flat
  tiles of 100 um with a margin of 5 um, at 3 jobs;
- Magic's full rules inside sign-off, on the r09 layout, in an earlier run
  of ``signoff run --only drc``.

2. Results
==========

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1795 s
   FAIL  drc          3 of 4 items passed, 3840 s
           fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, should be manually
             merged if less than : 0.27um' at (1861.24, 2068.72) in carme_lsa,
             (802.78, 1350.64) in carme_lsa, (1484.50, 1445.52) in carme_lsa and 1 more
           note: the kit's density deck bounds each metal from above, over the
             whole die; it has no minimum and no windows
   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)

The density rules pass. The four npc.2 markers lie where an and2_0 cell
abuts fill or decap cells. The kit's layout of and2_0 differs from the
flow's copy in its poly and licon shapes, and the flow's copy, which r11
streamed, passed the KLayout deck whole. The kit's copy is streamed because
the flow's copy of and2_0, a2111oi_0 and buf_16 breaks Magic's licon
rules. So neither copy passes both decks as placed, and the fix belongs in
placement or in the cells that synthesis may use (and2_0 out of use, or a
site of padding beside it). It is open, in signoff/pending.

Magic's whole-layout run read the flattened GDS of 1.61 GB for 180 minutes
(the time-out at patience 3) and had read 1.23 GB, slowing to 0.2 MB a
minute in the met1 pin shapes, when it was stopped. That is a limit of the
tool on a flat block of this size, and it stands in signoff/pending with a
reason starting 'tool:'. The tiled run checks the same rules in about 40
minutes, the SRAMs as black boxes whose metal and wells within 3 um of the
block's own are kept, and ``make magic-drc-bad`` shows it failing on a met2
sliver above an SRAM and a met4 square inside its outline (met2.1, met4.1).

3. Not checked
==============

A whole ``make signoff`` with density and Magic on was not run; with Magic's
time-out it takes over four hours. The ECO level's DRC and LVS were not run.
