..
   ==========================================================================
   r12_eco.rst : ECO revision on the r10 base with the real patch
   ==========================================================================

=====================================================
r12: ECO revision on the rebuilt base, real patch
=====================================================

1. Runs
=======

The base was rebuilt from the working tree of the ECO branch, whose base
RTL and scripts are those of commit aee9836 (r10), with ``make gds`` at 8
threads. The ECO revision was then built on that routed database with
``make eco`` (the ECO stage at 4 threads), checked with ``make eco-checks``
and judged by sign-off's layout and logic checks:

.. code-block:: text

   signoff run signoff/carme_lsa_eco.toml --only slack,electrical,clocks,frozen,placement,
       routing,antenna,equiv,rtl,structure,crossings

The patch is eco/rtl.patch with eco/design.patch, applied to one copy of
rtl/, tb/, model/ and design.json that synthesis, the ECO stage, the checks
and sign-off all read. The ECO stage ran five times while its faults were
mended (section 5). The first netlist failed the own checks, the second
and fourth layouts failed sign-off, the third run stopped in the stage,
and the fifth, from commit 5322414, is the one whose figures stand below.

2. Edit
=======

Synthesis of the patched copy gives 38,240 cells and 9,390 registers,
against 38,808 and 9,461 for the base. The cone search finds the 11 new
and 82 removed flops of the plan and 568 register inputs whose function
changes. It copies 1,969 gates of the
patched netlist, and the stage removes 3,233 cells of the base that nothing
reads any more.

.. code-block:: text

   eco_cones: 11 registers added, 82 removed, 568 inputs changed, 1969 gates to copy
   eco_cones: 172 unchanged inputs with rare patterns, left to the equivalence check
   eco_cones: PASS, plan of eco/points.tcl, 0 mismatches
   eco: 1969 gates and 11 registers copied, 0 ties, 568 inputs rewired, 82 registers removed, 3233 dead cells swept
   eco: 765 nets of the base read by new logic, 157 through branch buffers

eco/points.tcl is kept as a cross-check of the edit against the plan of
specification section 15.4. The equivalence check proves the ECO netlist
equal to the patched RTL, and so cannot see a patch that does more or less
than the plan. The cross-check can: the registers added and removed must
be exactly those of the plan, every register that rx_eep drives must
change, and no other register input may change unless a cut point of the
plan reaches it in the base netlist. The edit passes it, and
``make eco-plan-bad`` shows it failing on a copy with one new flop renamed
and one removal left out.

3. Cells, nets and places
=========================

The ECO report compares the routed DEFs of the base and the ECO, fill and
decap aside.

.. table:: Cells and nets of the ECO against the base (ECO report)

   ==============================  =======  =======
   Figure                          Added    Removed
   ==============================  =======  =======
   Logic gates                     2,049    2,330
   Buffers and inverters           1,871    903
   Registers                       11       82
   Taps                            76       0
   Total                           4,007    3,315
   Cells of the base moved         0
   Cells of the base resized       0
   Nets rerouted                   1,340
   Nets new, removed               3,931    3,317
   ==============================  =======  =======

Every cell of the base stays locked through the stage, so none moved, far
inside the limit of 300. The two hard blockages were removed and 76 taps put
back under them. The new cells went where legalization found room nearest
their loads, as below.

.. code-block:: text

   inside area 1 (1741.3 1374.7 1791.3 1424.7 um)   132
   inside area 2 (1741.3 1444.7 1791.3 1494.7 um)   65
   outside, up to  25 um away           335
   outside, up to  50 um away           290
   outside, up to 100 um away           753
   outside, up to 200 um away           993
   outside, further                  1363 (farthest 1769 um)
   total                             3931

Only 197 of the 3,931 new cells lie in the freed areas. The copied cones
reach registers across the receive manager and the drain, and the 157
branch buffers stand beside their drivers, some of them near the retry
controller and the model FIFOs.

4. Clock leaves and scan chains
===============================

The 11 new flops joined four existing core_clk leaves, with no new clock
buffer: six on clknet_leaf_58, three on clknet_leaf_61 and one each on
clknet_leaf_121 and clknet_leaf_151. Nine entered the chain from
scan_in[5] and two the chain from scan_in[6], each ahead of the nearest
scan flop (eep_pending[0] is flop 322 of chain 6, for example). The 82
removed flops left 33 leaves, which lost 1 to 5 sinks each, and each of
their chains was closed behind them through 46 new link buffers.

.. code-block:: text

   scan_shift: PASS, 16 chains of 9327 flops, 3798 shift cycles, 5 patterns
   clock report: passed

The clock report of the ECO layout gives core_clk a mean insertion delay
of 4.059 ns and a skew of 0.334 ns at ss, against 4.049 and 0.326 ns in r10.

5. Faults found and fixed
=========================

The second ECO layout passed the stage's own match check, but sign-off's
equivalence check found 136 registers whose next state differed from the
patched synthesis (committed, fct, fct_bump, free_count, head_slot, the
drain's index and room), and its rtl check 135.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 804 s
           fail registers: 136 of 9390 registers' next states differ from the synthesised netlist:
           u_vc_buffers.u_rx_buffers.committed[13], u_vc_buffers.u_rx_buffers.committed[14], ...

The cone search had taken base nets for patched ones whose values agreed
on all 8,192 random patterns but whose functions differ in rare states,
and it had judged some inputs unchanged in the same way. The match check
after the ECO used the same random values, so it shared the blind spot,
and the own equivalence check ran out of its budget with "no relation
between the registers was found". A rerun of the match check on other
random values found 19 differing inputs. Every net now also carries its
support, the registers and ports in its fan-in. A base net stands in for a
patched one only with the same support, an input whose support differs in
a new or removed register counts as changed, and the match check runs on
other random values. The changed inputs rose from 496 to 568 and the
copied gates from 1,692 to 1,969. Sign-off's equiv and rtl checks and the
own equivalence check then passed.

The second layout also failed sign-off's slew check at two pins (0.560 ns
against 0.5 at ss). A removed flop's scan input had been driven by an
inverter of the base, and the closed link now ran from it to the next
flop, which stood far off. The base cell is held, so repair could not size
it. Each closed link now gets a new buffer (46 in all). In the third run
a removed flop's new link buffer still read a flop removed after it, and
the stage stopped on its own check that no pin reads a removed register.
The link search now takes such a buffer as the link.

The fourth layout failed the slew check on one copied gate's net (0.578 ns
at eco_gate_1865/B1). The first round of repair works on placement
estimates, and further rounds on extracted wires ran only while setup or
hold missed. They now also run while slew or load misses, and the second
round cleared it.

Two faults of the stage came up in the first run. 14 of the 82 removed
flops reached their next flop through repeaters that repair had put on
the Q net, and the chain bridge saw only direct scan-data pins. The sweep
removed a full adder whose other output was still read, which left 25 fct
inputs undriven. Both were mended, the match check found the second, and
the own equivalence check refused the netlist with the undriven net.

.. table:: ECO layouts before and after the fixes (sign-off, func)

   ==============================  ============  ============  ============
   Figure                          Second        Fourth        Fifth
   ==============================  ============  ============  ============
   Gates copied                    1,692         1,969         1,969
   Setup WNS at ss                 +0.523 ns     +1.525 ns     +1.527 ns
   Hold WNS at ff                  +0.103 ns     +0.103 ns     +0.103 ns
   Slew over 0.5 ns at ss          2 pins        2 pins        none
   equiv, rtl registers differing  136, 135      0, 0          0, 0
   ==============================  ============  ============  ============

6. Timing before and after
==========================

The flow's timer gives the worst slack below at each corner on the kit's
extraction rules of that corner, for the rebuilt base and the ECO.

.. table:: Worst slack by corner, flow's timer (ns)

   =======  ==========  ==========  ==========  ==========
   Corner   Setup base  Setup ECO   Hold base   Hold ECO
   =======  ==========  ==========  ==========  ==========
   ss       +1.537      +1.227      +0.450      +0.450
   tt       +3.481      +3.476      +0.196      +0.196
   ff       +4.037      +4.072      +0.101      +0.101
   =======  ==========  ==========  ==========  ==========

The total negative slack is 0 at every corner for both. Sign-off's figures
of the ECO layout are in section 7. The worst setup paths after the ECO run
from the port-closed flag of the model FIFOs and from the drain's room
register to free_count and fct (specification section 15.4.6).

7. Sign-off and own checks
==========================

Sign-off ran its layout and logic checks on the fifth layout. All eleven
passed, and the function checks wait for the bench patch.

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
   PASS  clocks       22 of 22 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2 of 28817 compare points rest on 20000 random cycles
           (u_link_tx.u_tx_framer.scramble_q[1], u_rx_framer.scrambler[0])
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL carme_lsa_eco (not signed off): 11 passed

Sign-off counts 3,931 cells added, 3,315 removed, none resized or moved,
and 8,584 nets rerouted. Its count of rerouted nets takes in the new and
removed nets, which the ECO report counts apart (1,340 + 3,931 + 3,317).
The worst slack of each mode and corner is given below against the base's
sign-off of r10, whose RTL and scripts the rebuilt base shares. The base
itself was not run through sign-off here.

.. table:: Worst slack by mode and corner, sign-off (ns)

   =====  ======  ================  ================  ================
   Mode   Check   ss base / ECO     tt base / ECO     ff base / ECO
   =====  ======  ================  ================  ================
   func   setup   +1.811 / +1.527   +3.563 / +3.557   +4.073 / +4.073
   func   hold    +0.445 / +0.446   +0.209 / +0.209   +0.103 / +0.103
   shift  setup   +5.007 / +5.007   +8.490 / +8.490   +9.858 / +9.858
   =====  ======  ================  ================  ================

The slew at register clock pins is 142 ps at tt, against the limit of
150 ps and 125 ps in r10, and the port registers lie within 0.179 ns of
their clock's mean arrival.

``make eco-checks`` passed all 11 of its steps on the fifth layout:

.. code-block:: text

   eco_cones: PASS, 0 differences                 (eco-match, other random values)
   eco_cones: FAIL, 661 differences               (eco-match-bad, the base's netlist)
   EQUIVALENT (exit 0), 74 s                      (eco-equiv)
   INCONCLUSIVE (exit 2), budget exhausted        (eco-equiv-bad, the base's netlist)
   scan_shift: PASS, 16 chains of 9327 flops, 3798 shift cycles, 5 patterns
   four_state: PASS, 11524 checks of control outputs, all known
   clock report: passed
   floorplan check: passed                        (no ECO blockage left)
   eco_frozen: PASS                               (9 macros, 148751 supply shapes and vias)

eco-plan-bad and eco-frozen-check-bad failed on their bad inputs as they
must. The base's netlist fails eco-equiv-bad only by running out of the
300 s budget, not with a counterexample.

8. Not run
==========

The bench and reference-model patch of the ECO is not written yet, so the
bench runs, coverage, mutants and gate-level simulation of the ECO were not
run, and neither were R27, R29 and R30's cases. Sign-off's DRC, LVS, power,
IR drop and the remaining checks of the ECO level were not run, nor was the
whole ``make signoff`` of both levels, whose ECO steps are new. The ECO's
hand-off views (``make eco-views``) were not built. The base was rebuilt
to GDS but not signed off here (run record r11).
