..
   ==========================================================================
   r16_eco_signoff.rst : whole sign-off of the ECO revision
   ==========================================================================

=========================================
r16: whole sign-off of the ECO revision
=========================================

1. Run
======

``make eco-signoff RECORD=1`` ran on a clean clone of commit 74f090b in
the project's working place, with an empty HOME: the base from synthesis
to its routed database, the patched copy and its synthesis, the ECO stage
(run record r14, fifth layout), the ECO's hand-off views, the whole
sign-off run of level carme_lsa_eco, and the ECO's own checks. The ECO
level's patience is 2, so the drc check waits 120 minutes for Magic's
whole-layout run, which never finished within 180 on the base (run record
r15). ``make eco-checks`` also ran on its own in a second clean clone of
the same commit, beside it.

A first such run, on commit f061df9, found that a clean checkout had no
synthesis of the patched copy, which the splice does not read but
sign-off's size, equiv and gatesim checks do. Those three stopped with an
error, and the run was ended. Commit 74f090b builds that synthesis ahead
of the sign-off run.

2. Results
==========

The sign-off run took 151 minutes, 120 of them the drc check's wait for
Magic. Every check passed but that one item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        17 of 17 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  slack        45 of 45 items passed, 374 s
   PASS  coverage     8 of 8 items passed, 530 s
   PASS  frozen       6 of 6 items passed, 767 s
           note: clock_tree: frozen.except allows 93 changes
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  placement    4 of 4 items passed, 967 s
   PASS  power        5 of 5 items passed, 988 s
   PASS  clocks       22 of 22 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  rtl          7 of 7 items passed, 1449 s
   PASS  lvs          10 of 10 items passed, 2216 s
   OPEN  drc          2 of 3 items passed, 8452 s
           error run: magic had not finished after 120 minutes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN carme_lsa_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The KLayout deck with the density rules found no marker on the ECO's
GDS, and LVS is clean. gatesim ran all twelve bench runs, eco_eep, eco_cut
and eco_resets among them, on the patched synthesis and on the routed ECO
netlist. The mutants that survive are the base's five, listed in
specification section 16. The run wrote the level's figures to
runs/signoff.csv.

``make eco-signoff`` ended with all 17 of its steps passed in 188
minutes (``eco-signoff: 17 passed, 0 failed``): the ECO, its views, the
sign-off run and the 14 own checks. ``make eco-checks`` in the second
clone passed the same 14 steps, each bad input failing as it must:

.. code-block:: text

   eco_splice: FAIL frame_vc_next[0] stands for ...frame_slot[0] in the plan's order   (eco-splice-bad)
   eco_splice: FAIL build/eco/unit_bad.v: input fct_low_next[9] is read by nothing    (eco-splice-bad)
   eco_cones: PASS, plan of eco/points.tcl, 0 mismatches                              (eco-plan)
   eco_cones: PASS, 0 differences                                                     (eco-match)
   scan_shift: PASS, 16 chains of 9327 flops, 3798 shift cycles, 5 patterns
   four_state: PASS, 11524 checks of control outputs, all known
   clock report: passed
   floorplan check: passed
   eco_frozen: 9 macros as in the base
   eco_frozen: 148751 supply shapes and vias as in the base
   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)
   eco-checks: 14 passed, 0 failed

The equivalence check of the ECO netlist against the patched RTL passed
(exit 0). On its bad input, the base's netlist, it ends without an answer
when its budget runs out (INCONCLUSIVE, exit 2), which fails the target as
it must but shows no counterexample.

3. Figures
==========

The ECO revision's figures are given below against the base's run of r15.

.. table:: ECO revision against the base, sign-off

   ==============================  ===================  ===================
   Figure                          Base (r15)           ECO (r16)
   ==============================  ===================  ===================
   Setup, func, ss / tt / ff       +1.811 / +3.554 /    +0.425 / +3.553 /
                                   +4.067 ns            +4.066 ns
   Hold, func, ss / tt / ff        +0.445 / +0.209 /    +0.445 / +0.209 /
                                   +0.103 ns            +0.103 ns
   Setup, shift, ss                +5.054 ns            +5.054 ns
   Worst clock slew at tt          125 ps               128 ps
   Power, workload                 170.1 mW             169.7 mW
   Static drop, VDD                0.56%                0.56%
   Registers                       9,461                9,390
   Placed cells                    58,716               59,034
   Cells added, removed            none                 675, 357
   Cells moved, resized            none                 0, 0
   Nets rerouted                   none                 1,566
   Coverage, lines / branches      100% / 100%          99.9% / 99.8%
   Lane words out and in a kcycle  937 and 937          937 and 937
   Turnaround                      6 cycles             6 cycles
   ==============================  ===================  ===================

TNS is 0 at every corner of both modes. The ECO's own report, against the
base's routed DEF, counts 751 cells added (76 of them taps put back and 86
ties) and 357 removed, fill and decap aside, with no cell of the base
moved or resized.

4. Not run
==========

Magic's full rules on the whole layout did not finish, and the tiled run
stands in for them. ``signoff run --release`` of this level was not made:
like the base's (run record r15), it cannot pass while that run does not
finish.
