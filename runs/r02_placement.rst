..
   ==========================================================================
   r02_placement.rst : first placement on the nine-macro floorplan
   ==========================================================================

==============================================
r02: placement on the nine-macro floorplan
==============================================

1. Run
======

The run is the flow through detailed placement that ``make ci`` runs, on a
fresh clone of commit 5d26fec with an empty home folder: synthesis at
12.0 ns, floorplan, grid, scan swap, global placement, scan stitch,
repair and detailed placement, at 8 threads. The whole CI took 12 minutes
28 seconds.

.. table:: Figures

   ===============================  ==============================
   Figure                           Value
   ===============================  ==============================
   Synthesized cells                37,637, of them 9,461 registers
   Core                             3,074.6 x 2,197.8 um, aspect 1.40
   Utilization (own check)          45.7% (target 45%)
   Scan chains                      14 of core_clk (632 to 633 flops),
                                    1 of model_clk (451), 1 of ring_clk (91)
   Worst setup slack at ss          +0.929 ns
   Total negative slack             0
   ===============================  ==============================

The five worst paths below come from the placement's report, at ss 1.60 V
100 C with derates and uncertainty and ideal clocks.

.. table:: Worst paths

   ======  ================================================  ================================================
   Slack   Start                                             End
   ======  ================================================  ================================================
   0.929   u_link_tx.u_tx_framer.scramble_q[3]               u_link_tx.u_tx_framer.scramble_q[0]
   1.008   u_link_tx.u_tx_framer.scramble_q[3]               u_link_tx.u_tx_framer.scramble_q[1]
   1.219   u_link_tx.u_tx_framer.fct_pending_q[1]            u_link_tx.u_tx_framer.lane_out_data[4]
   1.250   u_rx_framer.scrambler[4]                          u_rx_framer.scrambler[1]
   1.319   u_rx_framer.u_decode.tok_fct_count[1]             u_link_tx.u_qos_arbiter.cand_q[1]
   ======  ================================================  ================================================

2. Reading
==========

The worst paths are the scramblers' 32-step state update in one cycle,
which stays inside each framer, and the turnaround's cycle-2 credit update
into the arbiter's candidate set. The path that crossed the core from the
model FIFO to the receive write logic (review row R21) is gone since the
drain's room count became a register. The target of the placement stage,
WNS no worse than -0.6 ns, is met with 0.93 ns to spare.

The layout picture (doc/layout.png) and the congestion estimate show the
logic packed into streets A/B and B/C and the east region, and the north and
south streets nearly empty, because every macro's data pins face the inner
streets. The estimate shows hot spots in street B/C. Global routing will
show whether the inner streets overflow; spreading the drain into the north
street is the first remedy if they do.

3. Not run
==========

No clock tree, routing, hold repair or parasitic extraction; the figures
rest on ideal clocks and the placer's wire estimate, and on the SRAM's
typical-only Liberty with a 10% derate.
