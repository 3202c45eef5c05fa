..
   ==========================================================================
   r14_eco_splice.rst : ECO revision as a splice of rx_eep
   ==========================================================================

=========================================
r14: ECO revision as a splice of rx_eep
=========================================

1. Cause
========

The ECO stage of r12 copied the changed cones of the whole patched
synthesis into the base. Two runs of synthesis build the same function
from different gates, so the copy took 1,969 gates where ``rx_eep`` alone
has 231, added 3,931 cells, removed 3,315 and rerouted 8,584 nets by
sign-off's count. Only 197 of the new cells lay in the two freed areas.
The requirements ask for the changed logic alone, placed in the reserved
space.

2. Fix
======

``rx_eep`` is now synthesized alone (``make eco-unit-synth``) and spliced
into the base's routed netlist at the cut points of eco/points.tcl by
``flow/eco_splice.py``, which writes the edit that the ECO stage reads
(specification section 15.4.5). The cone search stays as the plan's
cross-check (``make eco-plan``) and as the simulation match after the ECO.
The unit's constraints now carry the block's driving cell, load,
transition limit and derates, and its flops come out as plain flops with
asynchronous reset, as the manager's. The spliced cells are held inside
the freed areas through a placement region while they are legalized.

The base was rebuilt with ``make gds`` at 8 threads from commit 43ec1dc.
Its worst setup slack at ss by the flow's timer is +1.537 ns, as in r12,
and the cone search finds the same 568 changed inputs, so the base is the
r12 base. The ECO stage ran at 4 threads. It ran four times:

#. The first layout held only 152 of 252 spliced cells in the areas,
   because cells pulled to the edge of an area legalized outside it. The
   placement region mended this.
#. The second failed ``make eco-checks``. start_at_write[4] to [7] reach
   part of their loads through the inverter pair of their scan link, and
   the splice gave those loads the mask uninverted. The match check found
   34 register inputs differing (``eco_cones: FAIL, 34 differences``) and
   the equivalence check gave no answer within its budget
   (``INCONCLUSIVE (exit 2)``). Such a load now reads the new signal
   through a new inverter (4 in all).
#. The third passed every own check but failed sign-off's clock check.
   Nine of the new flops had joined clknet_leaf_157, nearest the areas:

   .. code-block:: text

      FAIL  clocks       20 of 22 items passed, 538 s
              fail slew/func/tt_025C_1v80: 195.29 ps (at most 150),
              u_vc_buffers.u_rx_buffers.u_eep.eep_pending[1]$_DFF_PN0_/CLK; 12 of 9390 pins over

   A leaf now takes at most two new flops, and the eleven spread over six
   leaves.
#. The fourth is the layout whose figures stand below. Its clock check
   still fails, at 160 ps on seven pins (section 6).

.. code-block:: text

   eco_splice: 231 gates and 11 registers of rx_eep, 10 masks, 4 inverters, 86 ties, 82 registers removed
   eco_splice: 84 D pins, 11 taken-over loads, 62 masked loads, 218 tied loads rewired
   eco_splice: clock port core_clk, reset net net19006, link_restart u_link_tx.u_retry_ctrl.restart_q Q
   eco: 331 gates and 11 registers copied, 0 ties, 375 inputs rewired, 82 registers removed, 275 dead cells swept
   eco: 256 of 256 spliced cells placed inside the freed areas

The removed flops' loads are tied through one tie cell for each removed
flop and polarity (86 ties for 82 flops), which the edit format allows as
a new gate without a change to the stage.

3. Cells and nets
=================

The ECO report compares the routed DEFs of the base and the ECO, fill and
decap aside. The figures of r12 are those of its own report.

.. table:: Cells and nets against the base, ECO report

   ==============================  ==============  ==============
   Figure                          r12             r14
   ==============================  ==============  ==============
   Logic gates added, removed      2,049 / 2,330   223 / 186
   Buffers and inverters           1,871 / 903     341 / 89
   Registers                       11 / 82         11 / 82
   Taps and ties added             76              76 and 86
   Total added, removed            4,007 / 3,315   737 / 357
   Cells of the base moved         0               0
   Cells of the base resized       0               0
   Nets rerouted                   1,340           532
   Nets new, removed               3,931 / 3,317   661 / 357
   ==============================  ==============  ==============

Of the 341 new buffers and inverters, 98 are branch buffers beside the
drivers of base nets that the areas read from afar, 62 drive closed scan
links and the rest are repair's. Sign-off counts 661 cells added, 357
removed, none resized or moved, and 1,549 nets rerouted, against 3,931,
3,315, 0, 0 and 8,584 in r12. Its count of added cells leaves out the
taps, and its count of rerouted nets takes in the new and removed nets.

4. Placement
============

All 256 spliced cells lie inside the freed areas. The ECO report counts
the new cells, taps aside, as below.

.. code-block:: text

   inside area 1 (1741.3 1374.7 1791.3 1424.7 um)   205
   inside area 2 (1741.3 1444.7 1791.3 1494.7 um)   90
   outside, up to  25 um away           80
   outside, up to  50 um away           19
   outside, up to 100 um away           27
   outside, up to 200 um away           88
   outside, further                  152 (farthest 631 um)
   total                             661

The spliced cells cover 1,320 um2 of the first area and 478 um2 of the
second. The 39 further cells inside are repair buffers. Outside lie the 86
ties beside their loads, the 98 branch buffers beside their drivers, the
62 scan-link buffers and the rest of repair's buffers.

5. Timing
=========

The flow's timer gives the worst slack below at each corner on the kit's
extraction rules of that corner.

.. table:: Worst slack by corner, flow's timer (ns)

   =======  ==========  ==========  ==========  ==========  ==========
   Corner   Setup base  Setup r12   Setup r14   Hold base   Hold r14
   =======  ==========  ==========  ==========  ==========  ==========
   ss       +1.537      +1.227      +0.209      +0.450      +0.450
   tt       +3.481      +3.476      +3.479      +0.196      +0.196
   ff       +4.037      +4.072      +4.072      +0.101      +0.101
   =======  ==========  ==========  ==========  ==========  ==========

The splice costs 1.3 ns of setup at ss. The worst path runs from
u_out_ready_sync.q[7] through its branch buffer to the drain hold in the
first area, through the drain's own logic to free_next, and back to the
area for the free-count mask before free_count[8]. The areas lie 150 to
450 um from the registers that rx_eep drives, and each cut adds that
distance twice.

Sign-off's worst slack of each mode and corner is given below against
r12 and the base's sign-off of r10.

.. table:: Worst slack by mode and corner, sign-off (ns)

   =====  ======  =========================  =========================  =========================
   Mode   Check   ss base / r12 / r14        tt base / r12 / r14        ff base / r12 / r14
   =====  ======  =========================  =========================  =========================
   func   setup   +1.811 / +1.527 / +0.518   +3.563 / +3.557 / +3.562   +4.073 / +4.073 / +4.072
   func   hold    +0.445 / +0.446 / +0.445   +0.209 / +0.209 / +0.209   +0.103 / +0.103 / +0.103
   shift  setup   +5.007 / +5.007 / +5.007   +8.490 / +8.490 / +8.490   +9.858 / +9.858 / +9.858
   =====  ======  =========================  =========================  =========================

6. Sign-off and own checks
==========================

Sign-off ran its layout and logic checks on the fourth layout:

.. code-block:: text

   signoff run signoff/carme_lsa_eco.toml --only equiv,rtl,structure,crossings,antenna,
       electrical,slack,frozen,placement,clocks,routing --out <folder>

Ten passed and the clock check failed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 93 changes
   PASS  placement    4 of 4 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 160.13 ps (at most 150),
           u_vc_buffers.u_rx_buffers.u_eep.eep_pending[9]$_DFF_PN0_/CLK; 7 of 9390 pins over
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL carme_lsa_eco (not signed off): 10 passed; failed: clocks

The new flops lie in the freed areas, up to 79 um from the drivers of the
leaves that they joined, and the leaves nearest the areas already carry
most of their registers. Two flops a leaf took the worst slew from 195 to
160 ps but not under 150. The fix is still open. Ways to try are a choice
of leaf by the slew that it would reach, or new flops placed beside their
leaf's driver in place of the areas.

``make eco-checks`` passed all 13 of its steps on the third layout, whose
logic is that of the fourth:

.. code-block:: text

   eco_splice: FAIL frame_vc_next[0] stands for ...frame_slot[0] in the plan's order   (eco-splice-bad)
   eco_splice: FAIL ...unit_bad.v: input fct_low_next[9] is read by nothing          (eco-splice-bad)
   eco_cones: PASS, plan of eco/points.tcl, 0 mismatches                              (eco-plan)
   eco_cones: PASS, 0 differences                                                     (eco-match)
   eco_cones: FAIL, 661 differences                   (eco-match-bad, the base's netlist)
   EQUIVALENT (exit 0)                                                                (eco-equiv)
   INCONCLUSIVE (exit 2), budget exhausted            (eco-equiv-bad, the base's netlist)
   scan_shift: PASS, 16 chains of 9327 flops, 3798 shift cycles, 5 patterns
   four_state: PASS, 11524 checks of control outputs, all known
   clock report: passed
   floorplan check: passed
   eco_frozen: PASS

eco-plan-bad and eco-frozen-check-bad failed on their bad inputs as they
must. On the fourth layout eco-equiv (EQUIVALENT, exit 0), eco-scan-check
(16 chains of 9,327 flops), eco-clock-report (passed, core_clk skew 0.327
ns at ss) and eco-match (0 differences) were run again and passed. The
own clock report checks skew and insertion delay, not the slew at each
pin, so it passes where sign-off's clock check fails. The other own checks
were not run again on the fourth layout.

7. Clock slew, fifth layout
===========================

In the fourth layout a new flop hung up to 79 um of leaf wire behind the
leaf's last register. Each new flop now moves from its area to the buffer
of the leaf that it joined, and repair's legalization puts it on the
nearest free site (commit f061df9). The leaves and the chains are chosen
as before. The gates of rx_eep stay in the areas (245 of its 256 cells),
and the eleven flops stand among their leaves' registers.

.. code-block:: text

   eco: 245 of 256 spliced cells inside the freed areas, the new flops beside their leaf buffers
   eco: extracted worst slack, setup 0.137 ns, hold 0.116 ns, 0 slew and load violations
   eco: 0 router markers, 0 antenna violations, 0 wiring faults

Sign-off's clock, slack, electrical, frozen and placement checks all pass
on this layout, built on the base of commit de954af, whose routing differs
from the fourth layout's base only by the npc fill of run record r15.

.. table:: Fourth and fifth layouts, sign-off (func)

   ==============================  ============  ============
   Figure                          Fourth        Fifth
   ==============================  ============  ============
   Worst clock slew at tt          160.13 ps     127.87 ps
   Pins over 150 ps                7             0
   Setup WNS at ss                 +0.518 ns     +0.425 ns
   Hold WNS at ff                  +0.103 ns     +0.103 ns
   Cells added, removed            661, 357      675, 357
   Cells moved, resized            0, 0          0, 0
   Nets rerouted                   1,549         1,566
   ==============================  ============  ============

The worst setup path at ss now runs from committed[14] into the first
area, back through the receive manager's credit logic, and into the area
again for the gate in front of fct[0], so it goes to the areas and back
twice. The whole sign-off of the fifth layout is run
record r16.

8. Not run
==========

The bench, coverage, mutants and gate-level simulation of the ECO level
were not run here, nor sign-off's DRC, LVS, power, IR drop and remaining
checks, nor the hand-off views. The unit's 242 cells include 13 and2_0,
the cell whose layout breaks npc.2 beside fill in r13, and DRC was not run
on this layout. The per-group slack table of r12 was not measured again.
The sign-off run on the fourth layout was the second of this record, so
its clock fix was judged once only.
