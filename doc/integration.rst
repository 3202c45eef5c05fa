..
   ==========================================================================
   integration.rst : carme-lsa hand-off views and chip-level rules
   ==========================================================================

=============================
carme-lsa integration notes
=============================

1. Hand-off views
=================

The block is delivered as one flat hard macro. ``make views`` writes the
views below from the routed database into build/views/. They are rebuilt
from this repository and are not kept in it.

.. table:: Hand-off views

   ============================  ==============================================================
   File                          Content
   ============================  ==============================================================
   carme_lsa.gds                 layout, kit cells and SRAMs merged, pin shapes on the
                                 drawing layers
   carme_lsa.lef                 abstract: size, pins, and every layer in use blocked over the
                                 whole block up to met4; VDD and VSS as met5 strap pins
   carme_lsa.v, carme_lsa.pg.v   routed netlist without and with supply connections
   carme_lsa_<corner>.lib        timing model of mode func at ss_100C_1v60, tt_025C_1v80 and
                                 ff_n40C_1v95
   carme_lsa_<corner>.spef       parasitics of the routed block at the same corners
   carme_lsa_func.sdc,           constraints by mode as the timer holds them, the port budgets
   carme_lsa_shift.sdc           resolved to the clock pins of the port registers
   ============================  ==============================================================

Each Liberty view and its SPEF are written in a session of their own, with
only that corner's libraries and extraction rules loaded. With several
corners in one session the fast view would take the slow clock-to-output
and hide hold misses at the top. The kit's extraction rules are used at
each corner (max, nom and min), the same that sign-off reads. The models
are written from the functional SDC without its driving cells and loads,
which the model would otherwise count into every arc.

2. Outline and pins
===================

The die is 3,093.04 x 2,216.80 um. Pins stand on the edges given in the
interface description, section 1: lane ports in the east half (lane_in
north of lane_out), model, ring, scan ports and their clocks on the west
edge, the passing bus entry on the south edge and its exit on the north
edge, 1 um apart and alternating between met2 and met4. Other pins are on
met3 (east and west edges) and met2 (north and south edges). Every pin
except the clocks meets one buffer beside it inside the block. No signal or
clock wire of the block lies above met4. Met5 carries the block's power
straps only.

3. Power
========

VDD and VSS are met5 straps, 1.6 um wide, in pairs every 27.2 um, that end
on the east and west edges as block pins. The chip's met5 straps must join
them there, on both edges. Fed from those ends, with each SRAM taken as
10 mW, the base's static drop is 0.42% on VDD, and the workload draws
133.5 mW, of which 90 mW is the SRAMs' 10 mW each (run record r20). The
ECO revision draws 133.0 mW with a drop of 0.42%. The drop of the chip's own grid
down to the block's edges adds to the block's, and the two must share the
2% of each rail.

4. Clocks and timing
====================

core_clk, model_clk and ring_clk are asynchronous to each other. The
block's own trees start at the clock pins, and their insertion delay is in
the timing models. The table below gives the mean insertion delay at the
registers, from the project's clock report on the routed base of release
1.3 (run record r20).

.. table:: Mean clock insertion delay (ns)

   =========  ======  ======  ======
   Clock      ss      tt      ff
   =========  ======  ======  ======
   core_clk   4.619   2.543   1.691
   model_clk  1.245   0.699   0.474
   ring_clk   0.964   0.538   0.362
   =========  ======  ======  ======

Sign-off's timing reads the block flat, as it is laid out, so for this
block its figures are the flat timing. The timing models stand in for it
at the chip top, with these limits:

- The models drop path exceptions with -to or -through. The 37 ns bound
  and the cut hold check from model_out_ready into its synchronizer
  therefore appear in the models as ordinary setup and hold checks against
  core_clk. model_out_ready is asynchronous to core_clk, and those checks
  must be waived at the top.
- The models carry no derate. Early and late tables are nearly equal, and
  the top applies its own OCV derate once.
- The scan inputs feed the first flop of each chain through their port
  buffer alone. Without a driving cell a few of them show a hold
  requirement at the pin of up to about 0.1 ns, which the top must meet.

5. Test
=======

The block has 16 scan chains, each in one clock domain: chains 0 to 13 on
core_clk, chain 14 on model_clk and chain 15 on ring_clk. In shift all three
clocks run at 40 ns, scan_en and scan_mode are 1, and scan_mode bypasses
the reset synchronizers. The tester sets the resets with the clocks stopped
and holds them through the shift. The chains are traced and shifted on the
routed netlist by ``make scan-check-routed``.

6. Two revisions
================

Two revisions are delivered: the base (level carme_lsa) and the ECO
revision (level carme_lsa_eco), which ends each receive VC's open packet
with an EEP at a link reset (specification, section 15). ``make views``
writes the base's views and ``make eco-views`` the ECO revision's, with the
same names, into build/views/ and build/eco/views/.

The two share the outline, every pin's place, layer and order, the power
grid and its pins, the macro placement and the clock trees above the
leaves, which the ECO's sign-off holds against the base's routed database
([frozen]). A top built on either fits the other. They differ inside: the
ECO revision adds the 11 flops and 231 gates of the EEP logic, removes 82
flops, and rewires the receive manager around them, so its netlist, SPEF
and timing models differ. The table below compares the two revisions'
timing models, each written in a session of its own corner, arc by arc
(base views of commit de954af, ECO views of commit 74f090b's layout).

.. table:: Timing models of the ECO revision against the base

   ==================================  ==========  ==========  ==========
   Figure                              ss          tt          ff
   ==================================  ==========  ==========  ==========
   Arcs in each model                  813         813         813
   Largest port arc change             +0.095 ns   +0.052 ns   +0.030 ns
   Largest functional port change      0.044 ns    0.027 ns    0.014 ns
   core_clk minimum period, base       10.450 ns   5.459 ns    3.509 ns
   core_clk minimum period, ECO        11.862 ns   6.189 ns    3.949 ns
   ==================================  ==========  ==========  ==========

Both models hold the same pins, arcs and timing types. The largest change
at a port is the clock-to-output of scan_out[13], whose chain gained a new
flop. The functional ports move by less than 0.05 ns, and the minimum
period of core_clk grows with the ECO's longest internal path. The ECO revision's worst setup slack at ss is +0.425 ns
against +1.8 ns for the base, inside the block, and hold is +0.103 ns in
both (run records r14 to r16). A top timed with either revision's models
must be timed again with the other's before the ECO is taken.

7. Spare cells
==============

The base and the ECO revision hold 54 groups of spare cells (specification,
section 13.6) for a change after masks. A group holds two inverters, two
NAND2, two NOR2, an AND-OR (a21o), a mux, a scan flip-flop with reset, a
buffer and its tie cell. The cells are named ``spare_<group>_<function>``,
and every input is tied low to the group's tie cell. The flip-flop is
clocked by the nearest core_clk leaf and held in reset, so its output is 0.

A metal-only change rewires the spares in the metal and via layers alone.
The front-end layers and li1 stay as they are, with every cell, spare or
not, in its place. Such a change:

- cuts the tie of each spare input that it uses, and connects the input to
  the new net on met1 to met4, through mcon, via, via2 and via3 as needed;
- connects the spare's output where the fix needs it, cutting the old
  driver's wire there;
- for the flip-flop, ties RESET_B to the domain's reset net and D to the new
  logic, and puts the flip-flop on a chain by rewiring SCD, SCE and the
  next flop's SCD, so that the chain keeps every flop;
- is checked by sign-off with a [frozen] table whose start is the released
  routed DEF and whose keep holds ``base_layers``, ``ports``, ``pins``,
  ``pin_order`` and ``outline``. base_layers holds the same cells in the
  same places, fill included, so only the metal and via masks change.

Spares are counted apart from the cell estimate. Each group takes about
96 um2, and the 54 groups 5,203 um2, 0.9% of the placed cell area; the
594 cells are 1.0% of the 60,145 placed cells of the base (run record
r20). The 23 spare flip-flops that stand more than 100 um from a leaf
buffer, or that stay in their group for reach, are clocked by a leaf of
their own, driven by a clkbuf_16 beside the nearest leaf buffer
(``clkbuf_spare_<group>``). Every logic cell of the base lies within
400 um of a spare NAND2 and of a spare flip-flop (worst 370 and 385 um).
