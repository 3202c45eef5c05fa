..
   ==========================================================================
   r09_signoff_pass.rst : make signoff from a clean checkout, SIGNOFF PASS
   ==========================================================================

==================================================
r09: make signoff from a clean checkout, passed
==================================================

1. Run
======

``make signoff RECORD=1`` ran on a clean clone of commit aadd147 with an
empty HOME, in 66 minutes at 8 threads: synthesis of the frozen RTL, layout
to GDS, the 12 hand-off views, the whole sign-off run and the own checks on
the routed design. The layout differs from that of r08 by the corridor
clearing and the 60 um clock leaves of commit c57ac54. All seven steps
passed, and the run wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 279 s
   PASS  clocks       22 of 22 items passed, 601 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  lvs          10 of 10 items passed, 1980 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 3607 s
           note: density was not checked
   SIGNOFF PASS carme_lsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift: PASS, 16 chains of 9398 flops, 3798 shift cycles, 5 patterns
   four_state: PASS, 11524 checks of control outputs, all known
   clock report: passed
   floorplan check: passed
   signoff: 7 passed, 0 failed

2. Timing
=========

Sign-off times the block flat, as it is laid out, with the kit's extraction
rules of each corner, 5% OCV (10% on the SRAM, which has a typical view
only) and 0.36 ns of setup and 0.05 ns of hold uncertainty. The worst slack
of each mode and corner is given below. No path fails, so the total negative
slack is 0 everywhere.

.. table:: Worst slack by mode and corner (ns)

   =====  ============  ======  ======  ======
   Mode   Check         ss      tt      ff
   =====  ============  ======  ======  ======
   func   setup         +1.054  +3.477  +4.027
   func   hold          +0.492  +0.218  +0.108
   shift  setup         +5.055  +8.508  +9.936
   shift  hold          +0.492  +0.218  +0.108
   =====  ============  ======  ======  ======

The port registers lie within 0.150 ns of their clock's mean arrival. The
project's clock report on the same rules gives the trees below, every
register counted.

.. table:: Clock trees (ns)

   =========  ======  =================  ======
   Clock      Corner  Mean insertion     Skew
   =========  ======  =================  ======
   core_clk   ss      4.576              0.269
   core_clk   tt      2.531              0.142
   core_clk   ff      1.694              0.097
   model_clk  ss      1.721              0.104
   ring_clk   ss      1.643              0.020
   =========  ======  =================  ======

3. Layout and power
===================

.. table:: Layout figures

   ===============================  ===========================================
   Figure                           Value
   ===============================  ===========================================
   Cells                            37,720 synthesized, 47,262 placed with
                                    taps, buffers, clock tree and diodes
   Utilization                      46.5% routed (cells, taps and macros)
   Wire                             3.486 m on met1 to met4, 0 router markers
   DRC, LVS, antennas               clean (KLayout deck, density not checked)
   Static drop                      0.57% VDD (10.2 mV), 0.55% VSS, limit 2%
   Power, workload                  171.7 mW, of it 131.6 mW in the SRAMs
                                    (an estimate) and 17.0 mW in the clocks
   ===============================  ===========================================

4. Before and after
===================

.. table:: Sign-off runs

   ==============================  =========================  ============
   Figure                          r06 (first, trial layout)  r09
   ==============================  =========================  ============
   Verdict                         FAIL, 25 passed            PASS, 29
   Setup WNS, func ss              +1.028 ns                  +1.054 ns
   Setup WNS, shift ss             -4.891 ns                  +5.055 ns
   Hold WNS, ff                    +0.076 ns                  +0.108 ns
   Unbuffered ports                53                         0
   Global route overflow           3 tracks                   0
   Static drop, VDD                0.54%                      0.57%
   Power                           166.9 mW                   171.7 mW
   Clock power                     13.4 mW                    17.0 mW
   core_clk tree buffers           895                        3,697
   ==============================  =========================  ============

The leaves of at most 60 um cost the tree four times the buffers and
3.6 mW, and buy 0.22 ns less skew at ss on the kit's rules and a clean
clock slew check.

5. Not checked
==============

The DRC deck does not check density, and the SRAMs are black boxes to DRC
and LVS. Timing and power through the SRAMs rest on their typical view and
are estimates. The bench of commit 6e2a1a1, which adds the acknowledge
timeout and the ring abort cases, ran in sign-off with coverage and
mutants (``--only bench,coverage,mutants``) and in CI, not in this run.
