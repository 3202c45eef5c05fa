..
   ==========================================================================
   r11_base_signoff.rst : make signoff of the closed base, SIGNOFF PASS
   ==========================================================================

==================================================
r11: make signoff of the closed base, passed
==================================================

1. Run
======

``make signoff RECORD=1`` ran on a clean clone of commit c61c804 with an
empty HOME, in 98 minutes at 8 threads and 10.5 GB at most: synthesis of
the frozen RTL under the 0.5 ns transition limit, layout to GDS with the
clock tree, constant-net repair and tie cells of run record r10, the hand-off
views, the whole sign-off run and the own checks on the routed design. All
seven steps passed, and the run wrote runs/signoff.csv. The sign-off
configuration was that of r09: density and Magic's rules were not yet on
(run record r13 has them).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 462 s
   PASS  slack        45 of 45 items passed, 477 s
   PASS  clocks       22 of 22 items passed, 1181 s
   PASS  lvs          10 of 10 items passed, 2790 s
   PASS  drc          3 of 3 items passed, 5463 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS carme_lsa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS, 16 chains of 9398 flops, 3798 shift cycles, 5 patterns
   four_state: PASS, 11524 checks of control outputs, all known
   clock report: passed
   floorplan check: passed
   signoff: 7 passed, 0 failed

The lock check is not applicable in a clone outside the project's working
place, where the locked limits are not at hand to compare; the limits in
the clone are those of the lock, with the outline goal (die area at most
6,857,000 um2), which passes at 6,856,651 um2.

2. Figures
==========

The worst slack of each mode and corner follows. No path fails, so the
total negative slack is 0 everywhere.

.. table:: Worst slack by mode and corner (ns)

   =====  ============  ======  ======  ======
   Mode   Check         ss      tt      ff
   =====  ============  ======  ======  ======
   func   setup         +1.811  +3.563  +4.073
   func   hold          +0.445  +0.209  +0.103
   shift  setup         +5.007  +8.490  +9.858
   shift  hold          +0.445  +0.209  +0.103
   =====  ============  ======  ======  ======

.. table:: Layout figures against r09

   ===============================  ====================  ====================
   Figure                           r09                   r11
   ===============================  ====================  ====================
   Synthesized cells                37,720                38,799
   Placed cells                     47,262                58,716
   Cell area                        0.506 mm2             0.578 mm2
   Utilization, routed              46.5%                 47.5%
   Wire                             3.486 m               3.661 m
   Clock insertion, ss (sign-off)   4.60 ns               4.24 ns
   Port registers from the mean     0.150 ns              0.173 ns
   Clock slew at tt                 under 150 ps          125 ps
   Static drop, VDD                 0.57%                 0.56%
   Power, workload                  171.7 mW              170.1 mW
   Clock power                      17.0 mW               13.5 mW
   Router markers, DRC, LVS         0, clean, clean       0, clean, clean
   ===============================  ====================  ====================

3. Not checked
==============

The kit's density rules and Magic's full rules were not run here. The SRAMs
are black boxes to DRC and LVS, and timing and power through them rest on
their typical view and are estimates. Three of 29,030 compare points of the
rtl check rest on 20,000 random cycles, not a proof (the scrambler's
registers).
