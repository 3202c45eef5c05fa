..
   ==========================================================================
   r03_clock_tree.rst : clock trees and repair at two corners
   ==========================================================================

========================================
r03: clock trees on the placed design
========================================

1. Run
======

``make cts`` ran on the RTL of commit c04fe66 with the flow scripts of
commit 00101e7, from the placed
design of that tree (the same RTL and placement scripts as r02), at 8
threads. It builds the trees of core_clk, model_clk and ring_clk with
``-max_skew`` 0.20 ns and ``-max_slew`` 0.15 ns, takes the 18 SRAM clock pins off the tree before it
is built and puts them at the level of the register leaves after it,
sources the SDC again with the tree marked as built, and repairs setup and
hold at ss 1.60 V 100 C and ff -40 C 1.95 V (setup margin 0.05 ns, hold
margin 0.10 ns) on placement wire estimates. The stage takes about 40 s.

.. table:: Trees

   ==========  =======  ============  ==============================
   Clock       Sinks    Buffers       Latency at ss (tree builder)
   ==========  =======  ============  ==============================
   core_clk    8,919    895           3.94 to 4.15 ns, 12 levels
   model_clk   451      38            1.82 to 1.83 ns
   ring_clk    91       18            1.81 to 1.82 ns
   ==========  =======  ============  ==============================

Repair then took out 757 buffers and put in 631, rebuilt cones of logic,
and inserted 189 hold buffers for 194 endpoints. Cell area rose from 0.454
to 0.475 mm2 (utilization 45.7% to 46.0%).

2. SRAM clock pins
==================

Three ways of hanging the SRAM pins were run, each judged by the project's
clock report and the last one also by sign-off's clocks check.

.. table:: SRAM clock pins

   ===============================================  ===================================
   Hookup                                           Result
   ===============================================  ===================================
   nearest net with a register on it                RX2 clk0 on a net that also drives
                                                    two buffers and a clock gate, 0.88 ns
                                                    ahead of the registers at ss
   nearest net with registers alone                 within 0.13 ns of the registers;
                                                    RX0 clk1 704 um from its leaf, whose
                                                    47 registers then see 292 ps edges
                                                    at tt (sign-off allows 150)
   own copy of the nearest leaf's buffer, beside    within -0.15 to +0.07 ns at ss, no
   it and fed from the same net                     register leaf loaded
   ===============================================  ===================================

The flow keeps the last. Each SRAM pin has a clock buffer of its own at the
leaf level, so a long wire to a side face stays off the registers' leaves.
Sign-off's clocks check passes on the routed design of r05 (96 ps of clock
slew at tt).

3. Skew and slew
================

Built with the tool's default slew aim, the routed tree had one leaf of
four flops (clkbuf_4, 327 um of wire) whose edges reached 187 ps at tt,
against sign-off's 150 ps. With ``-max_slew`` 0.15 ns the largest slew at a
register is 150 ps at ss on estimated wires, the tree is two levels deeper,
and its skew on core_clk fell from 433 to 209 ps by the tree builder's
count (CTS-0912), which includes the clock gates, reached up to 1.1 ns
before the last register.
The project's clock report counts the registers alone, at their active
edge, and lists latches and SRAM pins apart. On the routed and extracted
design of r05 it reads as follows.

.. table:: Clock report, routed design

   ==========  =======  =========  =========  =======  ============  =================
   Clock       Corner   Mean (ns)  Skew (ns)  Offset   Latches at    SRAM lead (ns)
   ==========  =======  =========  =========  =======  ============  =================
   core_clk    ss       3.925      0.224      0.115    3.869         -0.148 to 0.067
   core_clk    tt       2.258      0.140      0.082    2.226         -0.109 to 0.036
   core_clk    ff       1.562      0.103      0.063    1.537         -0.084 to 0.028
   model_clk   ss       1.705      0.138      0.092
   model_clk   tt       0.981      0.073      0.048
   model_clk   ff       0.680      0.051      0.032
   ring_clk    ss       1.677      0.015      0.009
   ring_clk    tt       0.969      0.012      0.007
   ring_clk    ff       0.672      0.011      0.007
   ==========  =======  =========  =========  =======  ============  =================

Offset is the largest distance of a register from its clock's mean, which
the report holds to 0.30 ns, and the latch column gives the earliest of the
63 latches. With a limit of 0.05 ns the same report fails on four clock and
corner pairs and exits 1. With the default slew aim the routed skew of
core_clk at ss was 0.264 ns.

4. Timing
=========

Slacks after repair, on placement estimates with propagated clocks, were:

.. table:: Worst slack after the tree

   =======  ==========  =========
   Corner   Setup (ns)  Hold (ns)
   =======  ==========  =========
   ss       +1.187      +0.249
   ff       +4.068      +0.100
   =======  ==========  =========

The worst setup path runs from the ring node's register address to the
register file's read answer (u_ring_node.u_core_end.reg_addr[0] to
u_reg_file.answer_low[9]). TNS is 0 at both corners.

5. Not checked
==============

The ``-max_skew`` bound of 0.20 ns is not met by the register skew at ss
(0.224 ns routed), and the tree builder says that its reserve of 317 ps
takes up the bound. The report's offset limit of 0.30 ns holds. The SRAM
Liberty is typical only, so the SRAM lead is the same at every corner up to
the tree's own spread.
