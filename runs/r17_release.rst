..
   ==========================================================================
   r17_release.rst : Magic's read time, one make signoff, release 1.0
   ==========================================================================

=====================================================
r17: Magic's read time, one make signoff, release 1.0
=====================================================

1. Magic's whole-layout run
===========================

Every sign-off run of both levels since r13 has stopped in the same place:
the drc check's Magic run was still reading the flattened layout when its
time-out came (r15 had read 1.25 of its 1.65 GB at 180 minutes, slowing to
0.2 MB a minute). The sign-off command flattens the block's GDS into one
cell before Magic reads it, the SRAMs left out as black boxes.

The cause lies in Magic's GDS reader. The kit's Magic technology declares
the pin purpose of each layer (datatype 16) as a port layer, and Magic
matches each shape that it reads on such a layer against every label of
the cell read so far. A pin shape without a label of its own becomes a
placeholder label, so the list grows by one with each pin shape, and the
read takes a time that grows with the square of the pin shapes in one
cell. The flattened base layout holds 2,124,231 pin shapes: 917,410 on
met1 (every cell's VPWR and VGND), 384,056 on li1, 411,037 and 411,043 on
the well pin layers, and 685 on the block's ports. Of these, 1,476,854
belong to decap, fill and tap cells and 646,692 to the logic.

Flat crops of the base's GDS, taken and flattened as the sign-off command
does, were read by Magic alone with the kit's start-up file:

.. table:: Magic's read time on flat crops of the base layout

   ===========  ===========  =========  ========
   Crop (um)    Pin shapes   GDS (MB)   Read (s)
   ===========  ===========  =========  ========
   200 x 200    14,230       10.8       14.5
   300 x 300    23,927       17.5       46.4
   420 x 420    35,406       25.7       85.8
   600 x 600    66,764       48.6       218.8
   ===========  ===========  =========  ========

The last two crops fit about 1.5 ms a pin shape plus 27 ns times the
square of the pin shapes. At 2.12 million that is about 34 hours of
reading before the first rule is checked, and the logic's own 647,000
pin shapes alone would take about 3 hours. No wait that the sign-off run
can give covers this, so the 'tool:' rows of both levels now give this
cause, and the base's patience drops from 3 to 2 as the ECO level's, so
the drc check stops waiting after 120 minutes. The KLayout deck keeps 180
minutes under patience 2, against the 60 to 75 that it took in r15 and
r16. Larger crops (850 and 1,200 um) were started and stopped unfinished
to free memory for the runs below.

``make magic-drc`` and ``make eco-magic-drc`` stay as the stand-in. They
read merged shapes in 100 um tiles, where a tile holds a few thousand pin
shapes, and the whole block takes about 20 minutes in four processes.

2. Changes
==========

``make signoff`` now builds the base to GDS and its views, and then runs
the base's sign-off and own checks beside the ECO revision's steps, since
the ECO starts from the base's routed database and neither level reads the
other's sign-off. Each level writes build/signoff-logs/base.log and
eco.log, and the summary counts the steps of both. The content stamps now
write their scratch file under a name of their process, because the two
levels compute the same stamps at the same moment.

``make eco-equiv-bad`` used the base's routed netlist as its bad input.
It now changes one spliced gate of the ECO's own netlist, the AND that
clears wr_data[0] while an EEP is committed, into an OR. The equivalence
job must fail on it. It ends undecided at its 300 s budget, since a trace
to the difference needs a frame and a link reset. In one of the two trial
runs its diagnosis named the changed gate as the suspect, and in the other
it printed none, so the target asks only for the failure.

3. Runs
=======

Commit 419c4b7 is release 1.0. Three clean clones of it ran in the
project's working place, each with an empty HOME and the flow at 8
threads:

- ``make signoff RECORD=1``: both levels from synthesis, in one run.
- ``make eco-signoff-run SIGNOFF_FLAGS=--release``: the ECO revision
  built from synthesis, then ``signoff run --release`` of level
  carme_lsa_eco.
- ``make signoff-run SIGNOFF_FLAGS=--release``: the base built from
  synthesis, then ``signoff run --release`` of level carme_lsa.

The three started together with CI's run on a fourth clone. After 35
minutes the machine ran out of memory, and the kernel ended the ECO
release run's sign-off process (9.4 GB). The base release run was then
stopped, and both release runs started again, one as each of the two
sign-off runs of ``make signoff`` ended. Two whole sign-off runs at a time
fit the machine's 47 GB, and three do not.

4. Results
==========

``make signoff`` took 201 minutes and ended with every step passed
(``signoff: 25 passed, 0 failed``). The base's GDS and views took 7
minutes, the base's sign-off run 152 minutes and its own checks 24 more,
and the ECO's steps ended 18 minutes after the base's. Both sign-off
runs passed every check but Magic's run:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 3022 s
   OPEN  drc          2 of 3 items passed, 9094 s
           error run: magic had not finished after 120 minutes
   SIGNOFF OPEN carme_lsa (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lvs          10 of 10 items passed, 2384 s
   OPEN  drc          2 of 3 items passed, 8647 s
           error run: magic had not finished after 120 minutes
   SIGNOFF OPEN carme_lsa_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Both runs wrote their figures to runs/signoff.csv, and the file did not
change: each figure equals that of r15 for the base and of r16 for the
ECO. The base's routed DEF is the same as r15's byte for byte. The own
checks gave:

.. code-block:: text

   magic_drc: PASS, 713 tiles of 100 um, 713 checked, 0 markers (0 inside the SRAMs left out)   (base and ECO)
   scan_shift: PASS, 16 chains of 9398 flops, 3798 shift cycles, 5 patterns                    (base)
   scan_shift: PASS, 16 chains of 9327 flops, 3798 shift cycles, 5 patterns                    (ECO)
   four_state: PASS, 11524 checks of control outputs, all known                                (base and ECO)
   eco_frozen: 9 macros as in the base
   eco_frozen: 148751 supply shapes and vias as in the base

The equivalence job of ``make eco-equiv-bad`` ended undecided and named
the changed gate, eco_gate_140, as its suspect.

The figures of both levels, from these runs:

.. table:: Sign-off figures of release 1.0 (r17)

   ==============================  ======================  ======================
   Figure                          carme_lsa               carme_lsa_eco
   ==============================  ======================  ======================
   Setup, func, ss / tt / ff       +1.811 / +3.554 /       +0.425 / +3.553 /
                                   +4.067 ns               +4.066 ns
   Setup, shift, ss / tt / ff      +5.054 / +8.506 /       +5.054 / +8.506 /
                                   +9.867 ns               +9.867 ns
   Hold, both modes, ss / tt / ff  +0.445 / +0.209 /       +0.445 / +0.209 /
                                   +0.103 ns               +0.103 ns
   TNS                             0                       0
   Clock slew at tt                125 ps                  128 ps
   Power, workload                 170.1 mW                169.7 mW
   Static IR drop                  0.56% VDD               0.56% VDD
   Placed cells                    58,716                  59,034
   Cells added, removed, moved,    none                    675, 357, 0, 0,
   resized, nets rerouted                                  1,566
   ==============================  ======================  ======================

The two release runs, each on its own clean clone of 419c4b7, ran every
check of the sign-off runs and the record check, which compares each
figure with runs/signoff.csv. A release accepts no open item, so Magic's
run fails them:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 8125 s
           error run: magic had not finished after 120 minutes
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL carme_lsa_eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

   ERROR drc          2 of 3 items passed, 8242 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL carme_lsa (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release runs took 136 minutes (ECO) and 138 minutes (base).

5. Not done
===========

- No level reaches SIGNOFF PASS, since Magic's whole-layout run cannot
  finish (signoff/pending).
- The release runs wait 120 minutes for Magic as the sign-off runs do,
  and cannot pass while that row stands.
