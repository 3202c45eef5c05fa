..
   ==========================================================================
   r10_clock_tree_and_slew.rst : clock leaves, SRAM input slew, constant nets
   ==========================================================================

=====================================================================
r10: clock tree at its cause, SRAM inputs held to 0.5 ns, closure
=====================================================================

1. Runs
=======

The signed-off layout of r09 was read against its reports, and three of
its choices were changed at their causes. The runs below were made from the
working tree of commits 788c345 to c61c804 at 8 threads, each judged by
``signoff run --only electrical,slack,clocks,power,placement`` on the
routed database and by the project's clock report. The last of them, on
commit c61c804, is the one whose figures stand below. The whole sign-off
of that commit is run record r11. The r09 figures come from its record and
from the clock report of this commit run on a rebuild of the r09 layout
(same RTL and scripts as commit aadd147).

2. Clock tree
=============

r09's tree bounded every leaf to a span of 60 um and aimed at 150 ps of
slew at ss, while sign-off's limit is 150 ps at tt. That came from one
leaf of r08, a row of RX3's 32 read registers about 400 um long, whose far
pins reached 408 ps at tt. The new tree cuts only such leaves: a leaf that
holds read-capture registers and spans more than 100 um is split along the
row, each piece driven by a copy of the leaf buffer fed from the same net.
Other leaves take up to 32 registers and follow them. The aim is derived
from the typical-corner limit: the routed pins' edges came out 1.63 times
as slow at ss as at tt on the kit's rules (0.291 against 0.178 ns in a
trial at an aim of 0.28 ns, which failed the clock slew check on 240
pins), so 0.22 ns at ss aims at about 135 ps at tt, and the 15 ps left to
the limit is the reserve for routing and for the ECO's flops. An aim of
0.21 ns on leaves of 20 gave a tree of 18 levels and 6.0 to 6.5 ns of
latency, and was dropped.

.. table:: Clock trees before and after (own clock report and sign-off, kit rules)

   ====================================  ===============  ===============
   Figure                                r09              r10
   ====================================  ===============  ===============
   core_clk buffers (tree builder)       3,697            1,139
   Clock buffers, all trees (report)     3,840            1,202
   core_clk wire                         318.9 mm         284.3 mm
   core_clk mean insertion ss/tt/ff      4.576/2.531/     4.049/2.237/
                                         1.694 ns         1.486 ns
   core_clk skew ss/tt/ff                0.269/0.142/     0.326/0.167/
                                         0.097 ns         0.107 ns
   model_clk mean insertion, ss          1.721 ns         1.526 ns
   ring_clk mean insertion, ss           1.643 ns         1.431 ns
   Register clock slew, tt (sign-off)    under 150 ps     125 ps
   Port registers from the mean          0.150 ns         0.173 ns
   Clock power, workload                 17.0 mW          13.5 mW
   Hold buffers                          299              176
   Setup WNS, func ss                    +1.054 ns        +1.811 ns
   Hold WNS, func ff                     +0.108 ns        +0.103 ns
   ====================================  ===============  ===============

The new tree beats r09's on buffers, wire, insertion, clock power, hold
buffers and setup. Its skew is 57 ps larger at ss, within the 200 ps that
the tree builder is given and the port bound of 300 ps, and the clock
check passes.

3. SRAM inputs and the transition limit
=======================================

Both SDCs held every transition to 1.5 ns, and the SRAM address and mask
pins, whose own Liberty limit of 0.04 ns no cell meets, were held to that.
The macro's Liberty gives its other inputs 0.5 ns by default. The timer
takes a transition limit on the design, not on pins, so both SDCs now hold
every net to 0.5 ns. Synthesis of the same RTL then gives 38,808 cells in
place of 37,729, and the placer's repairs add buffers on long nets: the
routed design has 58,716 cells in place of 47,262 and 0.578 mm2 of cell
area in place of 0.506 mm2, inside the frozen outline.

.. table:: Worst transition at the SRAM inputs (ns, clock report, kit rules)

   ========  ====  =====================  =====================
   Class     Pins  r09 ss / tt / ff       r10 ss / tt / ff
   ========  ====  =====================  =====================
   addr      162   0.821 / 0.460 / 0.314  0.368 / 0.209 / 0.146
   wmask     36    tied                   tied
   din       288   0.974 / 0.617 / 0.418  0.427 / 0.253 / 0.191
   csb       18    0.805 / 0.427 / 0.285  0.315 / 0.179 / 0.124
   web       9     tied                   tied
   clk       18    0.244 / 0.143 / 0.100  0.244 / 0.144 / 0.102
   ========  ====  =====================  =====================

Timing through the SRAM beyond its tables, which end at 0.04 ns of input
transition, rests on extrapolation of the typical view and stays an
estimate.

The tighter limit brought three faults of the flow to light, each found in
sign-off's electrical check and mended at its cause:

- scan_en and scan_mode are held constant by case analysis, and the
  layout's timer gives a constant net no edges, so repair passed over
  their trees. Sign-off times their edges: 438 pins over at ss, up to
  0.93 ns at the side arrays' clock gates and 0.68 ns at the reset bypass
  muxes. After global route the constant nets of the two ports are now
  repaired alone, with the case lifted, every other net held, and 40% of
  the limit in hand, since those die-wide trees came out up to 40% slower
  routed than estimated. Repairing with the case lifted at the routed
  stage was tried and dropped: the rounds rerouted thousands of nets and
  cost 1 ns of setup.
- Synthesis hung the tied inputs on two tie cells with buffers behind
  them, and the layout's timer took the buffered constants for
  constants, while sign-off's timer does not (0.006 against 0.774 ns at
  one pin of tx_buffers.count). The buffers are now removed and every
  tied pin gets a tie cell of its own before global placement.
- The router writes its old congestion markers into the report of a later
  route that stores none, so a clean route after repair read back one
  track of overflow. The markers and report are now cleared before each
  route. The first route after placement, before repair, showed one real
  track over at the south-east corner of RX3, which repair cleared; that
  route is now reported, and the routes after repair stop the flow.

4. Outline and ECO space
========================

The floorplan script recomputed the outline from the netlist, which the
larger netlist would have grown. The frozen core of 3,072.80 x 2,195.04 um
is now a setting, and the formula is printed beside it (45.2% for this
netlist). The two hard ECO blockages stood 30 um east of the east column,
700 um and more from the receive manager's write, frame-count and FCT
registers. They now stand in street A/B on the channel between the middle
and east columns, 50 x 50 um each, with that logic placed around them.

5. Other figures of r10
=======================

.. table:: Sign-off figures of the last run (commit c61c804)

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup WNS, func ss / tt / ff    +1.811 / +3.563 / +4.073 ns
   Hold WNS, func ss / tt / ff     +0.445 / +0.209 / +0.103 ns
   Setup WNS, shift ss / tt / ff   +5.007 / +8.490 / +9.858 ns
   Hold WNS, shift                 as func
   Electrical, placement, clocks   passed
   Power, workload                 170.1 mW (131.6 mW SRAMs, an estimate)
   Global route overflow           0 after repair
   Router markers                  0
   ==============================  ===========================================

6. Not checked here
===================

DRC, LVS, IR drop, equivalence and the bench were not part of these runs;
they are in r11.
