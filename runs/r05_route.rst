..
   ==========================================================================
   r05_route.rst : first detailed route and GDS
   ==========================================================================

====================================
r05: detailed route and GDS
====================================

1. Run
======

``make route ALLOW_OVERFLOW=1`` and ``make gds`` ran on the RTL of commit
c04fe66 with the flow scripts of commit 00101e7, from the global route of r04, which ends with 3
tracks over on 2 gcell edges. The detailed stage fills every gap in the
rows with decap (decap_3 to decap_12) and one- and two-site fill before it
routes, then routes on met1 to met4 and cures antennas, repairs limits and
timing on extracted wires where any are broken, checks and extracts. The
whole chain from the clock tree to the GDS takes under three minutes at 8
threads. The GDS step merges the kit's cell GDS and the SRAM GDS into the
routed DEF with KLayout and copies the top's 685 pin shapes from datatype
16 to 20 (40 s, 120 MB).

2. Repair on extracted wires
============================

On a tree built with the default slew aim (r03), the first route came out
clean but with 46 pins over their slew or load limit. The router's antenna
cure had hung up to 22 diodes on long passing-bus nets, and their buffers
missed the 1.5 ns slew limit:

.. code-block:: text

   load_slew5540/X                         1.50    1.75   -0.25 (VIOLATED)
   load_slew5568/X                         1.50    1.57   -0.07 (VIOLATED)

Keeping 50% of each limit in hand at global route added 670 buffers and
still left one such net, so the stage repairs on the extracted routed
design and routes again, round by round. On that design it took 9 minutes,
cleared every limit and gave 0.7 ns of setup slack for it. On the final
tree the route breaks no limit, and the repair has nothing to do:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.920, total 0.000, hold slack 0.103, pins at or over limits 0.

3. Figures
==========

.. table:: Routed design

   ==================================  ====================================
   Figure                              Value
   ==================================  ====================================
   Router markers                      0 (1,686 after the first
                                       iteration, 0 from the sixth)
   Antenna violations                  0 (70 jumpers and 18 diodes in the
                                       first cure)
   Wiring faults (own trace)           0
   Signal wire                         2.902 m, 404,783 vias
   Cells (no fill, decap or tap)       43,575, 0.482 mm2
   Utilization (cells, taps, macros)   46.1%
   Clock and hold buffers              969 and 408
   ==================================  ====================================

Slacks are from the router's extraction with the platform's RC rules.

.. table:: Worst slack, routed

   =======  ==========  =========  ===============================================
   Corner   Setup (ns)  Hold (ns)  Worst hold endpoint
   =======  ==========  =========  ===============================================
   ss       +0.920      +0.317     g_tx[2].u_tx_side.g_slot[0].slot_bits[6] SCD
   ff       +4.081      +0.103     same
   =======  ==========  =========  ===============================================

TNS is 0, and no slew, load or fanout limit is broken. The worst setup path
is the receive scrambler (u_rx_framer.scrambler[1]). The worst hold
endpoint is a scan input, on a chain wire from its neighbour flop.

.. table:: Stages compared

   =========================  ==========  ==========  =========  =========
   Stage                      Setup ss    Setup ff    Hold ss    Hold ff
   =========================  ==========  ==========  =========  =========
   placement (ideal clocks)   +0.929      none        none       none
   clock tree                 +1.187      +4.068      +0.249     +0.100
   global route, repaired     +0.879      +4.110      +0.369     +0.105
   routed                     +0.920      +4.081      +0.317     +0.103
   =========================  ==========  ==========  =========  =========

4. Sign-off trial
=================

Sign-off was run with a copy of the configuration whose [files] name
routed.def and the GDS, and whose [[macro]] names the SRAM LEF copy with
gate areas, on the checks slack, clocks, electrical, placement, macros,
grid, routing and antenna (11 minutes). Its own extraction gives the
following.

.. table:: Sign-off trial, mode func

   =======  ==========  =========
   Corner   Setup (ns)  Hold (ns)
   =======  ==========  =========
   ss       +1.028      +0.308
   tt       +3.483      +0.126
   ff       +4.183      +0.076
   =======  ==========  =========

Placement, macros, grid, routing (opens, shorts and the router's rules
afresh), antenna and clocks pass, the latter with 96 ps of clock slew at tt
and 0.146 ns of port skew. Two checks fail:

.. code-block:: text

   fail recovery/shift/ss_100C_1v60: -4.8912 ns (at least 0), core_rst_n to u_vc_buffers.u_rx_buffers.head_slot[12]$_DFFE_PP0P_/RESET_B; 2055 of 2491 endpoints miss
   fail port_buffers: 53 ports meet logic with no buffer or pad between: model_in_data[0], ...

In shift mode the raw core reset passes the scan-mode reset mux (_31566_)
and then the whole reset tree, 10.7 ns at ss, against the 10 ns bound of
the shift constraints. That bound counts from the reference register's
clock arrival (4.4 ns), so the path has 5.6 ns. The flow repairs mode func
alone, where the synchronized reset drives the tree. Earlier in this run,
with a shallower tree, the same path missed by 1.9 ns. The port buffers are
left out by the placement stage.

5. Reading
==========

A picture of routed.def, drawn with OpenROAD's save_image, shows the two
inner streets full of logic and wire, the north and south streets and the
east region almost empty, and the passing-bus corridor on met2 and met4.
The router cleared the overflowing gcell edges of r04 without markers, so
the overflow there is a reserve that the detailed router did not need. It
stays a sign of the crowding in street B/C that r04 describes.

6. Not checked
==============

This route was made from a global route that overflows, against the stage's
own rule, as a trial. No KLayout DRC or LVS, no IR drop, power or
equivalence check of the routed netlist, and no whole sign-off run were
made. The tie cells' placement padding is
released before fill, so fill and decap may abut conb_1, which the npc.2
rule can catch. The figures above rest on the platform's RC rules, not on
sign-off's extraction.
