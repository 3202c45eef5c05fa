..
   ==========================================================================
   r06_first_signoff.rst : first whole sign-off run on the routed trial
   ==========================================================================

========================================
r06: first sign-off of the routed trial
========================================

1. Run
======

The whole sign-off command ran once, with no --only, on the routed trial of
r05 (RTL of commit c04fe66, flow of 00101e7), with the configuration of
commit e409638 except that the latch allowance of that commit came after
the run had read it. It ran in both modes at ss 1.60 V 100 C, tt 25 C and
ff -40 C, and took 70 minutes, 4,205 s of it in the DRC deck. Its figures
include 37,628 synthesized cells, a core of 6.745 mm2, 0.482 mm2 of cells,
2.90 m of signal wire and 166.9 mW from the workload run.

.. table:: Result of each check

   ============================================  ===================================================
   Checks                                        Result
   ============================================  ===================================================
   lock, design, size, bench, mutants            pass
   coverage, gatesim (18 runs), equiv, rtl       pass
   parasitics, corners, clocks, sdc,             pass
   constrained, exceptions
   placement, macros, grid, antenna, routing     pass
   power, ir                                     pass: static drop 0.54% on VDD and 0.52% on VSS
                                                 with the feed points at both ends of every met5
                                                 strap (limit 2%)
   lvs, drc                                      pass, the SRAMs as black boxes; density was not
                                                 checked
   goals                                         pass: 937, 937 and 6 against the limits
   record                                        error: runs/signoff.csv holds no recorded row
                                                 yet
   structure                                     fail: 63 latches not listed; they are the side
                                                 arrays' hold latches, listed since
   crossings                                     fail: 969 crossings unlisted, in two groups (the
                                                 down FIFO's storage into its read pointer, and
                                                 model_out_ready into model_clk logic)
   electrical                                    fail: 53 ports meet logic with no buffer
   slack                                         fail in mode shift only: recovery -4.891 ns and
                                                 setup -4.587 ns at ss, both from core_rst_n
   ============================================  ===================================================

2. Diagnosis
============

The latch and crossing failures were configuration faults. The latches are
the side arrays' hold latches, now under [[allow]]. Since the post-reset
EEPs wait for readiness, model_out_ready is read on model_clk as well as
synchronized into core_clk, so the SDC now gives it the model budget on
model_clk and bounds only its path into the synchronizer; the down FIFO's
qualified crossing now names the read pointer and valid. A run of
``--only structure,crossings`` on the same layout with those changes
(commit b1f27f4) passes both.

In shift mode the raw core_rst_n reaches the registers through the scan-mode
bypass of the reset synchronizer and the whole reset tree, 10.7 ns, against
a bound of 10 ns, and the flow repairs mode func only. The port-buffer
failure comes from the placement stage, which inserts no input buffers.
Both stand in signoff/pending with their figures, with the global-route
overflow of r04 as a project row.

3. Not run or not judged
========================

DRC density was not checked. Timing on the SRAMs rests on their typical-only view
with a 10% derate, and their insides are not checked by LVS.
